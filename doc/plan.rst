Chivilcoy-FWU specification
===========================

Chivilcoy-FWU warps the previous frame's 64-channel INT8 feature map along per-pixel forward flow and masks the
pixels that a forward-backward check finds occluded, before temporal fusion in our video perception NPU. The NPU
carries two instances, one per camera group. For each pixel of the current frame we take its flow f, sample the
previous features bilinearly at the pixel position plus f, sample the previous frame's backward flow b at the
same place, and flag the pixel occluded when \|f+b\|^2 exceeds a programmable fraction of \|f\|^2+\|b\|^2 plus an
offset. The block is built in ASAP7 and closed at 943 ps (1.06 GHz) at SS (0.63 V, 100 C) with 5% OCV, and for
hold also at FF. On hits it takes one pixel every 16/LANES cycles, four with the four interpolation lanes per
slice chosen after trial synthesis, and a pixel leaves at most 24 cycles after its flow beat was taken.

For example, a pixel at (100, 37) with flow (+3.25, -1.5) samples the previous frame at (103.25, 35.5). Its four
neighbors lie in tiles (12,4) and (13,4), which must be in the tile cache. If both are, the pixel costs four
cycles of the pipeline. If one is not, the pipeline freezes for about 150 cycles while the tile is fetched.

Everything seen at the ports and registers, including the exact arithmetic and the memory layout, is in the
interface specification (Chivilcoy-FWU interface specification). This page covers how the block is built.

Levels
------

================= ====== ============================================ ===================== ========= =======
Level             Placed Contents                                     SRAMs                 Estimate  Ceiling
================= ====== ============================================ ===================== ========= =======
fwu_top           once   flow front end, tile-cache controller,       1 x 256x32            10,000    20,000
                         output, AXI4-Lite registers                  (flow queue)
fwu_warp_slice    4x     16 channels: four bank SRAMs, rotation,      4 x 256x128           22,000    44,000
                         LANES = 4 interpolation lanes
fwu_consistency   once   backward-flow and confidence sampling,       5 x 256x32            20,000    40,000
                         occlusion compare
================= ====== ============================================ ===================== ========= =======

That is 118,000 cells and 22 macros. Synthesis with the 128-bit slice port maps the top to 19,704 cells, the
four splits included, near its ceiling, and the slice and unit to 18,613 and 22,758 (``make synth-all``). The macros are the kit's fakeram_256x128 (16.72 x 84 um) and
fakeram7_256x32 (8.36 x 42 um), behind ``fwu_sram_256x128`` and ``fwu_sram_256x32``. Clock gates sit behind
``fwu_clock_gate``. The two partitions are hardened once each and the slice is placed four times, so neither
takes a parameter override. ``LANES`` was planned at 8 and set to 4 after the trial synthesis, which mapped a
slice to 18,972 cells at four lanes against 32,690 at eight, nearest the 22,000 estimate. A pixel then takes
16/LANES = 4 cycles on hits. LANES stays within 4 to 8, because every pixel costs one write and one read of the
single-port flow queue.

Pipeline
--------

Every register from S4 to the output register advances in lockstep while ``stall_q`` is 0 and holds while it is
1. A stage register Sk is loaded at the end of advancing cycle k.

===== ================= ==========================================================================
Cycle Where             What
===== ================= ==========================================================================
1     top front end     beat taken into S1
2     top               flow queue write
3     top               flow queue read
4     top               sample position and clamp, S4
5     top               tiles of the needed neighbors, bank addresses, weights, S5
6     tile cache        compare S5 with all 16 slots, hit or miss into ``stall_q``, slot fields to S6
7     top               broadcast register S7 drives the consistency unit
8     consistency unit  input register S8
9     consistency unit  SRAM read (ce = S8 valid and not ``stall``)
10    consistency unit  read-data register (ungated clock)
11-19 consistency unit  interpolate b, squares, alpha product, compare; result register at the end of 19
7-11  top               slice bundle delay; S11 drives the slices
12    slice             input register S12
13    slice             SRAM read (ce = S12 valid and not ``stall``)
14    slice             read-data register (ungated clock)
15-19 slice             lanes, four passes of 4 channels; result register at the end of 19
20    top               receive register (all five partitions)
21    top               mask occluded pixels
22    top               output register, then the output FIFO
===== ================= ==========================================================================

The FIFO head drives ``m_axis_warp`` one cycle after the output register, so a hit leaves 23 cycles after its
beat was taken, one under the specification's 24. The consistency unit is the longest branch, 11 cycles from its
input register to its result register, against 7 in a slice. We delay the slices' 87-bit sample bundle by four
stages rather than their 512 bits of results, which costs 348 flops instead of 2,048.

Samples are at least 16/LANES stages apart everywhere, four at LANES = 4, because the lanes take one pass of
LANES channels per cycle. The front end issues a pipeline read of the flow queue only in an advancing cycle,
never in the cycle after a read (whose data is then loading S4, or which a freeze has dropped and which is
repeated), and only while S4 and S5 are empty. A sample thus enters S4 at least four advancing cycles after
the one before it, and every later stage sees samples at least four cycles apart, the partitions' read stages
included. For example, a sample read in cycle t loads S4 at the end of t+1 and leaves S5 at the end of t+3, so
the next read comes in t+4 at the earliest. At the planned eight lanes the rule drops the wait for S4 and S5,
and samples are two apart, the closest the single-port flow queue allows, since it spends one port cycle on
the write and one on the read of each pixel.

An SRAM is read once per sample: its ce is the read stage's valid bit in an advancing cycle. The read-data
register runs on the ungated clock and loads in the cycle after a real read, whatever the stall. Every frozen
cycle is therefore free for refill writes, and a frozen sample never re-reads. In a slice, the first lane pass
takes channels 0 to 3 from the read-data register and, in the same advancing cycle, copies channels 4 to 15 into
a holding register on the pipeline's gated clock. The later passes read the holding register, and S14 keeps the
weights through them. Without it, a freeze between the passes lets the next sample's read overwrite the channels
of the later passes.

Flow queue
~~~~~~~~~~

The flow queue is one 256x32 macro with a single port, so each cycle serves one access, in this priority: the
pipeline read (a sample into S4), the input write (a taken beat), then the lookahead read. At the hit rate a
pixel takes two of its four port cycles. A beat is taken only while the queue is empty or the pipeline is
frozen, and after a freeze ``tready`` stays low until the backlog has drained. A waiting entry would delay a new
beat's read by the sample spacing and push a hit past 24 cycles. (At eight lanes one waiting entry is allowed,
since the spacing is two.) In steady state a hit always sees the three-cycle queue path, and the lookahead gets
the two free port cycles of every pixel.

The 256 entries are sized for the lookahead and for one miss. A one-tile freeze lasts about 150 cycles, so at
one beat a cycle it builds a backlog of about 150 beats, which fits. A corner sample with four missing tiles
freezes for about 600 cycles when nothing is queued ahead of it, and longer behind queued prefetches (section
Refill queue gives the bound). It fills the queue, and ``tready`` then falls until the backlog drains. The
lookahead can look up to 256 beats ahead, four output tiles, which with about two new input tiles per output
tile is twice the four tiles that prefetch may hold in the refill queue at the reset value of its reserve
(section Refill queue).

Output FIFO
~~~~~~~~~~~

The output FIFO has two entries, and its almost-full flag is the second entry being taken. ``stall_q`` follows the
flag one cycle later. The output register pushes at most once every four cycles, since samples are four stages
apart, so no push can arrive between the flag and the freeze. With ``tready`` high the head drains every cycle and
the second entry is never used, so an unblocked stream never stalls.

Tile cache
----------

The cache has 16 slots, fully associative with true LRU. A slot holds one 8x8 tile of all three maps: 16 pixels
of 16 channels in each of the four bank SRAMs of every slice, the backward flow in the consistency unit's four
banks and the confidence in its fifth macro. Bank b of a slice holds the pixels with {y[0], x[0]} = b, so one
read of each bank at its own address returns a 2x2 neighborhood, and the rotation stage puts the four words in
neighbor order. The backward-flow banks are split the same way. The confidence macro holds four pixels a word.

Slots and tags
~~~~~~~~~~~~~~

A slot is free, filling, valid, or discarded (a fill cancelled at a frame start, still running). A tag is 17
bits: the frame parity, ``tile_y`` and ``tile_x``. A tile is *present* when a filling or valid slot carries its
tag with the current parity. It *hits* only when that slot is valid. Discarded slots match nothing.

The compare in cycle 6 checks the needed neighbors of S5 (up to four tiles) against all 16 slots. A neighbor
with zero weight is left out of the compare, the pins and the refills, and its bank reads whatever its address
selects. This covers samples clamped to the last column or row, so every needed neighbor lies inside the frame.

LRU and victims
~~~~~~~~~~~~~~~

A slot becomes the most recently used when it is allocated and when a sample leaves the compare stage using it.
A freed slot becomes the least recently used. A victim is the least recently used slot that is neither pinned
nor filling nor discarded. Free slots come first, then valid slots of the other parity, then valid slots of the
current parity. The plain LRU order already gives this order, because slots are touched only with the current
parity.

Pins
~~~~

A slot is pinned from the compare that uses it until the sample leaves S12, the slices' input register whose
read is the last. The window from the compare (S5) to S12 spans eight stages. With samples two stages apart
(eight lanes) at most four samples lie in it, each pinning at most four slots: 16 slots, exactly the cache. At
four lanes the samples are four apart, so at most two lie in the window and pin eight slots. A sample that
misses can therefore always find its slots once the running fills end. The slice bundle delay must not grow: two
more stages would let five samples pin 20 slots, and the pipeline model with its window lengthened the same way
reaches a freeze that can never end.

For timing, the victim choice sees only registered pins: the compare matches of the previous cycle and the slot
fields of S6 to S12. A sample that has just entered S5 is not in them yet, so nothing is allocated in a cycle in
which S5 holds a sample that arrived in that cycle.

Allocation
~~~~~~~~~~

A sample that misses moves on to S6 (``stall_q`` rises one cycle after the compare), carrying a slot field and an
allocated bit for each neighbor. During the freeze the controller allocates one missing tile a cycle in two
steps. It picks a tile in one cycle, oldest first: a neighbor of S6 without a slot, then an absent neighbor of a
sample held in S5 (during an output back-pressure freeze), then the lookahead request, never the tile being
allocated in that cycle. A held S5 is picked only while no neighbor of S6 lacks a slot, and the lookahead only
while no neighbor of S6 lacks a slot and no neighbor of a held S5 is absent. A tile in its allocation cycle
still counts as lacking its slot, so nothing is picked in a cycle in which the only waiting demand tile is
being allocated. A lookahead pick there would take the next free entry if that tile finds the queue full. In
the next cycle the controller compares the picked tile again with every tag, including the slot allocated in
the cycle before. If the tile is present it takes that slot. Otherwise it takes the victim, pushes
the tile into the refill queue and marks the slot filling. Two neighbors in one tile, or a demand miss and a
prefetch of one tile, thus end up in one slot.

The freeze ends when the sample at the compare stage hits, every sample from S6 to S12 has all its slots valid
and the output FIFO is not almost full. ``stall_q`` falls one cycle after that. The compare stage keeps
evaluating during a freeze.

Refill queue
~~~~~~~~~~~~

The refill queue holds eight tiles in allocation order, each from its allocation until its slot turns valid
(or free). A demand miss may take any free entry. Prefetch may allocate only while more than
``PREFETCH.RESERVE`` entries are free (0 to 7, reset value 4), and drops its request when it cannot. At 7,
prefetch allocates only into an empty queue. The reserve is staged with the rest of the frame's configuration
(section Frame start), so a whole frame runs with one value. An entry ends in the cycle in which its slot turns
valid or free. An allocation in that cycle or later can use it, and one in the completion cycle before still
finds it taken.

Every queued tile is needed by a sample that has not yet left S6. A demand tile belongs to the sample in S6 or
in a held S5, which leaves S6 only with all its slots valid. A prefetch takes an absent tile of a sample that
the lookahead has read. If that sample has not been compared yet, it will find the tile present and wait for
it in S6. From its compare until it leaves S12 its tiles are present and pinned, so a prefetch of them then
allocates nothing. A lookahead request can trail its own sample, because the pipeline read has priority at the
flow queue, but only by the requests in flight between the queue and the cache (at most three), which settle
within a few cycles unless a demand miss holds them, and then the pipeline is frozen too. The rule therefore
rests on a request settling before its sample leaves S12, eight advancing cycles after the compare. In the
testbench's runs the latest prefetch came with its sample in S6 (run record Review of the refill changes). The models do not check the rule,
because their lookahead offers any tile at any time.

The queue is empty at every frame start. The frame start waits until the flow queue and the pipeline are empty,
so no sample is left before S6, and by the rule no tile is queued. An abandoned frame (``tuser`` = 1 in
mid-frame) is no exception. Its beats already taken go through the pipeline like a whole frame, and the
lookahead never reads the new frame's first beat, which waits in S1. In the design a fill is therefore never
running at a frame start, and the discarded state of a slot (section Slots and tags) is not reached, nor do the
testbench's runs reach it. We keep it, because the rule above rests on the settling of lookahead requests and
not on a check, and because the pipeline model, whose lookahead is free, does reach it.

At the reset value prefetch holds at most four entries, because it allocates only while at most three are
taken. At most one sample at a time has demand misses (S6, or a held S5, never both because samples are at
least two stages apart), and its entries end before it moves on. When it tries its last absent tile it holds at
most three entries, so at most seven are taken and a demand miss never finds the queue full. Since the queue is
empty at every frame start, this holds frame after frame and whatever the reserve of the frame before. The A1
status bit then reads 0. Any reserve of 4 or more gives the same, and below 4 prefetch can take entries that a
later demand miss needs.

Running ahead alone, the lookahead cannot fill the queue in front of a miss. While it has not reached a sample s,
its prefetches are for samples before s, and those leave S6 only with their fills ended. The queue fills in
front of s in two ways. Either the lookahead passed s and dropped s's tile, because the queue had no more than
the reserve free or no victim, or it fetched s's tile and the tile was evicted before s used it. In both cases
the lookahead then took the freed entries for samples after s. For example, with a reserve of 0 and eight
prefetches queued, the request for s finds the queue full and is dropped. As the fills end, the requests of
the samples after s take every freed entry, and s then misses with all eight taken.

A demand miss finds the queue full when a needed tile is still absent at its allocation's second compare and
all eight entries are taken. It waits, and the pipeline stays frozen. The controller picks the tile again every
second cycle (every cycle, in turn, when two or more tiles of the sample wait), and the first attempt from the
cycle in which a fill ends takes the freed entry. While a demand miss is pending, in S6 or in a held S5, the
lookahead request is not picked (section Allocation), so prefetch allocates nothing and demand cannot starve.
The request is kept, not dropped, and once the sample's tiles are all allocated it is picked again and the
reserve decides. A prefetch picked in the cycle in which the missing sample is first compared, before the miss
is known, is still allocated in the next cycle, ahead of the demand miss. With a reserve of 0 it may take the
last free entry, and the demand miss then waits for the next one. An entry that frees while a demand miss waits
always goes to demand.

The longest freeze follows from the queue order. At a reserve R up to 8 - R prefetches can be queued when a
sample misses four tiles, and its tiles are fetched after them, so 12 - R tiles pass over R before its last
slot turns valid. Take a memory that accepts every AR at once and returns a beat in every cycle with ``rready``
high, with L at most 54 cycles (section Refill). Each tile then takes 142 cycles on R (138 beats and four idle
cycles), the first AR of the queue goes out at most five cycles after the compare, and the last slot turns
valid at most seven cycles after its last strobe. ``stall_q`` falls one cycle later, so the freeze ends at
most (12 - R) x 142 + L + 13 cycles after the compare. That is 1,149 + L cycles at the reset value and
1,717 + L at a reserve of 0, against about 600 for the same miss with the queue empty.

Two registers of the controller carry the condition to A1 (section Spares and the A1 respin). Synthesis keeps
both under these names in the top's netlist. ``demand_miss_waiting`` has no load in A0, so it carries a keep
attribute.

=================== ===========================================================================================
Register            Value
=================== ===========================================================================================
refill_queue_full   1 in every cycle in which all eight entries are taken
demand_miss_waiting 1 from the cycle after a demand miss finds all eight entries taken through the cycle of the
                    next demand allocation
=================== ===========================================================================================

The reserve is a change to A0 after RTL freeze. With the fixed limit of four, the condition that A1's status bit
reports could not occur, so A1's change could not be tested at the ports. The reset value keeps the sizing
above. Software can let prefetch take more of the queue where the refill latency is long, and a value below 4
makes the full-queue wait reachable and testable at the ports in A0. The reserve has a register of its own
(PREFETCH at 0x38, in the ``lite_clk`` domain with the other configuration registers), so that the usual enable,
a write of 0x1 to CTRL, leaves it as it is.

Lookahead and prefetch
~~~~~~~~~~~~~~~~~~~~~~

The lookahead pointer reads the flow queue in the port cycles that the pipeline and the input leave free, which
are the freezes without input and the drains. It computes the tiles of that sample like the front end and
offers them to the cache as one request, allocated like a demand miss but with the prefetch limit. A present
tile is skipped. A tile that finds ``PREFETCH.RESERVE`` or fewer free queue entries, or no victim, in its
allocation cycle is dropped with the rest of the request. While a demand miss is pending the request waits
unpicked and is not dropped. The lookahead never reads past the last beat of the frame that the pipeline is
reading.

Frame start
~~~~~~~~~~~

The first beat of a frame is taken at once, and the configuration (``FRAME_SIZE``, the three bases, ``ALPHA``,
``BETA`` and ``PREFETCH.RESERVE``) is staged in its handshake cycle, because software may program the next
frame as soon as that beat has been taken. The beat then waits in S1, with ``tready`` low, until the queue and
the pipeline (S1 to the output register) are empty. In that cycle (``frame_start``):

- the staged configuration becomes the frame's snapshot and the frame parity toggles;
- every slot whose tag carries the new parity is two frames old. A valid one is freed, and a filling one becomes
  discarded: it matches nothing, cannot be a victim, and turns free when its fill ends;
- the lookahead request is cleared, and nothing is picked or allocated.

One parity bit is enough only because of the second rule. Without it, a 32 x 32 frame N fills all 16 slots,
frame N+1 with flow of -8 pixels uses only 12 tiles, and frame N+2 hits the four slots left from frame N, whose
parity matches again, and warps features two frames old.

Refill
~~~~~~

A tile is 4,096 bytes of features, 256 of backward flow and 64 of confidence, 138 beats of 32 bytes, read as 14
bursts in the order given in the interface specification, section Refill reads. Feature beat k goes to slice
k[1:0], so each slice receives a beat at most every fourth cycle. A beat holds 16 channels of two pixels, and a
slice takes it as two 128-bit bank words in consecutive cycles, even pixel first. The top's beat register drives
the even pixel in the strobe cycle. A register of the slice's own in the spine above it keeps the odd pixel and
drives it in the next cycle, because the beat register may take the next slice's beat at the same edge.

The slice collects both words in its beat buffer and writes them into two banks in one cycle. A read has
priority, and the beat waits for a cycle without a read. The buffer relies on the sample spacing of section
Pipeline: samples are at least four advancing cycles apart, so a slice reads its banks at most once every four
cycles, and never in two consecutive cycles at either lane count. The beat therefore lands two or three cycles
after its strobe, before the slice's next strobe. For a beat strobed to a slice in cycle A:

===== ================================================= ==================================================
Cycle Top                                               Slice
===== ================================================= ==================================================
A     strobe, slot, pair, even pixel from the beat      even pixel, slot and pair into the beat buffer
      register; the odd pixel into the slice's register
A+1   odd pixel from the slice's register               odd pixel into the beat buffer
A+2                                                     bank write, unless a sample read takes the banks
A+3   tile completion, if this was its last beat        bank write after a read in A+2
A+4   the slot is valid; the slice's next strobe at the even pixel into the emptied buffer
      earliest
===== ================================================= ==================================================

The refill path's clock gates are enabled by the strobe alone (the even pixel, slot and pair in the slice, the
odd pixel in the split) and by its one-cycle delay (the odd pixel in the slice), never by ``stall``, so a beat
is taken whatever the pipeline does. A buffered beat is written in any cycle without a sample read, frozen or
not. The read is the read stage's valid bit in an advancing cycle, so ``stall_q`` reaches the bank ce, write
enable and address select through it, and these are endpoints of the stall path within the partition's budget
(section Timing budgets).

The slice's data port was 256 bits until the slice's detailed route failed where its 497 north pins enter the
logic column (run record First full pass: the top routed, the slice's route capped, section Detailed routes with
a pass cap). Halving it leaves 369 pins and costs one cycle of every refill.

The consistency unit takes ten beats per tile through a one-beat staging buffer: a backward-flow beat is two
writes (one 2x2 quad into all four banks each), a confidence beat eight writes into the fifth macro. Its
``refill_ready`` is a register, high when the staging buffer is empty. The top keeps one unit beat in its own
register, and ``rready`` is a register that drops when the next beat is a unit beat and that register is full.
Each B burst costs one idle cycle on R for that reason, and no other unit beat stalls R: the unit's bursts are
placed under the feature bursts, and a confidence beat's eight writes (16 cycles at most with a read every other
cycle) end before the next confidence beat, which follows 16 feature beats later and waits in the top's register
if needed.

A slot turns valid four cycles after the slices' strobe of its last feature beat, once the unit's
``refill_ready`` is high. Every unit beat of a tile comes before its last feature burst, so by then the unit has
written them all. The refill port completes the tile in cycle A+3 of the table above, the cycle of the latest
slice write, so the rule has no cycle of margin. With one cycle less the refill model finds a slice write
landing in a valid slot.

A completion that finds ``refill_ready`` low is held, not lost, and goes ahead in the first cycle with
``refill_ready`` high. This happens when the next tile's first backward-flow beat follows at once. That beat
reaches the unit's staging buffer at the end of A+1 or A+2, and its two writes, one of them behind a sample
read, keep ``refill_ready`` low up to A+5. The slot then turns valid in A+7 at the latest, three cycles late. A
slot discarded at a frame start turns free in the cycle in which it would have turned valid, and its queue
entry ends in that cycle too.

The refill time runs from the tile's first AR to its slot turning valid, the cycle in which ``REFILL_COUNT``
counts it. It is at most L + 146 cycles, L being the time from the tile's first AR to that burst's first beat,
which includes any beats of earlier tiles still ahead of it on R: 138 beats, four idle cycles, the strobe
register and the four cycles of the valid rule. When the next tile's first backward-flow
beat holds the completion, it is at most L + 149. These figures take a memory that accepts every AR at once and
returns a beat in every cycle with ``rready`` high. The requirement's 150 cycles corresponds to L of about 4.
Eight outstanding bursts keep R busy as long as L is at most about 54 cycles. A burst's AR goes out when the
burst eight before it ends, and the seven bursts in between carry at least 54 beats (B2 to C1, when F5 waits for
F1).

Models
~~~~~~

The refill messages and the hit/miss pipeline were model checked in Murphi before the RTL, with ``make model``
(rumur, two threads). Both models are cycle by cycle and at reduced size. A message that a state does not
expect is an error, and both check ownership (never two slots with one tag, a pinned slot never evicted), data
(a read sees a valid slot holding its own tile of its own frame, and a slot turns valid only with all its writes
landed), order (bursts and beats in request order, fills in queue order) and progress (from every state the
freeze can end, the frame can start and the refill queue can drain).

======================= =================================================== ========== ======= ===========
Model                   Size                                                States     Time    Result
======================= =================================================== ========== ======= ===========
refill_messages         2 slots, 2-entry queue, 2 bursts in flight,         43,723     3 s     no error
                        2 slices, a tile of 4 bursts and 7 beats
hit_miss_pipeline       4 slots, 5 tiles, 2 tiles per sample, 4-stage       2,905,500  256 s   no error
                        window, 2-entry refill queue, prefetch reserve 0
hit_miss_pipeline       the same with 4 tiles, a 4-entry refill queue and   1,442,918  115 s   no error
(queue4)                prefetch reserve 2
======================= =================================================== ========== ======= ===========

The figures are from one run of ``make model`` on two threads, 388 s in all, each model under the limit of five
minutes.

The refill model has two slices and carries each slice beat through the strobe, the odd-pixel cycle and the
beat buffer, as the slice does. A tile's feature beats alternate between the two slices, so a slice's strobes
come at least three cycles apart, closer than the four of the design. A partition may read in any cycle but
never in two consecutive ones, which covers the read spacing of both lane counts. The model checks that a
strobe never overwrites the even pixel of a write still waiting behind a read, that a completion is never
restarted while one is pending, and that every completion reaches a valid or freed slot, also when the next
tile's backward-flow beat holds ``refill_ready`` low in the completion cycle.

The pipeline model lets samples come as close as two stages, so it covers both four and eight lanes. It asserts
that no prefetch is allocated while a demand miss waits, and its progress check on the freeze shows that a
waiting demand miss always gets an entry. It runs at two sizes. With two entries and a reserve of 0, prefetch
can fill the queue, and a demand miss waits behind a queue full of prefetches. With four entries and a reserve
of 2, which leaves room for a whole sample of two tiles as the reset value does for four tiles at full size,
an invariant checks that no demand miss ever finds the queue full. The covers of a waiting miss hold at once
in that run. Every cover point was reached: a refill write waiting behind a read, a unit beat waiting for the
staging buffer, bursts of two tiles in flight, a fill cancelled at a frame start still running, a completion
waiting for the next tile's unit beat, a sample waiting on a filling slot, the queue filled by prefetch, a
demand miss waiting on a full refill queue and on one full of prefetches, an entry freeing while it waits, and
a lookahead request pending while it waits. Four entries at a reserve of 0, or with five tiles, run past five
minutes, so the full-queue wait is checked on two entries only.

Each rule below was decided with the models. With the rule taken out the model finds the failure named.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Decision
     - Failure found without it
   * - Slots of the new parity are freed at a frame start.
     - A tile prefetched two frames earlier hits with the same parity and is read (read of a tile filled for an earlier frame).
   * - A fill cancelled at a frame start keeps its slot (discarded) until it ends.
     - The slot is allocated again while its old fill is queued, so one slot is queued twice and the old fill marks the new tile valid.
   * - The picked tile is compared again when it is allocated.
     - Two neighbors in one tile, or a prefetch after a demand miss of the same tile, fill two slots with one tag.
   * - No allocation in a cycle in which S5 holds a sample that arrived in that cycle.
     - A prefetch takes the least recently used slot that the arriving sample hits, and the sample moves on with a slot being refilled with another tile.
   * - While a demand miss is pending in S6, neither a held S5 nor the lookahead is picked, also in the cycle in which that miss is being allocated.
     - A lookahead request picked beside a demand miss that finds the queue full takes the entry that frees next (prefetch allocated while a demand miss waits).
   * - The compare matches of a held S5 stay pinned.
     - When a back-pressure freeze ends, a prefetch takes the slot of the held sample's resident tile.
   * - Pins last to S12 and the window stays at eight stages.
     - With a longer window the samples in it pin every slot and the freeze never ends.
   * - The NoC's refill port is reset with ``rst_n``.
     - After a reset an old read's beats arrive with no read outstanding, or land in a new tile.
   * - The slot turns valid no earlier than four cycles after the last feature strobe, and only with ``refill_ready`` high.
     - A slice write lands in a slot that is already valid, or the slot turns valid with unit writes missing.
   * - ``rready`` drops when the top's unit register is full and the next beat is a unit beat.
     - The unit register overflows.

The models leave out:

- the real sizes (16 slots, 8 queue entries, 8 bursts in flight, 14 bursts and 138 beats per tile), scaled down
  to the smallest size at which requests still collide;
- burst lengths, addresses and data values (a beat carries the identity of its fill instead), and ``rresp``,
  which changes no message;
- the lookahead's source, taken as any tile of the running frame at any time, and the tile coordinates, taken
  as five symmetric tiles with any pair per sample;
- the time a fill takes, which in the pipeline model may end in any cycle;
- the second compare of an allocation, taken against the slot table itself rather than the pick cycle's match
  corrected by the last allocation;
- the lane passes and the slices' holding register;
- ``PREFETCH.RESERVE`` as a register and its change at a frame start, taken as fixed for a run (0 on two
  entries, 2 on four), and the reserve values in between;
- the lookahead request as the RTL holds it (up to four tiles, each picked in turn and dropped with the rest),
  taken as one tile that is allocated, found present or dropped;
- the rule that every queued tile is needed by a sample that has not yet left S6 (section Refill queue), which
  a free lookahead breaks, and with it the empty queue at a frame start;
- the freeze bound and the refill time, since fills take any time;
- the reset pipeline, taken as one atomic reset of the top, the partitions and the NoC port, and AXI4-Lite.

Partitions
----------

Both partitions register their ``rst_n`` input once more and take ``stall`` straight from the top's ``stall_q``
register, which drives their clock-gate enables and SRAM read enables within one cycle. Their pins are on their
north edges, facing the spine.

================= ================================================================= ===============================
Group             Signals                                                           Width
================= ================================================================= ===============================
sample bundle     valid, bank addresses {slot, idx} per bank, rotation {y0[0],       87 (slice), 178 (unit)
                  x0[0]}, four 13-bit weights; the unit also gets f, the
                  confidence address and byte, the clamp flag, ALPHA and BETA
results           slice: 128-bit channel data; unit: occluded, confidence            128, 9
refill, slice     strobe, slot, pixel pair, 128-bit data, even pixel in the strobe   138
                  cycle and odd pixel in the next (no back-pressure)
refill, unit      valid, ready, kind, slot, beat, 256-bit data                       266
A0 hook, unit     ``oof_strobe``: the clamp OR of a sample, two stages before the    1
                  compare register
================= ================================================================= ===============================

The partitions' latencies are exact in advancing cycles: 11 from the unit's input register to its result
register, 7 in the slice, so the top's receive register takes all five results at the end of cycle 20.

The four slices share the refill slot and pair, and each has its own strobe. Each slice also has its own refill
data bus, driven by a split of the top's (``u_refill_split0`` to ``u_refill_split3``) that holds the odd pixel and
selects between it and the beat register. A split is placed in the spine above its slice, so only the 256-bit beat
runs along the spine and each slice's 128 data wires drop straight to its pins.

Clocks
------

``clk`` is the core clock (943 ps). ``lite_clk`` (1,886 ps) comes on its own port, divided from the core clock
outside the block, with its rising edges on every other rising edge of ``clk``. The two are synchronous and
have no synchronizers between them. The ``lite_clk`` tree is built to the insertion delay of the ``clk``
registers that it exchanges data with, within 40 ps at every corner, and a project script reports that skew.
Paths between the clocks keep at least 60 ps of hold slack at FF in A0, because the A1 change crosses them with
spare cells only. The top's hold repair at global routing aims 16 ps higher on these paths, because the routed
top of the third pass kept 14.6 ps less in the flat run than its global route had shown (57.5 against 72.1 ps).

The top's trees are built from their ports. Where a tree must reach its registers later, as at the root of the
``clk`` register trees, at the pin end of a partition's branch and at the root of ``lite_clk``, the delay comes
from BUFx4f stages 2 um apart, each driving only the next. Stacked BUFx12f stages had made the top's worst
spot of static drop.

Port registers are placed near their pins, and the port budgets count from the mean clock arrival of all
registers, so a port register must see the clock near that mean (within 5% of the period, 47.2 ps, at
sign-off). The refill port's registers stand at the west edge, at the far end of the trees, behind clock gates
that each clock at most 24 of them. Each of those gates gets delay stages at its clock pin until its registers
sit nearest the mean, which also gives the enable paths from ``m_axi_refill_rvalid`` that much more time. The
output FIFO's two gates, 525 registers each, are cloned the same way, so that their enables from
``m_axis_warp_tready`` meet the clock near the registers. A buffer of the tree whose registers spread over more
than 40 um, or stand more than 40 um from it, gets a copy for each 40 um group of them, because such leaves had
up to 141 ps of clock slew at TT against the 60 ps limit.

Clock gating is explicit. Every pipeline stage and register bank is clocked through ``fwu_clock_gate``
(ICGx1), whose test enable is ``scan_en``. A gate's enable is forced high while its domain's reset is asserted,
so the synchronous reset reaches gated registers.

Resets
------

``rst_n`` and ``lite_rst_n`` are active low and synchronous, each released by the NPU's reset controller on its
own clock. All flops reset synchronously, because the kit's scan flops have no asynchronous reset. The top
registers ``rst_n`` twice (port register and distribution register) and each partition once more, so a
partition sees ``rst_n`` three cycles late. ``lite_rst_n`` is registered twice in the top.

``rst_n`` must stay low for at least 16 ``clk`` cycles. Three of them carry it to the partitions, and one more
clears every stage. The rest covers the NoC's refill port, which is reset from the same ``rst_n`` and must have
dropped every outstanding read before the block can issue a new AR. ``lite_rst_n`` must stay low for at least
4 ``lite_clk`` cycles, twice its two-stage pipeline.

A reset of one domain alone behaves as the interface specification, section Resets, describes. Inside, an
``rst_n`` alone also drops a STATUS clear that is crossing from ``lite_clk`` (the bits are being reset anyway),
and a ``lite_rst_n`` alone leaves the snapshot of the running frame untouched. No port takes a transfer while
the logic behind it is in reset. The flow stream's ``tready`` is therefore gated by the port registers of both
resets, because a first beat is staged with the register block's values.

Modes and scan
--------------

There are two modes, ``func`` and ``shift``. In ``shift`` both clocks run at 10 ns and ``scan_en`` is 1 by case
analysis. Every flop is a scan flop, inserted by the flow. Chains never mix clocks and hold at most 500 flops
each. The RTL of every level declares ``scan_en``, ``scan_in`` and ``scan_out``, and the top connects the
partitions' chains to its own ports.

================= ================================== ================ ================ ==========================
Level             Chains                             Flop capacity    Flops            Top ports
================= ================================== ================ ================ ==========================
fwu_top           15 on ``clk``, 1 on ``lite_clk``   7,500 and 500    6,059 and 276    [14:0], [15]
fwu_warp_slice    6                                  3,000            2,037            [21:16] ... [39:34]
fwu_consistency   5                                  2,500            2,090            [44:40]
================= ================================== ================ ================ ==========================

The flop counts are from the synthesis of each level with the 128-bit slice port and the prefetch register
(``make synth-all``), before the spare groups add two flops each. The top's include the 512 odd-pixel flops
of the four splits, and most of the rest are in its 512-bit output stages. Its clock chains average 404 flops,
so every chain stays within 500 with room for the spares. A 500-flop chain shifts in 5 us.

Floorplan
---------

The outline is a rectangle of about 1.6:1. The partitions stand in one row along the south, and the top's own
logic runs as a spine along the north edge over the whole width. All partition pins are on their north edges, so
the broadcast, the refill data and the results run in the spine and never in the channels. The first estimate
is 355 x 222 um and is redone from the first synthesis.

Utilization is standard-cell area over the core area less the macros. We take 0.13 um^2 per cell on average
(an estimate until the first synthesis).

================================= ================ =================================================================
Region (west to east)             Size             Derivation
================================= ================ =================================================================
slices 0 to 3                     64 x 171 um each two columns of two 256x128 macros (2 x 84 um = 168 um high,
                                                   2 x 16.72 um wide) around a central logic column; 10,944 um^2
                                                   less 5,618 um^2 of macros at 54% gives 2,876 um^2, 22,000 cells
consistency unit                  51 x 126 um      five 256x32 macros in columns of three and two (3 x 42 um =
                                                   126 um); 6,426 um^2 less 1,756 um^2 at 56% gives 2,615 um^2,
                                                   20,000 cells
keep-out, southeast corner        44 x 44 um       a fifth of the die height (222 / 5); unit height plus keep-out
                                                   equals the row height (126 + 44 = 170 of 171)
channels                          5 um (max 12)    four, plain, between the partitions
spine, north                      355 x 49 um      about 1,050 wires cross its middle (refill data to slices and
                                                   unit, slice results, both bundles) against about 1,780 tracks
                                                   on M4 and M6 in 49 um, 59% used
================================= ================ =================================================================

The row is 4 x 64 + 51 + 4 x 5 = 327 um wide, and 1.6:1 on 171 + 49 + 2 um of height gives 355 um. The
remaining 28 um stay at the two ends of the row as margin for the slices to grow after synthesis.

The outline as built follows from the synthesized partitions and from the wires that run along the spine. The
slices are 61.8 x 169.3 um and the unit 60.4 x 127.2 um. The flow queue (8.36 x 42 um) stands upright at the
west end of the partition row, mirrored so that its pins face slice 0 across a 5 um channel, with its top 1 um
under the spine. Turned by 90 degrees its M4 pins give the router no access point, and upright in the spine it
had made the spine 43 um high and the die 1.49:1. With margins and channels of 5 um the row is
5 + 8.36 + 5 + 4 x (61.8 + 5) + 60.4 + 5 = 351.1 um wide.

The spine's height is set by its east edge and by the wires that run along it. The output stream's 525 pins
alternate between M4 and M6, two tracks apart, and the M6 pins step over the supply straps, so they take 37.2 um
of the east edge above the unit. Between slices 1 and 2 these buses cross the spine:

================================================ =======
Wires across the spine between slices 1 and 2     Count
================================================ =======
refill beat to the splits of slices 2 and 3       256
refill bus of the consistency unit                266
results of slices 0 and 1                         256
sample bundles of the slices and of the unit      265
control, strobes, scan chains and the rest        about 160
================================================ =======

The top after its tree has about 1,200 nets across that cut and 1,250 at its busiest, over slice 1. The horizontal
layers give 26 tracks a micron on M2, 20.8 on M4 and 14.6 on M6 between its straps, and the router keeps a
fifth of them back, so a micron of height carries about 49 wires. The outline of the third pass routed cleanly
with 1,450 nets over 52 um at its busiest cut, 57% of those tracks. At 60% the 1,250 wires need
1,250 / (0.6 x 49) = 43 um above the partition row, which is 5 um of clear space over the row and 38 um of
rows. The spine's rows are made 39 um high, which also holds the output pins. The unit stands on the keep-out,
whose side is a fifth of the die height, so the row's top and the die rise together, and the die comes to
351.11 x 221.13 um (77,641 um^2, 1.588:1). Wider channels would have given the top's repeaters and hold cells
rows of their own, but at the area limit of 78,810 um^2 every micron of width costs the spine height, and the
spine is where those cells stand.

In the spine the refill interface sits at the west end. The registers and clock gates that the refill inputs
reach, and those that drive the refill outputs, are placed beside the west pins and fixed before global
placement, so that their input paths are short and the long wires to the tile cache, the slices and the unit
come after a register. The split of each slice, which keeps the odd pixel of a beat, has its registers in the
spine's bottom rows over the slice pins that they serve. The front end and the cache controller sit in the
middle under the flow pins, with the registers near the AXI4-Lite pins. The output unit is at the east end. The
flow queue's clock is given a lead over the front-end registers that take its read data (80 ps at SS, 45 ps at
FF), so the read path from the west end fits in the cycle. In a slice the four banks stand in two columns of two with their read ports
facing the central logic column. The lower macros are mirrored, so the read ports of a column meet at its
middle, where the rotation stage sits. The keep-out holds no cells and no routing or power below M6.

============================== =======================================================================
Edge                           Pins
============================== =======================================================================
west                           refill AXI4 (AR and R)
north                          flow stream, AXI4-Lite, clocks, resets, scan
east, above the keep-out       warped output stream (525 pins on M4 and M6 over 37.2 um of the spine)
============================== =======================================================================

Partitions route M1 to M6 and the top routes M1 to M7. M8 and M9 carry power. A partition's signal pins are
on M5, which runs across its north edge, and its supply pins on M6. The router found no access point on
signal pins drawn on M6, a horizontal layer, at the 0.096 um pitch that the slice needs (see the routing
record of the partitions in runs/).

Power grid
----------

Partition grids are M1/M2 rails with M5 and M6 straps, and the partitions are fed at their M6 pins. The top's
M7 straps reach those pins, and its M8/M9 mesh is fed from the NPU's bumps. M8 and M9 are thin in this kit
(0.4 ohm a square, at most 2 um wide), so the mesh is dense: 2 um straps of each net every 5.4 um. We assume one
VDD and one VSS bump every 80 um in x and y, the two grids offset by 40 um, with VSS bumps on the die's west and
south edges as well, since the NPU's array runs on past the block. Each bump lands on a 20 um pad, which feeds
every M9 strap of its net under it. ``make bump-sources`` writes feed points every 2 um along those straps, inside
the pad and the die, to the top's sign-off configuration.

The flow queue stands below the spine, where the top's grid is taken out up to M6, so it has a grid of its own:
M5 straps over its M4 supply bars, M6 straps over those, and vias up to the M7 straps that cross it. Cells that
only delay a clock are small and stand apart, because a stack of eight BUFx12f at the end of the queue's clock
branch was the top's worst spot of static drop (2.03% on VDD and 2.28% on VSS at 210 mW, the grid under it
being whole).

The static drop of 3% per rail is split into 2% for the top (bumps to the partition pins) and 1% inside a
partition (its pins to the rails), since the drops add. In the routed top of the third pass the partitions'
supply pins were at most 11.7 mV (1.67%) below VDD, at slice 3 and the consistency unit, and 9.7 mV (1.38%)
above VSS. Macro power is taken as 5 mW per 256x128 and 2 mW per
256x32: 20 mW per slice, 10 mW in the unit and 2 mW in the top, 92 mW in all. A slice's macros alone draw about
30 mA from pins on its north edge, so the M5/M6 straps must spread that down a 171 um tall partition.

Timing budgets
--------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Path
     - Budget
   * - stall (``stall_q`` to partition clock-gate enables and SRAM ce, write enable and address select)
     - 35% of the period (330 ps) in the top, 65% (613 ps) in the partition, counted to the ICG clock pins
   * - broadcast and results
     - a register at both ends of the spine, a full cycle for up to 300 um
   * - refill data to a slice (even pixel from the beat register at the west end, up to about 230 um along the spine to slice 3, through the split's multiplexer; odd pixel from the split's register)
     - 60% of the period (566 ps) in the top to the slice pin, 377 ps in the slice, as for the sample bundle
   * - SRAM read data to read-data register
     - 218 ps at typical plus a 10% derate, 240 ps, leaves about 650 ps for wire and rotation (estimate on the typical-only SRAM model)
   * - SRAM inputs
     - about 50 ps of hold at every corner (estimate on the same model)
   * - flow stream ports
     - 360 ps external, every port registered at the boundary
   * - output stream ports
     - 380 ps external
   * - refill ports
     - 470 ps external
   * - AXI4-Lite ports
     - 940 ps external on ``lite_clk``

The stall path is the first timing risk. ``stall_q`` sits in the middle of the spine, about 180 um from the
farthest partition pin, and its endpoints are ICG enable pins whose clock arrives ahead of the flops by the gate's
own delay (about 56 ps). Counting the split to the flops would leave a partition about 260 ps for a path that needs
about 330 ps, so the split is counted to the ICG clock pins. Since the gate clock pins lead the registers by about
56 ps, each partition's SDC sets 274 ps (330 less 56) of input delay on ``stall``, counted like every port budget
from the registers' mean clock arrival. Each partition keeps its stall-driven clock gates few and near its north
edge, and the path is checked flat at SS across the hierarchy.

Setup uncertainty is 30 ps and hold uncertainty 8 ps. Port budgets are external delays counted from the mean
clock arrival at the port registers.

Hold across a partition's edge is split too. Every partition input comes from a register of the top, directly
or, for a slice's refill data, through its split's multiplexer, which only adds delay. Each partition therefore
counts on its inputs changing no earlier than 40 ps after its mean register clock at FF. The top's own
hold repair must deliver that, since the partitions' timing views carry the hold need on their input pins. In this
way the hold cells sit in the spine, where rows are sparse, and not under a partition's north edge, which the input
registers and the SRAM write paths already fill. The flat timing check covers the split. SLVT cells stay at or below 32% of the cells at each level.

Spares and the A1 respin
------------------------

Every level carries spare groups of about 2% of its cell area, each a few gates and two scan flops, with every
cell within 25 um of a group. A square grid of groups at 35 um pitch meets the distance (35 / sqrt(2) < 25), so
a slice needs about 10 groups, the unit 8 and the spine 22. In a slice that leaves about 5.8 um^2 per group.
Spare flops are clocked by their level's ungated ``clk``, stitched into the chains, with their inputs tied.

A1 is metal-only: nothing changes below M1, no cell is added or moved, and the clock tree is frozen. Each
change uses at most 30 spare cells. A0 leaves what A1 needs as flop outputs with stable names.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Change
     - A1
     - What A0 provides
   * - out of frame is occluded (consistency unit)
     - the clamp flag is carried one stage through one spare flop, behind a spare mux selected by the partition's ``stall``, and ORed into the occlusion bit ahead of the result and confidence registers (5 spare cells)
     - ``oof_strobe`` two stages before the compare register; at least 100 ps of SS setup slack on the compare-result endpoint; a spare group with a low-threshold OR within 5 um of it
   * - refill queue full sticky bit (top)
     - a sticky bit on a spare flop on ``clk``, set while ``demand_miss_waiting`` is 1, cleared by the STATUS write, reset with ``rst_n``, and ORed into read-data bit 2 while STATUS is selected; four spare AO22s as buffers ahead of the flop keep the clear's paths from ``lite_clk`` at the crossing hold margin of DR-9, and each input is read from a buffered copy of its net that has setup slack to give (15 spare cells; the databases signed off on T9 used six AO22s and 17 cells)
     - ``demand_miss_waiting`` and ``refill_queue_full`` as registers, kept through synthesis although A0 reads neither as a status; the register block's registered read select, write strobes, write data and ``clear_seen_q``; STATUS[2] reserved

One spare flop is enough in the unit. ``oof_strobe`` is loaded at S17, together with the compare's chunk
registers, the halves at S18 and the result register at S19. A flop loaded at S18 therefore meets its own
sample's compare result. A second flop would flag the sample that follows. A simulation of the A1 unit with
random stalls (``make a1-clamp-align``, eco/a1_clamp_align_tb.sv) checks this on 4,000 samples: every clamped
sample is occluded with confidence 0, at the same latency as a sample that the compare flags, and its
neighbours are not. With two flops, or with the A0 unit, the same run fails. The spare flop has no reset. It
loads ``oof_strobe`` in every cycle in which ``stall`` is low, and the top's ``stall_q`` is reset in the same
cycle as the unit's reset register, so ``stall`` stays low through the unit's reset and the flop is cleared
like ``oof_strobe``.

The OR sits on the net that feeds the result register and the eight confidence registers, because an occluded
pixel also gets confidence 0. In the top, ``demand_miss_waiting`` is already the registered AND of a demand
miss and a full queue, so it sets the bit alone. Anding ``refill_queue_full`` again would lose the event when an
entry frees in the same cycle. The bit is reset through the top's distributed ``rst_n`` register, since a spare
flop has no reset pin. ``demand_miss_waiting`` drives no logic in A0, so synthesis must be told to keep it
(a ``keep`` attribute), or the A1 change finds no register to start from.

A1 is built by ``make a1``. The RTL change is a patch (eco/a1_rtl.patch) that make applies to a copy of the
sources under build/a1/src, so A0 still builds from the tree as it is. An ECO script per level
(eco/a1_consistency.tcl, eco/a1_top.tcl) starts from that level's routed A0 database, finds its registers by
name and its spares by group, rewires them, destroys the wires of the touched nets and routes those nets again.
The A1 top reads the A1 unit's views and layout. ``make a1-spares`` counts the spare cells that each level's
change takes and fails above 30 or on any added, removed or resized cell. ``make a1-xor`` compares the A0 and
A1 layouts of each level on every layer below M1 and fails on any difference. Each A1 level has a sign-off
configuration of its own, with the same limits, the A0 database as its frozen start, and goals of no cell added
and none moved.

Hand-off
--------

We deliver A0 and A1, each as GDS with LEF and Liberty abstracts for the NPU top, the netlist, SPEF and an SDC
per mode, all built by ``make``, and an XOR of the two revisions below M1, which must be empty. The job is done
when both revisions give SIGNOFF PASS at every level with the project's own scripts passing (scan shift through
every chain, the four-state reset simulation, flat timing across the hierarchy, the clock-skew report and the
targets that the sign-off command does not measure), and that XOR is empty.
