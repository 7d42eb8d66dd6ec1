# Threshold flavours of a mapped netlist, chosen by slack at SS (sta)
# ABC picks among equal-area RVT, LVT and SLVT cells at random off the critical paths. We move SLVT
# cells back to LVT wherever their slack allows, so that SLVT stays on the paths that need it.
set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
set reports $out/synth
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

foreach vt {RVT LVT SLVT} {
  foreach group {AO_${vt}_SS_nldm_211120.lib.gz INVBUF_${vt}_SS_nldm_220122.lib.gz OA_${vt}_SS_nldm_211120.lib.gz
                 SIMPLE_${vt}_SS_nldm_211120.lib.gz SEQ_${vt}_SS_nldm_220123.lib} {
    read_liberty $lib_dir/asap7sc7p5t_[subst $group]
  }
}
read_liberty $lib_dir/fakeram_256x128.lib
read_liberty $lib_dir/fakeram7_256x32.lib
foreach view $::env(SYNTH_VIEWS) {
  read_liberty $view
}

read_verilog $reports/mapped.v
link_design $top
read_sdc $::env(SYNTH_SDC)

# Functional operation, with scan_en low as in sign-off
set_case_analysis 0 [get_ports scan_en]

# High-fanout nets
# Synthesis leaves nets such as scan_en, the resets and the stall enables unbuffered, and the flow
# builds trees for them. Here each such net gets the delay of a tree, so that its load hides no path.
# Their drivers and loads keep their flavour below, since a new cell would lose that delay.
set tree_cells {}
foreach net [get_nets *] {
  set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  if {[llength $loads] <= 32} continue
  set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
  foreach driver $drivers {
    set cell [get_cells -of_objects $driver]
    dict set tree_cells [get_full_name $cell] 1
    foreach input [get_pins -quiet -of_objects $cell -filter "direction == input"] {
      catch {set_assigned_delay -cell -from $input -to $driver 40}
    }
  }
  foreach port [get_ports -quiet -of_objects $net] {
    set_input_transition 20 $port
    set_load 0 $port
    lappend drivers $port
  }
  foreach driver $drivers {
    set_assigned_delay -net -from $driver -to $loads 60
  }
  set_assigned_transition 30 $loads
  foreach load $loads {
    dict set tree_cells [get_full_name [get_cells -of_objects $load]] 1
  }
}

proc cells_of {flavour} {
  return [get_cells -quiet -filter "ref_name =~ *_ASAP7_75t_$flavour"]
}

proc summary {} {
  set cells [llength [get_cells -quiet -filter "ref_name =~ *_ASAP7_75t_*"]]
  set slvt [llength [cells_of SL]]
  return [list $cells $slvt [expr {100.0 * $slvt / max($cells, 1)}] [worst_slack -max] [total_negative_slack -max]]
}

proc output_slack {cell} {
  set slack 1e9
  foreach pin [get_pins -quiet -of_objects $cell -filter "direction == output"] {
    set value [get_property $pin slack_max]
    if {$value ne "INF" && $value < $slack} {
      set slack $value
    }
  }
  return $slack
}

set report [open $reports/flavours.txt w]
puts $report [format "%-10s %8s %8s %7s %9s %11s" step cells slvt share wns_ps tns_ps]
lassign [summary] cells slvt share wns tns
puts $report [format "%-10s %8d %8d %6.2f%% %9.1f %11.1f" mapped $cells $slvt $share $wns $tns]

# Recovery
# Cells are moved in rounds of falling slack margin, and timing is updated between rounds, so that
# a path never loses more than one round of margin at once. Below 100 ps SLVT stays, and the
# flow's repair has the rest of the 32% to spend.
set target 24.0
foreach margin {300 200 150 100} {
  if {$share <= $target} break
  foreach cell [cells_of SL] {
    if {![dict exists $tree_cells [get_full_name $cell]] && [output_slack $cell] >= $margin} {
      set twin [string map {_ASAP7_75t_SL _ASAP7_75t_L} [get_property $cell ref_name]]
      replace_cell $cell [lindex [get_lib_cells */$twin] 0]
    }
  }
  lassign [summary] cells slvt share wns tns
  puts $report [format "%-10s %8d %8d %6.2f%% %9.1f %11.1f" "over $margin" $cells $slvt $share $wns $tns]
}
close $report

report_checks -path_delay max -group_path_count 5 -format end > $reports/timing_end.txt
report_checks -path_delay max -fields {fanout capacitance slew} > $reports/timing_worst.txt
write_verilog $out/1_synth.v

# SLVT may hold at most 32% of the cells of a level, the specification's limit.
if {$share > 32.0} {
  error "SLVT is [format %.1f $share]% of the cells of $top, over 32%"
}
