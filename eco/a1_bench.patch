--- a/design.json
+++ b/design.json
@@ -46,7 +46,7 @@
     "data": [
       "tests/cases/golden_config.hex",
       "tests/cases/golden_flow.hex",
-      "tests/cases/golden_expect.hex",
+      "tests/cases/golden_a1_expect.hex",
       "tests/cases/golden_bursts.hex"
     ],
     "plusargs": [
--- a/designs/fwu_consistency.json
+++ b/designs/fwu_consistency.json
@@ -48,7 +48,7 @@
     "data": [
       "tests/cases/golden_config.hex",
       "tests/cases/golden_flow.hex",
-      "tests/cases/golden_expect.hex",
+      "tests/cases/golden_a1_expect.hex",
       "tests/cases/golden_bursts.hex"
     ],
     "instance": "dut.u_consistency",
--- a/designs/fwu_warp_slice.json
+++ b/designs/fwu_warp_slice.json
@@ -48,7 +48,7 @@
     "data": [
       "tests/cases/golden_config.hex",
       "tests/cases/golden_flow.hex",
-      "tests/cases/golden_expect.hex",
+      "tests/cases/golden_a1_expect.hex",
       "tests/cases/golden_bursts.hex"
     ],
     "instance": "dut.u_slice0",
--- a/tb/fwu_tb.sv
+++ b/tb/fwu_tb.sv
@@ -228,6 +228,9 @@
   longint  tile_first_use[longint];
   longint  accept_cycle[int];
   longint  output_cycle[int];
+  bit      held_at_output[int];
+  longint  pressure_at_output[int];
+  longint  tready_low_cycles = 0;
 
   bit      source_busy = 0;
   int      source_serial = -1;
@@ -305,6 +308,7 @@
     int wrong_channels;
     p = pixels[frames[e.serial].first_pixel + e.index];
     output_cycle[frames[e.serial].first_pixel + e.index] = cycle;
+    pressure_at_output[frames[e.serial].first_pixel + e.index] = tready_low_cycles;
     user = {e.first, p.occluded, p.confidence};
     if (seen_m_axis_warp_tdata !== p.data || seen_m_axis_warp_tuser !== user || seen_m_axis_warp_tlast !== e.last) begin
       mismatches++;
@@ -369,6 +373,9 @@
       end
     end
     output_held = seen_m_axis_warp_tvalid && !m_axis_warp_tready && !reset_window;
+    if (output_held && checks_enabled && expected.size() > 0) begin
+      held_at_output[frames[expected[0].serial].first_pixel + expected[0].index] = 1;
+    end
     output_held_value = {seen_m_axis_warp_tlast, seen_m_axis_warp_tuser, seen_m_axis_warp_tdata};
     if (output_accepted && checks_enabled && !reset_window) begin
       if (expected.size() == 0) begin
@@ -397,7 +404,10 @@
 
     // activity that spoils hit figures
     if (seen_m_axi_refill_arvalid || m_axi_refill_rvalid || outstanding_bursts > 0) last_refill_active = cycle;
-    if (!m_axis_warp_tready) last_output_stall = cycle;
+    if (!m_axis_warp_tready) begin
+      last_output_stall = cycle;
+      tready_low_cycles++;
+    end
 
     // Beats taken at most four cycles apart sit four stages apart in the pipeline, so with tready high
     // the gap between their outputs is the spacing plus the freeze of the one sample that passes the
@@ -1370,6 +1380,195 @@
     queue_frame(corners);
     wait_quiet();
     expect_register(OOF_LAST, frames[corners].clamped_count, " (OOF_LAST)");
+    clamp_and_compare();
+    edges_in_flight();
+  endtask
+
+  // Out-of-frame samples
+
+  localparam int EDGE_KINDS = 8;
+  localparam string EDGE_NAMES [EDGE_KINDS] = '{"left", "right", "top", "bottom", "top left", "top right",
+                                                "bottom left", "bottom right"};
+
+  // Distance past an edge in 1/64 pixel: the smallest, less than a pixel, or up to 20 pixels
+  function automatic int past_border();
+    case ($urandom_range(2))
+      0: return 1;
+      1: return random_between(1, 63);
+      default: return 64 * random_between(1, 20) + random_between(0, 63);
+    endcase
+  endfunction
+
+  // A flow from pixel (x, y) to a sample near the pixel, inside the frame
+  function automatic logic [31:0] inside_flow(int serial, int x, int y);
+    int px;
+    int py;
+    px = 64 * x + random_between(-40, 40);
+    py = 64 * y + random_between(-40, 40);
+    if (px < 0) px = 0;
+    if (py < 0) py = 0;
+    if (px > 64 * (frames[serial].width - 1)) px = 64 * (frames[serial].width - 1);
+    if (py > 64 * (frames[serial].height - 1)) py = 64 * (frames[serial].height - 1);
+    return pack_flow(px - 64 * x, py - 64 * y);
+  endfunction
+
+  // A flow from pixel (x, y) past the edge or corner of the given kind; along an edge the sample stays near
+  // the pixel
+  function automatic logic [31:0] outside_flow(int serial, int x, int y, int kind);
+    int px;
+    int py;
+    logic [31:0] near;
+    near = inside_flow(serial, x, y);
+    px = 64 * x + int'($signed(near[15:0]));
+    py = 64 * y + int'($signed(near[31:16]));
+    if (kind == 0 || kind == 4 || kind == 6) px = -past_border();
+    if (kind == 1 || kind == 5 || kind == 7) px = 64 * (frames[serial].width - 1) + past_border();
+    if (kind == 2 || kind == 4 || kind == 5) py = -past_border();
+    if (kind == 3 || kind == 6 || kind == 7) py = 64 * (frames[serial].height - 1) + past_border();
+    return pack_flow(px - 64 * x, py - 64 * y);
+  endfunction
+
+  // With ALPHA and BETA at 0 over a zero backward map the compare flags every sample with a flow other than
+  // zero, so every clamped sample is flagged twice. The frame mixes them with unclamped samples that the
+  // compare flags and with clean ones of zero flow.
+  task automatic clamp_and_compare();
+    int serial;
+    int x;
+    int y;
+    int both;
+    int compare_only;
+    int clean;
+    serial = new_frame(16, 16, 405);
+    frames[serial].alpha = 0;
+    frames[serial].beta = 0;
+    frames[serial].backward_zero = 1;
+    for (int index = 0; index < 256; index++) begin
+      tile_order_pixel(16, 16, index, x, y);
+      case (index % 4)
+        0: flow_override[index] = pack_flow(0, 0);
+        2: flow_override[index] = inside_flow(serial, x, y);
+        default: flow_override[index] = outside_flow(serial, x, y, (index / 2 + index / 64) % EDGE_KINDS);
+      endcase
+    end
+    build_frame(serial, MODE_SMOOTH);
+    both = 0;
+    compare_only = 0;
+    clean = 0;
+    for (int index = 0; index < 256; index++) begin
+      pixel_t p;
+      p = pixels[frames[serial].first_pixel + index];
+      if (p.clamped && p.compared) both++;
+      if (!p.clamped && p.compared) compare_only++;
+      if (!p.clamped && !p.compared) clean++;
+    end
+    if (both != frames[serial].clamped_count || compare_only == 0 || clean == 0) begin
+      fail($sformatf("clamp and compare frame: %0d of %0d clamped samples flagged by the compare, %0d flagged unclamped, %0d clean",
+                     both, frames[serial].clamped_count, compare_only, clean));
+    end
+    memory_latency = 20;
+    tready_percent = 70;
+    queue_frame(serial);
+    wait_quiet();
+    tready_percent = 100;
+    expect_register(OOF_LAST, frames[serial].clamped_count, " (OOF_LAST of the clamp and compare frame)");
+    $display("clamp and compare: %0d samples clamped and flagged by the compare, %0d flagged by the compare alone, %0d clean",
+             both, compare_only, clean);
+  endtask
+
+  // Every other sample of a 64 x 24 frame lies past an edge or a corner, the eight kinds in turn and one
+  // step further at each tile, and the samples between them lie inside with a BETA that the compare never
+  // reaches. The frame needs 24 tiles, so the cache evicts and samples miss all through it. The output is
+  // held for a few cycles at a time, and OOF_COUNT is read part way through the frame.
+  //
+  // Each kind must be checked beside unclamped samples, held at the output, and in a freeze. A sample counts
+  // as frozen when it had been taken before a gap between outputs that exceeds the cycles of tready low in it
+  // by more than FREEZE_GAP, and that gap ended at most four outputs ahead of its own, so the freeze caught it
+  // inside the pipeline.
+  localparam int EDGE_WIDTH = 64;
+  localparam int EDGE_HEIGHT = 24;
+  localparam int EDGE_PAUSE = 700;
+  localparam int FREEZE_GAP = 32;
+
+  task automatic edges_in_flight();
+    int serial;
+    int x;
+    int y;
+    int first;
+    int checked [EDGE_KINDS];
+    int frozen [EDGE_KINDS];
+    int held [EDGE_KINDS];
+    int neighbors;
+    bit windows_on;
+    serial = new_frame(EDGE_WIDTH, EDGE_HEIGHT, 406);
+    frames[serial].beta = 32'hFFFF_FFFF;
+    for (int index = 0; index < EDGE_WIDTH * EDGE_HEIGHT; index++) begin
+      tile_order_pixel(EDGE_WIDTH, EDGE_HEIGHT, index, x, y);
+      if (index % 2 == 1) flow_override[index] = outside_flow(serial, x, y, (index / 2 + index / 64) % EDGE_KINDS);
+      else flow_override[index] = inside_flow(serial, x, y);
+    end
+    build_frame(serial, MODE_SMOOTH);
+    first = frames[serial].first_pixel;
+    for (int index = 0; index < EDGE_WIDTH * EDGE_HEIGHT; index++) begin
+      if (pixels[first + index].clamped != (index % 2 == 1) || (pixels[first + index].compared && !pixels[first + index].clamped)) begin
+        fail($sformatf("edge frame: pixel %0d is not as planned", index));
+      end
+    end
+
+    memory_latency = 40;
+    tready_percent = 100;
+    source_stop_index = EDGE_PAUSE;
+    windows_on = 1;
+    fork
+      while (windows_on) begin
+        repeat (random_between(20, 80)) @(posedge clk);
+        if (windows_on) begin
+          tready_low_from = cycle;
+          tready_low_until = cycle + random_between(4, 40);
+        end
+      end
+    join_none
+    queue_frame(serial);
+    while (source_serial != serial || source_index < EDGE_PAUSE || expected.size() > 0) @(posedge clk);
+    repeat (40) @(posedge clk);
+    expect_register(OOF_COUNT, clamped_prefix(serial, EDGE_PAUSE), " (OOF_COUNT part way into the edge frame)");
+    source_stop_index = -1;
+    wait_quiet();
+    windows_on = 0;
+    expect_register(OOF_LAST, frames[serial].clamped_count, " (OOF_LAST of the edge frame)");
+
+    // what each kind went through
+    neighbors = 0;
+    for (int kind = 0; kind < EDGE_KINDS; kind++) begin
+      checked[kind] = 0;
+      frozen[kind] = 0;
+      held[kind] = 0;
+    end
+    for (int index = 1; index < EDGE_WIDTH * EDGE_HEIGHT; index += 2) begin
+      int kind;
+      int pixel;
+      kind = (index / 2 + index / 64) % EDGE_KINDS;
+      pixel = first + index;
+      if (!output_cycle.exists(pixel)) continue;
+      checked[kind]++;
+      for (int k = 0; k < 4; k++) begin
+        if (output_cycle.exists(pixel - k - 1) && accept_cycle[pixel] < output_cycle[pixel - k - 1]
+            && output_cycle[pixel - k] - output_cycle[pixel - k - 1]
+               - (pressure_at_output[pixel - k] - pressure_at_output[pixel - k - 1]) > FREEZE_GAP) begin
+          frozen[kind]++;
+          break;
+        end
+      end
+      if (held_at_output.exists(pixel)) held[kind]++;
+      if (output_cycle.exists(pixel - 1) && output_cycle.exists(pixel + 1)) neighbors += 2;
+    end
+    for (int kind = 0; kind < EDGE_KINDS; kind++) begin
+      $display("edge frame: %-12s %0d clamped samples, %0d in a freeze, %0d held at the output", EDGE_NAMES[kind],
+               checked[kind], frozen[kind], held[kind]);
+      if (checked[kind] == 0 || frozen[kind] == 0 || held[kind] == 0) begin
+        fail($sformatf("edge frame: the %s samples were not all of checked, frozen and held", EDGE_NAMES[kind]));
+      end
+    end
+    $display("edge frame: %0d unclamped neighbours checked", neighbors);
   endtask
 
   // fb - threshold of a flow over a zero backward map, where fb and ff are both |f|^2
@@ -1381,7 +1580,7 @@
 
   // A flow whose margin comes nearest the target over a few draws of one component from a range.
   // The margin grows with |f|, so a bisection finds the other component.
-  function automatic logic [31:0] boundary_flow(int serial, int major_low, int major_high, int target);
+  function automatic logic [31:0] boundary_flow(int serial, int major_low, int major_high, int target, bit positive = 0);
     int     major;
     int     minor;
     int     high;
@@ -1412,6 +1611,7 @@
         end
       end
     end
+    if (positive) return pack_flow(best_major, best_minor);
     if ($urandom_range(1) == 1) best_major = -best_major;
     if ($urandom_range(1) == 1) best_minor = -best_minor;
     return $urandom_range(1) == 1 ? pack_flow(best_major, best_minor) : pack_flow(best_minor, best_major);
@@ -1422,6 +1622,14 @@
   // whose fb lies a few units above or below the threshold, so a wrong bit anywhere in
   // ALPHA * ff changes the occlusion of some of them. The first frame has flow components of
   // 16,384 and more, so that the upper bits of the squares are exercised.
+  //
+  // In A1 a sample must lie inside the frame for its compare to show, so each frame is 560 x 560 and only
+  // its first 256 pixels are sent. The flows are positive, and each sample aims at one column of the frame
+  // (one row in the odd frames, where the components trade places), so that a frame's samples share a few
+  // tiles. Squares of large negative values are left to the wild backward maps of the random run.
+  localparam int OCCLUSION_SIZE = 560;
+  localparam int OCCLUSION_PIXELS = 256;
+
   task automatic test_occlusion();
     logic [15:0] alphas [6] = '{16'hFFFA, 16'hFFFB, 16'h5A5A, 16'h8003, 16'hA5A7, 16'h0001};
     int          magnitudes [6] = '{36000, 4096, 1024, 16384, 43000, 64};
@@ -1434,8 +1642,11 @@
       int major_high;
       int near;
       int occluded;
+      int aim;
+      int x;
+      int y;
       norm = longint'(magnitudes[i]) * magnitudes[i];
-      serial[i] = new_frame(16, 16, 1001 + i);
+      serial[i] = new_frame(OCCLUSION_SIZE, OCCLUSION_SIZE, 1001 + i);
       frames[serial[i]].backward_zero = 1;
       frames[serial[i]].alpha = alphas[i];
       frames[serial[i]].beta = 32'(norm - ((longint'(alphas[i]) * norm) >>> 16));
@@ -1444,13 +1655,27 @@
         major_low = int'($ceil($sqrt(real'(norm - 32767 * 32767))));
       end
       major_high = magnitudes[i] < 32767 ? magnitudes[i] : 32767;
-      for (int index = 0; index < 256; index++) begin
-        flow_override[index] = boundary_flow(serial[i], major_low, major_high, index % 7 - 3);
+      aim = (major_low + major_high) / 2;
+      for (int index = 0; index <= OCCLUSION_PIXELS; index++) begin
+        int low;
+        int high;
+        logic [31:0] flow;
+        tile_order_pixel(OCCLUSION_SIZE, OCCLUSION_SIZE, index, x, y);
+        low = aim - 64 * (i % 2 == 1 ? y : x) - 256;
+        high = low + 512;
+        if (low < major_low) low = major_low;
+        if (high > major_high) high = major_high;
+        if (low > high) begin
+          low = major_low;
+          high = major_high;
+        end
+        flow = boundary_flow(serial[i], low, high, index % 7 - 3, 1);
+        if (i % 2 == 1) flow = {flow[15:0], flow[31:16]};
+        add_pixel(serial[i], x, y, flow);
       end
-      build_frame(serial[i], MODE_SMOOTH);
       near = 0;
       occluded = 0;
-      for (int index = 0; index < 256; index++) begin
+      for (int index = 0; index < OCCLUSION_PIXELS; index++) begin
         pixel_t p;
         longint margin;
         p = pixels[frames[serial[i]].first_pixel + index];
@@ -1458,12 +1683,16 @@
         if (margin >= -3 && margin <= 3) near++;
         if (p.occluded) occluded++;
       end
-      $display("occlusion: ALPHA %04h BETA %0d, %0d of 256 pixels within 3 of the threshold, %0d occluded",
-               alphas[i], frames[serial[i]].beta, near, occluded);
-      if (occluded == 0 || occluded == 256) fail($sformatf("occlusion frame %0d does not straddle the threshold", i));
+      $display("occlusion: ALPHA %04h BETA %0d, %0d of 256 pixels within 3 of the threshold, %0d occluded, %0d clamped, %0d tiles",
+               alphas[i], frames[serial[i]].beta, near, occluded, clamped_prefix(serial[i], OCCLUSION_PIXELS),
+               frames[serial[i]].tile_count);
+      if (occluded == 0 || occluded == OCCLUSION_PIXELS) fail($sformatf("occlusion frame %0d does not straddle the threshold", i));
+      if (clamped_prefix(serial[i], OCCLUSION_PIXELS) != 0) fail($sformatf("occlusion frame %0d has samples outside", i));
     end
     set_enable(1);
-    for (int i = 0; i < 6; i++) queue_frame(serial[i]);
+
+    // Each frame holds one pixel more than is sent, so it ends without tlast at the next first beat
+    for (int i = 0; i < 6; i++) queue_frame(serial[i], OCCLUSION_PIXELS);
     wait_quiet();
     rounding_frames();
   endtask
@@ -2056,6 +2285,49 @@
     program_frame(frames_list[9]);
     clk_reset(frames_list[9]);
     wait_quiet();
+    reset_with_clamped_in_flight();
+  endtask
+
+  // rst_n while out-of-frame samples are in flight. Every sample of the first frame lies outside, and no
+  // sample of the next frame does, nor does its compare flag it, so a flag kept over the reset shows as an
+  // occluded pixel there. Samples are four cycles apart, so rst_n falls in each of eight cycles after an output
+  // handshake in turn.
+  task automatic reset_with_clamped_in_flight();
+    int outside;
+    int clean;
+    int x;
+    int y;
+    memory_latency = 16;
+    set_enable(1);
+    for (int offset = 0; offset < 8; offset++) begin
+      outside = new_frame(16, 16, 820 + offset);
+      frames[outside].beta = 32'hFFFF_FFFF;
+      for (int index = 0; index < 256; index++) begin
+        tile_order_pixel(16, 16, index, x, y);
+        flow_override[index] = outside_flow(outside, x, y, $urandom_range(EDGE_KINDS - 1));
+      end
+      build_frame(outside, MODE_SMOOTH);
+      clean = new_frame(16, 16, 830 + offset);
+      frames[clean].beta = 32'hFFFF_FFFF;
+      for (int index = 0; index < 256; index++) begin
+        tile_order_pixel(16, 16, index, x, y);
+        flow_override[index] = inside_flow(clean, x, y);
+      end
+      build_frame(clean, MODE_SMOOTH);
+      if (frames[outside].clamped_count != 256 || frames[clean].clamped_count != 0) fail("reset frames are not as planned");
+
+      queue_frame(outside);
+      wait_started(outside);
+      program_frame(clean);
+      while (last_output_serial != outside || last_output_index < 12) @(posedge clk);
+      do begin
+        @(posedge clk);
+        #(DRIVE);
+      end while (last_output_cycle != cycle);
+      repeat (offset) @(posedge clk);
+      clk_reset(clean);
+      wait_quiet();
+    end
   endtask
 
   task automatic test_golden();
@@ -2071,7 +2343,7 @@
     pixel_t p;
     $readmemh("tests/cases/golden_config.hex", config_words);
     $readmemh("tests/cases/golden_flow.hex", flow_words);
-    $readmemh("tests/cases/golden_expect.hex", expect_words);
+    $readmemh("tests/cases/golden_a1_expect.hex", expect_words);
     $readmemh("tests/cases/golden_bursts.hex", burst_words);
 
     serial = new_frame(int'(config_words[0]), int'(config_words[1]), int'(config_words[7]));
@@ -2197,6 +2469,81 @@
     if (!fill_first_ar.exists(key)) fail($sformatf("%s: tile %s never requested", what, tile_name(key)));
   endtask
 
+  // Clears of REFILL_QUEUE_FULL while the miss on (0,0) waits for an entry. Once the bit reads 1, R slows to
+  // about one beat in thirty, so the first queued tile (0,2), whose slot ends the wait, arrives several hundred
+  // cycles later. The set holds in every cycle of the wait, so each clear meets a set in its own cycle. A read
+  // starts 0 to 3 lite_clk cycles after each clear and must return 1.
+  localparam int WAIT_CLEARS = 12;
+
+  bit wait_watch_done = 0;
+
+  task automatic clears_during_wait(longint first_key, longint deadline);
+    logic [31:0] data;
+    int          clears;
+    longint      first_clear;
+    wait_watch_done = 0;
+    clears = 0;
+    data = 0;
+    while (data[2] !== 1'b1 && cycle < deadline && !fill_last_beat.exists(first_key)) lite_read(STATUS, data);
+    if (data[2] !== 1'b1) begin
+      fail("long wait: REFILL_QUEUE_FULL never read 1 before tile (0,2) arrived");
+    end else begin
+      $display("long wait: REFILL_QUEUE_FULL read 1 at cycle %0d", cycle);
+      rvalid_gap_percent = 97;
+      for (int trial = 0; trial < WAIT_CLEARS && !fill_last_beat.exists(first_key); trial++) begin
+        fork
+          lite_write(STATUS, 32'h4);
+          begin
+            repeat (trial % 4) @(posedge lite_clk);
+            lite_read(STATUS, data);
+          end
+        join
+        if (fill_last_beat.exists(first_key) && fill_last_beat[first_key] <= lite_write_accepted) break;
+        if (clears == 0) first_clear = lite_write_accepted;
+        clears++;
+        if (data[2] !== 1'b1) begin
+          fail($sformatf("long wait: REFILL_QUEUE_FULL reads 0 from %0d lite_clk cycles after a clear during the wait", trial % 4));
+        end
+      end
+      rvalid_gap_percent = 0;
+      $display("long wait: %0d clears during the wait, taken from cycle %0d to %0d", clears, first_clear,
+               lite_write_accepted);
+      if (clears < WAIT_CLEARS) fail($sformatf("long wait: only %0d clears fell inside the wait", clears));
+    end
+    wait_watch_done = 1;
+  endtask
+
+  // After the wait a STATUS write clears REFILL_QUEUE_FULL only with wdata[2] and wstrb[0] both 1
+  task automatic queue_full_clear();
+    expect_status_bit(2, 1, "REFILL_QUEUE_FULL after the wait");
+    lite_write(STATUS, 32'hFFFF_FFFB);
+    expect_status_bit(2, 1, "REFILL_QUEUE_FULL after a write with wdata[2] = 0");
+    lite_write(STATUS, 32'h0000_0004, 4'b1110);
+    expect_status_bit(2, 1, "REFILL_QUEUE_FULL after a write without byte 0");
+    lite_write(STATUS, 32'h0000_0004);
+    expect_status_bit(2, 0, "REFILL_QUEUE_FULL after a write of 1");
+  endtask
+
+  // lite_rst_n leaves REFILL_QUEUE_FULL set and rst_n clears it. Each read is offered in the first lite_clk
+  // cycle after its reset, and one more during rst_n.
+  task automatic queue_full_resets();
+    logic [31:0] data;
+    lite_reset();
+    lite_read(STATUS, data, 1);
+    if (lite_aborted || data[2] !== 1'b1) fail($sformatf("STATUS reads %08h right after lite_rst_n, REFILL_QUEUE_FULL expected 1", data));
+    set_enable(1);
+    fork
+      clk_reset();
+      begin
+        repeat (6) @(posedge clk);
+        lite_read(STATUS, data);
+        if (lite_aborted || data !== 32'h0) fail($sformatf("STATUS reads %08h during rst_n", data));
+      end
+    join
+    lite_read(STATUS, data);
+    if (lite_aborted || data !== 32'h0) fail($sformatf("STATUS reads %08h right after rst_n", data));
+  endtask
+
   // One 64 x 32 frame in four steps. Pixels 0 to 15 load sixteen tiles, one miss each, so every slot is
   // valid and tile (0,0) is the least recently used. The output is then held while the source offers
   // 16 hits on tile (7,1), the sample that needs (0,0) again, and twelve samples with a new tile each
@@ -2205,7 +2552,7 @@
   // output runs again, the sample that needs (0,0) misses with all prefetches still queued, since the
   // memory latency keeps the first of them out for longer than the 16 hits take. Four more samples
   // with new tiles are offered at that point, so a lookahead request exists while the miss waits.
-  task automatic full_queue_frame(int data_id, int reserve, bit restore_reserve);
+  task automatic full_queue_frame(int data_id, int reserve, bit restore_reserve, bit long_wait = 0);
     int     serial;
     int     prefetched;
     int     first_start;
@@ -2257,6 +2604,11 @@
     tready_force_low = 0;
 
     // the miss on (0,0), then a lookahead request while it waits
+    if (long_wait) begin
+      fork
+        clears_during_wait(first_key, deadline);
+      join_none
+    end
     while (!output_cycle.exists(sample - 5) && cycle < deadline) @(posedge clk);
     source_stop_index = QUEUE_SAMPLE + 17;
     while (fill_start_key.size() < first_start + prefetched + 1 && cycle < deadline) @(posedge clk);
@@ -2313,9 +2665,12 @@
       end
     end
 
-    // STATUS[2] is reserved in A0
+    // Only at reserve 0 does the miss on (0,0) find all eight entries taken
+    while (long_wait && !wait_watch_done) @(posedge clk);
     lite_read(STATUS, data);
-    if (data[2] !== 1'b0) fail($sformatf("STATUS reads %08h: bit 2 is reserved in A0", data));
+    if (data[2] !== (reserve == 0)) begin
+      fail($sformatf("reserve %0d: STATUS reads %08h, REFILL_QUEUE_FULL expected %0d", reserve, data, reserve == 0));
+    end
 
     if (internal_cover) begin
       $display("reserve %0d: refill_queue_full %0d cycles, demand_miss_waiting %0d times", reserve,
@@ -2441,6 +2796,13 @@
     freeze_watch = 1;
     full_queue_frame(1201, 4, 0);
     full_queue_frame(1202, 0, 1);
+    queue_full_resets();
+
+    // R slows down in this frame, which the freeze bound does not allow for
+    freeze_watch = 0;
+    full_queue_frame(1208, 0, 1, 1);
+    queue_full_clear();
+    freeze_watch = 1;
     full_queue_frame(1203, 4, 0);
     full_queue_frame(1204, 7, 0);
     full_queue_frame(1205, 2, 0);
--- a/tb/fwu_tb_pkg.sv
+++ b/tb/fwu_tb_pkg.sv
@@ -41,6 +41,7 @@
     logic [511:0] data;
     logic [7:0]   confidence;
     bit           occluded;
+    bit           compared;
     bit           clamped;
     logic [3:0]   needed;
     logic [63:0]  tiles;
@@ -282,7 +283,10 @@
     forward_backward = sx * sx + sy * sy;
     magnitudes = fx * fx + fy * fy + bx * bx + by * by;
     threshold = ((longint'({48'b0, f.alpha}) * magnitudes) >>> 16) + longint'({32'b0, f.beta});
-    p.occluded = forward_backward > threshold;
+    p.compared = forward_backward > threshold;
+
+    // Revision A1 also occludes an out-of-frame sample
+    p.occluded = p.compared | p.clamped;
 
     // confidence of the nearest pixel
     nearest = (ay >= 32 ? 2 : 0) + (ax >= 32 ? 1 : 0);
