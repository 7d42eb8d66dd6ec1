# Bad input for spare_count.tcl: a copy of a routed unit whose change takes 31 spare gates (openroad -exit;
# CASE_DB in, CASE_OUT out). The first input of each gate moves from its tie net to the stall port's net.
set database [odb::dbDatabase_create]
odb::read_db $database $::env(CASE_DB)
set block [[$database getChip] getBlock]
set stall [[$block findBTerm stall] getNet]

set taken 0
foreach inst [$block getInsts] {
  if {$taken == 31} break
  if {![regexp {^spare_\d+_(nand2|nor2|inv\d|or2|mux\d)$} [$inst getName]]} continue
  $inst setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $stall
      incr taken
      break
    }
  }
}
puts "spare_overuse: $taken spare gates on [$stall getName]"
odb::write_db $database $::env(CASE_OUT)
