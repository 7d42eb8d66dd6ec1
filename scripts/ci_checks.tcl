# Placed database: legal macros, connected supplies, legal cells (openroad, CI_DB set)
read_db $::env(CI_DB)
set block [[[ord::get_db] getChip] getBlock]
set failures 0

proc report {name problems} {
  global failures
  if {[llength $problems]} {
    incr failures
    puts "FAIL $name: [llength $problems], such as [join [lrange $problems 0 4] {; }]"
  } else {
    puts "PASS $name"
  }
}

# Macros
# A macro must be placed, lie inside the core on the manufacturing grid, and overlap no other macro.
set core [$block getCoreArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set macro_problems {}
set boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
    lappend macro_problems "$name is [$inst getPlacementStatus]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend macro_problems "$name leaves the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    lappend macro_problems "$name is off the manufacturing grid"
  }
  foreach {other other_box} $boxes {
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend macro_problems "$name overlaps $other"
    }
  }
  lappend boxes $name $box
}
report macros $macro_problems

# Supplies
set supply_problems {}
foreach inst [$block getInsts] {
  foreach term [$inst getITerms] {
    set type [[$term getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$term getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      lappend supply_problems "[$inst getName]/[[$term getMTerm] getName]"
    }
  }
}
report supplies $supply_problems

# Standard cells
if {[catch {check_placement -verbose} message]} {
  report cells [list $message]
} else {
  report cells {}
}

if {$failures} {
  exit 1
}
