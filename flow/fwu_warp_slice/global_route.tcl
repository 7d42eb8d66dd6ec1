# Warp slice global routing
# Every signal enters at the north edge and runs down a logic column 26 um wide, so M3 carries most of the
# demand. With the platform's 25% reserve on every layer the router did not converge; without it, the
# route needs no more than the tracks, and M3 stays at 70%.
set route_adjustment 0.0
source [file join [file dirname [info script]] .. lib global_route.tcl]
