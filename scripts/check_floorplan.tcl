# Placed design against the floorplan and scan targets, for openroad -exit with LEVEL set
source [file join [file dirname [info script]] .. flow lib setup.tcl]
set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build/3_place.odb"}]
read_db $database

set passed 0
set failed 0
proc result {name ok figure} {
  global passed failed
  if {$ok} {
    incr passed
    puts "PASS $name: $figure"
  } else {
    incr failed
    puts "FAIL $name: $figure"
  }
}

# Targets
set targets [dict create \
  fwu_warp_slice  [dict create utilization 54 chains {clk {0 1 2 3 4 5}} routing_layer M6 supply_layers {M6}] \
  fwu_consistency [dict create utilization 56 chains {clk {0 1 2 3 4}} routing_layer M6 supply_layers {M6} \
                    spare_anchors {result_occluded*}] \
  fwu_top         [dict create utilization 0 chains {clk {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14} lite_clk {15}} \
                    routing_layer M7 supply_layers {M9}]]
set target [dict get $targets $level]
set maximum_utilization 72
set spare_reach 25.0
set anchor_reach 5.0
set chain_limit 500

set block [block]
set die [$block getDieArea]
set die_width [microns [$die dx]]
set die_height [microns [$die dy]]
set tech [[ord::get_db] getTech]

proc layer_number {name} {
  return [[[[ord::get_db] getTech] findLayer $name] getRoutingLevel]
}

proc is_cell {inst} {
  set master [$inst getMaster]
  return [expr {![$master isBlock] && [$master getType] ni {CORE_WELLTAP CORE_SPACER ENDCAP}}]
}

proc box_center {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Every instance placed
set unplaced 0
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    incr unplaced
  }
}
result placed [expr {$unplaced == 0}] "$unplaced instances not placed"

# Every supply pin on its net
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr unconnected
    }
  }
}
result supplies [expr {$unconnected == 0}] "$unconnected supply pins of instances on no net"

# Utilization
# The top's spine is sparse by design, so the top is only held to the ceiling.
set utilization [expr {100 * [standard_cell_area] / [free_core_area]}]
set start [dict get $target utilization]
result utilization [expr {$utilization >= $start && $utilization <= $maximum_utilization}] \
  [format "%.1f%% of the core less macros%s, at most %d%%" $utilization \
    [expr {$start ? ", from a start of $start%" : ""}] $maximum_utilization]

# Routing layers
set routing_layer [dict get $target routing_layer]
set top_level [[$tech findRoutingLayer [$block getMaxRoutingLayer]] getName]
result routing_layers [expr {[$block getMaxRoutingLayer] == [layer_number $routing_layer]}] \
  "signal routing up to $top_level, the level's limit is $routing_layer"

# Pins: edge, layer and place
# A pin's edge is the die edge that its shape touches.
proc pin_edge {box} {
  global die
  if {[$box yMax] == [$die yMax]} { return north }
  if {[$box yMin] == [$die yMin]} { return south }
  if {[$box xMax] == [$die xMax]} { return east }
  if {[$box xMin] == [$die xMin]} { return west }
  return inside
}

set keepout [expr {$die_height / 5}]
set wrong {}
set supply_layers {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {[$bterm getSigType] in {POWER GROUND}} {
        dict set supply_layers $layer 1
        continue
      }
      set edge [pin_edge $box]
      if {$level ne "fwu_top"} {
        # Partition signal pins are drawn on M5, which runs across the north edge, so the router reaches
        # them at their pitch. The supply pins stay on M6.
        set expected north
        set ok [expr {$edge eq "north" && $layer eq "M5"}]
      } else {
        switch -glob $name {
          m_axi_refill_* { set expected west }
          m_axis_warp_* { set expected east }
          default { set expected north }
        }
        set ok [expr {$edge eq $expected && [layer_number $layer] <= [layer_number $routing_layer]}]
        if {$expected eq "east" && [microns [$box yMin]] < $keepout} {
          set ok 0
        }
      }
      if {!$ok} {
        lappend wrong "$name ($edge, $layer, expected $expected)"
      }
    }
  }
}
result pin_sides [expr {[llength $wrong] == 0}] \
  "[llength $wrong] signal pins off their edge or layer[expr {[llength $wrong] ? ", such as [lindex $wrong 0]" : ""}]"
result supply_pins [expr {[lsort [dict keys $supply_layers]] eq [dict get $target supply_layers]}] \
  "supply pins on [lsort [dict keys $supply_layers]], expected [dict get $target supply_layers]"

# Macro orientation
# Every SRAM's pins face the core's centre, every partition's pins face north to the spine, and two SRAMs stacked
# in a column meet with their read ports.
set core [$block getCoreArea]
lassign [box_center $core] core_x core_y
set wrong {}
set srams {}
foreach inst [macro_instances] {
  lassign [box_center [$inst getBBox]] x y
  set pin_count 0
  set pin_x 0
  set pin_y 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    lassign [box_center [$iterm getBBox]] center_x center_y
    set pin_x [expr {$pin_x + $center_x}]
    set pin_y [expr {$pin_y + $center_y}]
    incr pin_count
  }
  if {[string match fakeram* [[$inst getMaster] getName]]} {
    set read [$inst findITerm "rd_out\[0\]"]
    lappend srams [list $inst [box_center [$read getBBox]]]
  }
  if {$pin_count == 0} continue
  # The edge nearest the mean of the signal pins holds them. Its outward normal must point at the core centre.
  set box [$inst getBBox]
  set pin_x [expr {$pin_x / $pin_count}]
  set pin_y [expr {$pin_y / $pin_count}]
  set edges [lsort -real -index 0 [list \
    [list [expr {$pin_x - [$box xMin]}] -1 0] [list [expr {[$box xMax] - $pin_x}] 1 0] \
    [list [expr {$pin_y - [$box yMin]}] 0 -1] [list [expr {[$box yMax] - $pin_y}] 0 1]]]
  lassign [lindex $edges 0] distance side_x side_y
  set facing [expr {$side_x * ($core_x - $x) + $side_y * ($core_y - $y)}]
  if {[string match fwu_* [[$inst getMaster] getName]]} {
    set facing [expr {$side_y == 1}]
  }
  if {$facing <= 0} {
    lappend wrong "[$inst getName] [$inst getOrient]"
  }
}
foreach first $srams {
  foreach second $srams {
    lassign $first upper upper_read
    lassign $second lower lower_read
    set upper_box [$upper getBBox]
    set lower_box [$lower getBBox]
    if {[$upper_box xMin] != [$lower_box xMin] || [$lower_box yMax] > [$upper_box yMin]
        || [$upper_box yMin] - [$lower_box yMax] > [dbu 1.0]} continue
    if {[string match *conf* [$upper getName]] || [string match *conf* [$lower getName]]} continue
    if {abs([lindex $upper_read 1] - [lindex $lower_read 1]) > [dbu 1.0]} {
      lappend wrong "[$upper getName] and [$lower getName] read ports apart"
    }
  }
}
result macro_orientation [expr {[llength $wrong] == 0}] \
  "[llength [macro_instances]] macros[expr {[llength $wrong] ? ", wrong: [join $wrong {; }]" : ", pins facing the logic"}]"

# Keep-out at the top: no instance, row or wiring below M6 in the southeast square
if {$level eq "fwu_top"} {
  set square_x [expr {[$die xMax] - [dbu $keepout]}]
  set square_y [expr {[$die yMin] + [dbu $keepout]}]
  set inside {}
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[$box xMax] > $square_x && [$box yMin] < $square_y} {
      lappend inside [$inst getName]
    }
  }
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMax] > $square_x && [$box yMin] < $square_y} {
      lappend inside "row [$row getName]"
    }
  }
  set placement_blocked 0
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$box xMin] <= $square_x && [$box yMax] >= $square_y && ![$blockage isSoft]} {
      set placement_blocked 1
    }
  }
  set routing_blocked {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box xMin] <= $square_x && [$box yMax] >= $square_y} {
      dict set routing_blocked [[$box getTechLayer] getName] 1
    }
  }
  set low_wires 0
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {[$sbox isVia]} continue
        set layer [$sbox getTechLayer]
        if {[$layer getRoutingLevel] < 6 && [$sbox xMax] > $square_x && [$sbox yMin] < $square_y} {
          incr low_wires
        }
      }
    }
  }
  set blocked [lsort [dict keys $routing_blocked]]
  result keepout [expr {![llength $inside] && $placement_blocked && $blocked eq {M1 M2 M3 M4 M5} && !$low_wires}] \
    [format "%.1f um square, %d objects inside, placement blockage %s, routing blockages on %s, %d supply wires below M6" \
      $keepout [llength $inside] [expr {$placement_blocked ? "present" : "missing"}] \
      [expr {[llength $blocked] ? $blocked : "no layer"}] $low_wires]
}

# Spares: share of the cell area, and every cell within reach of a group
set groups {}
set spare_area 0
set cell_area 0
set cells {}
set touchable 0
foreach inst [$block getInsts] {
  if {![is_cell $inst]} continue
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[regexp {^spare_(\d+)_(\w+)$} [$inst getName] -> group role]} {
    set spare_area [expr {$spare_area + $area}]
    dict lappend groups $group [box_center [$inst getBBox]]
    if {![string match flop* $role] && ![$inst isDoNotTouch]} {
      incr touchable
    }
  } else {
    set cell_area [expr {$cell_area + $area}]
    lappend cells [box_center [$inst getBBox]]
  }
}
set centers {}
dict for {group points} $groups {
  set x 0
  set y 0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  lappend centers [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}
set farthest 0
foreach cell $cells {
  set nearest 1e12
  foreach center $centers {
    set nearest [expr {min($nearest, hypot([lindex $cell 0] - [lindex $center 0], [lindex $cell 1] - [lindex $center 1]))}]
  }
  set farthest [expr {max($farthest, $nearest)}]
}
set share [expr {$cell_area > 0 ? 100 * $spare_area / $cell_area : 0}]
set farthest [microns $farthest]
# A register that a planned change uses has a spare low-Vt OR2 close by
set anchor_distances {}
set anchor_faults {}
if {[dict exists $target spare_anchors]} {
  foreach pattern [dict get $target spare_anchors] {
    foreach inst [$block getInsts] {
      if {![string match $pattern [$inst getName]]} continue
      lassign [box_center [$inst getBBox]] x y
      set nearest 1e12
      foreach spare [$block getInsts] {
        if {![string match spare_*_or2 [$spare getName]]} continue
        lassign [box_center [$spare getBBox]] spare_x spare_y
        set nearest [expr {min($nearest, hypot($x - $spare_x, $y - $spare_y))}]
      }
      set distance [microns $nearest]
      lappend anchor_distances [format "%s %.1f um" [$inst getName] $distance]
      if {$distance > $anchor_reach} {
        lappend anchor_faults [$inst getName]
      }
    }
  }
}
result spares [expr {![llength $anchor_faults] && [dict size $groups] > 0 && $share >= 1.5 && $share <= 3.0 && $farthest <= $spare_reach && !$touchable}] \
  [format "%d groups, %.2f%% of the cell area, farthest cell %.1f um from a group, %d gates without dont_touch%s" \
    [dict size $groups] $share $farthest $touchable \
    [expr {[llength $anchor_distances] ? ", spare OR2 from [join $anchor_distances {, }]" : ""}]]

# Scan chains
# Each chain runs from its scan_in bit to its scan_out bit through SI and QN, buffers and inverters allowed.
proc scan_loads {net {depth 0}} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[string match SDFH* $master] && $pin eq "SI"} {
      lappend loads $inst
    } elseif {[regexp {^(BUF|INV|HB)} $master] && $depth < 8} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend loads {*}[scan_loads [$output getNet] [expr {$depth + 1}]]
        }
      }
    }
  }
  return $loads
}

proc reaches_port {net port {depth 0}} {
  if {[lsearch -exact [$net getBTerms] $port] >= 0} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] || $depth >= 8} continue
    set inst [$iterm getInst]
    if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [reaches_port [$output getNet] $port [expr {$depth + 1}]]} {
          return 1
        }
      }
    }
  }
  return 0
}

source [file join [file dirname [info script]] .. flow lib scan.tcl]

# The clock port of a register. The stitcher's own trace stops after 16 cells, which is enough before the tree
# but not after it: the top's lite_clk registers sit behind 11 delay stages and the tree's own levels. The
# trace starts again at each stopping point, up to 128 cells.
proc chain_clock {iterm} {
  for {set round 0} {$round < 8} {incr round} {
    set port [clock_port $iterm]
    if {$port ne ""} {
      return $port
    }
    set net [$iterm getNet]
    for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
      set driver ""
      foreach candidate [$net getITerms] {
        if {[$candidate isOutputSignal]} {
          set driver [$candidate getInst]
        }
      }
      if {$driver eq ""} {
        return ""
      }
      set iterm [$driver findITerm CLK]
      if {$iterm eq "NULL"} {
        set iterm [$driver findITerm A]
      }
      if {$iterm eq "NULL"} {
        return ""
      }
      set net [$iterm getNet]
    }
  }
  return ""
}
set stitched {}
set faults {}
set lengths {}
dict for {clock bits} [dict get $target chains] {
  foreach bit $bits {
    set net [[port scan_in $bit] getNet]
    set length 0
    set clocks {}
    while {$net ne "NULL"} {
      set loads [scan_loads $net]
      if {[llength $loads] == 0} break
      if {[llength $loads] > 1} {
        lappend faults "scan_in\[$bit\] chain forks at [[lindex $loads 0] getName]"
        break
      }
      set flop [lindex $loads 0]
      if {[dict exists $stitched [$flop getName]]} {
        lappend faults "[$flop getName] in two chains"
        break
      }
      dict set stitched [$flop getName] 1
      dict set clocks [chain_clock [$flop findITerm CLK]] 1
      incr length
      set net [[$flop findITerm QN] getNet]
    }
    if {$net eq "NULL" || ![reaches_port $net [port scan_out $bit]]} {
      lappend faults "chain $bit does not reach scan_out\[$bit\]"
    }
    if {[dict keys $clocks] ne [list $clock]} {
      lappend faults "chain $bit is clocked by [dict keys $clocks], expected $clock"
    }
    if {$length == 0 || $length > $chain_limit} {
      lappend faults "chain $bit has $length flops"
    }
    lappend lengths $length
  }
}
set loose [expr {[llength [scan_flops]] - [dict size $stitched]}]
if {$loose} {
  lappend faults "$loose scan flops in no chain"
}
result scan_chains [expr {[llength $faults] == 0}] \
  "[llength $lengths] chains of [join $lengths /] flops[expr {[llength $faults] ? ", [join [lrange $faults 0 4] {; }]" : ""}]"

puts "check_floorplan $level: $passed passed, $failed failed"
if {$failed} {
  exit 1
}
