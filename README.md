# Chivilcoy-FWU

Chivilcoy-FWU is the flow-guided feature warper of our video perception NPU. It backward-warps the previous
frame's 64-channel INT8 feature map along per-pixel forward flow, flags the pixels that a forward-backward flow
check finds occluded, and zeroes them before temporal fusion. It is built in ASAP7 for 1.06 GHz (943 ps at SS,
0.63 V, 100 C) as a top level and two hardened partitions: a warp slice of 16 channels, placed four times, and a
consistency unit. A 16-slot tile cache refills features, backward flow and confidence over a 256-bit AXI4 read
port.

![Routed consistency unit: five 256x32 SRAMs, two on the west and three on the east of the logic, pins on the north edge](runs/fwu_consistency_final.png)

The design is not signed off. This pass made the warp slice's detailed route converge (zero router markers,
DRC and LVS clean), cleared the consistency unit's M4 marker, redrew the top at 351.11 x 221.13 um (1.588:1),
added a timing ECO stage at every level, and brought in two RTL changes after freeze with their reviews. The
partitions' sign-off runs are OPEN on one item each: the slice on setup (-15.8 ps at SS on 20 endpoints) and
the unit on static drop (1.02% against 1%). The new top, T7, routed with no marker and met setup on its extracted
wires (+2.3 ps at SS), and its hold ECO round was running when these records were written
(runs/top_integration.rst), so the top has no sign-off run on its current design, and its pending rows
still carry the figures of T5, the last top with a complete sign-off run (runs/top_third_pass.rst).
signoff/pending lists every open item with its figure.

The top's sign-off run needs about 67 GB at its peak, most of it in the `signoff` process while it prepares the
DRC windows. On a 48 GB machine give it swap (70 GB served here); without it the kernel kills the run.

## Targets and results

Figures come from the runs named in the last column.

| target | specification | measured | run |
|---|---|---|---|
| clock | 943 ps at SS, 5% OCV | sign-off, extracted: unit +25.1 ps setup, +5.8 ps hold; slice -15.8 ps setup (20 endpoints), +6.3 ps hold; top T5 -55.4 ps setup (refill port inputs, 62 endpoints), +1.9 ps hold; top T7 routed and extracted +2.3 ps setup, -5.1 ps hold at FF before its ECO round, not yet judged by sign-off | build/signoff-full (make signoff-run-LEVEL), runs/slice_setup.rst, runs/top_integration.rst |
| hit throughput | 16/LANES cycles a pixel, at most 4.0 (LANES = 4) | 4.0 | bench `+test=workload`, runs/refill_queue_reserve.rst |
| hit latency | at most 24 cycles | 23 cycles | bench `+test=workload`, runs/refill_queue_reserve.rst |
| cells | about 118,000 (22,000 a slice, 20,000 unit, 10,000 top) | 116,914 synthesized: 18,613 a slice, 22,758 unit, 19,704 top | `make synth-all` |
| SRAM macros | 22 | 22 | design |
| outline | at most 78,810 um2, width over height 1.52 to 1.68 | 351.11 x 221.13 um, 77,641 um2, 1.588:1 | sign-off goals on the T6 global route, runs/top_outline.rst |
| SLVT share | at most 32% at each level | 20.6% slice, 18.9% unit, 23.3% top (synthesis) | `make check-slvt` |
| utilization | 54% slice, 56% unit at the start | routed: slice 62.9%, unit 59.2% (with hold cells); top T7 placed 14.4% | `make check-floorplan` (build/signoff-full), runs/runs.rst |
| coverage | 90% lines and branches | top 100% of 811 lines and 184 branches; partitions 100% lines and branches | runs/mutants.rst |
| mutants | 26 of 30, and 14 of 20 in control logic | top 30 of 30 and 19 of 20, unit 28 of 30 and 20 of 20, slice 30 of 30 and 18 of 20 | runs/mutants.rst |
| spare cells | about 2% of cell area, every cell within 25 um of a group | unit routed 2.17% (12.9 um); slice routed 2.05% (13.0 um); top T5 routed 1.92% (23.8 um), T7 placed farthest cell 19.9 um | `make check-floorplan` (build/signoff-full) |
| routing, DRC, LVS | no marker | unit and slice: no router marker, DRC and LVS pass; top T5: no router marker, 71 DRC markers and 5 LVS shorts from the old slice's crowded area; top T7: no router marker, ECO round under way | build/signoff-full, runs/slice_route_closure.rst, runs/top_third_pass.rst |
| IR drop, power | 2% top, 1% partition | unit 1.02% (open), 30.1 mW; slice 0.74%, 41.7 mW (TT); top T5 2.03% VDD, 2.28% VSS (open), 210.4 mW with the partitions | build/signoff-full, runs/unit_macro_spacing.rst, runs/top_third_pass.rst |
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
unchanged. The slice with the new port routes with no marker (runs/slice_route_closure.rst), and the top T7 is
built on it (Chivilcoy-FWU specification, section Refill).

The second one is in the tile cache, the front end and the register block: the prefetch limit of the refill
queue became the register PREFETCH at 0x38 (field RESERVE, reset value 4), and a demand miss that finds the
queue full waits while prefetch allocates nothing. The field was first placed in CTRL[6:4], where the usual
enable, a write of 0x1 to CTRL, set it to 0, so it was moved to a register of its own. With the fixed limit a
demand miss could never find the queue full, so the A1 status bit that reports that condition could never be set
or tested at the ports (Chivilcoy-FWU specification, section Refill queue). T5's layout and its sign-off run above
were built from the netlist before this change, and T7 from the netlist after it (runs/refill_queue_reserve.rst).

Both changes were then reviewed against the requirements and the specification alone (design review, DR-15 to
DR-29). The findings were settled in the specification, and none showed a fault of the RTL beyond the register
move above (runs/refill_review.rst). The testbench runs that these findings call for are in the bench's misses,
backpressure and refill_queue runs (runs/mutants.rst). The cache controller keeps ``demand_miss_waiting`` and
``refill_queue_full`` through synthesis, as the A1 top change needs.

The outline goals (at most 78,810 um2, width over height 1.52 to 1.68) joined the limits at RTL freeze. The
top's T5 outline of 337.77 x 226.80 um was 1.49:1, because the flow queue SRAM stood upright in the spine. The
queue now stands at the west end of the partition row, and the top is 351.11 x 221.13 um (77,641 um2, 1.588:1),
which a sign-off run of the goals passes on the new top's global route (runs/top_outline.rst).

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
| doc/ | specification (plan.rst), interface specification, design review, integration notes |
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
| `make layout-record LEVEL=...` | a picture of the level's GDS with its metals, copied to runs/ |
| `make model` | the Murphi models (outside CI, about six and a half minutes) |

## Status

Closed: the specification and review table (DR-1 to DR-29), the Murphi models, the RTL of every unit at full
size with the two changes after freeze, the testbench with twelve runs (100% lines and branches), synthesis at
every level, the slice's and the unit's routes to GDS with no router marker and clean DRC and LVS, the top's
outline goals, the timing ECO stage at every level, and the project checks on the partitions (floorplan,
spares, scan shift, four-state reset, SLVT share, the A1 compare reserve). For A1: the unit's metal-only change
on its routed A0 database (five spare cells, no cell added or moved, A1 sign-off open only on the A0 unit's drop), the A1 testbench as a patch, the spare
count, the XOR below M1, the A1 sign-off configurations and `make handoff`.

Open (signoff/pending lists each item with its figure):

- the slice's setup, -15.8 ps at SS on 20 lane registers fed by the S14 broadcast (runs/slice_setup.rst);
- the unit's static drop, 1.02% against 1% at two stacked clock buffers beside bank 0 (runs/unit_macro_spacing.rst);
- the top T7: its hold ECO round (hold -5.1 ps at FF when routed), the final stage and its sign-off run; until then the top's rows
  carry T5's figures, and flat timing and the clock-skew check have not run on T7;
- A1 of the top (needs the final A0 top), the A1 sign-off runs, hand-off from the final databases and the
  release;
- a run of `make signoff` from a clean checkout. This pass reused the partitions' routed stages where their
  inputs were unchanged.
