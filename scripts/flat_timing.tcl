# Flat timing of the top with its partitions linked as hierarchy (openroad for TIMING_STEP=inputs, else sta)

set root [file normalize [file join [file dirname [info script]] ..]]
# Revision a0 reads each level's sign-off run, or else its latest flow database. Revision a1 reads the A1 sign-off
# runs of the two levels that A1 changes and the slice's own run, and nothing else.
set revision [expr {[info exists ::env(TIMING_REVISION)] ? $::env(TIMING_REVISION) : "a0"}]
if {$revision ni {a0 a1}} {
  error "TIMING_REVISION is $revision: a0 or a1"
}
set work $root/build/[expr {$revision eq "a1" ? "timing-a1" : "timing"}]
set platform [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]/platforms/asap7
set levels {fwu_top fwu_warp_slice fwu_consistency}
set partitions {u_slice0 fwu_warp_slice u_slice1 fwu_warp_slice u_slice2 fwu_warp_slice u_slice3 fwu_warp_slice
                u_consistency fwu_consistency}
set step [expr {[info exists ::env(TIMING_STEP)] ? $::env(TIMING_STEP) : "report"}]

proc note {text} {
  puts "note: $text"
}

proc ps {seconds} {
  return [format %.1f [sta::time_sta_ui $seconds]]
}

# Inputs of one level

proc manifest_file {level} {
  return $::work/inputs/$level.inputs
}

proc read_manifest {level} {
  set file [manifest_file $level]
  if {![file exists $file]} {
    error "no inputs recorded for $level ($file); run the inputs step first"
  }
  set channel [open $file]
  set inputs [read $channel]
  close $channel
  foreach path [list [dict get $inputs netlist] {*}[dict values [dict get $inputs spef]]] {
    if {![file exists $path]} {
      error "$level: missing $path"
    }
  }
  return $inputs
}

proc write_manifest {level inputs} {
  set channel [open [manifest_file $level] w]
  dict for {key value} $inputs {
    puts $channel [list $key $value]
  }
  close $channel
}

# A database that another session is still writing changes size under us, so it is passed over.
proc settled {path} {
  set size [file size $path]
  after 3000
  return [expr {[file size $path] == $size && [clock seconds] - [file mtime $path] > 3}]
}

proc export_inputs {level} {
  global root work platform
  file mkdir $work/inputs

  # Sign-off outputs
  set signoff $root/build/signoff-full/$level
  if {$::revision eq "a1" && $level in {fwu_top fwu_consistency}} {
    set signoff $signoff-a1
  }
  if {[file exists $signoff/layout/final.v]} {
    set spef {}
    foreach corner {ss tt ff} {
      set file $signoff/parasitics/[string toupper $corner].spef
      if {![file exists $file]} {
        error "$level: the sign-off run has a netlist but no $file"
      }
      dict set spef $corner $file
    }
    write_manifest $level [dict create source $signoff netlist $signoff/layout/final.v spef $spef \
      parasitics "extracted by sign-off" tree 1]
    puts "$level: sign-off run $signoff"
    return
  }

  if {$::revision eq "a1"} {
    error "$level: A1 is read from sign-off runs only, and $signoff has no netlist"
  }

  # Latest flow database
  # A later stage counts only if it is newer than the one before it, otherwise it is left over from an
  # earlier run of the flow.
  set stages {}
  foreach candidate {3_place 4_cts 5_route 6_final} {
    set file $root/build/$level/$candidate.odb
    if {![file exists $file]} continue
    if {[llength $stages] && [file mtime $file] < [file mtime $root/build/$level/[lindex $stages end].odb]} {
      note "$level: $candidate.odb is older than [lindex $stages end].odb and is left out"
      continue
    }
    lappend stages $candidate
  }
  set stage ""
  foreach candidate [lreverse $stages] {
    if {[settled $root/build/$level/$candidate.odb]} {
      set stage $candidate
      break
    }
    note "$level: $candidate.odb is still being written and is left out"
  }
  if {$stage eq ""} {
    error "$level: no sign-off run under build/signoff-full and no database in build/$level"
  }
  set database $root/build/$level/$stage.odb
  note "$level: no sign-off run under build/signoff-full, so the flow's $stage.odb is read"

  set routed [expr {$stage in {5_route 6_final}}]
  set parasitics [expr {$routed ? "extracted by openroad from $stage" : "estimated from placement ($stage)"}]
  set netlist $work/inputs/$level.v
  set spef_file $work/inputs/$level.spef
  set file [manifest_file $level]
  if {[file exists $file] && [file mtime $file] > [file mtime $database]} {
    set channel [open $file]
    set previous [read $channel]
    close $channel
    if {[dict get $previous source] eq $database && [file exists $netlist] && [file exists $spef_file]} {
      puts "$level: inputs from $stage.odb are up to date"
      return
    }
  }

  read_db $database
  set block [[[ord::get_db] getChip] getBlock]

  # Instance names
  # The SPEF reader takes NAME:1 for a pin of instance NAME whenever one exists, so an instance named like a
  # net (a register named after the port it drives) hides that net's inner nodes. Such instances are renamed.
  set renamed 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$block findNet [string map {\\ ""} $name]] ne "NULL"} {
      $inst rename ${name}_cell
      incr renamed
    }
  }

  # Netlist
  set physical {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST}
          || [string match DECAP* [$master getName]]} {
        lappend physical [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical $netlist

  # Parasitics
  # Extraction writes a capacitance table into the working folder, so it runs from the scratch folder.
  set here [pwd]
  cd $work/inputs
  if {$routed} {
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $spef_file
  } else {
    foreach vt {RVT LVT SLVT} {
      foreach name [list AO_${vt}_TT_nldm_211120.lib.gz INVBUF_${vt}_TT_nldm_220122.lib.gz \
                         OA_${vt}_TT_nldm_211120.lib.gz SIMPLE_${vt}_TT_nldm_211120.lib.gz SEQ_${vt}_TT_nldm_220123.lib] {
        read_liberty $platform/lib/NLDM/asap7sc7p5t_$name
      }
    }
    foreach macro {fakeram_256x128 fakeram7_256x32} {
      read_liberty $platform/lib/NLDM/$macro.lib
    }
    source $platform/setRC.tcl
    # The trees are routed on M4 to M6, so clock nets are estimated on M5 as the clock tree stage does.
    set_wire_rc -clock -layer M5
    # Nets of an ideal clock get no estimate, so the clocks are propagated here.
    foreach clock {clk lite_clk} {
      if {[$block findBTerm $clock] ne "NULL"} {
        create_clock -name $clock -period 943 [get_ports $clock]
      }
    }
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement -spef_file $spef_file
  }
  cd $here

  write_manifest $level [dict create source $database netlist $netlist \
    spef [dict create ss $spef_file tt $spef_file ff $spef_file] parasitics $parasitics \
    tree [expr {$stage ne "3_place"}] renamed $renamed]
  puts "$level: $netlist, $spef_file ($parasitics), $renamed instances renamed"
}

# Flat design

# OpenSTA applies the clock gate's 'when' on its falling clock arc, and an ICG whose ENA or SE is held at 1
# then passes no clock. Its registers would go untimed in shift mode, so the sequential views are read from copies
# without that condition.
proc sequential_view {vt process} {
  global work platform
  set source $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
  set copy $work/liberty/[file tail $source]
  if {![file exists $copy] || [file mtime $copy] < [file mtime $source]} {
    file mkdir $work/liberty
    set channel [open $source]
    set text [read $channel]
    close $channel
    regsub -all {(timing_type : combinational_fall;)\s*when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text
    set channel [open $copy w]
    puts -nonewline $channel $text
    close $channel
  }
  return $copy
}

proc load_flat_design {mode corner} {
  global root platform levels partitions inputs
  foreach level $levels {
    dict set inputs $level [read_manifest $level]
    set level_inputs [dict get $inputs $level]
    set kind [dict get $level_inputs parasitics]
    puts "input $level: [dict get $level_inputs netlist], $kind"
    if {![string match extracted* $kind]} {
      note "$level parasitics are an estimate"
    }
  }

  # Cells, standard cells first so that times are in ps
  set process [string toupper $corner]
  foreach vt {RVT LVT SLVT} {
    foreach name [list AO_${vt}_${process}_nldm_211120.lib.gz INVBUF_${vt}_${process}_nldm_220122.lib.gz \
                       OA_${vt}_${process}_nldm_211120.lib.gz SIMPLE_${vt}_${process}_nldm_211120.lib.gz] {
      read_liberty $platform/lib/NLDM/asap7sc7p5t_$name
    }
    read_liberty [sequential_view $vt $process]
  }
  foreach macro {fakeram_256x128 fakeram7_256x32} {
    read_liberty $platform/lib/NLDM/$macro.lib
  }

  # Netlists
  foreach level $levels {
    read_verilog [dict get $inputs $level netlist]
  }
  link_design -no_black_boxes fwu_top
  foreach {instance module} $partitions {
    set cell [get_cells -quiet $instance]
    if {![llength $cell] || ![get_property $cell is_hierarchical] || [get_property $cell ref_name] ne $module} {
      error "$instance is not linked as a hierarchical $module"
    }
  }

  # Parasitics
  read_spef [dict get $inputs fwu_top spef $corner]
  foreach {instance module} $partitions {
    read_spef -path $instance [dict get $inputs $module spef $corner]
  }

  # Constraints
  set ::SIGNOFF_MODE $mode
  set ::SIGNOFF_CORNER $process
  set top_tree [dict get $inputs fwu_top tree]
  if {$top_tree} {
    foreach {instance module} $partitions {
      if {![dict get $inputs $module tree]} {
        error "the top has a clock tree but $module has none"
      }
    }
    set ::clock_tree_built 1
  }
  read_sdc $root/constraints/fwu_top_$mode.sdc
  if {!$top_tree} {
    estimated_top_clocks
  }
}

# Clock arrival at every register of each partition, midway between early and late
proc register_latencies {} {
  global partitions
  set found {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set instance [lindex [split [get_full_name $pin] /] 0]
    if {![dict exists $partitions $instance] || [string match fakeram* [[[$pin instance] cell] name]]} continue
    dict lappend found $instance [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2}]
  }
  return $found
}

# Until the top has a tree, its clocks stay ideal. Each partition that has a tree is timed on it from its
# clock pin, which is driven ideally, and every clock pin of the top itself gets the mean insertion delay of
# the partitions' registers, the latency that the top's tree is to be balanced to.
proc estimated_top_clocks {} {
  global partitions inputs
  set entries {}
  foreach {instance module} $partitions {
    if {![dict get $inputs $module tree]} continue
    foreach pin [get_pins -of_objects [get_nets $instance/clk]] {
      if {[get_property $pin direction] eq "input"} {
        lappend entries $pin
      }
    }
  }
  set latency 0.0
  if {[llength $entries]} {
    set_propagated_clock $entries
    set_drive 0 [get_ports clk]
    set_assigned_delay -net -from [get_ports clk] -to $entries 0
    set_assigned_transition 0 $entries
    foreach pin $entries {
      if {abs([get_property $pin arrival_max_rise]) > 0.5} {
        error "[get_full_name $pin] is not driven straight from the clk port"
      }
    }
    set delays {}
    dict for {instance values} [register_latencies] {
      if {[dict get $inputs [dict get $partitions $instance] tree]} {
        lappend delays {*}$values
      }
    }
    set latency [expr {[tcl::mathop::+ 0.0 {*}$delays] / max([llength $delays], 1)}]
  }
  set_clock_latency $latency [all_clocks]
  set ::clock_estimate "top clocks ideal at [format %.1f $latency] ps, partitions on their own trees"
  note "the top has no clock tree: $::clock_estimate"
}

proc clock_model {} {
  if {[info exists ::clock_estimate]} {
    return "estimated, $::clock_estimate"
  }
  return "propagated"
}

# Reports

proc path_ends {args} {
  return [find_timing_paths -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint {*}$args]
}

proc report_header {channel mode corner} {
  global levels inputs
  puts $channel "Mode $mode, corner $corner, clocks [clock_model]"
  foreach level $levels {
    puts $channel "  $level: [dict get $inputs $level source] ([dict get $inputs $level parasitics])"
  }
  puts $channel ""
}

# Stall path from stall_q to every clock-gate enable and SRAM enable that it reaches in a partition
proc report_stall {directory mode corner} {
  global partitions
  set failures 0
  set register [get_cells -quiet *stall_q]
  if {[llength $register] != 1} {
    puts "FAIL stall: [llength $register] top-level registers match *stall_q"
    return 1
  }
  set latencies [register_latencies]
  set channel [open $directory/stall.rpt w]
  report_header $channel $mode $corner
  puts $channel [format "%-15s %-58s %-10s %9s %9s" partition endpoint kind arrival slack]
  set summary {}
  foreach {instance module} $partitions {
    set targets {}
    set gates {}
    set sram_enables {}
    foreach cell [get_cells -hierarchical -quiet -filter "ref_name =~ ICG*"] {
      if {[string match $instance/* [get_full_name $cell]]} {
        lappend targets [get_pins [get_full_name $cell]/ENA]
        lappend gates [get_full_name $cell]/ENA
      }
    }
    foreach cell [get_cells -hierarchical -quiet -filter "ref_name =~ fakeram*"] {
      if {[string match $instance/* [get_full_name $cell]]} {
        lappend sram_enables [get_pins [get_full_name $cell]/ce_in]
      }
    }
    lappend targets {*}$sram_enables
    set ends [path_ends -from $register -to $targets -path_delay max]
    if {![llength $ends]} {
      puts "FAIL stall $mode $instance: no path from [get_full_name $register] to a clock gate or SRAM enable"
      incr failures
      continue
    }
    set worst ""
    foreach end $ends {
      set pin [get_full_name [$end pin]]
      set gates [lsearch -all -inline -not -exact $gates $pin]
      set kind [expr {[string match */ENA $pin] ? "clock gate" : "SRAM ce"}]
      set slack [ps [$end slack]]
      puts $channel [format "%-15s %-58s %-10s %9s %9s" $instance [string range $pin [string length $instance/] end] \
        $kind [ps [$end data_arrival_time]] $slack]
      if {$worst eq "" || $slack < [lindex $worst 0]} {
        set worst [list $slack $pin]
      }
    }
    foreach gate $gates {
      puts $channel [format "%-15s %-58s %-10s %9s %9s" $instance [string range $gate [string length $instance/] end] \
        "clock gate" - "no stall"]
    }

    # Share of the top, from the launch to the first cell inside the partition, against the mean clock
    # arrival at the partition's registers. The partition's own constraints allow 274 ps for it.
    set boundary 0.0
    foreach pin [get_pins -of_objects [get_nets $instance/stall]] {
      if {[get_property $pin direction] eq "input"} {
        set boundary [expr {max($boundary, [get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}]
      }
    }
    set delays [dict get $latencies $instance]
    set share [format %.1f [expr {$boundary - [tcl::mathop::+ 0.0 {*}$delays] / [llength $delays]}]]

    # A later report frees the path ends found above, so it comes after them.
    report_checks -from $register -to $targets -path_delay max -group_path_count 3 -format full_clock_expanded \
      -fields {slew cap fanout} -digits 1 > $directory/stall_$instance.rpt

    lassign $worst slack pin
    set verdict [expr {$slack < 0 ? "FAIL" : "PASS"}]
    if {$slack < 0} {
      incr failures
    }
    puts "$verdict stall $mode $instance: [llength $ends] endpoints, worst slack $slack ps at $pin, top share $share ps"
    lappend summary [format "%-15s %9s %9s %-58s" $instance $share $slack [string range $pin [string length $instance/] end]]
  }
  puts $channel ""
  puts $channel "Top share: arrival at the first cell inside the partition less the mean clock arrival at its registers."
  puts $channel [format "%-15s %9s %9s %-58s" partition "top share" "worst" "at"]
  foreach line $summary {
    puts $channel $line
  }
  close $channel
  return $failures
}

# Hold between clk and lite_clk
proc report_crossings {directory mode corner margin} {
  set channel [open $directory/crossing.rpt w]
  report_header $channel $mode $corner
  puts $channel "Hold slack must be at least $margin ps on every path between the two clocks."
  puts $channel ""
  puts $channel [format "%-9s %-9s %-50s %-50s %8s" launch capture startpoint endpoint slack]
  set failures 0
  set count 0
  set worst ""
  foreach {launch capture} {clk lite_clk lite_clk clk} {
    foreach end [path_ends -from [get_clocks $launch] -to [get_clocks $capture] -path_delay min] {
      set slack [ps [$end slack]]
      set start [get_full_name [get_property $end startpoint]]
      set finish [get_full_name [$end pin]]
      puts $channel [format "%-9s %-9s %-50s %-50s %8s" $launch $capture $start $finish $slack]
      incr count
      if {$slack < $margin} {
        incr failures
      }
      if {$worst eq "" || $slack < [lindex $worst 0]} {
        set worst [list $slack $start $finish]
      }
    }
  }
  close $channel
  if {!$count} {
    puts "FAIL crossing hold $mode: no path between clk and lite_clk"
    return 1
  }
  lassign $worst slack start finish
  set verdict [expr {$failures ? "FAIL" : "PASS"}]
  puts "$verdict crossing hold $mode: $count endpoints, $failures under $margin ps, worst $slack ps from $start to $finish"
  report_checks -from [get_clocks {clk lite_clk}] -to [get_clocks {clk lite_clk}] -path_delay min \
    -format full_clock_expanded -fields {slew cap fanout} -digits 1 -group_path_count 10 > $directory/crossing_paths.rpt
  return [expr {$failures > 0}]
}

proc report_session {mode corner} {
  global work
  set directory $work/${mode}_$corner
  file mkdir $directory
  set failures 0

  sta::with_output_to_variable annotation {report_parasitic_annotation}
  set channel [open $directory/annotation.rpt w]
  report_header $channel $mode $corner
  puts $channel $annotation
  close $channel
  if {[regexp {Found ([1-9][0-9]*) partially unannotated} $annotation -> partial]} {
    note "$partial drivers have only part of their parasitics (annotation.rpt)"
  }

  if {$corner eq "ss"} {
    set side max
    set check setup
  } else {
    set side min
    set check hold
  }
  report_checks -path_delay $side -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout} \
    -digits 1 > $directory/$check.rpt
  set worst [sta::worst_slack_cmd $side]
  set tns [sta::total_negative_slack_cmd $side]
  set violations [sta::endpoint_violation_count $side]
  set verdict [expr {$worst < 0 ? "FAIL" : "PASS"}]
  if {$worst < 0} {
    incr failures
  }
  puts "$verdict $check $mode $corner: worst slack [ps $worst] ps, $violations endpoints below 0, total [ps $tns] ps ([clock_model])"

  if {$corner eq "ss"} {
    incr failures [report_stall $directory $mode $corner]
  }
  if {$corner eq "ff"} {
    set margin [expr {[info exists ::env(TIMING_HOLD_MARGIN)] ? $::env(TIMING_HOLD_MARGIN) : 60}]
    incr failures [report_crossings $directory $mode $corner $margin]
  }
  puts "reports in $directory"
  return $failures
}

if {$step eq "load"} {
  return
}

set status [catch {
  if {$step eq "inputs"} {
    export_inputs $::env(TIMING_LEVEL)
    set failures 0
  } else {
    load_flat_design $::env(TIMING_MODE) $::env(TIMING_CORNER)
    set failures [report_session $::env(TIMING_MODE) $::env(TIMING_CORNER)]
  }
} message]
if {$status} {
  puts "FAIL flat timing: $message"
  exit 1
}
exit [expr {$failures > 0}]
