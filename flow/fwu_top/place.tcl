# Chivilcoy-FWU top placement
source [file join [file dirname [info script]] .. lib setup.tcl]
open_stage 2_floorplan

# The spine is sparse, so the density only keeps related logic together
set place_density 0.50
set scan_chains {clk {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14} lite_clk {15}}
set spare_anchors {}
source $root/flow/lib/place.tcl
