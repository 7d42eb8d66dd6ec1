# Chivilcoy-FWU top placement
source [file join [file dirname [info script]] .. lib setup.tcl]
open_stage 2_floorplan

# The spine is sparse, so the density only keeps related logic together
set place_density 0.50
set scan_chains {clk {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14} lite_clk {15}}
set spare_anchors {}

# Refill port registers
# The registers and clock gates that the refill inputs reach through logic, and those that drive the refill
# outputs, are placed beside the west pins before global placement and stay there. Placed freely, the data
# registers sat over the partitions that they feed, up to 300 um from their pins, and missed their 470 ps
# input budget by 55 ps. With only those moved, the logic from m_axi_refill_rvalid to the data clock gates
# stayed in the middle of the spine, and the gates missed by 65 ps. The wires on to the partitions and the tile
# cache get a full cycle after these registers.
set refill_inputs [get_ports {m_axi_refill_arready m_axi_refill_rvalid m_axi_refill_rdata* m_axi_refill_rresp*
                              m_axi_refill_rlast}]
set refill_outputs [get_ports {m_axi_refill_ar* m_axi_refill_rready}]
set cells [get_fanout -from $refill_inputs -endpoints_only -only_cells -flat]
lappend cells {*}[get_fanin -to $refill_outputs -startpoints_only -only_cells -flat]
set port_registers {}
foreach cell $cells {
  set inst [sta::sta_to_db_inst $cell]
  if {$inst eq "NULL"} continue
  set name [$inst getName]
  if {![regexp {^(SDF|ICG)} [[$inst getMaster] getName]]
      || !([string match u_tile_cache.u_refill_port.* $name] || [string match m_axi_refill_* $name])} continue
  dict set port_registers $name $inst
}

# A register fed straight from a pin stands at that pin's height, the others at the middle of the pins.
set pin_heights {}
set register_heights {}
foreach bterm [[block] getBTerms] {
  if {![string match m_axi_refill_* [$bterm getName]]} continue
  set pin_y [lindex [box_center_um [[lindex [$bterm getBPins] 0] getBBox]] 1]
  lappend pin_heights $pin_y
  set iterms [[$bterm getNet] getITerms]
  foreach iterm $iterms {
    set inst [$iterm getInst]
    if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
      foreach other [$inst getITerms] {
        if {[$other isOutputSignal]} {
          lappend iterms {*}[[$other getNet] getITerms]
        }
      }
    }
  }
  foreach iterm $iterms {
    set name [[$iterm getInst] getName]
    if {[dict exists $port_registers $name]} {
      dict set register_heights $name $pin_y
    }
  }
}
set pin_middle [expr {([tcl::mathfunc::min {*}$pin_heights] + [tcl::mathfunc::max {*}$pin_heights]) / 2}]

# Each register goes to the free site nearest its target, in rows sorted by height, and keeps two flops' width
# free after it for the buffers and hold cells that come later. With one width free, the column of refill
# registers was 17 um wide, and global routing overflowed at its top (x 6 to 9 um, y 209 to 220 um).
set register_span 3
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
  global register_span
  set box [$row getBBox]
  set site [[$row getSite] getWidth]
  set start [expr {[$box xMin] + round(double($target - [$box xMin]) / $site) * $site}]
  set taken [row_spans $row]
  for {set step 0} {$step < 2000} {incr step} {
    set x [expr {$start + ($step % 2 ? -1 : 1) * (($step + 1) / 2) * $site}]
    if {$x < [$box xMin] || $x + $register_span * $width > [$box xMax]} continue
    set free 1
    foreach span $taken {
      lassign $span left right
      if {$x < $right && $x + $register_span * $width > $left} {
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
  global rows row_taken register_span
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
  dict lappend row_taken $name [list $x [expr {$x + $register_span * $width}]]
}

set core_left [microns [[[block] getCoreArea] xMin]]
set entries {}
dict for {name register} $port_registers {
  lappend entries [list $register [expr {[dict exists $register_heights $name] ? [dict get $register_heights $name] : $pin_middle}]]
}
foreach entry [lsort -real -index 1 $entries] {
  lassign $entry register pin_y
  place_near $register $core_left $pin_y
}
puts "refill port: [dict size $port_registers] registers and clock gates placed beside the pins"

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

# Output stream ready
# The ready input feeds the enables of the output FIFO's cloned clock gates at the east end, so its port buffer
# stands at its pin. Left to the placer it once stood 80 um in, and the wire cost 35 ps on those enables.
proc place_port_buffers {} {
  set port [[block] findBTerm m_axis_warp_tready]
  lassign [box_center_um [[lindex [$port getBPins] 0] getBBox]] pin_x pin_y
  foreach iterm [[$port getNet] getITerms] {
    place_near [$iterm getInst] $pin_x $pin_y
  }
}

source $root/flow/lib/place.tcl
