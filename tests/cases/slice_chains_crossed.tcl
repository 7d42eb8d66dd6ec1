# Placed warp slice with chains 2 and 3 crossed and chain 5 cut. The scan shift check must fail on it:
#   mkdir -p build/checks/cases
#   openroad -no_init -exit tests/cases/slice_chains_crossed.tcl
#   make check-scan LEVEL=fwu_warp_slice SCAN_DB=build/checks/cases/slice_chains_crossed.odb
set root [file normalize [file join [file dirname [info script]] .. ..]]
read_db $root/build/fwu_warp_slice/3_place.odb
set block [[[ord::get_db] getChip] getBlock]

# The flop whose SI a net reaches, through buffers
proc next_flop {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
      return $inst
    }
    if {[string match BUF* $master]} {
      set found [next_flop [[$inst findITerm Y] getNet]]
      if {$found ne ""} {
        return $found
      }
    }
  }
  return ""
}

proc chain_flop {bit position} {
  set net [[[[[ord::get_db] getChip] getBlock] findBTerm "scan_in\[$bit\]"] getNet]
  for {set count 0} {$count <= $position} {incr count} {
    set flop [next_flop $net]
    set net [[$flop findITerm QN] getNet]
  }
  return $flop
}

# Cross chain 2 after its 100th flop into chain 3 after its 200th
set first [[chain_flop 2 100] findITerm SI]
set second [[chain_flop 3 200] findITerm SI]
set first_net [$first getNet]
set second_net [$second getNet]
$first disconnect
$second disconnect
$first connect $second_net
$second connect $first_net

# Leave the 51st flop of chain 5 without a scan input
[[chain_flop 5 50] findITerm SI] disconnect

write_db $root/build/checks/cases/slice_chains_crossed.odb
