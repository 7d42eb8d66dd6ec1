# Abstract and timing view of a routed partition, for one corner
source [file join [file dirname [info script]] setup.tcl]
set ::clock_tree_built 1
read_db $build/6_final.odb
design_settings

# The top's own constraints drive the partition pins, so the view is written without the driving cell
# (write_timing_model would count it into every arc).
set views $build/6_abstract
file mkdir $views
set source [open $::env(FLOW_SDC)]
set constraints [open $views/$corners.sdc w]
foreach line [split [read $source] \n] {
  if {![string match set_driving_cell* [string trim $line]]} {
    puts $constraints $line
  }
}
close $source
close $constraints

# Extracted parasitics, read before the SDC so that the port budgets count from the routed tree. Extraction
# alone leaves the timer without wires, so the parasitics are read back from the SPEF.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $views/$corners.spef
read_spef $views/$corners.spef
read_sdc $views/$corners.sdc

write_timing_model -library_name ${level}_$corners -cell_name $level $views/${level}_$corners.lib
if {$corners eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $views/$level.lef
}
