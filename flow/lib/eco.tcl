# Timing on extracted parasitics of a routed level, with an optional repair round (FLOW_ECO=1)
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] layout.tcl]
set ::clock_tree_built 1
open_stage 5_route
set top_layer [expr {$level eq "fwu_top" ? "M7" : "M6"}]
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
file delete -force $build/reports/5_2_eco_drc.rpt

# The routed database is saved as it is first, because extraction drops the router's patches.
save_stage 5_2_eco

# Extracted parasitics
# Extraction alone leaves the timer without wires, so the parasitics are written and read back. The SDC is read
# again after that, so that the port budgets count from the routed tree.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/5_2_eco.spef
read_spef $build/5_2_eco.spef
read_constraints
set_false_path -setup -from [get_ports scan_en]
set before [dict create \
  setup_wns_func_ps [format %.1f [sta::worst_slack -max -scene ss]] \
  hold_wns_ff_ps [format %.1f [sta::worst_slack -min -scene ff]] \
  hold_wns_ss_ps [format %.1f [sta::worst_slack -min -scene ss]]]
unset_path_exceptions -setup -from [get_ports scan_en]
puts "eco: routed database [list $before]"
set misses [expr {[dict get $before setup_wns_func_ps] < 0 || [dict get $before hold_wns_ff_ps] < 0 \
  || [dict get $before hold_wns_ss_ps] < 0}]
set enabled [expr {[info exists ::env(FLOW_ECO)] && $::env(FLOW_ECO)}]

set changed {}
if {$enabled && $misses} {
  # Cells as routed
  set masters {}
  foreach inst [[block] getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }

  # Repair
  # The incremental route starts with a global route of its own, so it gets the level's layer reserve. The
  # paths from scan_en stay out of setup repair, as in every stage.
  set route_adjustment [expr {$level eq "fwu_warp_slice" ? 0.0 : 0.25}]
  set_global_routing_layer_adjustment M2-$top_layer $route_adjustment
  global_route -start_incremental
  set_false_path -setup -from [get_ports scan_en]
  repair_timing -setup -setup_margin 0 -repair_tns 100 -skip_pin_swap
  repair_hold 2
  unset_path_exceptions -setup -from [get_ports scan_en]

  foreach inst [[block] getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
      lappend changed $inst
    }
  }
  puts "eco: [llength $changed] cells added or resized"

  # Only new and resized cells move
  set locked {}
  foreach inst [[block] getInsts] {
    if {$inst ni $changed && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  global_connect
  global_route -end_incremental -allow_congestion

  # The detailed router draws every net from its guide again and does not keep the old wires, which it would
  # otherwise short against. So every signal wire goes, and the round costs a whole detailed route.
  foreach net [[block] getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  detailed_route -output_drc $build/reports/5_2_eco_drc.rpt -verbose 1
  save_stage 5_2_eco
}

# Reports
if {[llength $changed]} {
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $build/5_2_eco.spef
  read_spef $build/5_2_eco.spef
  read_constraints
}
set violations 0
if {[file exists $build/reports/5_2_eco_drc.rpt]} {
  set file [open $build/reports/5_2_eco_drc.rpt]
  set violations [regexp -all -line {^violation type:} [read $file]]
  close $file
}
stage_reports 5_2_eco [dict create eco_enabled $enabled eco_cells [llength $changed] router_violations $violations]
