// Forward-flow part of the occlusion threshold, alpha * |f|^2 + beta * 2^16, kept at full width
module fwu_threshold_base (
  input  logic        pipe_clk,
  input  logic [31:0] forward_flow,
  input  logic [8:0]  alpha_one,
  input  logic [8:0]  alpha_two,
  input  logic [8:0]  alpha_negative,
  input  logic [31:0] beta,
  output logic [48:0] base
);

  logic [31:0] square_x_sum;
  logic [31:0] square_x_carry;
  logic [31:0] square_y_sum;
  logic [31:0] square_y_carry;
  logic [31:0] norm_operand [4];
  logic [31:0] norm_sum;
  logic [31:0] norm_carry;
  logic [31:0] forward_norm;
  logic [48:0] scaled_sum;
  logic [48:0] scaled_carry;
  logic [48:0] base_sum;
  logic [48:0] base_carry;

  // fx^2 and fy^2
  fwu_square_carry_save #(
    .INPUT_WIDTH (16),
    .WIDTH       (32)
  ) u_square_x (
    .value (forward_flow[15:0]),
    .sum   (square_x_sum),
    .carry (square_x_carry)
  );

  fwu_square_carry_save #(
    .INPUT_WIDTH (16),
    .WIDTH       (32)
  ) u_square_y (
    .value (forward_flow[31:16]),
    .sum   (square_y_sum),
    .carry (square_y_carry)
  );

  always_ff @(posedge pipe_clk) begin
    norm_operand[0] <= square_x_sum;
    norm_operand[1] <= square_x_carry;
    norm_operand[2] <= square_y_sum;
    norm_operand[3] <= square_y_carry;
  end

  // |f|^2
  fwu_carry_save_tree #(
    .COUNT (4),
    .WIDTH (32)
  ) u_norm (
    .operand (norm_operand),
    .sum     (norm_sum),
    .carry   (norm_carry)
  );

  always_ff @(posedge pipe_clk) begin
    forward_norm <= norm_sum + norm_carry;
  end

  // alpha * |f|^2 + beta * 2^16
  // The shift by 16 is applied only after alpha * |b|^2 has been added, which keeps the threshold exact.
  fwu_scale_carry_save #(
    .DIGITS      (9),
    .VALUE_WIDTH (32),
    .WIDTH       (49)
  ) u_scale (
    .one      (alpha_one),
    .two      (alpha_two),
    .negative (alpha_negative),
    .value    (forward_norm),
    .addend   ({1'b0, beta, 16'd0}),
    .sum      (scaled_sum),
    .carry    (scaled_carry)
  );

  always_ff @(posedge pipe_clk) begin
    base_sum <= scaled_sum;
    base_carry <= scaled_carry;
  end

  always_ff @(posedge pipe_clk) begin
    base <= base_sum + base_carry;
  end

endmodule
