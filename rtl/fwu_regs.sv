// Register block. The AXI4-Lite slave runs on lite_clk and holds the configuration, which the
// front end samples at each opening beat. The sticky status bits and the counters run on clk.
// The decoded read select, the write strobes and the write data are all registered before use, and
// a read returns the value from before a write accepted in the same cycle.
module fwu_regs (
  input  logic         lite_clk,
  input  logic         lite_rst_n,
  input  logic         lite_port_ready,
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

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
  output logic [1:0]   s_axil_rresp,

  output logic         cfg_enable,
  output logic [2:0]   cfg_prefetch_reserve,
  output logic [10:0]  cfg_width_m1,
  output logic [10:0]  cfg_height_m1,
  output logic [39:0]  cfg_feat_base,
  output logic [39:0]  cfg_bflow_base,
  output logic [39:0]  cfg_conf_base,
  output logic [15:0]  cfg_alpha,
  output logic [31:0]  cfg_beta,

  input  logic         stall,
  input  logic         oof_strobe,
  input  logic         count_valid,
  input  logic         count_first,
  input  logic         count_last,
  input  logic         read_error,
  input  logic         tile_refilled,
  input  logic         frame_done,
  input  logic         pipeline_empty,
  input  logic         output_busy
);

  localparam int REGS = 15;
  localparam int STATUS = 10;
  localparam int PREFETCH = 14;

  // Registers that take a write, STATUS included
  localparam logic [REGS-1:0] WRITABLE = 15'b100_0111_1111_1111;

  // Implemented bits of the read-write registers, PREFETCH down to CTRL
  localparam logic [REGS*32-1:0] MASK = {
    32'h0000_0007,
    32'h0000_0000,
    32'h0000_0000,
    32'h0000_0000,
    32'h0000_0000,
    32'hFFFF_FFFF,
    32'h0000_FFFF,
    32'h0000_00FF,
    32'hFFFF_FFC0,
    32'h0000_00FF,
    32'hFFFF_FF00,
    32'h0000_00FF,
    32'hFFFF_F000,
    32'h07FF_07FF,
    32'h0000_0001
  };

  // Reset values, nonzero only in PREFETCH.RESERVE
  localparam logic [REGS*32-1:0] RESET = {32'h0000_0004, 448'd0};

  logic                lite_in_reset;
  logic                lite_ready;
  logic                in_reset;

  logic                aw_handshake;
  logic                w_handshake;
  logic                ar_handshake;
  logic                write_fire;
  logic                aw_full_q;
  logic                w_full_q;
  logic                bvalid_q;
  logic [5:0]          write_word_q;
  logic [31:0]         write_data_q;
  logic [3:0]          write_strobe_q;
  logic [REGS-1:0]     write_enable_q;
  logic                read_pending_q;
  logic                rvalid_q;
  logic [REGS-1:0]     read_select;
  logic [REGS-1:0]     read_select_q;
  logic [REGS-1:0]     write_select;
  logic [31:0]         read_value;

  logic [REGS-1:0][31:0] config_value;
  logic [REGS-1:0][31:0] register_value;

  logic                status_clear;
  logic                clear_seen_q;
  logic                clear_now;
  logic                read_error_q;
  logic                frame_done_q;
  logic                oof_count_event;
  logic                oof_restart;
  logic                oof_close;
  logic [21:0]         oof_count;
  logic [21:0]         oof_total;
  logic [21:0]         oof_last;
  logic [31:0]         refill_count;

  logic                aw_clk;
  logic                w_clk;
  logic                select_clk;
  logic                rdata_clk;
  logic                oof_count_clk;
  logic                oof_last_clk;
  logic                refill_clk;

  assign lite_in_reset = !lite_rst_n;
  assign in_reset = !rst_n;

  // Handshakes stay low from the first edge that sees lite_rst_n low until the registers leave reset
  assign lite_ready = lite_port_ready & lite_rst_n;

  // Write address and data channels, taken independently
  assign s_axil_awready = lite_ready & !aw_full_q & !bvalid_q;
  assign s_axil_wready = lite_ready & !w_full_q & !bvalid_q;
  assign aw_handshake = s_axil_awvalid & s_axil_awready;
  assign w_handshake = s_axil_wvalid & s_axil_wready;
  assign write_fire = aw_full_q & w_full_q & !bvalid_q;

  for (genvar r = 0; r < REGS; r++) begin : write_decode
    if (WRITABLE[r]) begin : writable
      assign write_select[r] = write_word_q == 6'(r);
    end else begin : read_only
      assign write_select[r] = 1'b0;
    end
  end

  always_ff @(posedge lite_clk) begin
    if (!lite_rst_n) begin
      aw_full_q <= 1'b0;
      w_full_q <= 1'b0;
      bvalid_q <= 1'b0;
      write_enable_q <= '0;
    end else begin
      aw_full_q <= (aw_full_q | aw_handshake) & !write_fire;
      w_full_q <= (w_full_q | w_handshake) & !write_fire;
      bvalid_q <= write_fire | (bvalid_q & !s_axil_bready);
      write_enable_q <= write_fire ? write_select : '0;
    end
  end

  fwu_clock_gate u_aw_gate (
    .clk         (lite_clk),
    .enable      (aw_handshake | lite_in_reset),
    .test_enable (scan_en),
    .gated_clk   (aw_clk)
  );

  always_ff @(posedge aw_clk) begin
    write_word_q <= s_axil_awaddr[7:2];
  end

  fwu_clock_gate u_w_gate (
    .clk         (lite_clk),
    .enable      (w_handshake | lite_in_reset),
    .test_enable (scan_en),
    .gated_clk   (w_clk)
  );

  always_ff @(posedge w_clk) begin
    write_data_q <= s_axil_wdata;
    write_strobe_q <= s_axil_wstrb;
  end

  assign s_axil_bvalid = bvalid_q & lite_ready;
  assign s_axil_bresp = 2'b00;

  // Configuration registers, one clock gate per byte lane
  for (genvar r = 0; r < REGS; r++) begin : register
    for (genvar k = 0; k < 4; k++) begin : lane
      if (MASK[32*r + 8*k +: 8] != 8'd0) begin : used
        logic       lane_clk;
        logic [7:0] lane_q;

        fwu_clock_gate u_lane_gate (
          .clk         (lite_clk),
          .enable      ((write_enable_q[r] & write_strobe_q[k]) | lite_in_reset),
          .test_enable (scan_en),
          .gated_clk   (lane_clk)
        );

        always_ff @(posedge lane_clk) begin
          if (!lite_rst_n) begin
            lane_q <= RESET[32*r + 8*k +: 8];
          end else begin
            lane_q <= write_data_q[8*k +: 8] & MASK[32*r + 8*k +: 8];
          end
        end

        assign config_value[r][8*k +: 8] = lane_q;
      end else begin : unused
        assign config_value[r][8*k +: 8] = 8'd0;
      end
    end
  end

  assign cfg_enable = config_value[0][0];
  assign cfg_width_m1 = config_value[1][10:0];
  assign cfg_height_m1 = config_value[1][26:16];
  assign cfg_feat_base = {config_value[3][7:0], config_value[2]};
  assign cfg_bflow_base = {config_value[5][7:0], config_value[4]};
  assign cfg_conf_base = {config_value[7][7:0], config_value[6]};
  assign cfg_alpha = config_value[8][15:0];
  assign cfg_beta = config_value[9];
  assign cfg_prefetch_reserve = config_value[PREFETCH][2:0];

  // Read channel: decoded select, then the read data register
  assign s_axil_arready = lite_ready & !read_pending_q & !rvalid_q;
  assign ar_handshake = s_axil_arvalid & s_axil_arready;

  for (genvar r = 0; r < REGS; r++) begin : read_decode
    assign read_select[r] = s_axil_araddr[7:2] == 6'(r);
  end

  always_ff @(posedge lite_clk) begin
    if (!lite_rst_n) begin
      read_pending_q <= 1'b0;
      rvalid_q <= 1'b0;
    end else begin
      read_pending_q <= ar_handshake;
      rvalid_q <= read_pending_q | (rvalid_q & !s_axil_rready);
    end
  end

  fwu_clock_gate u_select_gate (
    .clk         (lite_clk),
    .enable      (ar_handshake | lite_in_reset),
    .test_enable (scan_en),
    .gated_clk   (select_clk)
  );

  always_ff @(posedge select_clk) begin
    read_select_q <= read_select;
  end

  assign register_value[9:0] = config_value[9:0];
  assign register_value[10] = {28'd0, !pipeline_empty | output_busy, 1'b0, frame_done_q, read_error_q};
  assign register_value[11] = {10'd0, oof_count};
  assign register_value[12] = {10'd0, oof_last};
  assign register_value[13] = refill_count;
  assign register_value[PREFETCH] = config_value[PREFETCH];

  always_comb begin
    read_value = 32'd0;
    for (int r = 0; r < REGS; r++) begin
      read_value = read_value | (register_value[r] & {32{read_select_q[r]}});
    end
  end

  fwu_clock_gate u_rdata_gate (
    .clk         (lite_clk),
    .enable      (read_pending_q | lite_in_reset),
    .test_enable (scan_en),
    .gated_clk   (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    s_axil_rdata <= read_value;
  end

  assign s_axil_rvalid = rvalid_q & lite_ready;
  assign s_axil_rresp = 2'b00;

  // Sticky status bits on clk. A STATUS write holds its strobe for one lite_clk cycle, two clk
  // cycles, and writes are at least two lite_clk cycles apart, so the clear acts on the strobe's
  // first clk cycle only.
  assign status_clear = write_enable_q[STATUS] & write_strobe_q[0];
  assign clear_now = status_clear & !clear_seen_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_seen_q <= 1'b0;
      read_error_q <= 1'b0;
      frame_done_q <= 1'b0;
    end else begin
      clear_seen_q <= status_clear;
      read_error_q <= read_error | (read_error_q & !(clear_now & write_data_q[0]));
      frame_done_q <= frame_done | (frame_done_q & !(clear_now & write_data_q[1]));
    end
  end

  // Out-of-frame count. The markers come from the shadow stage that lines up with the strobe.
  assign oof_count_event = oof_strobe & !stall;
  assign oof_restart = count_valid & count_first & !stall;
  assign oof_close = count_valid & count_last & !stall;
  assign oof_total = (oof_restart ? 22'd0 : oof_count) + {21'd0, oof_count_event};

  fwu_clock_gate u_oof_count_gate (
    .clk         (clk),
    .enable      (oof_count_event | oof_restart | in_reset),
    .test_enable (scan_en),
    .gated_clk   (oof_count_clk)
  );

  always_ff @(posedge oof_count_clk) begin
    if (!rst_n) begin
      oof_count <= 22'd0;
    end else begin
      oof_count <= oof_total;
    end
  end

  fwu_clock_gate u_oof_last_gate (
    .clk         (clk),
    .enable      (oof_close | in_reset),
    .test_enable (scan_en),
    .gated_clk   (oof_last_clk)
  );

  always_ff @(posedge oof_last_clk) begin
    if (!rst_n) begin
      oof_last <= 22'd0;
    end else begin
      oof_last <= oof_total;
    end
  end

  // Refilled tiles
  fwu_clock_gate u_refill_gate (
    .clk         (clk),
    .enable      (tile_refilled | in_reset),
    .test_enable (scan_en),
    .gated_clk   (refill_clk)
  );

  always_ff @(posedge refill_clk) begin
    if (!rst_n) begin
      refill_count <= 32'd0;
    end else begin
      refill_count <= refill_count + 32'd1;
    end
  end

endmodule
