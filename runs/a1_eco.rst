A1 on the routed A0 databases
=============================

A1 is built from the routed A0 database of each level by ``make a1``, with the RTL change as a patch applied to
a copy of the sources. We ran it on copies of the current A0 databases: the consistency unit's final database, the one
judged in build/signoff-full, and the top T5 (runs/top_third_pass.rst). Both will be run again on the final A0
databases. All OpenROAD sessions ran on two threads.

Flag alignment in the unit
--------------------------

The plan counted two spare flops for the out-of-frame flag, and the trial ECO (runs/a1_trial_eco.rst) found that
the A0 pipeline needs one. ``make a1-clamp-align`` settles it in simulation. It runs the patched unit alone in
Icarus with zero backward flow, a confidence of 0x55 everywhere and random stalls, and feeds 4,000 slots of
four kinds: empty, clamped with zero flow, unclamped with a flow of one pixel (which the compare flags with
ALPHA and BETA at 0), and clean. Each valid sample must leave the result register 11 advancing cycles after its
input register with the expected occlusion bit and confidence::

    a1_clamp_align: 1034 clamped and 1002 compare-occluded samples flagged, 992 clean, 0 errors
    PASS a1_clamp_align: the flag meets its own sample at the result register

With a second flop in the path the same run fails, and so does the A0 unit::

    a1_clamp_align: 283 clamped and 1002 compare-occluded samples flagged, 731 clean, 1012 errors
    a1_clamp_align: 0 clamped and 1002 compare-occluded samples flagged, 992 clean, 1034 errors

Consistency unit
----------------

eco/a1_consistency.tcl found ``oof_strobe$_SDFF_PN0_`` and ``result_occluded$_DFF_P_`` from their ports, the
stall net behind the port buffer (``net1839``), and spare group 51 beside the result register. In this database
the result register's D net (``net799``, from the buffer ``place799``) also feeds the eight NOR2 gates of the
confidence registers, so the OR goes in at that net, and an out-of-frame pixel also gets confidence 0. The
trial ECO had ORed into the result register alone and left the confidence as it was::

    a1: place799/Y net799 -> a1_compare_occluded
    a1: spare_51_or2/A spare_51_zero -> a1_compare_occluded
    a1: spare_51_or2/B spare_51_zero -> scan_spare_51_flop0_qn
    a1: spare_51_or2/Y (open) -> net799

The change takes five spare cells (inv0, mux0, flop0, inv1, or2 of group 51). Global routing rerouted 9 nets
(115 um), and the detailed route took 34 minutes, nearly all of it on the one M4 spacing marker beside
``g_flow_bank[1]`` that the A0 database already has. No cell was added, removed, moved or resized, and
``check_antennas`` found no violation. Timing before is from the A0 SPEF, after from the A1 extraction:

===========================================  ==========  =========
path                                         A0 (ps)     A1 (ps)
===========================================  ==========  =========
result_occluded D, setup SS                  673.4       654.6
result_occluded D, hold FF                   46.2        40.5
result_confidence[0] D, setup SS             665.9       645.3
worst path from stall, setup SS              157.2       136.0
functional WNS, SS                           34.9        35.0
hold WNS, FF                                 1.1         1.2
===========================================  ==========  =========

The stall paths lose 21 ps to the inverter and the AO22 select on the stall net, as in the trial. The A1
unit's abstract is byte for byte the A0 one, so the top reads the same macro.

On the rebuilt unit
-------------------

The A0 unit was built again from its floorplan with the confidence macro clear of bank 1, so the change was
made again on its final database with ``make build/a1/fwu_consistency/6_final.gds`` (three threads). It took
the same five spare cells of group 51, and the route ended with no marker::

    a1: compare_setup_ss_ps           668.2      659.4
    a1: compare_hold_ff_ps             49.5       40.2
    a1: stall_setup_ss_ps             144.4      129.4
    a1: router violations 0, antenna violations 0, cells added, removed or moved 0

``scripts/spare_count.tcl`` passed at 5 spare cells against 30, and ``scripts/gds_xor.py`` found no difference in
the 16 layers below M1. The A1 sign-off run of the unit (``make signoff-run-a1-fwu_consistency``) passed 28 of
its checks, with the A1 bench, equivalence, the frozen table and the goals among them, and failed only on the
static drop that the A0 unit already has (1.02% against 1%), which is now listed for A1 as well.

On the unit with the new grid
-----------------------------

The A0 unit was built once more from its floorplan with its M5 strap pairs in the rows (unit_supply_drop.rst),
and signs off. The change was made again on that final database (``make build/a1/fwu_consistency/6_final.gds``
with its views, three threads). It took the same five spare cells of group 51, the OR went in at the result
register's D net (``net801`` from ``place801`` in this database), and the route ended with no marker::

    a1: figure                       before      after
    a1: compare_setup_ss_ps           666.4      667.7
    a1: compare_hold_ff_ps             49.6       43.5
    a1: confidence_setup_ss_ps        657.8      643.5
    a1: stall_setup_ss_ps             155.5      142.7
    a1: hold_wns_ff_ps                  6.5        6.7
    a1: setup_wns_func_ss_ps           25.2       25.2
    a1: router violations 0, antenna violations 0, cells added, removed or moved 0
    PASS spare_count: fwu_consistency takes 5 spare cells, at most 30
    PASS gds_xor: fwu_consistency 0 differences below M1

The compare endpoint keeps 667.7 ps of setup at SS after the change (666.4 ps before), against the reserve of
100 ps (DR-5). The pending row of the inherited drop was removed, and the A1 sign-off run
(``signoff run signoff/fwu_consistency_a1.toml -j 4 --record``, build/signoff-full/fwu_consistency-a1) passes::

    SIGNOFF PASS fwu_consistency-a1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Its frozen table reads no change in placement, base layers, clock tree, ports, pins or outline, and its goals
no cell added or moved. Setup is +30.2 ps and hold +6.2 ps at SS, the drop 0.61%.


Top
---

On the current top the change cannot be made. Synthesis removed ``u_tile_cache.demand_miss_waiting``, because
A0 reads it nowhere, and the script stops there::

    Error: a1_top.tcl, 18 no instance u_tile_cache.demand_miss_waiting

A0 must keep that register (a ``keep`` attribute on it; a small Yosys run with read_slang showed that the
attribute keeps an unread flop). To try the rest of the top's path, we ran the script once with
``A1_TOP_SET=u_tile_cache.refill_queue_full`` as a stand-in, which sets the bit whenever the queue is full. That
database is not A1, and it only serves the routing, spare count, XOR and hand-off runs below.

With that stand-in the script took 11 spare cells: the set inverter from group 29 beside the cache
controller, nine cells of group 46 beside the register block, and an inverter and an OR2 of group 45, 16 um
away, once group 46 had none left. Global routing rerouted 22 nets (384 um). The detailed route then took
60 minutes for its first iteration on two threads and ended it with 487 markers, most of them M2 spacing::

    [INFO DRT-0199]   Number of violations = 487.
    Viol/Layer          M1     M2     V2     M3     V3     M4     V4
    Metal Spacing       66    347      0      5      0      2      0
    Short                0     14      1     13      0     16      0

The unit's first iteration had ended at 32. We stopped the run at the start of the second iteration, to leave
the two threads to the unit's sign-off, so the top has no A1 database, GDS or views yet. Where the markers lie
was not read, because the router writes its report only at the end. The next attempt should run on more
threads or keep every untouched wire out of the router's reach, and must first have A0 keep
``demand_miss_waiting``.

Sign-off of the A1 unit
-----------------------

``signoff run signoff/fwu_consistency_a1.toml -j 2 --out build/signoff-a1-unit`` took 21 minutes::

    PASS  equiv        6 of 6 items passed, 404 s
    PASS  frozen       6 of 6 items passed, 520 s
    PASS  drc          3 of 3 items passed, 1247 s
    PASS  goals        2 of 2 items passed, 0 s
    FAIL  routing      5 of 6 items passed, 774 s
    SIGNOFF FAIL fwu_consistency-a1 (not signed off): 23 passed; failed: bench, coverage, mutants, gatesim, routing, record

Equivalence with the resynthesized A1 RTL, the frozen placement, base layers, clock tree, ports, pins and
outline, DRC, LVS, timing and the goals pass. ``frozen`` counts no cell added, removed, moved or resized and 37
nets rerouted. The bench, coverage, mutants and gate simulation fail because the bench still expects A0: its
first error in the misses run is pixel (16,0) with a flow of +7.5 pixels in a 24-pixel-wide frame, which A1
flags occluded. The A1 bench runs are still to be written. The routing miss is the A0 unit's M4 spacing marker,
which the A0 pending list holds under the unit's own name. ``record`` fails because runs/signoff.csv has no row
for the A1 unit, which a run with ``--record`` would add.

The compare endpoint, from ``make check-compare`` on each database (SS, extracted):

===========================================  ==========  =========
figure                                       A0          A1
===========================================  ==========  =========
result_occluded D setup, SS (ps)             673.4       654.6
nearest spare low-Vt OR2 (um)                0.83        4.79
sign-off setup WNS, SS (ps)                  41.2        41.4
sign-off hold WNS, FF (ps)                   1.1         1.2
===========================================  ==========  =========

The A0 reserve of at least 100 ps holds with 573 ps to spare. The A0 sign-off figures are from the run on the same A0
database in build/signoff-full.

Spare count and XOR
-------------------

scripts/spare_count.tcl compares a level's A1 database with its A0 one and counts the spare cells whose pins
changed net. It fails above 30, on any added, removed or resized cell, on a change that takes none, on a missing
input and on a Tcl error, and it ends with status 1 unless it printed its PASS line. ``make a1-spares`` also
fails a level whose log holds no PASS line or any FAIL line::

    spare_count: fwu_consistency takes 5 spare cells: spare_51_flop0 spare_51_inv0 spare_51_inv1 spare_51_mux0 spare_51_or2
    PASS spare_count: fwu_consistency takes 5 spare cells, at most 30

On a copy of the A0 unit in which tests/cases/spare_overuse.tcl moved one input of 31 spare gates to the stall
net it failed::

    FAIL spare_count: fwu_consistency takes 31 spare cells, at most 30

Until 02b18a5 the script printed its FAIL lines and still ended with status 0, and the target's grep of the log
passed on a FAIL line, so ``make a1-spares`` and ``make signoff`` could not fail on the count. Run again on the
same bad input, a copy of the A0 unit of the release run of 4f4da38, the script of 30e89a8 ended with status 0
and the current one with status 1. ``make a1-spares`` in a scratch checkout holding that copy as the A1 unit (and
no top database) then failed::

    FAIL spare_count: fwu_consistency takes 31 spare cells, at most 30
    FAIL spare_count: missing build/fwu_top/6_final.odb
    make: *** [flow/eco.mk:128: a1-spares] Error 1

Inside ``make signoff SIGNOFF_FLAGS=--release`` of release 1.1, on that release's A1 databases, the target's
``a1-spares`` step passed both levels with this script (run record Release 1.1: the flow stream's ready in a
lite_clk reset, section The A1 top and the target's verdict)::

    PASS spare_count: fwu_consistency takes 5 spare cells, at most 30
    PASS spare_count: fwu_top takes 15 spare cells, at most 30

scripts/gds_xor.py XORs every layer below M1, listed by number from the kit's KLayout layer properties, in
40 um tiles, and fails on any difference or on a layer of no known class. On a copy of the A0 unit's GDS in
which tests/cases/gds_spare_moved.py moved the spare tie cell of group 51 by one site (0.054 um), it failed::

    gds_xor: FIN 2/0: 10 differences within (41.472, 112.330) - (41.526, 112.580) um
    FAIL gds_xor: fwu_consistency 40 differences below M1

The A0 and A1 unit GDS gave no difference in 36 seconds. At the top it first failed on layer 31/0, the keep-out
that KLayout's DEF reader writes as PLACEMENT_BLK on the first free layer number, and the script now compares
that layer too. The A0 top against the A0 top streamed with the A1 unit's GDS then gave no difference, in
6 minutes with 1.1 GB::

    PASS gds_xor: fwu_consistency 0 differences below M1
    PASS gds_xor: fwu_top 0 differences below M1

Hand-off
--------

``make handoff-a0`` wrote the 33 files of A0 under build/handoff/a0: for the top, its GDS and netlist, a LEF
(337.77 x 226.8 um), Liberty at SS, TT and FF from three OpenROAD sessions of about 40 seconds each, a SPEF per
corner and the func and shift SDC, and the same views of each partition from its own build. The SPEF files of
the three corners are equal, because the kit has one set of extraction rules.

On the final databases of this pass (the A0 top T9 and the A1 top above), ``make handoff-a0`` and ``make
handoff-a1 ECO_THREADS=2`` wrote 33 files each under build/handoff/a0 and build/handoff/a1; the top's LEF is
351.108 x 221.13 um in both. The Liberty views leave out the derates (integration notes, section Hand-off
files).

A1 testbench
------------

The A1 bench is the A0 bench with the changes that the Revisions section of the interface specification
makes, kept as a patch of its own (eco/a1_bench.patch) that ``make a1-sources`` applies after the RTL patch.
The A0 bench in tb/ is untouched. The reference model has an A1 mode (``revision="A1"``, an OR with the clamp
flag), from which model/gen_cases.py writes ``tests/cases/golden_a1_expect.hex``, and the A1 copy's design
files name that file in place of the A0 one. The A0 golden files come out of the model unchanged. The RTL
patch no longer applied to the current A0 register block and top, so its context was refreshed first, with
the A1 logic as it was.

Where A1 differs, the existing runs expect A1. The bench's warp flags every clamped sample occluded, and
STATUS[2] must read 1 after each reserve 0 frame of ``test=refill_queue`` and 0 after the reserve 2, 4 and 7
frames, because only at reserve 0 does the miss on (0,0) find all eight entries taken. The occlusion run needed
more. Its boundary frames drove flows of up to 512 pixels into 16 x 16 frames, and in A1 every one of those
samples is out of frame, so nothing of the compare showed. Each of the six frames is now 560 x 560, of which
the first 256 pixels are sent, with positive flows aimed at one column (one row in the odd frames), so that a
frame needs 9 to 15 tiles. The pixels within 3 of the threshold are as many as in A0 (256, 256, 201, 52, 6 and
216 of 256).

The directed checks are folded into existing runs, so the bench keeps its 12 runs.

============================================  ============  =================================================
check                                         run           stimulus
============================================  ============  =================================================
clamped samples on every edge and corner      borders       64 x 24 frame, every other sample past one of the
                                                            8 edges and corners by 1/64 to 20 px, misses all
                                                            through it, tready low 4 to 40 cycles every 20 to
                                                            80, OOF_COUNT after 700 samples, OOF_LAST
clamped samples that the compare also flags   borders       ALPHA = BETA = 0 on a zero backward map: 128
                                                            clamped and flagged, 64 flagged only, 64 clean
REFILL_QUEUE_FULL set, read, cleared          refill_queue  1 after each reserve 0 frame, kept by a write with
                                                            wdata[2] = 0 and by one with wstrb[0] = 0,
                                                            cleared by a write of 1 after the wait
clear during a long wait                      refill_queue  another reserve 0 frame, R slowed to one beat in
                                                            30 once the bit reads 1, 12 clears, each followed
                                                            by a read 0 to 3 lite_clk cycles later
rst_n and lite_rst_n                          refill_queue  STATUS read in the first cycle after lite_rst_n
                                                            (1), during rst_n and right after it (0)
rst_n with clamped samples in flight          resets        8 pairs of 16 x 16 frames, the first all outside,
                                                            the second all inside and unflagged, rst_n 0 to 7
                                                            cycles after an output handshake
============================================  ============  =================================================

The bench cannot aim the set and a clear at one chosen cycle, because the cycle of the failed allocation is
not seen at the ports. They meet all the same in every clear of the long wait, since the set holds in every
cycle of a wait, and the reads that start 0 to 3 ``lite_clk`` cycles after each clear include one that samples
the bit in the cycle after it. A clear that won would show there as 0. A clamped sample counts as caught in a
freeze when it had been taken before a gap between outputs more than 32 cycles longer than the cycles of tready
low in it, with that gap ending at most four outputs ahead of its own. From the A1 bench on the A1 RTL::

    edge frame: left         96 clamped samples, 13 in a freeze, 13 held at the output
    edge frame: top right    96 clamped samples, 2 in a freeze, 9 held at the output
    edge frame: 1534 unclamped neighbours checked
    clamp and compare: 128 samples clamped and flagged by the compare, 64 flagged by the compare alone, 64 clean
    long wait: 12 clears during the wait, taken from cycle 42696 to 42814

The corners of the top row see the fewest freezes, 2 to 5 over seeds 1 to 8.

Sign-off of the A1 bench
~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/fwu_top_a1.toml --only lock,design,bench,coverage,mutants -j 2 --out build/a1-final``
reads the A1 copy's design file and passed every part it ran::

    PASS  bench        16 of 16 items passed, 216 s
    PASS  coverage     3 of 3 items passed, 147 s
    PASS  mutants      2 of 2 items passed, 468 s
            note: survivor 98 (control): .../a1/src/rtl/fwu_tile_cache.sv:321: '!frame_start' stuck at 1

==========================  ==================  ==================
figure                      A0 bench on A0      A1 bench on A1
==========================  ==================  ==================
runs passed                 12 of 12            12 of 12
lines covered               811 of 811          816 of 816
branches covered            184 of 184          186 of 186
mutants, all modules        30 of 30            30 of 30
mutants, control            19 of 20            19 of 20
==========================  ==================  ==================

The A0 coverage and mutant figures are those of the mutation record, and the survivor is the A0 one, for which
that record gives the argument. No mutant of the draw falls in the A1 logic (the spare flop, the OR and the
sticky bit), so the local faults below stand in for it. ``signoff run
signoff/fwu_consistency_a1.toml --only lock,design,bench`` now passes its 11 runs as well (14 of 14 items), and
the A0 bench on A0 passes unchanged (``--out build/a0-final``, 16 of 16 items).

Each new check was seen to fail once. Apart from the A0 RTL itself, the faults were made in copies of the A1
RTL under /tmp and built with the A1 bench, and none was committed.

============================================  ======================================================================
bad input                                     result
============================================  ======================================================================
A0 RTL                                        10 of 12 runs fail (borders 1,486 errors, golden 12); workload and
                                              occlusion have no clamped sample and pass
A0 RTL, bench with the A0 warp rule           refill_queue: ``reserve 0: STATUS reads 00000002, REFILL_QUEUE_FULL
                                              expected 1``, ``long wait: REFILL_QUEUE_FULL never read 1``
flag XORed into the compare's lower half      borders 42 errors, all on clamped samples that the compare flags
                                              (frame_b and the clamp and compare frame), golden 30
flag four advancing cycles late               borders 1,938 errors, among them ``frame 0 pixel 2 (2,0) flow
                                              0000ff80: tuser 100 tlast 0, expected 009 0``, the pixel after a
                                              clamped one
clear wins over the set                       refill_queue: ``long wait: REFILL_QUEUE_FULL reads 0 from 1 lite_clk
                                              cycles after a clear during the wait`` (3 times)
rst_n leaves the bit                          refill_queue: ``STATUS reads 00000004 during rst_n``
lite_rst_n clears the bit                     refill_queue: ``STATUS reads 00000002 right after lite_rst_n,
                                              REFILL_QUEUE_FULL expected 1``
bit not sticky                                refill_queue: 6 errors, ``reserve 0: STATUS reads 00000002``
wdata[2] ignored by the clear                 refill_queue: ``STATUS[2] (REFILL_QUEUE_FULL after a write with
                                              wdata[2] = 0) reads 0, expected 1``
wstrb[0] ignored by the clear of bit 2        refill_queue: ``STATUS[2] (REFILL_QUEUE_FULL after a write without
                                              byte 0) reads 0, expected 1``
first 4 pixels after rst_n expected occluded  resets: 32 errors, ``frame 12 pixel 0 (0,0) flow 0000001b: tuser
                                              2b2 tlast 0, expected 3b2 0``
============================================  ======================================================================

A flag one or three cycles late fails exactly like the A0 RTL (1,486 errors in borders). Samples are four
stages apart, so the flag lands on an empty stage and only the clamped sample loses it. For the reset check
we found no fault in the A1 change that carries a flag over rst_n onto a later pixel, because the flag moves
with its sample and the spare flop reloads in every advancing cycle. It was seen to fail on a wrong
expectation only.

Left unchecked:

- The set's timing (1 from the second cycle after the failed allocation), which the ports do not show.
- A clear in the first cycle of a wait, which the bench cannot aim at.
- Squares of large negative flows in the A1 occlusion frames. They reach the compare only through the wild
  backward maps of the random run.
- Gate-level simulation of the A1 bench, which needs the A1 netlists.

Top on T9
---------

``make build/a1/fwu_top/6_final.gds ECO_THREADS=8`` ran eco/a1_top.tcl on the final database of the A0 top T9
(top_t9.rst) with the A1 unit's views. On T8 its incremental route had stopped with DRT-1231 (top_t8.rst), so
the script now keeps the guides and destroys every wire after the incremental global route, and routes the
whole top again from the guides, as the top's timing ECO round does. Only metal changes. It took the same
11 spare cells as on T8 (the set inverter of group 28 beside the cache controller, ten cells of groups 49 and
50 beside the register block), and global routing rerouted 22 nets (337 um). The detailed route took 77
minutes at eight threads, beside the A0 top's sign-off runs, and ended with no marker after nine passes
(11,688, 1,826, 1,368, 82, 28, 16, 14, 14, 0)::

    a1: figure                       before      after
    a1: read_setup_ss_ps              440.9      394.0
    a1: read_hold_ff_ps                71.0       77.7
    a1: sticky_setup_ss_ps             none      556.6
    a1: sticky_hold_ff_ps              none       16.8
    a1: hold_wns_ff_ps                  4.7        3.6
    a1: setup_wns_func_ss_ps          -19.3      -19.0
    a1: router violations 0, antenna violations 0, cells added, removed or moved 0

The "before" column is the A0 top T9 timed with the A1 unit's views, and it already missed setup by 19.3 ps.
The worst path started at the unit's ``oof_strobe`` output and ended at ``u_regs.oof_count[20]`` through the
count's increment (12 gates): the A1 unit's view gave ``oof_strobe`` a clock-to-output 29 ps later than the A0
unit's (397.2 against 367.8 ps at SS, rising, at the smallest load). In that A1 unit the spare AO22
``spare_51_mux0`` took the clamp flag from the QN net of ``oof_strobe$_SDFF_PN0_``, an SDFHx1 at (37.5,
125.3) um, and stood 13 um away at (42.4, 113.1) um, so that weak output drove the spare's pin and its wire as
well as the port's inverter. The unit's own sign-off had passed, since its output budget for ``oof_strobe``
allows that; the top's counter path does not. That A1 top was not kept, and its sign-off was not run.

Unit, flag read behind the port buffer
--------------------------------------

eco/a1_consistency.tcl was changed twice, each time followed by the unit's change and its three views:

- The inverters, the hold mux and the flop from group 50, 4 um from the strobe register, and only the OR from
  group 51 beside the result register. ``oof_strobe`` in the SS view was still 14.1 ps later than A0's
  (381.95 ps).
- As above, with the mux reading the flag from the port's own net behind its output buffer (BUFx2) instead of
  the register's QN; the flop then stores the flag as the port carries it, and the inverter behind its QN
  feeds the OR. ``oof_strobe`` in the SS view: 367.49 ps rising and 358.13 ps falling, against A0's 367.84 and
  358.89 ps.

The second, kept version took 5 spare cells (spare_50_inv0, spare_50_mux1, spare_50_flop0, spare_50_inv1,
spare_51_or2) and routed with no marker (eight threads)::

    a1: figure                       before      after
    a1: compare_setup_ss_ps           666.4      627.8
    a1: compare_hold_ff_ps             49.6       54.8
    a1: confidence_setup_ss_ps        657.8      613.2
    a1: stall_setup_ss_ps             155.5      147.5
    a1: hold_wns_ff_ps                  6.5        6.7
    a1: setup_wns_func_ss_ps           25.2       25.2
    a1: router violations 0, antenna violations 0, cells added, removed or moved 0

The compare endpoint keeps 627.8 ps of setup at SS (DR-5 asks for 100 ps), against 667.7 ps with the version
that took every cell beside the result register; which path into that register is now its worst was not read.

``signoff run signoff/fwu_consistency_a1.toml -j 4 --record --out build/signoff-full/fwu_consistency-a1``
(about 28 minutes, beside the A1 top's route)::

    SIGNOFF PASS fwu_consistency-a1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Setup +29.9 ps and hold +5.9 ps at SS, power 30.1 mW. A first start of this run read the GDS of the version
before, since the unit's GDS is made only on the way to the top's, and its routing check found 7 nets open
where the new wires were; it was stopped, the GDS made, and the run above started again.

``make check-compare COMPARE_DB=build/a1/fwu_consistency/6_final.odb``: the compare endpoint keeps 627.8 ps at
SS (PASS). The same target's second item, a free low-Vt OR2 within 5 um of the result register, fails there
(5.30 um), since the change took the one beside it; that item is for the A0 database.

Top on T9 with that unit
------------------------

``make build/a1/fwu_top/6_final.gds ECO_THREADS=8`` again, after the unit's change and views. The top took the
same 11 spare cells, rerouted the same 22 nets, and its route from the guides took 79 minutes at eight threads
(beside the unit's sign-off and CI) with the same markers after each pass, ending at none::

    a1: figure                       before      after
    a1: read_setup_ss_ps              440.9      394.0
    a1: read_hold_ff_ps                71.0       77.7
    a1: sticky_setup_ss_ps             none      556.6
    a1: sticky_hold_ff_ps              none       16.8
    a1: hold_wns_ff_ps                  4.7        3.6
    a1: setup_wns_func_ss_ps            4.7        3.7
    a1: router violations 0, antenna violations 0, cells added, removed or moved 0

With the unit's flag read behind its port buffer the A0 top reads the same +4.7 ps with either unit's views,
and the A1 top keeps +3.7 ps of setup and +3.6 ps of hold at FF after its route.

Spare count and XOR on the final revisions (``make a1-spares a1-xor``)::

    PASS spare_count: fwu_consistency takes 5 spare cells, at most 30
    PASS spare_count: fwu_top takes 11 spare cells, at most 30
    PASS gds_xor: fwu_consistency 0 differences below M1
    PASS gds_xor: fwu_top 0 differences below M1

Sign-off of the A1 top
----------------------

``signoff run signoff/fwu_top_a1.toml -j 12 --record --out build/signoff-full/fwu_top-a1`` (about 25 minutes,
beside the spare count, the XOR and ``make handoff-a1``), with the A1 top netlist from ``make
build/a1/fwu_top/1_synth.v`` as its synthesis reference::

    SIGNOFF PASS fwu_top-a1: 30 passed; not applicable: antenna, rebuilt, faults, record

Setup +3.7 ps at SS, hold +3.6 ps at FF and +15.3 ps at SS, slew 304.4 ps, clock slew 40.3 ps, drop 1.90% and
1.60%, power 210.1 mW. The frozen table reads 0 changes in placement, base layers, clock tree, ports, pins and
outline, and the goals 0 cells added and 0 moved. The A1 bench (16 items), gate-level simulation (24) and
equivalence with the A1 RTL pass.

A1 across the levels
--------------------

``make a1-flat-timing a1-clock-skew TIMING_THREADS=2`` and ``make a1-scan`` (new targets; flat timing reads the
A1 sign-off runs of the unit and the top with the slice's own run) on the A1 databases above, at commit 2f7cfee::

    PASS scan_shift fwu_consistency: 5 chains of 438 to 439 flops, 2194 scan flops, 14 s
    PASS scan_shift fwu_top: 45 chains of 276 to 439 flops, 17131 scan flops, 80 s
    PASS setup func ss: worst slack 0.2 ps, 0 endpoints below 0, total 0.0 ps (propagated)
    PASS hold func ff: worst slack 2.9 ps, 0 endpoints below 0, total 0.0 ps (propagated)
    FAIL crossing hold func: 204 endpoints, 1 under 60 ps, worst 16.8 ps from u_regs.write_strobe_q[0]/QN to spare_49_flop1/D

The sticky bit's flop is on ``clk`` and its clear comes from the register block's STATUS write strobe, write
enable, write data and ``clear_seen_q``, all on ``lite_clk``. That crossing had 16.8 ps of hold at FF against the
60 ps that DR-9 asks of every path between the clocks (the A1 top ECO's own figure, ``sticky_hold_ff_ps``, was
the same 16.8 ps; the stage did not judge it). The clock-skew check did not run, since make stopped at the
failure; the A1 clock trees are A0's, frozen.

The sticky bit's crossing hold
------------------------------

``eco/a1_top.tcl`` now takes six more spare AO22s beside the flop (groups 50, 29 and 48, 14.9 to 20.3 um from
it), joins A1 and A2 of each, leaves B tied low, and chains them as buffers between the next-state mux and the
flop's D. The stage fails when the paths from ``lite_clk`` into the flop keep less than the crossing margin
(``ECO_CROSSING_HOLD``, 60 ps from ``CROSSING_HOLD_MARGIN``). A trial of the change before routing, with the new
nets unloaded, read 62.5 ps with four buffers and 91.2 ps with six, at 345.4 ps of setup.

``make build/a1/fwu_top/6_final.gds`` on T9 (commit 8f89293, about 75 minutes at eight threads beside a clean
build, 0 markers after its last pass)::

    a1: figure                       before      after
    a1: read_setup_ss_ps              440.9      395.5
    a1: read_hold_ff_ps                71.0       75.7
    a1: sticky_setup_ss_ps             none      110.6
    a1: sticky_hold_ff_ps              none      174.5
    a1: sticky_crossing_hold_ff_ps       none      174.5
    a1: hold_wns_ff_ps                  4.7        4.2
    a1: setup_wns_func_ss_ps            4.7        5.4
    a1: router violations 0, antenna violations 0, cells added, removed or moved 0

Against the version without the buffers, the flop's setup at SS fell from 556.6 to 110.6 ps and its hold at FF
rose from 16.8 to 174.5 ps, far more than the trial read with unloaded nets: the chain's nets run between three
groups. Spare count and XOR, run as the make
targets' commands on these databases (``make a1-spares a1-xor`` would first rebuild A0 under the current
placement script)::

    PASS spare_count: fwu_consistency takes 5 spare cells, at most 30
    PASS spare_count: fwu_top takes 17 spare cells, at most 30
    PASS gds_xor: fwu_consistency 0 differences below M1
    PASS gds_xor: fwu_top 0 differences below M1

Sign-off of that A1 top
~~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/fwu_top_a1.toml -j 4 --record --out build/signoff-full/fwu_top-a1`` (about 55 minutes,
beside a clean build)::

    SIGNOFF PASS fwu_top-a1: 30 passed; not applicable: antenna, rebuilt, faults, record

Setup +4.9 ps at SS, hold +4.2 ps at FF and +12.3 ps at SS, clock slew 43.4 ps, drop 1.90%, power 210.1 mW; the
frozen table and the goals pass as before.

``make a1-flat-timing a1-clock-skew TIMING_THREADS=3`` on that run::

    PASS setup func ss: worst slack 0.2 ps, 0 endpoints below 0, total 0.0 ps (propagated)
    PASS hold func ff: worst slack 4.2 ps, 0 endpoints below 0, total 0.0 ps (propagated)
    PASS crossing hold func: 204 endpoints, 0 under 60 ps, worst 74.4 ps from u_regs.register[3].lane[0].used.lane_q[3]/QN to u_frontend.staged_feat_base[35]/D
    PASS clock skew ss: 205 lite_clk registers at 383.4 ps, 251 clk registers at 382.2 ps, worst -30.1 ps (s_axil_rdata_reg[19] against u_regs.oof_last[19]), 0 pairs over 40 ps
    PASS clock skew tt: 205 lite_clk registers at 277.6 ps, 251 clk registers at 281.9 ps, worst -28.2 ps (s_axil_rdata_reg[3] against u_output.head_valid), 0 pairs over 40 ps
    PASS clock skew ff: 205 lite_clk registers at 216.9 ps, 251 clk registers at 226.3 ps, worst -29.8 ps (s_axil_rdata_reg[3] against u_output.head_valid), 0 pairs over 40 ps

The shift mode passes the same items, and the stall paths into the partitions keep 113.2 ps or more. The
worst crossing is A0's own again (74.4 ps against T9's 74.2 ps).

The reset tap
-------------

On the top of commit 8c744bb (output_gate_flavour.rst, the clean build's partitions), the A1 round read
-53.0 ps. Its worst paths ran from ``u_reset.rst_q`` through the reset's buffer tree to clock-gate enables, and
they had +9.3 ps (``u_frontend.u_l4_gate``) and +8.8 ps (``u_refill_split2.u_odd_gate``) on the A0 database.
Both databases were read again in OpenROAD with their SPEF, at SS. The change hung the reset inverter's input
on the register's own QN net, ``_06243_``, which the SDFHx1 drives through its x1 output stage; the spare stood
20 um from the register::

    A0   u_reset.rst_q/QN   load 0.6 fF   slew  26.5 ps   delay  79.3 ps   slack  +9.3 ps
    A1   u_reset.rst_q/QN   load 6.1 fF   slew 106.8 ps   delay 125.0 ps   slack -53.0 ps

so 46 ps came from the QN stage and the rest from the slower edge at the first buffer. In the unit the same cause
had been met on ``oof_strobe`` (section Unit, flag read behind the port buffer).

Fix: ``quiet_tap`` (eco/a1_lib.tcl) takes each input of the change from a copy of its net behind
non-inverting buffers. Of the copies whose driver has 50 ps or more of setup slack on the A0 parasitics, it
takes the one driven nearest the spares that read it. On that A0 top it found 27 copies of the reset::

    a1: tap net9913 for _06243_: driver rebuffer9932/Y, setup slack 221.7 ps, 13.6 um from (175.9, 215.1), 27 copies
    a1: tap net8066 for _03425_: driver place8067/Y, setup slack 390.6 ps, 7.4 um from (175.9, 215.1), 3 copies

and the four other register block inputs and the set stayed on their registers' QN nets. The round, run on the
same A0 database (a scratch folder, six threads, 0 markers after its last pass), cleared the enables, but the
sticky flop's own input then missed::

    a1: figure                       before      after
    a1: read_setup_ss_ps              462.8      420.6
    a1: sticky_setup_ss_ps             none      -20.8
    a1: sticky_hold_ff_ps              none      207.5
    a1: sticky_crossing_hold_ff_ps       none      207.5
    a1: hold_wns_ff_ps                  4.0        4.1
    a1: setup_wns_func_ss_ps           -0.9      -20.8

The missing path starts at ``u_regs.write_strobe_q[0]`` on ``lite_clk``. It runs through the strobe's copy behind
``hold14224`` and ``place8067`` (130.7 ps at SS), the OR and the keep and next-state muxes, then the six AO22s
of the hold chain (465.9 ps at SS). The same chain gave the crossing 207.5 ps of hold at FF against the 60 ps
that it needs. The round now takes four AO22s instead of six, 15 spare cells in all.

The round with four, on the same A0 database (a scratch folder, six threads, 0 markers after its last pass)::

    a1: figure                       before      after
    a1: read_setup_ss_ps              462.8      419.8
    a1: read_hold_ff_ps                74.5       75.4
    a1: sticky_setup_ss_ps             none      135.3
    a1: sticky_hold_ff_ps              none      150.9
    a1: sticky_crossing_hold_ff_ps       none      150.9
    a1: hold_wns_ff_ps                  4.0        5.1
    a1: setup_wns_func_ss_ps           -0.9       -0.6
    a1: router violations 0, antenna violations 0, cells added, removed or moved 0

The reset's enables and the sticky flop meet. The remaining -0.6 ps is the A0 top's own figure on the A1 unit's
views (-0.9 ps before the round), which a metal-only round cannot size away; the A0 top that this was tried on
is not the current flow's (it was built on the partitions of commit 3872ee8). Neither the sign-off run nor the
A1 checks were run on it.

The reset tap on the release's top
----------------------------------

The round of e9c4159 was then run on the A0 top of the release run of 05fde89 (release_1_0.rst, section Third
clean build), where the round of 05fde89 had read -0.54 ps. The inputs were that clone's final databases, its
A1 unit views and the slice's views, linked into a scratch checkout of this commit; the round ran at the
Makefile's eight threads, 21:22 to 22:55 UTC, beside the release run of 3568f3e, and its route ended with no
marker. The reset now comes from one of 19 buffered copies, and the other inputs stay on their registers::

    a1: tap net8590 for _06243_: driver place8591/Y, setup slack 85.3 ps, 16.2 um from (176.5, 214.9), 19 copies
    a1: tap net8088 for _03425_: driver place8089/Y, setup slack 414.6 ps, 7.0 um from (176.5, 214.9), 3 copies

    a1: figure                       before      after
    a1: read_setup_ss_ps              414.0      374.9
    a1: read_hold_ff_ps                72.8       69.7
    a1: sticky_setup_ss_ps             none      236.9
    a1: sticky_hold_ff_ps              none      119.8
    a1: sticky_crossing_hold_ff_ps       none      119.8
    a1: hold_wns_ff_ps                  4.8        0.3
    a1: setup_wns_func_ss_ps            5.5        9.6
    a1: router violations 0, antenna violations 0, cells added, removed or moved 0

Its layout was streamed with the flow's ``def2stream.py`` call of eco.mk, by hand, since make would have
rebuilt the linked A0 stages from the scratch checkout's newer files. The sign-off run in release mode, with
its own ``--out`` (``signoff run signoff/fwu_top_a1.toml -j 4 --release``, 22:58 to 00:09 UTC)::

    SIGNOFF PASS fwu_top-a1: 31 passed; not applicable: antenna, rebuilt, faults

with setup +8.1 ps at SS (``s_axis_flow_tvalid`` to ``u_frontend.ready_q``), hold +0.3 ps at FF, clock slew
41.1 ps at TT, drop 1.90%, 210.1 mW, the frozen table at 0 changes in placement, base layers, clock tree, ports,
pins and outline, and the goals at 0 cells added or moved.

The hold at FF fell from 4.8 ps to 0.3 ps on a path that the change does not touch: ``u_frontend.staged_height_m1[5]``
through ``hold12332`` to ``u_frontend.frame_height_m1[5]``. Read again in OpenROAD with each database's SPEF at
FF, its data path is the same within 1 ps (283.9 ps in A0, 284.8 ps in A1), but the capturing register's clock
arrives 6.1 ps later in A1 (284.2 ps against 290.3 ps), since the round routes every wire of the top again from
its guides (section Top, and top_t9.rst), the clock tree's wires with them; slack goes from +5.6 ps to +0.3 ps.
It passes, with no margin left: a later A1 round on a different A0 top may read this path negative.

The A1 checks on the same databases, each from the scratch checkout::

    PASS spare_count: fwu_top takes 15 spare cells, at most 30
    PASS gds_xor: fwu_top 0 differences below M1
    PASS scan_shift fwu_top: 45 chains of 276 to 439 flops, 17139 scan flops, 97 s
    PASS setup func ss: worst slack 1.5 ps, 0 endpoints below 0, total 0.0 ps (propagated)
    PASS hold func ff: worst slack 0.3 ps, 0 endpoints below 0, total 0.0 ps (propagated)
    PASS crossing hold func: 204 endpoints, 0 under 60 ps, worst 69.7 ps from spare_49_flop1/QN to s_axil_rdata_reg[2]/D
    PASS stall func u_consistency: 6 endpoints, worst slack 90.7 ps at u_consistency/g_flow_bank[2].u_flow_bank.u_macro/ce_in, top share 380.2 ps
    PASS clock skew ss: 205 lite_clk registers at 417.0 ps, 251 clk registers at 415.5 ps, worst 36.3 ps (s_axil_rdata_reg[21] against u_regs.refill_count[21]), 0 pairs over 40 ps
    PASS clock skew tt: 205 lite_clk registers at 302.3 ps, 251 clk registers at 305.5 ps, worst 22.7 ps (s_axil_rdata_reg[21] against u_regs.refill_count[21]), 0 pairs over 40 ps
    PASS clock skew ff: 205 lite_clk registers at 236.3 ps, 251 clk registers at 244.3 ps, worst -22.3 ps (s_axil_rdata_reg[16] against u_regs.oof_last[16]), 0 pairs over 40 ps

(``make a1-flat-timing`` and ``make a1-clock-skew``; the stall paths into the slices were met by 111.4 ps or more,
in both modes). So on the release's A0 top, A1 of the top has SIGNOFF PASS in release mode and its project
checks pass. This is a scratch build, not the release run: the release run of 3568f3e, which carries this
round, is recorded in release_1_0.rst.

Not run
-------

- ``make a1`` and ``make signoff`` as whole targets. Each stage was made on its own, with ``make -o`` on the A0
  databases, views and constraints, so that nothing upstream was rebuilt.
