# Chivilcoy-FWU top global routing, with repair on its parasitics
#
# It opens the tree stage's database as the lite_clk chain trim left it (global_route_clock.tcl).
source [file join [file dirname [info script]] .. lib setup.tcl]
source [file join [file dirname [info script]] .. lib layout.tcl]
set ::clock_tree_built 1
open_stage 4_cts_lite
keepout_box
source [file join [file dirname [info script]] global_route_lib.tcl]

# Global route
pin_access
global_route -congestion_report_file $congestion -verbose

# Repair on global-route parasitics
# Slew is repaired to 40% below the limit. With a quarter, detailed routing still took six buffers of T7 from
# under 250 ps to up to 373.8 ps at SS (place6947, a BUFx2 driving 175 um to u_consistency/refill_beat[1], whose
# estimate of 37.8 fF came out about half as large again in the route); the first pass, with none, had 101 buffers
# up to 408 ps.
set slew_margin 40
set_false_path -setup -from [get_ports scan_en]
estimate_parasitics -global_routing
repair_design -slew_margin $slew_margin

# Setup margin at the partitions' inputs
# A partition's timing view checks setup at its inputs without the derates that flat timing applies inside
# it. On T7 the top alone met setup, while the flat paths from u_tile_cache.stall_q to the slices' SRAM
# address pins missed by 57.8 ps (build/timing). Setup repair here sees the partitions' clock pins with 30 ps
# more uncertainty, taken off again before the reports and the gate below.
set_clock_uncertainty -setup 60 $partition_clocks
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $congestion

estimate_parasitics -global_routing
repair_timing -setup -setup_margin 5 -repair_tns 100

repair_hold_with_margins

# Slew and setup are repaired on the new routes of the hold cells, up to three times, keeping every buffer.
# Hold is repaired once more in a session of its own (global_route_hold.tcl).
for {set round 0} {$round < 3} {incr round} {
  repair_design -slew_margin $slew_margin
  repair_timing -setup -setup_margin 5 -repair_tns 100 -skip_buffer_removal
  global_route -start_incremental
  detailed_placement
  tee -variable route_log -quiet {global_route -end_incremental -congestion_report_file $congestion -verbose}
  estimate_parasitics -global_routing
  if {[sta::worst_slack -max -scene ss] >= 0} break
}
unset_path_exceptions -setup -from [get_ports scan_en]
unset_clock_uncertainty -setup $partition_clocks
global_route_end $route_log
