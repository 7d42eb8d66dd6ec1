# Chivilcoy-FWU top power grid

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# Spine, mesh and partition feed
# M1/M2 rails and M5/M6 straps serve the spine's rows. M7 straps cross every partition and pick up its M6 supply
# pins, and the M8/M9 mesh above takes the supply from the bumps. The cut pitches keep the V6 and V8 arrays
# within the deck's spacing rules.
# M8 and M9 are as thin as M7 in this kit (0.4 ohm a square) and no wider than 2 um, so the mesh is dense. With
# 1.6 um straps every 21.6 um, a bump's current spread through a few straps, and the top's drop reached 14.7%
# on VDD and 32.3% on VSS; with 2 um straps every 5.4 um it was 2.0% and 2.3%.
define_pdn_grid -name core -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.16 -pitch 10.8 -offset 5.0
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 0.7 -pitch 5.4 -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 0.7 -pitch 5.4 -offset 4.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

define_pdn_grid -name partitions -macro -cells {fwu_warp_slice fwu_consistency}
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078

# The flow queue's M4 supply bars run east-west. It stands below the spine, where the core grid is taken out,
# so its own M5 and M6 straps take the bars up to the M7 straps over it.
define_pdn_grid -name queue -macro -cells fakeram7_256x32 -halo {2 2 2 2}
add_pdn_stripe -grid queue -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.8
add_pdn_stripe -grid queue -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 1.0
add_pdn_connect -grid queue -layers {M4 M5}
add_pdn_connect -grid queue -layers {M5 M6}
add_pdn_connect -grid queue -layers {M6 M7} -cut_pitch 0.078

pdngen

# Below the spine
# The spine's own layers serve nothing in the channels and margins, and where an M7 strap crosses a partition's
# edge their stubs reach into its obstruction. Shapes up to M6 below the spine go, except the vias that join a
# partition's M6 pins to M7 and the flow queue's own grid.
set partition_boxes {}
foreach partition [concat $slices [list $unit]] {
  set box [$partition getBBox]
  lappend partition_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set box [$queue getBBox]
set halo [dbu 2.0]
set queue_box [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] \
  [expr {[$box yMax] + $halo}]]
proc inside_box {shape box} {
  lassign $box x_min y_min x_max y_max
  return [expr {[$shape xMin] >= $x_min && [$shape xMax] <= $x_max && [$shape yMin] >= $y_min && [$shape yMax] <= $y_max}]
}
proc inside_partition {shape boxes} {
  foreach box $boxes {
    if {[inside_box $shape $box]} {
      return 1
    }
  }
  return 0
}
proc shape_layer {shape} {
  if {![$shape isVia]} {
    return [$shape getTechLayer]
  }
  set via [$shape getTechVia]
  if {$via eq "NULL"} {
    set via [$shape getBlockVia]
  }
  return [$via getBottomLayer]
}
set removed 0
foreach net {VDD VSS} {
  foreach swire [[[block] findNet $net] getSWires] {
    foreach shape [$swire getWires] {
      if {[[shape_layer $shape] getRoutingLevel] > 6 || [$shape yMax] > [dbu $spine_bottom]} continue
      if {[$shape isVia] && [inside_partition $shape $partition_boxes]} continue
      if {[inside_box $shape $queue_box]} continue
      odb::dbSBox_destroy $shape
      incr removed
    }
  }
}
puts "$removed supply shapes removed below the spine"

# Keep-out
# pdngen leaves out the layers that the keep-out's routing blockages cover. Stop if any shape below M6 got there.
set square_x [dbu [expr {$die_width - $keepout}]]
set square_y [dbu $keepout]
foreach net {VDD VSS} {
  foreach swire [[[block] findNet $net] getSWires] {
    foreach shape [$swire getWires] {
      set layer [shape_layer $shape]
      if {[$layer getRoutingLevel] < 6 && [$shape xMax] > $square_x && [$shape yMin] < $square_y} {
        error "$net has a [$layer getName] shape at [microns [$shape xMin]] [microns [$shape yMin]] in the keep-out"
      }
    }
  }
}
