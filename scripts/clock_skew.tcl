# Insertion delay of the lite_clk registers against the clk registers they exchange data with (sta, one corner)

set env(TIMING_STEP) load
source [file join [file dirname [info script]] flat_timing.tcl]
source [file join [file dirname [info script]] .. flow fwu_top lite_clock.tcl]

# Midway between the early and late arrival of the rising clock edge
proc insertion {register} {
  set pin [get_pins $register/CLK]
  return [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2}]
}

proc measure_skew {corner limit} {
  global work inputs
  load_flat_design func $corner
  if {[info exists ::clock_estimate]} {
    error "the top has no clock tree in [dict get $inputs fwu_top source], so no insertion delay can be measured"
  }

  if {![llength [all_registers -clock lite_clk -cells -edge_triggered]]} {
    error "no register is clocked by lite_clk"
  }

  # Register pairs, as the top's global-route stage finds them when it trims the lite_clk tree
  set pairs {}
  foreach pair [lite_pairs] {
    lassign $pair name partner
    dict set pairs $name $partner 1
  }

  set channel [open $work/clock_skew_$corner.rpt w]
  report_header $channel func $corner
  puts $channel "Each lite_clk register against every clk register it exchanges data with, limit $limit ps."
  puts $channel ""
  puts $channel [format "%-50s %9s %-50s %9s %7s" "lite_clk register" insertion "clk register" insertion skew]
  set lite_delays {}
  set core_delays {}
  set worst ""
  set failures 0
  dict for {name partners} $pairs {
    set lite_delay [insertion $name]
    dict set lite_delays $name $lite_delay
    foreach partner [dict keys $partners] {
      set core_delay [insertion $partner]
      dict set core_delays $partner $core_delay
      set skew [expr {$lite_delay - $core_delay}]
      puts $channel [format "%-50s %9.1f %-50s %9.1f %7.1f" $name $lite_delay $partner $core_delay $skew]
      if {abs($skew) > $limit} {
        incr failures
      }
      if {$worst eq "" || abs($skew) > abs([lindex $worst 0])} {
        set worst [list $skew $name $partner]
      }
    }
  }
  close $channel

  set lite_mean [expr {[tcl::mathop::+ {*}[dict values $lite_delays]] / [dict size $lite_delays]}]
  set core_mean [expr {[tcl::mathop::+ {*}[dict values $core_delays]] / [dict size $core_delays]}]
  lassign $worst skew name partner
  set verdict [expr {$failures ? "FAIL" : "PASS"}]
  puts [format "%s clock skew %s: %d lite_clk registers at %.1f ps, %d clk registers at %.1f ps, worst %.1f ps (%s against %s), %d pairs over %s ps" \
    $verdict $corner [dict size $lite_delays] $lite_mean [dict size $core_delays] $core_mean $skew $name $partner $failures $limit]
  puts "report in $work/clock_skew_$corner.rpt"
  return [expr {$failures > 0}]
}

set limit [expr {[info exists ::env(TIMING_SKEW_LIMIT)] ? $::env(TIMING_SKEW_LIMIT) : 40}]
set status [catch {
  set failures [measure_skew $::env(TIMING_CORNER) $limit]
} message]
if {$status} {
  puts "FAIL clock skew $::env(TIMING_CORNER): $message"
  exit 1
}
exit $failures
