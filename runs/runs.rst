Runs
====

Placement runs at SS with ideal clocks, after repair and detailed placement. Slack is given twice. The full
figures take the functional constraints as written, where the SE paths from scan_en cannot meet their 566 ps
input budget (see scan_enable_budget.rst). The functional figures leave the paths from scan_en out. Utilization
is standard-cell area over the core less the macros, which at the top includes the channels and the keep-out.
Routing overflow is from a trial global route that is not kept.

===============  ==============  ========  ==========  =============  =============  ============  ========  ===========  =========  =============================================
level            netlist         WNS (ps)  TNS (ps)    func WNS (ps)  func TNS (ps)  hold FF (ps)  overflow  cells (um2)  util. (%)  record
===============  ==============  ========  ==========  =============  =============  ============  ========  ===========  =========  =============================================
fwu_warp_slice   first, 32,688   -200.2    -317,228    -90.4          -1,241         -7.1          not run   4,457.4      57.2       scan_enable_budget.rst
fwu_warp_slice   first, 32,688   -1,240.3  -1,649,315  +7.1           0              -7.1          not run   4,449.0      57.1       scan_enable_budget.rst, slice_scan_chains.rst
fwu_consistency  first, 34,296   -118.3    -70,857     -118.3         -10,769        -6.3          not run   4,338.5      58.2       scan_enable_budget.rst
fwu_consistency  first, 34,296   -497.2    -331,794    -81.2          -4,019         -6.3          not run   4,394.1      58.9       scan_enable_budget.rst
fwu_warp_slice   second, 18,972  -929.1    -770,880    -20.5          -66            -7.3          not run   2,696.1      58.6       top_ports_in_placement.rst
fwu_consistency  second, 22,758  -895.0    -571,786    +87.0          0              -6.6          not run   3,311.9      57.8       top_ports_in_placement.rst
fwu_top          second, 17,120  -2,098.7  -2,700,682  -95.3          -309           -9.7          not run   4,029.0      19.4       top_ports_in_placement.rst, top_spine.rst
fwu_warp_slice   second, 18,972  -1,072.8  -903,123    +5.5           0              -7.1          0         2,672.3      58.1
fwu_consistency  third, 22,758   -843.1    -603,541    +80.5          0              -9.4          0         3,291.5      57.5
fwu_top          third, 17,197   -1,915.3  -4,115,030  +15.5          0              -6.7          0         3,579.3      17.2
fwu_warp_slice   third, 18,613   -1,065.2  -822,082    -10.9          -28            -7.8          0         2,724.7      59.2       slice_route_closure.rst
fwu_top          fourth, 19,741  -2,048.3  -2,531,597  +11.5          0              -2.1          0         3,945.6      14.5       top_outline.rst
===============  ==============  ========  ==========  =============  =============  ============  ========  ===========  =========  =============================================

The netlist column counts the standard cells of the synthesized netlist where the count was taken, and the
cells column gives the placed standard-cell area. The slice's third-netlist row (the 128-bit refill port) and
the top's fourth-netlist row (that port and the outline of 351.11 x 221.13 um) are the databases of this pass.
Hold is shown for reference only, since hold repair follows the clock trees.

Pictures of the placed levels: fwu_warp_slice_place.png, fwu_consistency_place.png and fwu_top_place.png,
written by ``make place-record LEVEL=...``.

Spare groups of the current databases (``build/<level>/reports/3_place.metrics``):

===============  ======  ===================  ===========================
level            groups  share of cell area   farthest cell from a group
===============  ======  ===================  ===========================
fwu_warp_slice   42      2.18%                13.0 um
fwu_consistency  52      2.24%                12.3 um
fwu_top          60      2.15%                12.3 um
===============  ======  ===================  ===========================

Layout runs
-----------

The layout rows carry the slack of each stage with propagated clocks: after the tree and at global routing on
estimated parasitics, and for the final stage the figures of sign-off on the routed database. WNS and TNS are
the functional figures at SS (paths from scan_en left out at the earlier stages), and hold is the worst at
FF. DRC counts the detailed router's markers. Area is the standard-cell area without fill, taps and macros.
The record is partition_routing.rst, and partition_second_pass.rst for the second pass.

===============  =======================  ========  ========  ============  ========  ======  ===========
level            stage                    WNS (ps)  TNS (ps)  hold FF (ps)  overflow  DRC     cells (um2)
===============  =======================  ========  ========  ============  ========  ======  ===========
fwu_warp_slice   clock tree               +1.0      0         -6.9                            2,849.4
fwu_warp_slice   global route             +5.0      0         -7.7          0                 2,858.3
fwu_warp_slice   detailed route, stopped                                              18,481  2,858.3
fwu_consistency  clock tree               +11.8     0         +4.3                            3,442.1
fwu_consistency  global route             -19.8     -19.8     +6.0          0                 3,446.4
fwu_consistency  final, GDS               -32.5     -32.5     -4.1          0         1       3,446.4
fwu_warp_slice   clock tree (2nd)         +11.1     0         +1.8                            2,807.1
fwu_warp_slice   global route (2nd)       +3.1      0         +4.7          0                 2,797.9
fwu_warp_slice   final, 12 passes         -34.1     -831.6    -0.5                    2,152   2,807.1
fwu_consistency  clock tree (2nd)         +10.7     0         +5.2                            3,378.9
fwu_consistency  global route (2nd)       +23.1     0         +6.2          0                 3,382.1
fwu_consistency  final, GDS (2nd)         +41.4     0         -1.6                    1       3,382.1
fwu_top          clock tree (T3)          -44.2     -659.8    +3.5                            3,963.6
fwu_top          global route (T3)        -15.6     -28.3     +2.5          0                 4,007.4
fwu_top          final (T3)               -34.7     -398.8    -10.2                   0       4,007.4
fwu_top          clock tree (T4)          -25.4     -239.5    +3.2                            3,965.2
fwu_top          global route (T4)        -11.3     -11.3     +3.0          0                 4,010.6
fwu_top          final, GDS (T4)          -39.9     -186.5    -12.9                   0       4,010.6
fwu_top          clock tree (T5)          -58.2     -719.9    +4.3                            3,974.0
fwu_top          global route (T5)        -23.5     -216.8    +10.0         0                 4,111.3
fwu_top          final, GDS (T5)          -52.8     -1,046.5  -6.5                    0       4,111.3
fwu_warp_slice   clock tree (3rd)         -2.5      -2.5      +4.7                            2,876.9
fwu_warp_slice   global route (3rd)       -1.7      -1.7      +5.1          0                 2,890.2
fwu_warp_slice   final, GDS (3rd)         -30.8     -375.5    -3.8                    0       2,890.2
fwu_consistency  ECO, routed (2nd)        +41.2     0         +1.1                    1       3,382.1
fwu_consistency  clock tree (3rd)         +25.9     0         +2.7                            3,385.9
fwu_consistency  global route (3rd)       +8.0      0         +6.1          0                 3,386.7
fwu_consistency  ECO, routed (3rd)        +24.5     0         -1.3                    0       3,386.7
fwu_consistency  ECO, repaired (3rd)      +24.7     0         +5.8                    0       3,387.9
fwu_consistency  final, GDS (3rd)         +25.1     0         +5.8                    0       3,387.9
fwu_top          ECO, routed (T5)         -53.4     -1,073.1  +1.9                    0       4,111.3
fwu_top          clock tree (T6)          -5.5      -5.5      +4.1                            4,458.2
fwu_top          global route (T6)        -5.7      -5.7      +5.7          0                 4,553.3
fwu_warp_slice   ECO, routed (3rd)        -30.8     -374.9    -3.8                    0       2,890.2
fwu_warp_slice   ECO, sized (3rd)         -41.5     -343.1    +6.4                    0       2,892.7
fwu_warp_slice   ECO, swaps (3rd)         -15.8     -107.4    +6.3                    0       2,891.7
fwu_top          clock tree (T7a)         -16.5     -60.3     -4.0                            4,399.6
fwu_top          global route (T7a)       -45.6     -1,219.2  +1.0          0                 4,512.7
fwu_top          clock tree (T7)          -25.6     -187.4    -4.0                            4,400.0
fwu_top          global route (T7)        -32.5     -556.6    +5.7          0                 4,508.4
fwu_consistency  clock tree (4th)         +25.9     0         +2.7                            3,385.9
fwu_consistency  global route (4th)       +8.0      0         +6.1          0                 3,386.8
fwu_consistency  ECO, routed (4th)        +30.0     0         -2.3                    0       3,387.7
fwu_consistency  ECO, repaired (4th)      +30.0     0         +6.5                    0       3,387.7
fwu_warp_slice   clock tree (4th)         +8.4      0         +4.7                            2,861.8
fwu_warp_slice   global route (4th)       +1.4      0         +6.0          0                 2,869.5
fwu_warp_slice   ECO, routed (4th)        -27.7               -3.2                    0       2,869.5
fwu_warp_slice   ECO, swaps (4th)         -10.5     -86.1     +6.4                    0       2,870.9
fwu_warp_slice   threshold swaps (4th)    +0.3      0         +6.4                    0       2,870.9
fwu_top          final, GDS (T7, no ECO)  +0.6      0         -8.0                    0       4,508.4
fwu_top          clock tree (T8)          +7.9      0         +0.5                            4,407.9
fwu_top          global route (T8)        +4.9      0         +6.0          0                 4,678.2
fwu_top          ECO, routed (T8)         -9.2                -1.2                    0       4,678.2
fwu_top          ECO, routed again (T9)   +4.7      0         +4.7                    0       4,681.5
fwu_consistency  clock tree (clean)       +14.1     0         +6.0                            3,375.9
fwu_consistency  global route (clean)     +20.0     0         +6.1          0                 3,378.2
fwu_consistency  threshold swaps (clean)  +35.3     0         +5.8                    0       3,381.2
fwu_warp_slice   clock tree (clean)       +10.3     0         +5.6                            2,865.6
fwu_warp_slice   global route (clean)     +5.0      0         +3.5          0                 2,870.2
fwu_warp_slice   ECO, routed (clean)      -24.1     -271.8    +6.0                    0       2,870.8
fwu_warp_slice   threshold swaps (clean)  -5.9      -14.8     +6.0                    0       2,870.8
fwu_top          clock tree (clean)       -37.5     -353.0    +5.0                            4,389.7
fwu_top          global route (clean)     -28.9     -637.4    +6.0          0                 4,640.0
fwu_top          clock tree (SLVT gates)  +6.0      0         +5.9                            4,399.0
fwu_top          global route (SLVT g.)   +1.5      0         +6.1          0                 4,657.9
fwu_top          ECO, routed (SLVT g.)    +2.9      0         +4.0                    0       4,662.7
fwu_top          threshold swaps (SLVT)   +6.2      0         +4.0                    0       4,662.7
fwu_warp_slice   clock tree (copies)      +7.3      0         +6.1                            2,816.9
fwu_warp_slice   global route (copies)    +5.1      0         +3.5          0                 2,827.6
fwu_warp_slice   ECO, routed (copies)     -14.9     -93.3     +6.4                    158     2,829.3
fwu_warp_slice   threshold swaps (copies) +4.2      0         +6.4                    158     2,829.3
fwu_warp_slice   ECO, hold to 2 ps        -14.7     -76.1     +2.0                    0       2,827.6
fwu_warp_slice   threshold swaps (2 ps)   +5.1      0         +2.0                    0       2,827.6
fwu_warp_slice   slew swaps (2 ps)        +5.1      0         +2.0                    0       2,827.6
fwu_consistency  clock tree (release)     +14.1     0         +6.0                            3,375.9
fwu_consistency  global route (release)   +20.0     0         +6.1          0                 3,378.2
fwu_consistency  threshold swaps (rel.)   +35.3     0         +5.8                    0       3,381.2
fwu_warp_slice   clock tree (release)     +7.3      0         +6.1                            2,816.9
fwu_warp_slice   global route (release)   +5.1      0         +3.5          0                 2,827.6
fwu_warp_slice   ECO, routed (release)    -39.8               +1.9                    0       2,827.6
fwu_warp_slice   ECO, swaps (release)     -14.7     -76.1     +2.0                    0       2,827.6
fwu_warp_slice   threshold swaps (rel.)   +5.1      0         +2.0                    0       2,827.6
fwu_top          clock tree (release)     +6.5      0         +5.5                            4,408.1
fwu_top          global route (release)   +3.5      0         +6.0          0                 4,640.5
fwu_top          ECO, routed (release)    -7.5                -2.5                    0       4,640.5
fwu_top          threshold swaps (rel.)   +5.5      0         +4.8                    0       4,648.9
===============  =======================  ========  ========  ============  ========  ======  ===========

Rows marked (2nd) and T3 and T4 are from this pass (first_full_pass.rst). The final rows of the first pass
and the unit's (2nd) final row before its rerun were timed without wires (see first_full_pass.rst, section
Parasitics that the timer never saw); the rows above from (2nd) on read the SPEF back. T3 is the top against the
slice's global-route views, T4 the top that ``make signoff`` built again on the routed views, and T5 the top
with the dense supply mesh, the corridor spares and the split clock leaves (top_third_pass.rst). Rows of the
slice marked (3rd) are the slice with the 128-bit refill port, its refill registers at the banks' pins and the
column-top reserve at global routing (slice_route_closure.rst). The sign-off figures of the final databases are
in runs/signoff.csv and in the README.

The ECO rows time the routed database on its extracted parasitics, read for each corner, before and after
the timing ECO's repair (timing_eco.rst). The (2nd) ECO row is the second pass's unit, whose repaired round
was not saved, and the T5 row is the top before a round whose route did not end in this pass. Rows of the unit
marked (3rd) are the unit built again from its floorplan with the confidence macro clear of bank 1
(unit_macro_spacing.rst), and its final row carries the figures of its sign-off run.

T6 is the top on the 128-bit slice refill port and the outline of 351.11 x 221.13 um, taken to global
routing (top_outline.rst). The slice's ECO rows are its routed database, the stage's first round with
upsizing, and the stage that repairs setup with threshold and pin swaps only (slice_setup.rst). The sign-off
run on the last gives the same -15.8 ps. T7 is the T6 top on the merged RTL (with the PREFETCH register) and
the routed views of the slice (3rd, first ECO round) and the unit (3rd). T7a stopped at the gate to detailed
routing and T7 followed with the ready buffer at its pin (top_integration.rst).

Rows marked (4th) are from the pass after T7. The unit was built again from its floorplan with its M5 strap
pairs in the rows (unit_supply_drop.rst). The slice was built again from its placement with the S14 and valid
gates hung higher up the clock tree, and its last row is the threshold-swap round on the ECO's own extraction
(slice_setup.rst). A slice build with a 30 ps setup margin at global routing is in that record and not here,
as it was not kept. The T7 final row is the routed top without its ECO round, whose route did not finish,
with the partitions' final views (top_integration.rst); its sign-off figures are in runs/signoff.csv.

T8 is the top built again from its floorplan on the final views of both partitions, with the stall register on
a clock gate of its own, the scan-input and partition-output hold margins, a 40% slew margin and a second hold
session at global routing (top_t8.rst). Its ECO row is the routed database extracted; the top's ECO stage now
changes cells by threshold swaps only (five), which left these figures, and the final database's sign-off
figures are in runs/signoff.csv.

T9 is T8's placement with the top's timing ECO round (40 hold cells, four cells sized up, seven threshold swaps
and one pin swap), routed again from its guides with every wire destroyed, and the swap round's one swap on
the stall path (top_t9.rst). Its row is the stage's extracted routes read for each corner; the sign-off figures
of its final database are in runs/signoff.csv.

Rows marked (clean) are the clean build of commit 3872ee8, the flow without ``optimize_mirroring`` and with a
5 ps margin in the swap round, made by ``make signoff SIGNOFF_FLAGS=--release`` in a clone of its own
(release_1_0.rst). Its top was stopped in detailed routing. The slice's and the unit's sign-off figures of that
build are in the record, not in runs/signoff.csv, since a release run does not record.

Rows marked (SLVT gates) are the clean build's top from its placement on, with the output FIFO's clock gates in
the SLVT flavour, on the clean build's partitions (output_gate_flavour.rst). Its sign-off figures are in
runs/signoff.csv. Rows marked (copies) are the slice with the lane copies of S14 valid, the measured leads of
its S14 and holding gates, and buffer removal in its global route's repair rounds; its ECO round's
incremental route stopped at 158 markers at the top of the column with hold repaired to 6 ps, and ended with
none with hold repaired to 2 ps (slice_broadcast_skew.rst).

Rows marked (release) and (rel.) are the release run, ``make signoff SIGNOFF_FLAGS=--release`` in a clean
clone of commit 05fde89 (release_1_0.rst, section Third clean build), from each stage's metrics. The routed ECO
rows are the routed database on its extraction before the round; the last row of each level is its final
database. A release run does not record, so its sign-off figures are in that record and not in
runs/signoff.csv.

The release run of commit 3568f3e (release_1_0.rst, section Fourth clean build) wrote the same stage databases
as that of 05fde89 wherever they were compared, and the same sign-off figures at every level, so it adds no rows
here. Its A1 top is the round of e9c4159 (a1_eco.rst, section The reset tap on the release's top), with the
same figures. In a second start of the target in its clone, on the first start's databases, every level of
both revisions had SIGNOFF PASS in release mode and every project check passed; that is release 1.0.

Release 1.1 is the target's run in a clean clone of 2265c09 (release_1_1.rst). Its partitions' stage databases
give the same sign-off figures as release 1.0's, so they add no rows here. The top's stages of both rounds, the
first and the one with the lite_clk trim on the global routes, are tabled in that record, with the sign-off
figures of every level of both revisions.
