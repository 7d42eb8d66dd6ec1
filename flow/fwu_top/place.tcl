# Chivilcoy-FWU top placement
source [file join [file dirname [info script]] .. lib setup.tcl]
open_stage 2_floorplan

# The spine is sparse, so the density only keeps related logic together
set place_density 0.50
set scan_chains {clk {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14} lite_clk {15}}
set spare_anchors {}

# Refill port registers
# The registers at the refill pins are placed beside them before global placement and stay there. Placed
# freely, they sat over the partitions that they feed, up to 300 um from their pins, and the inputs missed
# their 470 ps budget by 55 ps. The wires on to the partitions get a full cycle after them.
proc register_of {iterm direction {depth 0}} {
  set inst [$iterm getInst]
  set master [[$inst getMaster] getName]
  if {[string match SDF* $master]} {
    return $inst
  }
  if {$depth >= 2 || ![regexp {^(BUF|INV)} $master]} {
    return ""
  }
  set found {}
  foreach other [$inst getITerms] {
    set net [$other getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    if {$direction eq "input" && [$other isOutputSignal]} {
      foreach load [$net getITerms] {
        if {[$load isInputSignal]} {
          lappend found {*}[register_of $load input [expr {$depth + 1}]]
        }
      }
    } elseif {$direction eq "output" && [$other isInputSignal]} {
      foreach driver [$net getITerms] {
        if {[$driver isOutputSignal]} {
          lappend found {*}[register_of $driver output [expr {$depth + 1}]]
        }
      }
    }
  }
  return $found
}
set port_registers {}
foreach bterm [[block] getBTerms] {
  if {![string match m_axi_refill_* [$bterm getName]] || ![llength [$bterm getBPins]]} continue
  set pin_y [lindex [box_center_um [[lindex [$bterm getBPins] 0] getBBox]] 1]
  set direction [expr {[$bterm getIoType] eq "OUTPUT" ? "output" : "input"}]
  foreach iterm [[$bterm getNet] getITerms] {
    if {($direction eq "input") != [$iterm isInputSignal]} continue
    foreach register [register_of $iterm $direction] {
      dict set port_registers [$register getName] [list $register $pin_y]
    }
  }
}

# Each register goes to the free site nearest its target, in rows sorted by height, and keeps a flop's width
# free after it for the buffers and hold cells that come later.
set rows {}
foreach row [[block] getRows] {
  lappend rows [list [microns [[$row getBBox] yMin]] $row]
}
set rows [lsort -real -index 0 $rows]
set row_taken {}
proc row_spans {row} {
  global row_taken
  set name [$row getName]
  if {![dict exists $row_taken $name]} {
    set box [$row getBBox]
    set taken {}
    foreach inst [[block] getInsts] {
      set other [$inst getBBox]
      if {[$inst isPlaced] && [$other yMin] < [$box yMax] && [$other yMax] > [$box yMin] && [$other xMin] < [$box xMax]
          && [$other xMax] > [$box xMin]} {
        lappend taken [list [$other xMin] [$other xMax]]
      }
    }
    dict set row_taken $name $taken
  }
  return [dict get $row_taken $name]
}
proc free_x {row target width} {
  set box [$row getBBox]
  set site [[$row getSite] getWidth]
  set start [expr {[$box xMin] + round(double($target - [$box xMin]) / $site) * $site}]
  set taken [row_spans $row]
  for {set step 0} {$step < 2000} {incr step} {
    set x [expr {$start + ($step % 2 ? -1 : 1) * (($step + 1) / 2) * $site}]
    if {$x < [$box xMin] || $x + 2 * $width > [$box xMax]} continue
    set free 1
    foreach span $taken {
      lassign $span left right
      if {$x < $right && $x + 2 * $width > $left} {
        set free 0
        break
      }
    }
    if {$free} {
      return $x
    }
  }
  return ""
}
proc place_near {register target_x target_y} {
  global rows row_taken
  set width [[$register getMaster] getWidth]
  set best ""
  foreach candidate [lsort -real -index 2 [lmap entry $rows {list {*}$entry [expr {abs([lindex $entry 0] - $target_y)}]}]] {
    lassign $candidate row_y row distance
    if {$best ne "" && $distance > [lindex $best 0]} break
    set x [free_x $row [dbu $target_x] $width]
    if {$x eq ""} continue
    set cost [expr {$distance + abs([microns $x] - $target_x)}]
    if {$best eq "" || $cost < [lindex $best 0]} {
      set best [list $cost $row $x]
    }
  }
  lassign $best cost row x
  $register setOrient [$row getOrient]
  $register setLocation $x [[$row getBBox] yMin]
  $register setPlacementStatus FIRM
  set name [$row getName]
  dict lappend row_taken $name [list $x [expr {$x + 2 * $width}]]
}

set core_left [microns [[[block] getCoreArea] xMin]]
foreach entry [lsort -real -index 1 [lmap {name entry} $port_registers {set entry}]] {
  lassign $entry register pin_y
  place_near $register $core_left $pin_y
}
puts "refill port: [dict size $port_registers] registers placed beside their pins"

# Slice refill splits
# Each split holds a beat's odd pixel for its slice and selects the slice's 128 data bits, so its registers
# stand in the spine's bottom rows over the slice pin that they serve.
set spine_bottom [microns [[[lindex $rows 0 1] getBBox] yMin]]
set split_count 0
foreach inst [[block] getInsts] {
  if {![regexp {^u_refill_split(\d)\.odd_data\\?\[(\d+)\\?\]$} [$inst getName] -> slice bit]} continue
  set pin [[block] findInst u_slice$slice]
  set pin [$pin findITerm "refill_data\[$bit\]"]
  if {$pin eq "NULL"} {
    error "no pin refill_data\[$bit\] on u_slice$slice"
  }
  place_near $inst [lindex [box_center_um [$pin getBBox]] 0] $spine_bottom
  incr split_count
}
puts "refill splits: $split_count registers placed over their slice pins"

source $root/flow/lib/place.tcl
