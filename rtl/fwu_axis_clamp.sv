// Sample position on one axis, clamped to the frame
module fwu_axis_clamp (
  input  logic [10:0] coord,
  input  logic [15:0] flow,
  input  logic [10:0] limit,
  output logic [10:0] position,
  output logic [5:0]  fraction,
  output logic        clamped
);

  logic signed [11:0] flow_whole;
  logic signed [12:0] sum;
  logic signed [11:0] room;
  logic               below;
  logic               above;

  // The room to the far edge comes from registers, so both compares run beside the add and not
  // after it. The SRAM read data arrives late in the cycle.
  assign flow_whole = $signed({{2{flow[15]}}, flow[15:6]});
  assign sum = $signed({2'b00, coord}) + $signed({flow_whole[11], flow_whole});
  assign room = $signed({1'b0, limit - coord});

  assign below = sum[12];
  assign above = (flow_whole > room) | ((flow_whole == room) & (flow[5:0] != 6'd0));
  assign clamped = below | above;

  always_comb begin
    position = sum[10:0];
    fraction = flow[5:0];
    if (below) begin
      position = 11'd0;
      fraction = 6'd0;
    end else if (above) begin
      position = limit;
      fraction = 6'd0;
    end
  end

endmodule
