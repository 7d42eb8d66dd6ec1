# Kit, corners and common procedures for every stage

set root [file normalize [file join [file dirname [info script]] .. ..]]
set level $::env(LEVEL)
set build [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : "$root/build/$level"}]
set platform [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]/platforms/asap7
file mkdir $build/reports

set_thread_count [expr {[info exists ::env(FLOW_THREADS)] ? $::env(FLOW_THREADS) : 4}]

# Partitions are hardened blocks at the top, each with an abstract and one Liberty view per corner. The top
# takes the views of the routed partitions, or those written at another stage for early work.
set partitions {fwu_warp_slice fwu_consistency}
set partition_views [expr {[info exists ::env(FLOW_PARTITION_VIEWS)] ? $::env(FLOW_PARTITION_VIEWS) : "6_abstract"}]

# Technology and cells
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x128 fakeram7_256x32} {
  read_lef $platform/lef/$macro.lef
}
if {$level eq "fwu_top"} {
  foreach partition $partitions {
    read_lef $root/build/$partition/$partition_views/$partition.lef
  }
}

source $platform/liberty_suppressions.tcl

# OpenSTA ignores a second library of the same name, so each corner gets a renamed copy of the macro view
proc corner_view {macro corner} {
  global platform build
  file mkdir $build/views
  set copy $build/views/${macro}_$corner.lib
  set source [open $platform/lib/NLDM/$macro.lib]
  set text [read $source]
  close $source
  regsub {library\s*\(\s*(\w+)\s*\)} $text "library (\\1_$corner)" text
  set target [open $copy w]
  puts -nonewline $target $text
  close $target
  return $copy
}

# Corners
# The SRAM models are typical only, so both corners read the same view and the SDC derates it. A session that
# writes a timing model loads one corner, because a second one would leak into its arcs.
set corners [expr {[info exists ::env(FLOW_CORNERS)] ? $::env(FLOW_CORNERS) : "ss ff"}]
define_corners {*}$corners
foreach corner $corners {
  set process [string toupper $corner]
  foreach vt {RVT LVT SLVT} {
    foreach name [list AO_${vt}_${process}_nldm_211120.lib.gz INVBUF_${vt}_${process}_nldm_220122.lib.gz \
                       OA_${vt}_${process}_nldm_211120.lib.gz SIMPLE_${vt}_${process}_nldm_211120.lib.gz \
                       SEQ_${vt}_${process}_nldm_220123.lib] {
      read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_$name
    }
  }
  foreach macro {fakeram_256x128 fakeram7_256x32} {
    read_liberty -corner $corner [corner_view $macro $corner]
  }
  if {$level eq "fwu_top"} {
    foreach partition $partitions {
      read_liberty -corner $corner $root/build/$partition/$partition_views/${partition}_$corner.lib
    }
  }
}

# Wire parasitics and cells kept out of repair, once a design is loaded
proc design_settings {} {
  global platform
  source $platform/setRC.tcl
  # M8 and M9 carry only power, and the drop analysis stops without their resistance
  set_layer_rc -layer M8 -resistance 0.01 -capacitance 0.14
  set_layer_rc -layer M9 -resistance 0.01 -capacitance 0.14

  # Scan flops and clock gates come only from synthesis, spares and scan insertion
  set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFF* DHL* DLL*}]
}

proc read_constraints {} {
  read_sdc $::env(FLOW_SDC)
}

proc read_netlist {} {
  global build level
  read_verilog $build/1_synth.v
  link_design $level
  design_settings
}

proc open_stage {name} {
  global build
  read_db $build/$name.odb
  design_settings
  read_constraints
}

proc block {} {
  return [[[ord::get_db] getChip] getBlock]
}

proc microns {dbu} {
  return [expr {double($dbu) / [[ord::get_db] getDbuPerMicron]}]
}

proc dbu {microns} {
  return [expr {round($microns * [[ord::get_db] getDbuPerMicron])}]
}

# Hard macros and hardened partitions, sorted by instance name
proc macro_instances {{master_pattern *}} {
  set by_name {}
  foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] && [string match $master_pattern [$master getName]]} {
      dict set by_name [$inst getName] $inst
    }
  }
  set found {}
  foreach name [lsort -dictionary [dict keys $by_name]] {
    lappend found [dict get $by_name $name]
  }
  return $found
}

proc box_center_um {box} {
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# Standard-cell area in um2, taps and fill left out
proc standard_cell_area {} {
  set area 0
  foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP}} continue
    set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
  return $area
}

# Lowest y at or above the given one, in um, that is offset from the M4 tracks by the given amount. A macro
# flipped about x needs 0.024 and an upright one 0, so that the pins of both land on track.
proc on_track {y offset} {
  set pitch 0.048
  return [expr {ceil(($y - $offset) / $pitch - 1e-6) * $pitch + $offset}]
}

# Die and core, with two rows of margin so that the outer rails and their vias stay inside the die
proc die_and_core {core_width core_height} {
  set margin 0.54
  initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 [expr {$core_width + 2 * $margin}] [expr {$core_height + 2 * $margin}]] \
    -core_area [list $margin $margin [expr {$core_width + $margin}] [expr {$core_height + $margin}]]
  return $margin
}

# Share of standard cells in SLVT, in percent
proc slvt_share {} {
  set cells 0
  set slvt 0
  foreach inst [[block] getInsts] {
    set name [[$inst getMaster] getName]
    if {![string match *_ASAP7_75t_* $name] || [string match TAPCELL* $name]} continue
    incr cells
    if {[string match *_ASAP7_75t_SL $name]} {
      incr slvt
    }
  }
  return [expr {100.0 * $slvt / max($cells, 1)}]
}

# Core area less the macros, in um2
proc free_core_area {} {
  set core [[block] getCoreArea]
  set area [expr {[microns [$core dx]] * [microns [$core dy]]}]
  foreach inst [macro_instances] {
    set box [$inst getBBox]
    set area [expr {$area - [microns [$box getDX]] * [microns [$box getDY]]}]
  }
  return $area
}

proc save_stage {name} {
  global build
  write_db $build/$name.odb
  puts "saved $build/$name.odb"
}

# A port by name, or a bit of a bus port, whether the netlist kept the bus or escaped its bits
proc port {name {bit ""}} {
  set block [block]
  if {$bit eq ""} {
    set bterm [$block findBTerm $name]
  } else {
    set bterm [$block findBTerm "$name\[$bit\]"]
    if {$bterm eq "NULL"} {
      set bterm [$block findBTerm "$name\\\[$bit\\\]"]
    }
  }
  if {$bterm eq "NULL"} {
    error "no port $name $bit"
  }
  return $bterm
}

# Port names for pin groups: {pattern} takes every scalar or bus whose name matches, {pattern low high} a range
# of bits. Names come out grouped by bus, lowest bit first.
proc ports_of {groups} {
  set names {}
  foreach bterm [[block] getBTerms] {
    set net [$bterm getNet]
    if {[$net getSigType] in {POWER GROUND}} continue
    lappend names [$bterm getName]
  }
  set taken {}
  set ordered {}
  foreach group $groups {
    lassign $group pattern low high
    set bits {}
    foreach name $names {
      if {[dict exists $taken $name]} continue
      if {[regexp {^(.*?)\\?\[([0-9]+)\\?\]$} $name -> stem bit]} {
        if {![string match $pattern $stem] || ($low ne "" && ($bit < $low || $bit > $high))} continue
        lappend bits [list $stem $bit $name]
      } elseif {[string match $pattern $name]} {
        lappend bits [list $name -1 $name]
      }
    }
    foreach bit [lsort -dictionary -index 0 [lsort -integer -index 1 $bits]] {
      lappend ordered [lindex $bit 2]
      dict set taken [lindex $bit 2] 1
    }
  }
  set rest {}
  foreach name $names {
    if {![dict exists $taken $name]} {
      lappend rest $name
    }
  }
  return [list $ordered $rest]
}

# Pin centre moved onto the nearest track of its layer, across the edge
proc on_layer_track {layer edge location} {
  set grid [[block] findTrackGrid [[[ord::get_db] getTech] findLayer $layer]]
  if {$grid eq "NULL"} {
    return $location
  }
  lassign $location x y
  if {$edge in {north south}} {
    if {[$grid getNumGridPatternsX] == 0} { return $location }
    lassign [$grid getGridPatternX 0] origin count step
    set x [microns [expr {$origin + round(([dbu $x] - $origin) / double($step)) * $step}]]
  } else {
    if {[$grid getNumGridPatternsY] == 0} { return $location }
    lassign [$grid getGridPatternY 0] origin count step
    set y [microns [expr {$origin + round(([dbu $y] - $origin) / double($step)) * $step}]]
  }
  return [list $x $y]
}

# Pins in the given order along one edge, the first centred at offset um from the edge's low end
proc place_edge_pins {edge layer offset pitch names} {
  set die [[block] getDieArea]
  set layer_width [microns [[[[ord::get_db] getTech] findLayer $layer] getWidth]]
  set depth 0.256
  set position $offset
  foreach name $names {
    switch $edge {
      north { set location [list [expr {[microns [$die xMin]] + $position}] [expr {[microns [$die yMax]] - $depth / 2}]] }
      south { set location [list [expr {[microns [$die xMin]] + $position}] [expr {[microns [$die yMin]] + $depth / 2}]] }
      east  { set location [list [expr {[microns [$die xMax]] - $depth / 2}] [expr {[microns [$die yMin]] + $position}]] }
      west  { set location [list [expr {[microns [$die xMin]] + $depth / 2}] [expr {[microns [$die yMin]] + $position}]] }
    }
    set location [on_layer_track $layer $edge $location]
    set size [expr {$edge in {north south} ? [list $layer_width $depth] : [list $depth $layer_width]}]
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -placed_status
    set position [expr {$position + $pitch}]
  }
}
