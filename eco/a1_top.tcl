# A1 change of the top on its routed A0 database: STATUS[2] REFILL_QUEUE_FULL, sticky, cleared by a write of 1
source [file join [file dirname [info script]] .. flow lib setup.tcl]
source [file join [file dirname [info script]] a1_lib.tcl]
open_a0_database M7
set taken_spares {}
set touched {}

# Registers
# The set takes the cache controller's register of a demand miss that found the refill queue full, the clear
# the STATUS write strobe of the register block, its write data bit 2 and the flag that the strobe has been
# seen, and the reset the top's distributed rst_n. Each is read from its QN, so every one of these nets
# carries the inverted value.
set waiting_name $::env(ECO_SET_REGISTER)
set waiting_n [register_inverted $waiting_name]
set enable_n [register_inverted u_regs.write_enable_q\[10\]]
set strobe_n [register_inverted u_regs.write_strobe_q\[0\]]
set seen_n [register_inverted u_regs.clear_seen_q]
set data_n [register_inverted u_regs.write_data_q\[2\]]
set select_n [register_inverted u_regs.read_select_q\[10\]]
set in_reset [register_inverted u_reset.rst_q]

lassign [port_register s_axil_rdata 2] read_register read_output read_inversions
if {([[$read_output getMTerm] getName] eq "QN") != $read_inversions % 2} {
  error "[$read_register getName] stores read data bit 2 inverted"
}
set read_net [[$read_register findITerm D] getNet]

# Timing before the change, from the SPEF written with the input database
set places [cell_places]
read_parasitics [expr {[info exists ::env(ECO_SPEF)] ? $::env(ECO_SPEF) : "[file rootname $::env(ECO_DB)].spef"}]
proc top_timing {read_register flop} {
  set figures [dict create \
    read_setup_ss_ps [path_slack max ss -to [get_pins [$read_register getName]/D]] \
    read_hold_ff_ps [path_slack min ff -to [get_pins [$read_register getName]/D]]]
  if {$flop ne ""} {
    dict set figures sticky_setup_ss_ps [path_slack max ss -to [get_pins [$flop getName]/D]]
    dict set figures sticky_hold_ff_ps [path_slack min ff -to [get_pins [$flop getName]/D]]
    dict set figures sticky_crossing_hold_ff_ps \
      [path_slack min ff -from [get_clocks lite_clk] -to [get_pins [$flop getName]/D]]
  }
  dict set figures hold_wns_ff_ps [format %.1f [sta::worst_slack -min -scene ff]]
  dict set figures setup_wns_func_ss_ps [functional_wns]
  return $figures
}
set before [top_timing $read_register ""]

# Spares
# The set inverter is taken beside the cache controller's register, every other cell beside the register block's.
set cache_point [centre_of [list [instance $waiting_name]]]
set register_point [centre_of [list [instance u_regs.write_enable_q\[10\]] [instance u_regs.clear_seen_q] \
  [instance u_regs.read_select_q\[10\]] $read_register]]
set spare(set) [take_spare inv {*}$cache_point]
foreach role {inv or2 nand2 inv mux flop inv mux nor2 or2} \
        name {data_inverter enable_or seen_nand reset_inverter keep_mux flop flag_inverter next_mux read_nor read_or} {
  set spare($name) [take_spare $role {*}$register_point]
}

# Taps
# Each input of the change is read from the copy of its net that has setup slack to give, nearest the spares
# that read it (quiet_tap in a1_lib.tcl): read from u_reset.rst_q's own output, the reset's new wire slowed the
# clock-gate enables behind it by 62 ps (a1_eco.rst, section The reset tap).
set tap_margin 50
set waiting_n [quiet_tap $waiting_n {*}$cache_point $tap_margin]
foreach name {enable_n strobe_n seen_n data_n select_n in_reset} {
  set $name [quiet_tap [set $name] {*}$register_point $tap_margin]
}

# Hold delay ahead of the flop
# The clear comes from lite_clk registers and the flop is on clk, so those paths cross between the clocks and
# keep the hold margin of the design review (DR-9: ECO_CROSSING_HOLD, 60 ps at FF). Without delay the strobe's
# path had 16.8 ps (a1_eco.rst, section A1 across the levels). Spare AO22s beside the flop, each with A1 and A2
# joined and B left tied low, buffer the next-state net. Routed, six of them gave the crossing 174.5 ps (T9) and
# 207.5 ps of hold at FF, and with the reset read from its buffered copy they left the flop's setup at -20.8 ps
# at SS, so four are taken (a1_eco.rst, section The reset tap).
set hold_cells 4
set flop_point [centre_of [list $spare(flop)]]
for {set cell 1} {$cell <= $hold_cells} {incr cell} {
  set spare(hold$cell) [take_spare mux {*}$flop_point]
}

# Connections
# The flop holds the bit on the free clk. next = !in_reset & (set | bit & !clear), with
# clear = enable & strobe & !seen & data, so a set in the cycle of a clearing write wins.
global_route -start_incremental
set flag_n [[$spare(flop) findITerm QN] getNet]
foreach name {set data enable_or seen_nand running keep flag next read read_or} {
  set net($name) [new_net a1_status_$name]
}

rewire $spare(set) A $waiting_n
rewire $spare(set) Y $net(set)

rewire $spare(data_inverter) A $data_n
rewire $spare(data_inverter) Y $net(data)
rewire $spare(enable_or) A $enable_n
rewire $spare(enable_or) B $strobe_n
rewire $spare(enable_or) Y $net(enable_or)
rewire $spare(seen_nand) A $seen_n
rewire $spare(seen_nand) B $net(data)
rewire $spare(seen_nand) Y $net(seen_nand)
rewire $spare(reset_inverter) A $in_reset
rewire $spare(reset_inverter) Y $net(running)
rewire $spare(keep_mux) A1 $net(enable_or)
rewire $spare(keep_mux) A2 $net(running)
rewire $spare(keep_mux) B1 $net(seen_nand)
rewire $spare(keep_mux) B2 $net(running)
rewire $spare(keep_mux) Y $net(keep)

rewire $spare(flag_inverter) A $flag_n
rewire $spare(flag_inverter) Y $net(flag)
rewire $spare(next_mux) A1 $net(set)
rewire $spare(next_mux) A2 $net(running)
rewire $spare(next_mux) B1 $net(flag)
rewire $spare(next_mux) B2 $net(keep)
rewire $spare(next_mux) Y $net(next)
set flop_input $net(next)
for {set cell 1} {$cell <= $hold_cells} {incr cell} {
  set net(hold$cell) [new_net a1_status_hold$cell]
  rewire $spare(hold$cell) A1 $flop_input
  rewire $spare(hold$cell) A2 $flop_input
  rewire $spare(hold$cell) Y $net(hold$cell)
  set flop_input $net(hold$cell)
}
rewire $spare(flop) D $flop_input

# Read data bit 2 takes the bit while STATUS is selected
rewire $spare(read_nor) A $flag_n
rewire $spare(read_nor) B $select_n
rewire $spare(read_nor) Y $net(read)
rewire $spare(read_or) A $read_net
rewire $spare(read_or) B $net(read)
rewire $spare(read_or) Y $net(read_or)
rewire $read_register D $net(read_or)
protect_taken

# The incremental route of the 22 touched nets stopped with DRT-1231 on T8 (runs/top_t8.rst), as the top's
# timing ECO did, so the top is routed again from its guides, as in its timing ECO. Only metal changes.
set violations [reroute_touched $build/reports/a1_route_drc.rpt 1]
set changed [cells_changed $places]
foreach line $changed {
  puts "a1: cell $line"
}

save_change
set after [top_timing $read_register $spare(flop)]
set antennas [check_antennas -report_file $build/reports/a1_antennas.rpt]

set figures [dict create input $::env(ECO_DB) set_register $waiting_name \
  spares_taken [dict size $taken_spares] router_violations $violations antenna_violations $antennas \
  cells_changed [llength $changed]]
dict for {key value} $after {
  dict set figures before_$key [expr {[dict exists $before $key] ? [dict get $before $key] : "none"}]
  dict set figures after_$key $value
}
write_metrics $build/reports/a1.metrics $figures
puts [format "a1: %-24s %10s %10s" figure before after]
dict for {key value} $after {
  puts [format "a1: %-24s %10s %10s" $key [expr {[dict exists $before $key] ? [dict get $before $key] : "none"}] $value]
}
puts "a1: router violations $violations, antenna violations $antennas, cells added, removed or moved [llength $changed]"
if {[llength $changed]} {
  error "a metal-only change may not add, remove or move a cell"
}
set crossing [dict get $after sticky_crossing_hold_ff_ps]
if {$crossing eq "none" || $crossing < $::env(ECO_CROSSING_HOLD)} {
  file delete $build/6_final.odb
  error "the lite_clk paths into the flop have $crossing ps of hold at FF, under $::env(ECO_CROSSING_HOLD) ps"
}
