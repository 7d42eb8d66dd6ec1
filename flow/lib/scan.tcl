# Scan chains stitched by placement

# The clock port behind a clock pin, through clock gates, buffers and inverters
proc clock_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 16} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

proc scan_flops {} {
  set flops {}
  foreach inst [[block] getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }
  return $flops
}

# Flops in bands of rows, each band walked in the other direction from the one below
proc serpentine {flops band} {
  set keyed {}
  foreach flop $flops {
    set box [$flop getBBox]
    set row [expr {int([microns [$box yMin]] / $band)}]
    set x [microns [$box xMin]]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $flop]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

# Moves a pin to another net, and removes a tie cell that is left driving nothing
proc reconnect {term net} {
  set old [$term getNet]
  $term disconnect
  $term connect $net
  if {$old eq "NULL" || [llength [$old getBTerms]]} return
  set loads 0
  set ties {}
  foreach iterm [$old getITerms] {
    if {[string match TIE* [[[$iterm getInst] getMaster] getName]]} {
      lappend ties [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads == 0} {
    foreach tie $ties {
      odb::dbInst_destroy $tie
    }
    odb::dbNet_destroy $old
  }
}

proc net_of {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [block] $name]
    $iterm connect $net
  }
  return $net
}

# Chains by clock, each with the bits of scan_in and scan_out that it takes. SDFH has only QN, so the shifted
# data inverts at every flop of a chain.
proc stitch_scan_chains {chains max_length} {
  set block [block]
  set scan_enable [[port scan_en] getNet]
  set domains {}
  foreach flop [scan_flops] {
    dict lappend domains [clock_port [$flop findITerm CLK]] $flop
  }
  set report {}
  dict for {clock bits} $chains {
    if {![dict exists $domains $clock]} {
      error "no scan flops on $clock"
    }
    set flops [serpentine [dict get $domains $clock] 5.0]
    set length [expr {int(ceil(double([llength $flops]) / [llength $bits]))}]
    # Longer chains are stitched all the same, so that the rest of the flow runs, and the floorplan check fails
    if {$length > $max_length} {
      puts "warning: $clock has [llength $flops] flops, more than [llength $bits] chains of $max_length"
    }
    foreach bit $bits {
      set members [lrange $flops 0 [expr {$length - 1}]]
      set flops [lrange $flops $length end]
      set in [port scan_in $bit]
      set previous [$in getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_in_$bit"]
        $in connect $previous
      }
      foreach flop $members {
        reconnect [$flop findITerm SI] $previous
        reconnect [$flop findITerm SE] $scan_enable
        set previous [net_of [$flop findITerm QN] "scan_[$flop getName]_qn"]
      }
      reconnect [port scan_out $bit] $previous
      lappend report [list $clock $bit [llength $members]]
    }
    dict unset domains $clock
  }
  dict for {clock flops} $domains {
    puts "warning: [llength $flops] scan flops on '$clock' left out of the chains"
  }
  return $report
}
