# SLVT share of each level's synthesized netlist and placed databases, or of SLVT_FILES (openroad -exit)
set root [file normalize [file join [file dirname [info script]] ..]]
set limit 32.0
set levels {fwu_warp_slice fwu_consistency fwu_top}

# Kit cells count, except taps, fillers and decaps, which have no logic
proc counted {master} {
  return [expr {[string match *_ASAP7_75t_* $master] && ![regexp {^(TAPCELL|FILLER|DECAP)} $master]}]
}

proc netlist_cells {path} {
  set file [open $path]
  set text [read $file]
  close $file
  set cells 0
  set slvt 0
  foreach {line master} [regexp -all -line -inline {^\s*(\w+_ASAP7_75t_\w+)\s+\S+\s*\(} $text] {
    if {![counted $master]} continue
    incr cells
    if {[string match *_ASAP7_75t_SL $master]} {
      incr slvt
    }
  }
  return [list $cells $slvt]
}

# openroad holds one database of its own, so every database is read into a new one
proc database_cells {path} {
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  set cells 0
  set slvt 0
  foreach inst [[[$db getChip] getBlock] getInsts] {
    set master [[$inst getMaster] getName]
    if {![counted $master]} continue
    incr cells
    if {[string match *_ASAP7_75t_SL $master]} {
      incr slvt
    }
  }
  odb::dbDatabase_destroy $db
  return [list $cells $slvt]
}

proc thousands {number} {
  return [regsub -all {\d(?=(\d{3})+$)} $number {&,}]
}

# Inputs
# Every level needs its synthesized netlist and its placed database. Databases of later stages are judged too.
set inputs {}
if {[info exists ::env(SLVT_FILES)]} {
  foreach path $::env(SLVT_FILES) {
    lappend inputs [file join [pwd] $path]
  }
} else {
  foreach level $levels {
    lappend inputs $root/build/$level/1_synth.v $root/build/$level/3_place.odb
    foreach stage {4_cts 5_route 6_final} {
      if {[file exists $root/build/$level/$stage.odb]} {
        lappend inputs $root/build/$level/$stage.odb
      }
    }
  }
}

# Shares
set passed 0
set failed 0
foreach path $inputs {
  set name [string map [list $root/ ""] $path]
  if {![file exists $path]} {
    incr failed
    puts "FAIL slvt $name: missing"
    continue
  }
  if {[file extension $path] eq ".odb"} {
    lassign [database_cells $path] cells slvt
  } else {
    lassign [netlist_cells $path] cells slvt
  }
  if {$cells == 0} {
    incr failed
    puts "FAIL slvt $name: no kit cells"
    continue
  }
  set share [expr {100.0 * $slvt / $cells}]
  set figure [format "%.1f%% of %s cells (%s SLVT), at most %.0f%%" $share [thousands $cells] [thousands $slvt] $limit]
  if {$share <= $limit} {
    incr passed
    puts "PASS slvt $name: $figure"
  } else {
    incr failed
    puts "FAIL slvt $name: $figure"
  }
}

puts "slvt_share: $passed passed, $failed failed"
if {$failed || $passed == 0} {
  exit 1
}
