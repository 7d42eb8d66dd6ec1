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
changed net. It fails above 30, on any added, removed or resized cell, and on a change that takes none::

    spare_count: fwu_consistency takes 5 spare cells: spare_51_flop0 spare_51_inv0 spare_51_inv1 spare_51_mux0 spare_51_or2
    PASS spare_count: fwu_consistency takes 5 spare cells, at most 30

On a copy of the A0 unit in which tests/cases/spare_overuse.tcl moved one input of 31 spare gates to the stall
net it failed::

    FAIL spare_count: fwu_consistency takes 31 spare cells, at most 30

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
the three corners are equal, because the kit has one set of extraction rules. ``make handoff-a1`` was not run,
since it needs the A1 top.

Not run
-------

- The A1 top with ``demand_miss_waiting``, its route to the end, GDS, views, spare count, sign-off and XOR.
- The sign-off run of the A1 top (it needs about 67 GB).
- The A1 bench runs, which the bench's own author writes.
- ``make a1`` and ``make signoff`` as whole targets. Each stage was made on its own, with ``make -o`` on the A0
  databases, views and constraints, so that nothing upstream was rebuilt.
