# Procedures shared by the tree, routing and finishing stages

# The net of the ungated register tree under root whose driver stands nearest the given pin. The search runs
# through the tree's buffers and inverters and stops at clock gates, so that a macro hung on the result is
# never gated.
proc nearest_leaf_net {root pin} {
  lassign [box_center_um [$pin getBBox]] pin_x pin_y
  set nets [list $root]
  set best ""
  set best_distance 1e9
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    set has_register 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match {BUF*} $master] || [string match {INV*} $master]} {
        set output [$inst findITerm Y]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      } elseif {[string match {SDF*} $master] || [string match {DFF*} $master]} {
        set has_register 1
      }
    }
    if {!$has_register} continue
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} continue
    lassign [box_center_um [[$driver getInst] getBBox]] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no register net under [$root getName]"
  }
  return $best
}

# Timing and area reports of a stage, with a metrics file of key-value lines. The functional figures leave
# out the paths from scan_en, as placement does.
proc stage_reports {stage {extra {}}} {
  global build
  set report $build/reports/$stage
  report_checks -path_delay max -scenes ss -group_path_count 5 -fields {slew capacitance fanout} -digits 1 > $report.setup.rpt
  report_checks -path_delay min -scenes ff -group_path_count 5 -fields {slew capacitance fanout} -digits 1 > $report.hold.rpt
  report_checks -path_delay min -scenes ss -group_path_count 5 -digits 1 > $report.hold_ss.rpt
  report_clock_skew -digits 1 > $report.skew.rpt
  report_design_area > $report.area.rpt

  set metrics [dict create \
    setup_wns_ps [format %.1f [sta::worst_slack -max -scene ss]] \
    setup_tns_ps [format %.1f [sta::total_negative_slack -max -scene ss]] \
    hold_wns_ff_ps [format %.1f [sta::worst_slack -min -scene ff]] \
    hold_wns_ss_ps [format %.1f [sta::worst_slack -min -scene ss]] \
    cell_area_um2 [format %.1f [standard_cell_area]] \
    core_utilization_pct [format %.1f [expr {100 * [standard_cell_area] / [free_core_area]}]]]

  set_false_path -setup -from [get_ports scan_en]
  report_checks -path_delay max -scenes ss -group_path_count 5 -fields {slew capacitance fanout} -digits 1 > $report.setup_func.rpt
  report_checks -path_delay max -scenes ss -group_path_count 300 -format end -digits 1 > $report.setup_func_ends.rpt
  dict set metrics setup_wns_func_ps [format %.1f [sta::worst_slack -max -scene ss]]
  dict set metrics setup_tns_func_ps [format %.1f [sta::total_negative_slack -max -scene ss]]
  unset_path_exceptions -setup -from [get_ports scan_en]

  set metrics [dict merge $metrics $extra]
  set file [open $report.metrics w]
  dict for {key value} $metrics {
    puts $file "$key $value"
    puts "$key $value"
  }
  close $file
  return $metrics
}

# Total overflow from a global route's verbose table
proc route_overflow {log} {
  if {[regexp {\nTotal\s+\d+\s+\d+\s+[\d.]+%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)} $log -> horizontal vertical overflow]} {
    return $overflow
  }
  return unknown
}

# Hold repair with the kit's smaller delay cells. They fall under the *xp* cells that the flow bars, but each
# gives several times the delay of a BUFx2 at FF, so far fewer cells are needed. HB3 and HB4 stay barred,
# because at SS they cost 150 to 200 ps on paths that have little setup slack to give.
proc repair_hold {margin} {
  set delay_cells [get_lib_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R}]
  unset_dont_use $delay_cells
  repair_timing -hold -hold_margin $margin
  set_dont_use $delay_cells
}

# Hold repair as repair_hold, with the hold uncertainty between each pair of clocks in crossings raised to
# the given value for the repair and taken off after it
proc repair_hold_across {margin crossings uncertainty} {
  foreach {from to} $crossings {
    set_clock_uncertainty -hold $uncertainty -from [get_clocks $from] -to [get_clocks $to]
  }
  repair_hold $margin
  foreach {from to} $crossings {
    unset_clock_uncertainty -hold -from [get_clocks $from] -to [get_clocks $to]
  }
}

# Box of the top's keep-out, in dbu, from its routing blockages in the southeast corner of the die. It stops
# the flow if a layer below M6 has lost its blockage.
proc keepout_box {} {
  set die [[block] getDieArea]
  set found {}
  foreach obstruction [[block] getObstructions] {
    set box [$obstruction getBBox]
    if {[$box xMax] == [$die xMax] && [$box yMin] == [$die yMin]} {
      dict set found [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  foreach layer {M1 M2 M3 M4 M5} {
    if {![dict exists $found $layer]} {
      error "the keep-out has no routing blockage on $layer"
    }
  }
  return [dict get $found M1]
}
