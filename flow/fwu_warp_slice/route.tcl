# Warp slice detailed route
source [file join [file dirname [info script]] .. lib route.tcl]
