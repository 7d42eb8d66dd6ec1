Mutants
=======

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
99     ``!frame_start`` stuck at 1 in the prefetch condition        survives
=====  ==========================================================  ======================================

The survivor only matters if a prefetch is picked in the cycle that a frame begins. The lookahead never reads
past the running frame's last beat, and it clears its last request within about 19 advancing cycles, while the
drain before a frame begins takes at least 23. A probe over every run and random seeds 1 to 12 never saw a request
pending at a frame start (the closest was 13 cycles before). We found no port-level test for it, and it stays
listed here as a survivor.

==========================  ===============  =============
run                         all modules      control logic
==========================  ===============  =============
first, after the fix        27 of 30         16 of 20
with the directed tests     30 of 30         19 of 20
==========================  ===============  =============
