# Chivilcoy-FWU top: lite_clk registers against the clk registers they exchange data with, on global routes
#
# The project's clock skew check limits the insertion delay of each lite_clk register against every clk
# register that it exchanges data with to 40 ps. The tree stage balances the mean of the two groups on
# placement parasitics, by buffer stages at the root of the lite_clk tree (cts.tcl, lite_clk tree delay). In
# release 1.1 that left the pairs at -60.7 to +0.6 ps at SS on the placement estimate and -50.7 to +15.7 ps on
# the extracted final routes, so the check failed by 10.7 ps. The clk partners fall in two groups, the front
# end's staged configuration registers, early, and its single control registers, late, so the mean sits near
# neither end. On the global routes of the same build the pairs read -53.7 to +15.1 ps at SS and -45.7 to
# -3.5 ps at FF, within 3 ps of the extracted final routes at both corners, so the chain is trimmed here, on
# the extremes of the pairs rather than on the means.

# Rising clock arrival in ps at a pin, midway between early and late, as a dict by scene
proc lite_pin_arrival {pin clock} {
  set found [::clock_arrival::at_vertex [lindex [[get_pins $pin] vertices] 0] rise 1]
  if {![dict exists $found $clock]} {
    error "no $clock arrival at $pin"
  }
  return [dict map {scene seconds} [dict get $found $clock] {sta::time_sta_ui $seconds}]
}

# Pairs of register names {lite_clk register, clk register}, found as the clock skew check finds them: each
# lite_clk register with the clk registers in its fan-out and fan-in
proc lite_pairs {} {
  set core {}
  foreach register [all_registers -clock clk -cells -edge_triggered] {
    dict set core [get_full_name $register] 1
  }
  set pairs {}
  foreach register [all_registers -clock lite_clk -cells -edge_triggered] {
    set name [get_full_name $register]
    set outputs [get_pins -of_objects $register -filter "direction == output"]
    set data [get_pins -of_objects $register -filter "direction == input && lib_pin_name != CLK"]
    set partners [get_fanout -from $outputs -endpoints_only -flat -only_cells -trace_arcs enabled]
    lappend partners {*}[get_fanin -to $data -startpoints_only -flat -only_cells -trace_arcs enabled]
    foreach partner $partners {
      set partner_name [get_full_name $partner]
      if {[dict exists $core $partner_name]} {
        dict set pairs "$name $partner_name" 1
      }
    }
  }
  if {![dict size $pairs]} {
    error "no lite_clk register exchanges data with a clk register"
  }
  return [dict keys $pairs]
}

# Least and greatest skew (lite_clk register minus clk register) over the pairs, as a dict by scene of
# {least greatest least_pair greatest_pair}
proc lite_pair_range {pairs} {
  sta::worst_slack -max
  set arrivals {}
  set range {}
  foreach pair $pairs {
    lassign $pair lite core
    foreach {name clock} [list $lite lite_clk $core clk] {
      if {![dict exists $arrivals $name]} {
        dict set arrivals $name [lite_pin_arrival $name/CLK $clock]
      }
    }
    dict for {scene time} [dict get $arrivals $lite] {
      set skew [expr {$time - [dict get $arrivals $core $scene]}]
      if {![dict exists $range $scene]} {
        dict set range $scene [list $skew $skew $pair $pair]
        continue
      }
      lassign [dict get $range $scene] least greatest least_pair greatest_pair
      if {$skew < $least} {
        set least $skew
        set least_pair $pair
      }
      if {$skew > $greatest} {
        set greatest $skew
        set greatest_pair $pair
      }
      dict set range $scene [list $least $greatest $least_pair $greatest_pair]
    }
  }
  return $range
}

proc format_pair_range {range} {
  set text {}
  dict for {scene entry} $range {
    lassign $entry least greatest
    lappend text [format "%s %.1f to %.1f" $scene $least $greatest]
  }
  return [join $text ", "]
}

# Worst absolute skew over the scenes if every lite_clk register moved by the given shift (dict by scene)
proc lite_worst_skew {range shift} {
  set worst 0.0
  dict for {scene entry} $range {
    lassign $entry least greatest
    set moved [dict get $shift $scene]
    set worst [expr {max($worst, abs($least + $moved), abs($greatest + $moved))}]
  }
  return $worst
}

# The tree stage's delay stages, from the lite_clk port towards the tree. Each new stage took over the
# port net's loads, so the highest number stands next to the port.
proc lite_chain {} {
  set stages {}
  foreach inst [[block] getInsts] {
    if {[regexp {^lite_clk_root_delay_([0-9]+)$} [$inst getName] -> number]} {
      lappend stages [list $number $inst]
    }
  }
  return [lmap entry [lsort -integer -decreasing -index 0 $stages] {lindex $entry 1}]
}

# Mean delay of one stage of the chain, per scene, over the stages whose input and the next stage's input
# are both timed
proc lite_stage_delay {chain} {
  if {[llength $chain] < 2} {
    error "the lite_clk chain has [llength $chain] stages, too few to measure one"
  }
  set sums {}
  for {set index 0} {$index < [llength $chain] - 1} {incr index} {
    set here [lite_pin_arrival [[lindex $chain $index] getName]/A lite_clk]
    set next [lite_pin_arrival [[lindex $chain [expr {$index + 1}]] getName]/A lite_clk]
    dict for {scene time} $here {
      set sum [expr {[dict exists $sums $scene] ? [dict get $sums $scene] : 0.0}]
      dict set sums $scene [expr {$sum + [dict get $next $scene] - $time}]
    }
  }
  return [dict map {scene sum} $sums {expr {$sum / ([llength $chain] - 1)}}]
}

# Stages added (positive) or taken off (negative) at the port end of the chain, the count that brings the
# worst pair nearest zero at the stage delay measured, between -limit and +limit. It edits the database
# without placing: the caller legalizes and routes. Returns the count.
proc trim_lite_chain {limit} {
  set chain [lite_chain]
  set pairs [lite_pairs]
  set range [lite_pair_range $pairs]
  set stage [lite_stage_delay $chain]
  set best 0
  set best_worst [lite_worst_skew $range [dict map {scene delay} $stage {expr 0.0}]]
  for {set count [expr {-min($limit, [llength $chain] - 1)}]} {$count <= $limit} {incr count} {
    set worst [lite_worst_skew $range [dict map {scene delay} $stage {expr {$count * $delay}}]]
    if {$worst < $best_worst - 0.5} {
      set best $count
      set best_worst $worst
    }
  }
  puts "clock: [llength $pairs] lite_clk pairs at [format_pair_range $range], stage [join [lmap {scene delay} $stage {format "%s %.1f" $scene $delay}] ", "]"

  set port_net [[port lite_clk] getNet]
  set master [[lindex $chain 0] getMaster]
  for {set step 0} {$step < $best} {incr step} {
    # A new stage at the port, 2 um beyond the last, as in the tree stage
    set last [lindex $chain 0]
    regexp {([0-9]+)$} [$last getName] -> number
    set name lite_clk_root_delay_[expr {$number + 1}]
    lassign [$last getLocation] x y
    set inst [odb::dbInst_create [block] $master $name]
    $inst setLocation [expr {$x + [dbu 2.0]}] $y
    $inst setPlacementStatus PLACED
    set output [odb::dbNet_create [block] ${name}_clk]
    $output setSigType CLOCK
    set input [$last findITerm A]
    $input disconnect
    $input connect $output
    [$inst findITerm A] connect $port_net
    [$inst findITerm Y] connect $output
    set chain [linsert $chain 0 $inst]
  }
  for {set step 0} {$step > $best} {incr step -1} {
    # The stage next to the port goes, and the next one takes the port net
    set first [lindex $chain 0]
    set output [[$first findITerm Y] getNet]
    set next [[lindex $chain 1] findITerm A]
    $next disconnect
    odb::dbInst_destroy $first
    odb::dbNet_destroy $output
    $next connect $port_net
    set chain [lrange $chain 1 end]
  }
  puts [format "clock: %+d lite_clk stages at the port, %d in the chain, worst pair %.1f ps expected" \
    $best [llength $chain] $best_worst]
  return $best
}
