Chivilcoy-FWU design review
===========================

The plan was reviewed against the requirements alone, by working concrete cases through it. Each finding below
has its failing case, and the specification (Chivilcoy-FWU specification) carries the fix. DR-1 to DR-9 come
from the first reading, DR-10 to DR-14 from a second reading of the tile cache and the resets. No requirement
was eased. The tests are the testbench's runs (workload, misses, backpressure, borders, frames, axi_errors,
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
     - first flat run, top placed only and parasitics estimated: the stall path meets in every partition (62 to 172 ps), but the ICG clock pins lead by about 135 ps and the top's share is over 274 ps for three partitions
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
     - open: the top has no clock tree, so the skew script fails; clk to lite_clk hold is 34.7 ps against 60 ps on ideal top clocks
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

The Murphi models of the refill messages and of the hit/miss pipeline also cover DR-1, DR-2, DR-3 and DR-10 to
DR-13. They pass, and with each fix taken out they find its failure (the specification, section Models).
