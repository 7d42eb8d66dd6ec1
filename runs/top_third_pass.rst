Top third pass: supply mesh, corridor spares and clock leaves
=============================================================

The first full pass left the top without a completed sign-off run, with a static drop of 14.7% (VDD) and
32.3% (VSS) against the top's 2%, spare cells out of reach west of the flow queue, slew on placement buffers
and long clock leaves at the output stream. This pass ran the top's sign-off to the end, found the cause of the
drop, and built the top again from its floorplan (T5) with a denser M8/M9 mesh, a spare group in the queue
corridor, wide clock leaves split, and larger repair margins at global routing. The partitions were not
touched, so their routed stages and views are those of the first full pass.

The completed sign-off run of T4
--------------------------------

The sign-off process itself grows to about 42 GB while it prepares the DRC windows, and 67 GB were in use at
the peak (RAM and swap, sampled every 30 s). On this 48 GB machine the kernel had killed it twice; with 70 GB
of swap added the run of T4 (``signoff run signoff/fwu_top.toml -j 10 --record``) finished in 28 minutes::

    SIGNOFF FAIL fwu_top (not signed off): 21 passed; failed: drc, lvs; open: ir, slack, clocks,
    electrical, levels, goals

drc and lvs, which had never run, failed on the slice's own misses seen through the flattened layout: 71
spacing markers on M4, M5, V4 and V5 inside ``u_slice0`` at the top of its logic column, and five shorts
between nets that enter the slices (for example ``net4175`` to ``net4599`` to the refill port's
``slice_refill_data[9]`` register). The top's own layers had no marker.

Static drop
-----------

The IR reports of that run (``ir/VSS.log``) gave 300 mA of total current, with the worst segment current
(54 mA) at a feed point. Sign-off takes 0.40 ohm a square on M7, M8 and M9 and 6.3 to 8.2 ohm a cut on V7 and
V8. A 1.6 um M9 strap is then 5.4 ohm for each 21.6 um between M8 crossings, so half a bump's 37 mA (VSS had
8 bumps for 12 of VDD) dropped about 100 mV in the first strap segment. The M6/M7 joins into the partitions
were not the cause: 155 to 186 V6 arrays a slice for each supply, alike for VDD and VSS.

M8 and M9 accept straps of at most 2 um (PDN-0107 at 8 um), so the mesh was made dense rather than wide. The
rows below are ``signoff run --only ir`` on the routed T4 with only the grid drawn again (scratch database,
``pdngen -ripup`` and the new mesh). Note that such a run counts only the top's own cells (14.8 mW): the
partitions' power comes from the power check, which ``--only ir`` leaves out. They compare the mesh and the
sources at the top's own hot spots, not the feed of the partitions, which the full runs in the last two rows
measure with 210 mW:

=====================================  ==========================================  ==========  ==========
mesh (each net), run                   sources                                     VDD         VSS
=====================================  ==========================================  ==========  ==========
1.6 um every 21.6 um, T4 full run      one point a bump, 12 VDD and 8 VSS          14.67%      32.31%
2.0 um every 5.4 um, top cells only    one point a bump, 12 VDD and 8 VSS          2.04%       2.42%
2.0 um every 5.4 um, top cells only    20 um pads, 12 VDD and 8 VSS                1.85%       2.20%
2.0 um every 5.4 um, top cells only    20 um pads, 12 VDD and 15 VSS               1.85%       1.97%
2.0 um every 5.4 um, T5 full run       20 um pads, 12 VDD and 15 VSS               2.03%       2.28%
=====================================  ==========================================  ==========  ==========

Every row from the second on has its worst point at the same cell, ``clk_u_frontend.u_queue.u_macro_10`` at
(17.7, 183.3), one of the flow queue's clock branch buffers, which stand together on the bottom row of the
spine at its west end. The full run's worst point is there too; the drop at the partitions' pins, which was
the worst in T4, was not read out of its reports.

A bump lands on a pad, not on a point, so the sources now cover the straps under a 20 um pad with a feed point
every 2 um. The VSS grid, offset by 40 um from VDD's, had started 80 um in from the west and south edges, which
left the west end 66 um from any VSS bump. The NPU's array does not stop at the block's edge, so VSS bumps now
stand on the west and south edges as well, feeding only the straps inside the die. doc/plan.rst, section Power
grid, states the plan.

Other changes of T5
-------------------

Corridor spares. The spare grid finds no row inside the flow queue, so the cells in the 6 um corridor west of it
stood 28.3 um from a group. The top's placement now puts one more group (``spare_900_*``) in the corridor at the
queue's middle, over two rows, before global placement. Placed, the spares are 2.21% of the cell area and the
farthest cell is 23.0 um from a group.

Wide clock leaves. Behind the clock gates of the output stream and the refill port, the tree builder left
single leaf nets up to 139 um long with 30 registers (``clknet_leaf_4__15312_`` drove ``u_output.s21_data``
from x 112 to 234 um), which had 141 ps of clock slew at TT. The tree stage now clones the leaf buffer of any
leaf wider than 40 um, one copy for each 40 um of registers, all on the same input net: 34 leaves were split.

Repair margins at global routing. Slew is repaired to a quarter below the 320 ps limit, since detailed routing
had taken 101 placement buffers up to 408 ps, and hold to 12 ps instead of 6 ps.

=================================  ==============  ==============
top (SS unless named)              T4              T5
=================================  ==============  ==============
after the tree, func WNS / TNS     -25.4 / -239.5  -58.2 / -719.9
global route, func WNS / TNS       -11.3 / -11.3   -23.5 / -216.8
global route, hold FF              +3.0            +10.0
final (flow), func WNS / TNS       -39.9 / -186.5  -52.8 / -1,046.5
final (flow), hold FF              -12.9           -6.5
cell area at global route (um2)    4,010.6         4,111.3
=================================  ==============  ==============

Its detailed route took 71 minutes at 8 threads and ended with no marker::

    pass      0       1      2    3   4   5   6
    markers   10,147  1,197  736  39  12  12  0

The worst setup paths after the tree are again the refill port's, from ``m_axi_refill_rvalid`` to the cloned
unit data clock gates (-58.2 ps). Routed, the worst is an input of the refill data:
``m_axi_refill_rdata[44]`` passes a hold delay cell (HB2xp67, 96.5 ps at SS) and a BUFx2 port buffer that
drives 31.6 fF (152 ps) before ``unit_refill_data[44]``. The larger hold margin put delay cells on these
inputs, and the hold at the consistency unit's sample inputs, which T4 missed by 5.2 ps, is now met. The ECO stage's repair
(FLOW_ECO=1) was not run, since it sets the same layer reserve at every level but the slice, and a change to
the common ECO script reruns the partitions' last stages.

Sign-off of T5
--------------

T5 was built with 8 threads from commit b8e6648. Later commits change only a comment in the top's power
script and fold the tree script's repeated centroid code into one procedure (tried on the T3 tree, where it
split 29 leaves), but since the stages are keyed to the content of their scripts, ``make`` builds the top
again from its floorplan after them.

``make signoff-runs`` judged the three levels. The partitions were not rebuilt, but their final stage had run
again: as a grouped target, the database and DEF of that stage were remade on every call of ``make`` that
asked for both the GDS and the views, which rewrote the partitions' GDS while sign-off read them (seen in the
build logs and confirmed by two calls in a row, four OpenROAD sessions each, against none with the fix). The
DEF now has a rule of its own. The first run of T5 also started beside the partitions' runs, so its levels
check found no run of theirs and failed; ``make signoff`` now starts the top's run after theirs. The figures
below are from the run that followed (build/signoff-full/fwu_top.log)::

    SIGNOFF OPEN fwu_top (not signed off): 21 passed; open: ir, drc, lvs, slack, clocks,
    electrical, levels, goals

======================  =================================  =================================
top sign-off            T4                                 T5
======================  =================================  =================================
setup (SS)              -39.8 ps, 22 endpoints             -55.4 ps, 62 endpoints
hold (FF)               -5.2 ps, 15 endpoints              +1.9 ps
slew (SS)               408 ps on 101 pins                 325 ps on 2 pins
clock slew (TT)         141 ps on 84 pins                  99.1 ps on 22 pins
port skew (SS)          67.2 ps on 29 registers            47.6 ps on 12 registers (47.2)
static drop VDD / VSS   14.67% / 32.31%                    2.03% / 2.28%
drc, lvs                the slice's markers and shorts     the same
======================  =================================  =================================

The project's checks on the same build: ``check-floorplan`` passes at the top (56 spare groups, 1.92% of the
cell area, farthest cell 23.8 um from a group) and at both partitions, and every scan check passes. Flat
timing fails: setup -48.3 ps on 371 endpoints at SS, hold -4.2 ps on 6 endpoints at FF, and one path from
lite_clk to clk with 57.5 ps of hold at FF against the 60 ps margin; the stall paths keep 42.2 ps or more.
``make clock-skew`` passes: the lite_clk registers are within 24.7 ps of their clk partners at every corner.
The verdict table (build/signoff-full/verdicts.txt) holds the three OPEN runs, every build, and every check
as PASS but flat-timing.

Not done in this pass: the refill port's inputs (the hold cells there and the weak port buffers), the queue's
clock branch buffers as the one IR hot spot, the 22 clock pins over the slew limit, a timing ECO at the top,
and the slice's crowded logic column, which leaves DRC and LVS misses at every level.
