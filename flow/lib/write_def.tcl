# DEF of a stage, for the layout picture
source [file join [file dirname [info script]] setup.tcl]
read_db $build/$::env(FLOW_STAGE).odb
write_def $build/$::env(FLOW_STAGE).def
