# Global routing of a partition, with repair on its parasitics
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] layout.tcl]
set ::clock_tree_built 1
open_stage 4_cts

# Layers
# Partitions keep M7 and above for the top, so signals stop at M6, where the supply pins are.
set_routing_layers -signal M2-M6 -clock M4-M6
if {![info exists route_adjustment]} {
  set route_adjustment 0.25
}
set_global_routing_layer_adjustment M2-M6 $route_adjustment
if {[info exists route_layer_adjustments]} {
  dict for {layer adjustment} $route_layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
}
if {[info exists route_region_adjustments]} {
  foreach {layer region adjustment} $route_region_adjustments {
    set_global_routing_region_adjustment $region -layer $layer -adjustment $adjustment
  }
}
set congestion $build/reports/5_congestion.rpt

# Global route
pin_access
global_route -congestion_report_file $congestion -verbose

# Repair on global-route parasitics
set_false_path -setup -from [get_ports scan_en]
estimate_parasitics -global_routing
repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $congestion

estimate_parasitics -global_routing
repair_timing -setup -setup_margin 5 -repair_tns 100
repair_hold 6

# Hold cells at the ports can end up driving the long wire to their register, at over 300 ps of slew, and
# the incremental route can detour such wires through the crowded rows under the pins. Slew and setup are
# therefore repaired on the new routes up to three times, keeping every buffer unless the level lets these
# rounds remove them (route_remove_buffers).
set keep_buffers [expr {[info exists route_remove_buffers] && $route_remove_buffers ? {} : {-skip_buffer_removal}}]
for {set round 0} {$round < 3} {incr round} {
  repair_design
  repair_timing -setup -setup_margin 5 -repair_tns 100 {*}$keep_buffers
  global_route -start_incremental
  detailed_placement
  tee -variable route_log -quiet {global_route -end_incremental -congestion_report_file $congestion -verbose}
  estimate_parasitics -global_routing
  if {[sta::worst_slack -max -scene ss] >= 0} break
}
unset_path_exceptions -setup -from [get_ports scan_en]
global_connect
check_placement -verbose

estimate_parasitics -global_routing
set overflow [route_overflow $route_log]
set metrics [stage_reports 5_1_grt [dict create route_overflow $overflow]]

# Detailed routing starts only from a clean global route that nearly meets setup. Otherwise the database is
# kept under another name for inspection and the stage fails, because the detailed router does not converge
# on congestion, and slack only gets worse after it.
set least_slack [expr {[info exists ::env(FLOW_ROUTE_MIN_SLACK)] ? $::env(FLOW_ROUTE_MIN_SLACK) : -20}]
if {$overflow ne "0" || [dict get $metrics setup_wns_func_ps] < $least_slack} {
  write_db $build/5_1_grt_rejected.odb
  error "global route not ready for detailed routing: overflow $overflow, func WNS [dict get $metrics setup_wns_func_ps] ps"
}
save_stage 5_1_grt
