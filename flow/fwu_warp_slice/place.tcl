# Warp slice placement
source [file join [file dirname [info script]] .. lib setup.tcl]
open_stage 2_floorplan

# The register that drives a net, through the inverter that synthesis puts after its QN
proc register_before {net} {
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      error "no register drives [$net getName]"
    }
    if {[$driver findITerm D] ne "NULL"} {
      return $driver
    }
    set net [[$driver findITerm A] getNet]
  }
}

# Refill data registers
# Each refill data register stands at the edge of the logic column, in the row of the write-data pin that it
# drives on the upper bank, and its port buffer joins it after buffering. Left to the placer, all of them
# stood under the north edge with their buffers and hold cells, and their wires filled the top of the column.
# Here each wire drops on M5 over the west bank and crosses the column on M6 at the height of its pins.
set refill_registers {}
foreach bank [macro_instances fakeram_256x128] {
  lassign [box_center_um [$bank getBBox]] bank_x bank_y
  lassign [box_center_um [[block] getCoreArea]] core_x core_y
  if {$bank_y < $core_y} continue
  set west [expr {$bank_x < $core_x}]
  for {set bit 0} {$bit < 128} {incr bit} {
    set pin [$bank findITerm "wd_in\[$bit\]"]
    set register [register_before [$pin getNet]]
    lassign [box_center_um [$pin getBBox]] pin_x pin_y
    set row ""
    foreach candidate [[block] getRows] {
      set row_box [$candidate getBBox]
      if {[$row_box yMin] <= [dbu $pin_y] && [dbu $pin_y] < [$row_box yMax]} {
        set row $candidate
      }
    }
    set site [[$row getSite] getWidth]
    set width [[$register getMaster] getWidth]
    set endcap [expr {2 * $site}]
    if {$west} {
      set x [expr {[[$row getBBox] xMin] + $endcap}]
    } else {
      set x [expr {[[$row getBBox] xMax] - $endcap - $width}]
    }
    $register setOrient [$row getOrient]
    $register setLocation $x [[$row getBBox] yMin]
    $register setPlacementStatus FIRM
    lappend refill_registers [list $register $west]
  }
}
puts "placed [llength $refill_registers] refill data registers at the upper banks' pins"

# The port buffer goes beside its first register on the column side, and both are released to the legalizer.
proc place_port_buffers {} {
  global refill_registers
  set moved {}
  foreach entry $refill_registers {
    lassign $entry register west
    $register setPlacementStatus PLACED
    set data [[$register findITerm D] getNet]
    set buffer ""
    foreach iterm [$data getITerms] {
      if {[$iterm isOutputSignal]} {
        set buffer [$iterm getInst]
      }
    }
    if {$buffer eq "" || ![string match BUF* [[$buffer getMaster] getName]]} {
      error "no port buffer on [$data getName]"
    }
    if {[dict exists $moved [$buffer getName]]} continue
    dict set moved [$buffer getName] 1
    set box [$register getBBox]
    if {$west} {
      set x [$box xMax]
    } else {
      set x [expr {[$box xMin] - [[$buffer getMaster] getWidth]}]
    }
    $buffer setOrient [$register getOrient]
    $buffer setLocation $x [$box yMin]
    $buffer setPlacementStatus PLACED
  }
}

set place_density 0.62
set scan_chains {clk {0 1 2 3 4 5}}
set spare_anchors {}
source $root/flow/lib/place.tcl
