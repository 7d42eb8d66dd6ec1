# A1 change of the consistency unit on its routed A0 database: an out-of-frame sample is occluded
source [file join [file dirname [info script]] .. flow lib setup.tcl]
source [file join [file dirname [info script]] a1_lib.tcl]
open_a0_database M6
set taken_spares {}
set touched {}

# Objects
# oof_strobe is loaded at S17 with the compare's chunk registers and the result register at S19, so one spare
# flop loaded at S18 lines the flag up with its sample (eco/a1_clamp_align_tb.sv shows it).
lassign [port_register oof_strobe] strobe_register strobe_output strobe_inversions
lassign [port_register result_occluded] result_register result_output result_inversions
if {([[$result_output getMTerm] getName] eq "QN") != $result_inversions % 2} {
  error "[$result_register getName] stores the occlusion bit inverted"
}

# The occlusion bit also zeroes the confidence, so the OR goes on the net that feeds the result register and
# every confidence register. Buffers between them are passed upwards.
set confidence_registers {}
set confidence_gates {}
foreach inst [[block] getInsts] {
  if {[string match result_confidence* [$inst getName]] && [[$inst getMaster] isSequential]} {
    lappend confidence_registers $inst
    lappend confidence_gates [[net_driver [[$inst findITerm D] getNet]] getInst]
  }
}
if {[llength $confidence_gates] != 8} {
  error "found [llength $confidence_gates] confidence registers, not 8"
}
set occluded_net [[$result_register findITerm D] getNet]
while 1 {
  set reached 0
  foreach gate $confidence_gates {
    foreach iterm [$gate getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] eq $occluded_net} {
        incr reached
        break
      }
    }
  }
  if {$reached == [llength $confidence_gates]} break
  set driver [[net_driver $occluded_net] getInst]
  if {![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} {
    error "the occlusion bit at [$occluded_net getName] reaches $reached of the confidence registers"
  }
  set occluded_net [[$driver findITerm A] getNet]
}
set occluded_driver [net_driver $occluded_net]

# The pipeline gate holds with stall, so the spare flop's hold mux takes the port's net, or the net behind
# its port buffer.
set stall_net [[port stall] getNet]
set stall_loads [$stall_net getITerms]
if {[llength $stall_loads] == 1} {
  set port_buffer [[lindex $stall_loads 0] getInst]
  if {[string match BUF* [[$port_buffer getMaster] getName]]} {
    set stall_net [[$port_buffer findITerm Y] getNet]
  }
}

# Timing before the change
# Extraction reorders the routed wires, and the detailed router then reads them as hundreds of thousands of
# violations. The timing before the change is therefore read from the SPEF written with the input database.
set places [cell_places]
read_parasitics [expr {[info exists ::env(ECO_SPEF)] ? $::env(ECO_SPEF) : "[file rootname $::env(ECO_DB)].spef"}]
proc unit_timing {register confidence_register} {
  dict create \
    compare_setup_ss_ps [path_slack max ss -to [get_pins [$register getName]/D]] \
    compare_hold_ff_ps [path_slack min ff -to [get_pins [$register getName]/D]] \
    confidence_setup_ss_ps [path_slack max ss -to [get_pins [$confidence_register getName]/D]] \
    stall_setup_ss_ps [path_slack max ss -from [get_ports stall]] \
    hold_wns_ff_ps [format %.1f [sta::worst_slack -min -scene ff]] \
    setup_wns_func_ss_ps [functional_wns]
}
set confidence_register [lindex $confidence_registers 0]
set before [unit_timing $result_register $confidence_register]

# Spares
# The flop and its hold mux are taken beside the strobe register and the OR beside the result register, and
# the mux reads the flag from the port's own net, behind its output buffer. The strobe register's output is an
# SDFHx1's QN, which also drives the port's inverter: with the mux on that net 13 um away beside the result
# register, oof_strobe came 29 ps later in the unit's view, and the A1 top missed setup by 19.0 ps on the count
# of out-of-frame samples that the port feeds; with the mux on it 4 um away, 14 ps later (runs/a1_eco.rst).
lassign [box_center_um [$strobe_register getBBox]] x y
foreach role {inv mux flop inv} name {select_inverter hold_mux flop flag_inverter} {
  set spare($name) [take_spare $role $x $y]
}
lassign [box_center_um [$result_register getBBox]] x y
set spare(or_gate) [take_spare or2 $x $y]

# Connections
# The spare flop runs on the free clock, and an AO22 with an inverted select holds it while stall is high.
# It stores the flag as the port carries it, so the inverter behind its QN carries the flag and also feeds
# the hold input.
global_route -start_incremental
set stall_inverted [new_net a1_stall_n]
set flag_held [new_net a1_clamp_held]
set flag_next [new_net a1_clamp_next]
set compare_occluded [new_net a1_compare_occluded]
set flop_output [[$spare(flop) findITerm QN] getNet]

rewire $spare(select_inverter) A $stall_net
rewire $spare(select_inverter) Y $stall_inverted
rewire $spare(hold_mux) A1 $stall_net
rewire $spare(hold_mux) A2 $flag_held
rewire $spare(hold_mux) B1 $stall_inverted
rewire $spare(hold_mux) B2 [[port oof_strobe] getNet]
rewire $spare(hold_mux) Y $flag_next
rewire $spare(flop) D $flag_next
rewire $spare(flag_inverter) A $flop_output
rewire $spare(flag_inverter) Y $flag_held
set flag_net $flag_held

rewire [$occluded_driver getInst] [[$occluded_driver getMTerm] getName] $compare_occluded
rewire $spare(or_gate) A $compare_occluded
rewire $spare(or_gate) B $flag_net
rewire $spare(or_gate) Y $occluded_net
protect_taken

set violations [reroute_touched $build/reports/a1_route_drc.rpt]
set changed [cells_changed $places]
foreach line $changed {
  puts "a1: cell $line"
}

save_change
set after [unit_timing $result_register $confidence_register]
set antennas [check_antennas -report_file $build/reports/a1_antennas.rpt]

set figures [dict create input $::env(ECO_DB) spares_taken [dict size $taken_spares] router_violations $violations \
  antenna_violations $antennas cells_changed [llength $changed]]
dict for {key value} $after {
  dict set figures before_$key [dict get $before $key]
  dict set figures after_$key $value
}
write_metrics $build/reports/a1.metrics $figures
puts [format "a1: %-24s %10s %10s" figure before after]
dict for {key value} $after {
  puts [format "a1: %-24s %10s %10s" $key [dict get $before $key] $value]
}
puts "a1: router violations $violations, antenna violations $antennas, cells added, removed or moved [llength $changed]"
if {[llength $changed]} {
  error "a metal-only change may not add, remove or move a cell"
}
