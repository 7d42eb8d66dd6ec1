# Chivilcoy-FWU

Chivilcoy-FWU is the flow-guided feature warper of our video perception NPU. It backward-warps the previous
frame's 64-channel INT8 feature map along per-pixel forward flow, flags the pixels that a forward-backward flow
check finds occluded, and zeroes them before temporal fusion. It is built in ASAP7 for 1.06 GHz (943 ps at SS,
0.63 V, 100 C) as a top level and two hardened partitions: a warp slice of 16 channels, placed four times, and a
consistency unit. A 16-slot tile cache refills features, backward flow and confidence over a 256-bit AXI4 read
port.

![Routed consistency unit: five 256x32 SRAMs, two on the west and three on the east of the logic, pins on the north edge](runs/fwu_consistency_final.png)

The design is not signed off. Every level is routed to a GDS, and each has a completed sign-off run in both
modes (build/signoff-full, from `make signoff-runs`). The consistency unit is OPEN on one M4 spacing marker. The
warp slice is OPEN: its detailed route stops after 12 passes with 2,152 router markers at the top of its logic
column, which leave shorts, DRC and LVS misses there, a setup miss of 34.1 ps and clock slew of 62.3 ps. The
top (T5, runs/top_third_pass.rst) routed with no router marker; its run shows the slice's DRC and LVS misses
through the slice's layout, setup -55.4 ps on the refill port's inputs, two buffers 5 ps over the slew limit,
clock slew and port skew at a few registers, and a static drop of 2.03% (VDD) and 2.28% (VSS) against 2% at one
spot of clock buffers. signoff/pending lists every
open item with its figure.

The top's sign-off run needs about 67 GB at its peak, most of it in the `signoff` process while it prepares the
DRC windows. On a 48 GB machine give it swap (70 GB served here); without it the kernel kills the run.

## Targets and results

Figures come from the runs named in the last column.

| target | specification | measured | run |
|---|---|---|---|
| clock | 943 ps at SS, 5% OCV | sign-off, extracted: unit +41.2 ps setup, +1.1 ps hold; slice -34.1 ps setup (80 endpoints, unfinished route), +1.1 ps hold; top T5 -55.4 ps setup (refill port inputs, 62 endpoints), hold met (+1.9 ps) | build/signoff-full (make signoff-runs), runs/top_third_pass.rst |
| hit throughput | 16/LANES cycles a pixel, at most 4.0 (LANES = 4) | 4.0 | bench `+test=workload`, runs/refill_queue_reserve.rst |
| hit latency | at most 24 cycles | 23 cycles | bench `+test=workload`, runs/refill_queue_reserve.rst |
| cells | about 118,000 (22,000 a slice, 20,000 unit, 10,000 top) | 116,914 synthesized: 18,613 a slice, 22,758 unit, 19,704 top | `make synth-all` |
| SRAM macros | 22 | 22 | design |
| SLVT share | at most 32% at each level | 20.6% slice, 18.9% unit, 23.2% top (synthesis) | `make synth-all` |
| utilization | 54% slice, 56% unit at the start | routed: slice 61.0%, unit 59.1% (flow, with hold cells); top spine 15.4% | runs/runs.rst, `make check-floorplan` |
| coverage | 90% lines and branches | top 100% lines, 99.5% branches (one else of the tile cache's S6 update); partitions 100% lines and branches | `make ci-design`; build/signoff-full (signoff coverage) |
| mutants | 26 of 30, and 14 of 20 in control logic | top 30 of 30 and 19 of 20, unit 28 of 30 and 20 of 20, slice 30 of 30 and 18 of 20 | runs/mutants.rst |
| spare cells | about 2% of cell area, every cell within 25 um of a group | unit routed 2.18% (12.8 um); slice 2.16% (13.3 um, placed); top T5 routed 1.92% (23.8 um) | `make check-floorplan` (build/signoff-full) |
| routing, DRC, LVS | no marker | unit: 1 M4 spacing marker, DRC and LVS pass; slice: 2,152 router markers after 12 passes, 203 DRC markers, 70 LVS shorts; top T5: no router marker, 71 DRC markers and 5 LVS shorts, all from the slice's crowded area seen through its layout | build/signoff-full, runs/top_third_pass.rst |
| IR drop, power | 2% top, 1% partition | unit 0.56%, 30.1 mW; slice 0.80%, 41.3 mW (TT); top T5 2.03% VDD, 2.28% VSS (open), 210.4 mW with the partitions | build/signoff-full, runs/top_third_pass.rst |
| lite_clk skew (DR-9) | within 40 ps at every corner | flat check on the routed levels with the top T5: at most 24.7 ps (SS), 23.6 ps (TT), 24.0 ps (FF) | runs/top_third_pass.rst, `make clock-skew` (build/signoff-full) |
| A1 reserve (DR-5) | 100 ps at SS on the compare endpoint | +673.4 ps; with the A1 change +654.6 ps | runs/a1_eco.rst (`make a1`) |

LANES was set to 4 after the first synthesis (runs/first_synthesis.rst): four lanes bring the slice nearest its
22,000-cell estimate (18,972 mapped cells against 32,690 at eight lanes), so a pixel takes four cycles on hits,
which the throughput goal now allows.

## RTL freeze

The RTL was frozen at commit c9911e3 (rtl/ unchanged from 0b24194 to that commit). The A1 unit change needs one
spare flop, not two (runs/a1_eco.rst).

Two RTL changes came after the freeze. The first one's reason is the slice's route. The warp slice's refill data port is
128 bits wide instead of 256, because the slice's detailed route cannot finish where the wires of its 497 north
pins enter the logic column (run record First full pass: the top routed, the slice's route capped, section
Detailed routes with a pass cap). A slice now takes a feature beat as two bank words in consecutive cycles, fed
from a register of its own in the spine above it, which leaves it 369 pins. Its last refill write can land a cycle
later, so a slot turns valid one cycle later and a refill takes one cycle more. Hit latency and throughput are
unchanged. The layout figures above come from the RTL before this change. Since then every level has been
synthesized, the slice placed and checked, and `make ci` passes. Nothing has been routed with the new port
(Chivilcoy-FWU specification, section Refill).

The second one is in the tile cache, the front end and the register block: the prefetch limit of the refill
queue became the register PREFETCH at 0x38 (field RESERVE, reset value 4), and a demand miss that finds the
queue full waits while prefetch allocates nothing. The field was first placed in CTRL[6:4], where the usual
enable, a write of 0x1 to CTRL, set it to 0, so it was moved to a register of its own. With the fixed limit a
demand miss could never find the queue full, so the A1 status bit that reports that condition could never be set
or tested at the ports (Chivilcoy-FWU specification, section Refill queue). The top's layout and its sign-off
run above were built from the netlist before this change and are still to be redone
(runs/refill_queue_reserve.rst).

Both changes were then reviewed against the requirements and the specification alone (design review, DR-15 to
DR-29). The findings were settled in the specification, and none showed a fault of the RTL beyond the register
move above (runs/refill_review.rst). The testbench runs that these findings call for are in the bench's misses,
backpressure and refill_queue runs (runs/mutants.rst). The cache controller keeps ``demand_miss_waiting`` and
``refill_queue_full`` through synthesis, as the A1 top change needs.

The outline goals (at most 78,810 um2, width over height 1.52 to 1.68) joined the limits at RTL freeze. The
top's T5 outline of 337.77 x 226.80 um was 1.49:1, because the flow queue SRAM stood upright in the spine. The
queue now stands at the west end of the partition row, and the top is 351.11 x 221.13 um (77,641 um2, 1.588:1),
which a sign-off run of the goals passes on the new top's global route (runs/top_outline.rst). That top has not
been routed yet.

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
| eco/ | the A1 RTL patch and the A1 ECO scripts on the routed A0 databases |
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
| `make a1` | A1 of the unit and the top from their routed A0 databases: RTL patch on a copy, ECO, GDS |
| `make a1-clamp-align`, `make a1-spares`, `make a1-xor` | the unit's flag alignment in simulation, spare cells taken by each change (at most 30), XOR of A0 and A1 below M1 |
| `make handoff` | GDS, LEF, Liberty (SS, TT, FF), netlist, SPEF per corner and SDC per mode of A0 and A1, top and partitions, under build/handoff |
| `make bump-sources` | the top's supply sources at the assumed bumps |
| `make model` | the Murphi models (outside CI, about six and a half minutes) |

## Status

Closed: the specification and review table, the Murphi models, the RTL of every unit at full size, the
testbench with twelve runs, synthesis, placement, clock trees and routing to GDS at every level, a completed
sign-off run of every level (all OPEN), the clk and lite_clk skew check, and the project checks on the final
databases, of which the floorplan, spare and scan checks pass at every level.

Open (signoff/pending lists each item): the slice's remaining router markers and the DRC and LVS misses they
cause at both levels, the top's refill port timing (setup -55.4 ps), two buffers over the slew limit, clock
slew and port skew at a few registers, the IR spot at the flow queue's clock buffers, flat timing (setup
-48.3 ps, hold -4.2 ps, one crossing path 2.5 ps under its hold margin), and a run of `make signoff` from a
clean checkout: the runs here reused the partitions' routed stages, whose inputs were unchanged.
