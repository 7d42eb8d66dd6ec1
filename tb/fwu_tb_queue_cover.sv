`timescale 1ns/1ps
// Count of the cache controller's refill-queue flags, for local runs only (it reaches inside the design)
module fwu_tb_queue_cover
  import fwu_tb_pkg::*;
(
  input logic clk,
  input logic refill_queue_full,
  input logic demand_miss_waiting
);

  bit waiting_before = 0;

  initial internal_cover = 1;

  always @(negedge clk) begin
    if (refill_queue_full === 1'b1) queue_full_cycles++;
    if (demand_miss_waiting === 1'b1) begin
      demand_wait_cycles++;
      if (!waiting_before) demand_wait_events++;
    end
    waiting_before = demand_miss_waiting === 1'b1;
  end

endmodule

bind fwu_tile_cache fwu_tb_queue_cover queue_cover (
  .clk                 (clk),
  .refill_queue_full   (refill_queue_full),
  .demand_miss_waiting (demand_miss_waiting)
);
