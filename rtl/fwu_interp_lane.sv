// Bilinear interpolation lane: one channel from its four neighbors, rounded to INT8
module fwu_interp_lane #(
  parameter int STAGES = 3
) (
  input  logic [STAGES-2:0] stage_clk,
  input  logic [31:0]       pixel,
  input  logic [51:0]       weight,
  output logic [7:0]        result
);

  logic signed [13:0] low [4];
  logic signed [13:0] high [4];
  logic        [19:0] product [4];
  logic        [19:0] total;

  // Partial products
  // Each weight is split at bit 6, so the multiply stage holds two 8x7 products instead of one 8x13
  // product, and their sum moves into the adder stage. The high product is kept modulo 2^14, which
  // is all that the 20-bit sums need.
  always_ff @(posedge stage_clk[0]) begin
    for (int n = 0; n < 4; n++) begin
      low[n] <= $signed(pixel[8*n +: 8]) * $signed({1'b0, weight[13*n +: 6]});
      high[n] <= $signed(pixel[8*n +: 8]) * $signed({1'b0, weight[13*n+6 +: 7]});
    end
  end

  // We keep every sum at 20 bits and let it wrap. The weights add up to at most 4096, so the
  // true sum lies within 20 bits signed and bits [19:12] after rounding are exact.
  always_comb begin
    for (int n = 0; n < 4; n++) begin
      product[n] = (20'(high[n]) <<< 6) + 20'(low[n]);
    end
  end

  generate
    if (STAGES == 3) begin : row_sums
      logic [19:0] row_sum [2];

      always_ff @(posedge stage_clk[1]) begin
        row_sum[0] <= product[0] + product[1];
        row_sum[1] <= product[2] + product[3];
      end

      // Total with rounding
      assign total = row_sum[0] + row_sum[1] + 20'd2048;
    end else begin : one_sum
      // Total with rounding
      assign total = product[0] + product[1] + product[2] + product[3] + 20'd2048;
    end
  endgenerate

  assign result = total[19:12];

endmodule
