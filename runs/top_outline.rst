Top outline at 1.59:1, refill port at its pins
==============================================

The locked limits hold the top to at most 78,810 um^2 and a width over height of 1.52 to 1.68. The third pass
left it at 337.77 x 226.80 um, 1.49:1, because the flow queue stood upright in the spine and made the spine
about 52 um high over the slices. This pass moved the queue to the west end of the partition row, set the
spine's height from its own wires and pins, and rebuilt the top from synthesis on the 128-bit slice refill port
(the slice views are still those of the first full pass). On the way it placed the refill port at its pins,
tuned the trees at the refill gates, the delay stages and the wide leaves, and split the hold margin. The new
top was taken to global routing. It was not routed, so no sign-off run judged it.

Outline
-------

The queue (8.36 x 42 um) stands upright and mirrored west of slice 0, its pins facing the slice across a 5 um
channel and its top 1 um under the spine. Below the spine the core grid is taken out, so the queue gets a
macro grid of its own: M5 straps over its M4 bars, M6 straps over those, and vias up to the M7 straps that
cross it. ``check_power_grid`` finds both nets whole. The spine is 39 um of rows, set by the output stream's
525 pins (37.2 um of the east edge) and by the wires along it, as doc/plan.rst, section Floorplan, derives::

    die 351.108 x 221.130 um (77641 um2, 1.588:1), keep-out 44.226 um, partition row up to 176.514 um
    u_frontend.u_queue.u_macro at 4.992 138.432 MY
    spine 181.514 to 220.590 um

``make bump-sources`` wrote the same 955 feed points as before (12 VDD and 15 VSS bumps), since the new outline
still holds four VDD columns and five VSS columns of the 80 um array at the same places.

Nets that cross a vertical cut of the spine, counted from their pins after the tree (one net per wire):

==========  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====
x (um)      40     90     120    150    175    200    230    260    290    320
==========  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====
T5          653    879    996    1,204  1,294  1,453  1,059  1,138  914    603
this pass   752    958    1,250  1,204  1,214  1,179  1,153  993    1,098  722
==========  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====

Refill inputs
-------------

The T5 miss of -55.4 ps had two causes. The refill port's input registers were placed over the partitions that
they feed (``unit_refill_data`` at x 259 to 323 um, ``slice_refill_data`` at 135 to 258 um), so each data input
ran up to 300 um through a hold cell and a BUFx2 before its register. And the enables of the cloned data gates
came from ``m_axi_refill_rvalid`` through logic that stayed in the middle of the spine, to gates clocked 146 ps
ahead of the mean arrival from which the port budget counts.

The top's placement now fixes, before global placement, every register and clock gate that the refill inputs
reach and every one that drives a refill output (594, found from the timing graph), in the rows next to the
west pins, at the height of their pin where they take one, with two flop widths free after each. A first try
that moved only the 549 registers fed straight from the pins left the enable logic in the middle and missed
by 65 ps after the tree (``u_unit_data_gate.u_icg_clone_7/ENA``, the logic at x 137 um, the gate at x 10 um).
The second, with the whole cone, met at the refill port after the tree, but its registers stood with one flop
width free in a column 17 um wide, and global routing overflowed by 39 at that column's top (x 6 to 9 um, y 209
to 220 um), then stalled removing clock rules::

    [WARNING GRT-0704] Try reduce the layer adjustment from 20% to 11%
    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_u_tile_cache.u_refill_port.u_unit_data_gate.u_icg_gclk_7

The route was stopped there, and the column was widened to two free flop widths.

The tree stage then delays each refill gate at its clock pin, by as many BUFx4f stages as bring its registers
nearest the mean clock arrival. In T6 that took 16 stages at 14 gates, for example two at
``u_slice_data_gate.u_icg``, whose registers were 31.7 ps early at SS (40 stages on the second try). The
hold margin at global routing is 6 ps, and 12 ps only at the partitions' inputs, which need it (a hold
uncertainty of 14 ps on the partitions' clock pins during the repair). The 12 ps everywhere had put the delay
cells on the refill inputs.

The 512 odd-pixel registers of the new slice splits stand in the spine's bottom rows over the slice pins that
they serve.

Trees, drop and crossing
------------------------

Static drop. The T5 hot spot was eight BUFx12f of the queue's clock branch (``clk_u_frontend.u_queue.u_macro_3``
to ``_10``), all added at the branch's pin end at one point and legalized into one column of rows at x 17.2 um,
y 182.8 to 184.4 um. The grid under them was whole, so the fix is in the placement. Every stage that only delays
a clock (branch ends, the root of the register trees, the root of ``lite_clk``, the refill gates) is now a
BUFx4f, 2 um from the next. On the global route of this pass the queue's ten branch stages run from x 13.3 to
166.3 um and the twelve ``lite_clk`` root stages from 173.7 to 195.6 um.

The T5 full run read these drops at the partitions' supply pins (210 mW, ``ir/VDD.voltage.csv`` and
``VSS.voltage.csv`` of build/signoff-full/fwu_top), all within the top's 2%:

================  ==================  ==================
pin of            VDD                 VSS
================  ==================  ==================
u_slice0          8.07 mV (1.15%)     9.63 mV (1.38%)
u_slice1          6.04 mV (0.86%)     4.65 mV (0.66%)
u_slice2          8.91 mV (1.27%)     6.67 mV (0.95%)
u_slice3          11.72 mV (1.67%)    8.43 mV (1.21%)
u_consistency     11.66 mV (1.67%)    9.65 mV (1.38%)
flow queue        9.72 mV (1.39%)     12.65 mV (1.81%)
================  ==================  ==================

The drop of the new top could not be measured. ``signoff run --only ir -D stage=5_1_grt`` (build/signoff-outline-ir)
and, on T5 with the bump array shifted by 40 um (``BUMP_SHIFT=40 make bump-sources``, build/signoff-t5-shift40),
both stopped before the analysis, because the ir check runs the workload on the flat netlist, and the slice's
netlist still has the 256-bit refill port::

    error run: the workload test=workload fails on the final netlist: BENCH FAIL (3896 errors), after: ERROR
    cycle 300: frame 0 pixel 0 (0,0) flow 0409040d: tuser 2e3 tlast 0, expected 2e3 0; 63 channels differ

The committed sources are the aligned ones. The offset margin is therefore still open.

Clock slew. The T5 miss (99.1 ps at TT on 22 pins, ``u_frontend.frame_width_m1[5]``) was the snapshot gate's net
``clknet_4_13_0__15895_``, whose buffer at x 226 um drove registers from x 153 um. The leaf split looked only at
the spread of a net whose loads were all registers. It now splits every buffer's registers into groups of at
most 40 um, each on a copy of the buffer at its middle, when they spread wider than 40 um or stand more than
40 um from the buffer, and other loads stay on the buffer. Each partition branch now also ends in a stage at the
pin: slice 0's branch of two stages had left its pin on 80 um of wire (149 ps at TT). Clock-pin slews at TT were
read in a TT session of our own on the tree and global-route databases; sign-off reads them routed.

Crossing hold. ``u_regs.register[8]`` to ``u_frontend.staged_alpha[8]`` had 72.1 ps at global routing, 60.1 ps
routed in the top's own timing and 57.5 ps in the flat run. Its capture register sat on a split leaf 37.6 ps of
wire from its parent. The repair at global routing now aims at 60 ps plus 16 ps on the paths between the clocks,
and gets 84.3 ps (clk to lite_clk) and 80.6 ps (lite_clk to clk) at FF.

Output gates. With the refill port met, the worst paths after the tree were the enables of the output FIFO's two
gates from ``m_axis_warp_tready`` (-21.6 ps, and -50.0 ps at global routing, which stopped the stage at its gate).
Each gate clocked 525 registers and saw the clock 255 ps ahead of the mean. They are now cloned near their
registers like the refill gates, 22 clones each.

Results
-------

The top of this pass (T6) was built with ``make place``, ``make cts`` and ``make global-route`` at four or five
threads on the 128-bit netlist (19,741 cells). Figures are from the flow's reports (``build/fwu_top/reports``),
SS unless named. The clock-pin slews and the port register spread are our own reads with global-route
parasitics: the worst register clock pin at TT in one TT session, and the worst of the 1,154 registers in the
fan-out of the stream and refill inputs or the fan-in of their outputs against the mean of all ``clk`` registers.

========================================  ==================  ==================
top                                       T5                  T6
========================================  ==================  ==================
die (um), area (um^2), width / height     337.77 x 226.80,    351.11 x 221.13,
                                          76,606, 1.49        77,641, 1.588
placement func WNS / trial overflow       +9.8 ps / 0         +11.5 ps / 0
after the tree, func WNS / TNS            -58.2 / -719.9      -5.5 / -5.5
hold delay cells after the tree           1,799               2,690
global route overflow                     0                   0
global route, func WNS / TNS              -23.5 / -216.8      -5.7 / -5.7
global route, hold FF                     +10.0               +5.7
hold clk to lite_clk / back (FF)          74.8 / 72.1         84.3 / 80.6
cell area at global route (um^2)          4,111.3             4,553.3
worst register clock pin, TT              99.1 (sign-off)     50.0
port registers off the mean, SS           47.6 (sign-off)     43.5
========================================  ==================  ==================

The one path under zero at global routing is an enable of an output gate clone (``u_output.u_tail_gate.u_icg_clone_14``,
-5.7 ps). Before the last two changes to the tree the same top stood at +5.2 ps and TNS 0 at global routing, with
its worst register clock pin at 71.3 ps at TT (``u_output.head_last_n``, 93 um from its buffer).

``signoff run signoff/fwu_top.toml --only bench,placement,goals -D stage=5_1_grt`` on the T6 global route
(build/signoff-outline-goals) passed the goals, and the pending row of the aspect ratio was removed::

    figures: ... die_area_um2=77641 core_area_um2=77024 cell_area_um2=4553.3 die_aspect_ratio=1.5878
    PASS  goals        5 of 5 items passed, 0 s

The floorplan check (``scripts/check_floorplan.tcl`` with ``CHECK_DB=build/fwu_top/5_1_grt.odb``) passes all ten
items on T6: 60 spare groups, 1.86% of the cell area, farthest cell 12.3 um, and 16 scan chains of up to 412
flops.

What failed or went unchecked
-----------------------------

T6 was not routed, so no sign-off run has judged its timing, slew, clocks or drop, and the items of the T5
sign-off (setup, slew, clock slew and port skew, static drop, the crossing in flat timing) stay in the pending
list with the figures of this pass. The drop at the new positions and the 40 um bump offset were not measured,
for the reason above. The slices are still the first full pass's, with 256 refill pins of which the top now
drives 128, so every figure of this pass that involves a slice rests on those views. The new slice splits
have not been timed against the new slice's refill inputs. The layout picture of ``make place`` shows the
spine only as a filled band and was not used; the congestion was judged from the router's reports.
