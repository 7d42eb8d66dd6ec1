Slice setup after the timing ECO
================================

The warp slice's routed database (slice_route_closure.rst) misses setup at SS on lane and result registers
that are fed from the S14 broadcast (``s14_valid`` and ``s14_weight``, 44 loads across the logic column).
The first round of the timing ECO stage (timing_eco.rst) made that miss worse, from -30.8 ps to -41.5 ps. This
record finds why, changes the stage, and shows the same routed database after the changed stage. Figures are
from the stage's own reports in ``build/fwu_warp_slice`` and from the sign-off run named in the table.

What the first round did
------------------------

The stage reads the routed database with its extracted parasitics for each corner. Setup repair then works on
those parasitics, and the resizer thought it had nearly closed the slice::

    eco: routed database setup_wns_func_ps -30.8 hold_wns_ff_ps -3.8 hold_wns_ss_ps 9.0
        final |       0 |      89 |        0 |      0 |    40 |    +0.0% |   -2.037 |       -2.0 |       -2.0 |      1 | lane\[1\].u_lane.high\[27\]/D
    [INFO RSZ-0051] Resized 89 instances: 32 up, 0 up match, 0 down, 57 VT
    [INFO RSZ-0043] Swapped pins on 40 instances.
    [INFO RSZ-0032] Inserted 20 hold buffers.
    eco: 100 cells added or resized
    eco: 336 nets rerouted

After legalization, the incremental route and extraction, the worst path was ``s14_valid`` to
``lane[0].u_lane.low[13]/D`` at -41.5 ps. The same endpoint was at -16.5 ps in the routed database and at
+1.9 ps in the resizer's own view after its repair. The resizer kept the extracted parasitics of every net,
so its view was right for the moves that leave the wires alone, and the gap comes from the cells that had to
move. ``_26048_`` on that path was sized up from NOR2x1 to NOR2x2, and in the full rows of the column the
legalizer found room for it 6.4 um east and 3.5 um south of its old place:

=============================================  =============  ============  =============
stage on the path to lane[0].u_lane.low[13]    routed         resizer       after the ECO
=============================================  =============  ============  =============
``_26028_`` (OA21x2), load                     2.6 fF         3.6 fF        7.0 fF
``_26048_`` (NOR2), load                       4.2 fF         4.2 fF        7.1 fF
``_26027_/Y`` to ``_26049_/Y``                 90.0 ps        85.3 ps       118.1 ps
=============================================  =============  ============  =============

The three stages around the moved gate lost 33 ps against the resizer's view. The upsizes that did not move
kept their gain, and the old worst endpoint (``lane[1].u_lane.low[41]``) went from -30.8 ps to -4.6 ps. The
20 hold cells went to scan inputs (``SI``), which the functional mode does not time for setup, so hold repair
did not cost setup. Most of the 336 rerouted nets were threshold swaps, whose cells neither move nor change
their pins. Their wires were destroyed all the same, and the detailed router's first pass left 1,585 markers
around them.

Why the broadcast's clock is late
---------------------------------

The tree is balanced. Timed without derates, ``s14_valid`` gets its clock at 261.3 ps and
``lane[0].u_lane.low[13]`` at 258.3 ps, and the slice has +30.6 ps of setup. The two branches part at the
root buffer ``clkbuf_0_clk``, 56 ps from the port. The broadcast's side runs through four delay buffers that
the tree builder's latency balancing put ahead of ``clkbuf_1_1__f_clk`` (``delaybuf_5_clk`` to
``delaybuf_8_clk``), a leaf buffer, a fifth delay buffer, the valid gate and two levels below it. The lanes'
side runs through ``clkbuf_1_0__f_clk``, a leaf buffer, the lane gate and three levels. The delay buffers make
up for the valid and S14 gates' shallow trees of 8 and 52 registers against the 448 of the first lane gate.
The tree stage's log shows the balancing::

    [INFO CTS-0033] Balancing latency for clock clk
    [INFO CTS-0036]  inserted 16 delay buffers

With 5% late derate on the launch side and 5% early derate on the capture side, each of the two 205 ps
branches moves by about 10 ps, so the launch clock reads 274.9 ps against a capture clock of 245.7 ps.
Reconvergence pessimism gives back only the 8.4 ps of the shared root. The broadcast's clock is therefore
not late by construction. The 21 ps that stay are the derates on two long, separate branches, and the
setup miss is that loss on paths that were built with little slack to spare.

The fix
-------

``flow/lib/eco.tcl`` now repairs setup with threshold and pin swaps only (``-sequence vt_swap,swap``), and a
threshold swap keeps its cell's place and wires. ASAP7's threshold flavours of a cell differ only in their
implant layers, so the wires of a swapped cell still meet its pins. New cells and cells of another size are
legalized and routed again as before. The stage also lets the incremental global route end with overflow
(``-allow_congestion``), because the slice's pin swaps left one track of overflow on M2 and the route stopped
with GRT-0116. The detailed router clears it, and the stage counts its markers.

The change holds at every level. A repair that resizes nothing keeps each cell where the detailed router
left it, and hold repair, its 6 ps margin and the top's 68 ps between its clocks are unchanged.

Results
-------

The changed stage ran on the same routed database (``make eco LEVEL=fwu_warp_slice THREADS=4`` with
``-o`` on 5_route.odb), then ``make final views``::

    final |       0 |      50 |        0 |      0 |    65 |    +0.0% |    0.024 |        0.0 |        0.0 |      0 | lane\[3\].u_lane.low\[27\]/D
    [INFO RSZ-0051] Resized 50 instances: 0 up, 0 up match, 0 down, 50 VT
    [INFO RSZ-0043] Swapped pins on 65 instances.
    [INFO RSZ-0032] Inserted 20 hold buffers.
    eco: 70 cells added or resized, 49 of them threshold swaps in place
    eco: 169 nets rerouted
    [INFO DRT-0199]   Number of violations = 0.

One of the 50 swaps took the hold cell ``hold7701`` (HB2xp67, on a sample address input to bank 0's
``addr_in[4]``) to a BUFx2 of SLVT, which has another outline, so it was legalized in place and its two nets
were routed again. The detailed router went from 1,235 markers after its first pass to 0 after its sixth.
The sign-off run (``build/signoff-slice``) passes hold and fails on setup alone::

    fail setup/func/SS: -0.015781 ns (at least 0), s14_valid/QN to lane[2].u_lane.high[13]/D; 20 of 4721
    endpoints miss, by 0.1074 ns in all
    SIGNOFF OPEN fwu_warp_slice (not signed off): 26 passed; open: slack; not applicable: lock, frozen,
    antenna, rebuilt, levels, goals, faults

====================================  ==============  ==============  ==============
slice (ps)                            routed          first round     swaps only
====================================  ==============  ==============  ==============
setup at SS, stage report             -30.8           -41.5           -15.8
setup TNS at SS                       -374.9          -343.1          -107.4
failing setup endpoints               53              34              20
resizer's own final WNS                               -2.0            +0.0
hold at FF                            -3.8            +6.4            +6.3
cells added or resized                                100             70
nets routed again                                     336             169
router markers                        0               0               0
setup at SS, sign-off                 -30.8                           -15.8
hold at FF, sign-off                  -3.8                            +6.3
====================================  ==============  ==============  ==============

The 16 ps that remain sit on the same broadcast paths (``s14_valid`` to ``lane[2].u_lane.high[13]``, 274.7 ps
launch clock against 241.2 ps capture). The resizer saw that endpoint at +6.1 ps after its swaps, where the
routed database had -14.5 ps. Only 8 nets gained more than 0.5 fF in extraction (3.4 fF in all, against
19.5 fF after the first round), so most of the remaining gap comes from the pin swaps, which the resizer
judged on the old parasitics of both nets.

What failed or went unchecked
-----------------------------

- The tree was not changed. Useful skew on the broadcast's gates (``u_valid_gate`` and ``u_s14_gate`` hung
  ahead of the delay buffers) or a shared branch for the broadcast and the lane gates would take back part of
  the 21 ps of derate, but either needs the tree, the global route and the detailed route again, about 80
  minutes at four threads, and the hold of the lane operand registers would have to be checked.
- The changed stage was not run on the unit or the top. The unit's last round resized nothing, and the top's
  round of T5 upsized 6 cells, which the changed stage would leave out.
- Setup repair with threshold swaps alone, which would leave the resizer's view exact, was not run, so
  the share of the pin swaps in the remaining 16 ps is inferred and not measured.
- The slice's views were written again. Only the swapped hold cell on the sample address input lies on a
  port path, so the Liberty views change for that input alone, and no pin of the abstract moves. The top was not
  timed on them.

Useful skew on the broadcast's gates
------------------------------------

The clock tree stage now lets a level hang clock gates higher up the tree than the tree builder put them
(``flow/lib/cts.tcl``, section Useful skew, and ``flow/fwu_warp_slice/useful_skew.tcl``). The script walks
up from the gate's clock pin past the given number of tree buffers, connects the pin there, and removes a
buffer that is left without a load. Repair after the tree then sees the new arrivals. In the slice, the S14
gate passes its leaf buffer and the valid gate also passes the delay buffer that the builder had put ahead
of it alone::

    clock: u_s14_gate.u_icg on clknet_1_1__leaf_clk, past clkbuf_leaf_0_clk
    clock: delaybuf_0_clk removed without a load
    clock: u_valid_gate.u_icg on clknet_1_1__leaf_clk, past delaybuf_0_clk, clkbuf_leaf_0_clk

Paths into the S14 registers start from S13 with over 600 ps of setup slack at SS in the routed database
before the change, so capturing them earlier costs nothing there. The slice was built again from its placed
database (tree, global route, detailed route, ECO, final), at four threads.

The broadcast now launches 35 ps earlier: ``s14_valid/CLK`` at 239.3 ps at SS against 274.7 ps. The stage
figures (``build/fwu_warp_slice/logs``):

====================================  ==============  ==============
slice (ps, SS unless named)           tree as built   gates hung up
====================================  ==============  ==============
setup at the tree stage               -2.5            +8.4
setup at global routing               -1.7            +1.4
setup, routed and extracted           -30.8           -27.7
setup after the ECO (swaps only)      -15.8           -10.5
setup TNS after the ECO               -107.4          -86.1
hold at FF after the ECO              +6.3            +6.5
router markers after the ECO          0               0
====================================  ==============  ==============

The broadcast's own paths gained what was planned, but the miss moved. The new worst path still starts at
``s14_valid``, now through a fanout tree that placement built differently (a NAND2x1 at 74.6 ps of output slew
after a buffer driving 37 loads), and ends at ``lane[3].u_lane.low[11]``. Others end at the result and
collect registers (``result_data_reg[111]`` at -8.4 ps, ``collect[79]`` at -6.1 ps), whose paths start at the
lane registers and which the change did not touch. In both builds the extracted routes read 29 ps worse than
the global routes at SS (-1.7 against -30.8, and +1.4 against -27.7), and the repair at global routing aims
for 5 ps. The miss is therefore a margin that the flow does not hold between its estimate and the extracted
routes, on paths that all sit within 30 ps of the period.

Setup margin at global routing (not kept)
-----------------------------------------

The global route stage was given a level's own setup margin, and the slice asked for 30 ps from the two
measurements above. The slice was built again from its global route with the useful skew kept. Repair reached
+5.1 ps at global routing, not 30, and the extracted routes then read worse than in the build before:

====================================  ==============  ==============
slice (ps, SS)                        margin 5        margin 30
====================================  ==============  ==============
setup at global routing               +1.4            +5.1
setup, routed and extracted           -27.7           -15.9
setup after the ECO (swaps)           -10.5           -16.7
after threshold swaps alone           +0.3            -14.3 (stopped)
====================================  ==============  ==============

The ECO's swaps made the second build worse (-15.9 to -16.7 ps): its new routes around the swapped pins read
worse than the resizer expected. The threshold-swap round below could not take that build past -14.3 ps, and it
also upsized three cells, which the round does not allow, so it stopped. The margin was taken out again
(the change was reverted), and the slice keeps the build with the 5 ps margin.

Threshold swaps on the ECO's own routes
---------------------------------------

The record above already found that the ECO's pin swaps are judged on the wires from before the ECO, and that
the gap between the resizer's view and the extracted routes comes from there. The ECO stage now ends with one
more session (``flow/lib/eco_swaps.tcl``): it reads the stage's database with the SPEF that the stage extracted
from its own routes, and the resizer chooses threshold swaps alone (``repair_timing -sequence vt_swap`` inside an
incremental global route, as the stage does). Every change must be the same cell in another flavour, or the
session stops with an error. A second session applies the chosen swaps to the saved database with the
database's own master swap, checks that no net has lost its wires, and saves it. A swap keeps every wire, so
the first session times what sign-off will time, and nothing is routed again.

The first version applied the resizer's swaps as they were. Sign-off then found 125 of the slice's nets open
(``fail opens: 125 of 22704 signal nets open: _14171_ (_19848_/B on M1 ... does not reach place5513/A)``), the
nets of the 41 swapped cells: the resizer's swaps had dropped their detailed wires, which the ECO stage's own
router had always put back. The second session and the wire check came from that run.

On the slice built with the useful skew and the 5 ps margin (``build/fwu_warp_slice/logs/5_2_eco_swaps*.log``,
four threads)::

    eco_swaps: extracted ECO database setup_wns_func_ps -10.5 hold_wns_ff_ps 6.4 hold_wns_ss_ps 19.0
    [INFO RSZ-0051] Resized 41 instances: 0 up, 0 up match, 0 down, 41 VT
    eco_swaps: 41 threshold swaps chosen, setup_wns_func_ps 0.3 hold_wns_ff_ps 6.4 hold_wns_ss_ps 19.0
    eco_swaps: 41 threshold swaps, setup_wns_func_ps 0.3 hold_wns_ff_ps 6.4 hold_wns_ss_ps 19.0

That database was saved before the margin attempt overwrote the slice's build folder, and the final stage and
views were made again from it (``make final views LEVEL=fwu_warp_slice -o build/fwu_warp_slice/5_2_eco.odb``).
The build folder's global-route and routed databases are those of the margin attempt, so ``make`` will build
the slice again from its global route. At the same four threads that should repeat the kept build, which was
not run to check.

Sign-off of the kept slice
--------------------------

``signoff run signoff/fwu_warp_slice.toml -j 6 --record`` (build/signoff-full/fwu_warp_slice) on the slice with
the useful skew and the threshold-swap round. The first run failed only because the pending row of the setup
miss had nothing left to cover (``nothing fails under the pending row fwu_warp_slice:slack: remove the row``),
and also on the 125 open nets of the first version of the swap round, above. With the row removed and the
swaps applied by the second session::

    SIGNOFF PASS fwu_warp_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

=====================================  ==============  ==============
slice sign-off                         before          kept
=====================================  ==============  ==============
setup at SS                            -15.8 ps        +0.26 ps
hold at FF                             +6.3 ps         +6.4 ps (SS +19.0 ps)
clock slew (TT, at most 60 ps)         45.5 ps         55.3 ps
port register skew (SS, at most 47.2)                  37.9 ps
static drop (at most 1%)               0.74%           0.73% (VDD), 0.64% (VSS)
power (TT, workload)                   41.7 mW         41.5 mW
router markers, DRC, LVS               0, pass, pass   0, pass, pass
verdict                                OPEN (slack)    PASS
=====================================  ==============  ==============

The setup margin is a quarter of a picosecond. The clock slew rose by 10 ps, which the moved gates' longer
wire from ``clknet_1_1__leaf_clk`` may explain, and it was not traced.
