// Sample pipeline from one past the tag compare to the partitions. S6 holds everything but the
// slot fields, which stay in the tile cache, S7 forms the bank addresses and drives the consistency
// unit, and S8 to S11 delay the slice bundle so that S11 drives the slices. A shadow of the valid
// bits and frame markers runs on to the receive stage. Every stage holds while stall is high.
module fwu_sample_pipe (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         stall,

  input  logic         s5_valid,
  input  logic         s5_first,
  input  logic         s5_last,
  input  logic [3:0]   s5_need,
  input  logic [15:0]  s5_index,
  input  logic [1:0]   s5_rotate,
  input  logic [51:0]  s5_weight,
  input  logic [31:0]  s5_flow,
  input  logic [1:0]   s5_nearest,
  input  logic [5:0]   s5_nearest_pixel,
  input  logic         s5_clamped,
  input  logic [15:0]  s6_slot,

  output logic         unit_valid,
  output logic [31:0]  unit_addr,
  output logic [1:0]   unit_rotate,
  output logic [51:0]  unit_weight,
  output logic [31:0]  unit_flow,
  output logic [7:0]   unit_conf_addr,
  output logic [1:0]   unit_conf_byte,
  output logic         unit_clamped,

  output logic         slice_valid,
  output logic [31:0]  slice_addr,
  output logic [1:0]   slice_rotate,
  output logic [51:0]  slice_weight,

  output logic         count_valid,
  output logic         count_first,
  output logic         count_last,
  output logic         result_valid,
  output logic         result_first,
  output logic         result_last,
  output logic         empty
);

  localparam int FIRST = 6;
  localparam int LAST = 19;
  localparam int BUNDLE = 86;

  logic              in_reset;
  logic              advance;

  logic [LAST:FIRST] valid;
  logic [LAST:FIRST] first;
  logic [LAST:FIRST] last;

  logic [3:0]        s6_need;
  logic [15:0]       s6_index;
  logic [1:0]        s6_rotate;
  logic [51:0]       s6_weight;
  logic [31:0]       s6_flow;
  logic [1:0]        s6_nearest;
  logic [5:0]        s6_nearest_pixel;
  logic              s6_clamped;

  logic [31:0]       bank_addr;
  logic [7:0]        conf_addr;

  logic [BUNDLE-1:0] s7_bundle_n;
  logic [31:0]       s7_flow_n;
  logic [7:0]        s7_conf_addr_n;
  logic [1:0]        s7_conf_byte_n;
  logic              s7_clamped_n;

  logic              shadow_clk;
  logic              s6_clk;
  logic              s7_clk;

  assign in_reset = !rst_n;
  assign advance = !stall;

  // Shadow valid bits and frame markers
  fwu_clock_gate u_shadow_gate (
    .clk         (clk),
    .enable      (advance | in_reset),
    .test_enable (scan_en),
    .gated_clk   (shadow_clk)
  );

  always_ff @(posedge shadow_clk) begin
    if (!rst_n) begin
      valid <= '0;
    end else begin
      valid <= {valid[LAST-1:FIRST], s5_valid};
    end
  end

  always_ff @(posedge shadow_clk) begin
    first <= {first[LAST-1:FIRST], s5_first};
    last <= {last[LAST-1:FIRST], s5_last};
  end

  assign empty = !(|valid);
  assign count_valid = valid[17];
  assign count_first = first[17];
  assign count_last = last[17];
  assign result_valid = valid[19];
  assign result_first = first[19];
  assign result_last = last[19];

  // S6 payload, loaded with the tile cache's slot fields
  fwu_clock_gate u_s6_gate (
    .clk         (clk),
    .enable      ((advance & s5_valid) | in_reset),
    .test_enable (scan_en),
    .gated_clk   (s6_clk)
  );

  always_ff @(posedge s6_clk) begin
    s6_need <= s5_need;
    s6_index <= s5_index;
    s6_rotate <= s5_rotate;
    s6_weight <= s5_weight;
    s6_flow <= s5_flow;
    s6_nearest <= s5_nearest;
    s6_nearest_pixel <= s5_nearest_pixel;
    s6_clamped <= s5_clamped;
  end

  // Bank addresses: bank b reads neighbor b ^ rotate, slot 0 where that neighbor has no weight
  for (genvar b = 0; b < 4; b++) begin : bank
    logic [1:0] neighbor;
    logic [3:0] slot;

    assign neighbor = 2'(b) ^ s6_rotate;
    assign slot = s6_need[neighbor] ? s6_slot[4*neighbor +: 4] : 4'd0;
    assign bank_addr[8*b +: 8] = {slot, s6_index[4*neighbor +: 4]};
  end

  assign conf_addr = {s6_slot[4*s6_nearest +: 4], s6_nearest_pixel[5:2]};

  // S7 broadcast register. From here on each register holds the complement of the one before it
  // (S7, S9 and S11 inverted), because the kit's only scan flop has a QN output and a plain copy
  // costs an inverter a bit.
  fwu_clock_gate u_s7_gate (
    .clk         (clk),
    .enable      ((advance & valid[6]) | in_reset),
    .test_enable (scan_en),
    .gated_clk   (s7_clk)
  );

  always_ff @(posedge s7_clk) begin
    s7_bundle_n <= ~{bank_addr, s6_rotate, s6_weight};
    s7_flow_n <= ~s6_flow;
    s7_conf_addr_n <= ~conf_addr;
    s7_conf_byte_n <= ~s6_nearest_pixel[1:0];
    s7_clamped_n <= !s6_clamped;
  end

  assign unit_valid = valid[7];
  assign {unit_addr, unit_rotate, unit_weight} = ~s7_bundle_n;
  assign unit_flow = ~s7_flow_n;
  assign unit_conf_addr = ~s7_conf_addr_n;
  assign unit_conf_byte = ~s7_conf_byte_n;
  assign unit_clamped = !s7_clamped_n;

  // Slice bundle delay S8 to S11, S11 inverted
  for (genvar k = 8; k <= 11; k++) begin : delay
    logic              stage_clk;
    logic [BUNDLE-1:0] bundle_in;
    logic [BUNDLE-1:0] bundle_q;

    if (k == 8) begin : from_broadcast
      assign bundle_in = s7_bundle_n;
    end else begin : from_delay
      assign bundle_in = delay[k-1].bundle_q;
    end

    fwu_clock_gate u_stage_gate (
      .clk         (clk),
      .enable      ((advance & valid[k-1]) | in_reset),
      .test_enable (scan_en),
      .gated_clk   (stage_clk)
    );

    always_ff @(posedge stage_clk) begin
      bundle_q <= ~bundle_in;
    end
  end

  assign slice_valid = valid[11];
  assign {slice_addr, slice_rotate, slice_weight} = ~delay[11].bundle_q;

endmodule
