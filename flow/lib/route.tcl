# Detailed routing of a partition
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] layout.tcl]
set ::clock_tree_built 1
open_stage 5_1_grt
set_routing_layers -signal M2-M6 -clock M4-M6

# Antennas
# The kit's technology LEF has no antenna rules, so this normally finds nothing.
if {[check_antennas -report_file $build/reports/5_1_antennas.rpt]} {
  repair_antennas -iterations 5 -ratio_margin 20
  check_placement -verbose
}

# Detailed route
# A level's route script may set route_end_iter to stop the router after that many passes, markers or not, for
# a first pass on time; FLOW_ROUTE_END_ITER overrides it for a trial. The marker report is written after every
# pass (5_route_drc.rpt-<pass>), so a long run shows where its markers are before it ends.
set route_args [list -drc_report_iter_step 1]
if {[info exists ::env(FLOW_ROUTE_END_ITER)]} {
  set route_end_iter $::env(FLOW_ROUTE_END_ITER)
}
if {[info exists route_end_iter]} {
  lappend route_args -droute_end_iter $route_end_iter
}
detailed_route -output_drc $build/reports/5_route_drc.rpt -output_maze $build/reports/5_route_maze.log -verbose 1 \
  {*}$route_args
if {[check_antennas -report_file $build/reports/5_route_antennas.rpt]} {
  repair_antennas -iterations 5 -ratio_margin 20
  detailed_route -output_drc $build/reports/5_route_drc.rpt -verbose 1
}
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
