Project checks: reset, scan shift, SLVT share and the verdict table
===================================================================

Sign-off does not simulate the block from an unknown start, shift the scan chains or count threshold flavours,
so three short checks of our own cover these. Each has a make target, runs on what is already built, and fails
when a tool, file or database is missing. Scratch files go to build/checks/.

=========== ======================= ============================================ ===========
Target      Script                  Inputs                                       Time
=========== ======================= ============================================ ===========
check-reset scripts/reset_xcheck.sh RTL and models/, Icarus 13                   1 s
check-scan  scripts/scan_shift.py   latest database from 3_place on, Icarus 13   12 to 141 s
check-slvt  scripts/slvt_share.tcl  1_synth.v and every database from 3_place on 2 s
=========== ======================= ============================================ ===========

The verdict table of ``make signoff`` is judged by ``make signoff-verdict`` (flow/signoff.mk), below.

Utilization is already held to its targets by scripts/check_floorplan.tcl, so the SLVT check leaves it out.

Results on the current design
-----------------------------

========== ======================================== ============================================
Check      Level                                    Result
========== ======================================== ============================================
reset      fwu_top (RTL)                            PASS (14 outputs known, after the fix below)
scan shift fwu_warp_slice (4_cts)                   PASS (6 chains of 353, 2,118 flops)
scan shift fwu_consistency (4_cts)                  PASS (5 chains of 438 and 439, 2,194 flops)
scan shift fwu_top (3_place, partitions from 4_cts) PASS (45 chains of 271 to 439, 16,584 flops)
SLVT share every level, synthesized and placed      PASS (11.9% to 23.6%, at most 32%)
========== ======================================== ============================================

Reset
-----

The testbench drives every input of fwu_top to a known value, runs both clocks (``lite_clk`` at half the rate,
rising with ``clk``) and holds each reset for its minimum length, so ``rst_n`` is sampled low on exactly 16
``clk`` edges and ``lite_rst_n`` on exactly 4 ``lite_clk`` edges. From the first edge after its own release,
each domain's control outputs are sampled on every falling edge of ``clk`` for 200 cycles. The 14 outputs
judged are the handshakes of the three AXI ports, ``tlast``, ``tuser``, ``bresp``, ``rresp`` and ``scan_out``.
Data and address outputs are not judged.

The first run on the RTL failed::

    unknown m_axis_warp_tuser in 200 of 200 samples, cycles 0 to 199, first xxxxxxxxxx
    unknown m_axis_warp_tlast in 200 of 200 samples, cycles 0 to 199, first x
    FAIL reset_xcheck: 2 of 14 control outputs unknown after reset, 0 s

``tuser`` and ``tlast`` come from the output FIFO head of fwu_output, and neither it nor S20 to S22 has a
reset. During reset their clock gates are held open, so they load whatever the sample pipeline and the
consistency unit present. ``result_occluded`` and ``result_confidence`` are registers of fwu_occlusion_compare
without reset and stay unknown until the first pixel. ``result_last`` is still unknown when a 16-cycle reset
ends. With a 200-cycle reset in a scratch copy of the testbench, ``tlast`` became known but ``tuser[8:0]`` did
not. The FIFO head's ``tuser`` and ``tlast`` bits now reset to 0 (the data bits still have no reset), and the
check passes::

    PASS reset_xcheck: 14 control outputs known in 2856 samples, 200 clk cycles after rst_n, 0 s

As a bad input, tests/cases/output_valid_without_reset.patch makes ``head_valid`` keep its value in reset. The
check applies it to a copy of rtl/ in build/checks/reset/ and then fails on ``tvalid`` as well::

    make check-reset RESET_PATCH=tests/cases/output_valid_without_reset.patch

    unknown m_axis_warp_tvalid in 200 of 200 samples, cycles 0 to 199, first x
    unknown m_axis_warp_tuser in 200 of 200 samples, cycles 0 to 199, first xxxxxxxxxx
    unknown m_axis_warp_tlast in 200 of 200 samples, cycles 0 to 199, first x
    FAIL reset_xcheck: 3 of 14 control outputs unknown after reset, 1 s

Scan shift
----------

The script writes the netlist of the level's latest database (6_final, 5_route, 4_cts, then 3_place) with
``write_verilog``. At the top it also writes the partitions' netlists, so the chains on ``scan_in[44:16]`` run
through the partitions and are checked end to end. Cell models come from the kit's typical Liberty files, read
in place by Yosys. The ICG is described by a state table that Yosys skips, so tests/scan_shift_cells.sv models
it, and taps get empty modules. The SRAMs use models/.

``scan_en`` is held at 1 and every other functional input is left open. Each chain gets its own pattern of runs
of one to eight equal bits, which is shifted for 564 cycles, the 500-flop chain limit plus 64. The clocks shift
in turn, ``clk`` first, so a flop on the wrong clock stops its chain. A chain passes when its ``scan_out``
repeats its own ``scan_in`` after exactly the number of flops that placement stitched into it
(reports/3_place.metrics), inverted when that number is odd, because SDFHx1 has only QN. The chain lengths must
also add up to the number of scan flops in the netlist.

::

    PASS scan_shift fwu_warp_slice: 6 chains of 353 to 353 flops, 2118 scan flops, 14 s
    PASS scan_shift fwu_consistency: 5 chains of 438 to 439 flops, 2194 scan flops, 16 s
    PASS scan_shift fwu_top: 45 chains of 271 to 439 flops, 16584 scan flops, 141 s

As a bad input, tests/cases/slice_chains_crossed.tcl writes a copy of the placed slice in which chain 2 crosses
into chain 3 after its 100th flop, chain 3 crosses into chain 2 after its 200th, and the 51st flop of chain 5
has no scan input::

    mkdir -p build/checks/cases
    openroad -no_init -exit tests/cases/slice_chains_crossed.tcl
    make check-scan LEVEL=fwu_warp_slice SCAN_DB=build/checks/cases/slice_chains_crossed.odb

      wrong chain 2 on clk, expected 353 flops: scan_out[2] repeats scan_in[3] after 453 shifts, inverted
      wrong chain 3 on clk, expected 353 flops: scan_out[3] repeats scan_in[2] after 253 shifts, inverted
      wrong chain 5 on clk, expected 353 flops: scan_out[5] repeats no scan_in, last bits xxxxxxxxxxxxxxxx
    FAIL scan_shift fwu_warp_slice: 3 faults, 15 s

SLVT share
----------

The share is the number of SLVT cells over all kit cells of a level, with taps, fillers and decaps left out.
The synthesized netlist is counted from its text, and every database from placement on is read with OpenDB.
The limit of 32% is the specification's.

::

    PASS slvt build/fwu_warp_slice/1_synth.v: 23.6% of 18,972 cells (4,470 SLVT), at most 32%
    PASS slvt build/fwu_warp_slice/3_place.odb: 19.5% of 19,912 cells (3,883 SLVT), at most 32%
    PASS slvt build/fwu_warp_slice/4_cts.odb: 19.4% of 21,398 cells (4,159 SLVT), at most 32%
    PASS slvt build/fwu_consistency/1_synth.v: 18.9% of 22,758 cells (4,302 SLVT), at most 32%
    PASS slvt build/fwu_consistency/3_place.odb: 15.4% of 22,617 cells (3,492 SLVT), at most 32%
    PASS slvt build/fwu_consistency/4_cts.odb: 14.9% of 23,770 cells (3,533 SLVT), at most 32%
    PASS slvt build/fwu_top/1_synth.v: 23.4% of 17,197 cells (4,017 SLVT), at most 32%
    PASS slvt build/fwu_top/3_place.odb: 11.9% of 18,880 cells (2,247 SLVT), at most 32%
    slvt_share: 8 passed, 0 failed

As a bad input, tests/cases/slice_lvt_to_slvt.sh turns every LVT cell of the synthesized slice into its SLVT
twin, as if synthesis had kept SLVT wherever it now has LVT::

    tests/cases/slice_lvt_to_slvt.sh
    make check-slvt SLVT_FILES=build/checks/cases/slice_lvt_to_slvt.v

    FAIL slvt build/checks/cases/slice_lvt_to_slvt.v: 36.5% of 18,972 cells (6,929 SLVT), at most 32%
    slvt_share: 0 passed, 1 failed

Verdict table of make signoff
-----------------------------

``make signoff`` ends with ``make signoff-verdict``, which reads the table that its steps wrote
(build/signoff-full/verdicts.txt, or ``SIGNOFF_VERDICTS``). It passes only when the table has one line for each
of its 27 steps (five builds, five sign-off runs, 17 project checks) and every line is a pass: a build or check
line ending in PASS, a sign-off line carrying the command's ``SIGNOFF PASS`` line. Up to and including commit
3568f3e, the target's last line treated any line that did not end in PASS as a miss, and so failed every table, since a
sign-off line ends with the command's list of checks that do not apply (release_1_0.rst, section Fourth clean
build). On the verdict table of that run, and on three bad inputs::

    make signoff-verdict SIGNOFF_VERDICTS=<the table of the run of 3568f3e>
    PASS signoff: 27 of 27 steps passed

    make signoff-verdict SIGNOFF_VERDICTS=tests/cases/signoff_verdicts_xor_failed.txt
    FAIL signoff: 26 of 27 steps passed, 27 lines in tests/cases/signoff_verdicts_xor_failed.txt
    check a1-xor FAIL

    make signoff-verdict SIGNOFF_VERDICTS=<the table of 05fde89's run>
    FAIL signoff: 23 of 27 steps passed, 27 lines in <...>
    signoff a1 fwu_top SIGNOFF FAIL fwu_top-a1 (not signed off): 30 passed; failed: slack; not applicable: antenna, rebuilt, faults
    check check-scan-fwu_top FAIL
    check a1-flat-timing FAIL
    check a1-scan FAIL

    make signoff-verdict SIGNOFF_VERDICTS=<the table of 3568f3e's first start, stopped in its A1 top run>
    FAIL signoff: 9 of 27 steps passed, 9 lines in <...>

tests/cases/signoff_verdicts_xor_failed.txt is the table of the run of 3568f3e with its ``a1-xor`` line set to
FAIL. A missing table fails as well (``FAIL signoff: no verdict table``).

Not checked
-----------

The reset check runs on RTL only. Shift timing is left to sign-off's shift mode, and the scan simulation has
no delays. At the top, the partitions' netlists come from their latest databases, which may be newer than the
abstracts that the top was placed with. The expected chain lengths come from the stitching record of
3_place, so a later stage that restitched the chains would need its own record.
