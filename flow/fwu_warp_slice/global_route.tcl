# Warp slice global routing
source [file join [file dirname [info script]] route_reserve.tcl]

# The repair rounds may remove buffers here. Hold cells that an earlier stage put on the stall port's paths to
# the SRAM address pins kept 59.5 ps of hold at FF, but legalization had moved them 14 um from their logic,
# and the path missed setup by 182.7 ps at this stage (runs/slice_broadcast_skew.rst).
set route_remove_buffers 1
source [file join [file dirname [info script]] .. lib global_route.tcl]
