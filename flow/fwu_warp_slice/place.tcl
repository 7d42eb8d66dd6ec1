# Warp slice placement
source [file join [file dirname [info script]] .. lib setup.tcl]
open_stage 2_floorplan

set place_density 0.62
set scan_chains {clk {0 1 2 3 4 5}}
set spare_anchors {}
source $root/flow/lib/place.tcl
