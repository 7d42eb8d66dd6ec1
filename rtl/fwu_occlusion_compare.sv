// Occlusion test of one sample. We square b and f+b as carry-save pairs, add alpha * |b|^2 to the forward-flow
// base at full width and shift only then, and compare |f+b|^2 with the threshold over three stages. The result
// register is loaded through a single AND-OR from registered half compares, so the A1 clamp OR in front of it
// has setup margin.
module fwu_occlusion_compare (
  input  logic        pipe_clk,
  input  logic [8:0]  alpha_one,
  input  logic [8:0]  alpha_two,
  input  logic [8:0]  alpha_negative,
  input  logic [15:0] back_x,
  input  logic [15:0] back_y,
  input  logic [16:0] sum_x,
  input  logic [16:0] sum_y,
  input  logic [48:0] base,
  input  logic [7:0]  confidence,
  output logic        result_occluded,
  output logic [7:0]  result_confidence
);

  logic [31:0] square_bx_sum;
  logic [31:0] square_bx_carry;
  logic [31:0] square_by_sum;
  logic [31:0] square_by_carry;
  logic [33:0] square_sx_sum;
  logic [33:0] square_sx_carry;
  logic [33:0] square_sy_sum;
  logic [33:0] square_sy_carry;
  logic [31:0] back_operand [4];
  logic [33:0] sum_operand [4];
  logic [48:0] base_13;
  logic [7:0]  confidence_13;

  logic [31:0] back_norm_sum;
  logic [31:0] back_norm_carry;
  logic [33:0] sum_norm_sum;
  logic [33:0] sum_norm_carry;
  logic [31:0] back_norm;
  logic [33:0] sum_norm_14;
  logic [48:0] base_14;
  logic [7:0]  confidence_14;

  logic [48:0] scaled_sum;
  logic [48:0] scaled_carry;
  logic [48:0] total_sum;
  logic [48:0] total_carry;
  logic [33:0] sum_norm_15;
  logic [7:0]  confidence_15;

  logic [48:0] total;
  logic [32:0] threshold;
  logic [32:0] threshold_16;
  logic [33:0] sum_norm_16;
  logic [7:0]  confidence_16;

  logic [3:0]  chunk_greater;
  logic [3:1]  chunk_equal;
  logic [7:0]  confidence_17;

  logic        high_greater;
  logic        high_equal;
  logic        low_greater;
  logic [7:0]  confidence_18;

  logic        occluded;

  // Squares
  fwu_square_carry_save #(
    .INPUT_WIDTH (16),
    .WIDTH       (32)
  ) u_square_bx (
    .value (back_x),
    .sum   (square_bx_sum),
    .carry (square_bx_carry)
  );

  fwu_square_carry_save #(
    .INPUT_WIDTH (16),
    .WIDTH       (32)
  ) u_square_by (
    .value (back_y),
    .sum   (square_by_sum),
    .carry (square_by_carry)
  );

  fwu_square_carry_save #(
    .INPUT_WIDTH (17),
    .WIDTH       (34)
  ) u_square_sx (
    .value (sum_x),
    .sum   (square_sx_sum),
    .carry (square_sx_carry)
  );

  fwu_square_carry_save #(
    .INPUT_WIDTH (17),
    .WIDTH       (34)
  ) u_square_sy (
    .value (sum_y),
    .sum   (square_sy_sum),
    .carry (square_sy_carry)
  );

  always_ff @(posedge pipe_clk) begin
    back_operand[0] <= square_bx_sum;
    back_operand[1] <= square_bx_carry;
    back_operand[2] <= square_by_sum;
    back_operand[3] <= square_by_carry;
    sum_operand[0] <= square_sx_sum;
    sum_operand[1] <= square_sx_carry;
    sum_operand[2] <= square_sy_sum;
    sum_operand[3] <= square_sy_carry;
    base_13 <= base;
    confidence_13 <= confidence;
  end

  // |b|^2 and |f+b|^2
  fwu_carry_save_tree #(
    .COUNT (4),
    .WIDTH (32)
  ) u_back_norm (
    .operand (back_operand),
    .sum     (back_norm_sum),
    .carry   (back_norm_carry)
  );

  fwu_carry_save_tree #(
    .COUNT (4),
    .WIDTH (34)
  ) u_sum_norm (
    .operand (sum_operand),
    .sum     (sum_norm_sum),
    .carry   (sum_norm_carry)
  );

  always_ff @(posedge pipe_clk) begin
    back_norm <= back_norm_sum + back_norm_carry;
    sum_norm_14 <= sum_norm_sum + sum_norm_carry;
    base_14 <= base_13;
    confidence_14 <= confidence_13;
  end

  // alpha * |b|^2 + base
  fwu_scale_carry_save #(
    .DIGITS      (9),
    .VALUE_WIDTH (32),
    .WIDTH       (49)
  ) u_scale (
    .one      (alpha_one),
    .two      (alpha_two),
    .negative (alpha_negative),
    .value    (back_norm),
    .addend   (base_14),
    .sum      (scaled_sum),
    .carry    (scaled_carry)
  );

  always_ff @(posedge pipe_clk) begin
    total_sum <= scaled_sum;
    total_carry <= scaled_carry;
    sum_norm_15 <= sum_norm_14;
    confidence_15 <= confidence_14;
  end

  // Threshold
  assign total = total_sum + total_carry;
  assign threshold = total[48:16];

  always_ff @(posedge pipe_clk) begin
    threshold_16 <= threshold;
    sum_norm_16 <= sum_norm_15;
    confidence_16 <= confidence_15;
  end

  // Compare in four chunks
  always_ff @(posedge pipe_clk) begin
    chunk_greater[3] <= sum_norm_16[33:25] > {1'b0, threshold_16[32:25]};
    chunk_equal[3] <= sum_norm_16[33:25] == {1'b0, threshold_16[32:25]};
    chunk_greater[2] <= sum_norm_16[24:17] > threshold_16[24:17];
    chunk_equal[2] <= sum_norm_16[24:17] == threshold_16[24:17];
    chunk_greater[1] <= sum_norm_16[16:8] > threshold_16[16:8];
    chunk_equal[1] <= sum_norm_16[16:8] == threshold_16[16:8];
    chunk_greater[0] <= sum_norm_16[7:0] > threshold_16[7:0];
    confidence_17 <= confidence_16;
  end

  // Halves
  always_ff @(posedge pipe_clk) begin
    high_greater <= chunk_greater[3] | (chunk_equal[3] & chunk_greater[2]);
    high_equal <= chunk_equal[3] & chunk_equal[2];
    low_greater <= chunk_greater[1] | (chunk_equal[1] & chunk_greater[0]);
    confidence_18 <= confidence_17;
  end

  // Result
  assign occluded = high_greater | (high_equal & low_greater);

  always_ff @(posedge pipe_clk) begin
    result_occluded <= occluded;
    result_confidence <= occluded ? 8'd0 : confidence_18;
  end

endmodule
