Review of the refill changes
============================

Two readings of the refill queue reserve and of the slice's 128-bit refill port, each against the requirements
and the specification alone, gave the findings DR-15 to DR-29 (Chivilcoy-FWU design review). One of them
changed the RTL: the prefetch reserve left CTRL[6:4] for a register of its own (run record Prefetch reserve of
the refill queue, section A register of its own). The others were settled in the specification, after we
checked each claimed fault against the RTL. None of them turned out to be an RTL fault.

Held completion
---------------

The refill port completes a tile in A+3 only with the unit's ``refill_ready`` high. Otherwise ``done_pending_q``
stays set with its delay count at zero, and the completion goes ahead in the first cycle with ``refill_ready``
high. The next tile's last beat, the only event that could overwrite the pending slot, is at least 138 beats
away, so no completion is lost. The next tile's first backward-flow beat can keep ``refill_ready`` low up to
A+5, which makes the slot valid at A+7 at the latest. We kept the RTL and gave the true bound in the
specification, section Refill.

Sample spacing
--------------

The front end's pipeline read needs ``read_issued_q`` low, so no read follows a read in the next cycle, and
needs S4 and S5 empty. Two samples therefore never reach S12 a cycle apart.

Monitor on the bench
--------------------

To check these readings and the rule that every queued tile is needed by a sample that has not yet left S6, we
bound a monitor into the tile cache, the refill port and the slices of a local build of the testbench (not kept
in the repository) and ran the bench's runs at the reserve of their testbench (4, since that testbench writes
CTRL alone) and with the reserve forced to 0. Every run passed with the same pixels and tile refills as on the
bench.

================================================== ====================== ======================
Figure, over the runs                              reserve 4              reserve 0
================================================== ====================== ======================
completions held past A+3                          119 of 364             129 of 364
latest completion                                  A+6 (backpressure)     A+6 (backpressure)
completions lost                                   0                      0
closest reads of a slice, closest strobes          4 cycles, 4 cycles     4 cycles, 4 cycles
latest prefetch, in advancing cycles after its     3 (sample in S6)       3 (sample in S6)
sample's read
frame starts with a fill running                   0 of 51                0 of 51
cycles with a discarded slot                       0                      0
longest freeze                                     722 cycles (random)    990 cycles (misses)
demand misses that found the queue full            0                      0
================================================== ====================== ======================

The runs were misses, random, frames, backpressure, borders, workload, golden, occlusion, axi_errors and
resets, all with seed 1. The prefetch figure comes from the first eight of them, and random with seeds 2 to 5
at a reserve of 4 added 16 frame starts, none with a fill, and no later prefetch.

A completion at A+6 turns the slot valid in A+7, the bound of the specification. The testbench does not reach a
demand miss on a full queue, even at a reserve of 0, so the freeze bound was not exercised. The runs to be added
(refill_queue, freeze_bound and the others named in the design review) are to cover it.

Models and synthesis
--------------------

``make model`` on two threads, 388 s in all:

======================== ========== ======= ========= ===============================================
Model                    States     Time    Result    Change
======================== ========== ======= ========= ===============================================
refill_messages          43,723     3 s     no error  cover of a completion held by the next tile's
                                                      unit beat, every completion reaches valid
hit_miss_pipeline        2,905,500  256 s   no error  entries marked as prefetches, cover of a queue
                                                      full of them in front of a waiting miss
hit_miss_pipeline_queue4 1,442,918  115 s   no error  four entries, four tiles, reserve 2: no demand
                                                      miss finds the queue full
======================== ========== ======= ========= ===============================================

The pipeline model grew from 2,849,557 to 2,905,500 states with the prefetch marks. On four entries a reserve
of 0 explored about 3.9 million states in 174 s and was still proving liveness when we stopped it, and with
five tiles a reserve of 2 did the same after 2.7 million, so neither is part of ``make model``.

``make synth LEVEL=fwu_top THREADS=2`` with the splits gives 19,704 cells and 6,335 flops, 6,059 on ``clk`` (512
of them in the splits) and 276 on ``lite_clk``.

Not run
-------

Flat timing of the even pixel's path through a split was not run, because the top has not been laid out with
the splits. The slice's SDC already gives its refill inputs the 566 ps of the new budget row, so it was not
changed.
