Prefetch reserve of the refill queue
====================================

With a fixed prefetch limit of four free entries, a demand miss could never find the refill queue full in A0
(Chivilcoy-FWU specification, section Refill queue). The A1 status bit reports exactly that condition, so it
could never be set and A1's change could not be tested at the ports. We made the limit a register field
(first CTRL[6:4], now PREFETCH.RESERVE at 0x38, reset value 4), staged with the frame's configuration, and let a
demand miss that finds the queue full wait while prefetch allocates nothing. The change is in the top's own logic only (tile
cache, front end, register block), so the partitions are untouched.

Model
-----

We first ran the pipeline model with its reserve lowered to 0 and an assertion that no prefetch is allocated
while a demand miss waits. It failed after 2,728 states::

    Assertion failed: model/murphi/hit_miss_pipeline.m:363.9-109: prefetch allocated while a demand miss waits

In the trace a sample needs two absent tiles and the queue holds one prefetch. The first tile takes the last
entry, the second finds the queue full, and in that same cycle the model picked the lookahead request, because
its pick skipped only the tile being allocated. A fill then ended, and the prefetch took the freed entry. The
RTL does not do this: it picks neither a held S5 nor the lookahead while any tile of S6 is unallocated, the one
in allocation included. We changed the model's pick to match and recorded the rule in the specification's
decision table.

=================== ================================== ========== ======= ========
Model               Reserve                            States     Time    Result
=================== ================================== ========== ======= ========
hit_miss_pipeline   1 (prefetch into an empty queue)   2,347,967  174 s   no error
hit_miss_pipeline   0, pick as before                  2,728      0 s     error
hit_miss_pipeline   0, pick as in the RTL              2,849,557  256 s   no error
=================== ================================== ========== ======= ========

Times are from ``make model`` on two threads, except the failing run, which was a single-thread run of the same
source.

Bench, synthesis and coverage
-----------------------------

The bench was run with ``signoff run signoff/fwu_top.toml --only lock,design,bench`` before (an export of the
previous commit) and after the change. The testbench of the previous commit writes CTRL with only ENABLE set,
which now programs a reserve of 0, so its runs exercise the lower limit. They keep their pixels and tile
refills. Only the misses run changes its length, because prefetch may now fill the queue.

======================== ============= =============
Figure                   before        after
======================== ============= =============
hit_cycles_per_pixel     4.000         4.000
hit_latency_cycles       23            23
workload cycles          19,327        19,327
refill_cycles (misses)   194           194
misses run, cycles       18,782        18,674
tile refills, all runs   unchanged     unchanged
======================== ============= =============

That testbench fails its registers and resets runs on the new CTRL value (reset 0x40, writable bits 0x71)::

    ERROR cycle 26: register 00 at reset reads 00000040, expected 00000000
    ERROR cycle 4450: CTRL not cleared by lite_rst_n

With the testbench written from the new specification (CTRL's new value, each frame's reserve written with the
enable, and a refill_queue run in which a demand miss finds all eight entries taken at a reserve of 0) on a
checkout combined with this RTL, ``--only lock,design,bench,coverage,mutants`` passed: every run, 100% of 796
lines and 178 branches, 30 of 30 mutants and 19 of 20 in control logic. The survivor is in logic that the
change did not touch::

    survivor 98 (control): rtl/fwu_tile_cache.sv:321: '!frame_start' stuck at 1, in the logic of u_tile_cache.prefetch

It lets a lookahead request picked in the cycle before a frame start be allocated in the frame-start cycle. That
needs a request of the finished frame still pending when the pipeline has drained, which no run produces.

``make synth LEVEL=fwu_top THREADS=2``:

============== ======= ======= ====================== =================
netlist        cells   flops   SLVT share             slack at SS (ps)
============== ======= ======= ====================== =================
before         17,209  5,808   24.06%, 6.35% after    +61.8
                               recovery
after          17,249  5,817   23.90%                 +108.4
============== ======= ======= ====================== =================

The nine flops are the three CTRL bits, their staged and snapshot copies and ``demand_miss_waiting``, less the
registered prefetch flag, which is now formed from the count and the reserve. Both A1 registers are in the
netlist under their names (``u_tile_cache.demand_miss_waiting``, ``u_tile_cache.refill_queue_full``).
``demand_miss_waiting`` has no load in A0 and survives through its keep attribute. The SLVT share stayed
just under the 24% at which the flavour script starts moving cells back to LVT, so no recovery ran.

The new CTRL bits cross from ``lite_clk`` to ``clk`` into the staged register like the other configuration
fields. The clock tree and hold repair of the top find crossing registers by query, so no constraint changed.

``make ci THREADS=2`` on this commit passed 11 of its 12 steps (13 minutes). The failing step is ci-design,
with the registers and resets runs of the older testbench above. The four-state reset check found its 14
control outputs known after ``rst_n``.

Not run
-------

The top's layout (T5 and the sign-off run on it) was built from the previous netlist and has not been redone.
Equivalence, gate-level simulation and the crossing check were not run on the new netlist.

A register of its own
---------------------

With the reserve in CTRL[6:4], the usual enable (a write of 0x1 to CTRL) set the reserve to 0 and silently
changed the prefetch rule, as the older testbench above did in every run. The reserve now has a register of its
own, PREFETCH at 0x38 (field RESERVE in [2:0], reset value 4), in the ``lite_clk`` domain like the other
configuration registers, and CTRL is back to ENABLE alone. It is still staged at a frame's first beat. The
register is one more byte lane of the register block, and its three bits cross to ``clk`` into the same staged
register as before, so the crossing paths are of the kinds that the clock tree and hold scripts already find.

The bench (``--only lock,design,bench``) was run on the merge before the move and after it, with the testbench
of that merge, which writes CTRL with ENABLE alone and expects nothing at 0x38.

======================== =================================== ====================================
Figure                   CTRL[6:4] (reserve 0 in every run)   PREFETCH (reserve 4 in every run)
======================== =================================== ====================================
hit_cycles_per_pixel     4.000                                4.000
hit_latency_cycles       23                                   23
workload cycles          19,343                               19,343
refill_cycles (misses)   195                                  195
misses run, cycles       18,666                               18,784
failing runs             registers, resets                    registers
======================== =================================== ====================================

Every run keeps its pixels and tile refills. The resets run now passes, since CTRL resets to 0 again. The
registers run fails only where it expects 0x38 to be an unused offset::

    ERROR cycle 138: register 38 at reset reads 00000004, expected 00000000
    ERROR cycle 2126: register 38 after a write reads 00000007, expected 00000000

``make synth LEVEL=fwu_top THREADS=2`` on both:

============== ======= ============================ ========= =================
netlist        cells   flops (``lite_clk``)         SLVT      slack at SS (ps)
============== ======= ============================ ========= =================
CTRL[6:4]      19,733  6,334 (274)                  22.96%    +101.4
PREFETCH       19,704  6,336 (276)                  23.27%    +87.5
============== ======= ============================ ========= =================

The two flops are the new register's write enable and read select. Both A1 registers are still in the netlist
under their names.
