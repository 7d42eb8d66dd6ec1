# Threshold swaps on the timing ECO's own extracted routes
# The ECO stage judges its pin swaps and new cells on the wires as they were before it, and the routes that it
# makes then read a few picoseconds worse than it expected (runs/slice_setup.rst). A threshold swap keeps its
# cell's place and wires, so a last round of threshold swaps alone, on the stage's own extraction, sees what
# sign-off will time, and the database needs no routing after it.
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] layout.tcl]
source [file join [file dirname [info script]] eco_timing.tcl]
set ::clock_tree_built 1
read_db $build/5_2_eco.odb
design_settings
set top_layer [expr {$level eq "fwu_top" ? "M7" : "M6"}]
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
foreach corner $corners {
  read_spef -corner $corner $build/5_2_eco.spef
}
read_constraints

# Pins over the slew limit, from the timer's own report, which must read in full
proc slew_violators {} {
  tee -variable report -quiet {report_check_types -max_slew -violators}
  set pins {}
  foreach line [split $report \n] {
    if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)} $line -> pin]} {
      lappend pins $pin
    }
  }
  if {[llength $pins] != [regexp -all {\(VIOLATED\)} $report]} {
    error "eco_swaps: unparsed lines in the slew report:\n$report"
  }
  return [lsort -unique $pins]
}

proc masters {} {
  set found {}
  foreach inst [[block] getInsts] {
    dict set found [$inst getName] [[$inst getMaster] getName]
  }
  return $found
}

set before [worst_slacks]
puts "eco_swaps: extracted ECO database $before"

# The resizer picks the swaps in a first session and writes them out. Its swaps drop the detailed wires of
# the swapped cells' nets (125 nets of the slice were left open), so a second session applies the same
# swaps to the saved database with the database's own master swap, which keeps every wire.
set swap_list $build/5_2_eco_swaps.txt
if {![info exists ::env(ECO_SWAPS_APPLY)]} {
  set masters_before [masters]
  # The top's stall paths into the slices
  # The slice's timing view gives its stall input a setup time of 320.0 ps, and flat timing of T8 reads the
  # same path 63.6 ps worse: stall_q to u_slice3 met by 56.6 ps at the top alone and missed by 7.0 ps flat
  # (runs/top_t8.rst). write_timing_model leaves out the set_timing_derate of the slice's constraints: the
  # slice timed alone with its derates gives that setup time as 360.0 ps, and without them as 320.0 ps. The
  # other 23.6 ps come from the slew and the wire at the slice's pin in flat timing. The round therefore asks
  # these paths to meet the period less 64 ps at the top, with a path delay limit that counts both clock
  # arrivals and the view's setup time as the setup check does, and is set for the choice only: the figures
  # and sign-off keep the constraints as written.
  set stall_limit 0
  if {$level eq "fwu_top"} {
    set stall_limit [expr {[get_property [get_clocks clk] period] - 64}]
    set_max_delay $stall_limit -from [get_pins u_tile_cache.stall_q/CLK] -to [get_pins u_slice*/stall]
    set stall_slack [format %.1f [get_property [lindex [find_timing_paths -from [get_pins u_tile_cache.stall_q/CLK] \
      -to [get_pins u_slice*/stall] -path_delay max -scenes ss] 0] slack]]
    puts "eco_swaps: stall paths into the slices at the period less 64 ps: $stall_slack ps"
  }
  # The round keeps a setup margin of 5 ps, so that a level built again whose routes differ by a few
  # picoseconds still meets. Pin swaps are left out: the second session applies threshold swaps only, and on
  # the slice built from a clean checkout the resizer's three pin swaps had made the chosen round read +0.1 ps
  # where the applied one read -4.0 ps (runs/release_1_0.rst).
  set swap_margin 5
  if {[dict get $before setup_wns_func_ps] < $swap_margin || ($stall_limit && $stall_slack < 0)} {
    global_route -start_incremental
    set_false_path -setup -from [get_ports scan_en]
    repair_timing -setup -setup_margin $swap_margin -repair_tns 100 -sequence vt_swap -skip_pin_swap
    unset_path_exceptions -setup -from [get_ports scan_en]
  }
  # Slew
  # The round cannot add or size cells, so a pin over the slew limit gets the driver of its net in a faster
  # flavour, the first that clears the pin while the worst setup and hold slacks stay as they were or at zero.
  # In the slice built with lane copies of S14 valid, two refill write nets read 341.6 and 322.5 ps against
  # 320 ps at SS, and the LVT flavour of their drivers cleared both (runs/slice_broadcast_skew.rst).
  foreach pin [slew_violators] {
    set cell [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects [get_pins $pin]] -filter "direction == output"]]
    if {[llength $cell] != 1} continue
    set name [get_full_name $cell]
    set master [get_property $cell ref_name]
    if {![regexp {^(.*)_(R|L|SL)$} $master -> base flavour]} continue
    set kept [worst_slacks]
    set cleared 0
    foreach faster [dict get {R {L SL} L SL SL {}} $flavour] {
      replace_cell $name ${base}_$faster
      set now [worst_slacks]
      set holds 1
      dict for {key value} $kept {
        if {[dict get $now $key] < min($value, 0.0)} {
          set holds 0
        }
      }
      if {$holds && [lsearch -exact [slew_violators] $pin] < 0} {
        puts "eco_swaps: $name to ${base}_$faster for the slew at $pin"
        set cleared 1
        break
      }
    }
    if {!$cleared} {
      replace_cell $name $master
      puts "eco_swaps: the slew at $pin stays, no faster flavour of $master clears it"
    }
  }

  # Every change must be a threshold swap in place: the same cell of another flavour, and no cell added. The
  # resizer's swap sequence can still size a cell up (the top T8: AO21x1 to AO21x2), which would have to move;
  # such a cell gets its old master back, and the figures below are timed without it.
  set file [open $swap_list w]
  dict for {name master} [masters] {
    if {![dict exists $masters_before $name]} {
      error "eco_swaps: $name was added"
    }
    set master_before [dict get $masters_before $name]
    if {$master ne $master_before} {
      regsub {_(R|L|SL)$} $master {} base
      regsub {_(R|L|SL)$} $master_before {} base_before
      if {$base ne $base_before} {
        set inst [[block] findInst $name]
        if {![$inst swapMaster [[ord::get_db] findMaster $master_before]]} {
          error "eco_swaps: $name went from $master_before to $master and cannot go back"
        }
        puts "eco_swaps: $name went from $master_before to $master, which is not a threshold swap, and goes back"
        continue
      }
      puts $file [list $name $master]
    }
  }
  close $file
  if {$stall_limit} {
    puts "eco_swaps: stall paths into the slices after the choice: [format %.1f [get_property [lindex \
      [find_timing_paths -from [get_pins u_tile_cache.stall_q/CLK] -to [get_pins u_slice*/stall] -path_delay max \
      -scenes ss] 0] slack]] ps"
  }
  puts "eco_swaps: [exec wc -l < $swap_list] threshold swaps chosen, [worst_slacks]"
  exit
}

# Second session: the chosen swaps on the saved database
set file [open $swap_list]
set swaps [split [string trim [read $file]] \n]
close $file
set swapped 0
foreach entry $swaps {
  if {$entry eq ""} continue
  lassign $entry name master_name
  set inst [[block] findInst $name]
  set master [[ord::get_db] findMaster $master_name]
  if {$inst eq "NULL" || $master eq "NULL"} {
    error "eco_swaps: cannot swap $name to $master_name"
  }
  if {![$inst swapMaster $master]} {
    error "eco_swaps: $name did not take $master_name"
  }
  incr swapped
}

# Every net that had wires keeps them.
foreach net [[block] getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
    error "eco_swaps: [$net getName] has no wires"
  }
}
set after [worst_slacks]
puts "eco_swaps: $swapped threshold swaps, $after"
if {$swapped} {
  save_stage 5_2_eco
}

# Reports
set extra [dict create eco_swaps $swapped]
dict for {key value} $before {
  dict set extra before_$key $value
}
stage_reports 5_2_eco_swaps $extra
