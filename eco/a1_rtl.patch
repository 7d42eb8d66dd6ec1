--- a/rtl/fwu_consistency.sv
+++ b/rtl/fwu_consistency.sv
@@ -49,6 +49,7 @@
   logic [8:0]   alpha_negative;
   logic [31:0]  beta;
   logic [16:8]  clamp_flag;
+  logic         oof_held;
 
   logic         read_now;
   logic         flow_write;
@@ -153,6 +154,15 @@
     end
   end
 
+  // Out-of-frame flag at S18
+  // It sits on a spare flop, which runs on the free clock and holds while stall is high, so it has no
+  // reset of its own. The top holds stall low during the unit's reset, which clears it.
+  always_ff @(posedge clk) begin
+    if (!stall) begin
+      oof_held <= oof_strobe;
+    end
+  end
+
   // Refill staging
   fwu_unit_refill u_refill (
     .clk             (clk),
@@ -305,6 +315,7 @@
     .sum_y             (sum_y),
     .base              (threshold_base),
     .confidence        (s12_confidence),
+    .out_of_frame      (oof_held),
     .result_occluded   (result_occluded),
     .result_confidence (result_confidence)
   );
--- a/rtl/fwu_occlusion_compare.sv
+++ b/rtl/fwu_occlusion_compare.sv
@@ -13,6 +13,7 @@
   input  logic [16:0] sum_y,
   input  logic [48:0] base,
   input  logic [7:0]  confidence,
+  input  logic        out_of_frame,
   output logic        result_occluded,
   output logic [7:0]  result_confidence
 );
@@ -192,7 +193,7 @@
   end
 
   // Result
-  assign occluded = high_greater | (high_equal & low_greater);
+  assign occluded = high_greater | (high_equal & low_greater) | out_of_frame;
 
   always_ff @(posedge pipe_clk) begin
     result_occluded <= occluded;
--- a/rtl/fwu_regs.sv
+++ b/rtl/fwu_regs.sv
@@ -44,6 +44,7 @@
   input  logic         count_first,
   input  logic         count_last,
   input  logic         read_error,
+  input  logic         demand_miss_waiting,
   input  logic         tile_refilled,
   input  logic         frame_done,
   input  logic         pipeline_empty,
@@ -109,6 +110,7 @@
   logic                clear_now;
   logic                read_error_q;
   logic                frame_done_q;
+  logic                queue_full_q;
   logic                oof_count_event;
   logic                oof_restart;
   logic                oof_close;
@@ -255,7 +257,7 @@
   end
 
   assign register_value[9:0] = config_value[9:0];
-  assign register_value[10] = {28'd0, !pipeline_empty | output_busy, 1'b0, frame_done_q, read_error_q};
+  assign register_value[10] = {28'd0, !pipeline_empty | output_busy, queue_full_q, frame_done_q, read_error_q};
   assign register_value[11] = {10'd0, oof_count};
   assign register_value[12] = {10'd0, oof_last};
   assign register_value[13] = refill_count;
@@ -293,10 +295,12 @@
       clear_seen_q <= 1'b0;
       read_error_q <= 1'b0;
       frame_done_q <= 1'b0;
+      queue_full_q <= 1'b0;
     end else begin
       clear_seen_q <= status_clear;
       read_error_q <= read_error | (read_error_q & !(clear_now & write_data_q[0]));
       frame_done_q <= frame_done | (frame_done_q & !(clear_now & write_data_q[1]));
+      queue_full_q <= demand_miss_waiting | (queue_full_q & !(clear_now & write_data_q[2]));
     end
   end
 
--- a/rtl/fwu_top.sv
+++ b/rtl/fwu_top.sv
@@ -511,6 +511,7 @@
     .count_first          (count_first),
     .count_last           (count_last),
     .read_error           (read_error),
+    .demand_miss_waiting  (demand_miss_waiting),
     .tile_refilled        (tile_refilled),
     .frame_done           (frame_done),
     .pipeline_empty       (pipeline_empty),
