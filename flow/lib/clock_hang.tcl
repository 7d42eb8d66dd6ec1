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
