Consistency unit: static drop at the west ends of the rows
==========================================================

The unit built again with the confidence macro clear of bank 1 (unit_macro_spacing.rst) passed every
sign-off check but one, the static drop on VDD::

    OPEN  ir           1 of 2 items passed, 787 s
            fail drop/VDD: 1.0236 % (at most 1), 7.16 mV at sram_clock_buffer_0 (11.502, 84.51)

The limit is the partition's 1% share of the drop. This record finds the grid weakness at that point, fixes it
in the unit's power grid script, and gives the figures of the unit built again from its floorplan.

Cause
-----

The worst point lies beside bank 0's north-east corner. The west column holds banks 2 and 0 up to
y = 84.576 um, and their 2 um halo keeps the rows beside them from x = 10.91 um. Two BUFx12f clock buffers
stand at that west end: ``sram_clock_buffer_0``, which the clock tree stage places at bank 0's clock pin,
and a leaf buffer of the register tree beside it.

The power grid script meant to start the M5 strap pairs a micron inside the logic column, but counted from
the macros' edge and not from the end of their halo. The first pair of the logic column ran at
x = 9.84 to 10.15 um, over the halo, where no row and no M2 rail lies, so it joined no rail. The rails' west
ends were fed from the next pair alone, at 15.24 um, 4.5 um east of the two buffers, while every other rail
segment has a pair on both sides within 5.4 um.

Fix
---

``flow/fwu_consistency/power.tcl`` now counts the M5 offset from the end of the halo: the pairs stand at
x = 11.90 and 12.09 um (VSS and VDD), a micron inside the first rows, and every 5.4 um from there. The pairs
that fall over the west banks still reach the banks' M4 supply bars, and none straddles a macro edge. The
halo is one variable for the grid and the offset. The M6 straps, which are the unit's supply pins, do not
move, so the abstract's pins stay where they were. The slice's grid has the same form but its drop is 0.74%,
and it was not changed.

The unit was built again from its floorplan (``make final views LEVEL=fwu_consistency THREADS=4``), with
the clock tree script of this pass, whose change does nothing in the unit.

Results
-------

The new floorplan puts the pairs where intended (VSS at 11.90 um and VDD at 12.09 um, read from the
floorplan database), and the rest of the flow ran as before: detailed route with 0 markers after its seventh
pass, and a timing ECO round that added 13 hold cells and rerouted 26 nets with 0 markers. The sign-off run
(``signoff run signoff/fwu_consistency.toml -j 4 --record``, build/signoff-full/fwu_consistency) passes every
check::

    PASS  ir           2 of 2 items passed, 537 s
    SIGNOFF PASS fwu_consistency: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The first run of the rebuilt unit failed only because the pending row of the drop no longer had anything to
cover (``nothing fails under the pending row fwu_consistency:ir:drop/VDD: remove the row``). The row was
removed and the run above followed.

=============================  ==========================  ==========================
unit                           M5 pair over the halo       M5 pair in the rows
=============================  ==========================  ==========================
static drop VDD                1.02% (7.16 mV), OPEN       0.58% (4.08 mV)
worst point VDD                sram_clock_buffer_0,        sram_clock_buffer_1,
                               (11.50, 84.51) um           (48.92, 83.97) um
static drop VSS                below 1%                    0.61% (4.24 mV)
setup at SS                    +25.1 ps                    +29.7 ps
hold at SS, FF                 +5.8 ps                     +5.8, +6.5 ps
clock slew (TT)                                            46.8 ps (at most 60)
port register skew (SS)                                    16.1 ps (at most 47.2)
power (TT, workload)           30.1 mW                     30.1 mW
router markers, DRC, LVS       0, pass, pass               0, pass, pass
sign-off                       OPEN (ir)                   PASS
=============================  ==========================  ==========================

The worst point of VDD moved to the east column's clock buffer, beside bank 1, and it is now the buffer at
the SRAM pin rather than the rail end. The unit's abstract is byte for byte the one before (the M6 pins did
not move), so the top's route, which never enters the unit's outline, stands as it was, and the top reads the
new unit through its Liberty views and GDS.

What was not checked
--------------------

- The unit's A1 change was made again on this database (a1_eco.rst), and its figures are in that record.
- The drop was judged with the unit's supply pins as ideal sources, as sign-off does for a partition. Its
  share of the top's drop is measured only at the top's sign-off run.
