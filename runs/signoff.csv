name,figure,value
fwu_consistency,bench_cycles,19351
fwu_consistency,bench_hit_cycles_per_pixel,4
fwu_consistency,bench_hit_latency_cycles,23
fwu_consistency,bench_refill_cycles,195
fwu_consistency,cell_area_um2,3387.71
fwu_consistency,core_area_um2,7482.94
fwu_consistency,die_area_um2,7684.37
fwu_consistency,excepted_endpoints,0
fwu_consistency,exceptions,2
fwu_consistency,hold_slack_ns,0.005812
fwu_consistency,period_ns,0.943
fwu_consistency,power_mw,30.0647
fwu_consistency,setup_slack_ns,0.029742
fwu_consistency,synth_cells,22758
fwu_consistency,timed_endpoints,9000
fwu_consistency,wire_length_um,111788
fwu_consistency-a1,bench_cycles,19351
fwu_consistency-a1,bench_hit_cycles_per_pixel,4
fwu_consistency-a1,bench_hit_latency_cycles,23
fwu_consistency-a1,bench_refill_cycles,195
fwu_consistency-a1,cell_area_um2,3387.71
fwu_consistency-a1,core_area_um2,7482.94
fwu_consistency-a1,die_area_um2,7684.37
fwu_consistency-a1,excepted_endpoints,0
fwu_consistency-a1,exceptions,2
fwu_consistency-a1,hold_slack_ns,0.005865
fwu_consistency-a1,period_ns,0.943
fwu_consistency-a1,power_mw,30.0654
fwu_consistency-a1,setup_slack_ns,0.029852
fwu_consistency-a1,synth_cells,22708
fwu_consistency-a1,timed_endpoints,9002
fwu_consistency-a1,wire_length_um,111825
fwu_top,bench_cycles,19351
fwu_top,bench_hit_cycles_per_pixel,4
fwu_top,bench_hit_latency_cycles,23
fwu_top,bench_refill_cycles,195
fwu_top,cell_area_um2,4662.74
fwu_top,core_area_um2,77023.7
fwu_top,die_area_um2,77640.5
fwu_top,die_aspect_ratio,1.58779
fwu_top,excepted_endpoints,0
fwu_top,exceptions,2
fwu_top,hold_slack_ns,0.004016
fwu_top,period_ns,0.943
fwu_top,power_mw,210.117
fwu_top,setup_slack_ns,0.006214
fwu_top,synth_cells,19704
fwu_top,timed_endpoints,30044
fwu_top,wire_length_um,476845
fwu_top-a1,bench_cycles,19351
fwu_top-a1,bench_hit_cycles_per_pixel,4
fwu_top-a1,bench_hit_latency_cycles,23
fwu_top-a1,bench_refill_cycles,195
fwu_top-a1,cell_area_um2,4681.49
fwu_top-a1,core_area_um2,77023.7
fwu_top-a1,die_area_um2,77640.5
fwu_top-a1,die_aspect_ratio,1.58779
fwu_top-a1,excepted_endpoints,0
fwu_top-a1,exceptions,2
fwu_top-a1,hold_slack_ns,0.004165
fwu_top-a1,period_ns,0.943
fwu_top-a1,power_mw,210.108
fwu_top-a1,setup_slack_ns,0.004853
fwu_top-a1,synth_cells,19671
fwu_top-a1,timed_endpoints,30046
fwu_top-a1,wire_length_um,478303
fwu_warp_slice,bench_cycles,19351
fwu_warp_slice,bench_hit_cycles_per_pixel,4
fwu_warp_slice,bench_hit_latency_cycles,23
fwu_warp_slice,bench_refill_cycles,195
fwu_warp_slice,cell_area_um2,2827.65
fwu_warp_slice,core_area_um2,10218.8
fwu_warp_slice,die_area_um2,10467.2
fwu_warp_slice,excepted_endpoints,0
fwu_warp_slice,exceptions,2
fwu_warp_slice,hold_slack_ns,0.002019
fwu_warp_slice,period_ns,0.943
fwu_warp_slice,power_mw,41.5313
fwu_warp_slice,setup_slack_ns,0.005061
fwu_warp_slice,synth_cells,18944
fwu_warp_slice,timed_endpoints,9722
fwu_warp_slice,wire_length_um,197862
