# Delivered constraints of a level, read in a plain OpenSTA session with the delivered netlist, Liberty and SPEF
source [file join [file dirname [info script]] handoff_liberty.tcl]
set level $::env(LEVEL)
set mode $::env(CHECK_MODE)
set corner $::env(CHECK_CORNER)
set delivered $::env(CHECK_DIR)
set constraints $::env(CHECK_SDC)
set label "$level [file tail $constraints]"

proc fail {reason} {
  puts "FAIL $::label: $reason"
  exit 1
}

# Liberty
# Cells and SRAMs are the kit's, the partitions at the top their delivered views.
suppress_msg 1212
read_corner_liberty $corner $::env(CHECK_WORK)
if {$level eq "fwu_top"} {
  foreach partition {fwu_warp_slice fwu_consistency} {
    read_liberty $delivered/$partition/${partition}_$corner.lib
  }
}

# A hand-off SDC stands alone, so any file that it sources is missing at the receiving end.
rename source {}
proc source {args} {
  error "sources [lindex $args end], which is not delivered"
}

# Netlist, parasitics and constraints
# Every warning counts, because OpenSTA only warns of an object that it can't find and of a command that it
# ignores. The exception is the black box for a tap or filler cell, which has no timing view in the kit.
sta::redirect_string_begin
set failed [catch {
  read_verilog $delivered/$level/$level.v
  link_design $level
  read_spef $delivered/$level/${level}_$corner.spef
  read_sdc $constraints
} message]
set output [sta::redirect_string_end]
puts -nonewline $output
if {$failed} {
  fail $message
}
set boxes [regexp -all -line {^Warning.* module (TAPCELL|FILLER)\w* not found\. Creating black box} $output]
set warnings [expr {[regexp -all -line {^Warning} $output] - $boxes}]
if {$warnings} {
  fail "$warnings warnings"
}

# Clocks
foreach clock [all_clocks] {
  if {![$clock is_virtual] && ![$clock is_propagated]} {
    fail "clock [get_name $clock] is ideal"
  }
}

# Modes
set held [dict get {func 0 shift 1} $mode]
if {[sta::pin_case_logic_value [sta::get_port_pin [get_ports scan_en]]] ne $held} {
  fail "scan_en is not held at $held"
}

# Worst slack with the checks that sign-off adds
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
set setup [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]]
set hold [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]]
puts "PASS $label: no error, no warning but $boxes tap and filler black boxes, worst setup slack $setup ps, hold $hold ps"
