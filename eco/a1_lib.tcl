# Procedures of the A1 metal-only changes

# Routed A0 database with its constraints, routed up to the level's top layer
proc open_a0_database {top_layer} {
  set ::clock_tree_built 1
  read_db $::env(ECO_DB)
  design_settings
  read_constraints
  set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
}

# Driver pin of a net, or "" for a port
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Register that drives an output port through buffers and inverters: instance, output pin and inversions
proc port_register {name {bit ""}} {
  set net [[port $name $bit] getNet]
  set inversions 0
  for {set depth 0} {$depth < 8} {incr depth} {
    set driver [net_driver $net]
    if {$driver eq ""} {
      error "no driver on [$net getName]"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isSequential]} {
      if {![string match "$name*" [$inst getName]]} {
        error "port $name comes from register [$inst getName]"
      }
      return [list $inst $driver $inversions]
    }
    if {![regexp {^(BUF|HB|INV)} $master]} {
      error "port $name is driven through $master [$inst getName]"
    }
    if {[string match INV* $master]} {
      incr inversions
    }
    set net [[$inst findITerm A] getNet]
  }
  error "no register behind port $name"
}

# Instance by name, whether the netlist kept its bus bits plain or escaped
proc instance {name} {
  set inst [[block] findInst $name]
  if {$inst eq "NULL"} {
    set inst [[block] findInst [string map {[ \\[ ] \\]} $name]]
  }
  if {$inst eq "NULL"} {
    error "no instance $name"
  }
  return $inst
}

# Inverted output of a register found by name. The kit's scan flops have only QN.
proc register_inverted {name} {
  set inst [instance $name]
  set output [$inst findITerm QN]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} {
    error "register $name has no connected QN"
  }
  return [$output getNet]
}

# Nets that carry a net's value: the net and the nets behind non-inverting buffers from it
proc buffered_copies {net} {
  set copies [list $net]
  for {set index 0} {$index < [llength $copies]} {incr index} {
    foreach iterm [[lindex $copies $index] getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} continue
      foreach output [$inst getITerms] {
        set copy [$output getNet]
        if {[$output isOutputSignal] && $copy ne "NULL" && [$copy getSigType] ne "CLOCK"} {
          lappend copies $copy
        }
      }
    }
  }
  return $copies
}

# Net to hang a spare's input on for a point in um. The kit's scan flops drive through x1 output stages, and a
# new wire on a register's own output slows every path through it (a1_eco.rst, section The reset tap). Of the
# net's buffered copies whose driver has at least margin ps of setup slack, the one driven nearest the point is
# taken; without one, the copy with the most slack. Slacks are read with the A0 parasitics.
proc quiet_tap {net x y margin} {
  set nearest ""
  set nearest_distance 1e12
  set widest ""
  set widest_slack -1e12
  foreach copy [buffered_copies $net] {
    set driver [net_driver $copy]
    if {$driver eq ""} {
      error "no driver on [$copy getName]"
    }
    set name [[$driver getInst] getName]/[[$driver getMTerm] getName]
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      set pin [get_pins -quiet [string map [list {[} {\[} {]} {\]}] $name]]
    }
    if {$pin eq ""} {
      error "no timing pin $name"
    }
    set slack [get_property $pin slack_max]
    if {![string is double -strict $slack]} {
      error "no setup slack at $name: $slack"
    }
    lassign [box_center_um [[$driver getInst] getBBox]] driver_x driver_y
    set distance [expr {hypot($x - $driver_x, $y - $driver_y)}]
    if {$slack >= $margin && $distance < $nearest_distance} {
      set nearest [list $copy $name $slack $distance]
      set nearest_distance $distance
    }
    if {$slack > $widest_slack} {
      set widest [list $copy $name $slack $distance]
      set widest_slack $slack
    }
  }
  lassign [expr {$nearest ne "" ? $nearest : $widest}] copy name slack distance
  puts [format "a1: tap %s for %s: driver %s, setup slack %.1f ps, %.1f um from (%.1f, %.1f), %d copies" \
    [$copy getName] [$net getName] $name $slack $distance $x $y [llength [buffered_copies $net]]]
  return $copy
}

# Every cell with its master, location, orientation and status
proc cell_places {} {
  set places {}
  foreach inst [[block] getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] \
      [$inst getPlacementStatus]]
  }
  return $places
}

# Cells added, removed or changed since the given places
proc cells_changed {places} {
  set changed {}
  dict for {name place} [cell_places] {
    if {![dict exists $places $name]} {
      lappend changed "added $name"
    } elseif {[dict get $places $name] ne $place} {
      lappend changed "moved $name [dict get $places $name] -> $place"
    }
  }
  dict for {name place} $places {
    if {[[block] findInst $name] eq "NULL"} {
      lappend changed "removed $name"
    }
  }
  return $changed
}

# A spare member is free while its logic inputs hang on its group's tie net and its output drives nothing
proc spare_free {inst} {
  regexp {^spare_(\d+)_} [$inst getName] -> group
  set tie [[block] findNet spare_${group}_zero]
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {$pin in {CLK SE SI} || [$iterm getSigType] in {POWER GROUND}} continue
    if {[$iterm isInputSignal] && [$iterm getNet] ne $tie} {
      return 0
    }
    if {[$iterm isOutputSignal] && ![string match spare_*_flop* [$inst getName]] && [$iterm getNet] ne "NULL"} {
      return 0
    }
  }
  return 1
}

# Nearest free spare of a role (nand2, nor2, inv, or2, mux, flop) to a point in um, taken for the change
proc take_spare {role x y} {
  global taken_spares
  set best ""
  set distance 1e12
  foreach inst [[block] getInsts] {
    if {![regexp "^spare_\\d+_${role}\\d?\$" [$inst getName]]} continue
    if {[dict exists $taken_spares [$inst getName]] || ![spare_free $inst]} continue
    lassign [box_center_um [$inst getBBox]] spare_x spare_y
    set this [expr {hypot($x - $spare_x, $y - $spare_y)}]
    if {$this < $distance} {
      set distance $this
      set best $inst
    }
  }
  if {$best eq ""} {
    error "no free spare $role"
  }
  dict set taken_spares [$best getName] $best
  $best setDoNotTouch 0
  puts [format "a1: %s %s at %.2f um from (%.1f, %.1f)" $role [$best getName] $distance $x $y]
  return $best
}

# Centre in um of a list of instances
proc centre_of {insts} {
  set x 0
  set y 0
  foreach inst $insts {
    lassign [box_center_um [$inst getBBox]] inst_x inst_y
    set x [expr {$x + $inst_x}]
    set y [expr {$y + $inst_y}]
  }
  return [list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]]
}

# A pin moved to another net, both nets kept for the reroute
proc rewire {inst pin net} {
  global touched
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "[$inst getName] has no pin $pin"
  }
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    $iterm disconnect
    dict set touched [$old getName] $old
  }
  $iterm connect $net
  dict set touched [$net getName] $net
  puts "a1: [$inst getName]/$pin [expr {$old eq "NULL" ? "(open)" : [$old getName]}] -> [$net getName]"
}

proc new_net {name} {
  set net [odb::dbNet_create [block] $name]
  if {$net eq "NULL"} {
    error "net $name exists"
  }
  return $net
}

proc read_parasitics {path} {
  global corners
  foreach corner $corners {
    read_spef -corner $corner $path
  }
}

proc path_slack {delay scene args} {
  set paths [find_timing_paths {*}$args -path_delay $delay -scenes $scene]
  if {![llength $paths]} {
    return none
  }
  return [format %.1f [get_property [lindex $paths 0] slack]]
}

# Worst setup at SS without the paths from scan_en, as the flow's stage reports give it
proc functional_wns {} {
  set_false_path -setup -from [get_ports scan_en]
  set wns [format %.1f [sta::worst_slack -max -scene ss]]
  unset_path_exceptions -setup -from [get_ports scan_en]
  return $wns
}

# Metal-only reroute of the touched nets, with the router's markers counted. With every_wire set, the guides
# stay and every wire is destroyed, so that the router routes the whole level again from its guides (the top:
# see the reason in flow/lib/eco.tcl, section Level settings).
proc reroute_touched {report {every_wire 0}} {
  global touched
  dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental -verbose
  if {$every_wire} {
    set count 0
    foreach net [[block] getNets] {
      if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr count
      }
    }
    puts "a1: every wire destroyed, $count more nets routed again from their guides"
  }
  file delete -force $report
  detailed_route -output_drc $report -verbose 1
  set violations 0
  if {[file exists $report]} {
    set file [open $report]
    set violations [regexp -all -line {^violation type:} [read $file]]
    close $file
  }
  return $violations
}

# Spare gates back under dont_touch
proc protect_taken {} {
  global taken_spares
  dict for {name inst} $taken_spares {
    if {![string match spare_*_flop* $name]} {
      $inst setDoNotTouch 1
    }
  }
}

# Database, netlist, DEF and parasitics of the changed level
proc save_change {} {
  global build platform
  save_stage 6_final
  write_def $build/6_final.def
  write_verilog $build/6_final.v
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $build/6_final.spef
  read_parasitics $build/6_final.spef
}

proc write_metrics {path figures} {
  set file [open $path w]
  dict for {key value} $figures {
    puts $file "$key $value"
  }
  close $file
}
