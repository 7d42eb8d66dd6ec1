First synthesis and the choice of LANES
=======================================

Each level was synthesized at full size as soon as its RTL was complete, with the project's script
(``make synth LEVEL=...``: ASAP7 at SS, scan flops and clock gates in, RVT, LVT and SLVT). The slice was
synthesized at both ends of the allowed range of interpolation lanes before LANES was set.

================  ======  ============  ===========  ======  ===========  ============
level             LANES   mapped cells  estimate     flops   SLVT share   slack (ps)
================  ======  ============  ===========  ======  ===========  ============
fwu_warp_slice    8       32,690        22,000       2,954   not kept     +52 (one stage, unplaced)
fwu_warp_slice    4       18,972        22,000       2,036   23.6%        +189
fwu_consistency           22,758        20,000       2,090   18.9%        +184
fwu_top (own)             17,197        10,000       5,808   23.4%        +101
================  ======  ============  ===========  ======  ===========  ============

The slack column is the synthesis estimate at SS with no wires. The slice at eight lanes was timed by OpenSTA
after repair_design on the unplaced netlist.

LANES divides the 16 channels of a slice, so within 4 to 8 it can be 4 or 8. Four lanes give 18,972 cells,
3,000 under the slice estimate, and eight give 32,690, 10,700 over it. We set LANES = 4 (rtl/fwu_pkg.sv). The
design then comes to 115,843 synthesized cells (four slices, the unit and the top's own logic), against about
118,000 in the specification.

The cost is throughput. A pixel takes 16/LANES = 4 cycles on hits, and the testbench's workload run measures
exactly 4.000 (``FIGURE hit_cycles_per_pixel``). The locked goal of 2.0 assumes eight lanes, so it stands in
signoff/pending until the specification's goal is revised. Hit latency is unchanged at 23 cycles.

The top's own logic is 7,200 cells over its estimate. Most of it is the 512-bit output path (receive, mask and
output registers and a two-entry FIFO, about 4,900 cells) and the two registered 256-bit refill data buses of the
tile cache. Every synthesized level stays under 1.5 times its locked cell count.
