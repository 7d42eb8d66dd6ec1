# Abstract and timing view of a placed partition, for one corner
source [file join [file dirname [info script]] setup.tcl]
read_db $build/3_place.odb
design_settings

# The top's own constraints drive the partition pins, so the view is written without the driving cell
# (write_timing_model would count it into every arc).
file mkdir $build/abstract
set source [open $::env(FLOW_SDC)]
set constraints [open $build/abstract/$corners.sdc w]
foreach line [split [read $source] \n] {
  if {![string match set_driving_cell* [string trim $line]]} {
    puts $constraints $line
  }
}
close $source
close $constraints
read_sdc $build/abstract/$corners.sdc

estimate_parasitics -placement
write_timing_model -library_name ${level}_$corners -cell_name $level $build/abstract/${level}_$corners.lib
if {$corners eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $build/abstract/$level.lef
}
