Flat timing of the top with its partitions
==========================================

The top is timed here as one design for the first time. A single OpenSTA session reads the top's netlist and
the netlists of fwu_warp_slice and fwu_consistency, links u_slice0 to u_slice3 and u_consistency as real
hierarchy rather than as timing views, reads each level's parasitics (a partition's with ``read_spef -path`` for
each instance) and applies the top's constraints for func or shift. ``make flat-timing`` runs four such
sessions, setup at SS and hold at FF in each mode, one corner a session. ``make clock-skew`` compares the
insertion delay of every lite_clk register with that of each clk register it exchanges data with, at SS, TT
and FF. Reports are written to build/timing.

Inputs
------

No sign-off run exists under build/signoff-full yet, so both targets fell back to the flow's databases and
printed a note for each level. Routing of the partitions was still running. The consistency unit's
5_route.odb appeared at 05:02 (with one router violation left) and was extracted by openroad, while the slice
had only its clock tree database.

===============  ===========  ===========================  ==========
level            database     parasitics                   clock tree
===============  ===========  ===========================  ==========
fwu_top          3_place.odb  estimated from placement     none
fwu_warp_slice   4_cts.odb    estimated from placement     built
fwu_consistency  5_route.odb  extracted by openroad        built
===============  ===========  ===========================  ==========

Most figures below are therefore estimates, and every report says how each level was read. Since the top has no
tree, its clocks are kept ideal. Each partition is timed on its own tree from its clock pin, which is driven
with no delay or slew. Every clock pin of the top, lite_clk included, gets the mean insertion delay of the
partitions' registers (194.3 ps at SS, 113.8 ps at FF), which is the latency the top's tree is to be
balanced to. The two top clocks therefore have no skew in this run.

Results
-------

=====  ======  ==========================  ================  ====================  ======
mode   corner  check                       worst slack (ps)  failing endpoints     result
=====  ======  ==========================  ================  ====================  ======
func   SS      setup                       -4.1              1                     fail
func   SS      stall path                  +62.2             0 of 54               pass
func   FF      hold                        -11.4             84                    fail
func   FF      clk and lite_clk, 60 ps     +34.7             145 of 200            fail
shift  SS      setup                       +5,542.4          0                     pass
shift  FF      hold                        -11.4             84                    fail
shift  FF      clk and lite_clk, 60 ps     +34.7             145 of 200            fail
=====  ======  ==========================  ================  ====================  ======

Each session takes about 35 s on 4 threads. The clock skew check failed at all three corners, as it must
while the top has no tree::

    FAIL clock skew ss: the top has no clock tree in /work/main/build/fwu_top/3_place.odb, so no insertion
    delay can be measured

Stall path
~~~~~~~~~~

The path from ``u_tile_cache.stall_q`` meets setup at SS in every partition. The top share is the arrival at
the first cell inside the partition less the mean clock arrival at its registers, the figure that the
partitions' constraints hold to 274 ps.

===============  =========  ================  ==========================================  ===============
partition        endpoints  worst slack (ps)  worst endpoint                              top share (ps)
===============  =========  ================  ==========================================  ===============
u_slice0         12         98.8              lane_stage[0].u_lane_gate.u_icg/ENA         255.3
u_slice1         12         63.0              lane_stage[0].u_lane_gate.u_icg/ENA         306.2
u_slice2         12         172.3             lane_stage[0].u_lane_gate.u_icg/ENA         189.4
u_slice3         12         82.4              lane_stage[0].u_lane_gate.u_icg/ENA         281.3
u_consistency    6          62.2              u_conf_bank.u_macro/ce_in                   309.9
===============  =========  ================  ==========================================  ===============

A slice has 8 of its 10 clock gates and its 4 SRAM enables on the stall path. u_read_gate and
u_refill.u_buffer_gate do not depend on stall. In the consistency unit the stall reaches u_pipe_gate and the
five SRAM enables. The top share is over 274 ps for u_slice1, u_slice3 and u_consistency, and the partitions
make up the difference today. The gate clock pins also lead the registers by more than the budget assumed.
lane_stage[0].u_lane_gate.u_icg/CLK is reached at 60 ps at SS while the slice's registers average 195 ps, a
lead of about 135 ps rather than 56.

The one setup failure is a stall path too, from stall_q to ``u_slice1/bank[0].u_sram.u_macro/addr_in[6]``,
and the next worst path in the design runs from stall_q to an SRAM of the consistency unit (+0.4 ps)::

      100.7  578.2 v u_slice1/hold5075/Y (HB2xp67_ASAP7_75t_R)
       ...
      133.5 1082.2 ^ u_slice1/hold4238/Y (HB2xp67_ASAP7_75t_R)
             -4.1   slack (VIOLATED)

It passes four delay cells that the slice's hold repair inserted, about 400 ps in all, because the slice's
constraints give stall a minimum input delay of 0. In the flat design the same path keeps 238 ps of hold slack
at FF, so most of that padding is not needed once the top's clock-to-output and spine buffers are counted.

Hold and the clock crossing
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Of the 84 hold failures at FF, 76 start at inputs of the top, which has had no hold repair yet: the flow
stream data into u_frontend, the AXI4-Lite write address, data and strobes into u_regs, both resets and one
scan input. The other 8 are two endpoints in each slice. The worst, s13_rotate[0] to read_done at -11.4 ps,
is the worst hold path in the slice's own report from the same database too, where it shows -6.9 ps.

Between the clocks there are 32 endpoints from clk to lite_clk (the read data register) and 168 from lite_clk
to clk. With both clocks at the same ideal latency these slacks are the data paths alone::

    FAIL crossing hold func: 200 endpoints, 145 under 60 ps, worst 34.7 ps from
    u_regs.register[2].lane[3].used.lane_q[3]/QN to u_frontend.staged_feat_base[27]/D

The top's hold repair will need a margin of at least 60 ps on these paths plus whatever skew its two trees leave.

Estimates and fixes
-------------------

Our first export of the slice gave a path inside it (s14_valid to ``lane[0].u_lane.high[55]``) 30 ps less slack
than the flow's own report of the same database. The estimator writes no wire parasitics for the nets of an
ideal clock, and the export had created the clocks without propagating them. They are propagated now, and the
slice alone in OpenSTA then matches the flow's report.

The SPEF reader also dropped the inner nodes of 69 nets in the top, 128 in the slice and 8 in the consistency
unit, each named like an instance (the output registers named after their ports), because it takes NAME:1 for
a pin of that instance. The export now renames such instances with a ``_cell`` suffix in both the netlist and
the parasitics, so reports show names like ``s_axil_rdata[21]_cell``. The 2,626 drivers still unannotated all
drive nothing (spare gates, dummy clock loads, unused address bits).

=======================================================  ===========  =============================
item                                                     before       after
=======================================================  ===========  =============================
slack of s14_valid to lane[0].u_lane.high[55] at SS      -29.6 ps     +1.2 ps (flow's report +1.0)
SPEF nodes not found                                     4,720        0
drivers with partial parasitics                          589          0
=======================================================  ===========  =============================

The clock gates' falling arc carries a ``when`` condition in the kit's Liberty, which OpenSTA applies, so a
gate whose enable is held would pass no clock in shift. The scripts read copies of the sequential views
without that condition, as sign-off does.

Bad inputs
----------

Both scripts were run with the consistency unit's netlist moved away, and both stopped with exit code 1::

    FAIL flat timing: fwu_consistency: missing /work/main/build/timing/inputs/fwu_consistency.v
    FAIL clock skew ff: fwu_consistency: missing /work/main/build/timing/inputs/fwu_consistency.v

The crossing check fails at its margin of 60 ps, above the measured 34.7 ps, and passed when the func session
at FF was run alone with a margin of 30 ps (``TIMING_HOLD_MARGIN=30``, which make sets from
CROSSING_HOLD_MARGIN).

Not checked
-----------

Only the consistency unit is extracted from a routed layout. Reading sign-off's netlists and SPEF has not run
yet, and the instance renaming can't be applied to sign-off's own files, so their annotation must be checked
in annotation.rpt when they are first used. The clock skew check has not measured a tree. Its pairing of
registers was tried once with the clocks propagated over the top's unbuffered nets, where it found 201 lite_clk
and 247 clk registers in 254 pairs, but those delays mean nothing. The stall slack and the crossing margin must
be taken again once the top has its tree and is routed, because the top share and the clock skew between the
two clocks are then real.
