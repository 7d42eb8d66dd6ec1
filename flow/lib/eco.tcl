# Timing ECO on the extracted routes of a level
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] layout.tcl]
source [file join [file dirname [info script]] eco_timing.tcl]
set ::clock_tree_built 1
open_stage 5_route
set top_layer [expr {$level eq "fwu_top" ? "M7" : "M6"}]
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
file delete -force $build/reports/5_2_eco_drc.rpt

# Parasitics
# The routed database is extracted in a session of its own (extract.tcl), because extraction reorders the
# wires in memory and the detailed router then reads them as violations. Each corner reads the SPEF, as
# sign-off times each corner with its own parasitics, and the SDC is read after it, so that the port budgets
# count from the routed tree.
proc read_parasitics {path} {
  global corners
  foreach corner $corners {
    read_spef -corner $corner $path
  }
  read_constraints
}

read_parasitics $build/5_route.spef
set before [worst_slacks]
puts "eco: routed database $before"

# Level settings
# The incremental route gets the reserves of the level's own global route: those of its route_reserve.tcl
# where it has one, layer by layer and region by region, else 0.20 at the top, where 0.25 overflowed, and the
# platform's 0.25 elsewhere. A partition's hold is repaired to the 6 ps of the tree and global-route stages,
# which it keeps because its hold reads 4 to 6 ps worse in flat timing. The slice's is 2 ps: at 6 ps the round
# put 24 hold buffers on scan-in nets at the top of its column, where the incremental route stopped at 144 to
# 158 markers, while those pins kept 1.9 ps of hold at FF (runs/slice_broadcast_skew.rst).
set reserve_script [file join $root flow $level route_reserve.tcl]
if {[file exists $reserve_script]} {
  source $reserve_script
  set route_adjustments [list M2-$top_layer $route_adjustment {*}$route_layer_adjustments]
} elseif {$level eq "fwu_top"} {
  set route_adjustments {M2-M7 0.20}
} else {
  set route_adjustments {M2-M6 0.25}
}
set hold_margin [expr {$level eq "fwu_warp_slice" ? 2 : 6}]
# The top's incremental detailed route stopped with DRT-1231 (a pin without an access point) in its third pass
# in every attempt, on scan and scan-enable pins of spine registers whose nets the change had not touched: in
# T7 (three attempts), and in T8 on u_output.s22_data_n[109]/SE and, after the retry below, on
# u_output.tail_data[438]/SI (runs/top_integration.rst, runs/top_t8.rst). The A1 change, which rewires 22
# short nets, stopped on the same pin. Its router read 655 markers after the first pass, far more than 22
# short nets can make, so the stop comes from the router's reading of T8's kept wires. The top's ECO round
# therefore keeps the guides and destroys every wire, and the router routes the whole top again from the
# guides, as the route stage did. Every wire then counts in the extraction that follows, and the setup repair
# keeps a margin of 5 ps for the difference between the old routes and the new ones.
set reroute_all [expr {$level eq "fwu_top"}]
set setup_margin [expr {$reroute_all ? 5 : 0}]
# With every wire routed again, a cell of another size may move: the top may size cells up.
set setup_sequence [expr {$reroute_all ? "vt_swap,sizeup,swap" : "vt_swap,swap"}]

# Cells and connections as routed
proc cell_places {} {
  set places {}
  foreach inst [[block] getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $places
}

proc net_pins {} {
  set pins {}
  foreach net [[block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set names {}
    foreach iterm [$net getITerms] {
      lappend names [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
    }
    foreach bterm [$net getBTerms] {
      lappend names [list {} [$bterm getName]]
    }
    if {[llength $names]} {
      dict set pins [$net getName] [lsort $names]
    }
  }
  return $pins
}

set places_before [cell_places]
set pins_before [net_pins]

# Repair
# A partition's setup is repaired by threshold and pin swaps only, so that every cell keeps its routed place
# and the resizer judges each move on the wires that stay. A larger cell has to be legalized, and in the slice's full
# rows an upsized NOR2 moved 10 um, which stretched both of its nets and cost 33 ps on lane paths that the
# resizer had judged at the old place. No buffer is added or removed: on a routed database the resizer
# builds its buffer trees from the global routes, which the detailed router has reshaped, and stops with
# RSZ-0074 on the first net whose route misses a pin. The paths from scan_en stay out of setup repair, as in
# every stage.
dict for {layers adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layers $adjustment
}
if {[info exists route_region_adjustments]} {
  foreach {layer region adjustment} $route_region_adjustments {
    set_global_routing_region_adjustment $region -layer $layer -adjustment $adjustment
  }
}
global_route -start_incremental
set_false_path -setup -from [get_ports scan_en]
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -sequence $setup_sequence
repair_hold $hold_margin
unset_path_exceptions -setup -from [get_ports scan_en]

# Changed cells
# ASAP7's threshold flavours differ only in their implant layers, so a cell swapped to another flavour keeps
# its place and its wires. Only new cells and cells of another size are placed and routed again.
proc outline {master} {
  regsub {_(R|L|SL)$} $master {} base
  return $base
}

set changed {}
set moved {}
foreach inst [[block] getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {![dict exists $places_before $name]} {
    lappend changed $inst
    dict set moved $name 1
    continue
  }
  set master_before [lindex [dict get $places_before $name] 0]
  if {$master_before ne $master} {
    lappend changed $inst
    if {[outline $master_before] ne [outline $master]} {
      dict set moved $name 1
    }
  }
}
set pins_after [net_pins]
set connections_changed [expr {[dict size $pins_after] != [dict size $pins_before]}]
dict for {name pins} $pins_after {
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
    set connections_changed 1
    break
  }
}
puts "eco: [llength $changed] cells added or resized, [expr {[llength $changed] - [dict size $moved]}] of them threshold swaps in place"

set rerouted {}
set violations 0
if {![llength $changed] && !$connections_changed} {
  # Nothing to repair
  # The routed database and its extraction are passed on as they are, byte for byte.
  file copy -force $build/5_route.odb $build/5_2_eco.odb
  file copy -force $build/5_route.spef $build/5_2_eco.spef
  puts "eco: nothing to repair, the routed database is kept"
  if {[file exists $build/reports/5_route_drc.rpt]} {
    set file [open $build/reports/5_route_drc.rpt]
    set violations [regexp -all -line {^violation type:} [read $file]]
    close $file
  }
} else {
  # Placement
  # Only new cells and cells of another size move.
  set locked {}
  foreach inst [[block] getInsts] {
    if {![dict exists $moved [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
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

  # Nets whose pins changed or moved
  dict for {name pins} [net_pins] {
    set touched [expr {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins}]
    foreach pin $pins {
      if {$touched} break
      if {[dict exists $moved [lindex $pin 0]]} {
        set touched 1
      }
    }
    if {$touched} {
      dict set rerouted $name [[block] findNet $name]
    }
  }
  dict for {name net} $rerouted {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "eco: [dict size $rerouted] nets rerouted"

  # The slice's pin swaps left one track of overflow on M2, on which the incremental route stops with
  # GRT-0116. It is left to the detailed router, whose markers the stage counts.
  global_route -end_incremental -allow_congestion -verbose
  if {$reroute_all} {
    foreach net [[block] getNets] {
      if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        dict set rerouted [$net getName] $net
      }
    }
    puts "eco: every wire destroyed, [dict size $rerouted] nets routed again from their guides"
  }

  # Detailed route
  # In a partition the router keeps every other wire. If it stops with DRT-1231 on the pin of a net that the
  # change did not touch, the wires of that pin's net go too, and the route starts again. The command goes to tee as a list, since tee runs it without substitution.
  # With threshold swaps alone no net is routed again, and the router is not started.
  set route_command [list detailed_route -output_drc $build/reports/5_2_eco_drc.rpt -verbose 1]
  set attempts 0
  while {[dict size $rerouted] && [catch {tee -variable route_log $route_command} message]} {
    if {$message ne "DRT-1231" || ![regexp {DRT-1231\]\s+Pin\s+(\S+)} $route_log -> pin] || [incr attempts] > 5} {
      error $message
    }
    set iterm [[block] findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      error "DRT-1231 on $pin, which has no net"
    }
    set net [$iterm getNet]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    dict set rerouted [$net getName] $net
    puts "eco: [$net getName] rerouted for $pin"
  }
  save_stage 5_2_eco

  # Parasitics of the new routes
  # Extraction comes after the database is saved, for the reason above.
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $build/5_2_eco.spef
  read_parasitics $build/5_2_eco.spef
  if {[file exists $build/reports/5_2_eco_drc.rpt]} {
    set file [open $build/reports/5_2_eco_drc.rpt]
    set violations [regexp -all -line {^violation type:} [read $file]]
    close $file
  }
}

# Reports
set figures [dict create eco_cells [llength $changed] eco_nets [dict size $rerouted] router_violations $violations]
dict for {key value} $before {
  dict set figures routed_$key $value
}
stage_reports 5_2_eco $figures
