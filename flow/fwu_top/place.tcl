# Chivilcoy-FWU top placement
source [file join [file dirname [info script]] .. lib setup.tcl]
source [file join [file dirname [info script]] .. lib spares.tcl]
open_stage 2_floorplan

# The spine is sparse, so the density only keeps related logic together
set place_density 0.50
set scan_chains {clk {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14} lite_clk {15}}
set spare_anchors {}

# Spare group in the queue corridor
# The spare grid finds no row inside the flow queue, so the refill port buffers in the 6 um corridor west of
# it stood 28 um from a group. One more group stands in the corridor at the queue's middle, over two rows,
# since a whole group is as wide as the corridor. It is placed ahead of global placement and stays FIRM.
proc free_spans {row} {
  set box [$row getBBox]
  set taken {}
  foreach inst [[block] getInsts] {
    set other [$inst getBBox]
    if {[$other yMin] < [$box yMax] && [$other yMax] > [$box yMin] && [$other xMax] > [$box xMin]
        && [$other xMin] < [$box xMax]} {
      lappend taken [list [$other xMin] [$other xMax]]
    }
  }
  return [lsort -integer -index 0 $taken]
}
proc place_in_row {row members} {
  set site [[$row getSite] getWidth]
  set origin [[$row getBBox] xMin]
  set x $origin
  set taken [free_spans $row]
  foreach inst $members {
    set width [[$inst getMaster] getWidth]
    foreach span $taken {
      lassign $span left right
      if {$x < $right && $x + $width > $left} {
        set x [expr {$origin + int(ceil(double($right - $origin) / $site)) * $site}]
      }
    }
    if {$x + $width > [[$row getBBox] xMax]} {
      error "spare [$inst getName] does not fit in row [$row getName]"
    }
    $inst setOrient [$row getOrient]
    $inst setLocation $x [[$row getBBox] yMin]
    $inst setPlacementStatus FIRM
    lappend taken [list $x [expr {$x + $width}]]
    set x [expr {$x + $width}]
  }
}
set queue [lindex [macro_instances fakeram7_256x32] 0]
set queue_box [$queue getBBox]
set corridor_x [expr {([[[block] getCoreArea] xMin] + [$queue_box xMin]) / 2}]
set corridor_y [expr {([$queue_box yMin] + [$queue_box yMax]) / 2}]
set lower_row [row_at $corridor_x $corridor_y]
set upper_row [row_at $corridor_x [expr {[[$lower_row getBBox] yMax] + 1}]]
if {$lower_row eq "" || $upper_row eq "" || [[$lower_row getBBox] xMax] > [$queue_box xMin]} {
  error "no corridor rows west of the flow queue"
}
set corridor_group 900
spare_group $corridor_group $corridor_x $corridor_y [[port clk] getNet] [[port scan_en] getNet]
set gates {}
set flops {}
foreach inst [[block] getInsts] {
  if {[string match spare_${corridor_group}_flop* [$inst getName]]} {
    lappend flops $inst
  } elseif {[string match spare_${corridor_group}_* [$inst getName]]} {
    lappend gates $inst
  }
}
foreach inst [concat $gates $flops] {
  $inst setLocation 0 0
  $inst setPlacementStatus UNPLACED
}
place_in_row $lower_row $gates
place_in_row $upper_row $flops
protect_spares
puts [format "spares: group %d in the corridor at %.2f %.2f" $corridor_group [microns $corridor_x] [microns $corridor_y]]

source $root/flow/lib/place.tcl
