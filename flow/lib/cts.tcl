# Clock tree and post-tree repair of a partition
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] layout.tcl]
open_stage 3_place
set_routing_layers -signal M2-M6 -clock M4-M6

# Clock wires
# The tree is routed on M4 to M6, and the platform's estimate of 51 ohm/um would make it look twice as slow
# as M5 (19 ohm/um), so the tree builder sizes against M5.
set_wire_rc -clock -layer M5

# SRAM clock pins
# The tree builder puts macro clock pins on a tree of their own, which reaches them far ahead of the
# registers and makes hold at their inputs expensive. They are taken off the clock before the tree is built
# and hung on the register tree after it.
set sram_clock_pins {}
foreach macro [macro_instances] {
  set pin [$macro findITerm clk]
  lappend sram_clock_pins [list $pin [$pin getNet]]
  $pin disconnect
}

# Tree
# Leaf clusters of 30 um at most keep the clock slew at the spare flops, which stand apart, under 60 ps.
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L -buf_list {BUFx12f_ASAP7_75t_L} \
  -sink_clustering_enable -sink_clustering_max_diameter 30 -repair_clock_nets

# Each SRAM clock pin gets a buffer of its own, placed at the pin. Hung straight on the tree net, the pin's
# 25 fF at the end of a long wire put the slice's SRAMs 100 ps behind the registers at SS (40 ps at FF), which
# cost about a thousand hold cells on the SRAM inputs.
set buffer_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set index 0
foreach entry $sram_clock_pins {
  lassign $entry pin tree_net
  set leaf [nearest_leaf_net $tree_net $pin]
  set buffer [odb::dbInst_create [block] $buffer_master sram_clock_buffer_$index]
  set net [odb::dbNet_create [block] sram_clock_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $leaf
  [$buffer findITerm Y] connect $net
  $pin connect $net
  $buffer setLocation [[$pin getBBox] xMin] [[$pin getBBox] yMin]
  $buffer setPlacementStatus PLACED
  puts "clock: [[$pin getInst] getName] on [$leaf getName] through [$buffer getName]"
  incr index
}
global_connect

# Useful skew
# A level may list clock gates that hang higher up the tree than the builder put them, each with the number
# of tree buffers that its clock pin passes by (flow/LEVEL/useful_skew.tcl).
source [file join [file dirname [info script]] clock_hang.tcl]

set skew_script [file join $root flow $level useful_skew.tcl]
if {[file exists $skew_script]} {
  source $skew_script
  foreach {gate count} $useful_skew {
    hang_earlier $gate $count
  }
}
repair_clock_nets

# Propagated constraints
# The port budgets count from the mean register arrival, which the SDC measures only once the tree exists.
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

# A level may also list gates whose registers must see the clock a given time ahead of another gate's
# registers at SS (useful_lead in flow/LEVEL/useful_skew.tcl), since the tree builder's balancing buffers
# above a gate differ from build to build.
if {[info exists useful_lead]} {
  foreach {gate reference lead} $useful_lead {
    hang_to_lead $gate $reference $lead ss
  }
  repair_clock_nets
  read_constraints
  estimate_parasitics -placement
}
detailed_placement

# Repair
# As in placement, setup repair leaves out the scan_en paths, which belong to shift. Hold repair sees them.
set_false_path -setup -from [get_ports scan_en]
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin 10 -repair_tns 100
repair_hold 6
detailed_placement

# Legalizing the hold cells at the SRAM edges moves their neighbours, so setup is repaired once more,
# keeping every buffer.
estimate_parasitics -placement
repair_timing -setup -setup_margin 5 -repair_tns 100 -skip_buffer_removal
# No optimize_mirroring, which is not repeatable (see the placement script)
detailed_placement
check_placement -verbose
unset_path_exceptions -setup -from [get_ports scan_en]
global_connect

save_stage 4_cts

# Reports
estimate_parasitics -placement
stage_reports 4_cts
