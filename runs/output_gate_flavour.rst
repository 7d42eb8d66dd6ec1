Top: the output FIFO's clock gates in the SLVT flavour
=====================================================

Cause
-----

The enables of the output FIFO's clock gates (``u_output.u_head_gate`` and ``u_output.u_tail_gate``) depend on
``pop``, and so on ``m_axis_warp_tready``, whose budget is 380 ps after the mean register clock. The top's tree
stage (``flow/fwu_top/cts.tcl``) clones each gate into 22 gates of at most 24 registers, each placed among its
registers. In the clean build of 3872ee8 (release_1_0.rst) the enables still missed at global routing::

    u_output.u_tail_gate.u_icg_clone_17/ENA (ICGx1_ASAP7_75t_R) 1111.3 1140.3  -28.9 (VIOLATED)

with 31 endpoints under zero, all of them gate clones. On that path the clone's clock pin sees the clock at
271.2 ps against a mean of 437.8 ps, and the gate's setup time is 72.9 ps at SS. Read on the same database with
global-route parasitics, 77.6 ps of the 128 ps between the clone's clock pin and its registers is the gate
itself, from its clock pin to its gated clock driving the first tree buffer.

The trial on the branch ``output-mux`` (output_fifo_hold_mux.rst) took ``tready`` out of the enables with a hold
mux on every bit, which cost 3,031 cells and left the top at -16.8 ps at global routing.

Change
------

The tree stage swaps both gates to the SLVT flavour before it clones them, so every clone is
``ICGx1_ASAP7_75t_SL``. In the platform's SS Liberty the SLVT gate's setup time is 25 to 30 ps below the RVT
gate's at the same slews (33.6 against 57.2 ps at the table's first entry, 88.1 against 109.2 ps at the
last entry of its first row), and its clock to
gated clock delay is shorter, which the tree built below it then balances, so that the clone's clock pin sees
the clock later. ASAP7's flavours share the footprint and differ only in their implant layers. The resizer
leaves clock gates alone (``set_dont_use`` on ``ICG*``), so the flavour stays to the final database. These are 44
of the top's cells in the SLVT share.

Results
-------

The top was built from its placed database of the clean build of 3872ee8 (the same synthesis, floorplan and
placement, since the change is in the tree stage) through its final database, on that build's partition views
(``make final LEVEL=fwu_top`` in a scratch checkout of the branch ``top-icg``, at the Makefile's eight threads).
Figures are func setup at SS and hold at FF from each stage's metrics. The baseline stopped in detailed routing.

=========================================  ===========  ===========
figure                                     baseline     this change
=========================================  ===========  ===========
setup after the tree (ps)                  -37.5        +6.0
setup at global routing (ps)               -28.9        +1.5
endpoints under zero at global routing     31           0
hold FF at global routing (ps)             +6.0         +6.1
cell area at global routing (um2)          4,640.0      4,657.9
setup routed and extracted (ps)            not reached  -9.2
hold FF routed and extracted (ps)          not reached  -3.7
setup after the ECO round (ps)                          +2.9
hold FF after the ECO round (ps)                        +4.0
setup after the swap round (ps)                         +6.2 (2 swaps)
detailed route markers, final                           0
antenna violations, final                               0
=========================================  ===========  ===========

At global routing the worst gate enable is ``u_output.u_head_gate.u_icg_clone_15/ENA`` at +1.5 ps: its clock pin
sees the clock at 293.9 ps (22.7 ps later than the baseline's worst clone) and its setup time is 37.5 ps. The
final database's worst func paths are ``u_tile_cache.u_slot_lru.newer_q[51]`` (+7.3 ps) and the gate enables of
``u_refill_split2`` and ``u_frontend`` (+8.8 and +9.3 ps).

Sign-off
--------

``signoff run signoff/fwu_top.toml -j 4 --record --out build/signoff-full/fwu_top`` in the same scratch
checkout, with the clean build's sign-off runs of the partitions beside it, ended::

    SIGNOFF FAIL fwu_top (not signed off): 27 passed; failed: levels; not applicable: lock, frozen, antenna, rebuilt, faults, record
    fail fwu_warp_slice: .../build/signoff-full/fwu_warp_slice/report.json says FAIL

Every check of the top's own passed, among them slack (setup +6.2 ps, hold +4.0 ps), electrical, clocks, drc
(3,240 s), lvs, ir, power (210.1 mW), bench, gatesim and mutants. ``levels`` fails because the clean build's
slice run, which the top reads, had failed on setup. ``lock`` could not run in a checkout without the locked
limits beside it. The run recorded the top's figures, which are now in runs/signoff.csv: wire length
476,845 um (477,967 um for T9), cell area 4,662.7 um2, setup 6.2 ps and hold 4.0 ps. The flat timing, clock
skew and scan checks of the project were not run on this top, and the top was not built on the slice of
slice_broadcast_skew.rst.

A1 on this top
--------------

``make a1`` in the same scratch checkout built the A1 unit and then the A1 top from this top's final database
(eco/a1_top.tcl). Its log::

    a1: figure                       before      after
    a1: sticky_crossing_hold_ff_ps       none      196.9
    a1: hold_wns_ff_ps                  4.0        4.3
    a1: setup_wns_func_ss_ps           -0.9      -53.0
    a1: router violations 0, antenna violations 0, cells added, removed or moved 0

with 17 spare cells taken. ``make a1-spares`` and ``make a1-xor`` passed. The A1 round routes the whole top again
from its guides (top_t9.rst), and the new routes miss setup on the clock-gate enables that ``u_reset.rst_q``
drives through its buffer tree: ``u_frontend.u_l4_gate.u_icg/ENA`` -53.0 ps, ``u_refill_split2.u_odd_gate`` -51.0
ps, ``u_output.u_s22_gate`` -44.3 ps, and down to -7.4 ps on the output FIFO's gate clones. Before the round, on
the A1 unit's views, the worst was -0.9 ps. On T9 the same round had ended at +4.9 ps (a1_eco.rst). The A1
round may not size or add cells, so the A0 top needs the slack that a second route takes away, or the round must
route only what it changes. ``make a1-flat-timing``, ``a1-clock-skew`` and ``a1-scan`` could not run in the
scratch checkout, which had no sign-off run of the A1 unit and no placement reports of the unit.
