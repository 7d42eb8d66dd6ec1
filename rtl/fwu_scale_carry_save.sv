// scale * value + addend as a carry-save pair, with the scale given as radix-4 Booth digits
module fwu_scale_carry_save #(
  parameter int DIGITS = 9,
  parameter int VALUE_WIDTH = 32,
  parameter int WIDTH = 49
) (
  input  logic [DIGITS-1:0]      one,
  input  logic [DIGITS-1:0]      two,
  input  logic [DIGITS-1:0]      negative,
  input  logic [VALUE_WIDTH-1:0] value,
  input  logic [WIDTH-1:0]       addend,
  output logic [WIDTH-1:0]       sum,
  output logic [WIDTH-1:0]       carry
);

  logic [WIDTH-1:0] product_row [DIGITS+1];
  logic [WIDTH-1:0] row [DIGITS+2];

  fwu_booth_rows #(
    .DIGITS       (DIGITS),
    .VALUE_WIDTH  (VALUE_WIDTH),
    .VALUE_SIGNED (1'b0),
    .WIDTH        (WIDTH)
  ) u_rows (
    .one      (one),
    .two      (two),
    .negative (negative),
    .value    (value),
    .row      (product_row)
  );

  for (genvar k = 0; k <= DIGITS; k++) begin : g_copy
    assign row[k] = product_row[k];
  end

  assign row[DIGITS+1] = addend;

  fwu_carry_save_tree #(
    .COUNT (DIGITS + 2),
    .WIDTH (WIDTH)
  ) u_tree (
    .operand (row),
    .sum     (sum),
    .carry   (carry)
  );

endmodule
