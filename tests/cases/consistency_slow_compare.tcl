# Routed consistency unit with eight delay cells in front of the compare-result register and its nearby spare
# OR2s in regular Vt. The compare check must fail on it:
#   LEVEL=fwu_consistency FLOW_BUILD=build/checks/cases FLOW_CORNERS=ss openroad -no_init -exit tests/cases/consistency_slow_compare.tcl
#   make check-compare COMPARE_DB=build/checks/cases/consistency_slow_compare.odb
source [file join [file dirname [info script]] .. .. flow lib setup.tcl]
set source_db [expr {[info exists ::env(CASE_DB)] ? $::env(CASE_DB) : "$root/build/fwu_consistency/6_final.odb"}]
read_db $source_db

set register ""
foreach inst [[block] getInsts] {
  if {[string match {result_occluded$*} [$inst getName]] || [string match result_occluded_reg* [$inst getName]]} {
    set register $inst
  }
}
lassign [$register getLocation] x y

# Delay cells on the D input
set net [[$register findITerm D] getNet]
[$register findITerm D] disconnect
for {set stage 0} {$stage < 8} {incr stage} {
  set cell [odb::dbInst_create [block] [[ord::get_db] findMaster HB4xp67_ASAP7_75t_R] case_delay_$stage]
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
  [$cell findITerm A] connect $net
  set net [odb::dbNet_create [block] case_delay_net_$stage]
  [$cell findITerm Y] connect $net
}
[$register findITerm D] connect $net

# Spare OR2s within 10 um in regular Vt
lassign [box_center_um [$register getBBox]] register_x register_y
foreach inst [[block] getInsts] {
  if {![string match spare_*_or2 [$inst getName]]} continue
  lassign [box_center_um [$inst getBBox]] or_x or_y
  if {hypot($register_x - $or_x, $register_y - $or_y) <= 10.0} {
    $inst setDoNotTouch 0
    $inst swapMaster [[ord::get_db] findMaster OR2x2_ASAP7_75t_R]
  }
}

write_db $build/consistency_slow_compare.odb
file copy -force [file rootname $source_db].spef $build/consistency_slow_compare.spef
