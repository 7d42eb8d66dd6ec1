# Chivilcoy-FWU top level: limits of the specification
kind = "block"
kit = "asap7"
cells = 20000                              # twice the top's own estimate of 10,000
related_clocks = [["clk", "lite_clk"]]     # lite_clk is divided from clk outside the block, rising edges aligned

[limits]
ir_drop_pct = 2.0                          # the top's share of 3% per rail; a partition keeps 1%

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw = { fakeram7_256x32 = 2.0 }

[[timing.clock]]
name = ["lite_clk"]
modes = ["func"]
period_ns = 1.886
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.943
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.port]]
name = ["s_axis_flow_*"]
modes = ["func"]
input_ns = [0.0, 0.360]
output_ns = [0.0, 0.360]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 8

[[timing.port]]
name = ["m_axis_warp_*"]
modes = ["func"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 8

[[timing.port]]
name = ["m_axi_refill_*"]
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 8

[[timing.port]]
name = ["s_axil_*"]
modes = ["func"]
input_ns = [0.0, 0.940]
output_ns = [0.0, 0.940]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 8

[[timing.port]]
name = ["*"]
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 8

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 8

[[goal]]
figure = "bench_hit_cycles_per_pixel"      # 16/LANES, with LANES = 4 set after the first synthesis
max = 4.0

[[goal]]
figure = "bench_hit_latency_cycles"        # flow beat accepted to warped pixel
max = 24

[[goal]]
figure = "die_area_um2"                    # 355 x 222 um: the row of partitions at the starting utilization and the spine, at 1.6:1
max = 78810

[[goal]]
figure = "die_aspect_ratio"                # a rectangle of about 1.6:1, taken as within 5%
value = "die_width_um / die_height_um"
min = 1.52
max = 1.68
