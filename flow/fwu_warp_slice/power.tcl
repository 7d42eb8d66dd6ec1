# Warp slice power grid

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# Rails and straps
# The top reaches the grid on M6, so the M6 straps are the supply pins. The last strap pair stays half a
# micron below the north edge, clear of the signal pins. The M5 pairs start a micron inside the logic column,
# so that none straddles the edge of the west macros.
set core_height [microns [[[block] getCoreArea] dy]]
set macro_width [microns [[[lindex [macro_instances] 0] getMaster] getWidth]]
set strap_pitch 5.4
set strap_offset [expr {fmod($core_height - 0.5 - 0.672, $strap_pitch)}]
set column_offset [expr {fmod($macro_width + 1.0, $strap_pitch)}]
define_pdn_grid -name core -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch -offset $column_offset
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $strap_pitch -offset $strap_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Banks
# Their supply pins are M4 bars across the whole macro, reached from the M5 straps above.
define_pdn_grid -name banks -macro -cells fakeram_256x128 -halo {2 2 2 2}
add_pdn_connect -grid banks -layers {M4 M5}

pdngen
