# Chivilcoy-FWU top global routing, with repair on its parasitics
source [file join [file dirname [info script]] .. lib setup.tcl]
source [file join [file dirname [info script]] .. lib layout.tcl]
set ::clock_tree_built 1
open_stage 4_cts
keepout_box

# Layers
# Signals run up to M7, under the M8/M9 mesh, and the clock stays on M4 to M7, against which the tree was sized.
set_routing_layers -signal M2-M7 -clock M4-M7
# A fifth of each layer is held back for the detailed router. With a quarter, the first global route fitted
# at 20% use, but the incremental route after repair overflowed by one track in three gcells of the refill
# logic near (212, 197), where the tool asked for 22%.
if {![info exists route_adjustment]} {
  set route_adjustment 0.20
}
set_global_routing_layer_adjustment M2-M7 $route_adjustment
set congestion $build/reports/5_congestion.rpt

# Global route
pin_access
global_route -congestion_report_file $congestion -verbose

# Repair on global-route parasitics
# Slew is repaired to a quarter below the limit, because detailed routing took 101 placement buffers of the
# first pass from under 320 ps to up to 408 ps at SS.
set_false_path -setup -from [get_ports scan_en]
estimate_parasitics -global_routing
repair_design -slew_margin 25
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $congestion

estimate_parasitics -global_routing
repair_timing -setup -setup_margin 5 -repair_tns 100

# Hold margins
# Hold is repaired to 6 ps, and to 12 ps at the partitions' inputs, which lost up to 11 ps between global
# routing and the extracted routes (the consistency unit's sample inputs). A margin of 12 ps everywhere had put
# delay cells on the refill port's inputs, which then missed setup. The paths between the clocks keep their
# 60 ps and 16 ps more, since the flat run of the routed top found 14.6 ps less than global routing did.
set partition_clocks [get_pins -of_objects [get_cells [lmap inst [macro_instances fwu_*] {$inst getName}]] -filter "lib_pin_name == clk"]
set_clock_uncertainty -hold 14 $partition_clocks
repair_hold_across 6 {clk lite_clk lite_clk clk} 84
unset_clock_uncertainty -hold $partition_clocks

# Slew and setup are repaired on the new routes of the hold cells, up to three times, keeping every buffer.
for {set round 0} {$round < 3} {incr round} {
  repair_design -slew_margin 25
  repair_timing -setup -setup_margin 5 -repair_tns 100 -skip_buffer_removal
  global_route -start_incremental
  detailed_placement
  tee -variable route_log -quiet {global_route -end_incremental -congestion_report_file $congestion -verbose}
  estimate_parasitics -global_routing
  if {[sta::worst_slack -max -scene ss] >= 0} break
}
unset_path_exceptions -setup -from [get_ports scan_en]
global_connect
check_placement -verbose

# Reports
estimate_parasitics -global_routing
set overflow [route_overflow $route_log]
set figures [dict create route_overflow $overflow]
foreach {from to} {clk lite_clk lite_clk clk} {
  set path [lindex [find_timing_paths -path_delay min -from [get_clocks $from] -to [get_clocks $to] -scenes ff] 0]
  dict set figures hold_${from}_to_${to}_ff_ps [format %.1f [get_property $path slack]]
}
set metrics [stage_reports 5_1_grt $figures]

# Gate to detailed routing
# Detailed routing starts only from a clean global route that nearly meets setup. Otherwise the database is
# kept under another name for inspection and the stage fails.
# The top allows 40 ps for the first full pass: its worst paths, from m_axi_refill_rvalid to the refill port's
# registers and clock gates, stood at -15.6 ps at global routing and -34.7 ps routed and extracted, and they
# are open in the pending list. The partitions keep 20 ps.
set least_slack [expr {[info exists ::env(FLOW_ROUTE_MIN_SLACK)] ? $::env(FLOW_ROUTE_MIN_SLACK) : -40}]
if {$overflow ne "0" || [dict get $metrics setup_wns_func_ps] < $least_slack} {
  write_db $build/5_1_grt_rejected.odb
  error "global route not ready for detailed routing: overflow $overflow, func WNS [dict get $metrics setup_wns_func_ps] ps"
}
save_stage 5_1_grt
