// Chivilcoy-FWU top level: front end, tile cache, sample pipeline, output and registers, with the
// four warp slices and the consistency unit
module fwu_top (
  input  logic         clk,
  input  logic         lite_clk,
  input  logic         rst_n,
  input  logic         lite_rst_n,
  input  logic         scan_en,
  input  logic [44:0]  scan_in,
  output logic [44:0]  scan_out,

  input  logic         s_axis_flow_tvalid,
  output logic         s_axis_flow_tready,
  input  logic [31:0]  s_axis_flow_tdata,
  input  logic         s_axis_flow_tuser,

  output logic         m_axis_warp_tvalid,
  input  logic         m_axis_warp_tready,
  output logic [511:0] m_axis_warp_tdata,
  output logic [9:0]   m_axis_warp_tuser,
  output logic         m_axis_warp_tlast,

  output logic         m_axi_refill_arvalid,
  input  logic         m_axi_refill_arready,
  output logic [39:0]  m_axi_refill_araddr,
  output logic [7:0]   m_axi_refill_arlen,
  output logic [2:0]   m_axi_refill_arsize,
  output logic [1:0]   m_axi_refill_arburst,
  input  logic         m_axi_refill_rvalid,
  output logic         m_axi_refill_rready,
  input  logic [255:0] m_axi_refill_rdata,
  input  logic [1:0]   m_axi_refill_rresp,
  input  logic         m_axi_refill_rlast,

  input  logic         s_axil_awvalid,
  output logic         s_axil_awready,
  input  logic [7:0]   s_axil_awaddr,
  input  logic         s_axil_wvalid,
  output logic         s_axil_wready,
  input  logic [31:0]  s_axil_wdata,
  input  logic [3:0]   s_axil_wstrb,
  output logic         s_axil_bvalid,
  input  logic         s_axil_bready,
  output logic [1:0]   s_axil_bresp,
  input  logic         s_axil_arvalid,
  output logic         s_axil_arready,
  input  logic [7:0]   s_axil_araddr,
  output logic         s_axil_rvalid,
  input  logic         s_axil_rready,
  output logic [31:0]  s_axil_rdata,
  output logic [1:0]   s_axil_rresp
);

  // Resets
  logic         rst_port_q;
  logic         rst_q;
  logic         lite_rst_port_q;
  logic         lite_rst_q;
  logic         flow_port_ready;

  // Configuration, live and per frame
  logic         cfg_enable;
  logic [2:0]   cfg_prefetch_reserve;
  logic [10:0]  cfg_width_m1;
  logic [10:0]  cfg_height_m1;
  logic [39:0]  cfg_feat_base;
  logic [39:0]  cfg_bflow_base;
  logic [39:0]  cfg_conf_base;
  logic [15:0]  cfg_alpha;
  logic [31:0]  cfg_beta;
  logic         frame_start;
  logic [39:0]  frame_feat_base;
  logic [39:0]  frame_bflow_base;
  logic [39:0]  frame_conf_base;
  logic [15:0]  frame_alpha;
  logic [31:0]  frame_beta;
  logic [2:0]   frame_prefetch_reserve;

  // Compare stage and lookahead
  logic         s5_valid;
  logic         s5_first;
  logic         s5_last;
  logic [31:0]  s5_tile_x;
  logic [31:0]  s5_tile_y;
  logic [3:0]   s5_need;
  logic [15:0]  s5_index;
  logic [1:0]   s5_rotate;
  logic [51:0]  s5_weight;
  logic [31:0]  s5_flow;
  logic [1:0]   s5_nearest;
  logic [5:0]   s5_nearest_pixel;
  logic         s5_clamped;
  logic         lookahead_valid;
  logic         lookahead_ready;
  logic [31:0]  lookahead_tile_x;
  logic [31:0]  lookahead_tile_y;
  logic [3:0]   lookahead_need;
  logic         stall_q;
  logic [15:0]  s6_slot;

  // Partition bundles
  logic         unit_valid;
  logic [31:0]  unit_addr;
  logic [1:0]   unit_rotate;
  logic [51:0]  unit_weight;
  logic [31:0]  unit_flow;
  logic [7:0]   unit_conf_addr;
  logic [1:0]   unit_conf_byte;
  logic         unit_clamped;
  logic         slice_valid;
  logic [31:0]  slice_addr;
  logic [1:0]   slice_rotate;
  logic [51:0]  slice_weight;

  // Refill writes
  logic         cache_arvalid;
  logic         cache_rready;
  logic [3:0]   slice_refill_valid;
  logic [3:0]   slice_refill_slot;
  logic [4:0]   slice_refill_pair;
  logic [255:0] slice_refill_beat;
  logic [3:0][127:0] slice_refill_data;
  logic         unit_refill_valid;
  logic         unit_refill_ready;
  logic         unit_refill_kind;
  logic [3:0]   unit_refill_slot;
  logic [2:0]   unit_refill_beat;
  logic [255:0] unit_refill_data;

  // Results and status
  logic [511:0] slice_result;
  logic         result_occluded;
  logic [7:0]   result_confidence;
  logic         oof_strobe;
  logic         count_valid;
  logic         count_first;
  logic         count_last;
  logic         result_valid;
  logic         result_first;
  logic         result_last;
  logic         pipe_empty;
  logic         output_empty;
  logic         pipeline_empty;
  logic         output_almost_full;
  logic         output_busy;
  logic         frame_done;
  logic         read_error;
  logic         tile_refilled;
  logic         refill_queue_full;

  // The A1 status bit taps this register with spare cells. It has no load in A0, so it is
  // marked to keep synthesis from removing it.
  (* keep *) logic demand_miss_waiting;

  assign scan_out[15:0] = 16'd0;

  fwu_reset_pipe u_reset (
    .clk             (clk),
    .rst_n           (rst_n),
    .lite_clk        (lite_clk),
    .lite_rst_n      (lite_rst_n),
    .rst_port_q      (rst_port_q),
    .rst_q           (rst_q),
    .lite_rst_port_q (lite_rst_port_q),
    .lite_rst_q      (lite_rst_q)
  );

  // The flow stream's beats are staged with the register block's configuration, so tready is low
  // from the first clk edge after an edge that samples either reset low. lite_clk's rising edges
  // are clk edges, so the lite_clk port register is read here as a signal of the clk domain.
  assign flow_port_ready = rst_port_q & lite_rst_port_q;

  fwu_flow_frontend u_frontend (
    .clk                    (clk),
    .rst_n                  (rst_q),
    .port_ready             (flow_port_ready),
    .scan_en                (scan_en),
    .stall                  (stall_q),
    .s_axis_flow_tvalid     (s_axis_flow_tvalid),
    .s_axis_flow_tready     (s_axis_flow_tready),
    .s_axis_flow_tdata      (s_axis_flow_tdata),
    .s_axis_flow_tuser      (s_axis_flow_tuser),
    .cfg_enable             (cfg_enable),
    .cfg_width_m1           (cfg_width_m1),
    .cfg_height_m1          (cfg_height_m1),
    .cfg_feat_base          (cfg_feat_base),
    .cfg_bflow_base         (cfg_bflow_base),
    .cfg_conf_base          (cfg_conf_base),
    .cfg_alpha              (cfg_alpha),
    .cfg_beta               (cfg_beta),
    .cfg_prefetch_reserve   (cfg_prefetch_reserve),
    .frame_start            (frame_start),
    .frame_feat_base        (frame_feat_base),
    .frame_bflow_base       (frame_bflow_base),
    .frame_conf_base        (frame_conf_base),
    .frame_alpha            (frame_alpha),
    .frame_beta             (frame_beta),
    .frame_prefetch_reserve (frame_prefetch_reserve),
    .s5_valid               (s5_valid),
    .s5_first               (s5_first),
    .s5_last                (s5_last),
    .s5_tile_x              (s5_tile_x),
    .s5_tile_y              (s5_tile_y),
    .s5_need                (s5_need),
    .s5_index               (s5_index),
    .s5_rotate              (s5_rotate),
    .s5_weight              (s5_weight),
    .s5_flow                (s5_flow),
    .s5_nearest             (s5_nearest),
    .s5_nearest_pixel       (s5_nearest_pixel),
    .s5_clamped             (s5_clamped),
    .lookahead_valid        (lookahead_valid),
    .lookahead_ready        (lookahead_ready),
    .lookahead_tile_x       (lookahead_tile_x),
    .lookahead_tile_y       (lookahead_tile_y),
    .lookahead_need         (lookahead_need),
    .downstream_empty       (pipe_empty & output_empty),
    .pipeline_empty         (pipeline_empty)
  );

  fwu_tile_cache u_tile_cache (
    .clk                  (clk),
    .rst_n                (rst_q),
    .scan_en              (scan_en),
    .cfg_feat_base        (frame_feat_base),
    .cfg_bflow_base       (frame_bflow_base),
    .cfg_conf_base        (frame_conf_base),
    .frame_start          (frame_start),
    .prefetch_reserve     (frame_prefetch_reserve),
    .s5_valid             (s5_valid),
    .s5_tile_x            (s5_tile_x),
    .s5_tile_y            (s5_tile_y),
    .s5_need              (s5_need),
    .lookahead_valid      (lookahead_valid),
    .lookahead_ready      (lookahead_ready),
    .lookahead_tile_x     (lookahead_tile_x),
    .lookahead_tile_y     (lookahead_tile_y),
    .lookahead_need       (lookahead_need),
    .output_almost_full   (output_almost_full),
    .stall_q              (stall_q),
    .s6_slot              (s6_slot),
    .m_axi_refill_arvalid (cache_arvalid),
    .m_axi_refill_arready (m_axi_refill_arready),
    .m_axi_refill_araddr  (m_axi_refill_araddr),
    .m_axi_refill_arlen   (m_axi_refill_arlen),
    .m_axi_refill_arsize  (m_axi_refill_arsize),
    .m_axi_refill_arburst (m_axi_refill_arburst),
    .m_axi_refill_rvalid  (m_axi_refill_rvalid),
    .m_axi_refill_rready  (cache_rready),
    .m_axi_refill_rdata   (m_axi_refill_rdata),
    .m_axi_refill_rresp   (m_axi_refill_rresp),
    .m_axi_refill_rlast   (m_axi_refill_rlast),
    .slice_refill_valid   (slice_refill_valid),
    .slice_refill_slot    (slice_refill_slot),
    .slice_refill_pair    (slice_refill_pair),
    .slice_refill_data    (slice_refill_beat),
    .unit_refill_valid    (unit_refill_valid),
    .unit_refill_ready    (unit_refill_ready),
    .unit_refill_kind     (unit_refill_kind),
    .unit_refill_slot     (unit_refill_slot),
    .unit_refill_beat     (unit_refill_beat),
    .unit_refill_data     (unit_refill_data),
    .read_error           (read_error),
    .tile_refilled        (tile_refilled),
    .demand_miss_waiting  (demand_miss_waiting),
    .refill_queue_full    (refill_queue_full)
  );

  // The controller's own registers leave reset two edges after the port register, so arvalid and
  // rready are held low from the first edge that sees rst_n low.
  assign m_axi_refill_arvalid = cache_arvalid & rst_port_q;
  assign m_axi_refill_rready = cache_rready & rst_port_q;

  fwu_sample_pipe u_sample_pipe (
    .clk              (clk),
    .rst_n            (rst_q),
    .scan_en          (scan_en),
    .stall            (stall_q),
    .s5_valid         (s5_valid),
    .s5_first         (s5_first),
    .s5_last          (s5_last),
    .s5_need          (s5_need),
    .s5_index         (s5_index),
    .s5_rotate        (s5_rotate),
    .s5_weight        (s5_weight),
    .s5_flow          (s5_flow),
    .s5_nearest       (s5_nearest),
    .s5_nearest_pixel (s5_nearest_pixel),
    .s5_clamped       (s5_clamped),
    .s6_slot          (s6_slot),
    .unit_valid       (unit_valid),
    .unit_addr        (unit_addr),
    .unit_rotate      (unit_rotate),
    .unit_weight      (unit_weight),
    .unit_flow        (unit_flow),
    .unit_conf_addr   (unit_conf_addr),
    .unit_conf_byte   (unit_conf_byte),
    .unit_clamped     (unit_clamped),
    .slice_valid      (slice_valid),
    .slice_addr       (slice_addr),
    .slice_rotate     (slice_rotate),
    .slice_weight     (slice_weight),
    .count_valid      (count_valid),
    .count_first      (count_first),
    .count_last       (count_last),
    .result_valid     (result_valid),
    .result_first     (result_first),
    .result_last      (result_last),
    .empty            (pipe_empty)
  );

  // Refill data of each slice, placed above it
  // A slice takes a feature beat in two halves, the even pixel in the strobe cycle and the odd pixel in
  // the next, so each slice has its own 128-bit bus.
  fwu_refill_split u_refill_split0 (
    .clk          (clk),
    .rst_n        (rst_q),
    .scan_en      (scan_en),
    .refill_valid (slice_refill_valid[0]),
    .beat_data    (slice_refill_beat),
    .refill_data  (slice_refill_data[0])
  );

  fwu_refill_split u_refill_split1 (
    .clk          (clk),
    .rst_n        (rst_q),
    .scan_en      (scan_en),
    .refill_valid (slice_refill_valid[1]),
    .beat_data    (slice_refill_beat),
    .refill_data  (slice_refill_data[1])
  );

  fwu_refill_split u_refill_split2 (
    .clk          (clk),
    .rst_n        (rst_q),
    .scan_en      (scan_en),
    .refill_valid (slice_refill_valid[2]),
    .beat_data    (slice_refill_beat),
    .refill_data  (slice_refill_data[2])
  );

  fwu_refill_split u_refill_split3 (
    .clk          (clk),
    .rst_n        (rst_q),
    .scan_en      (scan_en),
    .refill_valid (slice_refill_valid[3]),
    .beat_data    (slice_refill_beat),
    .refill_data  (slice_refill_data[3])
  );

  // Warp slices, slice s for channels 16s to 16s+15
  fwu_warp_slice u_slice0 (
    .clk           (clk),
    .rst_n         (rst_q),
    .scan_en       (scan_en),
    .scan_in       (scan_in[21:16]),
    .scan_out      (scan_out[21:16]),
    .stall         (stall_q),
    .sample_valid  (slice_valid),
    .sample_addr   (slice_addr),
    .sample_rotate (slice_rotate),
    .sample_weight (slice_weight),
    .refill_valid  (slice_refill_valid[0]),
    .refill_slot   (slice_refill_slot),
    .refill_pair   (slice_refill_pair),
    .refill_data   (slice_refill_data[0]),
    .result_data   (slice_result[127:0])
  );

  fwu_warp_slice u_slice1 (
    .clk           (clk),
    .rst_n         (rst_q),
    .scan_en       (scan_en),
    .scan_in       (scan_in[27:22]),
    .scan_out      (scan_out[27:22]),
    .stall         (stall_q),
    .sample_valid  (slice_valid),
    .sample_addr   (slice_addr),
    .sample_rotate (slice_rotate),
    .sample_weight (slice_weight),
    .refill_valid  (slice_refill_valid[1]),
    .refill_slot   (slice_refill_slot),
    .refill_pair   (slice_refill_pair),
    .refill_data   (slice_refill_data[1]),
    .result_data   (slice_result[255:128])
  );

  fwu_warp_slice u_slice2 (
    .clk           (clk),
    .rst_n         (rst_q),
    .scan_en       (scan_en),
    .scan_in       (scan_in[33:28]),
    .scan_out      (scan_out[33:28]),
    .stall         (stall_q),
    .sample_valid  (slice_valid),
    .sample_addr   (slice_addr),
    .sample_rotate (slice_rotate),
    .sample_weight (slice_weight),
    .refill_valid  (slice_refill_valid[2]),
    .refill_slot   (slice_refill_slot),
    .refill_pair   (slice_refill_pair),
    .refill_data   (slice_refill_data[2]),
    .result_data   (slice_result[383:256])
  );

  fwu_warp_slice u_slice3 (
    .clk           (clk),
    .rst_n         (rst_q),
    .scan_en       (scan_en),
    .scan_in       (scan_in[39:34]),
    .scan_out      (scan_out[39:34]),
    .stall         (stall_q),
    .sample_valid  (slice_valid),
    .sample_addr   (slice_addr),
    .sample_rotate (slice_rotate),
    .sample_weight (slice_weight),
    .refill_valid  (slice_refill_valid[3]),
    .refill_slot   (slice_refill_slot),
    .refill_pair   (slice_refill_pair),
    .refill_data   (slice_refill_data[3]),
    .result_data   (slice_result[511:384])
  );

  fwu_consistency u_consistency (
    .clk               (clk),
    .rst_n             (rst_q),
    .scan_en           (scan_en),
    .scan_in           (scan_in[44:40]),
    .scan_out          (scan_out[44:40]),
    .stall             (stall_q),
    .sample_valid      (unit_valid),
    .sample_addr       (unit_addr),
    .sample_rotate     (unit_rotate),
    .sample_weight     (unit_weight),
    .sample_flow       (unit_flow),
    .sample_conf_addr  (unit_conf_addr),
    .sample_conf_byte  (unit_conf_byte),
    .sample_clamped    (unit_clamped),
    .cfg_alpha         (frame_alpha),
    .cfg_beta          (frame_beta),
    .oof_strobe        (oof_strobe),
    .result_occluded   (result_occluded),
    .result_confidence (result_confidence),
    .refill_valid      (unit_refill_valid),
    .refill_ready      (unit_refill_ready),
    .refill_kind       (unit_refill_kind),
    .refill_slot       (unit_refill_slot),
    .refill_beat       (unit_refill_beat),
    .refill_data       (unit_refill_data)
  );

  fwu_output u_output (
    .clk                (clk),
    .rst_n              (rst_q),
    .port_ready         (rst_port_q),
    .scan_en            (scan_en),
    .stall              (stall_q),
    .result_valid       (result_valid),
    .result_first       (result_first),
    .result_last        (result_last),
    .result_data        (slice_result),
    .result_occluded    (result_occluded),
    .result_confidence  (result_confidence),
    .m_axis_warp_tvalid (m_axis_warp_tvalid),
    .m_axis_warp_tready (m_axis_warp_tready),
    .m_axis_warp_tdata  (m_axis_warp_tdata),
    .m_axis_warp_tuser  (m_axis_warp_tuser),
    .m_axis_warp_tlast  (m_axis_warp_tlast),
    .almost_full        (output_almost_full),
    .empty              (output_empty),
    .busy               (output_busy),
    .frame_done         (frame_done)
  );

  fwu_regs u_regs (
    .lite_clk             (lite_clk),
    .lite_rst_n           (lite_rst_q),
    .lite_port_ready      (lite_rst_port_q),
    .clk                  (clk),
    .rst_n                (rst_q),
    .scan_en              (scan_en),
    .s_axil_awvalid       (s_axil_awvalid),
    .s_axil_awready       (s_axil_awready),
    .s_axil_awaddr        (s_axil_awaddr),
    .s_axil_wvalid        (s_axil_wvalid),
    .s_axil_wready        (s_axil_wready),
    .s_axil_wdata         (s_axil_wdata),
    .s_axil_wstrb         (s_axil_wstrb),
    .s_axil_bvalid        (s_axil_bvalid),
    .s_axil_bready        (s_axil_bready),
    .s_axil_bresp         (s_axil_bresp),
    .s_axil_arvalid       (s_axil_arvalid),
    .s_axil_arready       (s_axil_arready),
    .s_axil_araddr        (s_axil_araddr),
    .s_axil_rvalid        (s_axil_rvalid),
    .s_axil_rready        (s_axil_rready),
    .s_axil_rdata         (s_axil_rdata),
    .s_axil_rresp         (s_axil_rresp),
    .cfg_enable           (cfg_enable),
    .cfg_prefetch_reserve (cfg_prefetch_reserve),
    .cfg_width_m1         (cfg_width_m1),
    .cfg_height_m1        (cfg_height_m1),
    .cfg_feat_base        (cfg_feat_base),
    .cfg_bflow_base       (cfg_bflow_base),
    .cfg_conf_base        (cfg_conf_base),
    .cfg_alpha            (cfg_alpha),
    .cfg_beta             (cfg_beta),
    .stall                (stall_q),
    .oof_strobe           (oof_strobe),
    .count_valid          (count_valid),
    .count_first          (count_first),
    .count_last           (count_last),
    .read_error           (read_error),
    .tile_refilled        (tile_refilled),
    .frame_done           (frame_done),
    .pipeline_empty       (pipeline_empty),
    .output_busy          (output_busy)
  );

endmodule
