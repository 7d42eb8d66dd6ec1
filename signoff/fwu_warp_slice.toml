include = "signoff/fwu_warp_slice.limits.toml"
design = "designs/fwu_warp_slice.json"

[files]
synth = "build/fwu_warp_slice/1_synth.v"
odb = "build/fwu_warp_slice/6_final.odb"
gds = "build/fwu_warp_slice/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/fwu_warp_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fwu_warp_slice_shift.sdc"]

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

# Bank SRAMs
[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.sv"]

# The flow queue and the consistency unit, which the top's bench also runs
[[macro]]
name = "fakeram7_256x32"
model = ["models/fakeram7_256x32.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "synthesis swaps in scan flops with their scan inputs tied low, and the chains are stitched after placement"
