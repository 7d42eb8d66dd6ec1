# Clock gates hung higher up a built clock tree, for the tree stages of every level
#
# hang_earlier connects a gate's clock pin to the net above the given number of tree buffers. A buffer left
# without a load goes with its net.

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc hang_earlier {gate_name count} {
  set gate [[block] findInst $gate_name]
  if {$gate eq "NULL"} {
    error "no clock gate $gate_name"
  }
  set pin [$gate findITerm CLK]
  set net [$pin getNet]
  set passed {}
  for {set step 0} {$step < $count} {incr step} {
    set driver [net_driver $net]
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      error "$gate_name: [$net getName] is not driven by a tree buffer"
    }
    lappend passed [$driver getName]
    set net [[$driver findITerm A] getNet]
  }
  set old [$pin getNet]
  $pin disconnect
  $pin connect $net
  while {[llength [$old getITerms]] == 1} {
    set driver [net_driver $old]
    set above [[$driver findITerm A] getNet]
    puts "clock: [$driver getName] removed without a load"
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $old
    set old $above
  }
  puts "clock: $gate_name on [$net getName], past [join $passed {, }]"
}

# Names of the registers that a gate clocks, through the tree buffers below it
proc gated_registers {gate_name} {
  set gate [[block] findInst $gate_name]
  if {$gate eq "NULL"} {
    error "no clock gate $gate_name"
  }
  set names {}
  set nets [list [[$gate findITerm GCLK] getNet]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    # The tree builder's dummy loads (clkload*) are buffers without an output net
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDF* $master]} {
        lappend names [$inst getName]
      } elseif {[string match BUF* $master]} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  if {![llength $names]} {
    error "clock gate $gate_name clocks no register"
  }
  return $names
}

# Mean clock arrival in ps at a corner over the given registers, from the SDC's measure of the tree
proc mean_register_arrival {names corner} {
  set wanted [dict create]
  foreach name $names {
    dict set wanted $name 1
  }
  lassign [::clock_arrival::measure clk] clock pins means
  set sum 0.0
  set count 0
  dict for {pin corners} $pins {
    set name [[sta::sta_to_db_inst [$pin instance]] getName]
    if {[dict exists $wanted $name]} {
      set sum [expr {$sum + [dict get $corners $corner]}]
      incr count
    }
  }
  if {$count != [dict size $wanted]} {
    error "clock arrival found at $count of [dict size $wanted] registers"
  }
  return [sta::time_sta_ui [expr {$sum / $count}]]
}

# hang_to_lead hangs a gate higher, one tree buffer at a time, until its registers see the clock at least
# lead ps (at the corner) before the registers of the reference gate, or until its clock pin hangs on no tree
# buffer. It needs propagated clocks and placement parasitics, and returns the lead reached.
proc hang_to_lead {gate_name reference lead corner} {
  set registers [gated_registers $gate_name]
  set references [gated_registers $reference]
  while 1 {
    set reached [expr {[mean_register_arrival $references $corner] - [mean_register_arrival $registers $corner]}]
    if {$reached >= $lead} break
    set driver [net_driver [[[[block] findInst $gate_name] findITerm CLK] getNet]]
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} break
    hang_earlier $gate_name 1
    estimate_parasitics -placement
  }
  puts [format "clock: %s leads %s by %.1f ps at %s" $gate_name $reference $reached $corner]
  return $reached
}
