# Chivilcoy-FWU top global routing, first session: the lite_clk chain trimmed on global routes
#
# The chain at the root of the lite_clk tree gains or loses stages until the worst lite_clk pair comes nearest
# zero on the global routes (lite_clock.tcl). The database is then saved for the session that routes again and
# repairs (global_route.tcl), which so sees the new clock from its start. In one session, repair_design stopped
# with EST-0104 (inconsistent parasitics state) after the new stage was created in the database, whether the
# stage was then routed incrementally or the whole design routed again.
source [file join [file dirname [info script]] .. lib setup.tcl]
source [file join [file dirname [info script]] .. lib layout.tcl]
set ::clock_tree_built 1
open_stage 4_cts
keepout_box
source [file join [file dirname [info script]] global_route_lib.tcl]

pin_access
global_route -congestion_report_file $congestion -verbose
estimate_parasitics -global_routing
if {[trim_lite_chain 3]} {
  detailed_placement
  check_placement -verbose
  global_connect
}
save_stage 4_cts_lite
