# Setup reserve of the consistency unit's compare-result register and the spare OR beside it (openroad -exit)
source [file join [file dirname [info script]] .. flow lib setup.tcl]
set ::clock_tree_built 1
set least_slack 100.0
set reach 5.0

# Register that drives an output port through buffers and inverters
proc port_register {name} {
  set net [[port $name] getNet]
  for {set depth 0} {$depth < 8} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      error "no driver on [$net getName]"
    }
    set inst [$driver getInst]
    if {[[$inst getMaster] isSequential]} {
      if {![string match "$name\$*" [$inst getName]] && ![string match ${name}_reg* [$inst getName]]} {
        error "port $name comes from register [$inst getName]"
      }
      return $inst
    }
    if {![regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
      error "port $name is driven through [[$inst getMaster] getName] [$inst getName]"
    }
    set net [[$inst findITerm A] getNet]
  }
  error "no register behind port $name"
}

# A spare gate is free while every input hangs on a tie cell
proc tied_off {inst} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return 0
    }
    set tied 0
    foreach other [$net getITerms] {
      if {[$other isOutputSignal] && [string match TIE* [[[$other getInst] getMaster] getName]]} {
        set tied 1
      }
    }
    if {!$tied} {
      return 0
    }
  }
  return 1
}

set passed 0
set failed 0
proc verdict {ok name figure} {
  global passed failed
  if {$ok} {
    incr passed
    puts "PASS $name: $figure"
  } else {
    incr failed
    puts "FAIL $name: $figure"
  }
}

set status [catch {
  set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$root/build/fwu_consistency/6_final.odb"}]
  set parasitics [expr {[info exists ::env(CHECK_SPEF)] ? $::env(CHECK_SPEF) : "[file rootname $database].spef"}]
  foreach path [list $database $parasitics] {
    if {![file exists $path]} {
      error "missing $path"
    }
  }
  if {"ss" ni $corners} {
    error "the SS corner is not loaded"
  }
  read_db $database
  design_settings
  read_constraints
  read_spef -corner ss $parasitics
  set register [port_register result_occluded]
  set name [$register getName]

  # Setup at SS
  set endpoint [get_pins $name/D]
  report_checks -path_delay max -scenes ss -to $endpoint -fields {slew capacitance fanout} -digits 1 \
    > $build/reports/compare_slack.rpt
  set paths [find_timing_paths -to $endpoint -path_delay max -scenes ss]
  if {![llength $paths]} {
    error "no constrained path to $name/D"
  }
  set slack [get_property [lindex $paths 0] slack]
  verdict [expr {$slack >= $least_slack}] compare_slack \
    [format "%s/D %.1f ps at SS, at least %.0f ps" $name $slack $least_slack]

  # Spare OR
  lassign [box_center_um [$register getBBox]] x y
  set nearest ""
  set distance 1e9
  foreach inst [[block] getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match spare_* [$inst getName]] || ![regexp {^OR\d.*_ASAP7_75t_S?L$} $master]} continue
    if {![tied_off $inst]} continue
    lassign [box_center_um [$inst getBBox]] or_x or_y
    if {hypot($x - $or_x, $y - $or_y) < $distance} {
      set distance [expr {hypot($x - $or_x, $y - $or_y)}]
      set nearest "[$inst getName] ($master)"
    }
  }
  if {$nearest eq ""} {
    verdict 0 spare_or "no free low-Vt spare OR in the unit"
  } else {
    verdict [expr {$distance <= $reach}] spare_or \
      [format "%s at %.2f um from %s, at most %.1f um" $nearest $distance $name $reach]
  }
} message]
if {$status} {
  incr failed
  puts "FAIL compare_slack: $message"
}

puts "compare_slack: $passed passed, $failed failed ([expr {[info exists database] ? $database : "no database"}])"
if {$failed || $passed == 0} {
  exit 1
}
