// Tile-cache controller. Sixteen fully associative slots hold tiles tagged with the frame parity
// and the tile coordinates. Every cycle we compare the needed neighbors of the S5 sample with all
// slots, and a miss freezes the pipeline through stall_q. While frozen we allocate one missing
// tile per cycle, S6 before S5, and in other cycles we prefetch the lookahead tiles. The refill
// port fetches the allocated tiles in order.
module fwu_tile_cache (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [39:0]  cfg_feat_base,
  input  logic [39:0]  cfg_bflow_base,
  input  logic [39:0]  cfg_conf_base,
  input  logic         frame_start,
  input  logic [2:0]   prefetch_reserve,
  input  logic         s5_valid,
  input  logic [31:0]  s5_tile_x,
  input  logic [31:0]  s5_tile_y,
  input  logic [3:0]   s5_need,
  input  logic         lookahead_valid,
  output logic         lookahead_ready,
  input  logic [31:0]  lookahead_tile_x,
  input  logic [31:0]  lookahead_tile_y,
  input  logic [3:0]   lookahead_need,
  input  logic         output_almost_full,
  output logic         stall_q,
  output logic [15:0]  s6_slot,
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
  output logic         read_error,
  output logic         tile_refilled,
  output logic         demand_miss_waiting,
  output logic         refill_queue_full
);

  function automatic logic [3:0] slot_index(input logic [15:0] onehot);
    slot_index = '0;
    for (int i = 0; i < 16; i++) begin
      if (onehot[i]) begin
        slot_index = slot_index | 4'(i);
      end
    end
  endfunction

  function automatic logic [1:0] lowest_index(input logic [3:0] bits);
    lowest_index[0] = !bits[0] & (bits[1] | (!bits[2] & bits[3]));
    lowest_index[1] = !bits[0] & !bits[1];
  endfunction

  function automatic logic [1:0] neighbor_index(input logic [3:0] onehot);
    neighbor_index = {onehot[3] | onehot[2], onehot[3] | onehot[1]};
  endfunction

  logic advance;

  assign advance = !stall_q;

  // slot table
  logic [15:0] slot_valid_q;
  logic [15:0] slot_filling_q;
  logic [15:0] slot_discard_q;
  logic        parity_q;
  logic [16:0] slot_tag [16];
  logic [15:0] slot_live;
  logic [15:0] slot_free;
  logic [15:0] slot_other_parity;

  assign slot_live = slot_valid_q | (slot_filling_q & ~slot_discard_q);
  assign slot_free = ~slot_valid_q & ~slot_filling_q;

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      slot_other_parity[i] = slot_tag[i][16] ^ parity_q;
    end
  end

  // compare stage
  // The four neighbors span two tile columns and two tile rows, so a slot is compared with the
  // columns of n0 and n1 and the rows of n0 and n2. Neighbor n then takes column n[0] and row n[1].
  logic [3:0]  s5_need_valid;
  logic [7:0]  s5_column [2];
  logic [7:0]  s5_row [2];
  logic [15:0] column_match [2];
  logic [15:0] row_match [2];
  logic [15:0] slot_current;
  logic [15:0] s5_match [4];
  logic [3:0]  s5_hit;
  logic [3:0]  s5_hit_valid;
  logic [3:0]  s5_absent;
  logic [15:0] s5_used;
  logic        s5_ready;

  assign s5_need_valid = s5_need & {4{s5_valid}};
  assign s5_column[0] = s5_tile_x[7:0];
  assign s5_column[1] = s5_tile_x[15:8];
  assign s5_row[0] = s5_tile_y[7:0];
  assign s5_row[1] = s5_tile_y[23:16];
  assign slot_current = slot_live & ~slot_other_parity;

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      for (int i = 0; i < 16; i++) begin
        column_match[c][i] = slot_tag[i][7:0] == s5_column[c];
        row_match[c][i] = slot_tag[i][15:8] == s5_row[c];
      end
    end
  end

  always_comb begin
    s5_used = '0;
    for (int n = 0; n < 4; n++) begin
      s5_match[n] = {16{s5_need_valid[n]}} & slot_current & column_match[n % 2] & row_match[n / 2];
      s5_hit[n] = |s5_match[n];
      s5_hit_valid[n] = |(s5_match[n] & slot_valid_q);
      s5_used = s5_used | s5_match[n];
    end
  end

  assign s5_absent = s5_need_valid & ~s5_hit;
  assign s5_ready = &(~s5_need_valid | s5_hit_valid);

  // S6 and the pin window
  logic [3:0]  s6_need_q;
  logic [3:0]  s6_allocated_q;
  logic [7:0]  s6_column [2];
  logic [7:0]  s6_row [2];
  logic [3:0]  s6_pending;
  logic [15:0] s6_used_q;
  logic        s6_ready;
  logic [15:0] s5_used_q;
  logic [15:0] window_used_q [6];
  logic [15:0] pinned;

  assign s6_pending = s6_need_q & ~s6_allocated_q;

  assign s6_ready = !(|s6_pending) & !(|(s6_used_q & ~slot_valid_q));

  // The S5 hits of the previous cycle stay pinned, because that sample is now in S5 or S6.
  // A sample that has just entered S5 is not yet in the pins, so nothing is allocated in
  // that cycle. This keeps the compare out of the victim choice.
  always_comb begin
    pinned = s5_used_q | s6_used_q;
    for (int k = 0; k < 6; k++) begin
      pinned = pinned | window_used_q[k];
    end
  end

  // victim choice
  // The plain LRU order already puts free slots first, then slots of the other parity. A slot
  // is touched only when it matches a sample or is allocated, both with the current parity, so
  // the slots of a finished frame are older than those of the running one, and the slots freed
  // at a frame start are older still.
  logic [15:0] candidate;
  logic [15:0] victim;
  logic        victim_exists;
  logic        victim_ok;
  logic        s5_held_q;

  assign candidate = slot_free | (slot_valid_q & ~pinned);
  assign victim_exists = |candidate;
  assign victim_ok = victim_exists & (!s5_valid | s5_held_q);

  // allocation, pick stage
  // One missing tile is picked per cycle and allocated in the next: S6 first, then S5, then
  // the lookahead request. The tile being allocated is left out of this cycle's pick, so a
  // burst of misses takes one cycle each. S5 works from the absent neighbors of its previous
  // compare, which stay valid while it is held.
  logic [3:0]  s5_absent_q;
  logic [3:0]  lookahead_pending_q;
  logic [7:0]  lookahead_column [2];
  logic [7:0]  lookahead_row [2];
  logic        pick_s6_q;
  logic        pick_s5_q;
  logic        pick_lookahead_q;
  logic [3:0]  pick_neighbor_q;
  logic [15:0] pick_tile_q;
  logic [3:0]  s6_candidates;
  logic [3:0]  s5_candidates;
  logic [3:0]  lookahead_candidates;
  logic        pick_s6;
  logic        pick_s5;
  logic        pick_lookahead;
  logic [1:0]  s6_pick_index;
  logic [1:0]  s5_pick_index;
  logic [1:0]  lookahead_pick_index;
  logic [15:0] s6_pick_tile;
  logic [15:0] s5_pick_tile;
  logic [15:0] lookahead_pick_tile;
  logic [1:0]  pick_index;
  logic [3:0]  pick_neighbor;
  logic [15:0] pick_tile;
  logic [15:0] pick_match;
  logic [15:0] pick_match_q;
  logic        pick_same_q;
  logic [15:0] allocate_slot;
  logic [15:0] allocated_slot_q;
  logic        pick_valid_q;
  logic        pick_clk;
  logic        pick_tile_clk;

  assign s6_candidates = s6_pending & ~(pick_neighbor_q & {4{pick_s6_q}});
  assign s5_candidates = s5_absent_q & ~(pick_neighbor_q & {4{pick_s5_q}});
  assign lookahead_candidates = lookahead_pending_q & ~(pick_neighbor_q & {4{pick_lookahead_q}});

  assign pick_s6 = |s6_candidates;
  assign pick_s5 = !(|s6_pending) & |s5_candidates;
  assign pick_lookahead = !(|s6_pending) & !(|s5_absent_q) & |lookahead_candidates & !frame_start;

  assign s6_pick_index = lowest_index(s6_candidates);
  assign s5_pick_index = lowest_index(s5_candidates);
  assign lookahead_pick_index = lowest_index(lookahead_candidates);
  assign s6_pick_tile = {s6_row[s6_pick_index[1]], s6_column[s6_pick_index[0]]};
  assign s5_pick_tile = {s5_row[s5_pick_index[1]], s5_column[s5_pick_index[0]]};
  assign lookahead_pick_tile = {lookahead_row[lookahead_pick_index[1]], lookahead_column[lookahead_pick_index[0]]};

  always_comb begin
    if (|s6_pending) begin
      pick_index = s6_pick_index;
      pick_tile = s6_pick_tile;
    end else if (|s5_absent_q) begin
      pick_index = s5_pick_index;
      pick_tile = s5_pick_tile;
    end else begin
      pick_index = lookahead_pick_index;
      pick_tile = lookahead_pick_tile;
    end
    pick_neighbor = 4'b0001 << pick_index;
  end

  // The picked tile is compared with every tag, filling slots included, so that two slots
  // never hold one tag. The slot allocated in this cycle is accounted for in the next one.
  always_comb begin
    for (int i = 0; i < 16; i++) begin
      pick_match[i] = slot_live[i] & (slot_tag[i] == {parity_q, pick_tile});
    end
  end

  assign pick_valid_q = pick_s6_q | pick_s5_q | pick_lookahead_q;

  fwu_clock_gate u_pick_gate (
    .clk         (clk),
    .enable      (|s6_pending | |s5_absent_q | |lookahead_pending_q | pick_valid_q | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (pick_clk)
  );

  always_ff @(posedge pick_clk) begin
    if (!rst_n) begin
      pick_s6_q <= 1'b0;
      pick_s5_q <= 1'b0;
      pick_lookahead_q <= 1'b0;
      pick_neighbor_q <= '0;
      allocated_slot_q <= '0;
    end else begin
      pick_s6_q <= pick_s6;
      pick_s5_q <= pick_s5;
      pick_lookahead_q <= pick_lookahead;
      pick_neighbor_q <= pick_neighbor;
      allocated_slot_q <= allocate_slot;
    end
  end

  fwu_clock_gate u_pick_tile_gate (
    .clk         (clk),
    .enable      (pick_s6 | pick_s5 | pick_lookahead | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (pick_tile_clk)
  );

  always_ff @(posedge pick_tile_clk) begin
    pick_tile_q <= pick_tile;
    pick_match_q <= pick_match;
    pick_same_q <= pick_tile == pick_tile_q;
  end

  // allocation stage
  logic [15:0] rematch_match;
  logic        rematch_hit;
  logic        demand;
  logic        demand_new;
  logic        demand_allocate;
  logic        prefetch_room;
  logic        prefetch;
  logic        prefetch_new;
  logic        prefetch_allocate;
  logic        prefetch_drop;
  logic        prefetch_done;
  logic        allocate;
  logic [3:0]  allocate_index;
  logic        s6_update;
  logic [3:0]  s6_update_index;
  logic [1:0]  s6_update_neighbor;

  // A slot that matched the pick may have been evicted since, and the tile allocated since may
  // be the picked one.
  assign rematch_match = (pick_match_q & ~allocated_slot_q) | (allocated_slot_q & {16{pick_same_q}});
  assign rematch_hit = |rematch_match;

  // A picked neighbor that is no longer pending has been dropped in the meantime.
  assign demand = (pick_s6_q & |(s6_pending & pick_neighbor_q)) | (pick_s5_q & |(s5_absent_q & pick_neighbor_q));
  assign demand_new = demand & !rematch_hit;
  assign demand_allocate = demand_new & !refill_queue_full & victim_ok;
  assign prefetch = pick_lookahead_q & |(lookahead_pending_q & pick_neighbor_q) & !frame_start;
  assign prefetch_new = prefetch & !rematch_hit;
  assign prefetch_allocate = prefetch_new & prefetch_room & victim_ok;
  assign prefetch_drop = prefetch_new & !(prefetch_room & victim_exists);
  assign prefetch_done = prefetch & (rematch_hit | prefetch_allocate);

  assign allocate = demand_allocate | prefetch_allocate;
  assign allocate_slot = victim & {16{allocate}};
  assign allocate_index = slot_index(victim);

  assign s6_update = pick_s6_q & (rematch_hit | demand_allocate);
  assign s6_update_index = rematch_hit ? slot_index(rematch_match) : allocate_index;
  assign s6_update_neighbor = neighbor_index(pick_neighbor_q);

  // slot state
  logic [15:0] complete_slot_onehot;
  logic [15:0] stale;
  logic        complete_valid;
  logic [3:0]  complete_slot;
  logic [15:0] slot_valid_d;
  logic [15:0] slot_filling_d;
  logic [15:0] slot_discard_d;
  logic        state_clk;

  always_comb begin
    complete_slot_onehot = '0;
    complete_slot_onehot[complete_slot] = complete_valid;
  end

  // At frame start the slots of the new parity are two frames old. A fill still running for
  // one of them is marked for discard, so it ends in a free slot.
  assign stale = {16{frame_start}} & slot_other_parity & (slot_valid_q | slot_filling_q);
  assign slot_valid_d = (complete_slot_onehot & ~slot_discard_q & ~stale)
                      | (slot_valid_q & ~stale & ~allocate_slot);
  assign slot_filling_d = allocate_slot | (slot_filling_q & ~complete_slot_onehot);
  assign slot_discard_d = ~allocate_slot & ~complete_slot_onehot & (slot_discard_q | (stale & slot_filling_q));

  fwu_clock_gate u_state_gate (
    .clk         (clk),
    .enable      (frame_start | pick_valid_q | complete_valid | tile_refilled | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (state_clk)
  );

  always_ff @(posedge state_clk) begin
    if (!rst_n) begin
      slot_valid_q <= '0;
      slot_filling_q <= '0;
      slot_discard_q <= '0;
      parity_q <= 1'b0;
      tile_refilled <= 1'b0;
    end else begin
      slot_valid_q <= slot_valid_d;
      slot_filling_q <= slot_filling_d;
      slot_discard_q <= slot_discard_d;
      parity_q <= parity_q ^ frame_start;
      tile_refilled <= |(complete_slot_onehot & ~slot_discard_q & ~stale);
    end
  end

  // slot tags
  for (genvar i = 0; i < 16; i++) begin : g_tag
    logic        tag_clk;
    logic [16:0] tag_q;

    fwu_clock_gate u_tag_gate (
      .clk         (clk),
      .enable      (allocate_slot[i] | !rst_n),
      .test_enable (scan_en),
      .gated_clk   (tag_clk)
    );

    always_ff @(posedge tag_clk) begin
      tag_q <= {parity_q, pick_tile_q};
    end

    assign slot_tag[i] = tag_q;
  end

  // LRU order
  fwu_slot_lru u_slot_lru (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .enable    (advance | pick_valid_q),
    .touch     (({16{advance}} & s5_used) | allocate_slot),
    .candidate (candidate),
    .victim    (victim)
  );

  // S6 slot fields
  logic s6_clk;

  fwu_clock_gate u_s6_gate (
    .clk         (clk),
    .enable      (advance | pick_s6_q | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (s6_clk)
  );

  always_ff @(posedge s6_clk) begin
    if (!rst_n) begin
      s6_need_q <= '0;
      s6_allocated_q <= '0;
      s6_used_q <= '0;
      s6_slot <= '0;
    end else if (advance) begin
      s6_need_q <= s5_need_valid;
      s6_allocated_q <= s5_hit;
      s6_used_q <= s5_used;
      for (int n = 0; n < 4; n++) begin
        s6_slot[4*n +: 4] <= slot_index(s5_match[n]);
      end
    end else if (s6_update) begin
      s6_allocated_q[s6_update_neighbor] <= 1'b1;
      s6_used_q <= s6_used_q | (rematch_hit ? rematch_match : victim);
      // A constant slice per neighbor, because Verilator misreads the negative-start part-select
      // that Yosys writes for a variable one, and the mutation runs simulate that netlist.
      for (int n = 0; n < 4; n++) begin
        if (s6_update_neighbor == 2'(n)) begin
          s6_slot[4*n +: 4] <= s6_update_index;
        end
      end
    end
  end

  // S6 tiles
  logic s6_tile_clk;

  fwu_clock_gate u_s6_tile_gate (
    .clk         (clk),
    .enable      (advance | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (s6_tile_clk)
  );

  always_ff @(posedge s6_tile_clk) begin
    s6_column[0] <= s5_column[0];
    s6_column[1] <= s5_column[1];
    s6_row[0] <= s5_row[0];
    s6_row[1] <= s5_row[1];
  end

  // used-slot masks of S7 to S12
  logic window_clk;

  fwu_clock_gate u_window_gate (
    .clk         (clk),
    .enable      (advance | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (window_clk)
  );

  always_ff @(posedge window_clk) begin
    if (!rst_n) begin
      for (int k = 0; k < 6; k++) begin
        window_used_q[k] <= '0;
      end
    end else begin
      window_used_q[0] <= s6_used_q;
      for (int k = 1; k < 6; k++) begin
        window_used_q[k] <= window_used_q[k-1];
      end
    end
  end

  // stall and demand flags
  logic compare_clk;

  fwu_clock_gate u_compare_gate (
    .clk         (clk),
    .enable      (s5_valid | s5_held_q | (|s6_need_q) | stall_q | output_almost_full | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (compare_clk)
  );

  always_ff @(posedge compare_clk) begin
    if (!rst_n) begin
      stall_q <= 1'b0;
      s5_held_q <= 1'b0;
      s5_used_q <= '0;
      s5_absent_q <= '0;
      demand_miss_waiting <= 1'b0;
    end else begin
      stall_q <= output_almost_full | !s5_ready | !s6_ready;
      s5_held_q <= stall_q;
      s5_used_q <= s5_used;
      s5_absent_q <= s5_absent & ~(pick_neighbor_q & {4{demand_allocate & pick_s5_q}}) & {4{stall_q}};
      demand_miss_waiting <= (demand_new & refill_queue_full) | (demand_miss_waiting & !demand_allocate);
    end
  end

  // refill queue occupancy
  // Prefetch has room while more than prefetch_reserve entries are free, that is while the count
  // plus the reserve stays below eight.
  logic [3:0] queue_count_q;
  logic [3:0] queue_count_d;
  logic [3:0] prefetch_limit;
  logic       occupancy_clk;

  assign queue_count_d = queue_count_q + 4'(allocate) - 4'(complete_valid);
  assign prefetch_limit = queue_count_q + {1'b0, prefetch_reserve};
  assign prefetch_room = !prefetch_limit[3];

  fwu_clock_gate u_occupancy_gate (
    .clk         (clk),
    .enable      (pick_valid_q | complete_valid | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (occupancy_clk)
  );

  always_ff @(posedge occupancy_clk) begin
    if (!rst_n) begin
      queue_count_q <= '0;
      refill_queue_full <= 1'b0;
    end else begin
      queue_count_q <= queue_count_d;
      refill_queue_full <= queue_count_d[3];
    end
  end

  // lookahead request
  logic lookahead_accept;
  logic lookahead_clk;
  logic lookahead_tile_clk;

  assign lookahead_ready = !(|lookahead_pending_q);
  assign lookahead_accept = lookahead_valid & lookahead_ready;

  fwu_clock_gate u_lookahead_gate (
    .clk         (clk),
    .enable      (lookahead_accept | pick_lookahead_q | frame_start | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (lookahead_clk)
  );

  // A request held across a frame start belongs to the finished frame, so it is dropped.
  always_ff @(posedge lookahead_clk) begin
    if (!rst_n) begin
      lookahead_pending_q <= '0;
    end else if (frame_start | prefetch_drop) begin
      lookahead_pending_q <= '0;
    end else if (lookahead_accept) begin
      lookahead_pending_q <= lookahead_need;
    end else if (prefetch_done) begin
      lookahead_pending_q <= lookahead_pending_q & ~pick_neighbor_q;
    end
  end

  fwu_clock_gate u_lookahead_tile_gate (
    .clk         (clk),
    .enable      (lookahead_accept | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (lookahead_tile_clk)
  );

  always_ff @(posedge lookahead_tile_clk) begin
    lookahead_column[0] <= lookahead_tile_x[7:0];
    lookahead_column[1] <= lookahead_tile_x[15:8];
    lookahead_row[0] <= lookahead_tile_y[7:0];
    lookahead_row[1] <= lookahead_tile_y[23:16];
  end

  // refill port
  fwu_refill_port u_refill_port (
    .clk                  (clk),
    .rst_n                (rst_n),
    .scan_en              (scan_en),
    .cfg_feat_base        (cfg_feat_base),
    .cfg_bflow_base       (cfg_bflow_base),
    .cfg_conf_base        (cfg_conf_base),
    .push_possible        (pick_valid_q & !refill_queue_full),
    .push_valid           (allocate),
    .push_slot            (allocate_index),
    .push_tile            (pick_tile_q),
    .complete_valid       (complete_valid),
    .complete_slot        (complete_slot),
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
    .slice_refill_valid   (slice_refill_valid),
    .slice_refill_slot    (slice_refill_slot),
    .slice_refill_pair    (slice_refill_pair),
    .slice_refill_data    (slice_refill_data),
    .unit_refill_valid    (unit_refill_valid),
    .unit_refill_ready    (unit_refill_ready),
    .unit_refill_kind     (unit_refill_kind),
    .unit_refill_slot     (unit_refill_slot),
    .unit_refill_beat     (unit_refill_beat),
    .unit_refill_data     (unit_refill_data),
    .read_error           (read_error)
  );

endmodule
