# Chivilcoy-FWU top detailed routing
source [file join [file dirname [info script]] .. lib setup.tcl]
source [file join [file dirname [info script]] .. lib layout.tcl]
set ::clock_tree_built 1
open_stage 5_1_grt
keepout_box
set_routing_layers -signal M2-M7 -clock M4-M7

# Antennas
# The kit's technology LEF has no antenna rules, so this normally finds nothing.
if {[check_antennas -report_file $build/reports/5_1_antennas.rpt]} {
  repair_antennas -iterations 5 -ratio_margin 20
  check_placement -verbose
}

# Detailed route
# The marker report is written after every pass (5_route_drc.rpt-<pass>). The router stops after 10 passes for
# the first full pass: pass 0 alone took 15 minutes at 8 threads and left 10,154 markers, so the markers left
# after pass 10 are listed in the pending file. FLOW_ROUTE_END_ITER overrides the count for a trial.
set route_end_iter [expr {[info exists ::env(FLOW_ROUTE_END_ITER)] ? $::env(FLOW_ROUTE_END_ITER) : 10}]
set route_args [list -drc_report_iter_step 1 -droute_end_iter $route_end_iter]
detailed_route -output_drc $build/reports/5_route_drc.rpt -output_maze $build/reports/5_route_maze.log -verbose 1 \
  {*}$route_args
if {[check_antennas -report_file $build/reports/5_route_antennas.rpt]} {
  repair_antennas -iterations 5 -ratio_margin 20
  detailed_route -output_drc $build/reports/5_route_drc.rpt -verbose 1
}
keepout_box
save_stage 5_route

# Reports
estimate_parasitics -global_routing
set violations 0
if {[file exists $build/reports/5_route_drc.rpt]} {
  set file [open $build/reports/5_route_drc.rpt]
  set violations [regexp -all -line {^violation type:} [read $file]]
  close $file
}
stage_reports 5_route [dict create router_violations $violations]
