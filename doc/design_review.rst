Chivilcoy-FWU design review
===========================

The plan was reviewed against the requirements alone, by working concrete cases through it. Each finding below
has its failing case, and the specification (Chivilcoy-FWU specification) carries the fix. DR-1 to DR-9 come
from the first reading, DR-10 to DR-14 from a second reading of the tile cache and the resets. DR-15 to DR-29
come from two readings after RTL freeze of its two changes, the refill queue reserve and the slice's 128-bit
refill port, each against the requirements and the specification alone. No requirement was eased. The tests are the testbench's runs (workload, misses, backpressure, borders, frames, axi_errors,
registers, resets, golden, random) and the project's own runs named in the table.

.. list-table::
   :header-rows: 1
   :widths: 6 8 36 36 14 10

   * - ID
     - Severity
     - Failing case
     - Fix
     - Test or run
     - Outcome
   * - DR-1
     - high
     - The first pixel after reset has flow (7.5, 0), so tiles (0,0) and (1,0) both miss. Only one slot is allocated, the sample moves past the compare and is never compared again, so tile (1,0) is never requested and the freeze never ends. A corner sample missing four tiles fails the same way while prefetches hold queue entries.
     - Each neighbor carries its own slot field and allocated bit. During the freeze one tile is allocated a cycle, oldest sample first, never into a slot pinned from the compare on (the sample's own hits included). The refill queue has eight entries, and prefetch may use it only while more than four are free.
     - misses, random
     - the named runs pass on the RTL
   * - DR-2
     - high
     - A miss while the previous sample waits in a partition's input register: its valid bit stays 1, so ce stays high, the banks re-read every frozen cycle, no refill write finds a free cycle, and the re-read overwrites the read data of the sample ahead.
     - ce is the read stage's valid bit in an advancing cycle, so a sample reads once. The read-data register is on the ungated clock and loads in the cycle after a real read. ``stall_q`` is timed to the ce pins.
     - backpressure, misses
     - the named runs pass on the RTL
   * - DR-3
     - high
     - 32 x 32 frames (16 tiles, all resident) with zero flow: frame N+1 hits the slots loaded for frame N and warps features two frames old, without any error.
     - A 17th tag bit holds the frame parity, toggled at each frame start. Slots of the other parity never hit and are evicted first once unpinned.
     - frames
     - the named runs pass on the RTL
   * - DR-4
     - high
     - The single-port flow queue is busy every cycle at the hit rate. A 150-cycle freeze leaves about 75 beats that never drain, so later hits take about 171 cycles against the 24-cycle limit.
     - Beats are taken only while the queue has no backlog or the pipeline is frozen, and ``tready`` stays low after a freeze until the backlog drains. The lookahead uses the free port cycles. LANES stays within 4 to 8.
     - workload (hit latency figure)
     - the named runs pass on the RTL
   * - DR-5
     - high
     - A1's spare OR in front of the occlusion register costs 26 to 47 ps at SS plus a detour of up to 50 um, against 40 ps of slack. Carrying the flag 11 stages would take 23 spare cells.
     - A0 carries the clamp OR to two stages before the compare register, so A1 needs one spare group (two flops, two muxes, one OR). A0 keeps 100 ps of SS setup slack on that endpoint and places a spare group with a low-threshold OR within 5 um of it.
     - A1 trial ECO (``make eco-trial``, runs/a1_trial_eco.rst) and the compare-slack check (``make check-compare``)
     - trial run on the first-pass routed unit: five spare cells of the group 0.59 um from the register, no cell added or moved, the endpoint at +617.2 ps (A0 +627.0), stall paths 10.8 ps slower. One spare flop lines the flag up with its sample, not two, because ``oof_strobe`` is loaded two cycles before ``result_occluded``; the plan's count of two is open
   * - DR-6
     - high
     - The stall's partition share of 45% is counted from the registers' clock, but its endpoints are clock-gate enables clocked about 56 ps earlier. After uncertainty, setup and derate about 260 ps remain for a path that needs about 330 ps.
     - The split is counted to the ICG clock pins: 35% for the top, 65% for the partition. Stall-driven clock gates are few and near each partition's north edge.
     - flat-timing (stall path)
     - release 1.1 (``make flat-timing`` and ``make a1-flat-timing`` in the target's check step, runs/release_1_1.rst, section The A1 top and the target's verdict): every stall path meets at SS in both modes; the paths to the slices' clock-gate enables by 102.6 to 114.5 ps with a top share of 254.7 to 273.6 ps, to the unit's SRAM enables by 124.5 ps with a top share of 362.3 ps; in A1 by 98.9 ps and 114.3 ps. Earlier, on the top T9 (runs/top_t9.rst), the stall path to the SRAM address pin of ``u_slice3`` bank 0, which missed by 7.0 ps in T8, met after the top's swap round chose its one swap for it
   * - DR-7
     - medium
     - A 1,920-pixel frame with flow past the right edge clamps to x = 1919.0. Its x0+1 neighbor (tile column 240) does not exist but is compared and refilled, and at 2,048 pixels column 256 wraps to 0 in the 8-bit tag field.
     - A neighbor with zero weight is left out of the compare, the pins and the refills. Every needed neighbor then lies inside the frame.
     - borders, golden
     - the named runs pass on the RTL
   * - DR-8
     - medium
     - The unit's share of a refill is 80 narrow words in 10 beats. At one write every two cycles that is 160 cycles, longer than the 138-beat refill, so every miss costs about 1.5 times the planned figure.
     - One write fills a 2x2 quad, a word in each backward-flow bank. The unit's beats are placed under the feature beats and staged one at a time.
     - misses (refill cycles)
     - the named runs pass on the RTL
   * - DR-9
     - medium
     - ``clk`` and ``lite_clk`` have separate trees: the top's ``clk`` registers sit at about 250 ps of insertion, ``lite_clk``'s at 60 to 90 ps, and no skew budget exists, though A1 crosses both ways with spare cells only.
     - The ``lite_clk`` tree is built to the insertion delay of the ``clk`` registers it talks to, within 40 ps at every corner. A0 keeps 60 ps of hold slack at FF on paths between the clocks.
     - clock-skew script, resets
     - release 1.1 (``make clock-skew``, ``make flat-timing`` and their ``a1-`` forms in the target's check step, runs/release_1_1.rst, sections Second layout round and The A1 top and the target's verdict): the top's global-route stage trims the ``lite_clk`` root chain to the extremes of the pairs; the ``lite_clk`` registers' mean insertion is within 8 ps of the ``clk`` registers' at every corner (401.6 against 394.8 ps at SS, 227.3 against 234.4 ps at FF), the worst pair differs by 34.9 ps against 40 (at FF), and the 211 paths between the clocks keep 74.9 ps of hold at FF against 60. In A1 the worst pair differs by 34.9 ps and the 212 crossing paths keep 75.7 ps. An earlier A1 round had 16.8 ps there, from the ``lite_clk`` STATUS write strobe to the sticky bit's flop (runs/a1_eco.rst)
   * - DR-10
     - high
     - One parity bit cannot tell frame N from frame N+2. Frame N fills all 16 slots, frame N+1 with flow of -8 pixels uses only 12 tiles and never evicts the other four, and the last tile row of frame N+2 hits those four with matching parity.
     - At each frame start every slot carrying the new parity is freed (a running fill ends in a free slot), and the lookahead stops at the frame boundary.
     - frames
     - the named runs pass on the RTL
   * - DR-11
     - high
     - Samples waiting for the slices' delayed read keep their slots pinned. With a longer delay five or more samples sit between the compare and the last read and can pin all 16 slots, so a missing sample finds no victim and the freeze never ends.
     - The slice bundle delay is exactly four stages, so the window from the compare to the last read holds at most four samples and 16 pinned slots. The delay must not grow.
     - misses, random
     - the named runs pass on the RTL
   * - DR-12
     - high
     - The lookahead asks for a tile that is absent. Before its allocation, a demand miss allocates the same tile, and the prefetch then allocates it again: two slots carry one tag.
     - The picked tile is compared again with every tag in the cycle it is allocated, the slot allocated in the cycle before included, and an existing slot is used.
     - misses, random
     - the named runs pass on the RTL
   * - DR-13
     - high
     - ``rst_n`` alone in mid-refill: the block forgets its outstanding reads, but the NoC still returns them, and after the reset their beats are written into the tiles requested anew.
     - The NoC's refill port is reset with ``rst_n`` and drops every outstanding read. The minimum ``rst_n`` length of 16 cycles covers that reset.
     - resets
     - the named runs pass on the RTL
   * - DR-14
     - high
     - A freeze between the two lane passes of a slice (eight lanes): the next sample's read reloads the ungated read-data register, and the second pass computes channels 8 to 15 from the wrong pixel. With four lanes the same happens to the three later passes.
     - The first pass copies the channels of the later passes (8 to 15 at eight lanes, 4 to 15 at four) into a holding register on the pipeline's gated clock, and the later passes read them from there.
     - backpressure
     - the named runs pass on the RTL

   * - DR-15
     - high
     - With the reserve in CTRL[6:4], the usual enable, a write of 0x1 to CTRL, sets the reserve to 0 and silently lets prefetch fill the refill queue.
     - The reserve moves to a register of its own, PREFETCH at 0x38 ([2:0] RESERVE, reset value 4, ``lite_clk`` domain, staged at the first beat), and CTRL keeps ENABLE alone.
     - refill_queue, registers, resets
     - the named runs pass on the RTL; they fail on a local copy whose PREFETCH resets to 0
   * - DR-16
     - medium
     - The specification's example of a full queue, a miss on a tile that the lookahead has not reached, cannot happen: the prefetches then belong to earlier samples, which leave S6 only with their fills ended.
     - The specification states that every queued tile is needed by a sample that has not yet left S6, and the two real routes: the lookahead passed the sample and dropped its tile, or the tile was evicted before use, and in both the lookahead took the freed entries for later samples.
     - refill_queue
     - the named run passes on the RTL; the invariant itself is argued, and checked only by a local monitor
   * - DR-17
     - medium
     - The models section and the pipeline model cover neither the reset-value claim nor a queue full of prefetches with a demand miss waiting.
     - The pipeline model runs at a reserve of 0 on two entries, and on four entries at reserves of 2 (the reset value's rule at that size, as an invariant) and 0, with covers of a queue full of prefetches in front of a waiting miss. The models section says what is covered and what is not.
     - ``make model``
     - no error, every cover reached (specification, section Models)
   * - DR-18
     - medium
     - In A0 the full-queue wait shows at no port: STATUS[2] reads 0, the order of a sample's ARs is not defined, and the lookahead's choices are not specified, so a testbench cannot tell a right wait from a wrong one.
     - The interface says that the order of a sample's refills and the lookahead's choices are free, and that A0 checks the wait only by a white-box cover on ``demand_miss_waiting``.
     - misses, refill_queue (a sample's tiles in any order, none missing, extra or repeated)
     - the named runs pass on the RTL
   * - DR-19
     - medium
     - The A1 trigger and the use of a freed entry were loose: whether an entry freed in cycle t serves an attempt in t, and whether a prefetch of the sample's own tile taking the last entry counts as a full-queue miss.
     - A full-queue miss is a needed tile still absent at the allocation's second compare with all eight entries taken. An entry serves attempts from the cycle in which its slot turns valid (t+1), as in the RTL. The meeting case names a prefetch of another tile.
     - refill_queue
     - the run passes on the RTL; the cycle in which a freed entry first serves an attempt shows at no port and was checked against the RTL only
   * - DR-20
     - low
     - The reset-value claim was argued within one frame, and the discarded state's reachability was not stated.
     - The refill queue is empty at every frame start, abandoned frames included, so the claim holds frame after frame whatever the reserve before. The discarded state is not reached in the design and is kept for the models and as a safeguard.
     - refill_queue (reserve 0, then 4 in the next frame)
     - the run passes on the RTL; it fails on a local copy that uses the live PREFETCH instead of the frame's copy
   * - DR-21
     - low
     - The pick order did not say that nothing is picked while the only waiting demand tile is being allocated, the rule that the RTL and the model follow.
     - The allocation section states it, with the reason.
     - ``make model``
     - documented; the model's assertion holds
   * - DR-22
     - low
     - The freeze of a four-tile miss behind queued prefetches was not bounded, and the flow queue section gives about 600 cycles.
     - The bound is (12 - R) x 142 + L + 13 cycles from the compare at a reserve R, 1,149 + L at the reset value, with the memory assumptions stated.
     - refill_queue (watchdog on the longest freeze)
     - passes: 1,224 cycles at a reserve of 0 against a bound of 1,768 (L = 51); a freeze while the pipeline fills is not timed
   * - DR-23
     - high
     - Tiles T and T+1 back to back: T+1's first backward-flow beat enters the unit's staging buffer as T completes, and ``refill_ready`` is low in the cycle in which T's slot should turn valid.
     - The RTL holds the completion until ``refill_ready`` is high, so it is not lost. The specification says so and gives the true bound: valid at A+7 at the latest, refill at most L + 149 cycles, and a discarded slot freed in that same cycle. The refill model covers the case and checks that every completion reaches valid.
     - misses (two tiles back to back, a prefetched pair during hits), ``make model``
     - the run passes on the RTL and fails on a local copy whose slot turns valid 4 cycles late; REFILL_COUNT is read about 10 cycles apart, so a fill a few cycles late can escape one check
   * - DR-24
     - medium
     - The stall's effect on refill writes was not stated: which clock gates the refill path uses, and whether the bank ce, write enable and address select are stall endpoints.
     - The refill path's gates are enabled only by the strobe and its one-cycle delay. A write goes in any cycle without a read, and the bank ce, write enable and address select are stall endpoints within the partition's budget.
     - backpressure (tready falls 1, 2 and 3 cycles after a feature strobe)
     - the run passes on the RTL and fails on a local copy whose slice read ignores the stall
   * - DR-25
     - high
     - The spacing rule as worded allows a pipeline read in t+1 after a read in t that has not yet loaded S4, which would bring two samples to S12 a cycle apart and let a refill write land after its slot turned valid.
     - The RTL never reads in the cycle after a read, so samples are at least four advancing cycles apart. The specification states the rule exactly and cites it as the write buffer's invariant.
     - misses (backlog drain after a one-tile freeze)
     - the run passes on the RTL and fails on a local copy whose flow queue lets 8 beats wait
   * - DR-26
     - low
     - The two documents gave the refill latency with different end points, as "about" in one.
     - Both give it from the first AR to the slot turning valid (counted in REFILL_COUNT), as an upper bound.
     - misses (one miss, first AR to the REFILL_COUNT increment)
     - passes, with L taken per tile from its own first AR to that burst's first beat, as the specification now defines it
   * - DR-27
     - low
     - The even pixel's path from the beat register at the west end, about 230 um along the spine and through a split's multiplexer into slice 3, had no budget row, and "every partition input comes from a register of the top" no longer held literally.
     - A budget row gives it 566 ps in the top and 377 ps in the slice, as the slice's SDC already does, and the hold text names the multiplexer.
     - flat timing
     - not run: the top has not been laid out with the splits
   * - DR-28
     - low
     - The top's cell figure and the scan capacity came from a synthesis without the splits.
     - Both are updated from a synthesis with the splits.
     - synthesis and floorplan check
     - top 19,704 cells and 6,335 flops (6,059 on clk, 276 on lite_clk), slice 2,037, unit 2,090, so the top's clk chains average 404 flops against 500; the top's chains were not stitched (no top placement) (specification, section Modes and scan)
   * - DR-29
     - low
     - The models section did not give the refill model's beat spacing or its slice count.
     - It states both: two slices, a slice's strobes at least three cycles apart, and a partition's reads never in two consecutive cycles.
     - ``make model``
     - documented

The Murphi models of the refill messages and of the hit/miss pipeline also cover DR-1, DR-2, DR-3 and DR-10 to
DR-13. They pass, and with each fix taken out they find its failure (the specification, section Models).
