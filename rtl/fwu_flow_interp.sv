// Bilinear interpolation of one backward-flow component, and its sum with the forward flow. The first stage
// reduces the Booth rows of each neighbor pair (n0 n1, n2 n3) to a carry-save pair, and the second adds both
// pairs with the rounding constant to give b = (sum w_n * b_n + 2048) >>> 12 and, in a second adder, f + b.
// The weights come in as radix-4 Booth digits, seven per neighbor.
module fwu_flow_interp (
  input  logic        pipe_clk,
  input  logic [63:0] neighbor,
  input  logic [27:0] weight_one,
  input  logic [27:0] weight_two,
  input  logic [27:0] weight_negative,
  input  logic [15:0] forward,
  output logic [15:0] back,
  output logic [16:0] total
);

  localparam logic [29:0] ROUNDING = 30'd2048;

  logic [29:0] row_low [16];
  logic [29:0] row_high [16];
  logic [29:0] low_sum;
  logic [29:0] low_carry;
  logic [29:0] high_sum;
  logic [29:0] high_carry;
  logic [29:0] partial [4];
  logic [15:0] forward_q;
  logic [29:0] back_row [5];
  logic [29:0] total_row [6];
  logic [29:0] back_sum;
  logic [29:0] back_carry;
  logic [29:0] total_sum;
  logic [29:0] total_carry;
  logic [29:0] back_full;
  logic [29:0] total_full;

  // Weighted neighbors
  for (genvar n = 0; n < 4; n++) begin : g_neighbor
    logic [29:0] product_row [8];

    fwu_booth_rows #(
      .DIGITS       (7),
      .VALUE_WIDTH  (16),
      .VALUE_SIGNED (1'b1),
      .WIDTH        (30)
    ) u_rows (
      .one      (weight_one[7*n +: 7]),
      .two      (weight_two[7*n +: 7]),
      .negative (weight_negative[7*n +: 7]),
      .value    (neighbor[16*n +: 16]),
      .row      (product_row)
    );

    for (genvar k = 0; k < 8; k++) begin : g_row
      if (n < 2) begin : g_low
        assign row_low[8*n+k] = product_row[k];
      end else begin : g_high
        assign row_high[8*(n-2)+k] = product_row[k];
      end
    end
  end

  fwu_carry_save_tree #(
    .COUNT (16),
    .WIDTH (30)
  ) u_low (
    .operand (row_low),
    .sum     (low_sum),
    .carry   (low_carry)
  );

  fwu_carry_save_tree #(
    .COUNT (16),
    .WIDTH (30)
  ) u_high (
    .operand (row_high),
    .sum     (high_sum),
    .carry   (high_carry)
  );

  always_ff @(posedge pipe_clk) begin
    partial[0] <= low_sum;
    partial[1] <= low_carry;
    partial[2] <= high_sum;
    partial[3] <= high_carry;
    forward_q <= forward;
  end

  // Round and shift
  assign back_row[0] = partial[0];
  assign back_row[1] = partial[1];
  assign back_row[2] = partial[2];
  assign back_row[3] = partial[3];
  assign back_row[4] = ROUNDING;

  // f goes in at 2^12, so (v + 2048 + f * 2^12) >>> 12 is exactly b + f.
  assign total_row[0] = partial[0];
  assign total_row[1] = partial[1];
  assign total_row[2] = partial[2];
  assign total_row[3] = partial[3];
  assign total_row[4] = ROUNDING;
  assign total_row[5] = {{2{forward_q[15]}}, forward_q, 12'd0};

  fwu_carry_save_tree #(
    .COUNT (5),
    .WIDTH (30)
  ) u_back (
    .operand (back_row),
    .sum     (back_sum),
    .carry   (back_carry)
  );

  fwu_carry_save_tree #(
    .COUNT (6),
    .WIDTH (30)
  ) u_total (
    .operand (total_row),
    .sum     (total_sum),
    .carry   (total_carry)
  );

  assign back_full = back_sum + back_carry;
  assign total_full = total_sum + total_carry;

  always_ff @(posedge pipe_clk) begin
    back <= back_full[27:12];
    total <= total_full[28:12];
  end

endmodule
