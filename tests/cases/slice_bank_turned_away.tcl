# Placed warp slice with bank 1 turned away from the logic column and one refill pin moved to the south edge.
# The floorplan check must fail on it:
#   LEVEL=fwu_warp_slice openroad -no_init -exit tests/cases/slice_bank_turned_away.tcl
#   make check-floorplan LEVEL=fwu_warp_slice CHECK_DB=build/fwu_warp_slice/slice_bank_turned_away.odb
source [file join [file dirname [info script]] .. .. flow lib setup.tcl]
read_db $build/3_place.odb

set bank [lindex [macro_instances fakeram_256x128] 1]
$bank setPlacementStatus PLACED
$bank setOrient MY
$bank setPlacementStatus FIRM

set pin [lindex [[port refill_data 100] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
set x [$box xMin]
set width [$box getDX]
set depth [$box getDY]
odb::dbBox_destroy $box
odb::dbBox_create $pin $layer $x 0 [expr {$x + $width}] $depth

write_db $build/slice_bank_turned_away.odb
