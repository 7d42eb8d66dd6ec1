Slice route closure: the refill registers at the bank pins
==========================================================

The warp slice of the first full pass stopped its detailed route after 12 passes at 2,152 markers, all at the
top of the logic column (x 20 to 40 um, y 155 to 163 um), and its sign-off run found 494 shorts, 203 DRC
markers and 70 LVS shorts there. This pass found the cause in the placement, took the 128-bit refill port of
the RTL, moved the refill pins and registers, and routed the slice to the end. Figures are from the flow's own
reports in ``build/fwu_warp_slice/reports`` unless the text names a sign-off run.

Cause
-----

A refill data register connects a pin on the north edge with a write-data pin of an upper bank and one of a
lower bank. Anywhere along the column its net is equally long, so the placer kept the registers, their port
buffers and their hold cells beside the pins. In the slice of the first full pass the top 19 um of the column
held nearly every port's cells:

=============================  ==================  ============
cells                          in the top 19 um    in the slice
=============================  ==================  ============
input port buffers             356                 361
output port buffers            134                 134
refill data registers          186                 256
hold cells                     454                 1,274
input and result registers     215                 215
=============================  ==================  ============

Cell area in 4 um bins there was 94 to 105% of the row area. All 497 pin wires ended in those rows, and 256
long wires to the lower banks started there, while the rows' own pin access took much of M2 to M4. Global
routing counts tracks, not pin access, so it found no overflow there. With half of M2 to M4 held back in that
area, the same database no longer routed: the global router was still in its rounds of extra iterations after
30 minutes and was stopped.

Fix
---

Three changes together remove the cause.

* The refill port is 128 bits wide (the RTL's own change): a beat arrives as two bank words in consecutive
  cycles, so the north edge carries 369 pins instead of 497.
* The 128 refill pins stand over the west banks (x 2.8 to 15.0 um), and the sample bundle, the controls and the
  results over the logic column.
* Each refill data register is placed before global placement at the edge of the column, in the row of the
  upper bank's write-data pin that it drives (``even_data`` on the west, ``odd_data`` on the east), and the
  port buffer goes beside the west register. A refill wire drops on M5 over the west bank and crosses the
  column on M6 in its own row, between y 124 and 161 um.

The slice's outline stays 61.83 x 169.29 um, because the top is floorplanned around it. At 18,613 cells the
core width from 54% would be 0.49 um narrower, so the floorplan keeps the old width. The global route now
holds back half of M2 to M4 in the top 15 um of the column (x 19.3 to 42.6 um, y 154 to 168.75 um), so that it
sees the real capacity there.

Candidates
----------

Each candidate was taken through global routing with the reserve at the column top, then into detailed
routing. Markers in x 10 to 50 um and y 150 to 170 um, with the slice's total in parentheses:

==========================================  =================  ===============  ===============  ===============
layout                                      global route       after pass 1     after pass 2     after pass 3
==========================================  =================  ===============  ===============  ===============
first full pass (256-bit port)              not converged      5,018 (6,187)    (6,149)          4,259 (4,309)
registers at the bank pins, 256-bit port    0                  245 (1,311)      not run          not run
128-bit port, pins over the west banks,     0                  476 (1,573)      405 (1,242)      57 (87)
registers at the bank pins
==========================================  =================  ===============  ===============  ===============

The registers alone cleared the column top, and after pass 0 the two new layouts were alike (8,043 and 8,459
markers against 13,235). The 256-bit variant was stopped after pass 1 to give its threads to the 128-bit
layout, which was routed to the end because its RTL is the one the top takes, and because its global route
needs 5% less wire (308,146 against 325,193 units of demand). The 128-bit port alone, with the registers left
to the placer, was not run, nor was a spread of the 497 pins over the whole width with the old port.

Results
-------

The slice was routed with ``make route LEVEL=fwu_warp_slice THREADS=8`` (43 minutes on a shared machine) and
taken through ``make final views`` and ``signoff run signoff/fwu_warp_slice.toml``. The global route and the
detailed route report::

    Total           936798        308146           32.89%             0 /  0 /  0
    [INFO DRT-0199]   Number of violations = 8459.
    [INFO DRT-0199]   Number of violations = 1573.
    [INFO DRT-0199]   Number of violations = 1242.
    [INFO DRT-0199]   Number of violations = 87.
    [INFO DRT-0199]   Number of violations = 9.
    [INFO DRT-0199]   Number of violations = 9.
    [INFO DRT-0199]   Number of violations = 0.

The nine markers of passes 4 and 5 were M3 spacing to the supply beside the M5 strap at x 23.6 um and V3 cut
spacing, spread over the column. The first sign-off run failed only on the four pending rows of the slice
that no longer failed (routing, DRC, LVS, clocks) and on the recorded cell area and wire length. With those
rows removed, a second run with ``--record`` (``build/signoff-slice``) ends::

    SIGNOFF OPEN fwu_warp_slice (not signed off): 25 passed; open: slack; not applicable: lock, frozen,
    antenna, rebuilt, levels, goals, faults, record

Setup and hold are the open items::

    fail setup/func/SS: -0.030765 ns (at least 0), s14_weight[13]/QN to lane[1].u_lane.low[41]/D; 53 of 4721
    endpoints miss, by 0.3755 ns in all
    fail hold/func/FF: -0.00377 ns (at least 0), spare_8_flop1/QN to lane[2].u_lane.high[43]/SI; 3 of 4721
    endpoints miss, by 0.006091 ns in all

================================  ==============================  ==============================
slice                             first full pass                 this pass
================================  ==============================  ==============================
north pins                        497                             369
global route, column-top reserve  not converged                   0 overflow
markers in the window, pass 3     4,259                           57
detailed route                    2,152 markers after 12 passes   0 after 7 passes
routing, DRC, LVS (sign-off)      494 shorts, 203 DRC, 70 LVS     pass
setup, SS                         -34.1 ps on 80 endpoints        -30.8 ps on 53 endpoints
hold, FF                          +1.1 ps                         -3.8 ps on 3 endpoints
clock slew, TT                    62.3 ps                         45.5 ps
cells                             2,807.1 um2                     2,890.2 um2
utilization, placed / routed      58.3% / 61.0%                   59.2% / 62.8%
power, TT                         41.3 mW                         41.7 mW
================================  ==============================  ==============================

The setup misses are lane and result registers, the same paths as before. The global route estimated them
at -1.7 ps and the extracted route gives -30.8 ps, so they are not detours of a crowded route but a gap
between the estimate and the extracted wires of the weight broadcast (``s14_weight`` through a buffer with
44 loads into the lanes). The hold misses are scan inputs fed from a spare flop. ``make check-floorplan``
passes on the placed database (59.2% from a start of 54%, 42 spare groups at 2.18%) and on the final one
(2.05% with the hold cells).

What failed or went unchecked
-----------------------------

* A repair on the extracted parasitics of the routed database, with the commands of the ECO stage's round and
  on a copy, stopped at its first setup repair::

      [ERROR RSZ-0074] Failed to build tree from global routes for pin 'place4920/Y' and net 'net4920' at
      grid (25365, 150195): found route to 1 pins, expected 6

  The incremental global route that the ECO stage starts on a routed database does not hold every net, so
  ``FLOW_ECO=1`` was not tried. No timing ECO ran, and the setup and hold misses stay in the pending list.
* The sign-off DRC deck ran on 36 of the slice's 119 windows, as in every run of the kit.
* The top was not built again on the new slice, and ``make flat-timing`` was not run. The top's DRC and LVS
  rows, which came from the slice's old route, stay until the top's next sign-off run.
* ``flow/lib/place.tcl`` and ``flow/lib/global_route.tcl`` gained two hooks that only the slice sets. The
  other levels' input lists hash those files, so their next ``make`` starts again at placement.
* The candidates of the table above were judged at pass 1, not pass 3, except the one that was routed.
