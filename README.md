# Chivilcoy-FWU

Chivilcoy-FWU is the flow-guided feature warper of our video perception NPU. It backward-warps the previous
frame's 64-channel INT8 feature map along per-pixel forward flow, flags the pixels that a forward-backward flow
check finds occluded, and zeroes them before temporal fusion. It is built in ASAP7 for 1.06 GHz (943 ps at SS,
0.63 V, 100 C) as a top level and two hardened partitions: a warp slice of 16 channels, placed four times, and a
consistency unit. A 16-slot tile cache refills features, backward flow and confidence over a 256-bit AXI4 read
port.

![Routed consistency unit: five 256x32 SRAMs, two on the west and three on the east of the logic, pins on the north edge](runs/fwu_consistency_final.png)

The design is not signed off. Every level is routed to a GDS, and `make signoff` ran once on this pass's
build (build/signoff-full; runs/first_full_pass.rst, section Make signoff). The consistency unit is OPEN on one
M4 spacing marker. The warp slice is OPEN: its detailed route stops after 12 passes with 2,152 router markers at
the top of its logic column, which leave shorts, DRC and LVS misses there, a setup miss of 34.1 ps and clock
slew of 62.3 ps. The top routed with no router marker, but its sign-off run was killed by the out-of-memory
killer (47 GB at -j 6) after 24 of its checks had finished; those show setup -39.8 ps and hold -5.2 ps, slew,
clock skew and slew at the output registers, and a static IR drop of 14.7% (VDD) and 32.3% (VSS). A rerun at
-j 2 had not finished when this pass ended. signoff/pending lists every open item with its figure.

## Targets and results

Figures come from the runs named in the last column.

| target | specification | measured | run |
|---|---|---|---|
| clock | 943 ps at SS, 5% OCV | sign-off, extracted: unit +41.2 ps setup, +1.1 ps hold; slice -34.1 ps setup (80 endpoints, unfinished route), +1.1 ps hold; top -39.8 ps setup (refill port, 22 endpoints), -5.2 ps hold (15 endpoints) | build/signoff-full (make signoff), runs/first_full_pass.rst |
| hit throughput | 16/LANES cycles a pixel; locked goal 2.0 (LANES = 8) | 4.0 (LANES = 4), open | bench `+test=workload` |
| hit latency | at most 24 cycles | 23 cycles | bench `+test=workload` |
| cells | about 118,000 (22,000 a slice, 20,000 unit, 10,000 top) | 115,855 synthesized: 18,972 a slice, 22,758 unit, 17,209 top | `make synth-all` |
| SRAM macros | 22 | 22 | design |
| SLVT share | at most 32% at each level | 23.6% slice, 18.9% unit, 6.4% top (synthesis) | `make synth-all` |
| utilization | 54% slice, 56% unit at the start | routed: slice 61.0%, unit 59.1% (flow, with hold cells); top spine 15.4% | runs/runs.rst, `make check-floorplan` |
| coverage | 90% lines and branches | 100% lines and branches at each level | build/signoff-full (signoff coverage) |
| mutants | 26 of 30, and 14 of 20 in control logic | top 30 of 30, unit 28 of 30, slice 28 of 30 | runs/mutants.rst |
| spare cells | about 2% of cell area, every cell within 25 um of a group | unit routed 2.18% (12.8 um); slice 2.16% (13.3 um, placed); top 1.90% and 28.3 um routed: the refill port buffers west of the flow queue are out of reach (open) | `make check-floorplan` |
| routing, DRC, LVS | no marker | unit: 1 M4 spacing marker, DRC and LVS pass; slice: 2,152 router markers after 12 passes, 203 DRC markers, 70 LVS shorts; top: no router marker; its DRC and LVS had not finished when its sign-off run was killed (see below) | build/signoff-full, runs/first_full_pass.rst |
| IR drop, power | 2% top, 1% partition | unit 0.56%, 30.1 mW; slice 0.80%, 41.3 mW (TT); top 14.7% VDD and 32.3% VSS (open) | build/signoff-full |
| lite_clk skew (DR-9) | within 40 ps at every corner | top after its tree (T4): 6.3 ps SS, 5.4 ps FF; flat check on the routed levels: at most 18.4 ps (SS), 14.6 ps (TT), 14.0 ps (FF) | runs/first_full_pass.rst, `make clock-skew` (build/signoff-full) |
| A1 reserve (DR-5) | 100 ps at SS on the compare endpoint | +627.0 ps; trial A1 ECO +617.2 ps | runs/a1_trial_eco.rst |

LANES was set to 4 after the first synthesis (runs/first_synthesis.rst): four lanes bring the slice nearest its
22,000-cell estimate (18,972 mapped cells against 32,690 at eight lanes), so a pixel takes four cycles on hits.
The locked throughput goal of 2.0 assumes eight lanes and is listed as open in signoff/pending.

## RTL freeze

The RTL is frozen at commit c9911e3 (rtl/ unchanged since 0b24194). The layout runs of this pass
called for no RTL change that the layout could not make. The refill port's setup miss after the top's tree is
to be closed in the tree (the two data clock gates see the clock too early), and the A1 plan's count of two
spare flops is to be settled against the one flop that the A0 pipeline needs (runs/a1_trial_eco.rst).

The die outline that the specified utilization and floorplan give is 337.77 x 226.80 um (76,606 um2, 1.49:1).
It is higher than 1.6:1 because the flow queue SRAM must stand upright in the spine (doc/plan.rst, section
Floorplan), and it is the outline proposed for the die-area goal.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file |
| models/ | simulation models of the SRAM macros (a write replaces the word) |
| tb/ | self-checking top-level testbench |
| model/ | reference model (Python), generator of the golden case, Murphi models |
| tests/cases/ | test inputs that the project writes itself |
| constraints/ | SDC by level and mode (func, shift) |
| flow/ | synthesis, scan, floorplan, power grid, placement, clock tree, routing and ECO scripts per level |
| eco/ | the trial A1 ECO on the routed consistency unit |
| signoff/ | sign-off configurations, the locked limits, the top's bump sources and the pending list |
| scripts/ | the project's own checks |
| doc/ | specification (plan.rst), interface specification, design review |
| runs/ | runs table, run records and layout pictures |

## Tools

The flow needs Yosys (with read_slang), OpenROAD, OpenSTA, Verilator 5, Icarus Verilog, KLayout and the ASAP7
platform of OpenROAD-flow-scripts under `$FLOW_HOME`. Sign-off is the installed `signoff` command, which the
project needs and does not contain; only its SIGNOFF PASS counts as signed off. `make model` needs Debian's
rumur package.

## Use

The test command is `make ci`, which `.ci/run` calls. It runs the testbench, coverage and mutants under
`signoff`, synthesizes every level with early sign-off, places the warp slice and checks it against the
floorplan and scan targets, and runs the four-state reset check and the scan shift through the slice's chains.

| command | what it does |
|---|---|
| `make synth LEVEL=fwu_warp_slice` | synthesis with scan flops and clock gates |
| `make place LEVEL=...` | floorplan, power grid, placement, spares, scan chains and port buffers |
| `make cts`, `make global-route`, `make route`, `make eco`, `make final LEVEL=...` | clock tree, routing, timing on extracted parasitics, fill and GDS |
| `make views LEVEL=...` | a routed partition's LEF and Liberty, one corner a session, for the top |
| `make signoff` | every level from its sources to GDS, `signoff run` of each, the project's checks, a verdict table |
| `make check-floorplan LEVEL=...`, `make check-scan LEVEL=...` | floorplan, spare and scan targets; scan shift through every chain |
| `make check-reset`, `make check-slvt`, `make check-compare` | four-state reset check, SLVT share, the A1 reserve of the compare endpoint |
| `make flat-timing`, `make clock-skew` | timing across the levels, lite_clk insertion skew |
| `make eco-trial` | the trial A1 ECO on the routed consistency unit |
| `make bump-sources` | the top's supply sources at the assumed bumps |
| `make model` | the Murphi models (outside CI, about three minutes) |

## Status

Closed: the specification and review table, the Murphi models, the RTL of every unit at full size, the
testbench with twelve runs, synthesis, placement, clock trees and routing to GDS at every level, sign-off runs of the
partitions (both OPEN), the clk and lite_clk skew check (PASS) and the project checks on the final databases.

Open (signoff/pending lists each item): the slice's remaining router markers and what they cause, the top's
timing, slew, clock and IR misses and a whole sign-off run of the top that completes, the top's spare reach,
flat timing (setup -40.8 ps, hold -10.2 ps), and a run of `make signoff` from a clean checkout: the run made
here rebuilt the top from its floorplan and reused the partitions' routed stages, whose inputs were unchanged.
