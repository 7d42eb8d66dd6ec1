Release 1.0: make signoff from a clean checkout
===============================================

Release 1.0 is the run of ``make signoff SIGNOFF_FLAGS=--release`` in a clean clone of the release commit,
with its own build folder and nothing taken from the development build: both revisions, every level's
``signoff run --release``, the XOR below M1 and the project's checks. This record gives the four clean builds
that were started, what they found, and what the flow changed because of them. The fourth, of commit 3568f3e,
passed every step, in a second start of the target in its clone after the first was stopped (section Fourth
clean build); release 1.0 is that commit's design.

Each clone was made with ``git clone`` of the repository into a folder of its own outside the development
checkout, whose ``build/`` started empty. The runs used the thread counts that the Makefile pins for each level
(the slice at four with its detailed routing at eight, the unit at four, the top at eight).

First clean build, commit 2f7cfee
---------------------------------

``make signoff SIGNOFF_FLAGS=--release``, started 02:14 UTC. Every level's sign-off run ended at once with::

    SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

since the target passed ``--record`` as well. Commit 76a5101 leaves ``--record`` out of a release run. The builds
went on, and ``signoff run signoff/<name>.toml --release`` was then started by hand in the clone on each level
as it was built.

==========================  ===================  ============================================================
level                       built (UTC)          result
==========================  ===================  ============================================================
fwu_consistency             02:14 to 03:03       final DEF equal to the development build's apart from its
                                                 header lines; ``--release``: SIGNOFF PASS (28 passed), setup
                                                 +29.7 ps, hold +5.8 ps, all 18 record figures within 2%
fwu_consistency (A1)        to 03:16             final DEF equal to the development build's; ``--release``:
                                                 SIGNOFF PASS (30 passed), setup +29.9 ps
fwu_warp_slice              02:14 to 03:25       final DEF differs; ``--release``: SIGNOFF FAIL on slack alone
                                                 (27 passed): setup -4.0 ps at SS on 2 of 4,721 endpoints,
                                                 ``s14_valid`` to ``lane[0].u_lane.low[41]``
fwu_top                     03:25 to 03:49       stopped at the gate to detailed routing: func WNS -64.2 ps at
                                                 global routing (the development T8 had +4.9 ps there)
==========================  ===================  ============================================================

Why the slice differed
~~~~~~~~~~~~~~~~~~~~~~

Synthesis, floorplan and global placement of the clean slice equal the development build's (same netlist, same
log figures). The first difference is the last step of placement: ``optimize_mirroring`` mirrored 5,323 cells
where the development build had mirrored 5,324. The placement stage was then run four more times in scratch
folders, at four threads, from the two floorplan databases, twice with address-space randomization switched off
(``setarch -R``)::

    floorplan database      mirrored
    development             5,325
    clean clone             5,323
    development (setarch)   5,322
    development (setarch)   5,323

Every log line before it is the same in all runs, so ``optimize_mirroring`` does not repeat for a fixed input
and thread count, and switching off address randomization does not make it repeat. The unit came out the same
by chance. Both tree scripts call it as well.

The slice's last threshold-swap round (``flow/lib/eco_swaps.tcl``) then made it worse. On the clean slice its
first session chose 5 threshold swaps and the resizer also swapped pins on 3 cells, reading +0.1 ps; the second
session applies the threshold swaps only, and read -4.0 ps, the figure that sign-off confirmed::

    eco_swaps: extracted ECO database setup_wns_func_ps -9.3 hold_wns_ff_ps 6.0 hold_wns_ss_ps 14.3
    eco_swaps: 5 threshold swaps chosen, setup_wns_func_ps 0.1 hold_wns_ff_ps 6.0 hold_wns_ss_ps 14.3
    eco_swaps: 5 threshold swaps, setup_wns_func_ps -4.0 hold_wns_ff_ps 6.0 hold_wns_ss_ps 14.3

The development slice's round had chosen 41 swaps and read +0.3 ps, and its sign-off gave +0.26 ps: the round
aimed at 0 ps, so any route that came out a few picoseconds worse missed.

Why the top stopped
~~~~~~~~~~~~~~~~~~~

The clean top was placed on the clean slice's views and its own mirroring (6,172 cells against 6,153). Its
worst paths after the tree and at global routing are the enables of the output FIFO's gate clones from
``m_axis_warp_tready``, the same paths that stopped T5 at that gate (top_outline.rst)::

    after the tree     -4.7 ps   u_output.u_tail_gate.u_icg_clone_20/ENA
    global routing    -64.2 ps   the same, 34 gate clones under zero

At global routing the input arrives 380 ps after the mean clock (435.5 ps), passes a BUFx24, an AND2x4 whose
delay with its wire is 97.1 ps, an AO21, a NAND2 and four buffer levels (126 ps) to 44 clones, and meets a clone
whose clock arrives at 273.6 ps, 162 ps before the mean. The stage's repair made no move on them. The same paths
read +25.0 ps on the tree database with placement parasitics, so the difference between the two estimates
(59 ps later data, 34 ps earlier clock) is what decides whether the top passes the gate. This is a margin of the
top's floorplan and tree that the development T8 passed by 4.9 ps; it was not changed in this pass.

Changes from the first clean build
----------------------------------

- 76a5101: a release run goes without ``--record``.
- 8f89293 and 3872ee8: placement and both tree scripts leave ``optimize_mirroring`` out (it shortened the
  slice's wires by 0.7%); the swap round keeps a setup margin of 5 ps and makes threshold swaps only
  (``-skip_pin_swap``), so that what it chooses is what it applies.
- 8f89293 also holds the A1 top's hold buffers (a1_eco.rst, section The sticky bit's crossing hold).

With these changes the flow no longer rebuilds the databases that the development sign-off runs judged (the
slice 20632bd, the unit efcea83, the top T9 642c376 and A1 on them): every level's placement changes.

Second clean build, commit 3872ee8
----------------------------------

Started 03:58 UTC in a new clone, with the same target (``--release`` without ``--record``). It was stopped at
05:27 UTC once the top had passed its global-route gate, to free the cores for the experiments below; its
folder keeps every stage up to the top's global route.

==========================  ===================  ============================================================
level                       built (UTC)          result
==========================  ===================  ============================================================
fwu_consistency             03:58 to 04:43       ``--release``: SIGNOFF PASS (28 passed), setup +35.5 ps, hold
                                                 +5.6 ps, every record figure within 2%
fwu_consistency (A1)        to 04:55             ``--release``: SIGNOFF PASS (30 passed), setup +39.0 ps, hold
                                                 +6.1 ps
fwu_warp_slice              03:58 to 05:00       ``--release``: SIGNOFF FAIL on slack alone (27 passed), setup
                                                 -5.9 ps at SS on 5 endpoints, all from ``s14_valid``
fwu_top                     05:00 to 05:26       after the tree -37.5 ps, at global routing -28.9 ps (the top's
                                                 gate is -40 ps), 29 output gate clones under zero; stopped in
                                                 detailed routing
==========================  ===================  ============================================================

Two placements of the slice with ``optimize_mirroring`` on one thread still mirrored 5,323 and 5,322 cells, so
running it single-threaded would not have served. The new placement stage, run once more in a scratch folder
from this build's floorplan database at four threads, wrote the same DEF line for line. No later stage was run
twice.

Without mirroring the slice's routes read worse. Its setup through the stages, against the development build:

====================================  ==============  ==============
slice, func setup at SS (ps)          development     3872ee8
====================================  ==============  ==============
after the tree                        +8.4            +10.3
global routing                        +5.1            +5.0
routed and extracted                  -15.9           -30.1
after the ECO (threshold, pin swaps)  -10.5           -24.1
after the swap round                  +0.3 (41)       -5.9 (125)
====================================  ==============  ==============

The swap round ran out of threshold swaps and asked for size-ups that it does not allow. Every failing path
starts at ``s14_valid``, whose QN reaches the four lanes through a buffer tree with two long wires, 76.5 ps and
117.7 ps at SS, one of its buffers driving 37 loads::

    s14_valid/QN (SDFHx1_ASAP7_75t_R)       89.9   325.8
    place6435/Y (BUFx6f_ASAP7_75t_SL)       76.5   435.7
    place6431/Y (BUFx10_ASAP7_75t_SL)       26.9   462.6
    place6427/Y (BUFx12f_ASAP7_75t_SL)     117.7   580.3
    ...
    lane[2].u_lane.high[13]/D             1130.9   slack -5.9

The slice's closure so far has been a margin of a few picoseconds over this broadcast, which the earlier
mirrored placements happened to give. At the top, the output gate enables from ``m_axis_warp_tready`` are again
the worst paths, 28.9 ps short at global routing.

Experiments for the next build
------------------------------

Two RTL changes were tried on branches, each against this build's stages and neither merged:

- A copy of the S14 valid register for each lane (slice_s14_duplication.rst): the S14 paths met, but the slice
  still missed by 5.7 ps on the operand and holding registers' paths, and its extracted routes read 51.5 ps
  worse than its global routes, against 35.1 ps before.
- The output FIFO's gates enabled without ``tready``, with a hold mux on the registers' inputs
  (output_fifo_hold_mux.rst): the top went from -28.9 to -16.8 ps at global routing, with 3,031 more cells, and
  the worst paths moved to the head registers' inputs.

A third trial changed only the flow: this build's routed slice went through the ECO stage as the top does,
with cells sized up and every wire routed again from the guides (eight threads, a scratch folder). The resizer
read -3.0 ps on the old routes, the new routes (0 markers) read -28.8 ps, and the swap round chose 273 swaps
for -20.4 ps, worse than the stage as it stands::

    eco: routed database setup_wns_func_ps -30.1 hold_wns_ff_ps 4.6 hold_wns_ss_ps 17.4
    eco: every wire destroyed, 22355 nets routed again from their guides
    eco_swaps: extracted ECO database setup_wns_func_ps -28.8 hold_wns_ff_ps 5.2 hold_wns_ss_ps 15.7
    eco_swaps: 273 threshold swaps chosen, setup_wns_func_ps -20.4 hold_wns_ff_ps 5.2 hold_wns_ss_ps 15.7

All three move the miss rather than remove it. In the slice, what decides setup is the gap between the
resizer's estimate and the detailed routes (25 to 52 ps at SS in every build so far) against a repair that
aims 5 ps above zero. Closing it needs the estimate to see the detours (the slice's global-route layer
adjustments are 0.3 on M2 and 0.2 on M3) or the critical nets kept off them.

After the second clean build
-----------------------------

Three changes followed, each built in a scratch checkout from the clean build's databases and not yet in a
clean build of its own:

- 8c744bb: the top's output FIFO gates in the SLVT flavour. The top on the clean build's partitions ended at
  +6.2 ps setup and +4.0 ps hold, and its sign-off run failed only ``levels`` (output_gate_flavour.rst). The A1
  change on that top read -53.0 ps after its round routed the whole top again (same record).
- dafa79c: the slice's lane copies of S14 valid, measured clock leads, buffer removal in its global-route
  rounds and its region reserve in the ECO round (slice_broadcast_skew.rst). Fitted wire values, which did not
  narrow the estimate's gap, stay on the branch ``slice-rc``.
- 09a375f: the slice's ECO round repairs hold to 2 ps. The slice built with both reads +5.1 ps setup and
  +2.0 ps hold at FF, with no marker (slice_broadcast_skew.rst).

Third clean build, commit 05fde89
---------------------------------

``make signoff SIGNOFF_FLAGS=--release``, started 13:49 UTC in a new clone under /var/cache whose ``build/``
started empty, at the Makefile's thread counts. Free memory and swap were logged once a minute beside it.
Nothing else ran in that clone.

==========================  ===================  ============================================================
level                       built (UTC)          result
==========================  ===================  ============================================================
fwu_consistency             13:49 to 14:32       ``--release``: SIGNOFF PASS (28 passed), setup +35.5 ps, hold
                                                 +5.6 ps at SS, clock slew 50.0 ps, drop 0.61%, 30.1 mW, all
                                                 18 record figures within their bounds
fwu_consistency (A1)        to 14:44             ``--release``: SIGNOFF PASS (30 passed), setup +39.0 ps, hold
                                                 +6.1 ps at FF
fwu_warp_slice              13:49 to 15:00       ``--release``: SIGNOFF PASS (28 passed), setup +5.06 ps, hold
                                                 +2.02 ps at FF, clock slew 54.0 ps, drop 0.72%, 41.5 mW,
                                                 wire length 197,862 um, all 18 record figures within bounds
fwu_top                     15:00 to 18:06       ``--release``: SIGNOFF PASS (30 passed, ``levels`` among them),
                                                 setup +5.5 ps at SS, hold +4.8 ps at FF and +19.6 ps at SS,
                                                 clock slew 41.7 ps, drop 1.90%, 210.1 mW, wire length 479,518
                                                 um, all 19 record figures within bounds; run 18:06 to 18:58
==========================  ===================  ============================================================

The slice came out as the scratch build of the same flow had (slice_broadcast_skew.rst), to the same wire
length. Its routed database read -39.8 ps setup and +1.9 ps hold at FF; the ECO round added or resized 35 cells
(30 of them threshold swaps in place) and rerouted 40 nets, and read -14.7 ps on its extracted routes; the swap
round then chose 45 threshold swaps for +5.1 ps, two of them for slew::

    eco_swaps: extracted ECO database setup_wns_func_ps -14.7 hold_wns_ff_ps 2.0 hold_wns_ss_ps 6.0
    eco_swaps: hold4113 to HB2xp67_ASAP7_75t_L for the slew at hold4113/Y
    eco_swaps: _34644_ to INVx2_ASAP7_75t_L for the slew at place3235/A
    eco_swaps: 45 threshold swaps, setup_wns_func_ps 5.1 hold_wns_ff_ps 2.0 hold_wns_ss_ps 6.0

The top, placed at 15:04 on that slice's views, read +6.5 ps after its tree and +3.5 ps at global routing with
no overflow, and its detailed route ended at 16:43 with no marker. Its ECO round read -7.5 ps setup and
-2.5 ps hold at FF on the extracted routes, and added or resized 121 cells before it routed the whole top
again from its guides. That route ended with no marker, and the swap round read +5.5 ps and +4.8 ps on it,
with one swap for slew (``place6841`` to BUFx3 in the L flavour) and the stall paths into the slices at 31.0 ps
over the period less 64 ps::

    eco_swaps: extracted ECO database setup_wns_func_ps 5.5 hold_wns_ff_ps 4.8 hold_wns_ss_ps 19.6
    eco_swaps: 1 threshold swaps, setup_wns_func_ps 5.5 hold_wns_ff_ps 4.8 hold_wns_ss_ps 19.6

The top's sign-off run in release mode::

    SIGNOFF PASS fwu_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

so A0 has SIGNOFF PASS in release mode at every level from a clean checkout. While the top's sign-off run and
the A1 top's round ran side by side, memory in use peaked at 29.9 GB, and no swap was used up to that point
(37.8 GB at the most over the run, when the scratch A1 trials of runs/a1_eco.rst ran beside it). The 67 GB
peak of an earlier top sign-off run (README) did not recur at four jobs.

The A1 top's round (the change of this commit, which reads the reset from its register's own output) ended
at 19:25 with no marker and no cell added or moved. On this top the reset's enables did not miss, but the round
left setup 0.5 ps short and hold at FF at +1.6 ps::

    a1: figure                       before      after
    a1: read_setup_ss_ps              414.0      370.0
    a1: sticky_setup_ss_ps             none      112.6
    a1: sticky_crossing_hold_ff_ps       none      166.3
    a1: hold_wns_ff_ps                  4.8        1.6
    a1: setup_wns_func_ss_ps            5.5       -0.5
    a1: router violations 0, antenna violations 0, cells added, removed or moved 0

Its sign-off run in release mode::

    SIGNOFF FAIL fwu_top-a1 (not signed off): 30 passed; failed: slack; not applicable: antenna, rebuilt, faults
    fail setup/func/SS: -0.000542 ns (at least 0), u_reset.rst_q/QN to u_frontend.u_s4_gate.u_icg/ENA; 1 of 14375 endpoints miss, by 0.000542 ns in all

The one failing path is of the kind that section The reset tap of a1_eco.rst traces: the change of this commit
hangs the reset inverter's spare on ``u_reset.rst_q``'s own QN, and the clock-gate enables behind that register
lose what the new wire costs. The frozen table, the goals (no cell added or moved) and every other check
passed.

The target's verdict table
~~~~~~~~~~~~~~~~~~~~~~~~~~

The target ended at 20:39 UTC, 6 hours 50 minutes after its start, with ``make: *** [flow/signoff.mk:26:
signoff] Error 1``. Its verdicts file, in the order the steps ended::

    build fwu_consistency PASS
    signoff fwu_consistency SIGNOFF PASS fwu_consistency: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
    build a1 fwu_consistency PASS
    signoff a1 fwu_consistency SIGNOFF PASS fwu_consistency-a1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    build fwu_warp_slice PASS
    signoff fwu_warp_slice SIGNOFF PASS fwu_warp_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
    build fwu_top PASS
    signoff fwu_top SIGNOFF PASS fwu_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    build a1 fwu_top PASS
    signoff a1 fwu_top SIGNOFF FAIL fwu_top-a1 (not signed off): 30 passed; failed: slack; not applicable: antenna, rebuilt, faults
    check check-reset PASS
    check check-slvt PASS
    check check-compare PASS
    check flat-timing PASS
    check clock-skew PASS
    check check-floorplan-fwu_warp_slice PASS
    check check-scan-fwu_warp_slice PASS
    check check-floorplan-fwu_consistency PASS
    check check-scan-fwu_consistency PASS
    check check-floorplan-fwu_top PASS
    check check-scan-fwu_top FAIL
    check a1-clamp-align PASS
    check a1-spares PASS
    check a1-xor PASS
    check a1-flat-timing FAIL
    check a1-clock-skew PASS
    check a1-scan FAIL

A1 across the levels::

    FAIL setup func ss: worst slack -0.5 ps, 1 endpoints below 0, total -0.5 ps (propagated)
    PASS hold func ff: worst slack 0.6 ps, 0 endpoints below 0, total 0.0 ps (propagated)
    PASS crossing hold func: 204 endpoints, 0 under 60 ps, worst 69.9 ps from spare_49_flop1/QN to s_axil_rdata_reg[2]/D
    PASS spare_count: fwu_top takes 17 spare cells, at most 30
    PASS gds_xor: fwu_consistency 0 differences below M1
    PASS gds_xor: fwu_top 0 differences below M1
    PASS clock skew ss: 205 lite_clk registers at 416.5 ps, 251 clk registers at 416.3 ps, worst 35.8 ps (s_axil_rdata_reg[21] against u_regs.refill_count[21]), 0 pairs over 40 ps
    PASS scan_shift fwu_consistency: 5 chains of 438 to 439 flops, 2194 scan flops, 13 s
    FAIL scan_shift: iverilog failed, see .../build/checks/scan-a1/fwu_top/compile.log

The A1 flat-timing miss is the A1 top's own -0.5 ps path. Both scan-shift failures at the top are the
check's missing model of the SLVT clock gate, described below. So release 1.0 at commit 05fde89 is A0
signed off at every level, with every A0 project check passing except the top's scan shift, which is a fault
of the check. A1 misses at the top by 0.54 ps of setup.

Project checks, run early
~~~~~~~~~~~~~~~~~~~~~~~~~

While the A1 top was being built, the A0 project checks were run by hand in the clone, one after another, on
its final databases and sign-off runs (``make flat-timing``, ``clock-skew``, ``check-reset``, ``check-slvt``,
``check-compare``, ``check-floorplan-<level>``, ``check-scan-<level>``). The target's own check step runs them
again at its end. All passed except the scan shift of the top::

    PASS setup func ss: worst slack 4.9 ps, 0 endpoints below 0, total 0.0 ps (propagated)
    PASS hold func ff: worst slack 2.1 ps, 0 endpoints below 0, total 0.0 ps (propagated)
    PASS crossing hold func: 203 endpoints, 0 under 60 ps, worst 73.6 ps from u_regs.register[8].lane[0].used.lane_q[5]/QN to u_frontend.staged_alpha[5]/D
    PASS stall func u_consistency: 6 endpoints, worst slack 93.1 ps at u_consistency/g_flow_bank[2].u_flow_bank.u_macro/ce_in, top share 385.0 ps
    PASS clock skew ss: 204 lite_clk registers at 416.6 ps, 250 clk registers at 414.0 ps, worst 37.0 ps (s_axil_rdata_reg[21] against u_regs.refill_count[21]), 0 pairs over 40 ps
    PASS slvt build/fwu_top/6_final.odb: 9.6% of 28,126 cells (2,691 SLVT), at most 32%
    PASS compare_slack: result_occluded$_DFF_P_/D 669.2 ps at SS, at least 100 ps
    PASS scan_shift fwu_warp_slice: 6 chains of 353 to 354 flops, 2123 scan flops, 12 s
    PASS scan_shift fwu_consistency: 5 chains of 438 to 439 flops, 2194 scan flops, 14 s
    FAIL scan_shift: iverilog failed, see .../build/checks/scan/fwu_top/compile.log

Flat timing reads the slice's hold at +2.1 ps inside the top, so the slice's 2 ps repair target held across the
levels at this build. The floorplan checks passed at every level (top: 17.1% utilization, keep-out empty, 59
spare groups at 1.79% of the cell area, farthest cell 20.7 um; slice 61.5%, unit 59.0%).

The top's scan shift failed in compilation: ``ICGx1_ASAP7_75t_SL`` referenced 44 times and not defined. Since
8c744bb the output FIFO's gates are SLVT, and the check's own model of the kit's clock gate
(tests/scan_shift_cells.sv) covered only the R flavour, as the gate's Liberty view is a state table that Yosys
does not turn into a model. The file now gives the L and SL flavours the same model. The fixed check, run on
this build's databases from a scratch checkout whose build folders link to the clone's::

    PASS scan_shift fwu_top: 45 chains of 276 to 439 flops, 17139 scan flops, 94 s

The release clone itself was not changed, so the target's own check step failed the top's scan shift again,
and the A1 top's shift failed in the same way. The fixed check on the A1 top of this build, from the same
scratch checkout (``scan_shift.py fwu_top --revision a1``)::

    PASS scan_shift fwu_top: 45 chains of 276 to 439 flops, 17139 scan flops, 93 s

Hand-off views from the clean clone
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

After the target had ended, ``make handoff -j 2`` ran in the same clone of 05fde89 (unchanged, its build kept),
21:22 to 21:24 UTC. Make rebuilt nothing of the flow: each stage's input hashes matched, so it copied the
levels' layouts, netlists, LEFs, Liberty and SPEF, and ran only the six OpenROAD sessions that write the top's
own views (three corners of each revision, one corner a session, from an SDC without ``set_driving_cell``). It
wrote 66 files under build/handoff (1.5 GB): for each of A0 and A1, and for each of the top, the consistency
unit and the warp slice, the GDS, the netlist, the LEF, Liberty and SPEF at SS, TT and FF, and the func and
shift SDC. No view session logged an error. The top's SPEF of the three corners differ only in the date line of
their headers, since the kit gives one set of extraction rules. The A1 top in this clone is the round of commit
05fde89, which misses setup by 0.54 ps (above); its views were written all the same, since the target builds
whatever A1 database the clone holds.

Fourth clean build, commit 3568f3e
----------------------------------

``make signoff SIGNOFF_FLAGS=--release``, started 21:20 UTC in a new clone under /var/cache whose ``build/``
started empty, with free memory and swap logged once a minute beside it. The commit differs from 05fde89 in
the A1 top round (e9c4159: each input read from a buffered copy with slack, four AO22s of hold instead of six),
the scan shift check's model of the SLVT clock gate, and records; the A0 flow and sources are the same. For the
first three hours the scratch A1 round of a1_eco.rst (section The reset tap on the release's top, eight
threads) and then its sign-off run (four jobs) ran beside it, so its stages took longer than those of 05fde89.

Every stage database that was compared came out byte for byte the same as in the run of 05fde89 (the top's
``3_place``, ``4_cts`` and ``5_route`` databases; its ``5_1_grt`` database differs in its bytes), and the sign-off
reports of the unit, its A1 and the slice give the same value for every figure. As the level runs repeat
exactly at the Makefile's thread counts, the A1 top of this run is expected to be the scratch round's, which
has SIGNOFF PASS in release mode; that was an expectation from the identical inputs until this run's own A1 top
sign-off run passed (below).

Before the top was built, the verdicts file read::

    build fwu_consistency PASS
    signoff fwu_consistency SIGNOFF PASS fwu_consistency: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
    build a1 fwu_consistency PASS
    signoff a1 fwu_consistency SIGNOFF PASS fwu_consistency-a1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    build fwu_warp_slice PASS
    signoff fwu_warp_slice SIGNOFF PASS fwu_warp_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

The top's detailed route ended at 00:32 UTC and the top was built at 02:08, its ECO and swap rounds reading as
in 05fde89 (+5.5 ps setup, +4.8 ps hold at FF, one swap); its final database is byte for byte the same. The
A0 project checks that need no sign-off run were then run by hand in the clone, 02:08 to 02:13, one after
another (``make check-reset``, ``check-slvt``, ``check-compare``, ``check-floorplan-<level>`` and
``check-scan-<level>``); the target's own check step runs them again at its end. All passed, the top's scan
shift among them, with the check's model of the SLVT clock gate::

    PASS reset_xcheck: 14 control outputs known in 2856 samples, 200 clk cycles after rst_n, 0 s
    PASS slvt build/fwu_warp_slice/6_final.odb: 16.6% of 21,703 cells (3,608 SLVT), at most 32%
    PASS slvt build/fwu_consistency/6_final.odb: 14.8% of 23,691 cells (3,499 SLVT), at most 32%
    PASS slvt build/fwu_top/6_final.odb: 9.6% of 28,126 cells (2,691 SLVT), at most 32%
    PASS compare_slack: result_occluded$_DFF_P_/D 669.2 ps at SS, at least 100 ps
    PASS spares: 41 groups, 2.05% of the cell area, farthest cell 13.3 um from a group, 0 gates without dont_touch
    PASS spares: 52 groups, 2.18% of the cell area, farthest cell 12.8 um from a group, 0 gates without dont_touch, spare OR2 from result_occluded$_DFF_P_ 0.6 um
    PASS spares: 59 groups, 1.79% of the cell area, farthest cell 20.7 um from a group, 0 gates without dont_touch
    PASS keepout: 44.2 um square, 0 objects inside, placement blockage present, routing blockages on M1 M2 M3 M4 M5, 0 supply wires below M6
    PASS scan_shift fwu_warp_slice: 6 chains of 353 to 354 flops, 2123 scan flops, 15 s
    PASS scan_shift fwu_consistency: 5 chains of 438 to 439 flops, 2194 scan flops, 16 s
    PASS scan_shift fwu_top: 45 chains of 276 to 439 flops, 17139 scan flops, 116 s

(the SLVT lines of the earlier stages, and the other floorplan lines, all PASS, are left out here). The top's
sign-off run and the A1 top's round then ran side by side. The top's run in release mode ended at 03:06 with
the figures of 05fde89::

    SIGNOFF PASS fwu_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

so this run too gives A0 SIGNOFF PASS in release mode at every level. Flat timing and clock skew, by hand in
the clone on the sign-off runs, 03:07 to 03:14, read as in 05fde89::

    PASS setup func ss: worst slack 4.9 ps, 0 endpoints below 0, total 0.0 ps (propagated)
    PASS hold func ff: worst slack 2.1 ps, 0 endpoints below 0, total 0.0 ps (propagated)
    PASS crossing hold func: 203 endpoints, 0 under 60 ps, worst 73.6 ps from u_regs.register[8].lane[0].used.lane_q[5]/QN to u_frontend.staged_alpha[5]/D
    PASS clock skew ss: 204 lite_clk registers at 416.6 ps, 250 clk registers at 414.0 ps, worst 37.0 ps (s_axil_rdata_reg[21] against u_regs.refill_count[21]), 0 pairs over 40 ps

(the shift mode, the stall lines and the TT and FF skew passed as well).

The A1 top's round ended at 03:46 with no marker and no cell added or moved, reading +9.6 ps setup at SS and
+0.3 ps hold at FF, and its ``6_final.odb``, ``6_final.v`` and ``6_final.def`` are byte for byte those of the
scratch round on 05fde89's top, whose sign-off run in release mode and A1 checks passed (a1_eco.rst, section
The reset tap on the release's top). The run's own A1 top sign-off run then started. The A1 checks that need no sign-off run were run by hand in
the clone beside it, 03:46 to 03:56::

    PASS a1_clamp_align: the flag meets its own sample at the result register
    PASS spare_count: fwu_consistency takes 5 spare cells, at most 30
    PASS spare_count: fwu_top takes 15 spare cells, at most 30
    PASS scan_shift fwu_consistency: 5 chains of 438 to 439 flops, 2194 scan flops, 17 s
    PASS scan_shift fwu_top: 45 chains of 276 to 439 flops, 17139 scan flops, 131 s
    PASS gds_xor: fwu_consistency 0 differences below M1
    PASS gds_xor: fwu_top 0 differences below M1

The first start of the target was stopped at 04:55 UTC, with the session that ran it, while the A1 top's
sign-off run was in its DRC step. Its table then held nine lines, all passes: the five builds and the sign-off
runs of the unit, its A1, the slice and the top.

The target a second time, in the same clone
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make signoff SIGNOFF_FLAGS=--release`` was started again in the same clone, unchanged and with its build
kept, at 05:10 UTC. The target empties its verdict table and runs every step again; its build steps found each
stage's input hashes unchanged and rebuilt nothing (make's own lines: "Nothing to be done for 'views'" for the
partitions, "is up to date" for the A1 unit's views, an empty log for the top; the A1 top's step ran only the
links and its up-to-date checks). So the databases judged are those that the first start built from the empty
folder, and all five sign-off runs and the 17 project checks ran anew. The target ended at 08:18 UTC (3 h 8 min).
Memory, logged once a minute, peaked at 16.4 GB with no swap in use (the first start: 41.0 GB during the slice's
build, no swap). Its table, as the target printed it::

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
    make: *** [flow/signoff.mk:26: signoff] Error 1

Every step passed, and the target still exited with an error: its last line, up to and including this
commit, counted as a miss any line that did not end in PASS, and every sign-off line ends in the command's list
of checks that do not apply. That line failed every table, and it went unseen because each earlier run had real
misses. Commit d658b94 replaces it with ``make signoff-verdict``, which wants one pass line for each of the 27
steps and is seen failing on bad inputs (project_checks.rst, section Verdict table of make signoff). The clone
was then brought to d658b94 (a fast-forward; records and that target only) and the new line run on this table::

    make signoff-verdict
    PASS signoff: 27 of 27 steps passed

The sign-off reports of the unit, its A1, the slice and the top give the same value for every figure as in the
run of 05fde89, apart from run times (their report.json files compared figure by figure), and the A1 top's
report the same as the scratch round's of a1_eco.rst, section The reset tap on the release's top. The A1 top's
own figures in this run: +8.1 ps setup at SS, +0.3 ps hold at FF, 19,671 synthesized cells, 210.1 mW. The
project checks gave::

    PASS setup func ss: worst slack 4.9 ps, 0 endpoints below 0, total 0.0 ps (propagated)
    PASS hold func ff: worst slack 2.1 ps, 0 endpoints below 0, total 0.0 ps (propagated)
    PASS crossing hold func: 203 endpoints, 0 under 60 ps, worst 73.6 ps from u_regs.register[8].lane[0].used.lane_q[5]/QN to u_frontend.staged_alpha[5]/D
    PASS clock skew ss: 204 lite_clk registers at 416.6 ps, 250 clk registers at 414.0 ps, worst 37.0 ps (s_axil_rdata_reg[21] against u_regs.refill_count[21]), 0 pairs over 40 ps
    PASS reset_xcheck: 14 control outputs known in 2856 samples, 200 clk cycles after rst_n, 1 s
    PASS compare_slack: result_occluded$_DFF_P_/D 669.2 ps at SS, at least 100 ps
    PASS scan_shift fwu_top: 45 chains of 276 to 439 flops, 17139 scan flops, 149 s
    PASS a1_clamp_align: the flag meets its own sample at the result register
    PASS spare_count: fwu_consistency takes 5 spare cells, at most 30
    PASS spare_count: fwu_top takes 15 spare cells, at most 30
    PASS gds_xor: fwu_consistency 0 differences below M1
    PASS gds_xor: fwu_top 0 differences below M1
    PASS setup func ss: worst slack 1.5 ps, 0 endpoints below 0, total 0.0 ps (propagated)
    PASS hold func ff: worst slack 0.3 ps, 0 endpoints below 0, total 0.0 ps (propagated)
    PASS crossing hold func: 204 endpoints, 0 under 60 ps, worst 69.7 ps from spare_49_flop1/QN to s_axil_rdata_reg[2]/D
    PASS clock skew ss: 205 lite_clk registers at 417.0 ps, 251 clk registers at 415.5 ps, worst 36.3 ps (s_axil_rdata_reg[21] against u_regs.refill_count[21]), 0 pairs over 40 ps
    PASS scan_shift fwu_top: 45 chains of 276 to 439 flops, 17139 scan flops, 128 s

(the lines from ``flat-timing``, ``clock-skew``, ``check-reset``, ``check-compare``, the top's ``check-scan``,
then ``a1-clamp-align``, ``a1-spares``, ``a1-xor``, ``a1-flat-timing``, ``a1-clock-skew`` and ``a1-scan``; the
shift mode, stall, TT and FF lines, the SLVT lines of every stage, the floorplan lines and the partitions' scan
shifts passed as well and are left out here).

So at commit 3568f3e both revisions have SIGNOFF PASS in release mode at every level, the XOR below M1 is empty
at the unit and at the top, each A1 change takes at most 15 spare cells, and every project check passes, in one
run of the target whose builds came from the empty folder of its first start. What this run is not: one
uninterrupted start of the target from an empty folder to an exit status of 0. The first start built everything
and was stopped in its last sign-off run; the second judged the same databases; the target's exit status of 0
comes from its corrected last line, run on the second start's table.

Hand-off views of the release
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make handoff -j 2`` then ran in the same clone, 08:19 to 08:22 UTC, and wrote the 66 files of both revisions
as in the clone of 05fde89 (section Hand-off views from the clean clone). Compared with that clone's files
byte for byte: 38 are the same (among them every netlist, LEF, Liberty view and SDC of A0, and the partitions'
views of A1); every SPEF differs in its date line (the three compared, one of each level, differ in nothing
else), every GDS differs in its bytes (not compared further), and the A1 top's GDS, netlist and Liberty views
differ since its change is the round of e9c4159.

Not run
-------

- One uninterrupted ``make signoff`` from an empty folder that exits with 0 (see above).
- A second, independent clean clone of the final commit; the commits after 3568f3e change the target's last
  line and records only.
