# Fill, final database and DEF of a routed partition
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] layout.tcl]
set ::clock_tree_built 1
open_stage 5_2_eco

# Fill
# Plain fillers only, because decap cells placed after routing can break spacing to the wires. Each
# threshold flavour needs its own, so that a gap is filled with the implant of its neighbours.
set fillers {}
foreach vt {R L SL} {
  lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fillers
global_connect
check_placement -verbose

# Database and DEF are written ahead of extraction, which drops the router's patches.
save_stage 6_final
write_def $build/6_final.def
write_verilog $build/6_final.v

# Reports on extracted parasitics
# Extraction alone leaves the timer without wires, so the parasitics are read back from the SPEF, for each
# corner: read once, they gave the top T9's final database -1.7 ps of hold at FF, and read for each corner
# +4.7 ps, as the ECO stage reads it.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/6_final.spef
foreach corner $corners {
  read_spef -corner $corner $build/6_final.spef
}
read_constraints
set violations 0
set drc $build/reports/5_2_eco_drc.rpt
if {![file exists $drc]} {
  set drc $build/reports/5_route_drc.rpt
}
if {[file exists $drc]} {
  set file [open $drc]
  set violations [regexp -all -line {^violation type:} [read $file]]
  close $file
}
stage_reports 6_final [dict create router_violations $violations \
  antenna_violations [check_antennas -report_file $build/reports/6_final_antennas.rpt]]
