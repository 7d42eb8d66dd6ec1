# Chivilcoy-FWU

Chivilcoy-FWU is the flow-guided feature warper of our video perception NPU. It backward-warps the previous
frame's 64-channel INT8 feature map along per-pixel forward flow, flags the pixels that a forward-backward flow
check finds occluded, and zeroes them before temporal fusion. It is built in ASAP7 for 1.06 GHz (943 ps at SS,
0.63 V, 100 C) as a top level and two hardened partitions: a warp slice of 16 channels, placed four times, and a
consistency unit. A 16-slot tile cache refills features, backward flow and confidence over a 256-bit AXI4 read
port.

![Placed top level: the spine along the north, four warp slices and the consistency unit along the south, the keep-out at the southeast corner](runs/fwu_top_place.png)

The design is not signed off. Every level is synthesized and placed, and the testbench passes on the RTL. The
consistency unit is routed to a GDS, and its first whole sign-off run fails on the items in signoff/pending. The
warp slice has reached global routing, and the top has no clock tree yet.

## Targets and results

Figures come from the runs named in the last column. Timing is after placement at SS with ideal clocks.

| target | specification | measured | run |
|---|---|---|---|
| clock | 943 ps at SS, 5% OCV | setup WNS after placement: slice +5.5 ps, consistency unit +80.5 ps, top +15.5 ps (paths from scan_en, timed in shift, left out) | runs/runs.rst, `make place` |
| hit throughput | 16/LANES cycles a pixel; locked goal 2.0 (LANES = 8) | 4.0 (LANES = 4), open | bench `+test=workload` |
| hit latency | at most 24 cycles | 23 cycles | bench `+test=workload` |
| cells | about 118,000 (22,000 a slice, 20,000 unit, 10,000 top) | 115,843 synthesized: 18,972 a slice, 22,758 unit, 17,197 top | runs/first_synthesis.rst |
| SRAM macros | 22 | 22 | design |
| SLVT share | at most 32% at each level | 23.6% slice, 18.9% unit, 23.4% top (synthesis) | `make synth-all` |
| utilization | 54% slice, 56% unit at the start | 58.1% slice, 57.5% unit after placement | runs/runs.rst |
| coverage | 90% lines and branches | passed | `make ci` (signoff coverage) |
| mutants | 26 of 30, and 14 of 20 in control logic | 30 of 30, 19 of 20 | runs/mutants.rst |
| spare cells | about 2% of cell area, every cell within 25 um of a group | 2.17% slice (13.3 um), 2.24% unit (12.3 um), 2.17% top (20.3 um) | runs/runs.rst |
| routing, DRC, LVS | no marker | consistency unit: 1 M4 spacing marker, DRC and LVS pass; slice: detailed route stopped at 18,481 markers; top: not routed | runs/partition_routing.rst |
| setup and hold after routing | 0 ps at SS and FF | consistency unit: -32.5 ps setup, -4.1 ps hold (one endpoint each) | sign-off run of fwu_consistency |
| stall path, flat (DR-6) | met at SS | 62 to 172 ps of slack in the five partitions, top placed only (estimate) | runs/flat_timing.rst |
| IR drop, power | 2% top, 1% partition | not run yet | |

LANES was set to 4 after the first synthesis (runs/first_synthesis.rst): four lanes bring the slice nearest its 22,000-cell estimate
(18,972 mapped cells against 32,690 at eight lanes), so a pixel takes four cycles on hits. The locked
throughput goal of 2.0 assumes eight lanes and is listed as open in signoff/pending.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file |
| models/ | simulation models of the SRAM macros (a write replaces the word) |
| tb/ | self-checking top-level testbench |
| model/ | reference model (Python), generator of the golden case, Murphi models |
| tests/cases/ | test inputs that the project writes itself |
| constraints/ | SDC by level and mode (func, shift) |
| flow/ | synthesis, scan, floorplan, power grid and placement scripts per level |
| signoff/ | sign-off configurations, the locked limits and the pending list |
| scripts/ | the project's own checks (floorplan and scan targets) |
| doc/ | specification (plan.rst), interface specification, design review |
| runs/ | runs table, run records and layout pictures |

## Tools

The flow needs Yosys (with read_slang), OpenROAD, OpenSTA, Verilator 5, KLayout and the ASAP7 platform of
OpenROAD-flow-scripts under `$FLOW_HOME`. Sign-off is the installed `signoff` command, which the project needs
and does not contain. `make model` needs Debian's rumur package.

## Use

The test command is `make ci`, which `.ci/run` calls. It runs the testbench, coverage and mutants under
`signoff`, synthesizes every level with early sign-off, places the warp slice and checks it against the
floorplan and scan targets.

| command | what it does |
|---|---|
| `make synth LEVEL=fwu_warp_slice` | synthesis with scan flops and clock gates |
| `make place LEVEL=fwu_warp_slice` | floorplan, power grid, placement, spares and scan chains |
| `make check-floorplan LEVEL=...` | the floorplan and scan targets on the placed database |
| `make early LEVEL=...` | `signoff run --early` on the level |
| `make cts`, `make route`, `make final LEVEL=...` | clock tree, routing, fill and GDS of a partition |
| `make check-reset`, `make check-scan LEVEL=...`, `make check-slvt` | four-state reset check, scan shift, SLVT share |
| `make flat-timing`, `make clock-skew` | timing across the levels, lite_clk insertion delay |
| `make model` | the Murphi models (outside CI, about three minutes) |

## Status

Closed: the specification and review table, the Murphi models, the RTL of every unit at full size, the
testbench with twelve runs, synthesis and placement at every level on the designed floorplan.

Open: routing of the slice and the top, the top's clock tree (the lite_clk skew script has nothing to measure
yet), whole sign-off runs of the slice and the top, `make signoff`, RTL freeze and the A1 respin. signoff/pending
lists each open item. The placed top gives a die of 337.77 x 211.14 um (71,318 um2, 1.6:1), which is the outline
proposed for the die-area goal once RTL freeze is declared.
