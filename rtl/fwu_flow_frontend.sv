// Flow front end. Accepted beats go through the flow queue, a single-port SRAM that serves the
// pipeline read, the input write and the lookahead read in that order of priority. The pipeline
// reads at most once every PASSES advancing cycles and turns each entry into a clamped sample
// position (S4), then neighbor tiles, bank indices and weights (S5). The lookahead reads ahead in
// free port cycles and offers the needed tiles of its entries to the tile cache.
module fwu_flow_frontend (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         port_ready,
  input  logic         scan_en,
  input  logic         stall,

  input  logic         s_axis_flow_tvalid,
  output logic         s_axis_flow_tready,
  input  logic [31:0]  s_axis_flow_tdata,
  input  logic         s_axis_flow_tuser,

  input  logic         cfg_enable,
  input  logic [10:0]  cfg_width_m1,
  input  logic [10:0]  cfg_height_m1,
  input  logic [39:0]  cfg_feat_base,
  input  logic [39:0]  cfg_bflow_base,
  input  logic [39:0]  cfg_conf_base,
  input  logic [15:0]  cfg_alpha,
  input  logic [31:0]  cfg_beta,
  input  logic [2:0]   cfg_prefetch_reserve,

  output logic         frame_start,
  output logic [39:0]  frame_feat_base,
  output logic [39:0]  frame_bflow_base,
  output logic [39:0]  frame_conf_base,
  output logic [15:0]  frame_alpha,
  output logic [31:0]  frame_beta,
  output logic [2:0]   frame_prefetch_reserve,

  output logic         s5_valid,
  output logic         s5_first,
  output logic         s5_last,
  output logic [31:0]  s5_tile_x,
  output logic [31:0]  s5_tile_y,
  output logic [3:0]   s5_need,
  output logic [15:0]  s5_index,
  output logic [1:0]   s5_rotate,
  output logic [51:0]  s5_weight,
  output logic [31:0]  s5_flow,
  output logic [1:0]   s5_nearest,
  output logic [5:0]   s5_nearest_pixel,
  output logic         s5_clamped,

  output logic         lookahead_valid,
  input  logic         lookahead_ready,
  output logic [31:0]  lookahead_tile_x,
  output logic [31:0]  lookahead_tile_y,
  output logic [3:0]   lookahead_need,

  input  logic         downstream_empty,
  output logic         pipeline_empty
);

  localparam int PASSES = fwu_pkg::PASSES;

  // Queue entries that may wait ahead of a new beat. At four passes even one would delay the new
  // beat's read by the sample spacing and push hits past 24 cycles of latency.
  localparam logic [8:0] BACKLOG = (PASSES == 2) ? 9'd1 : 9'd0;

  logic        in_reset;
  logic        advance;
  logic        accept;
  logic        opening;
  logic        frame_begin;

  logic        ready_q;
  logic        free_q;
  logic        drained_q;
  logic        start_pending_q;
  logic        s1_opening_q;
  logic        frame_start_q;
  logic        ready_next;
  logic        free_next;
  logic        drained_next;
  logic        start_pending_next;
  logic        opening_next;
  logic        full_next;

  logic        s1_valid;
  logic        s1_next;
  logic [31:0] s1_flow;

  logic [8:0]  write_ptr;
  logic [8:0]  read_ptr;
  logic [8:0]  look_ptr;
  logic [8:0]  queue_count;
  logic [8:0]  count_next;
  logic        spaced;
  logic        pipe_read;
  logic        queue_write;
  logic        look_read;
  logic        look_room;
  logic        commit;
  logic        look_step;
  logic        read_issued_q;
  logic        look_read_q;
  logic        look_step_q;
  logic        queue_ce;
  logic [7:0]  queue_addr;
  logic [31:0] queue_rdata;

  logic [10:0] staged_width_m1;
  logic [10:0] staged_height_m1;
  logic [39:12] staged_feat_base;
  logic [39:8]  staged_bflow_base;
  logic [39:6]  staged_conf_base;
  logic [15:0] staged_alpha;
  logic [31:0] staged_beta;
  logic [2:0]  staged_prefetch_reserve;
  logic [10:0] frame_width_m1;
  logic [10:0] frame_height_m1;
  logic        input_last;
  logic [10:0] pipe_x;
  logic [10:0] pipe_y;
  logic        pipe_first;
  logic        pipe_last;
  logic [10:0] look_x;
  logic [10:0] look_y;

  logic [10:0] pipe_x0;
  logic [10:0] pipe_y0;
  logic [5:0]  pipe_ax;
  logic [5:0]  pipe_ay;
  logic        pipe_clamped_x;
  logic        pipe_clamped_y;
  logic        s4_valid;
  logic        s4_first;
  logic        s4_last;
  logic [10:0] s4_x0;
  logic [10:0] s4_y0;
  logic [5:0]  s4_ax;
  logic [5:0]  s4_ay;
  logic        s4_clamped;
  logic [31:0] s4_flow;

  logic [31:0] tile_x;
  logic [31:0] tile_y;
  logic [3:0]  need;
  logic [2:0]  right_x;
  logic [2:0]  lower_y;
  logic [6:0]  weight_x0;
  logic [6:0]  weight_x1;
  logic [6:0]  weight_y0;
  logic [6:0]  weight_y1;
  logic [51:0] weight;
  logic [15:0] index;
  logic [2:0]  nearest_x;
  logic [2:0]  nearest_y;

  logic [10:0] look_x0;
  logic [10:0] look_y0;
  logic [5:0]  look_ax;
  logic [5:0]  look_ay;
  logic        l4_valid;
  logic [10:0] l4_x0;
  logic [10:0] l4_y0;
  logic        l4_right;
  logic        l4_down;
  logic        l5_free;
  logic [31:0] look_tile_x;
  logic [31:0] look_tile_y;
  logic [3:0]  look_need;

  logic        s1_clk;
  logic        queue_clk;
  logic        staging_clk;
  logic        snapshot_clk;
  logic        valid_clk;
  logic        s4_clk;
  logic        s5_clk;
  logic        l4_clk;
  logic        l5_clk;

  assign in_reset = !rst_n;
  assign advance = !stall;

  // Flow stream handshake. A beat that opens a frame is taken into S1 and held there, with tready
  // low, until the queue and the pipeline have drained. Only then is it written and the frame begun.
  // The configuration of the new frame is staged at the handshake, not at the frame start, because
  // software may program the next frame as soon as the opening beat has been taken.
  assign s_axis_flow_tready = port_ready & ready_q & (stall | free_q);
  assign accept = s_axis_flow_tvalid & s_axis_flow_tready;
  assign opening = accept & (start_pending_q | s_axis_flow_tuser);
  assign frame_begin = s1_opening_q & drained_q;

  // Queue port arbitration. At four passes a read also waits for S4 and S5 to be empty, which puts
  // samples four advancing cycles apart.
  assign spaced = (PASSES == 2) | !(s4_valid | s5_valid);
  assign pipe_read = advance & (queue_count != 9'd0) & !read_issued_q & spaced;
  assign queue_write = s1_valid & !pipe_read & (!s1_opening_q | drained_q);
  assign look_room = !((look_read_q & l4_valid) | (look_read_q & lookahead_valid) | (l4_valid & lookahead_valid));
  assign look_read = !pipe_read & !queue_write & (look_ptr != write_ptr) & look_room;
  assign commit = read_issued_q & advance;
  assign look_step = look_read | (commit & (look_ptr == read_ptr));

  assign queue_ce = pipe_read | queue_write | look_read;

  always_comb begin
    queue_addr = look_ptr[7:0];
    if (pipe_read) begin
      queue_addr = read_ptr[7:0];
    end else if (queue_write) begin
      queue_addr = write_ptr[7:0];
    end
  end

  fwu_sram_256x32 u_queue (
    .clk   (clk),
    .ce    (queue_ce),
    .we    (queue_write),
    .addr  (queue_addr),
    .wdata (s1_flow),
    .rdata (queue_rdata)
  );

  // Occupancy forecast for the registered tready
  assign s1_next = accept | (s1_valid & !queue_write);
  assign count_next = queue_count + {8'd0, queue_write} - {8'd0, commit};
  assign full_next = (count_next == 9'd256) | ((count_next == 9'd255) & s1_next);
  assign free_next = !s1_next & (count_next <= BACKLOG);
  assign drained_next = (queue_count == 9'd0) & !read_issued_q & !s4_valid & !s5_valid & downstream_empty & !queue_write;
  assign opening_next = opening | (s1_opening_q & !frame_begin);

  always_comb begin
    start_pending_next = start_pending_q;
    if (opening) begin
      start_pending_next = 1'b0;
    end else if (accept & input_last) begin
      start_pending_next = 1'b1;
    end
  end

  assign ready_next = cfg_enable & !full_next & !opening_next;

  // Control flags
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
      free_q <= 1'b1;
      drained_q <= 1'b1;
      start_pending_q <= 1'b1;
      s1_opening_q <= 1'b0;
      frame_start_q <= 1'b0;
      s1_valid <= 1'b0;
      read_issued_q <= 1'b0;
      look_read_q <= 1'b0;
      look_step_q <= 1'b0;
    end else begin
      ready_q <= ready_next;
      free_q <= free_next;
      drained_q <= drained_next;
      start_pending_q <= start_pending_next;
      s1_opening_q <= opening_next;
      frame_start_q <= frame_begin;
      s1_valid <= s1_next;
      read_issued_q <= pipe_read;
      look_read_q <= look_read;
      look_step_q <= look_step;
    end
  end

  assign frame_start = frame_start_q;
  assign pipeline_empty = drained_q & !s1_valid;

  // Input register S1
  fwu_clock_gate u_s1_gate (
    .clk         (clk),
    .enable      (accept | in_reset),
    .test_enable (scan_en),
    .gated_clk   (s1_clk)
  );

  always_ff @(posedge s1_clk) begin
    s1_flow <= s_axis_flow_tdata;
  end

  // Queue pointers
  fwu_clock_gate u_queue_gate (
    .clk         (clk),
    .enable      (queue_write | commit | look_step | in_reset),
    .test_enable (scan_en),
    .gated_clk   (queue_clk)
  );

  always_ff @(posedge queue_clk) begin
    if (!rst_n) begin
      write_ptr <= 9'd0;
      read_ptr <= 9'd0;
      look_ptr <= 9'd0;
      queue_count <= 9'd0;
    end else begin
      write_ptr <= write_ptr + {8'd0, queue_write};
      read_ptr <= read_ptr + {8'd0, commit};
      look_ptr <= look_ptr + {8'd0, look_step};
      queue_count <= count_next;
    end
  end

  // Configuration staged at the opening beat
  fwu_clock_gate u_staging_gate (
    .clk         (clk),
    .enable      (opening | in_reset),
    .test_enable (scan_en),
    .gated_clk   (staging_clk)
  );

  always_ff @(posedge staging_clk) begin
    staged_width_m1 <= cfg_width_m1;
    staged_height_m1 <= cfg_height_m1;
    staged_feat_base <= cfg_feat_base[39:12];
    staged_bflow_base <= cfg_bflow_base[39:8];
    staged_conf_base <= cfg_conf_base[39:6];
    staged_alpha <= cfg_alpha;
    staged_beta <= cfg_beta;
    staged_prefetch_reserve <= cfg_prefetch_reserve;
  end

  // Frame snapshot
  fwu_clock_gate u_snapshot_gate (
    .clk         (clk),
    .enable      (frame_begin | in_reset),
    .test_enable (scan_en),
    .gated_clk   (snapshot_clk)
  );

  always_ff @(posedge snapshot_clk) begin
    if (!rst_n) begin
      frame_width_m1 <= 11'd0;
      frame_height_m1 <= 11'd0;
    end else begin
      frame_width_m1 <= staged_width_m1;
      frame_height_m1 <= staged_height_m1;
    end
  end

  always_ff @(posedge snapshot_clk) begin
    frame_feat_base[39:12] <= staged_feat_base;
    frame_bflow_base[39:8] <= staged_bflow_base;
    frame_conf_base[39:6] <= staged_conf_base;
    frame_alpha <= staged_alpha;
    frame_beta <= staged_beta;
    frame_prefetch_reserve <= staged_prefetch_reserve;
  end

  assign frame_feat_base[11:0] = 12'd0;
  assign frame_bflow_base[7:0] = 8'd0;
  assign frame_conf_base[5:0] = 6'd0;

  // Coordinate counters. A frame's first beat waits in S1 for an empty pipeline, so the queue never
  // holds two frames and the frame markers come from the counters instead of a stored tuser bit.
  // The input counter holds the next beat's pixel, and the frame start leaves it at (1, 0), which
  // is right for every legal width. The lookahead counter trails its pointer by a cycle, so
  // that it still names the entry whose read data is on the queue output.
  fwu_pixel_counter #(
    .RESTART_X (11'd1)
  ) u_input_counter (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .restart   (frame_begin),
    .advance   (accept),
    .width_m1  (frame_width_m1),
    .height_m1 (frame_height_m1),
    .x         (),
    .y         (),
    .first     (),
    .last      (input_last)
  );

  fwu_pixel_counter u_pipe_counter (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .restart   (frame_begin),
    .advance   (commit),
    .width_m1  (frame_width_m1),
    .height_m1 (frame_height_m1),
    .x         (pipe_x),
    .y         (pipe_y),
    .first     (pipe_first),
    .last      (pipe_last)
  );

  fwu_pixel_counter u_look_counter (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .restart   (frame_begin),
    .advance   (look_step_q),
    .width_m1  (frame_width_m1),
    .height_m1 (frame_height_m1),
    .x         (look_x),
    .y         (look_y),
    .first     (),
    .last      ()
  );

  // Valid bits of S4 and S5
  fwu_clock_gate u_valid_gate (
    .clk         (clk),
    .enable      (advance | in_reset),
    .test_enable (scan_en),
    .gated_clk   (valid_clk)
  );

  always_ff @(posedge valid_clk) begin
    if (!rst_n) begin
      s4_valid <= 1'b0;
      s5_valid <= 1'b0;
    end else begin
      s4_valid <= read_issued_q;
      s5_valid <= s4_valid;
    end
  end

  // S4: sample position and clamp
  fwu_axis_clamp u_pipe_clamp_x (
    .coord    (pipe_x),
    .flow     (queue_rdata[15:0]),
    .limit    (frame_width_m1),
    .position (pipe_x0),
    .fraction (pipe_ax),
    .clamped  (pipe_clamped_x)
  );

  fwu_axis_clamp u_pipe_clamp_y (
    .coord    (pipe_y),
    .flow     (queue_rdata[31:16]),
    .limit    (frame_height_m1),
    .position (pipe_y0),
    .fraction (pipe_ay),
    .clamped  (pipe_clamped_y)
  );

  fwu_clock_gate u_s4_gate (
    .clk         (clk),
    .enable      (commit | in_reset),
    .test_enable (scan_en),
    .gated_clk   (s4_clk)
  );

  always_ff @(posedge s4_clk) begin
    s4_first <= pipe_first;
    s4_last <= pipe_last;
    s4_x0 <= pipe_x0;
    s4_y0 <= pipe_y0;
    s4_ax <= pipe_ax;
    s4_ay <= pipe_ay;
    s4_clamped <= pipe_clamped_x | pipe_clamped_y;
    s4_flow <= queue_rdata;
  end

  // S5: tiles, bank indices, weights
  fwu_neighbor_tiles u_pipe_tiles (
    .x0     (s4_x0),
    .y0     (s4_y0),
    .right  (s4_ax != 6'd0),
    .down   (s4_ay != 6'd0),
    .tile_x (tile_x),
    .tile_y (tile_y),
    .need   (need)
  );

  assign right_x = s4_x0[2:0] + 3'd1;
  assign lower_y = s4_y0[2:0] + 3'd1;
  assign index = {lower_y[2:1], right_x[2:1],
                  lower_y[2:1], s4_x0[2:1],
                  s4_y0[2:1], right_x[2:1],
                  s4_y0[2:1], s4_x0[2:1]};

  assign weight_x1 = {1'b0, s4_ax};
  assign weight_x0 = 7'd64 - weight_x1;
  assign weight_y1 = {1'b0, s4_ay};
  assign weight_y0 = 7'd64 - weight_y1;
  assign weight[12:0] = 13'(weight_x0 * weight_y0);
  assign weight[25:13] = 13'(weight_x1 * weight_y0);
  assign weight[38:26] = 13'(weight_x0 * weight_y1);
  assign weight[51:39] = 13'(weight_x1 * weight_y1);

  assign nearest_x = s4_x0[2:0] + {2'd0, s4_ax[5]};
  assign nearest_y = s4_y0[2:0] + {2'd0, s4_ay[5]};

  fwu_clock_gate u_s5_gate (
    .clk         (clk),
    .enable      ((advance & s4_valid) | in_reset),
    .test_enable (scan_en),
    .gated_clk   (s5_clk)
  );

  always_ff @(posedge s5_clk) begin
    s5_first <= s4_first;
    s5_last <= s4_last;
    s5_tile_x <= tile_x;
    s5_tile_y <= tile_y;
    s5_need <= need;
    s5_index <= index;
    s5_rotate <= {s4_y0[0], s4_x0[0]};
    s5_weight <= weight;
    s5_flow <= s4_flow;
    s5_nearest <= {s4_ay[5], s4_ax[5]};
    s5_nearest_pixel <= {nearest_y, nearest_x};
    s5_clamped <= s4_clamped;
  end

  // Lookahead: position of the entry read in the previous cycle (L4), then its tiles (L5).
  // A read is issued only while at most one of the read, L4 and L5 is taken, so L4 always has
  // room for the data. All three are dropped at a frame start.
  fwu_axis_clamp u_look_clamp_x (
    .coord    (look_x),
    .flow     (queue_rdata[15:0]),
    .limit    (frame_width_m1),
    .position (look_x0),
    .fraction (look_ax),
    .clamped  ()
  );

  fwu_axis_clamp u_look_clamp_y (
    .coord    (look_y),
    .flow     (queue_rdata[31:16]),
    .limit    (frame_height_m1),
    .position (look_y0),
    .fraction (look_ay),
    .clamped  ()
  );

  assign l5_free = !lookahead_valid | lookahead_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      l4_valid <= 1'b0;
      lookahead_valid <= 1'b0;
    end else if (frame_begin) begin
      l4_valid <= 1'b0;
      lookahead_valid <= 1'b0;
    end else begin
      l4_valid <= look_read_q | (l4_valid & !l5_free);
      if (l5_free) begin
        lookahead_valid <= l4_valid;
      end
    end
  end

  fwu_clock_gate u_l4_gate (
    .clk         (clk),
    .enable      (look_read_q | in_reset),
    .test_enable (scan_en),
    .gated_clk   (l4_clk)
  );

  always_ff @(posedge l4_clk) begin
    l4_x0 <= look_x0;
    l4_y0 <= look_y0;
    l4_right <= look_ax != 6'd0;
    l4_down <= look_ay != 6'd0;
  end

  fwu_neighbor_tiles u_look_tiles (
    .x0     (l4_x0),
    .y0     (l4_y0),
    .right  (l4_right),
    .down   (l4_down),
    .tile_x (look_tile_x),
    .tile_y (look_tile_y),
    .need   (look_need)
  );

  fwu_clock_gate u_l5_gate (
    .clk         (clk),
    .enable      ((l4_valid & l5_free) | in_reset),
    .test_enable (scan_en),
    .gated_clk   (l5_clk)
  );

  always_ff @(posedge l5_clk) begin
    lookahead_tile_x <= look_tile_x;
    lookahead_tile_y <= look_tile_y;
    lookahead_need <= look_need;
  end

endmodule
