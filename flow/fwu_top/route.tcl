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
detailed_route -output_drc $build/reports/5_route_drc.rpt -output_maze $build/reports/5_route_maze.log -verbose 1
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
