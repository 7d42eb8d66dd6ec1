Partition outer rails
=====================

The first partition floorplans made the core equal to the die. The lowest rail then lay half outside the die,
and the grid builder dropped its vias, which would have left the cells of the first row without VSS::

    [WARNING PDN-0195] Removing 1173 via(s) between M1 and M2 at (39.8520 um, 0.0010 um) for VSS
    [WARNING PDN-0195] Removing 7 via(s) between M2 and M5 at (21.9000 um, 0.0010 um) for VSS

The same runs placed the first M5 strap pair across the edge of the west SRAMs, where it only partly covers
their M4 supply bars::

    [WARNING PDN-0110] No via inserted between M4 and M5 at (16.6320, 84.4320) - (16.6720, 84.5280) on VDD

Every level now keeps two rows (0.54 um) between core and die, and the macro positions are counted from the core
so that the pins stay on the M4 tracks. The M5 straps of a partition start one micron inside its logic column.
Both warnings are gone from the floorplan logs of the slice and the consistency unit. The grid was not checked
for drop here, which comes with the sign-off run.
