# Chivilcoy-FWU

Chivilcoy-FWU is the flow-guided feature warper of our video perception NPU. It backward-warps the previous
frame's 64-channel INT8 feature map along per-pixel forward flow, flags the pixels that a forward-backward flow
check finds occluded, and zeroes them before temporal fusion. It is built in ASAP7 for 1.06 GHz (943 ps at SS,
0.63 V, 100 C) as a top level and two hardened partitions: a warp slice of 16 channels, placed four times, and a
consistency unit. A 16-slot tile cache refills features, backward flow and confidence over a 256-bit AXI4 read
port.

![Routed top T8 drawn from its GDS with its metals: the spine along the north edge, the flow queue SRAM and four warp slices in the row below, the consistency unit at the east end, the M8/M9 supply mesh over all (flow/lib/gds_image.py as make layout-record runs it, this pass)](runs/fwu_top_gds.png)

The design is not signed off. Both partitions are: the consistency unit and the warp slice each have SIGNOFF
PASS on their final databases, and so does the unit's A1 revision (build/signoff-full, commits efcea83,
792c221 and 20632bd). The unit's static drop was fixed in its power grid (runs/unit_supply_drop.rst), and the
slice's setup by hanging its S14 broadcast's clock gates higher up the tree and a last round of threshold swaps
on the timing ECO's own routes (runs/slice_setup.rst).

The top T8, built again from its floorplan on the partitions' final views, is SIGNOFF OPEN on one item, slack
(runs/top_t8.rst). Setup misses by 9.2 ps at SS on 9 endpoints of the refill port (a refill data register and
eight clones of the slice data clock gate), and hold by 1.2 ps at FF on one scan input fed straight from a
spare flop. Its timing ECO round, which repairs such misses with new cells, cannot finish its detailed route:
the router stops with DRT-1231 (a scan pin without an access point) in its third pass, five times in T7 and T8.
The top's ECO therefore changes cells by threshold swaps only, which do not reach these paths. Everything else
passes, among it DRC, LVS, the slice abstract that the top was built with, slew (304.4 ps against 320),
clocks, static drop (1.90% against 2%) and the outline goals. A1 of the top, the release and a run of
`make signoff` from a clean checkout are not done. signoff/pending lists every open item with its figure.

The top's sign-off run once needed about 67 GB at its peak, most of it in the `signoff` process while it
prepared the DRC windows; on a 48 GB machine give it swap (a 32 GB swap file served here).

## Targets and results

Figures come from the runs named in the last column; "sign-off" means the level's `signoff run` in
build/signoff-full of this pass: the unit at commit efcea83, its A1 at 792c221, the slice at 20632bd and the
top T8 on commit 58f9252 (its records in the commits after it). A1 of the top was not signed off, so its column
holds the unit only unless a row says otherwise.

| target | specification | A0 | A1 | run |
|---|---|---|---|---|
| sign-off | SIGNOFF PASS at every level | unit PASS, slice PASS; top T8 OPEN (28 checks pass; open: slack) | unit PASS; top not signed off | build/signoff-full, signoff/pending |
| clock | 943 ps at SS, 5% OCV | setup/hold at SS: unit +29.7/+5.8 ps, slice +0.26/+19.0 ps, top -9.2/+10.4 ps (setup open: 9 refill port endpoints); hold at FF: unit +6.5, slice +6.4, top -1.2 ps (open: one scan input fed from a spare flop) | unit +30.2/+6.2 ps | sign-off, runs/slice_setup.rst, runs/top_t8.rst |
| flat timing | the top with its partitions | top T8: setup -7.0 ps (stall to one SRAM address pin), hold -1.2 ps at FF (one endpoint, the top's own miss); open (T7: -57.8 ps and -17.9 ps) | not run | `make flat-timing` (build/timing) |
| stall share (DR-6) | stall paths met across the levels | clock-gate enables met by 94.8 ps or more at SS (T8) | not run | `make flat-timing` |
| lite_clk skew (DR-9) | within 40 ps at every corner, 60 ps of hold between the clocks | at most 30.3 ps (SS), 28.1 ps (TT), 29.0 ps (FF); 75.1 ps of hold at FF (T8) | not run | `make clock-skew`, `make flat-timing` |
| hit throughput | 16/LANES cycles a pixel, at most 4.0 (LANES = 4) | 4.0 | 4.0 (unit bench) | sign-off bench `+test=workload` |
| hit latency | at most 24 cycles | 23 cycles | 23 cycles | sign-off bench |
| cells | about 118,000 (22,000 a slice, 20,000 unit, 10,000 top) | 116,914 synthesized: 18,613 a slice, 22,758 unit, 19,704 top | unit 22,708 | `make synth-all`, sign-off |
| SRAM macros | 22 | 22 | 22 | design |
| outline | at most 78,810 um2, width over height 1.52 to 1.68 | 351.11 x 221.13 um, 77,641 um2, 1.588:1 (goals pass) | same (metal-only) | top sign-off goals |
| SLVT share | at most 32% at each level | final databases: slice 20.1%, unit 14.7%, top 9.5% (synthesis 20.6%, 18.9%, 23.3%) | not run | `make check-slvt` (build/signoff-full/check-slvt.log) |
| routing, DRC, LVS | no marker | unit, slice and top: no router marker, DRC and LVS pass | unit: no marker, DRC and LVS pass | sign-off |
| macros and views | the layout made with the views that sign-off reads | unit, slice and top T8 pass | unit passes | sign-off `macros` |
| slew | 320 ps | unit and slice pass; top T8 304.4 ps at SS (place6858) | unit passes | sign-off `electrical` |
| clock slew | 60 ps | unit 46.8 ps, slice 55.3 ps, top 40.8 ps (TT) | unit passes | sign-off `clocks` |
| IR drop | 2% top, 1% partition | unit 0.61%, slice 0.73%; top T8 1.90% (VDD) and 1.60% (VSS) at the assumed bumps; T7 0.85% and 0.88% with the bumps shifted by 40 um (not run on T8) | unit 0.61% | sign-off, `make ir-margin` (build/checks/ir_margin) |
| power at the workload (TT) | | unit 30.1 mW, slice 41.5 mW, top 210.1 mW with the partitions | unit 30.1 mW | sign-off `power` |
| coverage | 90% lines and branches | top 100% of 811 lines and 184 branches; partitions 100% | as A0 (A1 bench) | runs/mutants.rst, runs/a1_eco.rst |
| mutants | 26 of 30, and 14 of 20 in control logic | top 30 of 30 and 19 of 20, unit 28 of 30 and 20 of 20, slice 30 of 30 and 18 of 20 | unit as A0 | runs/mutants.rst |
| spare cells | about 2% of cell area, every cell within 25 um of a group | slice 2.07% (13.0 um), unit 2.17% (12.9 um), top 1.78% (20.7 um) | unit: 5 spare cells taken of 30 allowed | `scripts/check_floorplan.tcl` on the final databases (build/signoff-full), `make a1-spares` |
| utilization | 54% slice, 56% unit at the start, at most 72% | routed: slice 62.4%, unit 59.1%, top 17.3% | unit as A0 | `scripts/check_floorplan.tcl` |
| scan | every chain shifts | slice 6 chains, unit 5, top T8 45 chains through the partitions (17,131 flops) | not run | `scripts/scan_shift.py` on the final databases |
| reset | no unknown control output after reset | 14 outputs known 200 cycles after rst_n | not run | `make check-reset` |
| metal-only A1 | no cell added or moved, XOR below M1 empty | | unit: 0 cells added or moved, 0 differences below M1 | A1 sign-off `goals`, `scripts/gds_xor.py` |
| A1 reserve (DR-5) | 100 ps at SS on the compare endpoint | +666.4 ps | +667.7 ps | runs/a1_eco.rst |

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
or tested at the ports (Chivilcoy-FWU specification, section Refill queue). The top T5 was built from the netlist
before this change, and T7 and T8, whose sign-off run is in the table above, from the netlist after it
(runs/refill_queue_reserve.rst).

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
| `make cts`, `make global-route`, `make route`, `make eco`, `make final LEVEL=...` | clock tree, routing, timing ECO on extracted parasitics ending with a round of threshold swaps, fill and GDS |
| `make views LEVEL=...` | a routed partition's LEF and Liberty, one corner a session, for the top |
| `make signoff` | every level from its sources to GDS, `signoff run` of each, the project's checks, a verdict table |
| `make check-floorplan LEVEL=...`, `make check-scan LEVEL=...` | floorplan, spare and scan targets; scan shift through every chain |
| `make check-reset`, `make check-slvt`, `make check-compare` | four-state reset check, SLVT share, the A1 reserve of the compare endpoint |
| `make flat-timing`, `make clock-skew` | timing across the levels, lite_clk insertion skew |
| `make a1` | A1 of the unit and the top from their routed A0 databases: RTL patch on a copy, ECO, GDS |
| `make a1-clamp-align`, `make a1-spares`, `make a1-xor` | the unit's flag alignment in simulation, spare cells taken by each change (at most 30), XOR of A0 and A1 below M1 |
| `make handoff` | GDS, LEF, Liberty (SS, TT, FF), netlist, SPEF per corner and SDC per mode of A0 and A1, top and partitions, under build/handoff |
| `make bump-sources` | the top's supply sources at the assumed bumps |
| `make ir-margin` | the top's static drop with the bump array shifted by BUMP_SHIFT (40 um) |
| `make layout-record LEVEL=...` | a picture of the level's GDS with its metals, copied to runs/ |
| `make model` | the Murphi models (outside CI, about six and a half minutes) |

## Status

Closed: the specification and review table (DR-1 to DR-29), the Murphi models, the RTL of every unit at full
size with the two changes after freeze, the testbench with twelve runs (100% lines and branches), synthesis at
every level, sign-off of both partitions (SIGNOFF PASS), the top's outline goals, DRC, LVS, slew, the slice
abstract, static drop and clocks at the top, the stall's share at the clock-gate enables (DR-6), the lite_clk skew and the crossing hold between the clocks (DR-9), the timing ECO stage with
its threshold-swap round, and the project checks named in the table. For A1: the unit's metal-only change on
its final A0 database (five spare cells, no cell added or moved, XOR below M1 empty, SIGNOFF PASS), the A1
testbench as a patch, the spare count, the XOR below M1, the A1 sign-off configurations and `make handoff`.

Open (signoff/pending lists each item with its figure):

- the top T8's slack: setup -9.2 ps at SS on 9 refill port endpoints and hold -1.2 ps at FF on one scan input
  fed from a spare flop. The timing ECO round that would repair them with new cells stops in its detailed
  route with DRT-1231 on spine scan pins (five stops in four attempts over T7 and T8, cause not known), so the top's ECO
  changes cells by threshold swaps only (runs/top_t8.rst);
- flat timing across the levels: setup -7.0 ps on one stall path to an SRAM address pin and the top's own hold
  miss above (T7: -57.8 ps and -17.9 ps);
- A1 of the top: its change ran on T8, and its incremental detailed route stopped with DRT-1231 on the same
  pin as T8's own ECO route (u_output.s22_data_n[109]/SE), so A1 of the top has no database; its sign-off
  run, hand-off from the final databases and the release are not done;
- a run of `make signoff` from a clean checkout. This pass reused stages whose inputs had not changed; the
  build folders now match the committed scripts (runs/top_t8.rst, section The partitions' build folders), but
  a clean build may differ in the tree stage's mirroring choices.
