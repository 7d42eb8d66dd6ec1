// Refill queue and AXI4 read master. Each queued tile is fetched as 14 bursts in the order
// B0 F0 B1 F1 B2 F2 B3 F3 C0 F4 C1 F5 F6 F7, with at most eight bursts outstanding. Feature
// beats go straight to the slices and the other beats to the consistency unit through a
// one-beat register. A tile completes four cycles after its last feature beat, once the unit
// has taken all of its beats.
module fwu_refill_port (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [39:0]  cfg_feat_base,
  input  logic [39:0]  cfg_bflow_base,
  input  logic [39:0]  cfg_conf_base,
  input  logic         push_possible,
  input  logic         push_valid,
  input  logic [3:0]   push_slot,
  input  logic [15:0]  push_tile,
  output logic         complete_valid,
  output logic [3:0]   complete_slot,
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
  output logic [3:0]   slice_refill_valid,
  output logic [3:0]   slice_refill_slot,
  output logic [4:0]   slice_refill_pair,
  output logic [255:0] slice_refill_data,
  output logic         unit_refill_valid,
  input  logic         unit_refill_ready,
  output logic         unit_refill_kind,
  output logic [3:0]   unit_refill_slot,
  output logic [2:0]   unit_refill_beat,
  output logic [255:0] unit_refill_data,
  output logic         read_error
);

  localparam logic [3:0] LAST_BURST = 4'd13;

  // Burst b of a tile: feature bursts are the odd ones up to 11, then 12 and 13.
  // Backward-flow bursts are 0, 2, 4, 6 and confidence bursts 8 and 10.
  function automatic logic burst_is_feature(input logic [3:0] burst);
    burst_is_feature = burst[0] | (burst[3] & burst[2]);
  endfunction

  function automatic logic burst_is_confidence(input logic [3:0] burst);
    burst_is_confidence = !burst_is_feature(burst) & burst[3];
  endfunction

  function automatic logic [2:0] feature_index(input logic [3:0] burst);
    feature_index = (burst[3] & burst[2]) ? {2'b11, burst[0]} : burst[3:1];
  endfunction

  assign m_axi_refill_arsize = 3'd5;
  assign m_axi_refill_arburst = 2'b01;

  // queue entries
  // While the queue is not full the entry at the write pointer is free, so it is written in every
  // cycle that may push. This keeps the late push_valid off the clock-gate enables.
  logic [3:0]  write_pointer_q;
  logic [3:0]  entry_slot [8];
  logic [15:0] entry_tile [8];
  logic        queue_clk;

  for (genvar e = 0; e < 8; e++) begin : g_entry
    logic        entry_clk;
    logic [3:0]  slot_q;
    logic [15:0] tile_q;

    fwu_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      ((push_possible & (write_pointer_q[2:0] == 3'(e))) | !rst_n),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      slot_q <= push_slot;
      tile_q <= push_tile;
    end

    assign entry_slot[e] = slot_q;
    assign entry_tile[e] = tile_q;
  end

  fwu_clock_gate u_queue_gate (
    .clk         (clk),
    .enable      (push_possible | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (queue_clk)
  );

  always_ff @(posedge queue_clk) begin
    if (!rst_n) begin
      write_pointer_q <= '0;
    end else if (push_valid) begin
      write_pointer_q <= write_pointer_q + 4'd1;
    end
  end

  // read requests
  // We form a burst address in two cycles, which keeps a 34-bit carry chain out of one cycle.
  // The tile offset is first added to the 16 base bits above the burst offset, and the carry
  // then goes into the high bits. The bases are aligned to their tile size, so their low bits
  // are not read.
  logic [3:0]  request_pointer_q;
  logic [3:0]  request_burst_q;
  logic [3:0]  outstanding_q;
  logic        request_tile_ready_q;
  logic        address_low_ready_q;
  logic [15:0] request_tile_q;
  logic [16:0] address_low_q;
  logic        request_prepare;
  logic        request_low;
  logic        request_accept;
  logic        request_clk;
  logic        request_tile_clk;
  logic        address_low_clk;
  logic        address_clk;
  logic [15:0] base_low;
  logic [17:0] base_high;
  logic [17:0] address_high;
  logic [39:0] address_next;
  logic [7:0]  length_next;

  assign request_prepare = !request_tile_ready_q & (request_pointer_q != write_pointer_q);
  assign request_low = request_tile_ready_q & !address_low_ready_q & !m_axi_refill_arvalid & !outstanding_q[3];
  assign request_accept = m_axi_refill_arvalid & m_axi_refill_arready;

  always_comb begin
    if (burst_is_feature(request_burst_q)) begin
      base_low = cfg_feat_base[27:12];
      base_high = {6'd0, cfg_feat_base[39:28]};
    end else if (burst_is_confidence(request_burst_q)) begin
      base_low = cfg_conf_base[21:6];
      base_high = cfg_conf_base[39:22];
    end else begin
      base_low = cfg_bflow_base[23:8];
      base_high = {2'd0, cfg_bflow_base[39:24]};
    end
    address_high = base_high + 18'(address_low_q[16]);
    if (burst_is_feature(request_burst_q)) begin
      address_next = {address_high[11:0], address_low_q[15:0], feature_index(request_burst_q), 9'd0};
      length_next = 8'd15;
    end else if (burst_is_confidence(request_burst_q)) begin
      address_next = {address_high, address_low_q[15:0], request_burst_q[1], 5'd0};
      length_next = 8'd0;
    end else begin
      address_next = {address_high[15:0], address_low_q[15:0], request_burst_q[2:1], 6'd0};
      length_next = 8'd1;
    end
  end

  fwu_clock_gate u_request_gate (
    .clk         (clk),
    .enable      (request_prepare | request_low | address_low_ready_q | request_accept | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk) begin
    if (!rst_n) begin
      m_axi_refill_arvalid <= 1'b0;
      request_tile_ready_q <= 1'b0;
      address_low_ready_q <= 1'b0;
      request_burst_q <= '0;
      request_pointer_q <= '0;
    end else if (request_accept) begin
      m_axi_refill_arvalid <= 1'b0;
      if (request_burst_q == LAST_BURST) begin
        request_tile_ready_q <= 1'b0;
        request_burst_q <= '0;
        request_pointer_q <= request_pointer_q + 4'd1;
      end else begin
        request_burst_q <= request_burst_q + 4'd1;
      end
    end else if (address_low_ready_q) begin
      address_low_ready_q <= 1'b0;
      m_axi_refill_arvalid <= 1'b1;
    end else if (request_low) begin
      address_low_ready_q <= 1'b1;
    end else begin
      request_tile_ready_q <= 1'b1;
    end
  end

  fwu_clock_gate u_request_tile_gate (
    .clk         (clk),
    .enable      (request_prepare | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (request_tile_clk)
  );

  always_ff @(posedge request_tile_clk) begin
    request_tile_q <= entry_tile[request_pointer_q[2:0]];
  end

  fwu_clock_gate u_address_low_gate (
    .clk         (clk),
    .enable      (request_low | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (address_low_clk)
  );

  always_ff @(posedge address_low_clk) begin
    address_low_q <= base_low + request_tile_q;
  end

  fwu_clock_gate u_address_gate (
    .clk         (clk),
    .enable      (address_low_ready_q | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (address_clk)
  );

  always_ff @(posedge address_clk) begin
    m_axi_refill_araddr <= address_next;
    m_axi_refill_arlen <= length_next;
  end

  // response tracking
  logic [3:0] response_burst_q;
  logic [3:0] response_beat_q;
  logic [2:0] response_pointer_q;
  logic [3:0] response_burst_d;
  logic [3:0] response_slot;
  logic       response_accept;
  logic       response_feature;
  logic       response_end;
  logic       tile_end;
  logic       unit_load;
  logic       unit_valid_d;
  logic       response_clk;

  assign response_accept = m_axi_refill_rvalid & m_axi_refill_rready;
  assign response_feature = burst_is_feature(response_burst_q);
  assign response_end = response_accept & m_axi_refill_rlast;
  assign tile_end = response_end & (response_burst_q == LAST_BURST);
  assign response_slot = entry_slot[response_pointer_q];
  assign unit_load = response_accept & !response_feature;
  assign unit_valid_d = unit_load | (unit_refill_valid & !unit_refill_ready);

  always_comb begin
    response_burst_d = response_burst_q;
    if (response_end) begin
      response_burst_d = (response_burst_q == LAST_BURST) ? 4'd0 : response_burst_q + 4'd1;
    end
  end

  fwu_clock_gate u_response_gate (
    .clk         (clk),
    .enable      (response_accept | request_accept | unit_refill_valid | !m_axi_refill_rready | read_error
                  | (|slice_refill_valid) | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (response_clk)
  );

  // rready is a register, so it is dropped whenever the next beat belongs to the unit and the
  // unit register may still be full. Feature beats are always taken.
  always_ff @(posedge response_clk) begin
    if (!rst_n) begin
      response_burst_q <= '0;
      response_beat_q <= '0;
      response_pointer_q <= '0;
      outstanding_q <= '0;
      m_axi_refill_rready <= 1'b0;
      unit_refill_valid <= 1'b0;
      slice_refill_valid <= '0;
      read_error <= 1'b0;
    end else begin
      response_burst_q <= response_burst_d;
      if (response_end) begin
        response_beat_q <= '0;
      end else if (response_accept) begin
        response_beat_q <= response_beat_q + 4'd1;
      end
      if (tile_end) begin
        response_pointer_q <= response_pointer_q + 3'd1;
      end
      outstanding_q <= outstanding_q + 4'(request_accept) - 4'(response_end);
      m_axi_refill_rready <= !(unit_valid_d & !burst_is_feature(response_burst_d));
      unit_refill_valid <= unit_valid_d;
      slice_refill_valid <= '0;
      if (response_accept & response_feature) begin
        slice_refill_valid[response_beat_q[1:0]] <= 1'b1;
      end
      read_error <= response_accept & (m_axi_refill_rresp != 2'b00);
    end
  end

  // beat registers
  logic slice_data_clk;
  logic unit_data_clk;

  fwu_clock_gate u_slice_data_gate (
    .clk         (clk),
    .enable      ((response_accept & response_feature) | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (slice_data_clk)
  );

  always_ff @(posedge slice_data_clk) begin
    slice_refill_slot <= response_slot;
    slice_refill_pair <= {feature_index(response_burst_q), response_beat_q[3:2]};
    slice_refill_data <= m_axi_refill_rdata;
  end

  fwu_clock_gate u_unit_data_gate (
    .clk         (clk),
    .enable      (unit_load | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (unit_data_clk)
  );

  always_ff @(posedge unit_data_clk) begin
    unit_refill_kind <= burst_is_confidence(response_burst_q);
    unit_refill_slot <= response_slot;
    if (burst_is_confidence(response_burst_q)) begin
      unit_refill_beat <= {2'd0, response_burst_q[1]};
    end else begin
      unit_refill_beat <= {response_burst_q[2:1], response_beat_q[0]};
    end
    unit_refill_data <= m_axi_refill_rdata;
  end

  // tile completion
  logic       done_pending_q;
  logic [1:0] done_delay_q;
  logic [3:0] done_slot_q;
  logic       done_clk;

  // A unit beat of this tile still waiting in the unit register holds the completion back.
  assign complete_valid = done_pending_q & (done_delay_q == 2'd0) & unit_refill_ready
                        & !(unit_refill_valid & (unit_refill_slot == done_slot_q));
  assign complete_slot = done_slot_q;

  fwu_clock_gate u_done_gate (
    .clk         (clk),
    .enable      (tile_end | done_pending_q | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (done_clk)
  );

  // The slices' last write lands in the completion cycle at the latest: the strobe, the odd pixel,
  // the buffered beat and one more cycle behind a read.
  always_ff @(posedge done_clk) begin
    if (!rst_n) begin
      done_pending_q <= 1'b0;
      done_delay_q <= '0;
      done_slot_q <= '0;
    end else if (tile_end) begin
      done_pending_q <= 1'b1;
      done_delay_q <= 2'd3;
      done_slot_q <= response_slot;
    end else if (complete_valid) begin
      done_pending_q <= 1'b0;
    end else if (done_delay_q != 2'd0) begin
      done_delay_q <= done_delay_q - 2'd1;
    end
  end

endmodule
