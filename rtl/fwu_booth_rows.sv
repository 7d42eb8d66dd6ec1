// Radix-4 Booth partial products of a value, one row per digit, without sign extension. The sum of all
// DIGITS + 1 rows is the product modulo 2^WIDTH. Each row holds its two's complement product with the sign bit
// inverted, and the +1 of a negative digit sits in the free low bits of the next row. The last row is the constant
// that takes the inverted sign bits out again, so the top digit must not be negative.
module fwu_booth_rows #(
  parameter int DIGITS = 7,
  parameter int VALUE_WIDTH = 16,
  parameter bit VALUE_SIGNED = 1'b1,
  parameter int WIDTH = 30
) (
  input  logic [DIGITS-1:0]      one,
  input  logic [DIGITS-1:0]      two,
  input  logic [DIGITS-1:0]      negative,
  input  logic [VALUE_WIDTH-1:0] value,
  output logic [WIDTH-1:0]       row [DIGITS+1]
);

  localparam int PRODUCT_WIDTH = VALUE_WIDTH + 2;

  // Minus the sum of 2^(PRODUCT_WIDTH - 1 + 2k), the weights of the inverted sign bits
  function automatic logic [WIDTH-1:0] sign_correction();
    logic [WIDTH+PRODUCT_WIDTH+2*DIGITS-1:0] sign_weights;
    logic [WIDTH+PRODUCT_WIDTH+2*DIGITS-1:0] negated;
    sign_weights = '0;
    for (int k = 0; k < DIGITS; k++) begin
      sign_weights[PRODUCT_WIDTH-1+2*k] = 1'b1;
    end
    negated = ~sign_weights + 1'b1;
    return negated[WIDTH-1:0];
  endfunction

  logic [PRODUCT_WIDTH-1:0] times_one;
  logic [PRODUCT_WIDTH-1:0] times_two;

  assign times_one = {{2{VALUE_SIGNED & value[VALUE_WIDTH-1]}}, value};
  assign times_two = {times_one[PRODUCT_WIDTH-2:0], 1'b0};

  for (genvar k = 0; k < DIGITS; k++) begin : g_row
    logic [PRODUCT_WIDTH-1:0] multiple;
    logic [PRODUCT_WIDTH-1:0] product;
    logic [WIDTH-1:0]         shifted;

    assign multiple = ({PRODUCT_WIDTH{one[k]}} & times_one) | ({PRODUCT_WIDTH{two[k]}} & times_two);
    assign product = multiple ^ {PRODUCT_WIDTH{negative[k]}};
    assign shifted = WIDTH'({!product[PRODUCT_WIDTH-1], product[PRODUCT_WIDTH-2:0]}) << (2 * k);

    if (k == 0) begin : g_first
      assign row[k] = shifted;
    end else begin : g_next
      assign row[k] = shifted | (WIDTH'(negative[k-1]) << (2 * k - 2));
    end
  end

  assign row[DIGITS] = sign_correction();

endmodule
