Top T8: the top built again on the final partition views
=========================================================

T7 (top_integration.rst) was routed with the slice's abstract from before the slice's last build, so sign-off
failed its ``macros`` check, and it was judged without its timing ECO round, whose detailed route stopped with
DRT-1231. T7's misses were hold on scan inputs (-11.3 ps at SS), slew on six long-wire buffers (373.8 ps against
320 ps) and, in flat timing, setup from the stall register (-57.8 ps) and hold into ``u_output.s20_data``
(-17.9 ps at FF). T8 is the top built again from its floorplan on the final views of both partitions, with a
change at the cause of each of these misses. It was built in the main build folder with ``make`` at eight
threads. Figures are from the flow's logs and reports in ``build/fwu_top`` unless the text names another run.

The partitions' build folders
-----------------------------

The partitions were not built again, and their build folders were first brought in line with the committed
scripts, so that ``make`` takes their final databases as they are:

- Slice: the folder's global-route and routed databases were those of the reverted margin attempt
  (slice_setup.rst). The slice was built again from its clock tree database in a scratch clone of commit
  d2176fb, at four threads (global route, detailed route, ECO with the threshold-swap round, final). The ECO
  read -27.7 ps, its swap round chose the same 41 swaps (``5_2_eco_swaps.txt`` identical) and ended at +0.3 ps,
  and the final DEF is byte for byte the kept one (md5 85a0c313...). The ECO database itself differs in 12
  bytes of its file, with the same DEF. The scratch build's global-route and routed databases and their input
  lists replaced those of the margin attempt; the kept ECO database and everything after it stay.
- Unit: its ECO input list predated the swap round. The ECO stage under the current scripts wrote a
  byte-identical ECO database (0 swaps chosen), so the new input list was taken.
- Both: the tree scripts' useful-skew procedures moved to ``flow/lib/clock_hang.tcl`` (below). The slice's tree
  stage under the moved code wrote a byte-identical database. The unit's differed in one cell that the
  mirroring step turned (7,367 against 7,368 mirrored) with the same stage figures; the unit hangs no gate, so
  its tree stage does not run the moved code, and the mirroring step is not repeatable from run to run
  at four threads here. Both trees' input lists were taken from the scratch runs.

``make`` then finds both partitions' finals, views and GDS up to date. A build from a clean checkout builds the
partitions again and may differ from these databases by such mirroring choices.

Changes
-------

Stall register (flat setup). ``u_tile_cache.stall_q`` drives the partitions' stall inputs, whose budget counts
from the mean register clock. On T7 it stood behind the compare gate's two tree levels and three delay buffers,
65 ps after the mean. The top's tree script now gives the register a copy of the compare gate of its own before
the register trees are built (``flow/fwu_top/cts.tcl``, section Stall register), and would hang that copy past
delay buffers while the register stays later than the mean::

    clock: u_tile_cache.stall_q on a copy of u_tile_cache.u_compare_gate.u_icg of its own
    clock: u_tile_cache.stall_q -22.6 ps after the mean at SS

No buffer had to be passed. The useful-skew procedures that the slice's tree stage uses (``hang_earlier``) now
live in ``flow/lib/clock_hang.tcl`` for both tree scripts.

Global route (``flow/fwu_top/global_route.tcl``, ``global_route_lib.tcl``, ``global_route_hold.tcl``):

- Slew is repaired to 40% below the limit instead of 25%: 666 nets over, 1,010 buffers in 608 nets.
- Setup repair sees the partitions' clock pins with 30 ps more uncertainty, since the partitions' views check
  setup at their inputs without the derates that flat timing applies inside them.
- Hold repair takes the scan inputs 48 ps earlier (T7: scan_in[3] read +31.3 ps at global routing and -9.9 ps
  extracted) and gives the 521 registers fed from partition outputs 24 ps more (the views' single
  clock-to-output arc reads later than the partitions' fastest paths; T7 flat hold -17.9 ps).
- In the routing session, that hold repair stopped after 140 cells (RSZ-0064) and the saved database still had
  266 endpoints under their margins, among them the slices' result paths at -1.2 ps at FF with no margin. The
  same repair in a new session on the saved database met every margin. The stage therefore ends with a second
  session that repairs hold on the saved database; why the first session's repair stops short was not found.

Stage figures
-------------

==================================  ==============  ==============
top (SS, func)                      T7              T8
==================================  ==============  ==============
after the tree                      -25.6 ps        +7.9 ps
global route, setup                 -32.5 ps        +4.9 ps
global route, hold at FF            +5.7 ps         +6.0 ps
hold cells at global routing                        140 + 292
overflow                            0               0
cell area                           4,508.4 um2     4,678.2 um2
==================================  ==============  ==============

The hold-margin session's figures are the stage's (``5_1_grt.metrics``); the routing session alone ended at
hold -1.2 ps at FF with the same setup.

Detailed route
--------------

Detailed routing started from T8's global route at eight threads and reached no marker after seven passes
in 81 minutes (markers after each pass: 11,942, 2,102, 1,424, 31, 16, 4, 0; T7: 10,935 and 1,449 after the
first two). Extracted and read for each corner in the ECO stage::

    eco: routed database setup_wns_func_ps -9.2 hold_wns_ff_ps -1.2 hold_wns_ss_ps 10.4

Global routing had read +4.9 ps and +6.0 ps. Setup misses on 15 endpoints, the worst at the refill port's
done gate enable; the worst hold path at FF runs from the spare flop ``spare_34_flop1/QN`` straight into
``u_output.tail_data[277]/SI``, with no cell between them.

The ECO round's route
---------------------

The ECO round as it stood (setup by threshold and pin swaps, hold by new cells, then an incremental route)
repaired the extracted database in its own view to +3.6 ps of setup with one threshold swap, four pin swaps
and 40 hold cells, and rerouted 97 nets. Its detailed route stopped as in T7, in the third pass::

    [INFO DRT-0199]   Number of violations = 722.     (pass 0)
    [INFO DRT-0199]   Number of violations = 603.     (pass 1)
    [ERROR DRT-1231] Pin u_output.s22_data_n\[109\]/SE does not have access point

The stage's retry destroyed that pin's net and routed again: 1,334 and 1,203 markers after passes 0 and 1, then
``DRT-1231`` on ``u_output.tail_data[438]/SI``. The run was stopped there, after 90 minutes. Every stop so far
came in the third pass on a scan or scan-enable pin of an output-stream or tile-cache register in the spine.

The top's ECO stage therefore now adds no cell (``flow/lib/eco.tcl``, ``swaps_only``): the routed database and
its extraction pass on as they are, and the threshold-swap round (``flow/lib/eco_swaps.tcl``) repairs what
threshold swaps in place can. That round's resizer sized one cell up (``_30812_``, AO21x1 to AO21x2) and turned
the hold cell ``hold10961`` into a BUFx2; the round had stopped on such changes before (the slice's margin
attempt), and now gives such a cell its old master back and goes on. In a scratch run of these sessions at
four threads (build/top-d), five threshold swaps remained and setup stayed at -9.2 ps: the gain had come from
the two cells that went back. A session that would repair hold by slower threshold flavours was tried and
dropped, since the worst hold path has no cell that a swap could slow.

The ECO stage as committed then ran in the main build folder at eight threads: nothing to repair in the first
session, five threshold swaps chosen and applied in the swap round (``_30812_`` and ``hold10961`` went back),
setup -9.2 ps and hold -1.2 ps at FF unchanged. The final stage and the GDS followed.

Sign-off of T8
--------------

``signoff run signoff/fwu_top.toml -j 12 --record`` (build/signoff-full/fwu_top, about 25 minutes, beside the
A1 top's ECO run), with the pending rows of T7's macros and electrical misses taken out and the slack row
rewritten for T8::

    SIGNOFF OPEN fwu_top (not signed off): 28 passed; open: slack; not applicable: frozen, antenna, rebuilt, faults, record

=====================================  ==========================  ==========================
top sign-off                           T7                          T8
=====================================  ==========================  ==========================
verdict                                OPEN: macros, slack,        OPEN: slack
                                       electrical
setup at SS                            +0.7 ps                     -9.2 ps (9 endpoints)
hold at FF                             -5.5 ps (8 endpoints)       -1.2 ps (1 endpoint)
hold at SS                             -11.3 ps                    +10.4 ps
slew (SS, at most 320 ps)              373.8 ps                    304.4 ps
clock slew (TT, at most 60 ps)         36.6 ps                     40.8 ps
port register skew (SS, at most 47.2)  32.4 ps                     35.1 ps
static drop VDD / VSS (at most 2%)     1.90% / 1.60%               1.90% / 1.60%
power at the workload (TT)             209.9 mW                    210.1 mW
DRC, LVS, routing                      pass                        pass
macros (abstracts as built)            fail (slice abstract)       pass
=====================================  ==========================  ==========================

The setup misses are the refill port's: ``m_axi_refill_rdata[196]`` to ``slice_refill_data[196]/D`` and
``m_axi_refill_rvalid`` to eight clones of the slice data clock gate's enable. The hold miss is
``spare_34_flop1/QN`` straight into ``u_output.tail_data[277]/SI`` at FF (and in the shift mode at FF), with
no cell between them that a threshold swap could slow. Both need new cells, so both wait on the ECO route.

Project checks and flat timing
------------------------------

On T8's final database and the partitions' (logs in build/signoff-full): the floorplan check of the top (10 of
10; utilization 17.3%, spares 1.78% of the cell area with the farthest cell 20.7 um from a group), scan shift
through all 45 chains (17,131 scan flops), and the SLVT share (top 9.5%) pass. ``make flat-timing clock-skew``
on the three sign-off runs (build/timing)::

    FAIL setup func ss: worst slack -7.0 ps, 1 endpoints below 0, total -7.0 ps (propagated)
    PASS stall func u_slice3: 12 endpoints, worst slack 94.8 ps at u_slice3/lane_stage[0].u_lane_gate.u_icg/ENA, top share 293.5 ps
    FAIL hold func ff: worst slack -1.2 ps, 1 endpoints below 0, total -1.2 ps (propagated)
    PASS crossing hold func: 203 endpoints, 0 under 60 ps, worst 75.1 ps from u_regs.register[6].lane[2].used.lane_q[6]/QN to u_frontend.staged_conf_base[22]/D
    PASS clock skew ss: 204 lite_clk registers at 382.8 ps, 250 clk registers at 382.7 ps, worst -30.3 ps (s_axil_rdata_reg[19] against u_regs.oof_last[19]), 0 pairs over 40 ps

The stall register's own gate took flat setup from -57.8 ps on 15 endpoints to -7.0 ps on one (``stall_q`` to
the address pin of ``u_slice3`` bank 0, through the slice's hold cells). The partition-output hold margin took
flat hold from -17.9 ps on 40 endpoints to the top's own miss above. The shift mode gives the same hold miss.
The flat setup run lists one failing endpoint where the top alone lists nine on the refill port; the two runs'
port budgets were not compared.

What was not done
-----------------

- The ECO route's DRT-1231 stops were not traced to their cause. A full detailed route of the ECO's placement
  (instead of the incremental one) was not tried, for want of time.
- A hold session that slows cells by threshold flavour was written and dropped unrun to the end: its first run
  crashed (signal 11) before its first swap, and the worst path has no cell to swap.
- The four-state reset check passed again (14 control outputs known 200 cycles after rst_n). The compare
  reserve (a unit figure, unit unchanged), the A1 checks and the bump-offset drop were not run again on T8.

A1 of the top on T8
-------------------

``make build/a1/fwu_top/6_final.gds ECO_THREADS=8`` ran the A1 top change (eco/a1_top.tcl) on T8's final
database with the A1 unit's views: it took its spare cells and rewired them (build/a1/fwu_top/logs/a1.log),
and its incremental detailed route stopped the same way, in the third pass::

    [INFO DRT-0199]   Number of violations = 655.
    [INFO DRT-0199]   Number of violations = 592.
    [ERROR DRT-1231] Pin u_output.s22_data_n\[109\]/SE does not have access point
    Error: a1_top.tcl, 103 DRT-1231

This is the pin on which T8's own ECO route first stopped, with another set of changed nets (spare cells
rewired instead of new hold cells). So the stop belongs to the routed T8 around that register, not to the
cells that either change adds, and an A1 of the top needs that cause found. A1 of the top has no database,
and its sign-off, spare count and XOR were not run.
