First full pass: the top routed, the slice's route capped
=========================================================

The second pass left the top with a global route that overflowed by 271 at the east end and a refill-port miss
of 47.5 ps after its tree, and the slice's detailed route without a database. This pass moved the flow queue,
cloned the refill clock gates, gave the queue's clock a lead, and capped the detailed routes of the slice and
the top at a fixed number of passes, so that every level reaches a routed database, a GDS and a sign-off run.
Figures are from the flow's own reports in ``build/<level>/reports`` unless the text names a sign-off run.

Top floorplan: the flow queue at the west end
---------------------------------------------

Upright, the flow queue takes M1 to M4 out of the spine over its 8.36 um, so only M6 crosses it east-west (M5
and M7 run north-south). Three places had failed: in the middle of the spine (trial route at placement, 604
overflowed edges), over the consistency unit (global route at 10% reserve, 279) and at the east end with the
output pins below the spine (global route at 25% reserve, 271, all at x 320 to 340, y 160 to 180, where the
525 output wires had to run down a 5 um margin beside the unit). The traffic that crosses a point of the spine
is least at the west end: west of slice 0 lies only the refill interface, whose 316 pins then cross the queue
on M6. The queue now stands 6 um in from the west edge, mirrored so that its pins face east, and the side pins
of both edges are centred on the spine, alternating between M4 (two tracks apart) and M6 (two tracks apart,
never on an M6 strap), so the output stream leaves the east edge above the unit as the specification places it.

================================  ==========================  ==========================
top                               queue at the east end       queue at the west end
================================  ==========================  ==========================
trial route at placement          0                           0
global route, 25% reserve         271                         0 (first route)
placement func WNS (SS)                                       +3.0 ps
================================  ==========================  ==========================

After repair, the incremental route at 25% reserve overflowed by one track in three gcells of the refill logic
near (212, 197), and the tool asked for 22%::

    [WARNING GRT-0704] Try reduce the layer adjustment from 25% to 22%
    [ERROR GRT-0116] Global routing finished with congestion.

The top now holds back a fifth of each layer, and its global route ends with no overflow.

Top clock tree
--------------

The first tree on the new floorplan missed in two places::

    -68.3 ps  m_axi_refill_rvalid -> u_tile_cache.u_refill_port.u_unit_data_gate.u_icg/ENA
    -63.5 ps  u_frontend.u_queue.u_macro (rd_out[18]) -> u_frontend.s4_ay[4]/D

Refill clock gates. ``u_slice_data_gate`` and ``u_unit_data_gate`` each clock about 260 registers spread over
115 um of the spine (x 137 to 252), so the tree builder gave each gate a subtree of three levels and hung the
gate four buffers from the root: its clock pin saw the clock at 152.4 ps at SS against 339.3 ps at the
registers that the port budget counts from. The tree stage now clones each gate so that one gate clocks at
most 24 registers that stand together (12 and 11 gates), placed at the middle of its registers.

Flow queue clock. Hung on the nearest leaf net, the queue saw the clock at 357.5 to 404.3 ps at SS, after the
front-end registers that take its read data (276.8 ps), while its own inputs kept 253.8 ps of setup and 4.0 ps
of hold at FF with hold cells. A tap two levels above the leaf made it later still (401.7 ps), because the
wire from that buffer to the west end is long. The queue now gets a branch from the clock port like a
partition, timed to see the clock 80 ps (SS) and 45 ps (FF) ahead of the registers that it exchanges data with.

================================  =============  ==================  ====================
top after the tree (SS)           first tree     gates cloned, tap   gates cloned, branch
================================  =============  ==================  ====================
func WNS                          -68.3 ps       -62.1 ps            -44.2 ps
func TNS                          -2,895.5 ps    -2,719.2 ps         -659.8 ps
queue read path                   -63.5 ps       -62.1 ps            met
refill port worst                 -68.3 ps       -47.2 ps            -44.2 ps
hold cells                        1,745          2,107               2,108
lite_clk to clk registers (SS)    -2.6 ps        +0.9 ps             -3.5 ps
lite_clk to clk registers (FF)    +0.3 ps        +3.7 ps             +1.5 ps
hold clk <-> lite_clk (FF)        67.0 / 64.7    64.9 / 65.9         63.6 / 64.5
================================  =============  ==================  ====================

The worst paths left start at ``m_axi_refill_rvalid`` (470 ps of external delay) and reach the refill port's
registers and the ``u_done_gate`` enable through ten stages of logic, about 200 um from the west pins. The
registers there see the clock at 296 ps against the 381 ps mean of all the port registers, from which the port
budget counts. Global routing's repair brought them to -15.6 ps (below).

Top global route
----------------

``build/fwu_top/reports/5_1_grt.metrics``: overflow 0, func WNS -15.6 ps and TNS -28.3 ps at SS, hold +2.5 ps at
FF, 529 more hold buffers, hold between the clocks 68.0 ps (clk to lite_clk) and 66.1 ps (lite_clk to clk) at
FF. The gate to detailed routing allows -20 ps.

Detailed routes with a pass cap
-------------------------------

The slice's detailed route falls by 3 to 8% a pass from pass 5 on, while its passes grow from 8 to 18 minutes
at 8 threads, and it repeats exactly at a fixed thread count (13,235, 6,187, 6,149, 4,309, 4,051, 3,932,
3,809, 3,680, 3,525 after passes 0 to 8, in both the second pass and this one). Its markers lie at the top of
the logic column (after pass 3, 4,259 of 4,309 at x 10 to 50 um and y 150 to 170 um), where the signals of the
497 signal pins on the north edge enter the 27 um column between the banks. The slice's route now stops after 12 passes, and the top's after 10, and
the markers left are listed in signoff/pending.

A trial slice with a 6 um strip of rows above the banks (same utilization, so a column 25.2 um wide) was run to
global routing in a scratch build and not adopted: after its tree the func WNS was -27.5 ps (against +11.1 ps),
and its global route overflowed by 539, all at the strip's two ends over the banks (x 0 to 10 and 50 to 60,
y 160 to 175), where the refill data pins now met their registers.

The top's detailed route, first version
---------------------------------------

The top was first routed against the slice's views from its global route and the unit's views of the second
pass. Markers after each pass, at 8 threads (54 minutes in all)::

    pass      0       1     2    3   4   5   6   7
    markers   10,154  1,244  697  15  6   5   5   0

The last five were two shorts of M4 wires with the flow queue's obstruction at its pin edge (x 15.06 um), one
M3 short to VDD and two M2 spacing markers of a clock net against VSS; pass 7 cleared them.

Parasitics that the timer never saw
-----------------------------------

The final stage of that route reported func +117.3 ps and hold -53.6 ps at FF. A probe that read the stage's
SPEF back found func -34.7 ps and hold -10.2 ps (FF), and the clock network delay of the reference register
went from 256.6 ps to 339.9 ps at SS: ``extract_parasitics`` does not hand its result to the timer, so the ECO,
final and view stages had timed the routed design without any wire. They now write the SPEF and read it back.
The same held for the partitions' timing views, which the top's tree and its sign-off read: the views written
so far had no wire delay inside the partitions. The sign-off runs were not affected, since ``signoff`` extracts
and reads the parasitics itself (the unit: +41.2 ps at sign-off, +41.4 ps in the corrected final stage).

============================  ===============  ================
top, first route (SS / FF)    without wires    SPEF read back
============================  ===============  ================
func WNS                      +117.3 ps        -34.7 ps
func TNS                      0                -398.8 ps
hold FF                       -53.6 ps         -10.2 ps
hold SS                       -87.6 ps         -1.4 ps
============================  ===============  ================

The worst setup paths are still the refill port's (``u_done_gate`` enable -34.7 ps, ``u_unit_data_gate`` clone
2 -28.3 ps, ``u_response_gate`` -26.6 ps), and the worst hold paths are the unit's refill data inputs
(``u_consistency/refill_data[81]`` -10.2 ps at FF).

Since the top's tree and placement read the partitions' views, and those views change with the slice's route
and with the read-back, ``make`` builds the top again from its floorplan on the routed views.

The top on the routed views (T4)
--------------------------------

``make signoff`` built the top again from its floorplan, since its placement and tree read the partitions'
views, which now come from the routed partitions with their wires. The partitions' insertion delays grew, so
the tree started the top's register trees four stages later (``root_delay_stages 4``, none in T3), and lite_clk
took 15 delay stages (11 in T3).

=================================  ==============  ==============
top (SS unless named)              T3              T4
=================================  ==============  ==============
after the tree, func WNS / TNS     -44.2 / -659.8  -25.4 / -239.5
clk insertion SS / FF              347.7 / 205.0   392.2 / 237.7
lite_clk to its partners SS / FF   -3.5 / +1.5     -6.3 / -5.4
global route, func WNS / TNS       -15.6 / -28.3   -11.3 / -11.3
global route, hold FF              +2.5            +3.0
hold clk <-> lite_clk (FF)         68.0 / 66.1     74.5 / 65.9
=================================  ==============  ==============

Its detailed route took 64 minutes at 6 threads and ended with no marker::

    pass      0      1      2    3  4  5  6
    markers   9,257  1,180  662  8  3  3  0

Routed and extracted (SPEF read back), the top stands at func -39.9 ps and TNS -186.5 ps at SS, and hold
-12.9 ps at FF (+12.8 ps at SS). The setup misses are the refill port's again: ``u_done_gate`` enable -39.9
ps, the unit's refill data registers (``unit_refill_data[2]`` -21.0 ps) and the cloned unit data gates
(-8.4 ps), all on paths from ``m_axi_refill_rvalid``, and one front-end path (``u_frontend.s5_weight[24]``,
-15.6 ps). The hold misses are inputs of the consistency unit (``u_sample_pipe.s7_flow_n[4]`` to
``u_consistency``, -12.9 ps at FF). The ECO stage's repair (FLOW_ECO=1) was not run on it.

Make signoff
------------

``make signoff THREADS=6`` ran once on this pass's build (build/signoff-full/verdicts.txt). The partitions'
stages were current, so it rebuilt only the top, from its floorplan (T4 above), and ran the levels' sign-off
runs side by side. An earlier start stopped on the slice's failing run, because the recipe ran under ``-e``; the
recipe now goes on past a failing run. Verdicts::

    build fwu_consistency PASS
    build fwu_warp_slice PASS
    signoff fwu_consistency SIGNOFF OPEN (26 passed; open: routing)
    signoff fwu_warp_slice SIGNOFF OPEN (22 passed; open: routing, drc, lvs, slack, clocks)
    build fwu_top PASS
    (signoff fwu_top: no verdict, the run was killed)
    check check-reset PASS          check check-slvt PASS          check check-compare PASS
    check flat-timing FAIL          check clock-skew PASS
    check check-floorplan-fwu_warp_slice PASS    check check-scan-fwu_warp_slice PASS
    check check-floorplan-fwu_consistency PASS   check check-scan-fwu_consistency PASS
    check check-floorplan-fwu_top FAIL           check check-scan-fwu_top PASS

The top's sign-off run was killed by the kernel's out-of-memory killer::

    Out of memory: Killed process 1799 (python3) total-vm:54459172kB, anon-rss:47460576kB

Before that, 24 checks had finished: lock, design, size, equiv, bench, crossings, grid, placement, coverage,
parasitics, power, corners, routing, macros, gatesim, exceptions, constrained, sdc and rtl passed; structure,
electrical, slack, ir and clocks failed (build/signoff-full/fwu_top.log). drc, lvs, mutants, levels and record
had not finished. Structure failed on 18 constant outputs and 4 unread inputs that the interface specification
fixes (burst size, type, length bits and alignment, OKAY responses, word addresses); they are now listed under
``[[allow]]`` in signoff/fwu_top.toml, and ``signoff run --only structure`` then passed 7 of 7. The other four
are listed in signoff/pending with their figures. A rerun at ``-j 2`` was started and had not finished when
this pass ended.

Flat timing on the routed levels (``make flat-timing``): setup -40.8 ps at SS on 344 endpoints, hold -10.2 ps
at FF on 26 endpoints; the stall paths to every partition's clock gates keep 74.3 ps (u_slice0) to 191.4 ps
(u_consistency), with the top's share 229.7 to 323.5 ps, and the paths between clk and lite_clk keep at least
65.3 ps of hold at FF. ``make clock-skew``: lite_clk registers within 18.4 ps (SS), 14.6 ps (TT) and 14.0 ps (FF)
of their clk partners. The floorplan check fails on the top's spares only: the refill port buffers in the
corridor west of the flow queue stand 28.3 um from the nearest group.
