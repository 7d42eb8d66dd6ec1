# Chivilcoy-FWU

Chivilcoy-FWU is the flow-guided feature warper of our video perception NPU. It backward-warps the previous
frame's 64-channel INT8 feature map along per-pixel forward flow, flags the pixels that a forward-backward flow
check finds occluded, and zeroes them before temporal fusion. It is built in ASAP7 for 1.06 GHz (943 ps at SS,
0.63 V, 100 C) as a top level and two hardened partitions: a warp slice of 16 channels, placed four times, and a
consistency unit. A 16-slot tile cache refills features, backward flow and confidence over a 256-bit AXI4 read
port.

![Routed A0 top of release 1.1, second layout round (the release run of 95b3533), drawn from its GDS with its metals: the spine along the north edge, the flow queue SRAM and four warp slices in the row below, the consistency unit at the east end, the M8/M9 supply mesh over all (flow/lib/gds_image.py, the picture that make layout-record draws)](runs/fwu_top_gds.png)

**Release 1.1 is signed off**: every level of both revisions has SIGNOFF PASS in release mode and every
project check passes, in `make signoff SIGNOFF_FLAGS=--release` run in one clean clone (runs/release_1_1.rst).
Release 1.0 (commit 3568f3e) took a frame's first beat during a `lite_rst_n` alone, and the top's front end
now holds `s_axis_flow_tready` low in that reset (section RTL freeze). The clone's build folder started empty
at 2265c09. Its first top missed the lite_clk skew limit (50.7 ps at SS against 40 ps), so the top's
global-route stage now trims the lite_clk tree's root chain to the extremes of the lite_clk / clk register
pairs, and a second start of the target in the clone, at e2ce8e7 (brought forward to 95b3533, a change of the
clock skew check alone, while the top was routing), rebuilt the top from its global route, made A1 from it, and
ran every sign-off run and check. Its verdict table reads 27 of 27 steps passed. No single start from an
empty folder at the final flow has ended; the record gives the build's history.

One start of the target from an empty folder takes about seven hours on this 15-core machine. The top's
sign-off run once needed about 67 GB at its peak, most of it in the `signoff` process while it prepared the
DRC windows, and whole release runs have peaked between 16 and 41 GB. On a 48 GB machine, give it swap all
the same (a 32 GB swap file served here).

## Targets and results

Figures come from release 1.1, the target's run in its clean clone (runs/release_1_1.rst, sections Second
layout round and The A1 top and the target's verdict). "sign-off" is that run's `signoff run --release` of the
level, and the project checks are the target's own check step. The partitions give the same value for every
sign-off figure as release 1.0's. Rows that name another run say so.

| target | specification | A0 | A1 | run |
|---|---|---|---|---|
| sign-off | SIGNOFF PASS at every level | unit PASS (28 checks), slice PASS (28), top PASS (30) | unit PASS (30 checks), top PASS (31 checks); the slice is A0's | sign-off |
| clock | 943 ps at SS, 5% OCV | setup/hold at SS: unit +35.5/+5.6 ps, slice +5.06/+6.2 ps, top +6.3/+23.3 ps; hold at FF: unit +5.8, slice +2.0, top +4.6 ps | setup/hold at SS: unit +39.0/+9.1 ps, top +4.6/+22.4 ps; hold at FF: unit +6.1, top +3.8 ps | sign-off |
| flat timing | the top with its partitions | setup +5.1 ps at SS, hold +2.1 ps at FF (inside a slice), both modes; pass | setup +4.3 ps, hold +2.1 ps, both modes; pass | `make flat-timing`, `make a1-flat-timing` |
| stall share (DR-6) | stall paths met across the levels | every stall path met at SS: the slices' clock-gate enables by 102.6 ps or more, the unit's SRAM enables by 124.5 ps | slices 98.9 ps or more, unit 114.3 ps | `make flat-timing`, `make a1-flat-timing` |
| lite_clk skew (DR-9) | within 40 ps at every corner, 60 ps of hold between the clocks | at most 32.4 ps (SS), 33.0 ps (TT), 34.9 ps (FF); 74.9 ps of hold at FF | at most 34.4 ps (SS), 33.3 ps (TT), 34.9 ps (FF); 75.7 ps of hold at FF | `make clock-skew`, `make flat-timing`, their `a1-` forms |
| hit throughput | 16/LANES cycles a pixel, at most 4.0 (LANES = 4) | 4.0 | 4.0 | sign-off bench `+test=workload` |
| hit latency | at most 24 cycles | 23 cycles | 23 cycles | sign-off bench |
| cells | about 118,000 (22,000 a slice, 20,000 unit, 10,000 top) | 118,443 synthesized: 18,944 a slice, 22,758 unit, 19,909 top | unit 22,708, top 19,801 synthesized | sign-off figure `synth_cells` |
| SRAM macros | 22 | 22 | 22 | design |
| outline | at most 78,810 um2, width over height 1.52 to 1.68 | 351.11 x 221.13 um, 77,641 um2, 1.588:1 (goals pass) | same (metal-only) | top sign-off goals |
| SLVT share | at most 32% at each level | final databases: slice 16.6%, unit 14.8%, top 9.7% (synthesis 22.4%, 18.9%, 23.5%) | not run | `make check-slvt` |
| routing, DRC, LVS | no marker | unit, slice and top: no router marker, DRC and LVS pass | unit and top: no marker, DRC and LVS pass | sign-off |
| macros and views | the layout made with the views that sign-off reads | unit, slice and top pass | unit and top pass | sign-off `macros` |
| slew | 320 ps | worst at SS: slice 312.3 ps, unit 258.0 ps, top 290 ps | unit 258.0 ps, top 290.2 ps | sign-off `electrical` |
| clock slew | 60 ps | unit 50.0 ps, slice 54.0 ps, top 34.5 ps (TT) | unit 50.0 ps, top 34.4 ps | sign-off `clocks` |
| IR drop | 2% top, 1% partition | unit 0.61%, slice 0.72%; top 1.90% (VDD) and 1.60% (VSS) at the assumed bumps; 0.88% and 0.88% with the bumps shifted by 40 um (development top T9, runs/top_t9.rst) | unit 0.61%; top 1.90% (VDD), 1.60% (VSS) | sign-off, `make ir-margin` |
| power at the workload (TT) | | unit 30.1 mW, slice 41.5 mW, top 210.2 mW with the partitions | unit 30.1 mW, top 210.2 mW | sign-off `power` |
| coverage | 90% lines and branches | 100% lines and branches at every level (top: 819 lines, 186 branches) | 100% (A1 bench; top: 824 lines, 188 branches) | sign-off `coverage` |
| mutants | 26 of 30, and 14 of 20 in control logic | top 30 of 30 and 19 of 20, unit 28 of 30 and 20 of 20, slice 30 of 30 and 17 of 20 | unit 28 of 30 and 20 of 20, top 30 of 30 and 19 of 20 | sign-off `mutants`, runs/mutants.rst |
| spare cells | about 2% of cell area, every cell within 25 um of a group | slice 2.05% (13.3 um), unit 2.18% (12.8 um), top 1.77% (20.3 um) | unit: 5 spare cells taken, top: 15, of 30 allowed each | `make check-floorplan`, `make a1-spares` |
| utilization | 54% slice, 56% unit at the start, at most 72% | routed: slice 61.5%, unit 59.0%, top 17.3% | as A0 | `make check-floorplan` |
| scan | every chain shifts | slice 6 chains, unit 5, top 45 chains through the partitions (17,139 flops) | unit 5 chains, top 45 chains (17,139 flops) | `make check-scan`, `make a1-scan` |
| reset | no unknown control output after reset | 14 outputs known 200 cycles after rst_n | not run | `make check-reset` |
| metal-only A1 | no cell added or moved, XOR below M1 empty | | unit and top: 0 cells added or moved, clock tree and base layers unchanged, 0 differences below M1 | A1 sign-off `frozen` and `goals`, `make a1-xor` |
| A1 reserve (DR-5) | 100 ps at SS on the compare endpoint | +669.2 ps | +627.8 ps (development A1 unit, runs/a1_eco.rst) | `make check-compare` |

LANES was set to 4 after the first synthesis (runs/first_synthesis.rst): four lanes bring the slice nearest its
22,000-cell estimate (18,972 mapped cells against 32,690 at eight lanes), so a pixel takes four cycles on hits,
which the throughput goal now allows.

## RTL freeze

The RTL was frozen at commit c9911e3 (rtl/ unchanged from 0b24194 to that commit). The A1 unit change needs one
spare flop, not two (runs/a1_eco.rst).

Four RTL changes came after the freeze. The first one's reason is the slice's route. The warp slice's refill data port is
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
or tested at the ports (Chivilcoy-FWU specification, section Refill queue). The top T5 was built from the netlist
before this change, and T7 and T8, whose sign-off run is in the table above, from the netlist after it
(runs/refill_queue_reserve.rst).

The third one is in the warp slice: each lane selects its first-pass operands, and the holding register's bytes
for that lane, on a copy of the S14 valid register of its own (``s14_lane_valid``), while ``s14_valid`` keeps the
pass valid bits and the clock-gate enables. The one register fed all four lanes through a buffer tree over the
whole column, and every setup miss of the slice in the clean build of 3872ee8 started there
(runs/slice_s14_duplication.rst, runs/slice_broadcast_skew.rst). Port behaviour is unchanged: the bench, the
equivalence proof and the RTL comparison of sign-off passed on it.

The fourth one is in the top: the flow front end's port ready is the AND of both reset port registers
(``rst_port_q & lite_rst_port_q``). With the ``rst_n`` register alone, ``s_axis_flow_tready`` stayed high for
five ``clk`` cycles after the ``lite_clk`` edge that first samples ``lite_rst_n`` low, and a first beat taken at
the fifth was staged with the registers' reset values (runs/release_1_1.rst). The bench's resets run offers a
first beat at each of these edges and fails without the change.

The first two changes were then reviewed against the requirements and the specification alone (design review, DR-15 to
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
| signoff/ | sign-off configurations, the locked limits and the top's bump sources |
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
| `make cts`, `make global-route`, `make route`, `make eco`, `make final LEVEL=...` | clock tree, routing, timing ECO on extracted parasitics ending with a round of threshold swaps, fill and GDS |
| `make views LEVEL=...` | a routed partition's LEF and Liberty, one corner a session, for the top |
| `make signoff` | every level from its sources to GDS, `signoff run` of each, the project's checks (A1's too), a verdict table; `SIGNOFF_FLAGS=--release` for the release, which then runs without `--record` |
| `make signoff-verdict` | the target's last step: passes only when its verdict table has a pass line for each of the 27 steps (`SIGNOFF_VERDICTS` to read another table) |
| `make check-floorplan LEVEL=...`, `make check-scan LEVEL=...` | floorplan, spare and scan targets; scan shift through every chain |
| `make check-reset`, `make check-slvt`, `make check-compare` | four-state reset check, SLVT share, the A1 reserve of the compare endpoint |
| `make flat-timing`, `make clock-skew` | timing across the levels, lite_clk insertion skew; `make a1-flat-timing`, `make a1-clock-skew` on the A1 sign-off runs |
| `make a1` | A1 of the unit and the top from their routed A0 databases: RTL patch on a copy, ECO, GDS |
| `make a1-clamp-align`, `make a1-spares`, `make a1-xor`, `make a1-scan` | the unit's flag alignment in simulation, spare cells taken by each change (at most 30), XOR of A0 and A1 below M1, scan shift of the A1 databases |
| `make handoff` | GDS, LEF, Liberty (SS, TT, FF), netlist, SPEF per corner and SDC per mode and corner of A0 and A1, top and partitions, under build/handoff |
| `make bump-sources` | the top's supply sources at the assumed bumps |
| `make ir-margin` | the top's static drop with the bump array shifted by BUMP_SHIFT (40 um) |
| `make layout-record LEVEL=...` | a picture of the level's GDS with its metals, copied to runs/ |
| `make model` | the Murphi models (outside CI, about six and a half minutes) |

## Status

Closed: the specification and review table (DR-1 to DR-29), the Murphi models, the RTL of every unit at full
size with the four changes after freeze, the testbench with twelve runs (100% lines and branches), synthesis at
every level, sign-off of both revisions of release 1.1 at every level in release mode from a clean clone, with
every check of the target passing (runs/release_1_1.rst), flat timing across the levels, the stall's share at the
clock-gate enables (DR-6), the lite_clk skew and the crossing hold between the clocks (DR-9), the timing ECO
stage with its threshold-swap round, and the project checks named in the table. For A1: the unit's metal-only
change (five spare cells) and the top's (15 spare cells), each with no cell added or moved, the clock tree and
base layers unchanged and the XOR below M1 empty; A1's flat timing, clock skew and scan shift; the A1 testbench
as a patch; the A1 sign-off configurations; and `make handoff` in the release clone, whose SDC files each pass
a plain OpenSTA session (doc/integration.rst, section Hand-off files).

Open, and weaknesses found:

- Release 1.1 is two starts of the target in one clean clone: the first from an empty folder at 2265c09
  (brought forward to 4f4da38 before any sign-off step), the second at e2ce8e7 and then 95b3533 on the first
  one's databases, rebuilding the top from its global route on. A start from an empty folder at 9eb7c36
  (records only after 95b3533) gave the same sign-off figures for the unit, its A1 and the slice, and the
  same A0 top databases, final one included, byte for byte; it was stopped before the top's own sign-off run
  and the A1 top, so no single start at the final flow has ended (runs/release_1_1.rst, section Clean
  start at 9eb7c36). One takes about seven hours here.
- The lite_clk skew passes with 5.1 ps to spare (34.9 ps at FF, in both revisions): the clk registers that meet
  lite_clk stand in two groups about 60 ps apart at SS, so the trim can centre the pairs but not narrow them.
- The tree stage balances the lite_clk tree on a placement estimate with the clock wires as M5, which reads
  the lite_clk / clk pairs 7 to 13 ps higher than the routes do; the top's global-route stage corrects the
  chain on the global routes, which read within 3 ps of the final routes (runs/release_1_1.rst, section
  Second layout round).
- The bench's frames of the largest sizes are cut to stay within its run watchdog of 150,000 cycles: the
  frames run takes the first tile row of a 2048 x 16 frame (tile columns 0 to 255), and the borders run the
  first 544 rows of a 16 x 2048 frame with its flow 500 pixels down (tile rows 62 to 130). No run ends a frame
  of either largest size (runs/mutants.rst, section Frames at the largest sizes). Release 1.1 was signed off
  with the bench before these frames; on the present bench the bench, coverage and mutants parts of every
  level's sign-off configuration passed, and gate simulation has not run.
- The resets run of the bench keeps one clk to lite_clk phase (the bench has no other), idle frames only and the
  same ALPHA, BETA and PREFETCH for every frame, and does not offer a beat at l0 itself (runs/release_1_1.rst,
  section Test).
- The A1 top's hold at FF is +3.8 ps, 0.8 ps under A0's: the A1 round routes every wire of the top again from
  its guides, the clock's among them (runs/a1_eco.rst).
- The warp slice's hold at FF, +2.02 ps in the release run, is below the 6 ps that the partitions keep for
  flat timing (its ECO round repairs hold to 2 ps, since its hold buffers at 6 ps left router markers,
  runs/slice_broadcast_skew.rst). Wire values fitted to the slice's extracted routes did not narrow the gap of
  35 to 45 ps between its global and its detailed routes, and were not kept (same record).
- The output FIFO's gates enabled without tready (branch output-mux, runs/output_fifo_hold_mux.rst) stays a
  trial; the SLVT gates took its place.
- The partitions' Liberty views leave out the constraints' derates (OpenROAD's `write_timing_model` does not
  apply them), so the top alone reads paths into a partition better than flat timing does: 63.6 ps on the
  stall path into a slice in T8. Flat timing is the check across the levels, and the integration notes say so
  (doc/integration.rst, section Hand-off files).
- The incremental ECO route at the top stops with DRT-1231 for a reason not traced; the top's ECO and A1
  change route the whole top again from its guides instead (runs/top_t9.rst).
- The list of the kit's Liberty files is written twice, in flow/lib/setup.tcl and in
  flow/lib/handoff_liberty.tcl.
