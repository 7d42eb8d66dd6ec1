`timescale 1ns/1ps
// Self-checking top-level testbench of fwu_top
module fwu_tb;
  import fwu_tb_pkg::*;

  // Hit throughput of the specification: 16 / LANES cycles per pixel, with LANES = 4
  localparam int HIT_CYCLES_PER_PIXEL = 4;

  localparam logic [7:0] CTRL = 8'h00;
  localparam logic [7:0] FRAME_SIZE = 8'h04;
  localparam logic [7:0] FEAT_BASE_LO = 8'h08;
  localparam logic [7:0] FEAT_BASE_HI = 8'h0C;
  localparam logic [7:0] BFLOW_BASE_LO = 8'h10;
  localparam logic [7:0] BFLOW_BASE_HI = 8'h14;
  localparam logic [7:0] CONF_BASE_LO = 8'h18;
  localparam logic [7:0] CONF_BASE_HI = 8'h1C;
  localparam logic [7:0] ALPHA = 8'h20;
  localparam logic [7:0] BETA = 8'h24;
  localparam logic [7:0] STATUS = 8'h28;
  localparam logic [7:0] OOF_COUNT = 8'h2C;
  localparam logic [7:0] OOF_LAST = 8'h30;
  localparam logic [7:0] REFILL_COUNT = 8'h34;
  localparam logic [7:0] PREFETCH = 8'h38;

  // Inputs change this long after the clock edge. Clock gates put the design's flops a delta
  // after the edge in simulation, so inputs driven exactly on the edge would race them.
  localparam real DRIVE = 0.05;

  localparam logic [31:0] PREFETCH_RESET = 32'h0000_0004;

  localparam longint MAX_CYCLES = 150000;
  localparam int STALL_LIMIT = 5000;

  // Refill of one tile, first AR to a valid slot: the read latency L plus REFILL_EXTRA, three more when
  // the next tile's first beat holds the completion. TILE_CYCLES are its R cycles (138 beats, four idle).
  localparam int REFILL_EXTRA = 146;
  localparam int REFILL_HELD = 3;
  localparam int TILE_CYCLES = 142;

  // Clocks and resets
  real    period_ns;
  logic   clk = 0;
  logic   lite_clk = 0;
  logic   rst_n = 0;
  logic   lite_rst_n = 0;
  logic   checks_enabled = 0;
  logic   lite_checks_enabled = 0;

  // Ports
  logic         s_axis_flow_tvalid = 0;
  logic         s_axis_flow_tready;
  logic [31:0]  s_axis_flow_tdata = 0;
  logic         s_axis_flow_tuser = 0;
  logic         m_axis_warp_tvalid;
  logic         m_axis_warp_tready = 0;
  logic [511:0] m_axis_warp_tdata;
  logic [9:0]   m_axis_warp_tuser;
  logic         m_axis_warp_tlast;
  logic         m_axi_refill_arvalid;
  logic         m_axi_refill_arready;
  logic [39:0]  m_axi_refill_araddr;
  logic [7:0]   m_axi_refill_arlen;
  logic [2:0]   m_axi_refill_arsize;
  logic [1:0]   m_axi_refill_arburst;
  logic         m_axi_refill_rvalid;
  logic         m_axi_refill_rready;
  logic [255:0] m_axi_refill_rdata;
  logic [1:0]   m_axi_refill_rresp;
  logic         m_axi_refill_rlast;
  logic [1:0]   refill_kind;
  logic         s_axil_awvalid = 0;
  logic         s_axil_awready;
  logic [7:0]   s_axil_awaddr = 0;
  logic         s_axil_wvalid = 0;
  logic         s_axil_wready;
  logic [31:0]  s_axil_wdata = 0;
  logic [3:0]   s_axil_wstrb = 0;
  logic         s_axil_bvalid;
  logic         s_axil_bready = 0;
  logic [1:0]   s_axil_bresp;
  logic         s_axil_arvalid = 0;
  logic         s_axil_arready;
  logic [7:0]   s_axil_araddr = 0;
  logic         s_axil_rvalid;
  logic         s_axil_rready = 0;
  logic [31:0]  s_axil_rdata;
  logic [1:0]   s_axil_rresp;
  logic [44:0]  scan_out;

  fwu_top dut (
    .clk                  (clk),
    .lite_clk             (lite_clk),
    .rst_n                (rst_n),
    .lite_rst_n           (lite_rst_n),
    .scan_en              (1'b0),
    .scan_in              (45'b0),
    .scan_out             (scan_out),
    .s_axis_flow_tvalid   (s_axis_flow_tvalid),
    .s_axis_flow_tready   (s_axis_flow_tready),
    .s_axis_flow_tdata    (s_axis_flow_tdata),
    .s_axis_flow_tuser    (s_axis_flow_tuser),
    .m_axis_warp_tvalid   (m_axis_warp_tvalid),
    .m_axis_warp_tready   (m_axis_warp_tready),
    .m_axis_warp_tdata    (m_axis_warp_tdata),
    .m_axis_warp_tuser    (m_axis_warp_tuser),
    .m_axis_warp_tlast    (m_axis_warp_tlast),
    .m_axi_refill_arvalid (m_axi_refill_arvalid),
    .m_axi_refill_arready (m_axi_refill_arready),
    .m_axi_refill_araddr  (m_axi_refill_araddr),
    .m_axi_refill_arlen   (m_axi_refill_arlen),
    .m_axi_refill_arsize  (m_axi_refill_arsize),
    .m_axi_refill_arburst (m_axi_refill_arburst),
    .m_axi_refill_rvalid  (m_axi_refill_rvalid),
    .m_axi_refill_rready  (m_axi_refill_rready),
    .m_axi_refill_rdata   (m_axi_refill_rdata),
    .m_axi_refill_rresp   (m_axi_refill_rresp),
    .m_axi_refill_rlast   (m_axi_refill_rlast),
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
    .s_axil_rresp         (s_axil_rresp)
  );

  fwu_tb_memory memory (
    .clk            (clk),
    .rst_n          (rst_n),
    .checks_enabled (checks_enabled),
    .arvalid        (m_axi_refill_arvalid),
    .arready        (m_axi_refill_arready),
    .araddr         (m_axi_refill_araddr),
    .arlen          (m_axi_refill_arlen),
    .arsize         (m_axi_refill_arsize),
    .arburst        (m_axi_refill_arburst),
    .rvalid         (m_axi_refill_rvalid),
    .rready         (m_axi_refill_rready),
    .rdata          (m_axi_refill_rdata),
    .rresp          (m_axi_refill_rresp),
    .rlast          (m_axi_refill_rlast),
    .rkind          (refill_kind)
  );

  // Design outputs as they stand before the next rising edge. The bench reads these and not the
  // ports, because a process resumed on the edge may already see flops that switched on it.
  logic         seen_s_axis_flow_tready;
  logic         seen_m_axis_warp_tvalid;
  logic [511:0] seen_m_axis_warp_tdata;
  logic [9:0]   seen_m_axis_warp_tuser;
  logic         seen_m_axis_warp_tlast;
  logic         seen_m_axi_refill_arvalid;
  logic         seen_m_axi_refill_rready;
  logic         seen_s_axil_awready;
  logic         seen_s_axil_wready;
  logic         seen_s_axil_bvalid;
  logic [1:0]   seen_s_axil_bresp;
  logic         seen_s_axil_arready;
  logic         seen_s_axil_rvalid;
  logic [31:0]  seen_s_axil_rdata;
  logic [1:0]   seen_s_axil_rresp;

  always @(negedge clk) begin
    seen_s_axis_flow_tready = s_axis_flow_tready;
    seen_m_axis_warp_tvalid = m_axis_warp_tvalid;
    seen_m_axis_warp_tdata = m_axis_warp_tdata;
    seen_m_axis_warp_tuser = m_axis_warp_tuser;
    seen_m_axis_warp_tlast = m_axis_warp_tlast;
    seen_m_axi_refill_arvalid = m_axi_refill_arvalid;
    seen_m_axi_refill_rready = m_axi_refill_rready;
    seen_s_axil_awready = s_axil_awready;
    seen_s_axil_wready = s_axil_wready;
    seen_s_axil_bvalid = s_axil_bvalid;
    seen_s_axil_bresp = s_axil_bresp;
    seen_s_axil_arready = s_axil_arready;
    seen_s_axil_rvalid = s_axil_rvalid;
    seen_s_axil_rdata = s_axil_rdata;
    seen_s_axil_rresp = s_axil_rresp;
  end

  // lite_clk rises on every other rising edge of clk
  initial begin
    real high_ns;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.943;
    high_ns = $floor(period_ns * 500.0) / 1000.0;
    forever begin
      #(period_ns - high_ns);
      clk = 1;
      lite_clk = !lite_clk;
      #(high_ns);
      clk = 0;
    end
  end

  always @(negedge clk) cycle++;

  // Scoreboard state

  typedef struct {
    int     serial;
    int     index;
    bit     first;
    bit     last;
    longint accepted;
  } expect_t;

  typedef struct {
    int serial;
    int count;
    bit first_user;
  } plan_t;

  expect_t expected[$];
  plan_t   plan[$];
  bit      frame_programmed[int];
  bit      frame_started[int];
  bit      frame_partial[int];
  longint  tile_first_use[longint];
  longint  accept_cycle[int];
  longint  output_cycle[int];

  bit      source_busy = 0;
  int      source_serial = -1;
  int      source_index = 0;
  int      source_count = 0;
  bit      source_first_user = 1;
  bit      source_probe = 0;
  bit      presenting_probe = 0;
  int      source_stop_index = -1;
  int      hold_serial = -1;
  int      hold_index = 0;
  int      source_gap_percent = 0;
  int      beat_spacing[int];
  longint  source_last_accept = 0;
  longint  beats_accepted = 0;

  int      tready_percent = 100;
  bit      tready_force_low = 0;
  longint  tready_low_from = 0;
  longint  tready_low_until = 0;

  // back-pressure after feature strobes
  int      strobe_offset = 0;
  int      strobe_hold = 0;
  longint  strobe_next = 0;
  int      strobe_trials [4] = '{0, 0, 0, 0};

  // longest freeze
  bit      freeze_watch = 0;
  int      freeze_latency = 0;
  longint  freeze_start = 0;
  int      freeze_longest [8] = '{0, 0, 0, 0, 0, 0, 0, 0};
  bit      freeze_reported = 0;

  // A sample missing four tiles waits behind the 8 - R that prefetch may hold, counted from its compare
  // to the first advancing cycle
  function automatic int freeze_limit(int reserve);
    return (12 - reserve) * TILE_CYCLES + freeze_latency + 13;
  endfunction

  longint  outputs_seen = 0;
  longint  last_output_cycle = 0;
  int      last_output_serial = -1;
  int      last_output_index = 0;
  longint  last_output_accepted = 0;
  int      mismatches = 0;

  // hit figures
  longint  last_refill_active = -1000;
  longint  last_input_disturbance = -1000;
  longint  last_output_stall = -1000;
  int      input_wait_run = 0;
  longint  hit_interval_cycles = 0;
  longint  hit_intervals = 0;
  int      hit_latency_max = 0;
  longint  hit_latency_samples = 0;
  bit      measure_figures = 0;

  logic [1:0] rst_history = 2'b00;
  logic [1:0] lite_rst_history = 2'b00;
  bit      output_held = 0;
  logic [522:0] output_held_value;
  bit      lite_read_held = 0;
  bit      lite_response_held = 0;
  logic [31:0] lite_read_held_data;

  string   test_name;
  int      seed = 1;

  // Per-cycle checks and drivers on clk

  function automatic void check_output(expect_t e);
    pixel_t p;
    logic [9:0] user;
    int wrong_channels;
    p = pixels[frames[e.serial].first_pixel + e.index];
    output_cycle[frames[e.serial].first_pixel + e.index] = cycle;
    user = {e.first, p.occluded, p.confidence};
    if (seen_m_axis_warp_tdata !== p.data || seen_m_axis_warp_tuser !== user || seen_m_axis_warp_tlast !== e.last) begin
      mismatches++;
      wrong_channels = 0;
      for (int c = 0; c < CHANNELS; c++) begin
        if (seen_m_axis_warp_tdata[8*c +: 8] !== p.data[8*c +: 8]) wrong_channels++;
      end
      fail($sformatf("frame %0d pixel %0d (%0d,%0d) flow %08h: tuser %03h tlast %0d, expected %03h %0d; %0d channels differ (ch0 %02h, expected %02h)",
                     e.serial, e.index, p.x, p.y, p.flow, seen_m_axis_warp_tuser, seen_m_axis_warp_tlast, user, e.last,
                     wrong_channels, seen_m_axis_warp_tdata[7:0], p.data[7:0]));
    end
    for (int n = 0; n < 4; n++) begin
      longint key;
      if (p.needed[n]) begin
        key = tile_key(e.serial, int'(p.tiles[16*n +: 8]), int'(p.tiles[16*n+8 +: 8]));
        if (!tile_first_use.exists(key)) tile_first_use[key] = cycle;
      end
    end
  endfunction

  always @(posedge clk) begin
    bit reset_window;
    bit flow_accepted;
    bit output_accepted;
    expect_t e;

    // Outputs stay quiet from the first edge that samples rst_n low until the internal reset ends
    reset_window = !rst_history[0] || !rst_history[1];
    rst_history = {rst_history[0], rst_n};
    flow_accepted = s_axis_flow_tvalid && seen_s_axis_flow_tready;
    output_accepted = seen_m_axis_warp_tvalid && m_axis_warp_tready;
    if (checks_enabled && reset_window) begin
      if (seen_s_axis_flow_tready) fail("s_axis_flow_tready high during reset");
      if (seen_m_axis_warp_tvalid) fail("m_axis_warp_tvalid high during reset");
      if (seen_m_axi_refill_arvalid) fail("m_axi_refill_arvalid high during reset");
    end

    // accepted flow beat
    if (flow_accepted && checks_enabled && !reset_window) begin
      if (presenting_probe) begin
        fail("a flow beat offered during reset was taken");
      end else if (source_busy) begin
        e.serial = source_serial;
        e.index = source_index;
        e.first = source_index == 0;
        e.last = source_index == frames[source_serial].pixel_count - 1;
        e.accepted = cycle;
        expected.push_back(e);
        accept_cycle[frames[source_serial].first_pixel + source_index] = cycle;
        source_last_accept = cycle;
        beats_accepted++;
        if (source_index == 0) frame_started[source_serial] = 1;
        source_index++;
        if (source_index == source_count) source_busy = 0;
      end
    end

    // output beat
    if (checks_enabled && !reset_window && output_held) begin
      if (!seen_m_axis_warp_tvalid || {seen_m_axis_warp_tlast, seen_m_axis_warp_tuser, seen_m_axis_warp_tdata} != output_held_value) begin
        fail("m_axis_warp beat changed or withdrawn before tready");
      end
    end
    output_held = seen_m_axis_warp_tvalid && !m_axis_warp_tready && !reset_window;
    output_held_value = {seen_m_axis_warp_tlast, seen_m_axis_warp_tuser, seen_m_axis_warp_tdata};
    if (output_accepted && checks_enabled && !reset_window) begin
      if (expected.size() == 0) begin
        fail("m_axis_warp beat with no flow beat outstanding");
      end else begin
        e = expected.pop_front();
        check_output(e);
        if (measure_figures) begin
          if (last_output_cycle - 48 > last_refill_active && last_output_cycle - 48 > last_input_disturbance
              && last_output_cycle - 48 > last_output_stall && outputs_seen > 0) begin
            hit_interval_cycles += cycle - last_output_cycle;
            hit_intervals++;
          end
          if (e.accepted - 16 > last_refill_active && e.accepted - 16 > last_output_stall) begin
            hit_latency_samples++;
            if (cycle - e.accepted > hit_latency_max) hit_latency_max = int'(cycle - e.accepted);
          end
        end
      end
      outputs_seen++;
      last_output_cycle = cycle;
      last_output_serial = e.serial;
      last_output_index = e.index;
      last_output_accepted = e.accepted;
    end

    // activity that spoils hit figures
    if (seen_m_axi_refill_arvalid || m_axi_refill_rvalid || outstanding_bursts > 0) last_refill_active = cycle;
    if (!m_axis_warp_tready) last_output_stall = cycle;

    // Beats taken at most four cycles apart sit four stages apart in the pipeline, so with tready high
    // the gap between their outputs is the spacing plus the freeze of the one sample that passes the
    // compare stage in between. The freeze counts from that compare, itself an advancing cycle.
    if (freeze_watch && expected.size() > 0 && expected[0].serial == last_output_serial
        && expected[0].index == last_output_index + 1 && expected[0].accepted <= last_output_accepted + 4
        && last_output_stall < last_output_cycle) begin
      int reserve;
      int frozen;
      reserve = frames[expected[0].serial].reserve;
      frozen = int'(cycle - last_output_cycle) - HIT_CYCLES_PER_PIXEL + 1;
      if (frozen > freeze_longest[reserve]) freeze_longest[reserve] = frozen;
      if (frozen > freeze_limit(reserve) && !freeze_reported) begin
        fail($sformatf("freeze of %0d cycles at reserve %0d, bound %0d", frozen, reserve, freeze_limit(reserve)));
        freeze_reported = 1;
      end
    end
    if (s_axis_flow_tvalid && !seen_s_axis_flow_tready) input_wait_run++;
    else input_wait_run = 0;
    if (input_wait_run > 8 || (!s_axis_flow_tvalid && source_busy)) last_input_disturbance = cycle;

    // watchdogs
    if (cycle > MAX_CYCLES) begin
      fail("watchdog: run too long");
      finish_run();
    end
    if (input_wait_run > STALL_LIMIT) begin
      fail($sformatf("watchdog: flow beat waiting for %0d cycles", STALL_LIMIT));
      finish_run();
    end
    if (expected.size() > 0 && cycle - last_output_cycle > STALL_LIMIT
        && cycle - expected[0].accepted > STALL_LIMIT) begin
      fail($sformatf("watchdog: no output for %0d cycles with %0d beats outstanding", STALL_LIMIT, expected.size()));
      finish_run();
    end

    // flow source
    if (source_probe) begin
      source_busy = 0;
      presenting_probe = 1;
      s_axis_flow_tvalid <= #DRIVE 1;
      s_axis_flow_tdata <= #DRIVE $urandom;
      s_axis_flow_tuser <= #DRIVE 1;
    end else if (!s_axis_flow_tvalid || flow_accepted || presenting_probe) begin
      presenting_probe = 0;
      if (!source_busy && plan.size() > 0 && frame_programmed.exists(plan[0].serial)) begin
        plan_t next;
        next = plan.pop_front();
        source_busy = 1;
        source_serial = next.serial;
        source_index = 0;
        source_count = next.count;
        source_first_user = next.first_user;
      end
      // A beat with an entry in beat_spacing is taken that many cycles after the one before it
      if (source_busy && (source_stop_index < 0 || source_index < source_stop_index)
          && (source_serial != hold_serial || source_index < hold_index)
          && (!beat_spacing.exists(source_index) || cycle - source_last_accept >= beat_spacing[source_index] - 1)
          && $urandom_range(99) >= source_gap_percent) begin
        s_axis_flow_tvalid <= #DRIVE 1;
        s_axis_flow_tdata <= #DRIVE pixels[frames[source_serial].first_pixel + source_index].flow;
        s_axis_flow_tuser <= #DRIVE (source_index == 0) ? source_first_user : 1'b0;
      end else begin
        s_axis_flow_tvalid <= #DRIVE 0;
        s_axis_flow_tdata <= #DRIVE $urandom;
        s_axis_flow_tuser <= #DRIVE 1'($urandom);
      end
    end

    // The beat register takes a feature beat at its R handshake, so the slices' strobe is the next cycle
    // and tready falls strobe_offset cycles after that
    if (strobe_offset > 0 && cycle >= strobe_next && m_axi_refill_rvalid && seen_m_axi_refill_rready
        && refill_kind == 2'(KIND_FEATURE)) begin
      tready_low_from = cycle + strobe_offset;
      tready_low_until = tready_low_from + strobe_hold;
      strobe_trials[strobe_offset]++;
      strobe_next = tready_low_until + 4;
    end

    // output back-pressure
    if (tready_force_low || (cycle >= tready_low_from && cycle < tready_low_until)) m_axis_warp_tready <= #DRIVE 0;
    else m_axis_warp_tready <= #DRIVE ($urandom_range(99) < tready_percent);
  end

  // Lite handshakes drop while lite_rst_n or its pipeline is asserted
  always @(posedge lite_clk) begin
    bit reset_window;
    reset_window = !lite_rst_history[0] || !lite_rst_history[1];
    lite_rst_history = {lite_rst_history[0], lite_rst_n};
    if (lite_checks_enabled && reset_window) begin
      if (seen_s_axil_awready || seen_s_axil_wready || seen_s_axil_arready) fail("AXI4-Lite ready high during lite reset");
      if (seen_s_axil_bvalid || seen_s_axil_rvalid) fail("AXI4-Lite response valid during lite reset");
    end
    if (lite_checks_enabled && !reset_window && lite_read_held
        && (!seen_s_axil_rvalid || seen_s_axil_rdata != lite_read_held_data)) begin
      fail("AXI4-Lite read data changed or withdrawn before rready");
    end
    if (lite_checks_enabled && !reset_window && lite_response_held && !seen_s_axil_bvalid) begin
      fail("AXI4-Lite write response withdrawn before bready");
    end
    lite_read_held = seen_s_axil_rvalid && !s_axil_rready && !reset_window;
    lite_read_held_data = seen_s_axil_rdata;
    lite_response_held = seen_s_axil_bvalid && !s_axil_bready && !reset_window;
  end

  // AXI4-Lite master

  bit     lite_aborted = 0;
  bit     lite_jitter = 0;
  longint lite_write_accepted = 0;
  longint lite_read_accepted = 0;
  bit     lite_write_address_done = 0;
  bit     lite_write_data_done = 0;
  logic [31:0] shadow [0:15];

  // Each channel is served by one process, so that the protocol code exists once; callers post
  // a request and wait for it. An immediate request is driven on the current edge.
  typedef struct {
    logic [7:0]  address;
    logic [31:0] data;
    logic [3:0]  strobe;
    bit          immediate;
  } lite_request_t;

  lite_request_t write_queue[$];
  lite_request_t read_queue[$];
  int          writes_requested = 0;
  int          writes_served = 0;
  int          reads_requested = 0;
  int          reads_served = 0;
  bit          write_aborted = 0;
  bit          read_aborted = 0;
  bit          aborted_by_ticket[int];
  event        write_posted;
  event        write_finished;
  event        read_posted;
  event        read_finished;
  logic [31:0] result_by_ticket[int];

  task automatic lite_write(input logic [7:0] address, input logic [31:0] data,
                            input logic [3:0] strobe = 4'hF, input bit immediate = 0);
    int ticket;
    write_queue.push_back('{address: address, data: data, strobe: strobe, immediate: immediate});
    ticket = ++writes_requested;
    -> write_posted;
    while (writes_served < ticket) @(write_finished);
    lite_aborted = aborted_by_ticket[-ticket];
  endtask

  task automatic lite_read(input logic [7:0] address, output logic [31:0] data, input bit immediate = 0);
    int ticket;
    read_queue.push_back('{address: address, data: 0, strobe: 0, immediate: immediate});
    ticket = ++reads_requested;
    -> read_posted;
    while (reads_served < ticket) @(read_finished);
    lite_aborted = aborted_by_ticket[ticket];
    data = result_by_ticket[ticket];
  endtask

  initial forever begin
    int address_delay;
    int data_delay;
    int waited;
    lite_request_t request;
    if (write_queue.size() == 0) @(write_posted);
    request = write_queue.pop_front();
    if (!request.immediate) @(posedge lite_clk);
    address_delay = lite_jitter ? $urandom_range(2) : 0;
    data_delay = lite_jitter ? $urandom_range(2) : 0;
    lite_write_address_done = 0;
    lite_write_data_done = 0;
    write_aborted = 0;
    waited = 0;
    while (!(lite_write_address_done && lite_write_data_done) && !write_aborted) begin
      if (waited == address_delay) begin
        s_axil_awvalid <= #DRIVE 1;
        s_axil_awaddr <= #DRIVE request.address;
      end
      if (waited == data_delay) begin
        s_axil_wvalid <= #DRIVE 1;
        s_axil_wdata <= #DRIVE request.data;
        s_axil_wstrb <= #DRIVE request.strobe;
      end
      @(posedge lite_clk);
      waited++;

      // A handshake on the edge that first samples lite_rst_n low still counts as a transfer
      if (s_axil_awvalid && seen_s_axil_awready && !lite_write_address_done) begin
        lite_write_address_done = 1;
        lite_write_accepted = cycle;
        s_axil_awvalid <= #DRIVE 0;
      end
      if (s_axil_wvalid && seen_s_axil_wready && !lite_write_data_done) begin
        lite_write_data_done = 1;
        lite_write_accepted = cycle;
        s_axil_wvalid <= #DRIVE 0;
      end
      if (!lite_rst_n || waited > 2000) begin
        if (lite_rst_n) fail($sformatf("AXI4-Lite write to %02h never accepted", request.address));
        s_axil_awvalid <= #DRIVE 0;
        s_axil_wvalid <= #DRIVE 0;
        write_aborted = 1;
      end
    end
    if (!write_aborted) begin
      s_axil_bready <= #DRIVE !lite_jitter || $urandom_range(1) == 0;
      waited = 0;
      forever begin
        @(posedge lite_clk);
        waited++;
        if (seen_s_axil_bvalid && s_axil_bready && lite_rst_n) begin
          if (seen_s_axil_bresp != 2'b00) fail($sformatf("AXI4-Lite write to %02h: bresp %0d", request.address, seen_s_axil_bresp));
          s_axil_bready <= #DRIVE 0;
          break;
        end
        if (!lite_rst_n || waited > 2000) begin
          if (lite_rst_n) fail($sformatf("AXI4-Lite write to %02h: no response", request.address));
          s_axil_bready <= #DRIVE 0;
          write_aborted = 1;
          break;
        end
        s_axil_bready <= #DRIVE 1;
      end
    end
    aborted_by_ticket[-(writes_served + 1)] = write_aborted;
    writes_served++;
    -> write_finished;
  end

  initial forever begin
    int waited;
    bit accepted;
    lite_request_t request;
    if (read_queue.size() == 0) @(read_posted);
    request = read_queue.pop_front();
    if (!request.immediate) @(posedge lite_clk);
    read_aborted = 0;
    result_by_ticket[reads_served + 1] = 'x;
    s_axil_arvalid <= #DRIVE 1;
    s_axil_araddr <= #DRIVE request.address;
    waited = 0;
    accepted = 0;
    while (!accepted && !read_aborted) begin
      @(posedge lite_clk);
      waited++;
      if (s_axil_arvalid && seen_s_axil_arready) begin
        lite_read_accepted = cycle;
        s_axil_arvalid <= #DRIVE 0;
        accepted = 1;
      end
      if (!lite_rst_n || waited > 2000) begin
        if (lite_rst_n) fail($sformatf("AXI4-Lite read of %02h never accepted", request.address));
        s_axil_arvalid <= #DRIVE 0;
        read_aborted = 1;
      end
    end
    if (!read_aborted) begin
      s_axil_rready <= #DRIVE !lite_jitter || $urandom_range(1) == 0;
      waited = 0;
      forever begin
        @(posedge lite_clk);
        waited++;
        if (seen_s_axil_rvalid && s_axil_rready && lite_rst_n) begin
          if (seen_s_axil_rresp != 2'b00) fail($sformatf("AXI4-Lite read of %02h: rresp %0d", request.address, seen_s_axil_rresp));
          result_by_ticket[reads_served + 1] = seen_s_axil_rdata;
          s_axil_rready <= #DRIVE 0;
          break;
        end
        if (!lite_rst_n || waited > 2000) begin
          if (lite_rst_n) fail($sformatf("AXI4-Lite read of %02h: no response", request.address));
          s_axil_rready <= #DRIVE 0;
          read_aborted = 1;
          break;
        end
        s_axil_rready <= #DRIVE 1;
      end
    end
    aborted_by_ticket[reads_served + 1] = read_aborted;
    reads_served++;
    -> read_finished;
  end

  task automatic expect_register(input logic [7:0] address, input logic [31:0] value, input string what = "");
    logic [31:0] data;
    lite_read(address, data);
    if (data !== value) fail($sformatf("register %02h%s reads %08h, expected %08h", address, what, data, value));
  endtask

  task automatic expect_status_bit(input int position, input bit value, input string what);
    logic [31:0] data;
    lite_read(STATUS, data);
    if (data[position] !== value) fail($sformatf("STATUS[%0d] (%s) reads %0d, expected %0d", position, what, data[position], value));
  endtask

  function automatic logic [31:0] reset_value(logic [7:0] address);
    return address == PREFETCH ? PREFETCH_RESET : 32'h0;
  endfunction

  // Writes a configuration register unless the bench knows it already holds the value
  task automatic set_register(input logic [7:0] address, input logic [31:0] value);
    if (shadow[address[5:2]] !== value) begin
      lite_write(address, value);
      shadow[address[5:2]] = value;
    end
  endtask

  // Unknown shadows make the next set_register write, whatever the register holds
  task automatic forget_registers();
    for (int i = 0; i < 16; i++) shadow[i] = 'x;
  endtask

  // Frame programming and streaming

  bit reserve_lowered = 0;

  task automatic program_frame(int serial);
    frame_t f;
    f = frames[serial];
    if (f.reserve < 4) reserve_lowered = 1;
    set_register(PREFETCH, f.reserve);
    set_register(FRAME_SIZE, {5'b0, 11'(f.height - 1), 5'b0, 11'(f.width - 1)});
    set_register(FEAT_BASE_LO, f.feat_base[31:0]);
    set_register(FEAT_BASE_HI, {24'b0, f.feat_base[39:32]});
    set_register(BFLOW_BASE_LO, f.bflow_base[31:0]);
    set_register(BFLOW_BASE_HI, {24'b0, f.bflow_base[39:32]});
    set_register(CONF_BASE_LO, f.conf_base[31:0]);
    set_register(CONF_BASE_HI, {24'b0, f.conf_base[39:32]});
    set_register(ALPHA, {16'b0, f.alpha});
    set_register(BETA, f.beta);
  endtask

  int last_queued = -1;

  task automatic wait_started(int serial);
    while (!frame_started.exists(serial)) @(posedge clk);
  endtask

  // Programs a frame once the previous one has taken its snapshot, then hands it to the source
  task automatic queue_frame(int serial, int count = -1, bit first_user = 1);
    if (last_queued >= 0) wait_started(last_queued);
    program_frame(serial);
    frame_programmed[serial] = 1;
    if (count >= 0 && count < frames[serial].pixel_count) frame_partial[serial] = 1;
    plan.push_back('{serial: serial, count: count < 0 ? frames[serial].pixel_count : count, first_user: first_user});
    last_queued = serial;
  endtask

  task automatic wait_quiet();
    while (plan.size() > 0 || source_busy || expected.size() > 0 || outstanding_bursts > 0
           || seen_m_axi_refill_arvalid) begin
      @(posedge clk);
    end
    repeat (8) @(posedge clk);
  endtask

  task automatic wait_outputs();
    while (expected.size() > 0) @(posedge clk);
    repeat (4) @(posedge clk);
  endtask

  task automatic set_enable(bit enable);
    lite_write(CTRL, {31'b0, enable});
    shadow[0] = {31'b0, enable};
  endtask

  function automatic int clamped_prefix(int serial, int count);
    int total;
    total = 0;
    for (int i = 0; i < count; i++) begin
      if (pixels[frames[serial].first_pixel + i].clamped) total++;
    end
    return total;
  endfunction

  // Flow fields

  logic [31:0] flow_override [int];

  // Fills a registered frame with flows in tile order; flow_override replaces single pixels
  function automatic void build_frame(int serial, int mode, int jitter_low = 0, int jitter_high = 0);
    int x;
    int y;
    logic [31:0] flow;
    for (int index = 0; index < frames[serial].width * frames[serial].height; index++) begin
      tile_order_pixel(frames[serial].width, frames[serial].height, index, x, y);
      flow = field_flow(frames[serial], mode, x, y, jitter_low, jitter_high);
      if (flow_override.exists(index)) flow = flow_override[index];
      add_pixel(serial, x, y, flow);
    end
    flow_override.delete();
  endfunction

  function automatic int pixel_index(int serial, int x, int y);
    int px;
    int py;
    for (int index = 0; index < frames[serial].width * frames[serial].height; index++) begin
      tile_order_pixel(frames[serial].width, frames[serial].height, index, px, py);
      if (px == x && py == y) return index;
    end
    return -1;
  endfunction

  function automatic int smooth_frame(int width, int height, int data_id, int ox, int oy, int slope,
                                      int jitter_low, int jitter_high);
    int serial;
    serial = new_frame(width, height, data_id);
    frames[serial].smooth_ox = ox;
    frames[serial].smooth_oy = oy;
    frames[serial].smooth_kxx = slope;
    frames[serial].smooth_kyy = slope;
    build_frame(serial, MODE_SMOOTH, jitter_low, jitter_high);
    return serial;
  endfunction

  // Refill times through REFILL_COUNT

  bit     count_polling = 0;
  int     count_value[$];
  longint count_asked[$];
  longint count_answered[$];

  // Reads REFILL_COUNT back to back until count_polling falls, keeping for each read the cycle its
  // address was taken and the cycle its data came back
  task automatic poll_refill_count();
    logic [31:0] data;
    count_polling = 1;
    while (count_polling) begin
      lite_read(REFILL_COUNT, data, 1);
      if (!lite_aborted) begin
        count_value.push_back(int'(data));
        count_asked.push_back(lite_read_accepted);
        count_answered.push_back(cycle);
      end
    end
  endtask

  // A read returns the count from before an increment in its own sampling cycle, so the count reached
  // a value after the last read below it was taken and no later than the first read at it returned
  function automatic bit count_window(int value, output longint earliest, output longint latest);
    earliest = -1;
    latest = -1;
    foreach (count_value[i]) begin
      if (count_value[i] < value) begin
        earliest = count_asked[i];
      end else begin
        latest = count_answered[i];
        break;
      end
    end
    return earliest >= 0 && latest >= 0;
  endfunction

  // Fill number n since rst_n turns its slot valid when REFILL_COUNT reaches n + 1, because fills end in
  // request order. L is the fill's own wait from its first AR to its first beat, which for a tile queued
  // behind another includes that tile's beats.
  task automatic check_refill_time(int fill, string what);
    longint earliest;
    longint latest;
    longint start;
    int     latency;
    int     bound;
    if (fill < 0 || fill >= fill_start_key.size() || fill >= fill_first_beat_cycle.size()) begin
      fail($sformatf("%s: no such fill", what));
      return;
    end
    start = fill_start_cycle[fill];
    latency = int'(fill_first_beat_cycle[fill] - start);
    bound = latency + REFILL_EXTRA;
    if (fill + 1 < fill_first_beat_cycle.size() && fill_first_beat_cycle[fill + 1] <= fill_end_cycle[fill] + 2) begin
      bound += REFILL_HELD;
    end
    if (!count_window(fill + 1, earliest, latest)) begin
      fail($sformatf("%s: REFILL_COUNT never seen reaching %0d", what, fill + 1));
      return;
    end
    $display("%s: tile %s first AR at cycle %0d, L %0d, last beat %0d cycles after the AR, slot valid %0d to %0d cycles after it, bound %0d",
             what, tile_name(fill_start_key[fill]), start, latency, fill_end_cycle[fill] - start,
             earliest - start, latest - start, bound);
    if (earliest - start > bound) begin
      fail($sformatf("%s: tile %s turned valid at least %0d cycles after its first AR, bound %0d", what,
                     tile_name(fill_start_key[fill]), earliest - start, bound));
    end
  endtask

  // Place of a tile's first fill in the request order, from a given place on
  function automatic int fill_index(longint key, int from = 0);
    for (int i = from; i < fill_start_key.size(); i++) begin
      if (fill_start_key[i] == key) return i;
    end
    return -1;
  endfunction

  // The fills from a given place on are exactly these tiles, each once, in any order
  function automatic void expect_tile_group(int start, longint keys[$], string what);
    int count;
    for (int i = start; i < start + keys.size(); i++) begin
      if (i >= fill_start_key.size()) begin
        fail($sformatf("%s: only %0d of %0d tiles requested", what, i - start, keys.size()));
        return;
      end
      count = 0;
      foreach (keys[k]) begin
        if (keys[k] == fill_start_key[i]) count++;
      end
      if (count == 0) fail($sformatf("%s: tile %s requested among the sample's tiles", what, tile_name(fill_start_key[i])));
    end
    foreach (keys[k]) begin
      count = 0;
      for (int i = start; i < start + keys.size() && i < fill_start_key.size(); i++) begin
        if (fill_start_key[i] == keys[k]) count++;
      end
      if (count == 0) fail($sformatf("%s: tile %s not requested", what, tile_name(keys[k])));
      if (count > 1) fail($sformatf("%s: tile %s requested %0d times", what, tile_name(keys[k]), count));
    end
  endfunction

  // Resets

  // rst_n low for exactly the minimum 16 cycles; the source offers probe beats meanwhile and the
  // next frame, if queued, in the first cycle after the reset ends
  task automatic clk_reset(int next_serial = -1);
    if (outstanding_bursts > 0 || expected.size() > 0) begin
      $display("rst_n at cycle %0d: %0d bursts outstanding, beat %0d of %0d, %0d outputs pending",
               cycle, outstanding_bursts, head_burst_beat, head_burst_beats, expected.size());
    end
    rst_n <= #DRIVE 0;
    source_probe <= 1;
    if (source_busy) frame_partial[source_serial] = 1;
    repeat (15) @(posedge clk);
    plan.delete();
    foreach (expected[i]) frame_partial[expected[i].serial] = 1;
    last_queued = -1;
    if (next_serial >= 0) begin
      frame_programmed[next_serial] = 1;
      plan.push_back('{serial: next_serial, count: frames[next_serial].pixel_count, first_user: 1});
      last_queued = next_serial;
    end
    source_probe <= 0;
    @(posedge clk);
    rst_n <= #DRIVE 1;
    expected.delete();
    tile_first_use.delete();
  endtask

  // lite_rst_n low for the minimum four lite_clk edges; returns at the edge where it is released
  task automatic lite_reset();
    lite_rst_n <= #DRIVE 0;
    repeat (4) @(posedge lite_clk);
    lite_rst_n <= #DRIVE 1;
    forget_registers();
  endtask

  // Tests

  task automatic test_workload();
    int serial;
    memory_latency = 24;
    serial = smooth_frame(64, 64, 101, 1024, 1024, -33, 0, 28);
    set_enable(1);
    measure_figures = 1;
    queue_frame(serial);
    wait_quiet();
    measure_figures = 0;
    if (hit_intervals < 500) fail($sformatf("only %0d output intervals on hits", hit_intervals));
    if (hit_latency_samples < 100) fail($sformatf("only %0d beats measured for hit latency", hit_latency_samples));
    $display("FIGURE hit_cycles_per_pixel %0.3f", real'(hit_interval_cycles) / real'(hit_intervals > 0 ? hit_intervals : 1));
    $display("FIGURE hit_latency_cycles %0d", hit_latency_max);
    $display("FIGURE cycles %0d", cycle);
    if (hit_interval_cycles > HIT_CYCLES_PER_PIXEL * hit_intervals) fail($sformatf("hit throughput above %0d cycles per pixel", HIT_CYCLES_PER_PIXEL));
    if (hit_latency_max > 24) fail("hit latency above 24 cycles");
  endtask

  task automatic test_misses();
    int single;
    int two_tile;
    int corner;
    int x;
    int y;
    int refill;
    int bound;
    int target_x [6] = '{28, 4, 28, 0, 36, 12};
    int target_y [6] = '{4, 28, 28, 0, 4, 28};
    longint key;
    memory_latency = 30;

    // zero flow: the first tile's samples need tile (0,0) alone
    single = smooth_frame(16, 16, 200, 0, 0, 0, 0, 0);

    // flow (7.5, 0): the first pixel needs tiles (0,0) and (1,0)
    two_tile = new_frame(24, 16, 201);
    frames[two_tile].smooth_ox = 480;
    build_frame(two_tile, MODE_SMOOTH);

    // Pixel 0 misses one tile and pixel 1 four tiles at a corner while pixel 0 waits. Pixels 2
    // to 4 and 6 to 7 start prefetches, and pixel 5 needs four more tiles behind them. The last
    // tile samples corners of tiles evicted long before.
    corner = new_frame(40, 32, 202);
    flow_override[0] = pack_flow(0, 0);
    flow_override[1] = pack_flow(928, 992);
    for (int i = 0; i < 6; i++) flow_override[2 + i] = pack_flow(64 * (target_x[i] - 2 - i), 64 * target_y[i]);
    flow_override[5] = pack_flow(64 * (31 - 5) + 32, 64 * 15 + 32);
    flow_override[pixel_index(corner, 32, 24)] = pack_flow(64 * (7 - 32) + 32, 64 * (7 - 24) + 32);
    flow_override[pixel_index(corner, 34, 24)] = pack_flow(-160, -32);
    flow_override[pixel_index(corner, 36, 26)] = pack_flow(64 * (15 - 36) + 32, 64 * (7 - 26) + 32);
    flow_override[pixel_index(corner, 38, 28)] = pack_flow(64 * (23 - 38) + 32, 64 * (15 - 28) + 32);
    build_frame(corner, MODE_SMOOTH, 0, 20);

    fork
      poll_refill_count();
    join_none
    set_enable(1);
    queue_frame(single);
    queue_frame(two_tile);
    queue_frame(corner);
    wait_quiet();

    lookahead_lower_tile();
    backlog_drain();
    prefetch_during_hits();
    count_polling = 0;

    // single miss, then two tiles of one sample back to back
    refill = fill_index(tile_key(single, 0, 0));
    check_refill_time(refill, "single miss");
    refill = fill_index(tile_key(two_tile, 0, 0));
    expect_tile_group(refill, '{tile_key(two_tile, 0, 0), tile_key(two_tile, 1, 0)}, "two-tile sample");
    check_refill_time(refill, "two-tile sample, first");
    check_refill_time(refill + 1, "two-tile sample, second");
    if (!output_cycle.exists(frames[two_tile].first_pixel) || refill + 1 >= fill_end_cycle.size()
        || output_cycle[frames[two_tile].first_pixel] <= fill_end_cycle[refill + 1]) begin
      fail("two-tile sample: the freeze did not end after both tiles");
    end

    // From the first AR of the tile to the first pixel that uses it: memory latency, 138 beats,
    // eight cycles of unit pacing, three until the slot is valid, one for the stall, 16 stages
    // from the compare to the output register, and a few for the output FIFO.
    key = tile_key(single, 0, 0);
    if (!fill_first_ar.exists(key) || !tile_first_use.exists(key)) begin
      fail("no refill of tile (0,0) seen for the first frame");
    end else begin
      refill = int'(tile_first_use[key] - fill_first_ar[key]);
      bound = memory_latency + 138 + 34;
      $display("FIGURE refill_cycles %0d", refill);
      $display("refill bound: %0d cycles at %0d cycles of memory latency", bound, memory_latency);
      if (refill > bound) fail($sformatf("refill took %0d cycles, bound %0d", refill, bound));
    end
  endtask

  // Pixel 0 misses tile (0,0) and every later pixel hits it, so the beats taken during the freeze drain
  // at the sample spacing afterwards.
  localparam int DRAIN_BEATS = 240;

  task automatic backlog_drain();
    int serial;
    int x;
    int y;
    int first;
    int backlog;
    int interval;
    int shortest;
    int longest;
    serial = new_frame(32, 16, 204);
    for (int index = 0; index < 512; index++) begin
      tile_order_pixel(32, 16, index, x, y);
      flow_override[index] = pack_flow(64 * (random_between(0, 6) - x) + random_between(0, 63),
                                       64 * (random_between(0, 6) - y) + random_between(0, 63));
    end
    build_frame(serial, MODE_SMOOTH);
    first = frames[serial].first_pixel;

    memory_latency = 40;
    source_stop_index = DRAIN_BEATS;
    queue_frame(serial);
    while (source_serial != serial || source_index < DRAIN_BEATS || expected.size() > 0) @(posedge clk);
    source_stop_index = -1;
    wait_quiet();

    // backlog at the end of the freeze
    backlog = 0;
    while (backlog + 1 < DRAIN_BEATS && accept_cycle[first + backlog + 1] < output_cycle[first]) backlog++;
    $display("drain: %0d beats taken while pixel 0 waited for tile (0,0)", backlog);
    if (backlog < 150) fail($sformatf("drain: only %0d beats taken during the freeze", backlog));

    // samples leave at least the spacing apart, and hits at exactly that spacing
    shortest = 1000;
    longest = 0;
    for (int i = 2; i <= backlog; i++) begin
      interval = int'(output_cycle[first + i] - output_cycle[first + i - 1]);
      if (interval < shortest) shortest = interval;
      if (interval > longest) longest = interval;
    end
    $display("drain: outputs %0d to %0d cycles apart", shortest, longest);
    if (shortest < HIT_CYCLES_PER_PIXEL) fail($sformatf("drain: two outputs %0d cycles apart", shortest));
    if (longest > HIT_CYCLES_PER_PIXEL) fail($sformatf("drain: hits left up to %0d cycles apart", longest));

    // no beat is taken until the backlog has drained
    if (accept_cycle[first + backlog + 1] < output_cycle[first + backlog] - 24) begin
      fail($sformatf("drain: pixel %0d taken at cycle %0d, while the backlog drained until cycle %0d", backlog + 1,
                     accept_cycle[first + backlog + 1], output_cycle[first + backlog]));
    end
  endtask

  // Pixel 0 misses tile (0,0), and the 60 beats behind it sample whole pixels of that tile, so each needs
  // one pick and the lookahead runs ahead of the drain. It reaches pixel 61, which straddles tiles (1,0)
  // and (2,0), and prefetches both back to back while the hits drain.
  localparam int PREFETCH_PIXEL = 61;

  task automatic prefetch_during_hits();
    int serial;
    int x;
    int y;
    int first;
    int fill;
    longint key;
    serial = new_frame(32, 16, 205);
    for (int index = 0; index < 512; index++) begin
      tile_order_pixel(32, 16, index, x, y);
      flow_override[index] = pack_flow(64 * (random_between(0, 7) - x), 64 * (random_between(0, 7) - y));
    end
    tile_order_pixel(32, 16, PREFETCH_PIXEL, x, y);
    flow_override[PREFETCH_PIXEL] = pack_flow(64 * (15 - x) + 32, 64 * (3 - y));
    build_frame(serial, MODE_SMOOTH);
    first = frames[serial].first_pixel;
    key = tile_key(serial, 1, 0);

    memory_latency = 40;
    source_stop_index = PREFETCH_PIXEL + 1;
    queue_frame(serial);
    while (!output_cycle.exists(first + PREFETCH_PIXEL) && cycle < MAX_CYCLES) @(posedge clk);
    source_stop_index = -1;
    wait_quiet();

    fill = fill_index(key);
    expect_tile_group(fill, '{key, tile_key(serial, 2, 0)}, "prefetch during hits");
    if (fill < 0 || fill_start_cycle[fill] > output_cycle[first + PREFETCH_PIXEL - 8]) begin
      fail("prefetch during hits: tile (1,0) was not requested ahead of its sample");
    end
    check_refill_time(fill, "prefetch during hits, first");
    check_refill_time(fill + 1, "prefetch during hits, second");
  endtask

  // Pixel 1 samples the last row of tile (0,0) with a fractional y, so it also needs tile (0,1).
  // The source stops after four beats, and the lookahead reads pixel 1 while pixel 0 waits for
  // tile (0,0). Tile (0,1) then follows in the refill queue, and with eight bursts outstanding its
  // first burst is requested before the last beat of tile (0,0) arrives.
  task automatic lookahead_lower_tile();
    int lower;
    int x;
    int y;
    longint first_key;
    longint lower_key;
    lower = new_frame(32, 32, 203);
    tile_order_pixel(32, 32, 1, x, y);
    flow_override[1] = pack_flow(64 * (2 - x) + 16, 64 * (7 - y) + 32);
    build_frame(lower, MODE_SMOOTH);

    source_stop_index = 4;
    queue_frame(lower);
    first_key = tile_key(lower, 0, 0);
    lower_key = tile_key(lower, 0, 1);
    while (!fill_last_beat.exists(first_key)) @(posedge clk);
    source_stop_index = -1;
    wait_quiet();
    if (!fill_first_ar.exists(lower_key)) begin
      fail("tile (0,1) of the lookahead frame was never requested");
    end else if (fill_first_ar[lower_key] > fill_last_beat[first_key]) begin
      fail($sformatf("tile (0,1) first requested at cycle %0d, after tile (0,0) had arrived at cycle %0d",
                     fill_first_ar[lower_key], fill_last_beat[first_key]));
    end
  endtask

  task automatic test_backpressure();
    int first;
    int second;
    memory_latency = 40;
    arready_gap_percent = 20;
    rvalid_gap_percent = 20;
    first = smooth_frame(32, 24, 301, 40, -30, 1, -30, 30);
    second = smooth_frame(24, 16, 302, -100, 60, 0, -60, 60);
    set_enable(1);
    tready_percent = 60;
    queue_frame(first);

    // long windows, one of them starting with a refill so that both freezes overlap
    for (int i = 0; i < 3; i++) begin
      longint seen;
      seen = last_fill_first_ar;
      repeat (random_between(100, 600)) @(posedge clk);
      if (i == 1) begin
        while (last_fill_first_ar == seen && expected.size() > 0) @(posedge clk);
      end
      tready_low_until = cycle + random_between(100, 300);
    end
    queue_frame(second);
    source_gap_percent = 30;
    tready_percent = 50;
    wait_quiet();
    held_compare();
    strobe_pressure();
  endtask

  // Pixel 0 straddles tiles (0,0), (1,0), (0,1) and (1,1), and the beats taken during its freeze sample
  // whole pixels of those tiles, so the lookahead runs ahead and prefetches (2,0), (3,0), (2,1) and (3,1)
  // for pixels 100, 140, 180 and 220 at reserve 0. Their refills land while the backlog drains, and
  // tready falls one, two or three cycles after a feature beat's strobe for a few cycles at a time. The
  // second half of the frame samples anywhere in it, so a lost write shows in the data.
  task automatic strobe_pressure();
    int serial;
    int x;
    int y;
    int first;
    int last_fill;
    int prefetch_pixel [4] = '{100, 140, 180, 220};
    serial = new_frame(32, 16, 304);
    frames[serial].reserve = 0;
    for (int index = 0; index < 512; index++) begin
      tile_order_pixel(32, 16, index, x, y);
      if (index < 256) flow_override[index] = pack_flow(64 * (random_between(0, 15) - x), 64 * (random_between(0, 15) - y));
      else flow_override[index] = pack_flow(random_between(0, 64 * 31 - 1) - 64 * x, random_between(0, 64 * 15 - 1) - 64 * y);
    end
    flow_override[0] = pack_flow(64 * 7 + 32, 64 * 7 + 32);
    for (int i = 0; i < 4; i++) begin
      flow_override[prefetch_pixel[i]] = flow_to_tile(serial, prefetch_pixel[i], 2 + i % 2, i / 2);
    end
    build_frame(serial, MODE_SMOOTH);
    first = frames[serial].first_pixel;

    memory_latency = 30;
    arready_gap_percent = 0;
    rvalid_gap_percent = 0;
    source_gap_percent = 0;
    tready_percent = 100;
    queue_frame(serial);
    while (!output_cycle.exists(first) && cycle < MAX_CYCLES) @(posedge clk);

    // one trial per feature beat, at most one every few cycles, until the last prefetch has arrived
    last_fill = fill_index(tile_key(serial, 3, 1));
    for (int trial = 0; last_fill < 0 || last_fill >= fill_end_cycle.size(); trial++) begin
      int done;
      strobe_offset = 1 + trial % 3;
      strobe_hold = 2 + trial % 7;
      done = strobe_trials[strobe_offset];
      while (strobe_trials[strobe_offset] == done && (last_fill < 0 || last_fill >= fill_end_cycle.size())) begin
        @(posedge clk);
        last_fill = fill_index(tile_key(serial, 3, 1));
      end
    end
    strobe_offset = 0;
    wait_quiet();
    $display("strobe pressure: tready fell 1, 2 and 3 cycles after a strobe %0d, %0d and %0d times",
             strobe_trials[1], strobe_trials[2], strobe_trials[3]);
    for (int offset = 1; offset <= 3; offset++) begin
      if (strobe_trials[offset] < 10) fail($sformatf("strobe pressure: only %0d trials %0d cycles after a strobe", strobe_trials[offset], offset));
    end
  endtask

  // Back-pressure that freezes the pipeline in the cycle a sample reaches the compare stage. The
  // sample stays in S5 and misses, so its tile must be allocated during the freeze, or the freeze
  // never ends. In each trial two hits fill the output FIFO, and the third beat follows the second
  // by 16 to 22 cycles. At 19 the push of the second hit stalls the pipeline just as the third
  // sample enters S5.
  task automatic held_compare();
    int held;
    int x;
    int y;
    int tile_x [7] = '{1, 2, 3, 0, 1, 2, 3};
    int tile_y [7] = '{0, 0, 0, 1, 1, 1, 1};

    // Pixel 0 loads tile (0,0), the hits sample it, and each trial's last beat needs a new tile
    held = new_frame(32, 16, 303);
    for (int index = 0; index < 22; index++) begin
      int trial;
      int target_x;
      int target_y;
      trial = (index - 1) / 3;
      target_x = 3;
      target_y = 3;
      if (index > 0 && (index - 1) % 3 == 2) begin
        target_x = 8 * tile_x[trial] + 3;
        target_y = 8 * tile_y[trial] + 4;
      end
      tile_order_pixel(32, 16, index, x, y);
      flow_override[index] = pack_flow(64 * (target_x - x) + 16, 64 * (target_y - y) + 32);
    end
    build_frame(held, MODE_SMOOTH, -20, 20);

    memory_latency = 20;
    arready_gap_percent = 0;
    rvalid_gap_percent = 0;
    source_gap_percent = 0;
    tready_percent = 100;
    source_stop_index = 1;
    queue_frame(held);
    while (source_serial != held || source_index < 1 || expected.size() > 0) @(posedge clk);
    repeat (20) @(posedge clk);

    for (int trial = 0; trial < 7; trial++) begin
      int first;
      first = 1 + 3 * trial;
      beat_spacing[first + 1] = 8;
      beat_spacing[first + 2] = 16 + trial;
      tready_force_low = 1;
      source_stop_index = first + 3;
      while (source_index < first + 3) @(posedge clk);
      repeat (40) @(posedge clk);
      tready_force_low = 0;
      while (expected.size() > 0) @(posedge clk);
      repeat (20) @(posedge clk);
    end
    beat_spacing.delete();
    source_stop_index = -1;
    wait_quiet();
  endtask

  task automatic test_borders();
    int frame_a;
    int frame_b;
    int strict;
    int corners;
    int tall;
    int x;
    int y;
    memory_latency = 12;

    frame_a = new_frame(30, 20, 401);
    frames[frame_a].beta = 32'hFFFF_FFFF;
    build_frame(frame_a, MODE_BORDER, -30, 30);

    frame_b = new_frame(17, 45, 402);
    frames[frame_b].smooth_ox = 20;
    frames[frame_b].smooth_oy = -20;
    build_frame(frame_b, MODE_BORDER, -30, 30);

    // Whole-pixel sample positions next to tile edges and on the last row and column: every
    // zero-weight neighbor lies in a tile that no sample needs, or outside the frame.
    strict = new_frame(24, 16, 403);
    frames[strict].beta = 32'hFFFF_FFFF;
    for (int index = 0; index < 24 * 16; index++) begin
      int px;
      int py;
      tile_order_pixel(24, 16, index, x, y);
      case ({y >= 8, x >= 16, x >= 8})
        3'b000: begin px = 64 * 7; py = 64 * y; end
        3'b001: begin px = 64 * x; py = 64 * 7; end
        3'b011: begin px = 64 * 23 + 64 * x; py = 64 * 7 + 32; end
        3'b100: begin px = 64 * 7; py = 64 * 15 + 64 * y; end
        3'b101: begin px = 64 * 40; py = 64 * 40; end
        default: begin px = -64 * x; py = 64 * y + 16; end
      endcase
      flow_override[index] = pack_flow(px - 64 * x, py - 64 * y);
    end
    build_frame(strict, MODE_SMOOTH);

    // every pixel far past one of the four corners
    corners = new_frame(16, 16, 404);
    frames[corners].beta = 32'hFFFF_FFFF;
    for (int index = 0; index < 256; index++) begin
      case (index % 4)
        0: flow_override[index] = pack_flow(-32768, -32768);
        1: flow_override[index] = pack_flow(32767, -32768);
        2: flow_override[index] = pack_flow(-32768, 32767);
        default: flow_override[index] = pack_flow(32767, 32767);
      endcase
    end
    build_frame(corners, MODE_SMOOTH);

    // A frame of the largest height, its flow about 500 pixels down, cut after 544 rows by the next
    // frame: its samples reach tile rows 62 to 130, and from row 128 on the eighth bit of the row is
    // set. The whole frame would outrun the run's watchdog.
    tall = smooth_frame(16, 2048, 405, 0, 500 * 64, 0, -40, 40);

    set_enable(1);
    queue_frame(tall, 16 * 544);
    queue_frame(frame_a);
    queue_frame(frame_b);
    queue_frame(strict);
    queue_frame(corners);
    wait_quiet();
    expect_register(OOF_LAST, frames[corners].clamped_count, " (OOF_LAST)");
  endtask

  // fb - threshold of a flow over a zero backward map, where fb and ff are both |f|^2
  function automatic longint threshold_margin(int serial, longint fx, longint fy);
    longint norm;
    norm = fx * fx + fy * fy;
    return norm - (((longint'(frames[serial].alpha) * norm) >>> 16) + longint'(frames[serial].beta));
  endfunction

  // A flow whose margin comes nearest the target over a few draws of one component from a range.
  // The margin grows with |f|, so a bisection finds the other component.
  function automatic logic [31:0] boundary_flow(int serial, int major_low, int major_high, int target);
    int     major;
    int     minor;
    int     high;
    int     middle;
    int     best_major;
    int     best_minor;
    longint error;
    longint best_error;
    best_error = -1;
    for (int attempt = 0; attempt < 64 && best_error != 0; attempt++) begin
      major = random_between(major_low, major_high);
      minor = 0;
      high = 32767;
      while (minor < high) begin
        middle = (minor + high) / 2;
        if (threshold_margin(serial, major, middle) >= target) high = middle;
        else minor = middle + 1;
      end
      for (int candidate = minor - 1; candidate <= minor; candidate++) begin
        if (candidate >= 0) begin
          error = threshold_margin(serial, major, candidate) - target;
          if (error < 0) error = -error;
          if (best_error < 0 || error < best_error) begin
            best_error = error;
            best_major = major;
            best_minor = candidate;
          end
        end
      end
    end
    if ($urandom_range(1) == 1) best_major = -best_major;
    if ($urandom_range(1) == 1) best_minor = -best_minor;
    return $urandom_range(1) == 1 ? pack_flow(best_major, best_minor) : pack_flow(best_minor, best_major);
  endfunction

  // Occlusion at the compare boundary. Each frame has a zero backward map, and BETA puts the
  // threshold at |f|^2 for flows of one magnitude. The pixels take flows of about that magnitude
  // whose fb lies a few units above or below the threshold, so a wrong bit anywhere in
  // ALPHA * ff changes the occlusion of some of them. The first frame has flow components of
  // 16,384 and more, so that the upper bits of the squares are exercised.
  task automatic test_occlusion();
    logic [15:0] alphas [6] = '{16'hFFFA, 16'hFFFB, 16'h5A5A, 16'h8003, 16'hA5A7, 16'h0001};
    int          magnitudes [6] = '{36000, 4096, 1024, 16384, 43000, 64};
    int          major_floor [6] = '{16384, 0, 0, 4096, 0, 0};
    int          serial [6];
    memory_latency = 20;
    for (int i = 0; i < 6; i++) begin
      longint norm;
      int major_low;
      int major_high;
      int near;
      int occluded;
      norm = longint'(magnitudes[i]) * magnitudes[i];
      serial[i] = new_frame(16, 16, 1001 + i);
      frames[serial[i]].backward_zero = 1;
      frames[serial[i]].alpha = alphas[i];
      frames[serial[i]].beta = 32'(norm - ((longint'(alphas[i]) * norm) >>> 16));
      major_low = major_floor[i];
      if (norm > 32767 * 32767 && major_low * major_low < norm - 32767 * 32767) begin
        major_low = int'($ceil($sqrt(real'(norm - 32767 * 32767))));
      end
      major_high = magnitudes[i] < 32767 ? magnitudes[i] : 32767;
      for (int index = 0; index < 256; index++) begin
        flow_override[index] = boundary_flow(serial[i], major_low, major_high, index % 7 - 3);
      end
      build_frame(serial[i], MODE_SMOOTH);
      near = 0;
      occluded = 0;
      for (int index = 0; index < 256; index++) begin
        pixel_t p;
        longint margin;
        p = pixels[frames[serial[i]].first_pixel + index];
        margin = threshold_margin(serial[i], $signed(p.flow[15:0]), $signed(p.flow[31:16]));
        if (margin >= -3 && margin <= 3) near++;
        if (p.occluded) occluded++;
      end
      $display("occlusion: ALPHA %04h BETA %0d, %0d of 256 pixels within 3 of the threshold, %0d occluded",
               alphas[i], frames[serial[i]].beta, near, occluded);
      if (occluded == 0 || occluded == 256) fail($sformatf("occlusion frame %0d does not straddle the threshold", i));
    end
    set_enable(1);
    for (int i = 0; i < 6; i++) queue_frame(serial[i]);
    wait_quiet();
    rounding_frames();
  endtask

  function automatic bit occlusion_of(int serial, longint fx, longint fy, longint bx, longint by,
                                      longint sx, longint sy);
    longint threshold;
    threshold = ((longint'({48'b0, frames[serial].alpha}) * (fx * fx + fy * fy + bx * bx + by * by)) >>> 16)
              + longint'({32'b0, frames[serial].beta});
    return sx * sx + sy * sy > threshold;
  endfunction

  // A flow that samples within ROUNDING_RANGE (in 1/64 pixel) of its own pixel and puts the
  // interpolation sum of b at a rounding step, so that the smallest error there changes the pixel's
  // occlusion. The target gives the component of b (bit 0 set for y), the direction of the error
  // (bit 1 set for up) and whether the error reaches f + b, |b|^2 or both (target / 4). The
  // fraction class fixes the low bits of ax and ay, which set the low bits of the weights (0 any,
  // 1 both odd, 2 ax odd and ay 2 modulo 4, 3 the reverse). Ties are broken at random. Returns the
  // smallest error that the flow detects, or 4096 when no flow was found.
  localparam int ROUNDING_RANGE = 48;

  function automatic int rounding_flow(int serial, int x, int y, int target, int fraction_class,
                                      output logic [31:0] flow);
    int     values [2][3][3];
    int     component;
    bit     up;
    int     path;
    int     best;
    int     px;
    int     py;
    int     row;
    int     column;
    int     ax;
    int     ay;
    int     weight [4];
    longint total [2];
    longint remainder;
    longint back [2];
    longint sum [2];
    int     distance;
    int     ties;
    bit     occluded;
    component = target % 2;
    up = (target / 2) % 2;
    path = target / 4;
    best = 4096;
    ties = 0;
    flow = pack_flow(0, 0);

    // backward flow of the 3x3 pixels around (x, y)
    for (int c = 0; c < 2; c++) begin
      for (int dy = 0; dy < 3; dy++) begin
        for (int dx = 0; dx < 3; dx++) values[c][dy][dx] = backward(frames[serial], x + dx - 1, y + dy - 1, c);
      end
    end

    for (int fy = -ROUNDING_RANGE; fy <= ROUNDING_RANGE; fy++) begin
      py = 64 * y + fy;
      if (py < 0 || py > 64 * (frames[serial].height - 1)) continue;
      row = (py >> 6) - y + 1;
      ay = py & 63;
      for (int fx = -ROUNDING_RANGE; fx <= ROUNDING_RANGE; fx++) begin
        px = 64 * x + fx;
        if (px < 0 || px > 64 * (frames[serial].width - 1)) continue;
        column = (px >> 6) - x + 1;
        ax = px & 63;
        case (fraction_class)
          1: if (ax % 2 == 0 || ay % 2 == 0) continue;
          2: if (ax % 2 == 0 || ay % 4 != 2) continue;
          3: if (ax % 4 != 2 || ay % 2 == 0) continue;
          default: ;
        endcase
        weight[0] = (64 - ax) * (64 - ay);
        weight[1] = ax * (64 - ay);
        weight[2] = (64 - ax) * ay;
        weight[3] = ax * ay;
        total[component] = longint'(weight[0]) * values[component][row][column]
                         + longint'(weight[1]) * values[component][row][column + 1]
                         + longint'(weight[2]) * values[component][row + 1][column]
                         + longint'(weight[3]) * values[component][row + 1][column + 1] + 2048;
        remainder = total[component] & 4095;
        distance = up ? int'(4096 - remainder) : int'(remainder + 1);
        if (distance > best) continue;

        // the other component, and the outcome with b off by one in the chosen place
        total[1 - component] = longint'(weight[0]) * values[1 - component][row][column]
                             + longint'(weight[1]) * values[1 - component][row][column + 1]
                             + longint'(weight[2]) * values[1 - component][row + 1][column]
                             + longint'(weight[3]) * values[1 - component][row + 1][column + 1] + 2048;
        for (int c = 0; c < 2; c++) begin
          back[c] = total[c] >>> 12;
          sum[c] = back[c] + (c == 0 ? fx : fy);
        end
        occluded = occlusion_of(serial, fx, fy, back[0], back[1], sum[0], sum[1]);
        if (path != 1) sum[component] += up ? 1 : -1;
        if (path != 0) back[component] += up ? 1 : -1;
        if (occlusion_of(serial, fx, fy, back[0], back[1], sum[0], sum[1]) != occluded) begin
          ties = distance < best ? 1 : ties + 1;
          best = distance;
          if ($urandom_range(ties - 1) == 0) flow = pack_flow(fx, fy);
        end
      end
    end
    return best;
  endfunction

  // Occlusion at the rounding of the backward flow. Every pixel takes a flow from rounding_flow, and
  // the targets and fraction classes rotate over the pixels. With backward maps of -2 to 1 and ALPHA
  // near 1, fb - threshold stays within a few units of |f|, so most pixels find a flow. The maps
  // with the usual noise serve the errors that reach only |b|^2.
  task automatic rounding_frames();
    logic [15:0] alphas [6] = '{16'hFFFF, 16'hC000, 16'hFFFF, 16'hFFFF, 16'hFFF0, 16'h4000};
    logic [31:0] betas [6] = '{32'd1, 32'd300, 32'd1, 32'd0, 32'd3, 32'd600};
    bit          small_noise [6] = '{0, 0, 1, 1, 1, 0};
    int          serial [6];
    int          x;
    int          y;
    logic [31:0] flow;
    for (int i = 0; i < 6; i++) begin
      int found;
      int exact;
      serial[i] = new_frame(16, 16, 1101 + i);
      frames[serial[i]].alpha = alphas[i];
      frames[serial[i]].beta = betas[i];
      frames[serial[i]].backward_small = small_noise[i];
      found = 0;
      exact = 0;
      for (int index = 0; index < 256; index++) begin
        int distance;
        tile_order_pixel(16, 16, index, x, y);
        distance = rounding_flow(serial[i], x, y, index % 12, (index / 12) % 4, flow);
        if (distance < 4096) found++;
        if (distance == 1) exact++;
        flow_override[index] = flow;
      end
      build_frame(serial[i], MODE_SMOOTH);
      $display("rounding: ALPHA %04h BETA %0d, %0d of 256 pixels at a rounding step, %0d of them exactly",
               alphas[i], betas[i], found, exact);
      if (found < 128) fail($sformatf("rounding frame %0d: only %0d pixels at a rounding step", i, found));
    end
    for (int i = 0; i < 6; i++) queue_frame(serial[i]);
    wait_quiet();
  endtask

  task automatic test_frames();
    int first;
    int second;
    int third;
    int cut;
    int after_cut;
    int frame_n;
    int frame_n1;
    int frame_n2;
    int wide;
    int after_wide;
    memory_latency = 16;
    first = smooth_frame(16, 16, 501, 30, 30, 0, -20, 20);
    second = smooth_frame(16, 16, 502, -30, 20, 0, -20, 20);
    third = new_frame(24, 16, 503);
    frames[third].smooth_ox = 70;
    frames[third].smooth_oy = -70;
    frames[third].smooth_kxx = 2;
    frames[third].smooth_kyy = 2;
    frames[third].alpha = 16'h3000;
    frames[third].beta = 32'd2000;
    build_frame(third, MODE_SMOOTH, -40, 40);
    cut = smooth_frame(16, 16, 504, 0, 0, 0, -30, 30);
    after_cut = smooth_frame(16, 16, 505, 10, 10, 0, 0, 30);

    set_enable(1);
    queue_frame(first);
    queue_frame(second, -1, 0);
    queue_frame(third);
    queue_frame(cut, 100);
    queue_frame(after_cut);
    wait_quiet();

    // Stale slots of frame N carry the parity of frame N+2 and must miss there
    frame_n = smooth_frame(32, 32, 510, 0, 0, 0, 0, 0);
    frame_n1 = smooth_frame(32, 32, 511, -512, 0, 0, 0, 0);
    frame_n2 = smooth_frame(32, 32, 512, 0, 0, 0, 0, 0);
    queue_frame(frame_n);
    queue_frame(frame_n1);
    queue_frame(frame_n2);
    wait_quiet();

    // A frame of the largest width, cut after its first tile row, which takes the samples through tile
    // columns 0 to 255: from column 128 on, the eighth bit of the column is set. The whole frame would
    // outrun the run's watchdog.
    wide = smooth_frame(2048, 16, 513, 0, 0, 0, -40, 40);
    after_wide = smooth_frame(16, 16, 514, 0, 0, 0, -40, 40);
    queue_frame(wide, 2048 * 8);
    queue_frame(after_wide);
    wait_quiet();
  endtask

  task automatic test_axi_errors();
    int first;
    int second;
    int third;
    memory_latency = 20;
    first = smooth_frame(16, 16, 601, 20, 20, 0, -20, 20);
    second = smooth_frame(16, 16, 602, -20, 20, 0, -20, 20);
    third = smooth_frame(16, 16, 603, 20, -20, 0, -20, 20);
    expect_register(STATUS, 0, " (STATUS after reset)");

    error_kind = '{KIND_BACKWARD, KIND_FEATURE, KIND_CONFIDENCE, KIND_FEATURE};
    error_response = '{2'b10, 2'b11, 2'b10, 2'b10};
    set_enable(1);
    queue_frame(first);
    wait_quiet();
    if (error_kind.size() != 0) fail("not every planned error beat was sent");
    expect_register(STATUS, 32'h3, " (READ_ERROR and FRAME_DONE)");

    lite_write(STATUS, 32'h0);
    expect_register(STATUS, 32'h3, " after writing zero");
    lite_write(STATUS, 32'h1, 4'b1110);
    expect_register(STATUS, 32'h3, " after a write without byte 0");
    lite_write(STATUS, 32'h1);
    expect_register(STATUS, 32'h2, " after clearing READ_ERROR");
    lite_write(STATUS, 32'h2);
    expect_register(STATUS, 32'h0, " after clearing FRAME_DONE");

    queue_frame(second);
    wait_quiet();
    expect_register(STATUS, 32'h2, " after a frame without errors");

    error_kind = '{KIND_CONFIDENCE};
    error_response = '{2'b11};
    queue_frame(third);
    wait_quiet();
    expect_register(STATUS, 32'h3, " after a DECERR beat");
    lite_write(STATUS, 32'hFFFF_FFFF);
    expect_register(STATUS, 32'h0, " after clearing all");
  endtask

  task automatic test_registers();
    logic [7:0]  writable [11] = '{CTRL, FRAME_SIZE, FEAT_BASE_LO, FEAT_BASE_HI, BFLOW_BASE_LO, BFLOW_BASE_HI,
                                   CONF_BASE_LO, CONF_BASE_HI, ALPHA, BETA, PREFETCH};
    logic [31:0] masks [11] = '{32'h0000_0001, 32'h07FF_07FF, 32'hFFFF_F000, 32'h0000_00FF, 32'hFFFF_FF00,
                                32'h0000_00FF, 32'hFFFF_FFC0, 32'h0000_00FF, 32'h0000_FFFF, 32'hFFFF_FFFF,
                                32'h0000_0007};
    logic [31:0] model [11];
    logic [31:0] data;
    logic [31:0] byte_mask;
    logic [3:0]  strobe;
    logic [31:0] read_value;
    longint      write_cycle;
    longint      read_cycle;
    int          first;
    int          second;
    int          half;
    longint      accepted_before;

    // reset values, mapped and unmapped
    for (int address = 0; address < 256; address += 4) expect_register(8'(address), reset_value(8'(address)), " at reset");

    // masks of the configuration registers
    for (int i = 0; i < 11; i++) begin
      lite_write(writable[i], 32'hFFFF_FFFF);
      expect_register(writable[i], masks[i], " after writing ones");
      lite_write(writable[i], 32'h0);
      expect_register(writable[i], 0, " after writing zero");
      model[i] = 0;
    end

    // byte strobes
    lite_jitter = 1;
    for (int round = 0; round < 30; round++) begin
      int i;
      i = $urandom_range(10);
      data = $urandom;
      strobe = 4'($urandom);
      byte_mask = {{8{strobe[3]}}, {8{strobe[2]}}, {8{strobe[1]}}, {8{strobe[0]}}};
      lite_write(writable[i], data, strobe);
      model[i] = ((model[i] & ~byte_mask) | (data & byte_mask)) & masks[i];
      expect_register(writable[i], model[i], " after a strobed write");
    end

    // read-only, status and unmapped offsets take no writes
    for (int address = 8'h28; address < 256; address += 4) begin
      if (8'(address) != PREFETCH) lite_write(8'(address), 32'hFFFF_FFFF);
    end
    for (int i = 0; i < 11; i++) expect_register(writable[i], model[i], " after writes to other offsets");
    for (int address = 8'h28; address < 8'h40; address += 4) begin
      if (8'(address) != PREFETCH) expect_register(8'(address), 0, " after a write");
    end
    lite_jitter = 0;

    // A read and a write in the same cycle: the read returns the value before the write
    lite_write(ALPHA, 32'h1234);
    fork
      lite_write(ALPHA, 32'h5678);
      lite_read(ALPHA, read_value);
    join
    write_cycle = lite_write_accepted;
    read_cycle = lite_read_accepted;
    if (read_cycle == write_cycle && read_value != 32'h1234) fail($sformatf("same-cycle read of ALPHA gave %08h, expected the old 00001234", read_value));
    if (read_cycle < write_cycle && read_value != 32'h1234) fail("read ahead of a write saw the new value");
    if (read_cycle != write_cycle) $display("note: read and write were accepted %0d cycles apart", read_cycle - write_cycle);
    expect_register(ALPHA, 32'h5678, " after the same-cycle write");
    fork
      lite_write(CTRL, 32'h1);
      lite_read(ALPHA, read_value);
    join
    if (read_value != 32'h5678) fail($sformatf("ALPHA read beside a CTRL write gave %08h", read_value));
    lite_write(CTRL, 32'h0);
    forget_registers();

    // ENABLE low holds the first beat back
    first = new_frame(16, 16, 701);
    frames[first].smooth_ox = 20;
    build_frame(first, MODE_BORDER, -20, 20);
    second = new_frame(24, 16, 702);
    build_frame(second, MODE_BORDER, -20, 20);
    memory_latency = 10;
    queue_frame(first);
    repeat (200) @(posedge clk);
    if (beats_accepted != 0) fail("a flow beat was taken with CTRL.ENABLE low");
    source_stop_index = 100;
    set_enable(1);

    // OOF_COUNT part way into the frame, BUSY while the output is held
    while (source_index < 100 || expected.size() > 0) @(posedge clk);
    repeat (40) @(posedge clk);
    expect_register(OOF_COUNT, clamped_prefix(first, 100), " (OOF_COUNT after 100 samples)");
    expect_status_bit(3, 0, "BUSY with an empty pipeline");
    tready_force_low = 1;
    source_stop_index = 120;
    repeat (100) @(posedge clk);
    expect_status_bit(3, 1, "BUSY with the output held");

    // FRAME_DONE only once the last pixel leaves
    tready_force_low = 0;
    source_stop_index = frames[first].pixel_count - 1;
    wait_outputs();
    repeat (30) @(posedge clk);
    expect_status_bit(1, 0, "FRAME_DONE before the last pixel");
    tready_force_low = 1;
    source_stop_index = -1;
    repeat (80) @(posedge clk);
    expect_status_bit(1, 0, "FRAME_DONE with the last pixel held");
    tready_force_low = 0;
    wait_quiet();
    expect_register(STATUS, 32'h2, " after the frame");
    expect_register(OOF_LAST, frames[first].clamped_count, " (OOF_LAST)");
    expect_register(REFILL_COUNT, fills_completed, " (REFILL_COUNT)");
    lite_write(STATUS, 32'h2, 4'b1110);
    expect_register(STATUS, 32'h2, " after a W1C without byte 0");
    lite_write(STATUS, 32'h2);
    expect_register(STATUS, 32'h0, " after W1C of FRAME_DONE");

    // second frame: the count starts again, ENABLE low pauses the stream
    half = frames[second].pixel_count / 2;
    source_stop_index = half;
    queue_frame(second);
    while (source_index < half || expected.size() > 0 || source_serial != second) @(posedge clk);
    repeat (40) @(posedge clk);
    expect_register(OOF_COUNT, clamped_prefix(second, half), " (OOF_COUNT of the second frame)");
    expect_register(OOF_LAST, frames[first].clamped_count, " (OOF_LAST during the second frame)");
    set_enable(0);
    source_stop_index = -1;
    repeat (8) @(posedge clk);
    accepted_before = beats_accepted;
    repeat (200) @(posedge clk);
    if (beats_accepted != accepted_before) fail("flow beats taken after CTRL.ENABLE was cleared");
    set_enable(1);
    wait_quiet();
    expect_register(OOF_LAST, frames[second].clamped_count, " (OOF_LAST of the second frame)");
    expect_register(REFILL_COUNT, fills_completed, " (REFILL_COUNT)");
  endtask

  // lite_rst_n alone, with a frame's first beat offered from another clk edge in each reset. l0 is the
  // lite_clk edge that first samples lite_rst_n low, and the registers take their reset values two
  // lite_clk edges later, so a beat taken after l0 could be staged with them. tready must stay low from
  // l0 + 1 until software has programmed the frame again and set CTRL.ENABLE, and the waiting beat then
  // opens the frame with that configuration. The AXI4-Lite handshakes are back at l0 + 12.
  localparam int LITE_RESET_LAST_OFFSET = 14;

  task automatic first_beat_in_lite_reset();
    int     serial;
    bit     enabling;
    longint accepted_before;
    memory_latency = 16;
    set_enable(1);
    for (int offset = 1; offset <= LITE_RESET_LAST_OFFSET; offset++) begin
      serial = smooth_frame(16, 16, 840 + offset, random_between(-200, 200), random_between(-200, 200), 0, -40, 40);

      // idle, first beat held back
      wait_quiet();
      hold_serial = serial;
      hold_index = 0;
      queue_frame(serial);
      while (source_serial != serial) @(posedge clk);
      accepted_before = beats_accepted;
      enabling = 0;

      // The checks run at the falling edge, where the beat can be released without racing the source.
      // Iteration n sees what clk edge l0 + n samples, and l0 is the second clk edge from here.
      @(posedge lite_clk);
      fork
        begin
          lite_reset();
          program_frame(serial);
          if (beats_accepted != accepted_before) begin
            fail($sformatf("lite_rst_n, first beat from l0 + %0d: a beat was taken before CTRL.ENABLE was set again", offset));
          end
          enabling = 1;
          set_enable(1);
        end
        for (int n = -1; !enabling; n++) begin
          @(negedge clk);
          if (n == offset - 1) hold_serial = -1;
          if (lite_rst_n !== (n >= 7) || s_axis_flow_tvalid !== (n >= offset)) begin
            fail($sformatf("lite_rst_n, first beat from l0 + %0d: lite_rst_n %0b and tvalid %0b before l0 + %0d, not as planned",
                           offset, lite_rst_n, s_axis_flow_tvalid, n));
          end
          if (n == 0 && !s_axis_flow_tready) begin
            fail($sformatf("lite_rst_n, first beat from l0 + %0d: s_axis_flow_tready low before the reset", offset));
          end
          if (n >= 1 && s_axis_flow_tready) begin
            fail($sformatf("lite_rst_n, first beat from l0 + %0d: s_axis_flow_tready high at l0 + %0d", offset, n));
          end
        end
      join
    end
    wait_quiet();
  endtask

  logic [31:0] background_data;

  task automatic test_resets();
    int frames_list [10];
    logic [31:0] data;
    logic [31:0] second_data;
    longint reset_cycle;
    longint accepted_before;
    bit write_taken;
    logic [31:0] status;
    memory_latency = 16;
    for (int i = 0; i < 10; i++) begin
      frames_list[i] = smooth_frame(i == 0 || i == 4 ? 32 : 16, 16, 801 + i, random_between(-200, 200),
                                    random_between(-200, 200), 0, -40, 40);
    end
    set_enable(1);

    // rst_n alone in the middle of a feature burst, with a read of a clk-domain register
    queue_frame(frames_list[0]);
    wait_started(frames_list[0]);
    program_frame(frames_list[1]);
    while (fills_completed < 1) @(posedge clk);
    while (!(m_axi_refill_rvalid && seen_m_axi_refill_rready && head_burst_beats == 16 && head_burst_beat >= 2)) @(posedge clk);
    repeat (random_between(0, 6)) @(posedge clk);
    reset_cycle = cycle;
    fork
      clk_reset(frames_list[1]);
      begin
        repeat (4) @(posedge clk);
        lite_read(REFILL_COUNT, data);
        if (cycle <= reset_cycle + 16 && data != 0) fail($sformatf("REFILL_COUNT read during rst_n gave %0d", data));
      end
    join
    wait_quiet();
    expect_register(REFILL_COUNT, fills_completed, " (REFILL_COUNT after rst_n)");

    // rst_n alone with the output held and the pipeline full
    queue_frame(frames_list[2]);
    wait_started(frames_list[2]);
    program_frame(frames_list[3]);
    while (expected.size() == 0 || expected[0].serial != frames_list[2] || expected[0].index < 10) @(posedge clk);
    tready_force_low = 1;
    repeat (random_between(60, 120)) @(posedge clk);
    fork
      clk_reset(frames_list[3]);
      begin
        repeat (16) @(posedge clk);
        tready_force_low = 0;
      end
    join
    wait_quiet();

    // lite_rst_n alone in mid-frame: the frame finishes with its snapshot once ENABLE is set again
    queue_frame(frames_list[4]);
    while (expected.size() == 0 || expected[0].serial != frames_list[4] || expected[0].index < 60) @(posedge clk);
    fork
      lite_read(STATUS, background_data);
    join_none
    @(posedge clk);
    lite_reset();
    lite_read(CTRL, data, 1);
    if (lite_aborted || data != 0) fail($sformatf("CTRL reads %08h after lite_rst_n", data));
    repeat (8) @(posedge clk);
    accepted_before = beats_accepted;
    repeat (200) @(posedge clk);
    if (beats_accepted != accepted_before) fail("flow beats taken after lite_rst_n cleared CTRL.ENABLE");
    for (int i = 0; i < 10; i++) expect_register(8'(4 * i), 0, " after lite_rst_n");
    expect_register(PREFETCH, PREFETCH_RESET, " after lite_rst_n");
    expect_register(REFILL_COUNT, fills_completed, " (REFILL_COUNT after lite_rst_n)");
    set_enable(1);
    wait_quiet();
    queue_frame(frames_list[5]);
    wait_quiet();

    // both resets together, with accesses in the first cycle after each
    queue_frame(frames_list[6]);
    while (expected.size() == 0 || expected[0].serial != frames_list[6] || expected[0].index < 30) @(posedge clk);
    @(posedge lite_clk);
    fork
      clk_reset(frames_list[7]);
      begin
        lite_reset();
        lite_write(ALPHA, 32'h00AB, 4'hF, 1);
        expect_register(ALPHA, 32'h00AB, " written in the first cycle after lite_rst_n");
        shadow[ALPHA[5:2]] = 32'h00AB;
        program_frame(frames_list[7]);
        set_enable(1);
      end
    join
    wait_quiet();

    // lite_rst_n in each clk cycle of a STATUS clear and of a counter read, starting two cycles
    // ahead of the transfer
    error_kind = '{KIND_FEATURE};
    error_response = '{2'b10};
    queue_frame(frames_list[8]);
    wait_quiet();
    expect_register(STATUS, 32'h3, " before the lite_rst_n sweep");
    for (int offset = -2; offset < 14; offset++) begin
      lite_read(STATUS, status);
      @(posedge lite_clk);
      fork
        begin
          repeat (offset < 0 ? -offset : 0) @(posedge clk);
          lite_write(STATUS, 32'h2, 4'hF, 1);
        end
        begin
          repeat (offset > 0 ? offset : 0) @(posedge clk);
          lite_reset();
          lite_read(CTRL, data, 1);
          if (lite_aborted || data != 0) fail($sformatf("CTRL reads %08h after lite_rst_n", data));
        end
      join
      write_taken = lite_write_address_done && lite_write_data_done;
      lite_read(STATUS, data);
      if (data[0] != 1) fail("READ_ERROR lost over a lite_rst_n");
      if (status[1] && !write_taken && data[1] != 1) begin
        fail($sformatf("FRAME_DONE cleared by a write that was never accepted (lite_rst_n %0d cycles in)", offset));
      end
      if (offset <= 0) $display("lite_rst_n %0d cycles into a STATUS write: write %0s", offset, write_taken ? "taken" : "not taken");
    end
    for (int offset = -2; offset < 10; offset++) begin
      @(posedge lite_clk);
      fork
        begin
          repeat (offset < 0 ? -offset : 0) @(posedge clk);
          lite_read(REFILL_COUNT, data, 1);
        end
        begin
          repeat (offset > 0 ? offset : 0) @(posedge clk);
          lite_reset();
          lite_read(REFILL_COUNT, second_data, 1);
          if (lite_aborted || second_data != fills_completed) begin
            fail($sformatf("REFILL_COUNT reads %0d after lite_rst_n, expected %0d", second_data, fills_completed));
          end
        end
      join
    end

    // rst_n alone in each clk cycle of the same transfers; the lite side keeps working
    set_enable(1);
    queue_frame(frames_list[9]);
    wait_quiet();
    for (int offset = -2; offset < 14; offset++) begin
      int count_before;
      count_before = fills_completed;
      @(posedge lite_clk);
      fork
        begin
          repeat (offset < 0 ? -offset : 0) @(posedge clk);
          if (offset % 2 == 0) lite_write(STATUS, 32'h1, 4'hF, 1);
          else lite_read(REFILL_COUNT, data, 1);
          if (lite_aborted) fail($sformatf("AXI4-Lite transfer lost to rst_n %0d cycles in", offset));
          if (offset % 2 != 0 && data != count_before && data != 0) begin
            fail($sformatf("REFILL_COUNT read across rst_n gave %0d, expected %0d or 0", data, count_before));
          end
        end
        begin
          repeat (offset > 0 ? offset : 0) @(posedge clk);
          clk_reset();
        end
      join
      expect_register(STATUS, 0, " after rst_n");
      expect_register(REFILL_COUNT, 0, " after rst_n");
    end

    // lite_rst_n alone with a first beat offered from each clk edge of it
    first_beat_in_lite_reset();

    // traffic after all of it
    frames_list[9] = smooth_frame(16, 16, 811, 100, -100, 0, -40, 40);
    program_frame(frames_list[9]);
    clk_reset(frames_list[9]);
    wait_quiet();
  endtask

  task automatic test_golden();
    logic [63:0]  config_words [0:31];
    logic [31:0]  flow_words [0:4095];
    logic [523:0] expect_words [0:4095];
    logic [47:0]  burst_words [0:4095];
    int serial;
    int count;
    int disagreements;
    int x;
    int y;
    pixel_t p;
    $readmemh("tests/cases/golden_config.hex", config_words);
    $readmemh("tests/cases/golden_flow.hex", flow_words);
    $readmemh("tests/cases/golden_expect.hex", expect_words);
    $readmemh("tests/cases/golden_bursts.hex", burst_words);

    serial = new_frame(int'(config_words[0]), int'(config_words[1]), int'(config_words[7]));
    frames[serial].feat_base = config_words[2][39:0];
    frames[serial].bflow_base = config_words[3][39:0];
    frames[serial].conf_base = config_words[4][39:0];
    frames[serial].alpha = config_words[5][15:0];
    frames[serial].beta = config_words[6][31:0];
    frames[serial].backward_wild = config_words[8][0];
    frames[serial].smooth_ox = int'($signed(config_words[9][31:0]));
    frames[serial].smooth_kxx = int'($signed(config_words[10][31:0]));
    frames[serial].smooth_kxy = int'($signed(config_words[11][31:0]));
    frames[serial].smooth_oy = int'($signed(config_words[12][31:0]));
    frames[serial].smooth_kyx = int'($signed(config_words[13][31:0]));
    frames[serial].smooth_kyy = int'($signed(config_words[14][31:0]));
    count = int'(config_words[15]);
    for (int i = 0; i < 14 * int'(config_words[16]); i++) golden_burst_index[{16'b0, burst_words[i]}] = i;
    golden_bursts_only = 1;

    // The bench's own warp must agree with the model before the model's values replace it
    disagreements = 0;
    for (int index = 0; index < count; index++) begin
      tile_order_pixel(frames[serial].width, frames[serial].height, index, x, y);
      add_pixel(serial, x, y, flow_words[index]);
      p = pixels[frames[serial].first_pixel + index];
      if (p.data != expect_words[index][511:0] || {p.occluded, p.confidence} != expect_words[index][520:512]) begin
        disagreements++;
        pixels[frames[serial].first_pixel + index].data = expect_words[index][511:0];
        pixels[frames[serial].first_pixel + index].occluded = expect_words[index][520];
        pixels[frames[serial].first_pixel + index].confidence = expect_words[index][519:512];
      end
      if (expect_words[index][521] != (index == 0) || expect_words[index][522] != (index == count - 1)) begin
        fail($sformatf("golden pixel %0d: start or end of frame flag out of place", index));
      end
    end
    if (disagreements != 0) fail($sformatf("the bench's warp disagrees with the model on %0d pixels", disagreements));
    if (frames[serial].tile_count != int'(config_words[16])) fail("needed tiles differ from the model's");
    if (frames[serial].clamped_count != int'(config_words[17])) fail("clamped count differs from the model's");

    memory_latency = 18;
    set_enable(1);
    queue_frame(serial);
    wait_quiet();
    expect_register(OOF_LAST, config_words[17][31:0], " (OOF_LAST of the golden frame)");
  endtask

  task automatic test_random();
    int serial [4];
    int mode;
    int width;
    int height;
    memory_latency = random_between(4, 80);
    arready_gap_percent = random_between(0, 40);
    rvalid_gap_percent = random_between(0, 40);
    tready_percent = random_between(40, 100);
    source_gap_percent = random_between(0, 30);
    lite_jitter = 1;
    $display("random: latency %0d, arready gaps %0d%%, rvalid gaps %0d%%, tready %0d%%, source gaps %0d%%",
             memory_latency, arready_gap_percent, rvalid_gap_percent, tready_percent, source_gap_percent);
    for (int i = 0; i < 4; i++) begin
      width = random_between(16, 34);
      height = random_between(16, 30);
      mode = random_between(0, 3);
      serial[i] = new_frame(width, height, 900 + 16 * seed + i);
      frames[serial[i]].smooth_ox = random_between(-800, 800);
      frames[serial[i]].smooth_oy = random_between(-800, 800);
      frames[serial[i]].smooth_kxx = random_between(-20, 20);
      frames[serial[i]].smooth_kxy = random_between(-10, 10);
      frames[serial[i]].smooth_kyx = random_between(-10, 10);
      frames[serial[i]].smooth_kyy = random_between(-20, 20);
      frames[serial[i]].alpha = 16'($urandom);
      frames[serial[i]].beta = $urandom_range(3) == 0 ? $urandom : $urandom_range(20000);
      frames[serial[i]].backward_wild = mode == MODE_WILD;
      // bases just below a 4 GiB boundary, one high byte apart so that their windows stay apart
      if (i == 2) begin
        frames[serial[i]].feat_base[31:0] = 32'hFFF0_0000 | ($urandom & 32'h000F_F000);
        frames[serial[i]].bflow_base = {frames[serial[i]].feat_base[39:32] + 8'd1, 32'hFFFF_0000 | ($urandom & 32'h0000_FF00)};
        frames[serial[i]].conf_base = {frames[serial[i]].feat_base[39:32] + 8'd2, 32'hFFFF_C000 | ($urandom & 32'h0000_3FC0)};
      end
      build_frame(serial[i], mode, -100, 100);
      $display("random: frame %0d is %0dx%0d, mode %0d, %0d tiles, %0d clamped", serial[i], width, height, mode,
               frames[serial[i]].tile_count, frames[serial[i]].clamped_count);
    end
    set_enable(1);
    for (int i = 0; i < 4; i++) queue_frame(serial[i], -1, i == 0 || $urandom_range(1) == 1);
    while (plan.size() > 0 || source_busy || expected.size() > 0) begin
      logic [31:0] data;
      repeat (random_between(50, 400)) @(posedge clk);
      lite_read(8'(4 * $urandom_range(13)), data);
    end
    wait_quiet();
  endtask

  // Refill queue

  localparam int QUEUE_HITS = 16;
  localparam int QUEUE_SAMPLE = 16 + QUEUE_HITS;
  localparam int QUEUE_WAIT_LIMIT = 20000;
  localparam int QUEUE_LATENCY = 50;

  // Integer flow from a pixel to the middle of a tile, so that the sample needs that tile alone
  function automatic logic [31:0] flow_to_tile(int serial, int index, int tile_x, int tile_y);
    int x;
    int y;
    tile_order_pixel(frames[serial].width, frames[serial].height, index, x, y);
    return pack_flow(64 * (8 * tile_x + 3 - x), 64 * (8 * tile_y + 3 - y));
  endfunction

  function automatic string tile_name(longint key);
    return $sformatf("(%0d,%0d)", key & 255, (key >> 8) & 255);
  endfunction

  // Cycle of the last beat of the first fill of a tile requested after a given cycle
  function automatic longint fill_end(longint key, longint after);
    foreach (fill_end_key[i]) begin
      if (fill_end_key[i] == key && fill_end_cycle[i] > after) return fill_end_cycle[i];
    end
    return -1;
  endfunction

  task automatic wait_first_request(longint key, longint deadline, string what);
    while (!fill_first_ar.exists(key) && cycle < deadline) @(posedge clk);
    if (!fill_first_ar.exists(key)) fail($sformatf("%s: tile %s never requested", what, tile_name(key)));
  endtask

  // One 64 x 32 frame in four steps. Pixels 0 to 15 load sixteen tiles, one miss each, so every slot is
  // valid and tile (0,0) is the least recently used. The output is then held while the source offers
  // 16 hits on tile (7,1), the sample that needs (0,0) again, and twelve samples with a new tile each
  // (row 2, then (0..3,3)). With the input done, the lookahead skips the hits and the resident (0,0)
  // and prefetches new tiles until no more than the reserve are free, evicting (0,0) first. Once the
  // output runs again, the sample that needs (0,0) misses with all prefetches still queued, since the
  // memory latency keeps the first of them out for longer than the 16 hits take. Four more samples
  // with new tiles are offered at that point, so a lookahead request exists while the miss waits.
  task automatic full_queue_frame(int data_id, int reserve, bit restore_reserve);
    int     serial;
    int     prefetched;
    int     first_start;
    int     refetch;
    int     sample;
    longint resident_key;
    longint first_key;
    longint first_end;
    longint refetch_end;
    longint deadline;
    longint cover_full;
    longint cover_waits;
    string  order;
    logic [31:0] data;

    serial = new_frame(64, 32, data_id);
    frames[serial].reserve = reserve;
    for (int i = 0; i < 16; i++) flow_override[i] = flow_to_tile(serial, i, i % 8, i / 8);
    for (int i = 16; i < QUEUE_SAMPLE; i++) flow_override[i] = flow_to_tile(serial, i, 7, 1);
    flow_override[QUEUE_SAMPLE] = flow_to_tile(serial, QUEUE_SAMPLE, 0, 0);
    for (int j = 0; j < 16; j++) flow_override[QUEUE_SAMPLE + 1 + j] = flow_to_tile(serial, QUEUE_SAMPLE + 1 + j, j % 8, 2 + j / 8);
    build_frame(serial, MODE_SMOOTH, 0, 40);
    sample = frames[serial].first_pixel + QUEUE_SAMPLE;
    resident_key = tile_key(serial, 0, 0);
    first_key = tile_key(serial, 0, 2);
    prefetched = 8 - reserve;
    cover_full = queue_full_cycles;
    cover_waits = demand_wait_events;

    // resident set
    memory_latency = QUEUE_LATENCY;
    source_stop_index = 16;
    queue_frame(serial);
    wait_started(serial);
    if (restore_reserve) begin
      set_register(PREFETCH, 4);
    end
    while (source_serial != serial || source_index < 16 || expected.size() > 0) @(posedge clk);
    repeat (20) @(posedge clk);
    first_start = fill_start_key.size();

    // hits and new tiles behind held output
    tready_force_low = 1;
    source_stop_index = QUEUE_SAMPLE + 13;
    deadline = cycle + QUEUE_WAIT_LIMIT;
    wait_first_request(first_key, deadline, "prefetch behind held output");
    repeat (64) @(posedge clk);
    if (source_index < QUEUE_SAMPLE + 13) fail($sformatf("only %0d beats taken while the output was held", source_index));
    tready_force_low = 0;

    // the miss on (0,0), then a lookahead request while it waits
    while (!output_cycle.exists(sample - 5) && cycle < deadline) @(posedge clk);
    source_stop_index = QUEUE_SAMPLE + 17;
    while (fill_start_key.size() < first_start + prefetched + 1 && cycle < deadline) @(posedge clk);
    memory_latency = 24;
    source_stop_index = -1;
    wait_quiet();

    // Order of the first requests after the resident set: the prefetches, then the demand miss.
    // Reads follow allocation, and no prefetch is allocated while a demand miss waits.
    order = "";
    for (int i = first_start; i < fill_start_key.size() && i < first_start + prefetched + 4; i++) order = {order, " ", tile_name(fill_start_key[i])};
    $display("reserve %0d: tiles requested after the resident set:%s", reserve, order);
    refetch = -1;
    for (int i = 0; i <= prefetched; i++) begin
      longint key;
      key = i < prefetched ? tile_key(serial, i % 8, 2 + i / 8) : resident_key;
      if (first_start + i >= fill_start_key.size() || fill_start_key[first_start + i] != key) begin
        fail($sformatf("reserve %0d: request %0d after the resident set is not tile %s", reserve, i + 1, tile_name(key)));
        break;
      end
      if (i == prefetched) refetch = first_start + i;
    end

    // The miss reached the compare stage while the first prefetch was still being read: the pixel five
    // ahead of it left the output a few cycles before that sample was compared.
    first_end = fill_end_key.size() > 0 && fill_first_ar.exists(first_key) ? fill_end(first_key, fill_first_ar[first_key]) : -1;
    if (!output_cycle.exists(sample - 5) || first_end < 0) begin
      fail($sformatf("reserve %0d: no output before the miss, or tile (0,2) never filled", reserve));
    end else begin
      $display("reserve %0d: pixel %0d out at cycle %0d, last beat of tile (0,2) at cycle %0d", reserve,
               QUEUE_SAMPLE - 5, output_cycle[sample - 5], first_end);
      if (output_cycle[sample - 5] + 8 >= first_end) begin
        fail($sformatf("reserve %0d: tile (0,2) arrived before the miss on (0,0) was compared", reserve));
      end
    end

    // The pipeline holds from the miss until (0,0) is back, so the pixels behind the output register wait
    if (refetch >= 0) begin
      refetch_end = fill_end(resident_key, fill_start_cycle[refetch]);
      $display("reserve %0d: tile (0,0) requested again at cycle %0d, last beat at cycle %0d", reserve,
               fill_start_cycle[refetch], refetch_end);
      for (int i = sample - 3; i <= sample; i++) begin
        if (output_cycle[i] <= refetch_end) begin
          fail($sformatf("reserve %0d: pixel %0d left before tile (0,0) was back", reserve, i - frames[serial].first_pixel));
        end
      end

      // A full queue: the miss takes the first entry to free, and beats are taken while it waits
      if (reserve == 0) begin
        if (fill_start_cycle[refetch] <= first_end) fail("tile (0,0) requested before an entry was free");
        if (accept_cycle[sample + 13] >= first_end) begin
          fail($sformatf("pixel %0d taken at cycle %0d, not while the miss waited", QUEUE_SAMPLE + 13, accept_cycle[sample + 13]));
        end
      end
    end

    // STATUS[2] is reserved in A0
    lite_read(STATUS, data);
    if (data[2] !== 1'b0) fail($sformatf("STATUS reads %08h: bit 2 is reserved in A0", data));

    if (internal_cover) begin
      $display("reserve %0d: refill_queue_full %0d cycles, demand_miss_waiting %0d times", reserve,
               queue_full_cycles - cover_full, demand_wait_events - cover_waits);
      if (reserve == 0 && demand_wait_events == cover_waits) fail("reserve 0: no demand miss found the queue full");
      if (reserve >= 4 && demand_wait_events != cover_waits) fail($sformatf("reserve %0d: a demand miss found the queue full", reserve));
    end
  endtask

  // Frame N at reserve 0 ends with a held output while the lookahead reads its last nine samples, each
  // with a tile of its own (T1 to T9), so prefetch fills the queue with T1 to T8 and drops T9. Frame N+1's
  // first beat, taken meanwhile, stages reserve 4. Its first sample straddles four tiles, and the next
  // four samples need a new tile each; they are offered only once the four demand tiles are requested.
  // With four entries taken and reserve 4, the lookahead must drop their requests.
  localparam int TAIL_TILES = 9;

  task automatic reserve_between_frames();
    int     tail;
    int     next;
    int     tail_start;
    int     first_start;
    int     next_start;
    int     fill;
    longint tail_keys[$];
    longint demand_keys[$];
    longint deadline;
    longint demand_end;
    int     tile_x [TAIL_TILES] = '{1, 2, 3, 4, 0, 1, 2, 3, 4};
    int     tile_y [TAIL_TILES] = '{0, 0, 0, 0, 1, 1, 1, 1, 1};

    tail = new_frame(40, 16, 1206);
    frames[tail].reserve = 0;
    tail_start = 640 - TAIL_TILES;
    for (int i = 0; i < tail_start; i++) flow_override[i] = flow_to_tile(tail, i, 0, 0);
    for (int k = 0; k < TAIL_TILES; k++) begin
      flow_override[tail_start + k] = flow_to_tile(tail, tail_start + k, tile_x[k], tile_y[k]);
      tail_keys.push_back(tile_key(tail, tile_x[k], tile_y[k]));
    end
    build_frame(tail, MODE_SMOOTH);

    next = new_frame(32, 16, 1207);
    frames[next].reserve = 4;
    flow_override[0] = pack_flow(64 * 7 + 32, 64 * 7 + 32);
    for (int i = 1; i <= 4; i++) flow_override[i] = flow_to_tile(next, i, 2 + (i - 1) % 2, (i - 1) / 2);
    build_frame(next, MODE_SMOOTH, 0, 40);
    demand_keys = '{tile_key(next, 0, 0), tile_key(next, 1, 0), tile_key(next, 0, 1), tile_key(next, 1, 1)};

    // frame N up to its last hits
    memory_latency = QUEUE_LATENCY;
    deadline = cycle + QUEUE_WAIT_LIMIT;
    hold_serial = next;
    hold_index = 1;
    source_stop_index = tail_start - QUEUE_HITS;
    queue_frame(tail);
    while (source_serial != tail || source_index < tail_start - QUEUE_HITS || expected.size() > 0) @(posedge clk);
    repeat (20) @(posedge clk);
    first_start = fill_start_key.size();

    // hits and the tail behind held output, then frame N+1's first beat
    tready_force_low = 1;
    source_stop_index = -1;
    queue_frame(next);
    wait_first_request(tail_keys[0], deadline, "tail prefetch");
    repeat (64) @(posedge clk);
    if (!frame_started.exists(next)) fail("reserve change: frame N+1's first beat not taken while the output was held");
    tready_force_low = 0;

    // frame N+1: its four demand tiles first, then four beats for the lookahead
    while (fill_start_key.size() <= first_start + TAIL_TILES && cycle < deadline) @(posedge clk);
    next_start = first_start + TAIL_TILES;
    hold_index = 5;
    while ((fill_end_key.size() <= next_start + 3 || fill_end_cycle.size() <= next_start + 3) && cycle < deadline) @(posedge clk);
    hold_serial = -1;
    wait_quiet();

    // Frame N keeps reserve 0: T1 to T8 are requested before the tile ahead of each has arrived, and T9,
    // dropped at a full queue, only after T8 has.
    for (int k = 0; k < TAIL_TILES; k++) begin
      fill = first_start + k;
      if (fill >= fill_start_key.size() || fill_start_key[fill] != tail_keys[k]) begin
        fail($sformatf("reserve change: request %0d of frame N's tail is not tile %s", k + 1, tile_name(tail_keys[k])));
        break;
      end
      if (k > 0 && k < 8 && fill_start_cycle[fill] >= fill_end_cycle[fill - 1]) begin
        fail($sformatf("reserve change: T%0d requested after T%0d had arrived, so frame N did not prefetch 8 tiles", k + 1, k));
      end
      if (k == 8 && fill_start_cycle[fill] <= fill_end_cycle[fill - 1]) begin
        fail("reserve change: T9 requested before T8 had arrived, though the queue was full");
      end
    end

    // Frame N+1 runs at reserve 4: its four tiles in any order, nothing prefetched while they fill, and the
    // freeze ends once all four are back.
    expect_tile_group(next_start, demand_keys, "reserve change, first sample of frame N+1");
    if (next_start + 3 < fill_end_cycle.size()) begin
      demand_end = fill_end_cycle[next_start + 3];
      for (int i = 1; i <= 4; i++) begin
        longint key;
        pixel_t p;
        p = pixels[frames[next].first_pixel + i];
        key = tile_key(next, int'(p.tiles[7:0]), int'(p.tiles[15:8]));
        fill = fill_index(key, next_start);
        if (fill < 0) begin
          fail($sformatf("reserve change: tile %s of pixel %0d never requested", tile_name(key), i));
        end else if (fill_start_cycle[fill] <= demand_end) begin
          fail($sformatf("reserve change: tile %s of pixel %0d requested at cycle %0d, before the first sample's tiles were back (cycle %0d)",
                         tile_name(key), i, fill_start_cycle[fill], demand_end));
        end
      end
      if (output_cycle[frames[next].first_pixel] <= demand_end) fail("reserve change: pixel 0 of frame N+1 left before its tiles were back");
    end
    $display("reserve change: frame N's tail requested from cycle %0d, frame N+1's first sample from cycle %0d, pixel 0 out at cycle %0d",
             fill_start_cycle[first_start], fill_start_cycle[next_start], output_cycle[frames[next].first_pixel]);
  endtask

  task automatic test_refill_queue();
    // A plain enable leaves the reserve at its reset value. The shadow takes the value read back, so the
    // first frame runs without a write to PREFETCH.
    set_enable(1);
    expect_register(PREFETCH, PREFETCH_RESET, " after CTRL = 0x1");
    shadow[PREFETCH[5:2]] = PREFETCH_RESET;
    freeze_latency = QUEUE_LATENCY + 1;
    freeze_watch = 1;
    full_queue_frame(1201, 4, 0);
    full_queue_frame(1202, 0, 1);
    full_queue_frame(1203, 4, 0);
    full_queue_frame(1204, 7, 0);
    full_queue_frame(1205, 2, 0);
    reserve_between_frames();
    freeze_watch = 0;
    for (int reserve = 0; reserve < 8; reserve++) begin
      if (freeze_longest[reserve] > 0) begin
        $display("longest freeze at reserve %0d: %0d cycles, bound %0d", reserve, freeze_longest[reserve], freeze_limit(reserve));
      end
    end
  endtask

  // Run

  task automatic final_checks();
    int serial;
    if (expected.size() != 0) fail($sformatf("%0d flow beats never came out", expected.size()));
    if (outstanding_bursts != 0) fail($sformatf("%0d refill bursts never completed", outstanding_bursts));
    foreach (tile_needed[key]) begin
      serial = int'(key >> 16);
      if (frame_started.exists(serial) && !frame_partial.exists(serial) && !tile_requests.exists(key)) begin
        fail($sformatf("frame %0d: tile (%0d,%0d) was never requested", serial, key & 255, (key >> 8) & 255));
      end
    end
    expect_register(REFILL_COUNT, fills_completed, " (REFILL_COUNT at the end of the run)");
    if (internal_cover) begin
      $display("COVER refill_queue_full %0d cycles, demand_miss_waiting %0d cycles in %0d waits",
               queue_full_cycles, demand_wait_cycles, demand_wait_events);
      if (!reserve_lowered && demand_wait_cycles != 0) fail("a demand miss found the queue full with the reserve at 4 or more");
    end
  endtask

  task automatic finish_run();
    $display("%0d frames, %0d pixels checked, %0d mismatches, %0d tile refills, %0d error beats, %0d cycles",
             frames.size(), outputs_seen, mismatches, fills_completed, error_beats_sent, cycle);
    if (error_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL (%0d errors)", error_count);
    $finish;
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    forget_registers();

    // Both resets at their minimum lengths from the start
    fork
      begin
        // Checks start just after an edge has sampled the reset, never on values from before it
        repeat (2) @(posedge clk);
        checks_enabled <= #DRIVE 1;
        repeat (14) @(posedge clk);
        rst_n <= #DRIVE 1;
      end
      begin
        repeat (1) @(posedge lite_clk);
        lite_checks_enabled <= #DRIVE 1;
        repeat (3) @(posedge lite_clk);
        lite_rst_n <= #DRIVE 1;
      end
    join
    repeat (4) @(posedge clk);

    case (test_name)
      "workload": test_workload();
      "misses": test_misses();
      "backpressure": test_backpressure();
      "borders": test_borders();
      "frames": test_frames();
      "axi_errors": test_axi_errors();
      "registers": test_registers();
      "resets": test_resets();
      "golden": test_golden();
      "occlusion": test_occlusion();
      "random": test_random();
      "refill_queue": test_refill_queue();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    final_checks();
    finish_run();
  end

endmodule
