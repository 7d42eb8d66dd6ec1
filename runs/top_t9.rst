Top T9: the timing ECO round routed again from its guides
=========================================================

T8 (top_t8.rst) was SIGNOFF OPEN on slack alone: setup -9.2 ps at SS on nine refill port endpoints and hold
-1.2 ps at FF on one scan input fed straight from a spare flop. Both needed new or larger cells, and the
top's timing ECO round, which adds them, could not finish its incremental detailed route: the router stopped
with DRT-1231 (a pin without an access point) in its third pass, on scan and scan-enable pins of spine
registers whose nets the round had not touched, five times in T7 and T8. T9 is T8's placement with that ECO
round, its detailed route started from the guides with every wire destroyed. It was built in the main build
folder with ``make build/fwu_top/6_final.gds THREADS=8``, from T8's routed database. Figures are from the
flow's logs in ``build/fwu_top`` unless the text names another run.

The cause of the stops
----------------------

The A1 change on T8 (top_t8.rst, section A1 of the top on T8) rewires 22 short nets with 342 um of global
route between them, and its router still read 655 markers after its first pass, 498 of them M2 spacing and 97
M1 spacing, spread over the whole of that pass. So many markers cannot come from 22 short nets alone.
The likeliest reading is that the router finds violations in T8's kept wires, rips up the nets beside them in
its later passes, and then meets a pin of one of those untouched nets with no access point. This was not
traced inside the router. The rerouting of the whole top from its guides is the workaround that the sign-off
command's notes give for DRT-1231 on an ECO route (``signoff help closing``, section asap7 at 20,000 cells
and more), and it needs only what the route stage already does.

Changes
-------

- ``flow/lib/eco.tcl``: at the top the round now keeps the guides of every net, destroys every wire after the
  incremental global route, and routes the whole top again from the guides. A partition's round is as
  before, since its incremental routes finished. Because every wire is new, the top may also size cells up
  (sequence: threshold swaps, size-up, pin swaps), and it repairs setup to a 5 ps margin for the difference
  between the old wires, on which the repair is judged, and the new ones.
- ``flow/lib/eco_swaps.tcl``: at the top, the swap round asks the paths from ``u_tile_cache.stall_q`` into the
  slices' ``stall`` pins to meet the period less 64 ps while it chooses its swaps (a path delay limit that
  counts both clock arrivals and the view's setup time, as the setup check does). Flat timing of T8 read
  stall_q to ``u_slice3`` 63.6 ps worse than the top alone with the slice's view. The figures and sign-off
  keep the constraints as written.
- ``eco/a1_lib.tcl`` and ``eco/a1_top.tcl``: the A1 top change routes the whole top again from its guides in
  the same way (below).
- ``flow/lib/finish.tcl``: the final stage's reports read the SPEF for each corner. Read once, they gave T9's
  final database -1.7 ps of hold at FF; read for each corner +4.7 ps, as the ECO stage and a scratch session
  on the same files read it. This changes only the stage's reports, so the stored input checksums of the
  three levels' final stages were refreshed by hand; the final-stage reports in the build folders are from
  before the change. The same was done for the partitions' ECO stages after the two ECO script edits above,
  which leave a partition's round unchanged (its level takes none of the new branches).

Why the views read better than flat timing
------------------------------------------

The slice's SS view gives its ``stall`` input a setup time of 320.0 ps (fall). Scratch timing sessions on the
slice's final database with the view's own constraints (``6_abstract/ss.sdc``, no driving cell) gave the worst
stall path, to ``bank[0]`` address bit 5, an implied setup time of 360.0 ps with the constraints' derates and
exactly 320.0 ps with every ``set_timing_derate`` set to 1. OpenROAD's ``write_timing_model`` leaves the
derates out. The remaining 23.6 ps of the flat difference come from the slew and wire at the slice's pin,
which the view takes as ideal. The integration notes, section Hand-off files, now say this.

ECO round
---------

Repair on T8's extracted routes, read for each corner::

    eco: routed database setup_wns_func_ps -9.2 hold_wns_ff_ps -1.2 hold_wns_ss_ps 10.4
    [INFO RSZ-0051] Resized 11 instances: 4 up, 0 up match, 0 down, 7 VT
    [INFO RSZ-0043] Swapped pins on 1 instances.
    [INFO RSZ-0032] Inserted 40 hold buffers.
    eco: 52 cells added or resized, 3 of them threshold swaps in place
    eco: 102 nets rerouted
    eco: every wire destroyed, 28596 nets routed again from their guides

The repair ended at +6.0 ps of setup and +6.1 ps of hold in its own view. The detailed route took 74.9 minutes
at eight threads, with no DRT-1231, and ended with no marker after nine passes (markers after each pass:
11,755, 2,099, 1,274, 91, 40, 29, 18, 18, 0; T8's route stage: 11,942, 2,102, 1,424, 31, 16, 4, 0). Extracted
and read for each corner::

    setup_wns_func_ps 4.7   hold_wns_ff_ps 4.7   hold_wns_ss_ps 15.5

The swap round then read the stall paths at the period less 64 ps at -7.2 ps, and chose one swap,
``_18576_`` (the inverter after stall_q) from INVx1 RVT to SLVT, which took them to +12.7 ps::

    eco_swaps: stall paths into the slices at the period less 64 ps: -7.2 ps
    eco_swaps: stall paths into the slices after the choice: 12.7 ps
    eco_swaps: 1 threshold swaps, setup_wns_func_ps 4.7 hold_wns_ff_ps 4.7 hold_wns_ss_ps 15.5

The final stage then placed the fillers and wrote the database, the DEF and the GDS.

Sign-off of T9
--------------

``signoff run signoff/fwu_top.toml -j 7 --record --out build/signoff-full/fwu_top`` (about 29 minutes beside the
A1 top's route, with T8's slack row still in the pending file)::

    FAIL  slack        36 of 37 items passed, 280 s
            fail pending/*: nothing fails under the pending row fwu_top:slack: remove the row
    SIGNOFF FAIL fwu_top (not signed off): 28 passed; failed: slack; not applicable: frozen, antenna, rebuilt, faults, record

Every timing item passed; the one failure is the stale pending row, which was then removed.

=====================================  ==========================  ==========================
top sign-off                           T8                          T9
=====================================  ==========================  ==========================
setup at SS                            -9.2 ps (9 endpoints)       +4.7 ps (slot_valid_q[0] to s6_slot[4])
hold at FF                             -1.2 ps (1 endpoint)        +4.7 ps (s21_data[503] to s22_data_n[503])
hold at SS                             +10.4 ps                    +14.8 ps
slew (SS, at most 320 ps)              304.4 ps                    304.4 ps (place6858)
clock slew (TT, at most 60 ps)         40.8 ps                     38.3 ps
port register skew (SS, at most 47.2)  35.1 ps                     34.9 ps
static drop VDD / VSS (at most 2%)     1.90% / 1.60%               1.90% / 1.60%
power at the workload (TT)             210.1 mW                    210.1 mW
DRC, LVS, routing                      pass                        pass
=====================================  ==========================  ==========================

Mean clock arrival at the port registers (the sign-off run's port-skew items), clk and lite_clk: SS 394.8 and
383.9 ps, TT 291.2 and 278.2 ps, FF 234.0 and 217.6 ps.

With the stale row removed, the same command in a fresh folder (about 37 minutes, again beside the A1 route)::

    SIGNOFF PASS fwu_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Flat timing and clock skew
--------------------------

``make flat-timing clock-skew`` on the sign-off runs of the three levels (build/timing, four threads)::

    PASS setup func ss: worst slack 0.2 ps, 0 endpoints below 0, total 0.0 ps (propagated)
    PASS stall func u_slice3: 12 endpoints, worst slack 115.0 ps at u_slice3/lane_stage[0].u_lane_gate.u_icg/ENA, top share 272.4 ps
    PASS stall func u_consistency: 6 endpoints, worst slack 120.5 ps at u_consistency/u_pipe_gate.u_icg/ENA, top share 366.6 ps
    PASS hold func ff: worst slack 4.7 ps, 0 endpoints below 0, total 0.0 ps (propagated)
    PASS crossing hold func: 203 endpoints, 0 under 60 ps, worst 74.2 ps from u_regs.register[6].lane[2].used.lane_q[6]/QN to u_frontend.staged_conf_base[22]/D
    PASS clock skew ss: 204 lite_clk registers at 383.1 ps, 250 clk registers at 382.0 ps, worst -29.4 ps (s_axil_rdata_reg[11] against u_regs.oof_last[11]), 0 pairs over 40 ps
    PASS clock skew tt: 204 lite_clk registers at 277.4 ps, 250 clk registers at 281.7 ps, worst -28.0 ps (u_regs.write_strobe_q[0] against u_regs.read_error_q), 0 pairs over 40 ps
    PASS clock skew ff: 204 lite_clk registers at 216.8 ps, 250 clk registers at 226.0 ps, worst -29.0 ps (u_regs.write_strobe_q[0] against u_regs.read_error_q), 0 pairs over 40 ps

The shift mode gives the same hold and crossing figures. The worst flat setup path, +0.2 ps, is the slice's own
(``u_slice2/s14_valid`` to a lane register; the slice alone reads +0.26 ps). The stall path into ``u_slice3``
bank 0 that missed by 7.0 ps in T8 now meets: every flat endpoint keeps at least +0.2 ps.

Project checks and the bump offset
----------------------------------

On T9's final database (logs under build/fwu_top/logs and build/checks):

- ``make check-floorplan LEVEL=fwu_top CHECK_DB=build/fwu_top/6_final.odb``: 10 of 10 (utilization 17.3%,
  spares 59 groups, 1.78% of the cell area, farthest cell 20.7 um from a group; keep-out clear).
- ``make check-scan LEVEL=fwu_top SCAN_DB=build/fwu_top/6_final.odb``: 45 chains of 276 to 439 flops, 17,131
  scan flops, shift through every chain.
- ``make check-slvt``: top 9.5% of 28,408 cells, slice 20.1%, unit 14.7%.
- ``make check-reset``: 14 control outputs known 200 cycles after rst_n (RTL, unchanged).
- ``make ir-margin THREADS=4`` (bumps shifted 40 um along x, ``--only ir``): 0.88% on VDD and 0.88% on VSS,
  against 1.90% and 1.60% at the assumed alignment.

What was not done
-----------------

- The router's reading of T8's kept wires, the likely cause of the incremental route's stops, was not traced.
  Every top ECO and A1 change now routes the whole top again (about 75 minutes at eight threads).
- The final-stage reports in the build folders predate the change to read the SPEF for each corner (above);
  the databases, DEF and GDS do not depend on it.
- ``write_timing_model`` leaving out the derates is worked round at the top only for the stall paths (the
  swap round's 64 ps) and by flat timing; the views themselves are as the command writes them.
- ``make signoff`` from a clean checkout was not run.
