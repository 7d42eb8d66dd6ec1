// Registered resets of the top, one pipeline per clock
module fwu_reset_pipe (
  input  logic clk,
  input  logic rst_n,
  input  logic lite_clk,
  input  logic lite_rst_n,
  output logic rst_port_q,
  output logic rst_q,
  output logic lite_rst_port_q,
  output logic lite_rst_q
);

  // Core clock
  always_ff @(posedge clk) begin
    rst_port_q <= rst_n;
    rst_q <= rst_port_q;
  end

  // Register clock
  always_ff @(posedge lite_clk) begin
    lite_rst_port_q <= lite_rst_n;
    lite_rst_q <= lite_rst_port_q;
  end

endmodule
