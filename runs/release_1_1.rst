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

Not run: the A1 top of release 1.1 and everything after it in the target, and ``make handoff`` on this build.

After landing time, the A1 top of this build (setup +3.0 ps at SS, hold +4.5 ps at FF in its ECO log) was read
by the spare count by hand, which passed with exit status 0 (``PASS spare_count: fwu_top takes 15 spare cells,
at most 30``). Its sign-off run and the other A1 checks were not run.

The self-contained hand-off SDC files were generated and read back in plain OpenSTA sessions for every level
of both revisions on copies of this build's databases, in a scratch checkout: 36 of 36 passed, with the same
worst slack as the sign-off runs (A0 top func SS +5.4 ps, A1 top +3.0 ps). Before that, the flow's own top
constraint file in the delivered slot failed the check::

    FAIL fwu_top fwu_top_func_ss.sdc: Error: fwu_top_func_ss.sdc, 35 sources /opt/signoff/sdc.tcl, which is not delivered
