# Spare cells that a metal-only change takes, against its limit (openroad -exit; SPARE_A0, SPARE_A1, SPARE_LIMIT)

proc load {path} {
  if {![file exists $path]} {
    error "missing $path"
  }
  set database [odb::dbDatabase_create]
  odb::read_db $database $path
  return [[$database getChip] getBlock]
}

# Signal pins of every cell with their nets, and each cell's master
proc connections {block} {
  set cells {}
  foreach inst [$block getInsts] {
    set pins {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND}} continue
      set net [$iterm getNet]
      lappend pins [[$iterm getMTerm] getName] [expr {$net eq "NULL" ? "" : [$net getName]}]
    }
    dict set cells [$inst getName] [list [[$inst getMaster] getName] $pins]
  }
  return $cells
}

set passed 0
set status [catch {
  set limit $::env(SPARE_LIMIT)
  set before [connections [load $::env(SPARE_A0)]]
  set block [load $::env(SPARE_A1)]
  set level [$block getName]
  set after [connections $block]

  # A spare is taken when any of its pins changed net. Every other cell must be there in both, with its master.
  set taken {}
  set foreign {}
  set rewired 0
  dict for {name cell} $after {
    if {![dict exists $before $name]} {
      lappend foreign "added $name"
      continue
    }
    lassign [dict get $before $name] master pins
    if {[lindex $cell 0] ne $master} {
      lappend foreign "resized $name"
    } elseif {[lindex $cell 1] ne $pins} {
      if {[regexp {^spare_\d+_} $name]} {
        lappend taken $name
      } else {
        incr rewired
      }
    }
  }
  dict for {name cell} $before {
    if {![dict exists $after $name]} {
      lappend foreign "removed $name"
    }
  }
  foreach line $foreign {
    puts "spare_count: $line"
  }
  puts "spare_count: $level takes [llength $taken] spare cells: [lsort -dictionary $taken]"
  puts "spare_count: $level rewires $rewired other cells"
  if {[llength $foreign]} {
    puts "FAIL spare_count: $level adds, removes or resizes [llength $foreign] cells"
  } elseif {[llength $taken] > $limit} {
    puts "FAIL spare_count: $level takes [llength $taken] spare cells, at most $limit"
  } elseif {![llength $taken]} {
    puts "FAIL spare_count: $level takes no spare cell, so it holds no change"
  } else {
    puts "PASS spare_count: $level takes [llength $taken] spare cells, at most $limit"
    set passed 1
  }
} message]
if {$status} {
  puts "FAIL spare_count: $message"
}
# A FAIL line, a caught error, or no verdict at all ends with a non-zero status
if {!$passed} {
  exit 1
}
