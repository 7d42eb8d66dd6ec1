# Spare cell groups for metal-only changes

# Members of a group
# The kit has no 2:1 mux, so an AO22 with one of the inverters on its select stands in for one. Each flop has
# its own, so that both spare flops can hold with the pipeline.
set spare_gates {
  nand2 NAND2x1_ASAP7_75t_R
  nor2  NOR2x1_ASAP7_75t_R
  inv0  INVx1_ASAP7_75t_R
  inv1  INVx1_ASAP7_75t_R
  or2   OR2x2_ASAP7_75t_SL
  mux0  AO22x1_ASAP7_75t_R
  mux1  AO22x1_ASAP7_75t_R
}
set spare_flops {
  flop0 SDFHx1_ASAP7_75t_R
  flop1 SDFHx1_ASAP7_75t_R
}
set spare_tie TIELOx1_ASAP7_75t_R

proc spare_group_area {} {
  global spare_gates spare_flops spare_tie
  set area 0
  foreach {role master_name} [concat $spare_gates $spare_flops [list tie $spare_tie]] {
    set master [[ord::get_db] findMaster $master_name]
    set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
  return $area
}

proc row_at {x y} {
  foreach row [[block] getRows] {
    set box [$row getBBox]
    if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
      return $row
    }
  }
  return ""
}

proc in_blockage {x y} {
  foreach blockage [[block] getBlockages] {
    set box [$blockage getBBox]
    if {![$blockage isSoft] && $x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
      return 1
    }
  }
  return 0
}

# Grid points on rows, at a square pitch in um
proc spare_sites {pitch} {
  set core [[block] getCoreArea]
  set step [dbu $pitch]
  set sites {}
  for {set y [expr {[$core yMin] + $step / 2}]} {$y < [$core yMax]} {incr y $step} {
    for {set x [expr {[$core xMin] + $step / 2}]} {$x < [$core xMax]} {incr x $step} {
      if {[row_at $x $y] ne "" && ![in_blockage $x $y]} {
        lappend sites [list $x $y]
      }
    }
  }
  return $sites
}

# One group at a point in dbu, its cells side by side on the row there, inputs tied low
proc spare_group {index x y clock_net scan_enable_net} {
  global spare_gates spare_flops spare_tie
  set block [block]
  set row [row_at $x $y]
  set y [[$row getBBox] yMin]
  set tie_net [odb::dbNet_create $block spare_${index}_zero]
  set tie [odb::dbInst_create $block [[ord::get_db] findMaster $spare_tie] spare_${index}_tie]
  [$tie findITerm L] connect $tie_net
  set members [list $tie]
  foreach {role master_name} [concat $spare_gates $spare_flops] {
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] spare_${index}_$role]
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] ni {SIGNAL CLOCK} || [$iterm getIoType] ne "INPUT"} continue
      switch [[$iterm getMTerm] getName] {
        CLK { $iterm connect $clock_net }
        SE { $iterm connect $scan_enable_net }
        default { $iterm connect $tie_net }
      }
    }
    lappend members $inst
  }
  set left [expr {$x - [dbu 1.5]}]
  foreach inst $members {
    $inst setOrient [$row getOrient]
    $inst setLocation $left $y
    $inst setPlacementStatus PLACED
    set left [expr {$left + [[$inst getMaster] getWidth]}]
  }
}

# Groups on a square grid, the coarsest that gives the share of cell area and leaves no cell more
# than reach um from a group. Gates are dont_touch; the flops stay free for the clock tree builder.
proc insert_spare_groups {share reach clock_net scan_enable_net} {
  set needed [expr {int(ceil($share * [standard_cell_area] / [spare_group_area]))}]
  set pitch [expr {floor($reach * sqrt(2))}]
  while {[llength [set sites [spare_sites $pitch]]] < $needed && $pitch > 2} {
    set pitch [expr {$pitch - 0.5}]
  }

  # The grid steps give more sites than needed, so an evenly spread subset of them takes the groups
  set chosen {}
  for {set group 0} {$group < $needed} {incr group} {
    lappend chosen [lindex $sites [expr {int($group * [llength $sites] / $needed)}]]
  }

  set index 0
  foreach site $chosen {
    spare_group $index {*}$site $clock_net $scan_enable_net
    incr index
  }
  protect_spares
  puts [format "spares: %d groups at a %.1f um pitch, %.1f um2 (%d needed)" $index $pitch \
    [expr {$index * [spare_group_area]}] $needed]
}

# A further group at each register that a planned change will use, numbered on from the grid's groups
proc insert_spare_groups_at {patterns clock_net scan_enable_net} {
  set index [llength [get_cells -quiet spare_*_tie]]
  foreach pattern $patterns {
    foreach inst [[block] getInsts] {
      if {![string match $pattern [$inst getName]]} continue
      set box [$inst getBBox]
      spare_group $index [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] \
        $clock_net $scan_enable_net
      puts "spares: group $index at [$inst getName]"
      incr index
    }
  }
  protect_spares
}

# Supplies first, since dont_touch stops global_connect
proc protect_spares {} {
  global_connect
  set_dont_touch [get_cells -quiet {spare_*_nand2 spare_*_nor2 spare_*_inv? spare_*_or2 spare_*_mux? spare_*_tie}]
}

# Distance in um from a register to the nearest spare low-Vt OR2
proc spare_or_distance {name} {
  set register [[block] findInst $name]
  lassign [box_center_um [$register getBBox]] x y
  set nearest 1e9
  foreach inst [[block] getInsts] {
    if {![string match spare_*_or2 [$inst getName]]} continue
    lassign [box_center_um [$inst getBBox]] or_x or_y
    set nearest [expr {min($nearest, hypot($x - $or_x, $y - $or_y))}]
  }
  return $nearest
}

# Figures: groups, spare area against the other cells, and the farthest cell from a group
proc report_spares {} {
  set groups {}
  set spare_area 0
  set other_area 0
  set cells {}
  foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP}} continue
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    set box [$inst getBBox]
    set center [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    if {[regexp {^spare_(\d+)_} [$inst getName] -> group]} {
      set spare_area [expr {$spare_area + $area}]
      dict lappend groups $group $center
    } else {
      set other_area [expr {$other_area + $area}]
      lappend cells $center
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
      set distance [expr {hypot([lindex $cell 0] - [lindex $center 0], [lindex $cell 1] - [lindex $center 1])}]
      if {$distance < $nearest} {
        set nearest $distance
      }
    }
    if {$nearest > $farthest} {
      set farthest $nearest
    }
  }
  return [dict create groups [dict size $groups] spare_area_um2 [format %.2f $spare_area] \
    spare_share_pct [format %.2f [expr {100.0 * $spare_area / $other_area}]] \
    farthest_cell_um [format %.2f [microns $farthest]]]
}
