# A1 consistency change on a routed unit database, with spare cells and metal only
source [file join [file dirname [info script]] .. flow lib setup.tcl]
set ::clock_tree_built 1
read_db $::env(ECO_DB)
design_settings
read_constraints
set_routing_layers -signal M2-M6 -clock M4-M6

# Register that drives an output port through buffers and inverters, with the inversions on the way
proc port_register {name} {
  set net [[port $name] getNet]
  set inversions 0
  for {set depth 0} {$depth < 8} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      error "no driver on [$net getName]"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isSequential]} {
      if {![string match "$name\$*" [$inst getName]] && ![string match ${name}_reg* [$inst getName]]} {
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

# Every cell with its master, location, orientation and status
proc cell_places {} {
  set places {}
  foreach inst [[block] getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] \
      [$inst getPlacementStatus]]
  }
  return $places
}

# A pin moved to another net, both nets kept for the reroute
proc rewire {inst pin net} {
  global touched
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    $iterm disconnect
    dict set touched [$old getName] $old
  }
  $iterm connect $net
  dict set touched [$net getName] $net
  puts "a1_trial: [$inst getName]/$pin [expr {$old eq "NULL" ? "(open)" : [$old getName]}] -> [$net getName]"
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

# Slack of the changed paths and of the design, setup at SS and hold at FF
proc trial_timing {stage register flop} {
  global build
  set report $build/reports/a1_$stage
  set endpoint [get_pins [$register getName]/D]
  set flop_input [get_pins [$flop getName]/D]
  set flop_clock [get_pins [$flop getName]/CLK]
  report_checks -path_delay max -scenes ss -to $endpoint -fields {slew capacitance fanout} -digits 1 > $report.endpoint.rpt
  report_checks -path_delay min -scenes ff -to $endpoint -digits 1 >> $report.endpoint.rpt
  report_checks -path_delay max -scenes ss -to $flop_input -fields {slew capacitance fanout} -digits 1 > $report.spare.rpt
  report_checks -path_delay max -scenes ss -from $flop_clock -fields {slew capacitance fanout} -digits 1 >> $report.spare.rpt
  report_checks -path_delay min -scenes ff -to $flop_input -digits 1 >> $report.spare.rpt
  report_checks -path_delay min -scenes ff -from $flop_clock -digits 1 >> $report.spare.rpt
  report_checks -path_delay max -scenes ss -from [get_ports stall] -group_path_count 5 -digits 1 > $report.stall.rpt

  set figures [dict create \
    endpoint_setup_ss_ps [path_slack max ss -to $endpoint] \
    endpoint_hold_ff_ps [path_slack min ff -to $endpoint] \
    spare_in_setup_ss_ps [path_slack max ss -to $flop_input] \
    spare_in_hold_ff_ps [path_slack min ff -to $flop_input] \
    spare_out_setup_ss_ps [path_slack max ss -from $flop_clock] \
    spare_out_hold_ff_ps [path_slack min ff -from $flop_clock] \
    stall_setup_ss_ps [path_slack max ss -from [get_ports stall]] \
    hold_wns_ff_ps [format %.1f [sta::worst_slack -min -scene ff]]]
  set_false_path -setup -from [get_ports scan_en]
  dict set figures setup_wns_func_ss_ps [format %.1f [sta::worst_slack -max -scene ss]]
  unset_path_exceptions -setup -from [get_ports scan_en]
  return $figures
}

# Objects
# oof_strobe is loaded together with the compare's chunk registers, two stages ahead of the result register.
# One spare flop takes the flag through the stage of the halves, and the OR in front of the result register
# through the last. That OR sets the bit only if the register's D input carries it in true polarity.
lassign [port_register oof_strobe] strobe_register strobe_output strobe_inversions
lassign [port_register result_occluded] result_register result_output result_inversions
if {([[$result_output getMTerm] getName] eq "QN") != $result_inversions % 2} {
  error "[$result_register getName] stores the occlusion bit inverted"
}
set occluded_net [[$result_register findITerm D] getNet]

set stall_net [[port stall] getNet]
set stall_loads [$stall_net getITerms]
if {[llength $stall_loads] == 1} {
  set port_buffer [[lindex $stall_loads 0] getInst]
  if {[string match BUF* [[$port_buffer getMaster] getName]]} {
    set stall_net [[$port_buffer findITerm Y] getNet]
  }
}

# Nearest spare group with its low-Vt OR2 and the members for one stage still tied off
set register_center [box_center_um [$result_register getBBox]]
set group ""
set distance 1e9
foreach inst [[block] getInsts] {
  if {![regexp {^spare_(\d+)_or2$} [$inst getName] -> index]} continue
  if {![regexp {_S?L$} [[$inst getMaster] getName]]} continue
  set free 1
  foreach role {inv0 inv1 mux0 flop0 or2} {
    set member [[block] findInst spare_${index}_$role]
    foreach iterm [$member getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ni {CLK SE SI}
          && [$iterm getNet] ne [[block] findNet spare_${index}_zero]} {
        set free 0
      }
    }
  }
  if {!$free} continue
  lassign $register_center x y
  lassign [box_center_um [$inst getBBox]] or_x or_y
  if {hypot($x - $or_x, $y - $or_y) < $distance} {
    set distance [expr {hypot($x - $or_x, $y - $or_y)}]
    set group $index
  }
}
if {$group eq ""} {
  error "no free spare group"
}
foreach role {inv0 inv1 mux0 flop0 or2} {
  set spare($role) [[block] findInst spare_${group}_$role]
}
set flop_output [$spare(flop0) findITerm QN]
puts [format "a1_trial: oof_strobe from %s, result_occluded at %s, stall net %s, spare group %d at %.2f um" \
  [$strobe_register getName] [$result_register getName] [$stall_net getName] $group $distance]

# Timing before the change
# Extraction reorders the routed wires, and the detailed router then reads them as hundreds of thousands of
# violations. The timing before the change is therefore taken from the SPEF that was written with the input
# database, which the flow extracts with the same rules.
set places [cell_places]
read_parasitics [expr {[info exists ::env(ECO_SPEF)] ? $::env(ECO_SPEF) : "[file rootname $::env(ECO_DB)].spef"}]
set before [trial_timing before $result_register $spare(flop0)]

# Connections
# The spare flop runs on the free clock, so an AO22 with an inverted select holds it while stall is high, as
# the pipeline's clock gate holds the registers around it. Its D takes the strobe register's output in the
# polarity found there, and the inverter on the flop's output restores the stored value for the hold input.
global_route -start_incremental
set touched {}
set stall_inverted [odb::dbNet_create [block] a1_stall_n]
set flag_held [odb::dbNet_create [block] a1_clamp_held]
set flag_next [odb::dbNet_create [block] a1_clamp_next]
set occluded_or [odb::dbNet_create [block] a1_occluded]
set strobe_net [$strobe_output getNet]

# The spare gates are dont_touch, which also stops a change of their connections
foreach role {inv0 inv1 mux0 or2} {
  $spare($role) setDoNotTouch 0
}

rewire $spare(inv0) A $stall_net
rewire $spare(inv0) Y $stall_inverted
rewire $spare(mux0) A1 $stall_net
rewire $spare(mux0) A2 $flag_held
rewire $spare(mux0) B1 $stall_inverted
rewire $spare(mux0) B2 $strobe_net
rewire $spare(mux0) Y $flag_next
rewire $spare(flop0) D $flag_next
rewire $spare(inv1) A [$flop_output getNet]
rewire $spare(inv1) Y $flag_held

# The strobe register's output carries the flag inverted when an odd count of inverters leads to the port.
# The spare flop stores that value, so the flag is then on its QN, and otherwise after the hold inverter.
if {$strobe_inversions % 2} {
  set flag_net [$flop_output getNet]
} else {
  set flag_net $flag_held
}
rewire $spare(or2) A $occluded_net
rewire $spare(or2) B $flag_net
rewire $spare(or2) Y $occluded_or
rewire $result_register D $occluded_or
foreach role {inv0 inv1 mux0 or2} {
  $spare($role) setDoNotTouch 1
}

# Metal-only reroute of the touched nets
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -verbose
detailed_route -output_drc $build/reports/a1_route_drc.rpt -verbose 1
set violations 0
if {[file exists $build/reports/a1_route_drc.rpt]} {
  set file [open $build/reports/a1_route_drc.rpt]
  set violations [regexp -all -line {^violation type:} [read $file]]
  close $file
}

# Cells
# Nothing may be added, removed, moved, turned or resized.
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
foreach line $changed {
  puts "a1_trial: cell $line"
}

save_stage 6_final
write_verilog $build/6_final.v

# Timing after the change
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/6_final.spef
read_parasitics $build/6_final.spef
set after [trial_timing after $result_register $spare(flop0)]

set file [open $build/reports/a1_trial.metrics w]
puts $file "input $::env(ECO_DB)"
puts $file "spare_group $group"
puts $file "spare_or2_distance_um [format %.2f $distance]"
dict for {key value} $after {
  puts $file "before_$key [dict get $before $key]"
  puts $file "after_$key $value"
}
puts $file "router_violations $violations"
puts $file "cells_changed [llength $changed]"
close $file
puts [format "a1_trial: %-24s %10s %10s" figure before after]
dict for {key value} $after {
  puts [format "a1_trial: %-24s %10s %10s" $key [dict get $before $key] $value]
}
puts "a1_trial: router violations $violations, cells added, removed or moved [llength $changed]"
if {[llength $changed]} {
  error "a metal-only change may not add, remove or move a cell"
}
