Release 1.1: the flow stream's ready in a lite_clk reset
=========================================================

Release 1.0 took a frame's first beat during a ``lite_rst_n`` alone. The front end's ``port_ready`` was the
``rst_n`` port register only, so ``s_axis_flow_tready`` stayed high for five ``clk`` cycles after the
``lite_clk`` edge l0 that first samples ``lite_rst_n`` low. A beat taken at l0 + 5 was staged after the
registers had returned to their reset values (at l0 + 4), and the frame ran as a 1 x 1 frame at address 0,
with one AR of arlen 1 at 0x0. A beat taken at l0 + 1 to l0 + 4 got the programmed values, but it was taken
while the register block was in reset. The fix in 2265c09 gates the front end with both port registers,
``rst_port_q & lite_rst_port_q``, so ``tready`` is low at every ``clk`` edge after l0. The RTL of the other
ports was read for the same fault, and none has it: ``m_axis_warp_tvalid``, ``m_axi_refill_arvalid`` and ``rready``
serve ``clk`` logic only, and the AXI4-Lite handshakes already drop with ``lite_rst_port_q``.

The change adds one AND gate and a path from a ``lite_clk`` register to the ``tready`` port, so the top of
both revisions was built again from its sources. The partitions' sources did not change.

Test
----

The testbench's resets run now holds a frame's first beat back and offers it from clk edge l0 + 1 to l0 + 14,
one minimum-length ``lite_rst_n`` for each, with ``rst_n`` high. ``tready`` must be low at every edge from
l0 + 1 until software has programmed the frame again and set ``CTRL.ENABLE``, and the frame is then judged by
the scoreboard and by the memory model's tile windows. On a copy of the tree with
tests/cases/flow_ready_without_lite_reset.patch (the mend undone) the run fails at offsets 1 to 5, in A0 and
in A1::

    FAIL  bench        15 of 16 items passed, 28 s
    ERROR cycle 16184: lite_rst_n, first beat from l0 + 1: s_axis_flow_tready high at l0 + 1
    ERROR cycle 16272: lite_rst_n, first beat from l0 + 1: a beat was taken before CTRL.ENABLE was set again
    ERROR cycle 23058: AR 0000000000: outside every tile window

On the tree both benches pass 16 of 16. The resets run grew from 17,870 to 42,932 cycles. The test keeps one
clk to ``lite_clk`` phase (the bench has no other), idle frames only, and the same ALPHA, BETA and PREFETCH for
every frame, so a stale ALPHA, BETA or reserve would go unseen in it. Offset 0, a beat at l0 itself, is not
checked.

Release run
-----------

``make signoff SIGNOFF_FLAGS=--release`` started at 23:01 UTC in a new clone of 2265c09 under /var/cache
whose ``build/`` started empty, with a 32 GB swap file and free memory logged once a minute. At 23:27, while
the unit and the slice were still routing and before any A1 or sign-off step had begun, the clone was brought
forward to 4f4da38. The commits between change only the testbench, the A1 bench patch and documents, so every
sign-off run of this build runs the new test on RTL and on the netlists.

The partitions came out as in release 1.0. Their sign-off runs give the same value for every figure (unit
+35.5 ps setup and +5.6 ps hold at SS, A1 unit +39.0 ps, slice +5.06 ps setup and +2.02 ps hold at FF)::

    build fwu_consistency PASS
    signoff fwu_consistency SIGNOFF PASS fwu_consistency: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
    build a1 fwu_consistency PASS
    signoff a1 fwu_consistency SIGNOFF PASS fwu_consistency-a1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    build fwu_warp_slice PASS
    signoff fwu_warp_slice SIGNOFF PASS fwu_warp_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

The unit was built at 23:55 and the slice at 00:17. The top, with the new netlist, was placed on the slice's
views at 00:25 and built at 03:30. Its stages, from each stage's metrics (func setup at SS, hold at FF):

===================  ============  ============  =========  ===================
stage                release 1.0   release 1.1   overflow   router markers
===================  ============  ============  =========  ===================
placement            not recorded  +8.0 / +4.9   0
clock tree           +6.5 / +5.5   +8.2 / +5.8
global route         +3.5 / +6.0   +5.1 / +6.1   0
routed, before ECO   -7.5 / -2.5   -2.3 / -0.0              0
ECO and swaps        +5.5 / +4.8   +5.4 / +4.8              0
===================  ============  ============  =========  ===================

The ECO round added or resized 78 cells and routed every net again from its guides, and the swap round made
five threshold swaps. The layout picture in the README is this top.

The A0 project checks that need no sign-off run were run by hand in the clone, 03:32 to 03:38 UTC, one after
another beside the top's sign-off run, and all passed::

    check check-reset PASS
    check check-slvt PASS
    check check-compare PASS                  669.2 ps at SS, at least 100 ps
    check check-floorplan-fwu_top PASS        17.3% utilization, keep-out clear, 59 spare groups
    check check-floorplan-fwu_warp_slice PASS
    check check-floorplan-fwu_consistency PASS
    check check-scan-fwu_top PASS             45 chains, 17,139 scan flops
    check check-scan-fwu_warp_slice PASS      6 chains
    check check-scan-fwu_consistency PASS     5 chains

The spare count of the A1 unit, run by hand in the clone with the script that now fails on any FAIL verdict,
passed with exit status 0::

    PASS spare_count: fwu_consistency takes 5 spare cells, at most 30

The top's sign-off run in release mode ended at 04:35 UTC, with the A1 top's round beside it::

    signoff fwu_top SIGNOFF PASS fwu_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

=====================  ==================  ==================
top figure             release 1.0         release 1.1
=====================  ==================  ==================
setup at SS            +5.5 ps             +5.4 ps
hold                   +4.8 ps             +4.8 ps
synthesized cells      19,704              19,909
cell area              not compared        4,695.2 um2
power at the workload  210.1 mW            210.2 mW
=====================  ==================  ==================

So A0 of release 1.1 has SIGNOFF PASS in release mode at every level. Flat timing and clock skew then ran by
hand on these runs, 04:37 to 04:44. Flat timing passes (setup +5.1 ps at SS, hold +2.1 ps at FF inside a slice,
the stall paths into the slices by 98.2 ps or more, 211 crossings with at least 74.1 ps of hold). The lite_clk
skew check fails at every corner against its 40 ps::

    FAIL clock skew ss: 205 lite_clk registers at 384.2 ps, 253 clk registers at 393.8 ps, worst -50.7 ps (u_regs.register[0].lane[0].used.lane_q[0] against u_frontend.ready_q), 19 pairs over 40 ps
    FAIL clock skew tt: 205 lite_clk registers at 278.2 ps, 253 clk registers at 291.3 ps, worst -46.2 ps (s_axil_rdata_reg[3] against u_output.head_valid), 11 pairs over 40 ps
    FAIL clock skew ff: 205 lite_clk registers at 217.4 ps, 253 clk registers at 234.2 ps, worst -45.2 ps (s_axil_rdata_reg[3] against u_output.head_valid), 11 pairs over 40 ps

Release 1.0 had at most 37.0 ps. The new top's tree puts the clk registers that meet lite_clk later than
before, and the new ``ready_q`` pair is among the worst. The cause in the tree has not been traced, and no fix
has been tried. The A1 top's round was still routing when the session's work was landed, so
the A1 top's sign-off run, the A1 checks (flat timing, clock skew, scan shift, the top's spare count, the XOR
below M1) and the target's check step and verdict line have no result for this release. Memory stayed above
22 GB free, with no swap in use, up to that point.

Not run in this first round: the A1 top's sign-off run and everything after it in the target, and ``make
handoff``.

After landing time, the A1 top of this build (setup +3.0 ps at SS, hold +4.5 ps at FF in its ECO log) was read
by the spare count by hand, which passed with exit status 0 (``PASS spare_count: fwu_top takes 15 spare cells,
at most 30``). Its sign-off run and the other A1 checks were not run.

The self-contained hand-off SDC files were generated and read back in plain OpenSTA sessions for every level
of both revisions on copies of this build's databases, in a scratch checkout: 36 of 36 passed, with the same
worst slack as the sign-off runs (A0 top func SS +5.4 ps, A1 top +3.0 ps). Before that, the flow's own top
constraint file in the delivered slot failed the check::

    FAIL fwu_top fwu_top_func_ss.sdc: Error: fwu_top_func_ss.sdc, 35 sources /opt/signoff/sdc.tcl, which is not delivered

Second layout round: the lite_clk chain trimmed on the global routes
--------------------------------------------------------------------

Cause of the skew miss. The clock skew check pairs each ``lite_clk`` register with every ``clk`` register in
its fan-out and fan-in (262 pairs) and limits each pair's insertion difference to 40 ps. On the first top's
sign-off parasitics the ``clk`` partners fall in two groups at SS: 55 registers at 374 to 389 ps, the front
end's staged configuration (``staged_width_m1``, ``staged_height_m1``, the staged bases and reserve), and 39 at
410 to 440 ps, the front end's and register block's single control registers (``ready_q``, ``free_q``,
``drained_q``, ``s1_valid``, ``read_error_q``, ``frame_done_q``) and ``u_output.head_valid``. The ``lite_clk``
registers sit at 380 to 392 ps. The tree stage adds buffer stages at the root of the ``lite_clk`` tree until
the mean of the ``lite_clk`` registers meets the mean of their partners (13 stages of about 18 ps at SS), and
with two groups 60 ps apart the mean lies near neither end of the pairs.

The pairs' extremes were read in OpenROAD sessions on that build's saved databases (the check's pairing,
arrival midway between early and late, ps):

================================  ===================  ===================
database and parasitics           SS least / greatest  FF least / greatest
================================  ===================  ===================
tree stage, placement estimate    -60.7 / +0.6         -58.2 / -21.8
the same, clock wires as M5       -43.7 / +28.8        -37.0 / +8.2
global route, its estimate        -53.7 / +15.1        -45.7 / -3.5
routed, extracted                 -51.8 / +15.0        -46.7 / -2.9
after the ECO, extracted          -50.7 / +15.7        -45.2 / -2.1
sign-off parasitics (the check)   -50.7 / +15.7        -45.2 / -2.1
================================  ===================  ===================

The global routes read within 3 ps of the final routes, and the two placement estimates 7 to 20 ps off
them. The first placement row is a session on the saved tree database with the kit's wire values; the second
is the same session with the clock wires set as M5 (``set_wire_rc -clock -layer M5``), as the tree stage
sets them. With M5 the session gives the tree stage's own means, line for line (``lite_clk`` registers 391.0
ps, their 253 ``clk`` partners 389.5 ps at SS; 220.5 and 228.3 ps at FF), and with the kit's values the
partners read 411.9 ps at SS and 256.6 ps at FF, while the ``lite_clk`` registers move 3.3 ps at most, since their tree
is short. So the tree stage's means, 1.5 ps apart at SS, and the pairs' extremes of the first row differ
only by the clock wire values of the session, not by any state of the session that built the tree. The M5
values read the pairs 7 to 13 ps higher than the routes do, so a tree balanced on them leaves the
pairs low. The session (an OpenROAD script outside the repository, on the first round's 4_cts database in the
release clone) ran on 2026-12-28 after the release. The OpenROAD reading of the ECO's extraction equals the
check's on sign-off's parasitics.

Change (e2ce8e7). The top's global-route stage has a first session (flow/fwu_top/global_route_clock.tcl): it
routes the tree stage's database globally, reads the pairs, and adds or takes off stages at the port end of
the chain, at most three, to the count that brings the worst pair of both corners nearest zero at the stage
delay measured on the chain. It saves the database for the session that routes again and repairs, which so
sees the new clock before any repair. Done in that session instead, ``repair_design`` stopped with EST-0104
(inconsistent parasitics state) after the stage was created, whether the stage was routed incrementally or
the whole design again; this was seen on copies of the first top's tree database in a scratch checkout. The
stage's metrics carry the pairs' extremes and the chain's length. The clock skew check now takes its pairs
from the same procedure (95b3533); on the first top's sign-off netlist and parasitics it gives the same report
line for line and the same FAIL at SS (-50.7 ps, 19 pairs over 40 ps), exit status 1.

The round. The clone of the first round was brought forward to e2ce8e7 at 05:59 UTC on 2026-12-28, and to
95b3533 at 06:16, which changes only the check. ``make signoff SIGNOFF_FLAGS=--release`` then rebuilt what the
new inputs reach: the top from its global route on, its A1, and every sign-off run and check. The partitions,
the top's synthesis, floorplan, placement and tree are the first round's databases, whose inputs did not
change. The first session added one stage (14 in the chain)::

    clock: 262 lite_clk pairs at ss -53.7 to 15.1, ff -45.7 to -3.5, stage ss 17.9, ff 10.1
    clock: +1 lite_clk stages at the port, 14 in the chain, worst pair 35.8 ps expected

At the end of the routing session the pairs read -34.9 to +33.9 ps at SS and -35.1 to +7.0 ps at FF, with no
overflow, func setup +5.1 ps at SS (as in the first round) and 82.1 ps of hold from clk to lite_clk at FF.

Routed, with the route stage's extraction, the pairs read -34.0 to +31.1 ps at SS and -36.1 to +6.4 ps at FF
(an OpenROAD session on the saved database, as in the table above), with no router marker.

The ECO round added or resized 82 cells (five of them threshold swaps) and routed every wire again from its
guides, with no router marker; the routed database read +1.4 ps setup and +0.2 ps hold before it, and the
final stage +6.3 ps and +4.6 ps. The top was built at 09:42 UTC. Its sign-off run in release mode ended at
11:03::

    signoff fwu_top SIGNOFF PASS fwu_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

with setup +6.3 ps at SS, hold +4.6 ps, 19,909 synthesized cells, 4,692.7 um2 of cells and 210.2 mW at the
workload. The partitions' runs of this round gave SIGNOFF PASS again (unit 28 checks, A1 unit 30, slice 28).
The A0 project checks of the new top, run by hand in the clone beside the sign-off run, passed: SLVT share
(top 9.7% on the final database), floorplan (17.3% utilization, keep-out clear, 59 spare groups, farthest cell
20.3 um), scan shift (45 chains, 17,139 scan flops) and the four-state reset check.

Flat timing and clock skew then ran by hand on these runs, 11:10 to 11:29 UTC, and passed::

    PASS clock skew ss: 205 lite_clk registers at 401.6 ps, 253 clk registers at 394.8 ps, worst -32.4 ps (u_regs.register[0].lane[0].used.lane_q[0] against u_frontend.ready_q), 0 pairs over 40 ps
    PASS clock skew tt: 205 lite_clk registers at 290.9 ps, 253 clk registers at 291.8 ps, worst -33.0 ps (s_axil_rdata_reg[3] against u_output.head_valid), 0 pairs over 40 ps
    PASS clock skew ff: 205 lite_clk registers at 227.3 ps, 253 clk registers at 234.4 ps, worst -34.9 ps (s_axil_rdata_reg[3] against u_output.head_valid), 0 pairs over 40 ps

Flat timing: setup +5.1 ps at SS, hold +2.1 ps at FF, both modes; stall paths into the slices by 102.6 ps or more
and into the unit by 124.5 ps; 211 crossings with at least 74.9 ps of hold at FF. The skew passes with 5.1 ps
to spare: the trim centres the pairs, but the two groups of clk partners keep them 67 ps wide at SS. The
README's layout picture is this top. The A1 top was then made from it in the same start of the target (next
section).

The A1 top and the target's verdict
------------------------------------

The second start of ``make signoff SIGNOFF_FLAGS=--release`` in the clone, begun at 05:59 UTC on 2026-12-28
and at 95b3533 from 06:16, ended at 13:34 UTC. It made the A1 top from the second round's A0 top (the A1 top
was built at 11:50), ran its sign-off run and every project check, and its last step passed; ``make
signoff-verdict``, run again on its table afterwards, ends with exit status 0::

    build a1 fwu_consistency PASS
    build a1 fwu_top PASS
    build fwu_consistency PASS
    build fwu_top PASS
    build fwu_warp_slice PASS
    check a1-clamp-align PASS
    check a1-clock-skew PASS
    check a1-flat-timing PASS
    check a1-scan PASS
    check a1-spares PASS
    check a1-xor PASS
    check check-compare PASS
    check check-floorplan-fwu_consistency PASS
    check check-floorplan-fwu_top PASS
    check check-floorplan-fwu_warp_slice PASS
    check check-reset PASS
    check check-scan-fwu_consistency PASS
    check check-scan-fwu_top PASS
    check check-scan-fwu_warp_slice PASS
    check check-slvt PASS
    check clock-skew PASS
    check flat-timing PASS
    signoff a1 fwu_consistency SIGNOFF PASS fwu_consistency-a1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    signoff a1 fwu_top SIGNOFF PASS fwu_top-a1: 31 passed; not applicable: antenna, rebuilt, faults
    signoff fwu_consistency SIGNOFF PASS fwu_consistency: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
    signoff fwu_top SIGNOFF PASS fwu_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    signoff fwu_warp_slice SIGNOFF PASS fwu_warp_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
    PASS signoff: 27 of 27 steps passed

So release 1.1 has SIGNOFF PASS in release mode at every level of both revisions, and every project check of
the target passes, in one clean clone (the build history is above: a first start from an empty folder at
2265c09, brought forward to 4f4da38 before any sign-off step, and a second start at e2ce8e7, then 95b3533,
that rebuilt the top from its global route on). No single start from an empty folder at the final commit has run.

The A1 top change (eco/a1_top.tcl, from its log; read and sticky are the two A1 status paths)::

    a1: figure                       before      after
    a1: read_setup_ss_ps              447.6      399.5
    a1: read_hold_ff_ps                78.4       79.3
    a1: sticky_setup_ss_ps             none      268.6
    a1: sticky_hold_ff_ps              none      104.8
    a1: hold_wns_ff_ps                  4.6        3.8
    a1: setup_wns_func_ss_ps            6.3        4.6
    a1: router violations 0, antenna violations 0, cells added, removed or moved 0

Its sign-off run: setup +4.6 ps at SS (``u_consistency/refill_ready`` to ``u_tile_cache.tile_refilled``), hold
+3.8 ps at FF and +22.4 ps at SS, worst slew 290.2 ps, clock slew 34.4 ps, drop 1.90% on VDD and 1.60% on VSS,
210.2 mW at the workload, 0 cells added, removed, resized or moved and 17,930 nets routed again. The A1 top's
hold at FF (+3.8 ps) is 0.8 ps under A0's; release 1.0 had +0.3 ps there.

The A1 checks of the target::

    PASS spare_count: fwu_consistency takes 5 spare cells, at most 30
    PASS spare_count: fwu_top takes 15 spare cells, at most 30
    PASS gds_xor: fwu_consistency 0 differences below M1
    PASS gds_xor: fwu_top 0 differences below M1
    PASS a1_clamp_align: the flag meets its own sample at the result register
    PASS scan_shift fwu_consistency: 5 chains of 438 to 439 flops, 2194 scan flops, 18 s
    PASS scan_shift fwu_top: 45 chains of 276 to 439 flops, 17139 scan flops, 113 s
    PASS clock skew ss: 206 lite_clk registers at 401.2 ps, 254 clk registers at 395.0 ps, worst -34.4 ps (u_regs.register[0].lane[0].used.lane_q[0] against u_frontend.ready_q), 0 pairs over 40 ps
    PASS clock skew tt: 206 lite_clk registers at 290.6 ps, 254 clk registers at 291.9 ps, worst -33.3 ps (s_axil_rdata_reg[3] against u_output.head_valid), 0 pairs over 40 ps
    PASS clock skew ff: 206 lite_clk registers at 227.1 ps, 254 clk registers at 234.5 ps, worst -34.9 ps (s_axil_rdata_reg[3] against u_output.head_valid), 0 pairs over 40 ps

A1 flat timing passes: setup +4.3 ps at SS, hold +2.1 ps at FF (inside a slice), both modes; stall paths into
the slices by 98.9 ps or more and into the unit by 114.3 ps; 212 crossings with at least 75.7 ps of hold at FF.
The spare counts ran inside the target with the script that ends with status 1 on any FAIL verdict (runs/a1_eco.rst,
section Spare count and XOR).

The A0 checks ran again inside the target, 13:02 to 13:16 UTC, on the same databases as the hand runs above,
with the same figures: flat timing +5.1 / +2.1 ps, crossings 74.9 ps, stall paths 102.6 ps or more; lite_clk
skew at most 32.4 ps (SS), 33.0 ps (TT), 34.9 ps (FF); SLVT share 16.6% (slice), 14.8% (unit), 9.7% (top) on
the final databases; compare reserve 669.2 ps; floorplan and spares at every level (top 17.3%, 59 groups,
farthest cell 20.3 um); scan shift at every level (top 45 chains, 17,139 flops); the four-state reset check
(14 outputs known 200 cycles after ``rst_n``). Free memory, logged once a minute, stayed above 20 GB, and no
swap was used.

Hand-off
--------

``make handoff -j4`` ran in the clone, at 11b9e7f (records only since 95b3533), on the target's databases, from
15:17 to 15:24 UTC, and ended with exit status 0. It wrote 90 files under build/handoff: for each revision and
level the GDS, netlist, LEF, Liberty at SS, TT and FF, a SPEF per corner, and an SDC per mode and corner. Each
of the 36 SDC files passed its read-back in a plain OpenSTA session with the delivered netlist and SPEF of its
corner (flow/lib/handoff_sdc_check.tcl), with no error and no warning but the 7 tap and filler black boxes.
The worst slack of each session (ps, func mode, setup / hold; shift mode gives the same hold)::

    level            revision  SS            TT             FF
    fwu_warp_slice   A0        5.1 / 6.2     115.5 / 8.9    168.4 / 2.0
    fwu_consistency  A0        35.5 / 5.6    131.7 / 10.8   185.2 / 5.8
    fwu_consistency  A1        39.0 / 9.1    132.0 / 11.1   185.3 / 6.1
    fwu_top          A0        6.3 / 23.3    140.9 / 12.3   205.6 / 4.6
    fwu_top          A1        4.6 / 22.4    140.9 / 11.3   206.1 / 3.8

Each equals its level's sign-off figure to the 0.1 ps that the check prints (the slice's A1 files are its A0
views). The three SPEF files of each level and revision are the same but for their ``*DATE`` line.

Clean start at 9eb7c36
----------------------

To have one start of the target from an empty folder at the final flow, ``make signoff SIGNOFF_FLAGS=--release``
began at 15:39 UTC on 2026-12-28 in a new clone of 9eb7c36 under /var/cache, whose build folder started empty.
9eb7c36 changes only records after 95b3533. Each database of this start was compared with the release clone's
by MD5, and each stage's metrics file by content:

=====================================  ============================  ==================================
database                               bytes                         stage metrics
=====================================  ============================  ==================================
synthesized netlists, every level      the same
unit: placement, routed, final, A1     the same
slice: floorplan, placement, tree      the same
slice: global route, routed, final     550, 417 and 46 bytes differ  the same at every stage
top: floorplan, placement, tree        the same
top: tree with the lite_clk trim       the same                      (one stage added, 14 in the chain)
top: global route                      8 bytes shorter               the same
top: routed, ECO, final                the same                      the same
=====================================  ============================  ==================================

The sign-off runs of the unit, the A1 unit and the slice in release mode gave SIGNOFF PASS (28, 30 and 28
checks), with every figure of their reports the same as the release clone's except the bench's run time::

    signoff fwu_consistency SIGNOFF PASS fwu_consistency: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
    signoff a1 fwu_consistency SIGNOFF PASS fwu_consistency-a1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    signoff fwu_warp_slice SIGNOFF PASS fwu_warp_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

The slice's global-route, routed and final databases differ from the release clone's in a few hundred bytes
at most, and the top's global-route database in its length, with the same logs (bar run times and paths) and
the same figures; the top's routed database, made from that one, is byte for byte the release clone's, and
so are its ECO and final databases (built at 20:54 UTC). So the A0 top of this start is the one that has
SIGNOFF PASS above. The differences were not traced.

The target went on to the top's sign-off run and the A1 top, which end past the session's landing time, so
this start was stopped there: its own sign-off run of the top, the A1 top, the checks and the verdict line
have not run.
