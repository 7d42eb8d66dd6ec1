# Consistency unit power grid

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# Rails and straps
# The top reaches the grid on M6, so the M6 straps are the supply pins. The last strap pair stays half a
# micron below the north edge, clear of the signal pins. The M5 pairs start a micron inside the first rows
# beside the west banks, which begin past the banks' 2 um halo. With the pair a micron from the banks' edge,
# over the halo, the rails at the rows' west ends were fed from the next pair alone, 4.5 um east, and two
# clock buffers there dropped 1.02% (runs/unit_supply_drop.rst).
set core_height [microns [[[block] getCoreArea] dy]]
set macro_width [microns [[[lindex [macro_instances] 0] getMaster] getWidth]]
set macro_halo 2.0
set strap_pitch 5.4
set strap_offset [expr {fmod($core_height - 0.5 - 0.672, $strap_pitch)}]
set column_offset [expr {fmod($macro_width + $macro_halo + 1.0, $strap_pitch)}]
define_pdn_grid -name core -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch -offset $column_offset
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $strap_pitch -offset $strap_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Macros
# Their supply pins are M4 bars across the whole macro, reached from the M5 straps above.
define_pdn_grid -name banks -macro -cells fakeram7_256x32 -halo [lrepeat 4 $macro_halo]
add_pdn_connect -grid banks -layers {M4 M5}

pdngen
