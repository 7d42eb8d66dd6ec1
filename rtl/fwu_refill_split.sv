// Refill data of one slice: a feature beat leaves as two bank words in consecutive cycles
module fwu_refill_split (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         refill_valid,
  input  logic [255:0] beat_data,
  output logic [127:0] refill_data
);

  logic         second;
  logic         odd_clk;
  logic [127:0] odd_data;

  // Odd pixel
  // The beat register can take the next slice's beat at the strobe's edge, so the odd pixel waits here.
  fwu_clock_gate u_odd_gate (
    .clk         (clk),
    .enable      (refill_valid | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (odd_clk)
  );

  always_ff @(posedge odd_clk) begin
    odd_data <= beat_data[255:128];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      second <= 1'b0;
    end else begin
      second <= refill_valid;
    end
  end

  // Slice data
  assign refill_data = second ? odd_data : beat_data[127:0];

endmodule
