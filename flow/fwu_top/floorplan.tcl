# Chivilcoy-FWU top floorplan
source [file join [file dirname [info script]] .. lib setup.tcl]
read_netlist
read_constraints

# Partitions and the flow queue
set slices [macro_instances fwu_warp_slice]
set unit [lindex [macro_instances fwu_consistency] 0]
set queue [lindex [macro_instances fakeram7_256x32] 0]
if {[llength $slices] != 4 || $unit eq "" || $queue eq ""} {
  error "expected four warp slices, one consistency unit and the flow queue SRAM"
}
set slice_width [microns [[[lindex $slices 0] getMaster] getWidth]]
set slice_height [microns [[[lindex $slices 0] getMaster] getHeight]]
set unit_width [microns [[$unit getMaster] getWidth]]
set unit_height [microns [[$unit getMaster] getHeight]]

# Outline
# The partitions stand in one row along the south with plain channels of 5 um, and the flow queue stands
# upright at the row's west end, so the spine holds only standard cells and its height follows its own
# wiring. The consistency unit stands on the keep-out, whose side is a fifth of the height, so the row's top
# rises with the die. The spine's rows are made 39 um high because the output stream's 525 pins, two tracks
# apart on M4 and M6 and never on an M6 strap, need about 37 um of the east edge above the unit.
set row_height 0.27
set site_width 0.054
set grid 0.192
set channel 5.0
set spine_height 39.0
set queue_width [microns [[$queue getMaster] getWidth]]
set queue_length [microns [[$queue getMaster] getHeight]]
set die_width [expr {ceil((2 * $channel + $queue_width + 4 * ($slice_width + $channel) + $unit_width + $channel)
  / $site_width) * $site_width}]
set die_height [expr {ceil((2 * $channel + $slice_height + $spine_height) / $row_height) * $row_height}]
while 1 {
  set unit_top [expr {ceil(($die_height / 5 + $channel) / $grid) * $grid + $unit_height}]
  set spine [expr {$die_height - 0.54 - max($channel + $slice_height, $unit_top) - $channel}]
  if {$spine >= $spine_height} break
  set die_height [expr {$die_height + $row_height}]
}
set keepout [expr {$die_height / 5}]
set core_width [expr {$die_width - 1.08}]
set core_height [expr {$die_height - 1.08}]
die_and_core $core_width $core_height
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal M2-M7 -clock M2-M7

# Partition row
# Origins sit on a multiple of three M7 pitches, so that every other north pin of a partition is on an M7 track.
set row_start [expr {2 * $channel + $queue_width}]
set index 0
foreach slice $slices {
  set x [expr {round(($row_start + $index * ($slice_width + $channel)) / $grid) * $grid}]
  place_macro -macro_name [$slice getName] -location [list $x [expr {round($channel / $grid) * $grid}]] -orientation R0 -exact
  $slice setPlacementStatus FIRM
  puts [format "%s at %.3f, slice %d" [$slice getName] $x $index]
  incr index
}
set unit_x [expr {floor(($die_width - $channel - $unit_width) / $grid) * $grid}]
set unit_y [expr {ceil(($keepout + $channel) / $grid) * $grid}]
place_macro -macro_name [$unit getName] -location [list $unit_x $unit_y] -orientation R0 -exact
$unit setPlacementStatus FIRM
set row_top [expr {max($channel + $slice_height, $unit_y + $unit_height)}]
set spine_bottom [expr {$row_top + $channel}]
puts [format "die %.3f x %.3f um (%.0f um2, %.3f:1), keep-out %.3f um, partition row up to %.3f um" \
  $die_width $die_height [expr {$die_width * $die_height}] [expr {$die_width / $die_height}] $keepout $row_top]

# Flow queue
# West of slice 0, mirrored so that its pins face the slice across a channel, and as high as the spine's
# bottom allows, since its control and address pins are at its top. Upright it takes M1 to M4, so no spine
# wire has to cross it.
set queue_x [expr {round($channel / $grid) * $grid}]
set queue_y [expr {floor(($spine_bottom - 1.0 - $queue_length) / $grid) * $grid}]
place_macro -macro_name [$queue getName] -location [list $queue_x $queue_y] -orientation MY -exact
$queue setPlacementStatus FIRM
puts [format "%s at %.3f %.3f MY" [$queue getName] [microns [[$queue getBBox] xMin]] [microns [[$queue getBBox] yMin]]]

# Spine
# The top's own logic has rows only above the partition row, so the channels stay plain and the keep-out holds
# no cell.
foreach row [[block] getRows] {
  if {[microns [[$row getBBox] yMin]] < $spine_bottom} {
    odb::dbRow_destroy $row
  }
}
set spine_top [microns [[[block] getCoreArea] yMax]]
puts [format "spine %.3f to %.3f um" $spine_bottom $spine_top]

# Keep-out
# The monitor's square takes the southeast corner: no cell, and no routing or power below M6.
set keepout_box [list [expr {$die_width - $keepout}] 0 $die_width $keepout]
create_blockage -region $keepout_box
foreach layer {M1 M2 M3 M4 M5} {
  odb::dbObstruction_create [block] [[[ord::get_db] getTech] findLayer $layer] \
    {*}[lmap value $keepout_box {dbu $value}]
}

# Taps and endcaps
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x 2 -halo_width_y 2

source [file join [file dirname [info script]] power.tcl]

# Pins
# Scan ports of each partition sit above it, the flow stream, clocks and registers in the middle under which the
# front end lies, refill on the west and the output stream on the east, both centred on the spine. They are
# placed after the power grid, so that the side pins can keep off the M6 straps.
set north_pitch 0.192
proc north_group {groups center} {
  global north_pitch
  lassign [ports_of $groups] names
  set first [expr {0.016 + $north_pitch * round(($center - [llength $names] * $north_pitch / 2) / $north_pitch)}]
  place_edge_pins north M5 $first $north_pitch $names
}
# A partition's scan pins sit over its west end, clear of the middle group that lies over slice 2.
set index 0
foreach slice $slices {
  set low [expr {16 + 6 * $index}]
  set high [expr {$low + 5}]
  north_group [list [list scan_in $low $high] [list scan_out $low $high]] [expr {[microns [[$slice getBBox] xMin]] + 4.0}]
  incr index
}
north_group {{scan_in 40 44} {scan_out 40 44}} [expr {[microns [[$unit getBBox] xMin]] + 4.0}]
north_group {
  {scan_in 0 15} {scan_out 0 15} {scan_en} {rst_n} {clk}
  {s_axis_flow_*}
  {lite_clk} {lite_rst_n} {s_axil_*}
} [expr {$die_width / 2}]

# Side pins alternate between M4 and M6, two tracks apart on each layer, centred on the spine, and an M6 pin
# never lands on an M6 supply strap. The output pins stand at the spine's east end above the consistency unit.
proc strap_spans {layer} {
  set spans {}
  set tech_layer [[[ord::get_db] getTech] findLayer $layer]
  foreach net {VDD VSS} {
    foreach swire [[[block] findNet $net] getSWires] {
      foreach shape [$swire getWires] {
        if {[$shape isVia] || [$shape getTechLayer] ne $tech_layer} continue
        lappend spans [list [microns [$shape yMin]] [microns [$shape yMax]]]
      }
    }
  }
  return $spans
}
proc side_positions {layer center pitch count spans} {
  set width [microns [[[[ord::get_db] getTech] findLayer $layer] getWidth]]
  set clear [expr {$width / 2 + 0.1}]
  set span [expr {$count * $pitch}]
  # The skipped straps lengthen the group, so it is laid out twice, the second time centred on its real length.
  foreach pass {first second} {
    set first [lindex [on_layer_track $layer west [list 0 [expr {$center - $span / 2}]]] 1]
    set positions {}
    set y $first
    while {[llength $positions] < $count} {
      set free 1
      foreach strap $spans {
        lassign $strap low high
        if {$y + $clear > $low && $y - $clear < $high} {
          set free 0
          break
        }
      }
      if {$free} {
        lappend positions $y
      }
      set y [expr {$y + $pitch}]
    }
    set span [expr {[lindex $positions end] - $first}]
  }
  return $positions
}
proc side_group {edge groups center} {
  lassign [ports_of $groups] names
  set layers {M4 {0.096 {}} M6 {0.128 {}}}
  dict set layers M6 [list 0.128 [strap_spans M6]]
  set lists {M4 {} M6 {}}
  set index 0
  foreach name $names {
    dict lappend lists [expr {$index % 2 ? "M6" : "M4"}] $name
    incr index
  }
  dict for {layer list} $lists {
    lassign [dict get $layers $layer] pitch spans
    set positions [side_positions $layer $center $pitch [llength $list] $spans]
    if {[lindex $positions end] > [microns [[[block] getCoreArea] yMax]]} {
      error [format "%s pins on %s reach %.2f um, above the core" $edge $layer [lindex $positions end]]
    }
    foreach name $list y $positions {
      place_edge_pins $edge $layer $y 0 [list $name]
    }
  }
}
set spine_middle [expr {($spine_bottom + $spine_top) / 2}]
side_group west {{m_axi_refill_ar*} {m_axi_refill_r*}} $spine_middle
side_group east {{m_axis_warp_*}} $spine_middle

foreach bterm [[block] getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && ![llength [$bterm getBPins]]} {
    error "pin [$bterm getName] has no place"
  }
}


save_stage 2_floorplan
