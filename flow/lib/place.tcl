# Placement, after the level's own settings: place_density, scan_chains, spare_anchors, and optionally a
# place_port_buffers procedure that moves port buffers after buffering

source [file join [file dirname [info script]] spares.tcl]
source [file join [file dirname [info script]] scan.tcl]

set clock_net [[port clk] getNet]
set scan_enable_net [[port scan_en] getNet]

# Global placement
# Placement and timing repair leave out the paths from scan_en. Its budget belongs to shift, and within the
# functional budget no tree reaches the SE pins in time, so repair would spend itself there. Slew repair still
# builds its tree, and the reports below take the full constraints.
set_false_path -from [get_ports scan_en]
global_placement -timing_driven -routability_driven -density $place_density
estimate_parasitics -placement
report_worst_slack -max -digits 1 > $build/reports/3_global_place.rpt

# Spares and scan
# Aim a tenth above 2%, because repair adds cells after the spares
insert_spare_groups 0.022 25.0 $clock_net $scan_enable_net
insert_spare_groups_at $spare_anchors $clock_net $scan_enable_net
set chains [stitch_scan_chains $scan_chains 500]

# Port buffers
# Each switching port gets a buffer of its own, after stitching, so that the scan ports get one too. The
# spares and the chains were drawn in the database, so the parasitics are estimated again first.
estimate_parasitics -placement
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_R
if {[llength [info procs place_port_buffers]]} {
  place_port_buffers
}

# Repair
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin 10 -repair_tns 100

# Detailed placement
# Without optimize_mirroring: from one floorplan database at a fixed thread count it mirrored 5,322 to 5,325 of
# the slice's cells in five runs, so that the slice built from a clean checkout missed setup by 4.0 ps where
# the recorded one met it (runs/release_1_0.rst). It shortened the wires by 0.7%.
detailed_placement
check_placement -verbose
unset_path_exceptions -from [get_ports scan_en]

# Supplies of the cells that repair added
global_connect

save_stage 3_place

# Reports
estimate_parasitics -placement
set report $build/reports/3_place
report_checks -path_delay max -scenes ss -group_path_count 5 -fields {slew capacitance fanout} -digits 1 > $report.setup.rpt
report_checks -path_delay max -scenes ss -group_path_count 200 -format end -digits 1 > $report.setup_ends.rpt
report_checks -path_delay min -scenes ff -group_path_count 5 -digits 1 > $report.hold.rpt
report_design_area > $report.area.rpt

set metrics [dict create \
  setup_wns_ps [format %.1f [sta::worst_slack -max -scene ss]] \
  setup_tns_ps [format %.1f [sta::total_negative_slack -max -scene ss]] \
  hold_wns_ff_ps [format %.1f [sta::worst_slack -min -scene ff]] \
  cell_area_um2 [format %.1f [standard_cell_area]] \
  slvt_share_pct [format %.1f [slvt_share]] \
  core_utilization_pct [format %.1f [expr {100 * [standard_cell_area] / [free_core_area]}]]]
set metrics [dict merge $metrics [report_spares]]
foreach anchor $spare_anchors {
  foreach inst [get_cells -quiet $anchor] {
    dict set metrics spare_or2_distance_um [format %.2f [spare_or_distance [get_full_name $inst]]]
  }
}
foreach chain $chains {
  lassign $chain clock bit length
  dict set metrics scan_chain_$bit "$clock $length"
}

# Functional paths alone
set_false_path -from [get_ports scan_en]
report_checks -path_delay max -scenes ss -group_path_count 5 -fields {slew capacitance fanout} -digits 1 > $report.setup_func.rpt
report_checks -path_delay max -scenes ss -group_path_count 300 -format end -digits 1 > $report.setup_func_ends.rpt
dict set metrics setup_wns_func_ps [format %.1f [sta::worst_slack -max -scene ss]]
dict set metrics setup_tns_func_ps [format %.1f [sta::total_negative_slack -max -scene ss]]
unset_path_exceptions -from [get_ports scan_en]

# Congestion at global routing, which is not kept
tee -variable route_log -quiet {global_route -allow_congestion -verbose}
if {[regexp {\nTotal\s+\d+\s+\d+\s+[\d.]+%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)} $route_log -> horizontal vertical overflow]} {
  dict set metrics route_overflow $overflow
} else {
  dict set metrics route_overflow unknown
}

set file [open $report.metrics w]
dict for {key value} $metrics {
  puts $file "$key $value"
  puts "$key $value"
}
close $file
