Lane copies of S14 valid
========================

The change below was built first on the branch ``slice-s14`` (commit 014595d): the S14 paths met, but the slice
missed by the same 5.7 ps on other paths. It is now on main together with measured clock leads for the gates
of those other paths (slice_broadcast_skew.rst).

Cause
-----

The clean build of 3872ee8 (release_1_0.rst) misses setup at SS on the slice after
routing, and every failing path starts at ``s14_valid``. That register is ``pass_valid[0]``, the first-pass
select of all four lanes' operands and of the holding register. Its QN reaches the lanes through a buffer tree
with two long wires and one buffer that drives 37 loads (``5_2_eco_swaps.setup_func.rpt`` of that build)::

     2    2.9   17.1   76.5  435.7 v place6435/Y (BUFx6f_ASAP7_75t_SL)
    37   49.6   29.9   26.9  462.6 v place6431/Y (BUFx10_ASAP7_75t_SL)
     5    4.4   22.6  117.7  580.3 v place6427/Y (BUFx12f_ASAP7_75t_SL)
                              -5.9   slack (VIOLATED)

Change
------

``rtl/fwu_warp_slice.sv`` gives each lane its own copy of the register, ``s14_lane_valid[l]``, loaded from
``s13_valid`` on the valid clock with the same reset. A copy drives its lane's operand select and the bytes of
the holding register that its lane takes in the later passes. ``s14_valid`` keeps the pass valid bits and the
clock-gate enables. Yosys merges equal registers, so ``s14_valid`` and each copy sit in an always block of
their own with the ``keep`` attribute, which read_slang passes on to the flop. A keep on the variable
alone did not stop the merge. The synthesized and the final netlists hold five flops, ``s14_valid`` and
``s14_lane_valid[0]`` to ``[3]``. Port behaviour is unchanged, and the bench, the equivalence proof and the
RTL comparison of sign-off pass.

The slice was then built from synthesis through its final database and views at the Makefile's thread counts
(``make final views LEVEL=fwu_warp_slice``, 05:25 to 06:20 UTC) and signed off with
``signoff run signoff/fwu_warp_slice.toml -j 4 --out build/s14-signoff``. The flow is that of 3872ee8, so
the RTL is the only difference from the clean build.

Results
-------

The S14 paths are gone from the misses, and the slice still misses by the same amount. Before is the clean
build of 3872ee8, after is this branch's build. Stage figures are func setup at SS from
``build/fwu_warp_slice/reports``, and sign-off figures are from ``report.json`` of each sign-off run
(``build/signoff-full/fwu_warp_slice`` before, ``build/s14-signoff`` after).

==================================  ==========================  ====================  ====================
figure                              source                      before                after
==================================  ==========================  ====================  ====================
synthesized cells                   synth/flavours.txt          18,613                18,944
setup after placement (ps)          3_place.metrics             -11.4                 +8.3
setup after the tree (ps)           4_cts.metrics               +10.3                 +10.4
setup at global routing (ps)        5_1_grt.metrics             +5.0                  +5.4
setup routed and extracted (ps)     5_2_eco.metrics             -30.1                 -46.1
setup after the ECO (ps)            5_2_eco.metrics             -24.1                 -23.0
setup after the swap round (ps)     5_2_eco_swaps.metrics       -5.9 (125 swaps)      -5.7 (51 swaps)
TNS after the swap round (ps)       5_2_eco_swaps.metrics       -14.8                 -12.6
sign-off setup SS, TT, FF (ps)      slack                       -5.9, +145.1, +197.6  -5.7, +134.1, +177.9
endpoints that miss at SS           slack                       5 of 4,721            3 of 4,727
sign-off hold SS, TT, FF (ps)       slack                       +16.9, +15.9, +6.0    +8.3, +12.0, +6.4
cell area placed, final (um2)       3_place, 6_final.metrics    2,724.7, 2,870.8      2,671.4, 2,827.8
utilization placed, final (%)       3_place, 6_final.metrics    59.2, 62.4            58.1, 61.5
wire length (um)                    sign-off figures            182,858               197,379
spare groups                        3_place.metrics             42                    41
scan chains                         3_place.metrics             5 of 354, 1 of 351    5 of 354, 1 of 353
==================================  ==========================  ====================  ====================

The scan flops grow by two, since the four copies come with one spare group (two flops) less. The worst setup
slack at SS by the register group that launches the path was read from the routed and the final databases
with their own SPEF, in a session that loads the flow's ``setup.tcl`` and leaves the ``scan_en`` paths out as
the stages do. It repeats the stage figures of both builds (-30.1 and -46.1 ps routed).

==================================  ===========  ===========  ===========  ===========
launched from (ps)                  routed       routed       final        final
                                    before       after        before       after
==================================  ===========  ===========  ===========  ===========
``s14_valid`` or its copies         -30.1        -14.8        -5.9         +5.7
``s14_weight``                      -26.6        -39.8        +5.2         -3.2
``stall`` port to bank 0 address    +5.8         -46.1        +5.9         -0.5
``hold_data``                       +34.9        -11.5        +35.0        -5.7
lane registers                      -21.6        -28.6        +6.4         +5.3
==================================  ===========  ===========  ===========  ===========

``s14_valid`` itself now has 291.6 ps to spare at the first lane gate's enable. Most misses moved to the
other paths into the multiply stage, whose operand select has no register of its own at four passes. The worst runs
from ``hold_data[299]``, a byte of lane 1, whose flop drives 14.5 fF at 178.6 ps of slew and launches on a clock
52 ps later than its capture (``5_2_eco_swaps.setup_func.rpt``)::

     2   14.5  178.6  170.7  494.7 v hold_data[299]/QN (SDFHx1_ASAP7_75t_R)
                              -5.7   slack (VIOLATED)

The other misses are ``s14_weight[29]`` to ``lane[1].u_lane.low[27]`` and ``stall`` to
``bank[0].u_sram.u_macro/addr_in[5]``, a path that carries three hold buffers. The gap between global routing
and the extracted routes grew from 35.1 ps to 51.5 ps, and the ECO and the swap round took back 40.4 ps of it,
against 24.2 ps in the clean build.

What failed or went unchecked
-----------------------------

The sign-off run ends ``SIGNOFF FAIL fwu_warp_slice (not signed off): 24 passed; failed: slack, electrical,
record``::

    fail setup/func/SS: -0.005655 ns (at least 0), hold_data[299]/QN to lane[1].u_lane.high[11]/D; 3 of 4727
    endpoints miss, by 0.01208 ns in all
    fail slew/func/SS: 33 pins over; worst place3450/A 0.3607 ns (at most 0.32), place3447/A 0.3591 ns (at most 0.32)
    fail wire_length_um: 1.9738e+05, recorded as 1.8444e+05 (within 3.69e+03)

The slew fails at every corner and in both modes, on one net of 54 loads over 59 um (``net3451``) in the
buffer tree of ``s13_rotate[0]``, which selects the bank order. The clean build passed the electrical check,
and this build did not repair that net. The record check failed because the wire length is 7% over its
recorded figure, and the figures were not recorded.

``lock`` could not run in the branch's own checkout. Run on a copy of the branch with the locked limits
beside it, it passed on both configurations (2 of 2 items each). The design
run (``signoff run signoff/fwu_top.toml --only lock,design,bench,coverage -j 4``) passed design, bench (16 of
16) and coverage, with lock not applicable for the same reason.

The top was not built or timed on the new slice, and its views were not compared with the clean build's.
Neither the operand register nor a copy of ``s14_weight`` per lane, both of which the new worst paths point
to, was tried.
