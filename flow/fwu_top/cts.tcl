# Chivilcoy-FWU top clock trees and post-tree repair
source [file join [file dirname [info script]] .. lib setup.tcl]
source [file join [file dirname [info script]] .. lib layout.tcl]
source [file join [file dirname [info script]] .. lib clock_hang.tcl]
open_stage 3_place
set_routing_layers -signal M2-M7 -clock M4-M7
set_wire_rc -clock -layer M5

set buffer_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
# Stages that only delay the clock drive one buffer close by. Stacked BUFx12f there had made the worst spot of
# static drop (eight of them at the flow queue's branch end), so they are smaller and stand 2 um apart.
set delay_master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L]
set delay_pitch 2.0
set scenes {ss ff}
# First guess of a buffer stage's delay, before one is measured
set first_stage [dict create ss 15.0 ff 8.0]

# Rising clock arrival at a pin in ps, midway between early and late, as a dict by scene
proc clock_arrival {pin clock} {
  set found [::clock_arrival::at_vertex [lindex [[get_pins $pin] vertices] 0] rise 1]
  if {![dict exists $found $clock]} {
    error "no $clock arrival at $pin"
  }
  return [dict map {scene seconds} [dict get $found $clock] {sta::time_sta_ui $seconds}]
}

proc mean_arrival {pins clock} {
  global scenes
  sta::worst_slack -max
  set sums {}
  foreach pin $pins {
    dict for {scene time} [clock_arrival $pin $clock] {
      if {[dict exists $sums $scene]} {
        set time [expr {[dict get $sums $scene] + $time}]
      }
      dict set sums $scene $time
    }
  }
  return [dict map {scene sum} $sums {expr {$sum / [llength $pins]}}]
}

# A buffer placed at x y (um) that takes over the given loads of a net, whose new net it returns
proc clock_buffer {name net loads x y {master ""}} {
  global buffer_master
  if {$master eq ""} {
    set master $buffer_master
  }
  set inst [odb::dbInst_create [block] $master $name]
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus PLACED
  set output [odb::dbNet_create [block] ${name}_clk]
  $output setSigType CLOCK
  foreach load $loads {
    $load disconnect
    $load connect $output
  }
  [$inst findITerm A] connect $net
  [$inst findITerm Y] connect $output
  return $output
}

proc input_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# Insertion delay of a partition at a corner
# The timing model records the shortest and longest rising clock path to the partition's registers, and we
# take the middle, which is within 10 ps of their mean on the routed partitions. A model written from a
# placed partition has an ideal clock: its registers are timed at the pin, so its insertion delay is zero.
proc partition_insertion {partition corner} {
  global root partition_views
  set file [open $root/build/$partition/$partition_views/${partition}_$corner.lib]
  set text [read $file]
  close $file
  foreach bound {min max} {
    if {![regexp "timing_type\\s*:\\s*${bound}_clock_tree_path\\s*;\\s*cell_rise\\(scalar\\)\\s*.\\s*values\\(\"(\[-0-9.eE+\]+)\"" \
          $text -> delay($bound)]} {
      error "no $bound clock tree path in the $corner model of $partition"
    }
  }
  if {$delay(min) == 0} {
    puts "clock: the $corner model of $partition has an ideal clock, taken as zero insertion delay"
    return 0.0
  }
  return [expr {($delay(min) + $delay(max)) / 2}]
}

# Clock pins of the top's registers that drive a partition's inputs or take its outputs
proc exchange_registers {inst} {
  set inputs {}
  set outputs {}
  foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
    set name [get_property $pin lib_pin_name]
    if {$name in {clk scan_en}} continue
    if {[get_property $pin direction] eq "input"} {
      lappend inputs $pin
    } else {
      lappend outputs $pin
    }
  }
  set cells [get_fanin -to $inputs -startpoints_only -only_cells -flat]
  lappend cells {*}[get_fanout -from $outputs -endpoints_only -only_cells -flat]
  set pins {}
  foreach cell $cells {
    if {[string match SDF* [get_property $cell ref_name]]} {
      dict set pins [get_full_name $cell]/CLK 1
    }
  }
  return [dict keys $pins]
}

# Clock pins of registers on one clock that exchange data with registers on the other, as two lists
proc crossing_registers {clock other} {
  set own {}
  set partners {}
  foreach cell [all_registers -clock $clock -cells -edge_triggered] {
    set outputs [get_pins -of_objects $cell -filter "direction == output"]
    set data [get_pins -of_objects $cell -filter "direction == input && lib_pin_name != CLK"]
    set linked [get_fanout -from $outputs -endpoints_only -only_cells -flat]
    lappend linked {*}[get_fanin -to $data -startpoints_only -only_cells -flat]
    foreach partner $linked {
      if {![string match SDF* [get_property $partner ref_name]]} continue
      set clocks [get_property [get_pins [get_full_name $partner]/CLK] clocks]
      if {[lsearch -exact [lmap entry $clocks {get_name $entry}] $other] >= 0} {
        dict set own [get_full_name $cell]/CLK 1
        dict set partners [get_full_name $partner]/CLK 1
      }
    }
  }
  return [list [dict keys $own] [dict keys $partners]]
}

# Gap in ps per scene, and whether one more stage of the given delays brings it nearer zero
proc wants_stage {gap stage} {
  set steps 0.0
  dict for {scene value} $gap {
    set steps [expr {$steps + $value / max([dict get $stage $scene], 1.0)}]
  }
  return [expr {$steps / [dict size $gap] >= 0.5}]
}

proc format_scenes {values} {
  set text {}
  dict for {scene value} $values {
    lappend text [format "%s %.1f" $scene $value]
  }
  return [join $text ", "]
}

# Macro and partition clock pins
# The tree builder would put the flow queue SRAM and the partitions on a macro tree of their own, with
# latencies it estimates at one corner. They are taken off the clock before the tree is built, and each gets
# a branch timed to its own insertion delay. The queue's insertion delay is a lead of its own: hung on the
# nearest leaf net, it saw the clock 60 to 90 ps after the front-end registers that take its read data, which
# then missed by up to 63.5 ps at SS, while its inputs kept 254 ps of setup and needed hold cells. Its branch
# makes it see the clock 80 ps (SS) and 45 ps (FF) ahead of the registers it exchanges data with.
set macro_lead {fakeram7_256x32 {ss 80.0 ff 45.0}}
set partition_pins {}
foreach macro [macro_instances] {
  set pin [$macro findITerm clk]
  if {[[$macro getMaster] getName] ni $partitions && ![dict exists $macro_lead [[$macro getMaster] getName]]} {
    error "no clock lead for the macro [$macro getName]"
  }
  lappend partition_pins $pin
  $pin disconnect
}

# Mean position in um of the instances of some pins
proc center_of {iterms} {
  set x 0.0
  set y 0.0
  foreach iterm $iterms {
    lassign [box_center_um [[$iterm getInst] getBBox]] member_x member_y
    set x [expr {$x + $member_x / [llength $iterms]}]
    set y [expr {$y + $member_y / [llength $iterms]}]
  }
  return [list $x $y]
}

# Loads sorted along the longer side of their spread, each as {position iterm}, and that side's length
proc along_spread {iterms} {
  set points {}
  foreach iterm $iterms {
    lappend points [list {*}[box_center_um [[$iterm getInst] getBBox]] $iterm]
  }
  set x [lsort -real [lmap point $points {lindex $point 0}]]
  set y [lsort -real [lmap point $points {lindex $point 1}]]
  set width [expr {[lindex $x end] - [lindex $x 0]}]
  set height [expr {[lindex $y end] - [lindex $y 0]}]
  set axis [expr {$width >= $height ? 0 : 1}]
  set loads [lsort -real -index 0 [lmap point $points {list [lindex $point $axis] [lindex $point 2]}]]
  return [list $loads [expr {max($width, $height)}]]
}

# Refill clock gates
# The refill data gates each clock about 260 registers spread over 115 um of the spine, so the tree builder
# hangs them near its root, about 190 ps ahead of the registers, and m_axi_refill_rvalid, which enables them,
# missed the gates by up to 68 ps at SS after the tree (the top with the flow queue at the west end). Each
# gate is cloned so that one clocks at most 24 registers that stand together, and hangs near the leaves.
proc clone_clock_gate {name group_size {master ""}} {
  set gate [[block] findInst $name]
  if {$gate eq "NULL"} {
    error "no clock gate $name"
  }
  if {$master ne ""} {
    $gate swapMaster [[ord::get_db] findMaster $master]
  }
  lassign [along_spread [input_loads [[$gate findITerm GCLK] getNet]]] loads
  set groups [expr {int(ceil([llength $loads] / double($group_size)))}]
  set size [expr {int(ceil([llength $loads] / double($groups)))}]
  for {set group 0} {$group < $groups} {incr group} {
    set members [lmap entry [lrange $loads [expr {$group * $size}] [expr {($group + 1) * $size - 1}]] {lindex $entry 1}]
    lassign [center_of $members] x y
    if {$group == 0} {
      set clone $gate
    } else {
      set clone [odb::dbInst_create [block] [$gate getMaster] ${name}_clone_$group]
      foreach pin {CLK ENA SE} {
        [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      set gated [odb::dbNet_create [block] ${name}_gclk_$group]
      [$clone findITerm GCLK] connect $gated
      foreach iterm $members {
        $iterm disconnect
        $iterm connect $gated
      }
    }
    $clone setPlacementStatus PLACED
    $clone setLocation [dbu $x] [dbu $y]
  }
  puts "clock: $name in $groups gates"
}
foreach gate {u_slice_data_gate u_unit_data_gate} {
  clone_clock_gate u_tile_cache.u_refill_port.$gate.u_icg 24
}

# The output FIFO's two entries of 525 registers each are cloned the same way. Whole, their gates saw the clock
# 255 ps ahead of the mean, and the enables from m_axis_warp_tready missed by up to 50 ps at global routing.
# Cloned, they still missed by up to 28.9 ps at global routing in the clean build of 3872ee8: a clone's clock
# pin stood 166 ps ahead of its registers, 78 ps of it in the gate itself driving its first tree buffer, and the
# gate's setup time was 73 ps at SS. The SLVT gate has 25 to 30 ps less setup time at SS for the same slews
# (the platform's SS Liberty) and a shorter clock-to-output delay, which the tree built below then balances,
# so that the clone's clock pin comes later. ASAP7's flavours share the footprint. The resizer leaves clock
# gates alone (set_dont_use ICG*), so the flavour stays to sign-off. These are 2 x 22 cells of the SLVT share.
foreach gate {u_head_gate u_tail_gate} {
  clone_clock_gate u_output.$gate.u_icg 24 ICGx1_ASAP7_75t_SL
}

# Stall register
# u_tile_cache.stall_q drives the partitions' stall inputs, whose budget (274 ps at SS in the slice) counts from
# the mean register clock. On T7 it stood behind the tile cache's compare gate, two levels of that gate's tree
# and three delay buffers that the tree builder put ahead of the gate, and saw the clock 65 ps after the mean.
# Flat timing then missed setup by 57.8 ps on its paths to the slices' SRAM address pins. The register gets a
# copy of the gate of its own, which is hung up the tree after it is built (below). Paths into stall_q kept
# 94 ps of setup at SS on T7, and the compare gate's other registers stay where they are (s5_absent_q[2] kept
# only 14 ps).
set stall_gate u_tile_cache.u_compare_gate.u_icg
set stall_register u_tile_cache.stall_q
proc own_clock_gate {name register clone_name} {
  set gate [[block] findInst $name]
  set flop [[block] findInst $register]
  if {$gate eq "NULL" || $flop eq "NULL"} {
    error "no clock gate $name or register $register"
  }
  set clone [odb::dbInst_create [block] [$gate getMaster] $clone_name]
  foreach pin {CLK ENA SE} {
    [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
  }
  set gated [odb::dbNet_create [block] ${clone_name}_gclk]
  $gated setSigType CLOCK
  [$clone findITerm GCLK] connect $gated
  set clock [$flop findITerm CLK]
  $clock disconnect
  $clock connect $gated
  lassign [$flop getLocation] x y
  $clone setLocation $x $y
  $clone setPlacementStatus PLACED
  puts "clock: $register on a copy of $name of its own"
}
own_clock_gate $stall_gate $stall_register ${stall_gate}_stall
global_connect
detailed_placement

# Register trees
# Leaf clusters of 30 um at most, as in the partitions
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L -buf_list {BUFx12f_ASAP7_75t_L} \
  -sink_clustering_enable -sink_clustering_max_diameter 30 -repair_clock_nets

global_connect
repair_clock_nets

# The stall register's gate passes the delay buffers above it, one at a time, while the register sees the
# clock later than the mean of all registers at SS.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
proc stall_lateness {} {
  global stall_register
  lassign [::clock_arrival::measure clk] name pins means
  set mean [sta::time_sta_ui [dict get $means ss]]
  return [expr {[dict get [clock_arrival $stall_register/CLK clk] ss] - $mean}]
}
while {[set late [stall_lateness]] > 0} {
  set driver [net_driver [[[[block] findInst ${stall_gate}_stall] findITerm CLK] getNet]]
  if {$driver eq "" || ![string match delaybuf_* [$driver getName]]} break
  hang_earlier ${stall_gate}_stall 1
  estimate_parasitics -placement
}
puts [format "clock: %s %.1f ps after the mean at SS" $stall_register [stall_lateness]]

# Wide leaves
# Behind a clock gate whose registers are spread along the spine, the tree builder left single leaf nets up to
# 122 um long (the output stream's s21_data registers), whose clock slew reached 141 ps at TT against 60 ps,
# and nets that reach registers 70 um from their buffer (the snapshot registers, 99 ps). The registers of
# such a net are shared out among copies of its buffer, one for each 40 um of their spread, each at the middle
# of its registers and driven from the same net, so that the stage count stays as built. Other loads stay on
# the buffer itself.
proc split_wide_leaves {span} {
  set split 0
  foreach net [[block] getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
    set registers {}
    foreach iterm [input_loads $net] {
      if {[string match SDF* [[[$iterm getInst] getMaster] getName]]} {
        lappend registers $iterm
      }
    }
    if {![llength $registers]} continue
    lassign [along_spread $registers] loads width
    set buffer [$driver getInst]
    lassign [box_center_um [$buffer getBBox]] driver_x driver_y
    set reach 0.0
    foreach iterm $registers {
      lassign [box_center_um [[$iterm getInst] getBBox]] x y
      set reach [expr {max($reach, abs($x - $driver_x) + abs($y - $driver_y))}]
    }
    if {$width <= $span && $reach <= $span} continue
    set input [[$buffer findITerm A] getNet]
    # Groups are cut by position, so that a register standing apart gets a copy of its own.
    set bins {}
    set start ""
    foreach entry $loads {
      lassign $entry position iterm
      if {$start eq "" || $position - $start > $span} {
        set start $position
        lappend bins {}
      }
      lset bins end [concat [lindex $bins end] [list $iterm]]
    }
    set groups [llength $bins]
    set others [expr {[llength [input_loads $net]] > [llength $registers]}]
    for {set group 0} {$group < $groups} {incr group} {
      set members [lindex $bins $group]
      lassign [center_of $members] x y
      if {$group == 0 && !$others} {
        set copy $buffer
      } else {
        set copy [odb::dbInst_create [block] [$buffer getMaster] [$buffer getName]_split_$group]
        [$copy findITerm A] connect $input
        set output [odb::dbNet_create [block] [$net getName]_split_$group]
        $output setSigType CLOCK
        [$copy findITerm Y] connect $output
        foreach iterm $members {
          $iterm disconnect
          $iterm connect $output
        }
      }
      $copy setLocation [dbu $x] [dbu $y]
      $copy setPlacementStatus PLACED
    }
    puts [format "clock: leaf %s of %.0f um in %d" [$net getName] $width $groups]
    incr split
  }
  return $split
}
puts "clock: [split_wide_leaves 40.0] wide leaves split"
global_connect
detailed_placement

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Partition branches
# Each partition pin gets a chain of buffers from the clock port, at most 80 um apart, down the middle of the
# spine and along its bottom row. Then the pin must see the clock a partition's insertion delay ahead of the
# top's registers that exchange data with it.
set clock_net [[port clk] getNet]
set register_roots [input_loads $clock_net]
lassign [box_center_um [[lindex [[port clk] getBPins] 0] getBBox]] port_x port_y
set spine_bottom 1e9
foreach row [[block] getRows] {
  set spine_bottom [expr {min($spine_bottom, [microns [[$row getBBox] yMin]])}]
}
set lane_y [expr {$spine_bottom + 0.5}]
set start_y [expr {$port_y - 2.0}]
set spacing 80.0

set branch_ends {}
foreach pin $partition_pins {
  set name [[$pin getInst] getName]
  lassign [box_center_um [$pin getBBox]] pin_x pin_y
  set length [expr {abs($pin_x - $port_x) + $start_y - $lane_y}]
  set stages [expr {max(1, int(ceil($length / $spacing)))}]
  set step [expr {$length / $stages}]
  set net $clock_net
  # The last stage stands at the pin's end of the lane. Without it, slice 0's pin hung on 80 um of wire (149 ps
  # of slew at TT).
  incr stages
  for {set stage 0} {$stage < $stages} {incr stage} {
    # Position along the path, from the port down to the lane and then along it
    set travel [expr {$stage * $step}]
    set drop [expr {$start_y - $lane_y}]
    if {$travel <= $drop} {
      set x $port_x
      set y [expr {$start_y - $travel}]
    } else {
      set x [expr {$port_x + ($pin_x > $port_x ? 1 : -1) * ($travel - $drop)}]
      set y $lane_y
    }
    set net [clock_buffer clk_${name}_$stage $net {} $x $y]
  }
  $pin connect $net
  dict set branch_ends $name [list $net $stages $pin_x $lane_y]
}
estimate_parasitics -placement

set targets {}
set insertion {}
foreach pin $partition_pins {
  set inst [$pin getInst]
  set name [$inst getName]
  set partition [[$inst getMaster] getName]
  foreach scene $scenes {
    if {[dict exists $macro_lead $partition]} {
      dict set insertion $name $scene [dict get $macro_lead $partition $scene]
    } else {
      dict set insertion $name $scene [partition_insertion $partition $scene]
    }
  }
  dict set targets $name [exchange_registers $inst]
}

# Gap per partition and scene: how much later its pin should see the clock than it does
proc partition_gaps {names} {
  global targets insertion
  set gaps {}
  foreach name $names {
    set registers [mean_arrival [dict get $targets $name] clk]
    set arrival [clock_arrival $name/clk clk]
    dict set gaps $name [dict map {scene time} $arrival {
      expr {[dict get $registers $scene] - [dict get $insertion $name $scene] - $time}
    }]
  }
  return $gaps
}

# Register tree delay
# Where a partition's insertion delay exceeds what its shortest branch leaves, the top's register trees
# start later, by a stage at a time at their roots.
set root_stages 0
set stage_delay $first_stage
while 1 {
  set gaps [partition_gaps [dict keys $targets]]
  set worst {}
  dict for {name gap} $gaps {
    dict for {scene value} $gap {
      if {![dict exists $worst $scene] || $value < [dict get $worst $scene]} {
        dict set worst $scene $value
      }
    }
  }
  puts "clock: earliest partition gap [format_scenes $worst]"
  if {![wants_stage [dict map {scene value} $worst {expr {-$value}}] $stage_delay] || $root_stages >= 16} break
  if {$root_stages == 0} {
    lassign [box_center_um [[[lindex $register_roots 0] getInst] getBBox]] root_x root_y
  }
  clock_buffer clk_root_delay_$root_stages $clock_net $register_roots [expr {$root_x + $root_stages * $delay_pitch}] $root_y \
    $delay_master
  set register_roots [list [[[block] findInst clk_root_delay_$root_stages] findITerm A]]
  incr root_stages
  estimate_parasitics -placement
}

# Branch delay
# Stages are added at the pin end of each branch while they bring its gap nearer zero at both corners.
dict for {name end} $branch_ends {
  lassign $end net stages x y
  set added 0
  while 1 {
    set gap [dict get [partition_gaps $name] $name]
    if {$added == 0} {
      set stage_delay $first_stage
    }
    if {![wants_stage $gap $stage_delay] || $added >= 16} break
    set toward [expr {$port_x > $x ? 1 : -1}]
    set net [clock_buffer clk_${name}_[expr {$stages + $added}] $net [input_loads $net] \
      [expr {$x + $toward * $added * $delay_pitch}] $y $delay_master]
    incr added
    estimate_parasitics -placement
    set after [dict get [partition_gaps $name] $name]
    set stage_delay [dict map {scene value} $gap {expr {$value - [dict get $after $scene]}}]
  }
  puts "clock: $name branch of [expr {$stages + $added}] stages, gap [format_scenes [dict get [partition_gaps $name] $name]]"
}

# lite_clk tree delay
# lite_clk has a tree of its own, far smaller than that of clk. Stages at its root bring its registers to
# the insertion delay of the clk registers they exchange data with.
lassign [crossing_registers lite_clk clk] lite_pins core_pins
set lite_net [[port lite_clk] getNet]
set lite_stages 0
set stage_delay $first_stage
set core [mean_arrival $core_pins clk]
while 1 {
  set lite [mean_arrival $lite_pins lite_clk]
  set gap [dict map {scene value} $core {expr {$value - [dict get $lite $scene]}}]
  puts "clock: lite_clk registers [format_scenes $lite], their clk partners [format_scenes $core]"
  if {![wants_stage $gap $stage_delay] || $lite_stages >= 24} break
  set loads [input_loads $lite_net]
  if {$lite_stages == 0} {
    lassign [box_center_um [[[lindex $loads 0] getInst] getBBox]] lite_x lite_y
  }
  clock_buffer lite_clk_root_delay_$lite_stages $lite_net $loads [expr {$lite_x + $lite_stages * $delay_pitch}] $lite_y \
    $delay_master
  incr lite_stages
  estimate_parasitics -placement
  set after_lite [mean_arrival $lite_pins lite_clk]
  set stage_delay [dict map {scene value} $after_lite {expr {max(1.0, $value - [dict get $lite $scene])}}]
}

# Refill port gates
# The refill port's registers stand at the west pins, at the far end of the trees from the clock port, and their
# clock gates saw the clock up to 146 ps ahead of the mean arrival that the port budgets count from. Each of
# those gates gets delay stages at its clock pin, as many as bring its registers nearest the mean of all clk
# registers, which moves the registers towards the mean and gives the enable paths from m_axi_refill_rvalid
# the same time. The stage delay is the last one measured on the lite_clk chain.
set core_mean [mean_arrival [lmap pin [all_registers -clock clk -clock_pins] {get_full_name $pin}] clk]
set gate_stages 0
foreach gate [[block] getInsts] {
  if {![string match u_tile_cache.u_refill_port.*icg* [$gate getName]]} continue
  set tree [list [[$gate findITerm GCLK] getNet]]
  set registers {}
  while {[llength $tree]} {
    set net [lindex $tree 0]
    set tree [lrange $tree 1 end]
    foreach iterm [input_loads $net] {
      set master [[[$iterm getInst] getMaster] getName]
      if {[string match SDF* $master]} {
        lappend registers [[$iterm getInst] getName]/CLK
      } elseif {[string match BUF* $master]} {
        lappend tree [[[$iterm getInst] findITerm Y] getNet]
      }
    }
  }
  if {![llength $registers]} continue
  set own [mean_arrival $registers clk]
  set steps [lmap scene $scenes {expr {([dict get $core_mean $scene] - [dict get $own $scene]) / [dict get $stage_delay $scene]}}]
  set count [expr {int(round([tcl::mathop::+ {*}$steps] / [llength $steps]))}]
  if {$count <= 0} continue
  lassign [box_center_um [$gate getBBox]] x y
  set clock_pin [$gate findITerm CLK]
  for {set stage 0} {$stage < $count} {incr stage} {
    clock_buffer [$gate getName]_delay_$stage [$clock_pin getNet] [list $clock_pin] \
      [expr {$x + ($stage + 1) * $delay_pitch}] $y $delay_master
  }
  incr gate_stages $count
  puts "clock: [$gate getName] [format_scenes $own] against [format_scenes $core_mean], $count stages"
}
puts "clock: $gate_stages delay stages at the refill port's gates"

# Placement of the new buffers
detailed_placement

# Propagated constraints
# The port budgets count from the mean register arrival, which the SDC measures only once the tree exists.
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

# Repair
# As in placement, setup repair leaves out the scan_en paths, which belong to shift. Hold repair sees them.
set_false_path -setup -from [get_ports scan_en]
repair_design
repair_timing -setup -setup_margin 10 -repair_tns 100

# Hold between the clocks keeps 60 ps at FF, the margin that the spare-cell change across them needs. The
# repair sees it as 60 ps more hold uncertainty between the two clocks.
set delay_cells_before [llength [get_cells -quiet -hierarchical -filter "ref_name =~ HB*"]]
repair_hold_across 6 {clk lite_clk lite_clk clk} 68
detailed_placement

# Legalizing the hold cells moves their neighbours, so setup is repaired once more, keeping every buffer.
estimate_parasitics -placement
repair_timing -setup -setup_margin 5 -repair_tns 100 -skip_buffer_removal
# No optimize_mirroring, which is not repeatable (see the placement script)
detailed_placement
check_placement -verbose
unset_path_exceptions -setup -from [get_ports scan_en]
global_connect

save_stage 4_cts

# Reports
estimate_parasitics -placement
set report [open $build/reports/4_cts.clock.rpt w]
set figures {}
set core_mean [mean_arrival [lmap pin [all_registers -clock clk -clock_pins] {get_full_name $pin}] clk]
puts $report "clk registers: [format_scenes $core_mean]"
dict for {name registers} $targets {
  set top [mean_arrival $registers clk]
  set arrival [clock_arrival $name/clk clk]
  set offset [dict map {scene time} $arrival {
    expr {$time + [dict get $insertion $name $scene] - [dict get $top $scene]}
  }]
  puts $report "$name: pin [format_scenes $arrival], insertion [format_scenes [dict get $insertion $name]],\
 registers against the top's [format_scenes $offset]"
  dict for {scene value} $offset {
    if {![dict exists $figures partition_offset_${scene}_ps] || abs($value) > abs([dict get $figures partition_offset_${scene}_ps])} {
      dict set figures partition_offset_${scene}_ps [format %.1f $value]
    }
  }
}
set lite [mean_arrival $lite_pins lite_clk]
set core [mean_arrival $core_pins clk]
puts $report "lite_clk registers [format_scenes $lite], their clk partners [format_scenes $core]"
foreach scene $scenes {
  dict set figures clk_insertion_${scene}_ps [format %.1f [dict get $core_mean $scene]]
  dict set figures lite_skew_${scene}_ps [format %.1f [expr {[dict get $lite $scene] - [dict get $core $scene]}]]
}
close $report
dict set figures hold_delay_cells [expr {[llength [get_cells -quiet -hierarchical -filter "ref_name =~ HB*"]] - $delay_cells_before}]
dict set figures root_delay_stages $root_stages
dict set figures lite_delay_stages $lite_stages
foreach {from to} {clk lite_clk lite_clk clk} {
  set path [lindex [find_timing_paths -path_delay min -from [get_clocks $from] -to [get_clocks $to] -scenes ff] 0]
  dict set figures hold_${from}_to_${to}_ff_ps [format %.1f [get_property $path slack]]
}
stage_reports 4_cts $figures
