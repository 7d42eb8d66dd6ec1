# Consistency unit placement
source [file join [file dirname [info script]] .. lib setup.tcl]
open_stage 2_floorplan

set place_density 0.64
set scan_chains {clk {0 1 2 3 4}}

# The A1 change ORs the clamp flag into the occlusion result, so one more group with its low-Vt OR2 stands at
# that register
set spare_anchors {result_occluded*}
source $root/flow/lib/place.tcl
