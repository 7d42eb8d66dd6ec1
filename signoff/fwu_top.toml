include = ["signoff/fwu_top.limits.toml", "signoff/fwu_top.sources.toml"]
design = "design.json"

[files]
synth = "build/fwu_top/1_synth.v"
odb = "build/fwu_top/6_final.odb"
gds = "build/fwu_top/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/fwu_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fwu_top_shift.sdc"]

# Flow queue, and the partitions' SRAMs
[[macro]]
name = "fakeram7_256x32"
model = ["models/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.sv"]

# Hardened partitions
[[macro]]
name = "fwu_warp_slice"
lef = "build/fwu_warp_slice/6_abstract/fwu_warp_slice.lef"
gds = "build/fwu_warp_slice/6_final.gds"
lib = { slow = "build/fwu_warp_slice/6_abstract/fwu_warp_slice_ss.lib", typical = "build/fwu_warp_slice/6_abstract/fwu_warp_slice_tt.lib", fast = "build/fwu_warp_slice/6_abstract/fwu_warp_slice_ff.lib" }

[[macro]]
name = "fwu_consistency"
lef = "build/fwu_consistency/6_abstract/fwu_consistency.lef"
gds = "build/fwu_consistency/6_final.gds"
lib = { slow = "build/fwu_consistency/6_abstract/fwu_consistency_ss.lib", typical = "build/fwu_consistency/6_abstract/fwu_consistency_tt.lib", fast = "build/fwu_consistency/6_abstract/fwu_consistency_ff.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "synthesis swaps in scan flops with their scan inputs tied low, and the chains are stitched after placement"

