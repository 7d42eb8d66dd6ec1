Clock trees and routing of the top
==================================

The top takes its placed database through the same stages as the partitions, with scripts of its own:
``flow/fwu_top/cts.tcl``, ``global_route.tcl`` and ``route.tcl``. The common ``flow/lib/finish.tcl`` fills and
writes the final database and DEF, and the GDS rule for ``fwu_top`` merges the partitions' GDS into the
top's. From the placed database to the GDS::

    make cts LEVEL=fwu_top
    make global-route LEVEL=fwu_top
    make route LEVEL=fwu_top
    make final LEVEL=fwu_top

Each stage reads the partitions' routed views (``build/<partition>/6_abstract``) and reruns when they change.
Signals route on M2 to M7 and clocks on M4 to M7. M8 and M9 carry only the power mesh.

Clock trees
-----------

The top has about 5,650 registers on ``clk`` behind 72 clock gates, 270 on ``lite_clk``, the flow queue SRAM
and the five partitions. Left on the clock net, the tree builder puts the SRAM and the partitions on a macro
tree of their own and balances it against the registers at one corner, with the partitions' longest clock
path as their latency. We take all six clock pins off the net before the tree is built. The registers and
clock gates get the builder's trees (BUFx12f in LVT, leaf clusters of 30 um at most, clock wires sized
against M5, as in the partitions). The SRAM is then hung on the nearest ungated leaf net of the register tree.

Each partition gets a branch of its own from the ``clk`` port, a chain of BUFx12f buffers at most 80 um apart
down the middle of the spine and along its bottom row to the partition's pin. A partition's registers should
see the clock when the top's registers that exchange data with it do, so its pin must see the clock one
partition insertion delay earlier than those registers. The script closes that gap at SS and FF as follows.

* the partition's insertion delay is read from its timing view of each corner. ``write_timing_model``
  records the shortest and longest rising clock path to the partition's registers (``min_clock_tree_path``
  and ``max_clock_tree_path`` on ``clk``), and we take the middle of the two. This needs nothing but the
  views that the top already reads, one per corner, while a measurement on the partition's own database
  would need a session of its own with extraction. A view written from a placed partition has an ideal
  clock, so its insertion delay is zero.
* the top's registers that exchange data with a partition are those in the fan-in of its inputs and the
  fan-out of its outputs (clock and ``scan_en`` left out), and their mean arrival is taken.
* where the slice's insertion delay is more than its shortest branch leaves, buffers are added at the root
  of the register trees, one at a time, and then at the pin end of each branch, as long as each brings the
  gap nearer zero at both corners.

The middle of the two clock tree paths is near the registers' mean arrival, but above it, because a few
registers sit on long branches:

==================  ======  ===============================  ==================  ========
partition           corner  clock tree path min / max (ps)   middle, taken (ps)  mean (ps)
==================  ======  ===============================  ==================  ========
fwu_consistency     SS      138.4 / 177.9                    158.1               156.5
fwu_consistency     FF      80.6 / 101.7                     91.2                90.3
fwu_warp_slice      SS      203.4 / 259.1                    231.3               225.7
fwu_warp_slice      TT      152.3 / 204.1                    178.2               169.6
fwu_warp_slice      FF      123.6 / 172.8                    148.2               138.3
==================  ======  ===============================  ==================  ========

``lite_clk`` comes on its own port, and its tree of 270 registers is far shorter than that of ``clk``. Buffers
are added at its root until its registers reach the mean arrival of the ``clk`` registers they exchange
data with. The script prints both means while it works, and the stage report gives the skew at SS and FF.

After the trees, ``::clock_tree_built`` is set and the SDC is read again, then slew and setup are repaired
(leaving out the paths from ``scan_en``) and hold with the HB1 and HB2 delay cells. For hold repair the
hold uncertainty between ``clk`` and ``lite_clk`` is raised by 60 ps, so that paths between the clocks keep
60 ps of hold slack, and it is taken off again after the repair. Global routing repairs hold the same way.
The partitions' views carry their own hold requirement on their inputs (40 ps past their mean register
clock at FF), so the top's hold repair meets it without a setting of its own.

Routing
-------

Global routing checks first that the keep-out still has its routing blockages on M1 to M5 in the southeast
corner, and stops if one is missing. Detailed routing checks again before and after. The rest follows the
partitions: pin access, global route with 25% reserve, repair of slew, setup and hold on the global routes,
and a gate that keeps the database under ``5_1_grt_rejected.odb`` and fails the stage when any overflow is
left or the functional WNS at SS is below -20 ps.

GDS
---

The partitions' GDS (``build/<partition>/6_final.gds``) are read into the top's stream together with the
cell libraries, and the DEF reader gets the partitions' abstracts. The fakeram cells stay empty, as in the
partitions. A merge of the trial database's DEF with the consistency unit's earlier GDS filled
``fwu_consistency`` from it and left no orphan cell.

Trial runs
----------

The routed partition views were not yet written, so the trials ran on the placed top database, which was
placed with the placement-stage views. The tree needs real insertion delays, so its timing views were
written from the earlier partition runs (consistency unit routed, slice after global routing) under the
partitions' current constraints, including the 40 ps input hold. All figures below come from these trial
views.

T1, clock trees (``cts.tcl``, on the placed database):

===============================================  ==============  ===============
figure                                           SS              FF
===============================================  ==============  ===============
``clk`` register insertion, mean                 420.4 ps        249.1 ps
``clk`` register arrivals                        mostly 360 to
                                                 480 ps, s.d.
                                                 24.8 ps
stages at the register tree root                 6
slices against the top's registers               -23.8 to -12.5  +2.4 to +16.4
consistency unit against the top's registers     -2.3            +10.5
stages at the ``lite_clk`` root                  17
``lite_clk`` against its ``clk`` partners        -8.0 ps         -1.3 ps
hold delay cells                                 2,621
functional WNS / TNS                             -95.4 / -1,099
hold WNS                                         +5.5 ps         -0.1 ps
hold, ``clk`` to ``lite_clk``                                    +65.0 ps
hold, ``lite_clk`` to ``clk``                                    +64.1 ps
===============================================  ==============  ===============

A negative figure for a partition means that its registers see the clock earlier than the top's. At TT
(a session of its own on the same database) ``lite_clk`` was 3.6 ps early, and the partitions lay between
-4.2 and +6.3 ps.

T1b repeated T1 with the consistency unit's view from its current routed run (``6_abstract``, insertion
delay 162.1 ps at SS and 95.1 ps at FF). Its branch took 10 stages, and its registers came to -14.4 ps at SS
and +4.5 ps at FF against the top's. Hold repair needed 2,734 delay cells, 113 more than T1, for the hold
requirement on the unit's inputs. Every other figure was the same as in T1.

The partitions cannot be aligned at both corners at once. Their branches and the top's trees run long wires
over the spine, whose delay is the same at every corner, while a partition's insertion delay is almost all
cells. Each stage at the register root moves the slices 6 ps further apart between SS and FF, and the
slices needed six. The script therefore splits the difference, which leaves the slices' registers up to
24 ps early at SS and 16 ps late at FF.

The setup misses are on input paths into the refill port, whose registers and clock gates see the clock
early, while the port budget counts from the mean arrival::

      456.6  456.6   clock network delay (propagated)
      470.0  926.6 v input external delay
     1140.4 v u_tile_cache.u_refill_port.u_unit_data_gate.u_icg/ENA (ICGx1_ASAP7_75t_R)
      194.8 1137.8   clock network delay (propagated)
      -95.4   slack (VIOLATED)

Most clock gates are clocked 70 to 200 ps ahead of their registers at SS (the five gates of the 512-bit
output stages, with 523 registers each, by 135 to 186 ps), so their enable paths lose that much against the
registers. Hold repair put 1,897 of its delay cells in front of the top's own registers and only four in
front of a partition, so the spread of the tree and the scan paths cost most of them.

T2, global routing (on T1's tree database). Two changes were made to a copy for this trial only: the
partitions got abstracts with their signal pins on M5, and the flow queue SRAM was moved by 0.024 um in x
and 0.018 um in y so that its pins lie on the M4 and M5 tracks. The router still found no access point on
the SRAM's pins (see below), so pin access was left out. With the 25% reserve, the router had not cleared
its overflow after 22 extra iterations, and it spent further rounds removing the clock nets' non-default
rules. It was stopped there. A diagnostic route with the non-default rules removed and two extra iterations
shows where the overflow lies:

======  ==========  ========  ===========
layer   resource    usage     overflow
======  ==========  ========  ===========
M2      580,332     32.8%     5,448
M3      725,534     19.4%     40
M4      551,927     42.8%     2,169
M5      539,349     13.1%     82
M6      400,382     39.9%     1,880
M7      366,561     0.6%      0
======  ==========  ========  ===========

Nearly all of it is horizontal, and 9,444 of the 9,567 overflowed tracks lie between x = 160 and 220 um,
through the whole height of the spine. This is the middle of the spine, where the front end, the cache
controller and the register block sit and where the flow queue SRAM blocks M1 to M4 over 42 um. Every
east-west wire must pass there on M2, M4 or M6, since M7 runs north-south.

Detailed routing and the final GDS were not run on the trial database.

Second pass on the routed partition views
-----------------------------------------

The top was placed again on the routed partitions' views (signal pins on M5), the consistency unit from its
routed run and the slice from its global-route database, since the slice's detailed route was still running.
The flow queue stands upright, because turned it had no pin access, and the die grew to 337.77 x 226.80 um to
hold it in the spine. Where it stands decides the spine's horizontal capacity, since it takes M2 and M4 out
over its width:

===========================  ===============================================  ==========================
queue at                     trial route of placement / global route          func WNS after the tree
===========================  ===============================================  ==========================
middle of the spine          604 overflow                                     not run
over the consistency unit    0 / 279 at 10% reserve, all at x = 280 to 300    -45.5 ps
east end, pins below spine   0 / see below                                    -47.5 ps
===========================  ===============================================  ==========================

With the queue over the unit, the stage's own global route at 25% reserve had not cleared its overflow after
23 extra iterations (about 30 minutes) and was stopped. A route at 10% reserve with ten extra iterations left
279 overflowed gcell edges (M6 185, M4 77, M2 13), every one of them within 20 um of the queue, where the
slices' results and the output stream pass. The queue now stands at the east end of the spine, and the output
stream's pins moved below the spine on the east edge, beside the unit, so that no spine traffic passes the
queue.

After the tree (east-end queue) the clk registers sit at 353.8 ps at SS and 204.6 ps at FF, lite_clk is 2.7 ps
(SS) and 7.1 ps (FF) from its clk partners, and the paths between the clocks keep 66.9 and 65.1 ps of hold at
FF. The partitions lie 10.0 ps (SS) and 6.2 ps (FF) from the top's registers. The setup misses are the refill
port's again, from ``m_axi_refill_rvalid`` to the enables of ``u_unit_data_gate`` (-47.5 ps) and
``u_slice_data_gate``, whose clock pins see the clock far ahead of the registers that the port budget counts
from. Hold is -11.6 ps at FF after the tree's repair.

Problems left open
------------------

* The turned flow queue cannot be routed. Its pins are 0.024 um squares on M4 at the macro's edge, under an
  M4 obstruction that covers the whole macro. Turned by 90 degrees they lie along one M4 track, and pin
  access finds no access point on them, even on track and with vias in the pin allowed on M4 and M5
  (``DRT-0073`` on ``u_frontend.u_queue.u_macro/rd_out[0]``). The floorplan must place the queue upright
  or otherwise give its pins planar access.
* A placed database keeps the partition abstracts that it was placed with, and the LEFs that the stages
  read do not replace them. The placement-stage abstracts have the signal pins on M6, where pin access
  fails as in the partitions. The top must be placed again on the routed views before it is routed.
* The middle of the spine overflows on the horizontal layers (T2). The placement density there and the
  wires through the middle need a new floorplan or placement; a routing setting does not remove them.
* The refill port's input paths miss setup by up to 95 ps at SS after the tree, against port registers
  and clock gates clocked up to 260 ps ahead of the mean. Sign-off holds port registers within 30 ps of the
  mean on ASAP7, which this tree does not meet. The clock gates with hundreds of registers would need
  cloning near their registers.
* The slices' registers lie up to 24 ps from the top's at SS and 16 ps at FF (T1), and the slice's
  insertion delay is taken 6 to 10 ps above its mean. Flat timing of the stall path has not been run.
* The ``make clock-skew`` check on the flat design and the flat hold report at FF need the routed
  partitions, and were not run.
* The antenna checks rest on the kit's technology LEF, which has no antenna rules, and on partition
  abstracts without antenna values.
