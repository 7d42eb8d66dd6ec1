Mutants
=======

Each level's sign-off configuration draws 30 mutants over all of its modules and 20 more in control logic, and
the bench must catch 26 and 14 of them. The top draws over the whole design. The partitions draw inside their
own instance in the bench, ``dut.u_consistency`` for the consistency unit and ``dut.u_slice0`` for the warp
slice, and run the same bench as the top.

Top level
---------

The first mutation run (``signoff run signoff/fwu_top.toml --only mutants``) could not start, because run
``test=workload`` failed on the RTL as Yosys reads it, though it passed on the RTL itself::

    error run: with no mutant on, run test=workload of fwu_tb does not pass on the RTL as Yosys reads it:
    ERROR cycle 755: frame 0 pixel 70 (14,0) ...: 63 channels differ (ch0 26, expected 19)

The first signal to differ was the tile cache's S6 slot field. Yosys writes the variable part-select
``s6_slot[4*s6_update_neighbor +: 4]`` as a select with a negative start, and Verilator 5.046 reads that as a
start of zero, so neighbors 1 to 3 always got slot 0. The RTL now writes one constant slice per neighbor. A Yosys
equivalence check proved the old and new tile cache equal, and both the RTL and the Yosys netlist then passed all
eleven runs on seeds 1 to 5.

The next run passed its bars with seven survivors, and each got a directed test.

=====  ==========================================================  ======================================
draw   mutant                                                      caught by
=====  ==========================================================  ======================================
8      ALPHA recoding (second Booth digit)                          occlusion (new run)
23     bit 28 of the sum vector of fx^2                             occlusion
25     the lookahead's lower tile                                   misses (prefetch before the demand)
93     demand allocation of the compare-stage sample in a freeze    backpressure (held sample)
102    the hold of a newly arrived compare-stage sample             backpressure
108    reset of that hold                                           backpressure
99     ``!frame_start`` stuck at 1 in the prefetch condition        equivalent (below)
=====  ==========================================================  ======================================

The top's draw was run again with the rounding frames described below. It still catches 30 of 30 and 19 of 20,
and the same prefetch mutant is the one survivor (now numbered 98).

After the refill-queue reserve went into the RTL, the bench gained ``test=refill_queue``, and the run
``signoff run signoff/fwu_top.toml --only lock,design,bench,coverage,mutants`` passed every part it ran::

    PASS  bench        16 of 16 items passed, 99 s
    PASS  coverage     3 of 3 items passed, 105 s
    PASS  mutants      2 of 2 items passed, 388 s
            note: survivor 98 (control): rtl/fwu_tile_cache.sv:321: '!frame_start' stuck at 1, in the logic of u_tile_cache.prefetch

Coverage is 100% of 796 lines and of 178 branches. The draw catches 30 of 30 and 19 of 20, with draw 95 set
aside by rule (a slice bank's ce stuck at 1, which changes only the RAM's idle pins).

The prefetch survivor
~~~~~~~~~~~~~~~~~~~~~

Draw 98 removes ``!frame_start`` from ``prefetch``, so a lookahead tile picked in the cycle before a frame start
would still be allocated in the frame start cycle. No port-level test can kill it, because no lookahead request
is pending in the cycle before a frame start. The mutation tool's own proof gives up after its minute on the whole
top, so we give the argument here. Let e be the frame's last sample, a the cycle in which the pipeline commits it
into S4, and a_k the k-th advancing cycle after a.

#. No request is made after a. The lookahead reads only between its pointer and the write pointer, its pointer
   never falls behind the read pointer, and the next frame's first beat is written only in the cycle of
   ``frame_begin``. ``look_room`` keeps at most two requests in the front end's lookahead stages, so at most three
   exist after a, counting the one pending in the cache, each with at most four neighbors.
#. From a_3 + 1 on nothing holds the pick. e leaves S6 at the end of a_3, so ``s6_pending`` and ``s5_absent_q``
   are zero from then on. With S5 empty, ``victim_ok`` equals ``victim_exists``, so every prefetch ends in the
   cycle after its pick as present, allocated or dropped.
#. A request then takes one pick per neighbor, one a cycle, and the next request becomes pending two cycles after
   the last of them is resolved. Three requests of four neighbors make their last pick by a_3 + 16 at the latest, and the
   pending request is empty from a_3 + 18 on.
#. ``frame_start`` is the registered ``frame_begin``, which needs ``drained_q``, which in turn needs S4 to S22
   empty one cycle earlier. e leaves S22 at the end of a_19, and a_19 is at least a_3 + 16, so the cycle before
   a frame start is at least a_3 + 18.

So ``pick_lookahead`` is 0 in the cycle before every frame start, ``pick_lookahead_q`` is 0 in the frame start
cycle, and ``prefetch`` is 0 there with or without the term. The first frame after ``rst_n`` starts with the
request cleared by the reset. The margin is two cycles, so the argument must be redone if the lookahead gains a
stage, a request can carry more neighbors, or the pipeline from S6 to the output register gets shorter.

A probe outside the repository agrees with these bounds. Over the twelve runs and random seeds 1 to 12, every
frame started at least 19 cycles after the last cycle with S6 occupied, and the last lookahead pick came at
most 10 cycles after it. The closest pick to a frame start was 9 cycles before it, in ``test=occlusion``.

Tests of the two refill changes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

After the PREFETCH register and the specification's refill and freeze figures, the bench gained its checks
for the two refill changes inside existing runs (misses, backpressure, registers, resets and refill_queue),
so it still has twelve. ``signoff run signoff/fwu_top.toml --only lock,design,bench,coverage,mutants`` on the
final bench passed every part it ran (a run before the last strobe-frame change gave the same counts)::

    PASS  bench        16 of 16 items passed, 78 s
    PASS  coverage     3 of 3 items passed, 86 s
    PASS  mutants      2 of 2 items passed, 331 s
            note: survivor 98 (control): rtl/fwu_tile_cache.sv:321: '!frame_start' stuck at 1, in the logic of u_tile_cache.prefetch

Coverage is 100% of 811 lines and 184 branches (the PREFETCH register adds lines to the register block). The
draw catches 30 of 30 and 19 of 20, with draw 95 set aside and draw 98 surviving as before. The argument
above still holds, because neither the lookahead nor the pipeline from S6 to the output register changed.
The new checks kill no mutant that the draw did not already kill, so we also ran each against a fault of
its own in a local copy of the RTL, or against a wrong expectation in a local copy of the bench.

=======================================================  ===============================================
fault or wrong expectation                               failing check (run)
=======================================================  ===============================================
PREFETCH resets to 0, cache reserve taken from CTRL      PREFETCH after CTRL = 0x1, request order of the
                                                         first frame, frame N+1's next tiles
                                                         (refill_queue)
cache takes the live PREFETCH instead of the frame's     T5 to T8 requested after the tile ahead arrived
                                                         (refill_queue)
slot valid four cycles late                              two-tile sample, first tile (misses)
flow queue takes beats with up to 8 waiting              backlog drain, beat taken while it drained
                                                         (misses)
slice read ignores ``stall``                             data of the strobe back-pressure frame alone
                                                         (backpressure)
refill bound 136 instead of 146, freeze bound on         refill times, freeze watchdog, tile group,
6 - R tiles, wrong tile in a group, spacing of 5         drain spacing (misses, refill_queue)
=======================================================  ===============================================

The refill times come from REFILL_COUNT read back to back, about ten cycles apart, so a slot that turns valid
a few cycles late can escape a single fill's check. The fault of four cycles was caught on the two-tile
sample and not on the single miss.

Frames at the largest sizes
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A frame may be 16 to 2048 pixels wide and high (interface specification, section Frame and pixel order). The
bench's other frames are at most 64 pixels wide and high, so only the two below take a sample's tile column or
row to 128 or above, where the eighth bit of the 8-bit tile field is set.
``tests/cases/tile_column_eighth_bit_dropped.patch`` is a fault of that bit: the cache compares the first
neighbor column of the compare-stage sample (``s5_column[0]``) without its eighth bit, so columns 128 to 255
are compared, and fetched, as columns 0 to 127. Without the two frames it passes all twelve runs.

Two runs take a frame of the largest size each:

* ``frames`` ends with a 2048 x 16 frame with flows of -40 to +40 (in 1/64 pixel) on each axis, cut after its
  first tile row (16,384 beats) by a 16 x 16 frame. Its samples need tile columns 0 to 255.
* ``borders`` starts with a 16 x 2048 frame whose flow is 500 pixels down with the same spread, cut after 544
  rows (8,704 beats) by the run's first border frame. Its samples need tile rows 62 to 130.

Both frames are cut because a whole one of 32,768 beats takes more than the bench's run watchdog of 150,000
cycles, at about 6.5 cycles a beat in these runs; runs with the whole frames stopped on that watchdog. The cut
frames leave out the wide frame's second tile row and the tall frame's tile rows above 130, and no run ends a
frame of either largest size.

With the fault patch applied to a copy of the tree, ``signoff run signoff/fwu_top.toml --only
lock,design,bench`` fails the frames run alone, at the first pixel whose sample lies in column 128::

    FAIL  bench        15 of 16 items passed, 35 s
            fail run/test=frames: BENCH FAIL (4254 errors), after: ERROR cycle 76127: frame 8 pixel 8192 (1024,0) flow 00000000: tuser 0f7 tlast 0, expected 081 0; 64 channels differ (ch0 d5, expected 0e)

The A1 bench, built by hand from the A1 sources with the same line changed, fails its frames run at the same
pixel (3,981 errors). The same fault on the rows is kept as ``tests/cases/tile_row_eighth_bit_dropped.patch``
(``s5_row[0]`` without its eighth bit), and the same command fails the borders run alone, on the tall frame::

    FAIL  bench        15 of 16 items passed, 30 s
            fail run/test=borders: BENCH FAIL (396 errors), after: ERROR cycle 53421: AR 148233c000: tile (0,0) of frame 4 is not needed by any sample of the frame

On the tree, the frames run takes 129,332 cycles in A0 and A1, and the borders run 66,780 cycles in A0 and
91,098 in A1 (``+seed=1``); with ``+seed=2`` to ``5`` the A1 borders run took 87,994 to 88,712 cycles. The
twelve runs of the top's bench check take 12.1 s of simulation together, against 6.2 s before. ``signoff run
signoff/fwu_top.toml --only lock,design,bench,coverage,mutants`` (``make ci-design``) passed every part it ran
on this bench, with 100% of 819 lines and 186 branches, 30 of 30 and 19 of 20, and draw 98 the one survivor as
before. The partitions' runs of the same parts passed with the counts of the table below, and so did the A1
configurations of the top (824 lines, 188 branches, 30 of 30, 19 of 20) and of the unit (155 lines, 34
branches, 28 of 30, 20 of 20). Gate simulation has not run on this bench: it needs the final netlists of a
whole build, and none was made with it.

Consistency unit
----------------

The unit's first run caught 20 of 30, below the bar, and all 20 control mutants::

    fail all: 66.667 % (at least 85), 20 of 30 caught (0 others proved equivalent, 1 set aside)

The partitions' run lists lacked ``test=occlusion``, which the top has run since its directed tests were added.
Four survivors move the threshold by a few units (\|f\|^2, \|b\|^2, or the sum before the shift by 16), so they show
only on a pixel whose fb lies that close to its threshold. The occlusion run is built from such pixels, and with
it added to both partitions' lists it catches all four.

Four more sit in the interpolation of the y component of b. Each changes the interpolation sum by 8 to 256 before
the shift by 12, so b changes by one unit only when the sum lies that close to a rounding step, and the
occlusion bit then changes only when fb is within about 2\|f+b\| of the threshold. No run had a pixel that met both
conditions. The occlusion run now ends with six rounding frames of 16 x 16. For each pixel the bench searches the
flows within 48/64 of a pixel of its own position for one whose interpolation sum lies at a rounding step and whose
occlusion changes when b is one unit off, either in f + b, in \|b\|^2 or in both. The component, the direction of
the error, the path and the low bits of ax and ay rotate over the pixels, because the low bits of the weights
decide which partial products carry the error. Three of the frames use a backward map of -2 to 1 with ALPHA near
1, where fb - threshold is about 2 f.b, so almost every pixel finds a flow. The bench prints how many did::

    rounding: ALPHA ffff BETA 0, 255 of 256 pixels at a rounding step, 37 of them exactly

Draw 1 is the hardest. It takes 8 from the sum only for some residues of the lower weights and parities of the
neighbor values, about one random sample in 14, and the rounding frames fail it on 13 pixels. The flow search
makes the occlusion run the longest, at 3.8 s in the bench check, and all eleven runs take 5.5 s together.

=====  ====================================================================  ====================================
draw   mutant                                                                caught by
=====  ====================================================================  ====================================
0      bit 4 of an operand of \|f\|^2 stuck at 1 (threshold base)            occlusion (added to the unit's runs)
16     bit 6 of \|f\|^2 stuck at 0 (threshold base)                          occlusion
25     bit 8 of the sum vector of ALPHA x ff + BETA x 2^16 stuck at 0        occlusion
29     bit 4 of a carry in the bx^2 tree stuck at 1                          occlusion
1      a full-adder input, bit 3, of the y sum f + b stuck at 0              occlusion, rounding frames
2      bit 6 of a Booth multiple of neighbor 2 (y interpolation) stuck at 1  occlusion, rounding frames
13     bit 4 of a carry in the y interpolation of b inverted                 occlusion, rounding frames
15     a full-adder input, bit 4, of the y interpolation stuck at 0          occlusion, rounding frames
9      clock of the refill staging buffer's gate inverted                    survives
24     reset term of the pipeline clock enable stuck at 0                    survives
=====  ====================================================================  ====================================

Draw 9 loads the staging buffer at the falling edge of the cycle that takes a beat instead of the rising edge
that ends it. A beat is taken only while the buffer is empty, because ``refill_ready`` is the inverse of
``staged``, so nothing reads the buffer in that cycle, and its inputs are registers of the top that hold through
the cycle. Draw 24 stops forcing the pipeline clock on during reset. The unit's reset register and the top's
``stall_q`` both load from the top's reset distribution register, which clears ``stall_q``, so ``stall`` is low
in every cycle in which the unit is in reset. A proof on the unit alone leaves ``stall`` free and cannot see this.

We checked both with probes outside the repository. With each of the two mutants on, the unit's four outputs
matched the unmutated unit in every cycle of all eleven runs. On the RTL, no cycle had ``stall`` high while the
unit was in reset (336 such cycles in ``test=resets``), and no beat was taken while the buffer held one.

Warp slice
----------

The slice's draw had not been run before. It passed both bars at once, and adding ``test=occlusion`` changed
nothing. All four survivors are in the slice's refill buffer.

=====  ==============================================  =========
draw   mutant                                          caught by
=====  ==============================================  =========
3      clock of the refill buffer's gate inverted      survives
29     ``pending`` inverted                            survives
97     the beat term that sets ``pending`` stuck at 1  survives
105    ``pending`` stuck at 1 in the write condition   survives
=====  ==============================================  =========

A slice receives every fourth feature beat and writes each within two cycles, so a beat never arrives while one
is pending. Draw 3 therefore loads the buffer half a cycle early in a cycle that never reads it. Draws 29, 97 and
105 write the buffer again in cycles without a read. The buffer then holds the last beat, which has already been
written, so the word does not change. Only between a reset and the first beat does it hold other data (what the
top drove during the reset), and that lands in a slot that is refilled before any read. Draw 29 also lands
some beats one cycle later, still well before any sample can read the slot.

A probe on bank 0 of slice 0 recorded every read and every write that changed a word. With each of the three
mutants the reads were the same in cycle, address and data over all eleven runs. In ``test=workload`` the bank
took 1,016, 1,257 and 1,272 writes against 256, and one or two more changed a word, at address 0 before the first
fill (up to 46 more in ``test=resets``, after each reset). A probe on the RTL saw no beat arrive while one was
pending in any of the four slices.

With the 128-bit refill port the slice collects a beat over two cycles, and its draw was run again
(``signoff run signoff/fwu_warp_slice.toml --only design,bench,coverage,mutants``). It catches 30 of 30 and
18 of 20, and both survivors are again extra buffer writes.

=====  ===============================================  =========
draw   mutant                                           caught by
=====  ===============================================  =========
99     the odd-pixel term that sets ``pending`` stuck   survives
       at 1
107    ``pending`` stuck at 1 in the write condition    survives
=====  ===============================================  =========

Both write the buffer in every cycle without a read. Between a strobe and the odd pixel that write carries the
new even pixel and the old odd one, at the new beat's address, and the full beat overwrites it one or two cycles
later. The slot is still filling then, so no read sees the mixed word, and every other extra write repeats a
word already written. No test at the ports can tell these mutants from the design. They were not probed.

Counts
------

================  ======================================  ===========  =============
level             run                                     all modules  control logic
================  ======================================  ===========  =============
top               first, after the fix                    27 of 30     16 of 20
top               with the directed tests                 30 of 30     19 of 20
top               with the rounding frames                30 of 30     19 of 20
top               with the refill queue run               30 of 30     19 of 20
consistency unit  first                                   20 of 30     20 of 20
consistency unit  with occlusion and the rounding frames  28 of 30     20 of 20
warp slice        first                                   28 of 30     18 of 20
warp slice        with occlusion and the rounding frames  28 of 30     18 of 20
top               128-bit slice refill port               30 of 30     19 of 20
warp slice        128-bit slice refill port               30 of 30     18 of 20
top               tests of the two refill changes         30 of 30     19 of 20
top               frames at the largest sizes             30 of 30     19 of 20
consistency unit  frames at the largest sizes             28 of 30     20 of 20
warp slice        frames at the largest sizes             30 of 30     17 of 20
================  ======================================  ===========  =============

The unit's row in the pending list now covers nothing, and its sign-off fails on that until the row is removed.
