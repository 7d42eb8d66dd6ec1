# Warp slice detailed route
# The router stops after 12 passes for the first full pass: the markers fell by about 8% a pass from pass 6
# to pass 9 (13,235 after pass 0, 3,257 after pass 9) while each pass took longer (8 to 18 minutes at 8
# threads), so the markers left are listed in the pending file rather than routed out in this pass.
set route_end_iter 12
source [file join [file dirname [info script]] .. lib route.tcl]
