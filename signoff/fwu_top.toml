include = ["signoff/fwu_top.limits.toml", "$sources"]
design = "design.json"

# The layout checks judge the final database. A run with -D stage=5_1_grt reads the global-route database
# instead, for the drop of a placement that is not routed yet. The supply sources stand at the assumed NPU
# bumps; make ir-margin gives another file, with the bumps shifted, for the drop off that alignment.
[vars]
stage = "6_final"
sources = "signoff/fwu_top.sources.toml"

[files]
synth = "build/fwu_top/1_synth.v"
odb = "build/fwu_top/$stage.odb"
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


# Outputs that the interface specification fixes (section Ports): every burst is 32-byte beats (arsize 3'd5),
# INCR (arburst 2'b01), at most 16 beats (arlen 0, 1 or 15, so bits [7:4] are 0) and starts on a 32-byte boundary
# (araddr[4:0] = 0); the register port always answers OKAY.
[[allow]]
what = "constant_output"
names = ["m_axi_refill_arsize[0]", "m_axi_refill_arsize[1]", "m_axi_refill_arsize[2]",
         "m_axi_refill_arburst[0]", "m_axi_refill_arburst[1]",
         "m_axi_refill_arlen[4]", "m_axi_refill_arlen[5]", "m_axi_refill_arlen[6]", "m_axi_refill_arlen[7]",
         "m_axi_refill_araddr[0]", "m_axi_refill_araddr[1]", "m_axi_refill_araddr[2]", "m_axi_refill_araddr[3]",
         "m_axi_refill_araddr[4]",
         "s_axil_bresp[0]", "s_axil_bresp[1]", "s_axil_rresp[0]", "s_axil_rresp[1]"]
reason = "fixed by the interface specification: 32-byte INCR bursts of at most 16 beats on 32-byte boundaries, and OKAY responses"

# The register port takes word addresses; the interface specification ignores bits [1:0].
[[allow]]
what = "unread_input"
names = ["s_axil_araddr[0]", "s_axil_araddr[1]", "s_axil_awaddr[0]", "s_axil_awaddr[1]"]
reason = "register addresses are word addresses, and the interface specification ignores bits [1:0]"
