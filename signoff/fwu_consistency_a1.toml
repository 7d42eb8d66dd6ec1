include = "signoff/fwu_consistency.limits.toml"
name = "fwu_consistency-a1"
design = "build/a1/src/designs/fwu_consistency.json"

[files]
synth = "build/a1/fwu_consistency/1_synth.v"
odb = "build/a1/fwu_consistency/6_final.odb"
gds = "build/a1/fwu_consistency/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/fwu_consistency_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fwu_consistency_shift.sdc"]

# Port budgets of the partition
# stall_q of the top reaches the partition 274 ps after the mean clock arrival, which leaves 65% of the period
# to the clock pins of the stall-driven gates. Every other port meets a register of the top across the spine,
# and the top's side takes 60% of the period.
# The top holds every input at least 40 ps past the mean register clock, so the hold cells sit in its spine.
[[timing.port]]
name = ["stall"]
modes = ["func"]
input_ns = [0.04, 0.274]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 8

[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.04, 0.566]
output_ns = [0.0, 0.566]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 8

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.4, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 8

# Backward-flow and confidence SRAMs
[[macro]]
name = "fakeram7_256x32"
model = ["models/fakeram7_256x32.sv"]

# The slices, which the top's bench also runs
[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "synthesis swaps in scan flops with their scan inputs tied low, and the chains are stitched after placement"

# A1 is a metal-only change of the routed A0 unit
[frozen]
start = "build/fwu_consistency/6_final.odb"
keep = ["placement", "base_layers", "clock_tree", "ports", "pins", "outline"]
reason = "A1 takes spare cells of the A0 layout and changes only metal: no cell is added or moved, and the clock tree stays as built"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_moved"
max = 0
