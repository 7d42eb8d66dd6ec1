Top T7: the merged changes on the routed partitions
===================================================

T7 is the first top built from everything that the closure work changed: the 128-bit slice refill port with
its routed slice, the PREFETCH register and the full-queue wait in the RTL, the unit built again with its
confidence macro clear of bank 1, the top's new outline of 351.11 x 221.13 um from the T6 scripts, and the
timing ECO stage that now runs at every level. It was built in the main build folder with ``make`` at eight
threads. Figures are from the flow's reports in ``build/fwu_top/reports`` and from the sign-off runs in
``build/signoff-full`` unless the text says otherwise.

Partitions
----------

The slice (slice_route_closure.rst) went through the new ECO stage and the final stage, and the unit's
rebuilt databases (unit_macro_spacing.rst) were taken as they were. The unit had been built before two hooks
entered the common placement and global-route scripts. Both hooks act only where a level defines them, which
the unit does not, so its stored input checksums were brought up to date instead of running it again. A run
of ``make`` from a clean checkout will build the unit again and should give the same database.

Both partitions then had a sign-off run (``make signoff-run-fwu_warp_slice signoff-run-fwu_consistency``)::

    SIGNOFF OPEN fwu_warp_slice (not signed off): 26 passed; open: slack
    SIGNOFF OPEN fwu_consistency (not signed off): 26 passed; open: ir

================================  ===================  ===================
sign-off                          slice                unit
================================  ===================  ===================
setup at SS                       -41.5 ps (34 ends)   +25.1 ps
hold at FF                        +6.4 ps              +5.8 ps
routing, DRC, LVS                 pass                 pass
clock slew                        45.5 ps              43.2 ps
static drop                       0.74%                1.02% (limit 1%)
power (TT, workload)              41.7 mW              30.1 mW
================================  ===================  ===================

The slice's ECO round resized or added 100 cells and rerouted 336 nets with no marker left. It brought hold
from -3.8 ps to +6.4 ps at FF, but setup read -41.5 ps against -30.8 ps on the routed database. About 29 ps of
the worst path is the tree's skew against it: the broadcast register ``s14_valid`` sees the clock at 274.9 ps
and the lane register at 245.7 ps::

    274.9  clock network delay (propagated)   s14_valid/CLK
    245.7  clock network delay (propagated)   lane[0].u_lane.low[13]/CLK
    -41.5  slack (VIOLATED)

The cause was the ECO stage's upsizing: a resized cell that the legalizer moved lost its routed wires, which
the resizer had kept in its estimate (slice_setup.rst). The stage now repairs setup with threshold and pin
swaps only, and the slice was run through it again in this build: 70 cells changed (49 threshold swaps in
place) and 169 nets rerouted. The unit's round under the new stage wrote a byte-identical database, since it
repairs only hold there.

Global route
------------

The first global route (T7a) stopped at the flow's gate::

    Error: global_route.tcl, 81 global route not ready for detailed routing: overflow 0, func WNS -45.6 ps

Every failing endpoint was the enable of a clone of the output FIFO's head and tail clock gates, reached from
``m_axis_warp_tready``. The port's buffer stood at x = 270 um, 80 um in from its pin on the east edge, and the
port drove that wire with 41.3 ps of delay against 5.9 ps on T6, where the buffer stood at the pin. The top's
placement now places that buffer beside its pin, in the same way as the refill port's registers. The second
global route (T7) passed the gate with no overflow:

================================  ============  ============  ============
top (SS, func)                    T6            T7a           T7
================================  ============  ============  ============
after the tree                    -5.5 ps       -16.5 ps      -25.6 ps
global route                      -5.7 ps       -45.6 ps      -32.5 ps
global route TNS                  -5.7 ps       -1,219.2 ps   -556.6 ps
hold at FF, global route          +5.7 ps       +1.0 ps       +5.7 ps
overflow                          0             0             0
================================  ============  ============  ============

The remaining misses are the same gate enables. The ready signal now reaches its buffer in 6.3 ps, but the
output FIFO's control gates stand in the middle of the spine (the AND of ``tready`` at x = 181 um), so the
path crosses the spine twice. Placing that logic at the east end, or registering the enable closer to the
gates, is the next step.

Detailed routing
----------------

Detailed routing started from T7's global route at eight threads, with the slice's first ECO views. The slice's
views changed once more after its second ECO round (one input arc, where a hold cell became a buffer), which
the top's routed database has not seen. Pass 0 ended with 10,935 markers and pass 1 with 1,449 (T5: 10,147 and
1,197), and the route reached no marker. Extracted and read for each corner, the routed top met setup::

    eco: routed database setup_wns_func_ps 2.3 hold_wns_ff_ps -5.1 hold_wns_ss_ps -9.9

So the output gates' enables, at -32.5 ps at global routing, meet on the real wires. The ECO round then added
or resized 65 cells for hold and rerouted 130 nets. Its detailed route, the final stage and the top's sign-off
run had not ended when this record was written.

The ECO round's route
---------------------

The ECO round on T7 did not end, in two attempts of this pass. Both repaired hold on the extracted routes with
the 6 ps margin (59 and 61 hold cells, 130 and 134 nets rerouted; the second attempt read the rebuilt unit's
and the slice's useful-skew views, with setup at +0.7 ps). Each detailed-route pass of the top takes about
20 minutes at eight threads, however few nets changed, and both attempts went the same way::

    [INFO DRT-0199]   Number of violations = 655.      (pass 0, 22:49)
    [INFO DRT-0199]   Number of violations = 574.      (pass 1, 22:55)
    [INFO DRT-0195] Start 2nd optimization iteration.
    [ERROR DRT-1231] Pin u_output.head_data_n\[423\]/SI does not have access point
    eco: net9528 rerouted for u_output.head_data_n\[423\]/SI

The stage then destroys that net's wires and starts the router again from its first pass. In the first
attempt the restarted route stopped the same way in its third pass on two other scan inputs
(``u_tile_cache.u_refill_port.g_entry[4].tile_q[12]/SI`` and ``u_frontend.lookahead_tile_y[5]/SI``), after
1,224 and 1,146 markers, its third start had 1,797 markers after pass 0, and the run was stopped after about
2 hours 20 minutes. For the second attempt the stage
kept a site clear on each side of every new cell, on the reading that a new hold cell abutting a routed
register took away its scan input's access. The router stopped on the same pin in the same pass, so that
reading was wrong, and the change was taken out again. A third run, in a scratch folder (build/eco-pa) with a
copy of the stage that runs ``pin_access`` again after the new cells are placed and before the router starts,
stopped on the same pin at the same point of pass 2 (647 and 574 markers after passes 0 and 1), so stale
access points stored in the database are not the cause either. That copy was not committed. The cause is not
known. The pins are all scan inputs of registers in the spine, and the stop comes in the pass that shifts the
router's windows, not in pass 0, where the router routed the same nets.

The hold misses that the round was to repair are few. Timed on the routed database's extraction with no
margin (the flow's constraints, scan_en free), one endpoint misses at SS and seven at FF:

==========================================  ==========  ==========
endpoint                                    SS (ps)     FF (ps)
==========================================  ==========  ==========
u_output.tail_data[16]/SI (from scan_in[3])  -9.9        -5.1
u_output.s20_data[329]/SI                                -4.0
u_consistency/scan_in[4]                                 -2.8
u_frontend.frame_height_m1[8]/D                          -2.7
u_output.tail_data[465]/SI                               -2.3
u_frontend.frame_height_m1[0]/D                          -2.1
spare_32_flop0/SI                                        -1.9
==========================================  ==========  ==========

With the round's route out of reach in this pass, the top's final stage ran on the routed database as it is
(``build/fwu_top/5_2_eco.odb`` is a copy of ``5_route.odb``, and the ECO stage's input list is left stale so
that ``make`` runs the round again), with the final views of both partitions, and sign-off judged that.

Sign-off of T7
--------------

The final stage ran on the routed database with the final views and GDS of both partitions
(``make final LEVEL=fwu_top -o build/fwu_top/5_2_eco.odb`` with ``-o`` on every partition view and GDS, so that
make did not rebuild the partitions). Its own report read setup +0.6 ps at SS and hold -8.0 ps at FF. The
partitions' sign-off runs came first, then ``signoff run signoff/fwu_top.toml -j 12 --record``
(build/signoff-full/fwu_top), which took about 23 minutes; ``free`` showed at most 11 GB in use the three times it
was read during the run. The first run failed on five
checks whose pending rows were left from T5 and had nothing to cover any more (clocks, ir, drc, lvs), and on
``macros``:

    fail lef/fwu_warp_slice: 12 differences from the LEF that the layout was made with: the obstructions on
    LVTN, the obstructions on LVTP, the obstructions on RVTN, the obstructions on RVTP, the obstructions on
    SLVTN and 7 more

T7 was floorplanned and routed with the slice's abstract of that time, and the slice was built again after it.
The new abstract's obstructions reach from x = 0.085 to 61.475 um and from y = 0.517 um, where the old ones
reached from 0.133 to 61.29 um and from 0.481 um; the pins did not move. A scan of every wire shape in the top's
routed database found no shape of the top inside a partition's outline away from its north pin edge, so the
top's wires cannot meet the slice's new ones, and the top's DRC passes on the merged GDS. The top keeps the old
abstract all the same, and sign-off is right to fail it. The row is listed until the top is built again from
its floorplan. The T5 rows were removed and the run was repeated.

Open at the top, with their causes:

- hold: -11.3 ps at SS, -6.8 ps at TT and -5.5 ps at FF from ``scan_in[3]`` through its input buffer to
  ``u_output.tail_data[16]/SI``, whose clock arrives 82 ps after the mean that the port budget counts from, and
  7 more endpoints at FF. These are the misses of the section above, which the ECO round was to repair.
- slew: 373.8 ps at SS at ``place6947/Y``, a BUFx2 at (112.7, 189.3) um that drives ``u_consistency/refill_beat[1]``
  about 175 um east, and 5 more buffer outputs up to 342.2 ps (``place8034``, a BUFx3 driving ``sample_addr[30]``
  of all four slices). Global routing repairs slew on estimated wires to a quarter below the limit, and these
  routed wires read worse. The timing ECO stage repairs setup by swaps and hold by buffers, not slew, so it
  would not have mended these either.

The repeated run::

    SIGNOFF OPEN fwu_top (not signed off): 26 passed; open: macros, slack, electrical; not applicable: frozen, antenna, rebuilt, faults, record

Passed: setup at every corner (+0.7 ps at SS), DRC, LVS, routing, the static drop (1.90% on VDD at the
consistency unit, 1.60% on VSS, against 2%), clocks (port register skew 32.4 ps at SS against 47.2, clock slew
36.6 ps at TT), power (209.9 mW at the workload, 201.2 mW of it in the SRAM views), the bench, gate-level
simulation, equivalence, the levels check against both partitions' runs and the outline goals (1.588:1).
The T5 misses of clock slew (99.1 ps), port skew (47.6 ps), static drop (2.03% and 2.28%) and the DRC and LVS
markers inside the slices do not recur.

Project checks on T7 and the final partitions (build/signoff-full): the floorplan check of the top (10 of 10,
spares 1.85% with the farthest cell 20.4 um from a group, utilization 16.6%), scan shift through all 45
chains (17,131 scan flops, 121 s), the four-state reset check, the SLVT share (top 9.7%, slice 20.1%, unit
14.7% on the final databases) and the A1 compare reserve (666.4 ps). With the bump array shifted by 40 um
along x (``make ir-margin``, sign-off's ir check alone with the shifted sources) the drop was 0.85% on VDD and
0.88% on VSS, lower than at the assumed alignment; why the shift lowers it was not looked into.

Flat timing
-----------

``make flat-timing clock-skew`` on the sign-off runs of the three levels (build/timing):

    FAIL setup func ss: worst slack -57.8 ps, 15 endpoints below 0, total -266.9 ps (propagated)
    PASS stall func u_slice3: 12 endpoints, worst slack 48.3 ps at u_slice3/lane_stage[0].u_lane_gate.u_icg/ENA, top share 351.8 ps
    FAIL hold func ff: worst slack -17.9 ps, 40 endpoints below 0, total -198.5 ps (propagated)
    PASS crossing hold func: 203 endpoints, 0 under 60 ps, worst 72.1 ps from u_regs.register[9].lane[3].used.lane_q[7]/QN to u_frontend.staged_beta[31]/D
    PASS clock skew ss: 201 lite_clk registers at 400.3 ps, 247 clk registers at 404.1 ps, worst -24.7 ps (u_regs.register[9].lane[3].used.lane_q[0] against u_frontend.staged_beta[24]), 0 pairs over 40 ps

Every failing setup path starts at ``u_tile_cache.stall_q`` and ends at an SRAM address pin inside a slice or
the unit, through the partition's hold cells on that pin (three HB2xp67 in ``u_slice3``, 332 ps). The stall
register's clock arrives at 430.6 ps, about 65 ps after the top's mean, behind three delay buffers that the tree
builder put ahead of the tile cache's compare gate. The partition's budget for the stall input counts from the
mean. The stall paths to the partitions' clock-gate enables, which DR-6 is about, meet by 48.3 ps or more. The
worst hold paths run from slice result registers to the top's ``u_output.s20_data`` registers (-17.9 ps),
where the top alone, timing the slices through their views, reads +0.9 ps or more; the gap was not traced.
The clocks meet DR-9: the two trees' mean insertions lie within 4 ps of each other at every corner, and the
paths between them keep 72.1 ps of hold at FF against the 60 ps margin.
