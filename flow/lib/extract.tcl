# Parasitics of a stage's database, in a session of their own
source [file join [file dirname [info script]] setup.tcl]
read_db $build/$::env(FLOW_STAGE).odb
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/$::env(FLOW_STAGE).spef
