# Chivilcoy-FWU top global routing: layers, hold margins and the end of the stage, for both of its sessions
#
# The stage runs in two sessions. global_route.tcl routes and repairs, and global_route_hold.tcl repairs hold
# once more on the saved database before detailed routing (see there).

source [file join [file dirname [info script]] lite_clock.tcl]

# Layers
# Signals run up to M7, under the M8/M9 mesh, and the clock stays on M4 to M7, against which the tree was sized.
set_routing_layers -signal M2-M7 -clock M4-M7
# A fifth of each layer is held back for the detailed router. With a quarter, the first global route fitted
# at 20% use, but the incremental route after repair overflowed by one track in three gcells of the refill
# logic near (212, 197), where the tool asked for 22%.
if {![info exists route_adjustment]} {
  set route_adjustment 0.20
}
set_global_routing_layer_adjustment M2-M7 $route_adjustment
set congestion $build/reports/5_congestion.rpt

set partition_clocks [get_pins -of_objects [get_cells [lmap inst [macro_instances fwu_*] {$inst getName}]] -filter "lib_pin_name == clk"]

# Hold margins
# Hold is repaired to 6 ps, and to 12 ps at the partitions' inputs, which lost up to 11 ps between global
# routing and the extracted routes (the consistency unit's sample inputs). A margin of 12 ps everywhere had put
# delay cells on the refill port's inputs, which then missed setup. The paths between the clocks keep their
# 60 ps and 16 ps more, since the flat run of the routed top found 14.6 ps less than global routing did.
#
# Two groups of paths get more, from the routed T7 (runs/top_integration.rst):
# - Paths from the scan_in ports: the estimate put 24.6 fF on scan_in[3]'s port buffer where the route has
#   16.6 fF, and the mean register clock that the port budget counts from 29 ps later than routed, so scan_in[3]
#   to u_output.tail_data[16]/SI read +31.3 ps at SS at global routing and -9.9 ps extracted. Their inputs are
#   taken 48 ps earlier for the repair. These paths carry scan data, which the functional mode does not time.
#   A register's own clock uncertainty would do the same, but it would also hold back the refill data that
#   three of the first registers of the chains capture.
# - Paths from partition outputs: a partition's timing view has one clock-to-output arc, which reads later
#   than the partition's fastest path, so u_slice2 result_data[21] to u_output.s20_data[277] kept +0.9 ps at FF
#   on the top alone and -17.9 ps in flat timing. The registers that they reach get 24 ps more, as their own
#   clock uncertainty, which replaces the SDC's 8 ps for every path that such a register captures.
proc registers_reached {nets depth} {
  set found {}
  set seen {}
  set frontier $nets
  for {set level 0} {$level <= $depth && [llength $frontier]} {incr level} {
    set next {}
    foreach net $frontier {
      if {[dict exists $seen [$net getId]]} continue
      dict set seen [$net getId] 1
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock] || [$inst findITerm CLK] ne "NULL" && ![string match SDF* [$master getName]]} continue
        if {[string match SDF* [$master getName]]} {
          dict set found [$inst getName]/CLK 1
          continue
        }
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend next [$output getNet]
          }
        }
      }
    }
    set frontier $next
  }
  return [dict keys $found]
}
set partition_outputs {}
foreach inst [macro_instances fwu_*] {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend partition_outputs [$iterm getNet]
    }
  }
}
# Database names keep their brackets escaped, and get_pins takes a list of names without the escapes.
proc pins_named {names} {
  return [get_pins [lmap name $names {string map {\\[ [ \\] ]} $name}]]
}
set output_fed [pins_named [registers_reached $partition_outputs 3]]
puts "hold: [llength $output_fed] registers fed from partition outputs"
# The scan inputs' budgets as in the SDC, section Scan: scan_in[15] on lite_clk, the others on clk. Both
# settings take the register nearest the mean on the estimated routes, where the SDC, read before them, took
# it on the tree alone.
set scan_lite [get_ports {scan_in[15]}]
set scan_core [lsearch -all -inline -not [get_ports scan_in*] $scan_lite]
proc scan_input_hold {min} {
  global scan_core scan_lite
  set_input_delay {*}[at_mean_arrival clk] -min $min $scan_core
  set_input_delay {*}[at_mean_arrival lite_clk] -min $min $scan_lite
}
proc repair_hold_with_margins {} {
  global partition_clocks output_fed
  set_clock_uncertainty -hold 14 $partition_clocks
  set_clock_uncertainty -hold 32 $output_fed
  scan_input_hold -48
  repair_hold_across 6 {clk lite_clk lite_clk clk} 84
  scan_input_hold 0
  unset_clock_uncertainty -hold [concat $partition_clocks $output_fed]
}
# End of the stage: reports, the gate to detailed routing, and the database
proc global_route_end {route_log} {
  global build
  global_connect
  check_placement -verbose

  # Reports
  estimate_parasitics -global_routing
  set overflow [route_overflow $route_log]
  set figures [dict create route_overflow $overflow]
  foreach {from to} {clk lite_clk lite_clk clk} {
    set path [lindex [find_timing_paths -path_delay min -from [get_clocks $from] -to [get_clocks $to] -scenes ff] 0]
    dict set figures hold_${from}_to_${to}_ff_ps [format %.1f [get_property $path slack]]
  }
  dict for {scene entry} [lite_pair_range [lite_pairs]] {
    lassign $entry least greatest
    dict set figures lite_pair_least_${scene}_ps [format %.1f $least]
    dict set figures lite_pair_greatest_${scene}_ps [format %.1f $greatest]
  }
  dict set figures lite_delay_stages [llength [lite_chain]]
  set metrics [stage_reports 5_1_grt $figures]

  # Gate to detailed routing
  # Detailed routing starts only from a clean global route that nearly meets setup. Otherwise the database is
  # kept under another name for inspection and the stage fails.
  # The top allows 40 ps for the first full pass: its worst paths, from m_axi_refill_rvalid to the refill port's
  # registers and clock gates, stood at -15.6 ps at global routing and -34.7 ps routed and extracted, and they
  # are open in the pending list. The partitions keep 20 ps.
  set least_slack [expr {[info exists ::env(FLOW_ROUTE_MIN_SLACK)] ? $::env(FLOW_ROUTE_MIN_SLACK) : -40}]
  if {$overflow ne "0" || [dict get $metrics setup_wns_func_ps] < $least_slack} {
    write_db $build/5_1_grt_rejected.odb
    error "global route not ready for detailed routing: overflow $overflow, func WNS [dict get $metrics setup_wns_func_ps] ps"
  }
  save_stage 5_1_grt
}
