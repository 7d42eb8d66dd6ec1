Consistency unit: M4 spacing at the confidence macro
====================================================

The consistency unit stacks three 256x32 SRAMs in its east column: bank 3 at the bottom, bank 1 above it and
the confidence macro on top, all facing the logic column with their pins on the west edge. Every route of the
unit so far ended with one M4 spacing marker between the confidence macro's read-data net and bank 1, and
sign-off reported it in the routing check::

    violation type: Metal Spacing
        srcs: net:_03162_ inst:g_flow_bank\[1\].u_flow_bank.u_macro
        bbox = (51.5260, 84.5760) - (51.5500, 84.6240) on Layer M4

    fail rules/Metal_Spacing/M4: 1 in .../routing/violations.txt: _03162_ and
    inst:g_flow_bank[1].u_flow_bank.u_macro at 51.538 84.600 um

Cause
-----

The marker is not a routing choice. ``_03162_`` is driven by ``u_conf_bank`` pin ``rd_out[0]``, the macro's
lowest pin, a 24 x 24 nm M4 square 48 nm above the macro's bottom edge. The floorplan put the confidence macro
at y = 84.576 um, exactly on top of bank 1 (42.576 to 84.576 um), because the track rounding of its position
added nothing. Bank 1's M4 obstruction covers the whole macro, so it counts as wide metal, and the kit's M4
spacing table asks 72 nm between wide metal and a minimum-width shape. The pin stood 48 nm from it. Any via or
wire on the pin therefore breaks the rule, and the router spent passes 4 to 60 on the marker without clearing
it (the first pass record and the second pass record report the same marker).

The lower pair of the east column and the west column do not have the problem. There the macro below is
flipped (MX or R180) and the one above is upright, with a gap of one half track, and each lowest pin keeps
exactly 72 nm to the other macro's obstruction.

Fix
---

The floorplan now places the confidence macro one track clear of bank 1, at y = 84.624 um (the next M4 track
that keeps its pins on track). Its pin is then 96 nm from bank 1's obstruction. The core height already
allowed a gap under each of the three macros, so the die, rows and pins are unchanged, and the macro's top
edge ends 6 nm inside the core. The floorplan script stops if a later change leaves no room for the gap.

The unit was built again from its floorplan with the scripts of commit 80c6530 (which holds this fix and the
timing ECO stage), in a copy of the repository, from the second pass's synthesized netlist
(build/fwu_consistency and the sign-off runs build/signoff-unit and build/signoff-unit-2 of that copy).

Results
-------

The unit was built again from its floorplan at three threads (two for the ECO and after), and sign-off ran
twice on the result: once with the marker still listed as pending, which failed the routing check because
nothing failed under that row any more, and once with the row removed (build/signoff-unit-2)::

    PASS  routing      6 of 6 items passed, 549 s
    PASS  drc          3 of 3 items passed, 785 s
    PASS  lvs          7 of 7 items passed, 165 s
    OPEN  ir           1 of 2 items passed, 787 s
            fail drop/VDD: 1.0236 % (at most 1), 7.16 mV at sram_clock_buffer_0 (11.502, 84.51)
    SIGNOFF OPEN fwu_consistency (not signed off): 26 passed; open: ir

=============================  ========================  ========================
unit                           second pass               this run
=============================  ========================  ========================
confidence macro (y, um)       84.576                    84.624
after the tree, func WNS       +10.7 ps                  +25.9 ps
global route, WNS / hold FF    +23.1 / +6.2 ps           +8.0 / +6.1 ps
router markers, by pass        5,852 565 403 11 1 ... 1  5,650 691 359 1 1 0
detailed route                 31 min, 3 threads         43 min, 3 threads
sign-off routing               1 M4 marker               none
sign-off DRC, LVS              pass                      pass
sign-off setup / hold (FF)     +41.2 / +1.1 ps           +25.1 / +5.8 ps
static drop VDD                0.56%                     1.02%
cell area                      3,382.1 um2               3,387.9 um2
=============================  ========================  ========================

The hold of this run comes from the new timing ECO stage (runs/timing_eco.rst), which raised it from -1.3 ps
to +5.8 ps with 16 delay cells. Setup lost 16 ps against the second pass, as placement and the tree came out
differently with the confidence macro 48 nm higher; the unit keeps 25 ps of margin.

What failed or was not checked
------------------------------

The static drop on VDD rose to 1.02% against the partition's 1%. Its worst point is where
``sram_clock_buffer_0`` and ``clkbuf_leaf_5__22505_``, two BUFx12f clock buffers, stand in adjacent rows at
the west end of the rows beside bank 0 (11.0, 84.2 and 84.5 um). In the second pass the nearest large buffer
(a BUFx16f) stood five rows away and the drop was 0.56%. The first M5 strap pair of the logic column runs at x = 9.84 to 10.15 um, over
the macro halo, while the rows and their M2 rails start at 10.91 um, so that pair reaches no rail and the
rail ends there are fed only from the next pair, 4.5 um east. Moving the strap pairs into the rows needs a
new power grid and a rebuild from the floorplan, which did not fit this run, so the drop is listed in the
pending file. The unit's views were not written again, so the top still reads the second pass's abstract.
