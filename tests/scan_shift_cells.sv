// Kit clock gate for the scan shift simulation. Its Liberty view is a state table, which Yosys does not turn
// into a model.
module ICGx1_ASAP7_75t_R (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  logic enable_latched;

  always_latch begin
    if (!CLK) begin
      enable_latched = ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latched;

endmodule

// The same gate in the other threshold flavours (the top's output FIFO gates are SLVT)
`define SCAN_SHIFT_ICG_FLAVOUR(name) \
  module name (input logic CLK, input logic ENA, input logic SE, output logic GCLK); \
    ICGx1_ASAP7_75t_R gate (.CLK, .ENA, .SE, .GCLK); \
  endmodule

`SCAN_SHIFT_ICG_FLAVOUR(ICGx1_ASAP7_75t_L)
`SCAN_SHIFT_ICG_FLAVOUR(ICGx1_ASAP7_75t_SL)
