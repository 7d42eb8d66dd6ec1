# Chivilcoy-FWU top global routing, with repair on its parasitics
source [file join [file dirname [info script]] .. lib setup.tcl]
source [file join [file dirname [info script]] .. lib layout.tcl]
set ::clock_tree_built 1
open_stage 4_cts
keepout_box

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

# Global route
pin_access
global_route -congestion_report_file $congestion -verbose

# Repair on global-route parasitics
# Slew is repaired to 40% below the limit. With a quarter, detailed routing still took six buffers of T7 from
# under 250 ps to up to 373.8 ps at SS (place6947, a BUFx2 driving 175 um to u_consistency/refill_beat[1], whose
# estimate of 37.8 fF came out about half as large again in the route); the first pass, with none, had 101 buffers
# up to 408 ps.
set slew_margin 40
set_false_path -setup -from [get_ports scan_en]
estimate_parasitics -global_routing
repair_design -slew_margin $slew_margin

# Setup margin at the partitions' inputs
# A partition's timing view checks setup at its inputs without the derates that flat timing applies inside
# it. On T7 the top alone met setup, while the flat paths from u_tile_cache.stall_q to the slices' SRAM
# address pins missed by 57.8 ps (build/timing). Setup repair here sees the partitions' clock pins with 30 ps
# more uncertainty, taken off again before the reports and the gate below.
set partition_clocks [get_pins -of_objects [get_cells [lmap inst [macro_instances fwu_*] {$inst getName}]] -filter "lib_pin_name == clk"]
set_clock_uncertainty -setup 60 $partition_clocks
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $congestion

estimate_parasitics -global_routing
repair_timing -setup -setup_margin 5 -repair_tns 100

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
set_clock_uncertainty -hold 14 $partition_clocks
set_clock_uncertainty -hold 32 $output_fed
scan_input_hold -48
repair_hold_across 6 {clk lite_clk lite_clk clk} 84
scan_input_hold 0
unset_clock_uncertainty -hold [concat $partition_clocks $output_fed]

# Slew and setup are repaired on the new routes of the hold cells, up to three times, keeping every buffer.
for {set round 0} {$round < 3} {incr round} {
  repair_design -slew_margin $slew_margin
  repair_timing -setup -setup_margin 5 -repair_tns 100 -skip_buffer_removal
  global_route -start_incremental
  detailed_placement
  tee -variable route_log -quiet {global_route -end_incremental -congestion_report_file $congestion -verbose}
  estimate_parasitics -global_routing
  if {[sta::worst_slack -max -scene ss] >= 0} break
}
unset_path_exceptions -setup -from [get_ports scan_en]
unset_clock_uncertainty -setup $partition_clocks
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
