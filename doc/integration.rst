Chivilcoy-FWU integration notes
===============================

Chivilcoy-FWU is delivered as one hardened block, ``fwu_top``, for the NPU's top level in ASAP7. It holds four
placed copies of the warp slice and one consistency unit as hardened partitions, 22 SRAM macros and its own
spine of logic. This page gives what the NPU top needs to place, connect, time and power the block. The ports
and registers are in the interface specification (Chivilcoy-FWU interface specification) and the internal
design in the specification (Chivilcoy-FWU specification).

Figures come from release 1.1, the target's run in its clean clone (run record Release 1.1: the flow stream's
ready in a lite_clk reset, sections Second layout round and The A1 top and the target's verdict), whose sign-off
runs of both revisions are SIGNOFF PASS in release mode, unless a figure names another run.

Outline and pins
----------------

The block is a rectangle of 351.11 x 221.13 um (77,641 um2). The partitions and the flow queue SRAM stand in one
row along the south edge and the top's logic runs along the north edge. The specification, section Floorplan,
gives the positions and the keep-out.

============================== =======================================================================
Edge                           Pins
============================== =======================================================================
west                           refill AXI4 read port (AR and R channels)
north                          flow stream, AXI4-Lite, clocks, resets, scan
east, above the keep-out       warped output stream
south                          none
============================== =======================================================================

Pins on the north edge are on M5, and the side pins alternate between M4 and M6. The block routes signals on
M1 to M7 and carries power on M8 and M9, which are its top layers.

The southeast corner holds a square keep-out, a fifth of the outline height on a side, for the NPU's process
and thermal monitor. The block places no cell there and draws no routing or power below M6 in it. The NPU may
place its monitor there and route it on M1 to M5. The block's M6 and M7 wires and its M8/M9 mesh may cross
the square, so the NPU must not route over it on those layers without checking the block's abstract.

Clocks
------

``clk`` runs at 943 ps (1.06 GHz). ``lite_clk`` runs at 1,886 ps and must be divided from ``clk`` outside the
block, with its rising edges on every other rising edge of ``clk`` at the block's pins. The two are timed as
synchronous and the block has no synchronizer between them, so any phase error between the two at the pins
comes straight out of the 60 ps of hold slack that the crossing paths keep at FF.

The block's trees were built to these insertion delays, from the clock pin to the mean of the registers:

========= ============== ==============
Corner    clk            lite_clk
========= ============== ==============
SS        419.5 ps       402.8 ps
TT        310.3 ps       292.0 ps
FF        249.5 ps       228.3 ps
========= ============== ==============

These are the A0 top's figures from its sign-off run's clock report (the mean over each clock's port
registers); A1, whose clock tree is A0's, reads within 0.6 ps of them. The means differ by up to 21 ps, but the
registers that exchange data between the two clocks sit within 34.9 ps of each other at every corner in A0 and
in A1 (the clock-skew check, worst at FF), since the lite_clk tree is built to those pairs and not to the means.
The NPU's clock tree should deliver both clocks to the pins with the same latency, within the skew that its own
budget allows.

Resets
------

``rst_n`` (active low, sampled on ``clk``) must be held for at least 16 ``clk`` cycles and ``lite_rst_n``
(sampled on ``lite_clk``) for at least 4 ``lite_clk`` cycles. Both are synchronous inside the block and may be
asserted in either order or together. The NoC's refill port must be reset from the same ``rst_n`` and drop
every outstanding read, because the block forgets its reads at reset and would take a late beat as the data
of a new tile.

Port budgets and boundary
-------------------------

Each interface is constrained against the mean clock arrival at its registers, so the NPU sees the budget as
time outside the block from its own launching or capturing register, counted at the block's clock pin.

================================= ================ ================================================
Interface                         Clock            Time outside the block (max, min)
================================= ================ ================================================
flow stream (in and ``tready``)   clk              360 ps, 0
warped output stream              clk              380 ps, 0
refill read port                  clk              470 ps, 0
AXI4-Lite                         lite_clk         940 ps, 0
``rst_n``, scan (clk chains)      clk              472 ps, 0
``lite_rst_n``, scan chain 15     lite_clk         943 ps, 0
================================= ================ ================================================

Every input is assumed to be driven by a BUFx4 of the kit's regular-Vt library, and every output to drive 8 fF.
A stronger load or a longer wire outside the block comes out of the budgets above.

Power
-----

The block has one supply pair, VDD and VSS. Its M8/M9 mesh is fed from the NPU's bumps, and the
static drop was judged with one VDD and one VSS bump every 80 um in x and y, the two grids offset by 40 um,
with VSS bumps also on the west and south edges (specification, section Power grid). This is a requirement on
the NPU top: the block's bumps must land on that array, aligned to the block as stated there. With it the
release's drop was 1.90% on VDD (at the consistency unit) and 1.60% on VSS, in A0 and A1 alike, within the
block's share of 2% of the 3% per rail. With the whole array shifted by 40 um along x, half the bump pitch, the
drop was 0.88% on VDD and 0.88% on VSS (``make ir-margin`` on the top T9, run record Top T9, whose drop at the
assumed bumps was also 1.90% and 1.60%). The block keeps its share at both alignments, with 0.1% to spare at the
assumed one.

Power at the workload (the testbench's sustained run at TT) was 210.2 mW in A0 and in A1, most of it the SRAM macros'
as their views give it. The macros are the kit's example memories with typical views only, so the figure is
an estimate.

Scan
----

The block has 45 scan chains (``scan_in`` and ``scan_out``, ordered as the interface specification lists them)
and one shift enable, ``scan_en``. Chain 15 shifts on ``lite_clk`` and every other chain on ``clk``. In shift
mode ``scan_en`` is 1, both clocks run at 10 ns or slower, and every clock gate is open. A chain holds at most
500 flops, so a full load takes 500 shift cycles. Chains invert, because the kit's scan flop has only an
inverted output, so a pattern tool must read the block's netlist rather than assume non-inverting chains.

Revisions
---------

A0 and A1 share every cell and every layer below M1. A1 changes only metal and the connections of spare
cells: an out-of-frame sample is flagged occluded, and ``STATUS[2]`` reports a demand miss that found the refill
queue full (interface specification, section Revisions). Software can tell the two apart at run time by that
bit's behaviour only, because the register map has no revision field. A write of 1 to ``STATUS[2]`` does
nothing in A0, and the bit reads 0 there.

Hand-off files
--------------

``make handoff`` builds the views of both revisions under ``build/handoff``: the GDS, the LEF abstract, Liberty
timing views at SS, TT and FF, the netlist, SPEF for each corner and an SDC for each mode (func and shift) and
corner, of the top, with the partitions' own views beside them. None of them is kept in the repository. The kit
gives one set of extraction rules, so the three SPEF files of a level hold the same parasitics and differ only in
their header's date (compared with their ``*DATE`` lines left out, on every level of both revisions of release 1.1:
run record Release 1.1: the flow stream's ready in a lite_clk reset, section Hand-off).

The SDC files, ``LEVEL_MODE_CORNER.sdc``, stand alone. They need neither the sign-off helper that the project's
constraints source nor any variable of the sign-off session, and their first lines name the script and the inputs
that wrote them. ``flow/lib/handoff_sdc.tcl`` reads ``constraints/LEVEL_MODE.sdc`` as sign-off reads it, in an
OpenROAD session for each mode and corner on the routed database and the delivered SPEF, and writes back what the
timer holds with ``write_sdc``. Clocks are propagated, and ``scan_en`` is held at 0 in func mode and at 1 in shift
mode. Every input is driven by a BUFx4_ASAP7_75t_R and every output drives 8 fF. The files carry the derates that
sign-off times with, 5% early and late on cells and nets and 10% on the SRAM macros, whose cells they name in any
library. Times are in ps and capacitances in fF, and the ``set_units`` line warns in a session whose Liberty has
other units.

Each port budget counts from the clock pin of one register, the one nearest the mean clock arrival
(``-reference_pin``). Sign-off times each corner in a session of its own, and each corner finds its own register,
so a file matches sign-off only with the Liberty and SPEF of its own corner, one corner a session. In the A0 unit
of the clean build of 2265c09 the register of one corner sits up to 0.6 ps from the mean at another. The pins
carry the names of the delivered netlist, such as ``u_occlusion_compare.total_carry[43]/CLK``, so the files time
that netlist with its SPEF and do not apply to the Liberty view.

Two parts of sign-off's timing are settings of the session rather than of the SDC. Sign-off times recovery,
removal and clock gating checks (``sta_recovery_removal_checks_enabled`` and ``sta_gated_clock_checks_enabled`` in
OpenSTA). It also reads the kit's sequential cells with the condition taken off the clock gates' falling arc from
CLK to GCLK. With ``scan_en`` at 1 that condition always holds and OpenSTA drops the gate's default arc, so the
registers behind a clock gate would get no rising edge. Shift mode would then lose the checks of most registers,
1,952 of the 2,199 in that unit. A session that times shift mode therefore reads copies of
``asap7sc7p5t_SEQ_*_nldm_220123.lib`` without that ``when`` line, as ``flow/lib/handoff_liberty.tcl`` writes them.

``make handoff`` also checks every SDC that it delivers (``make handoff-sdc-check``, or
``make handoff-sdc-check-a0-fwu_consistency`` for one level of one revision). The check reads the file in plain
OpenSTA (``sta``) with the delivered netlist and SPEF of its level and corner, the kit's Liberty and, at the top,
the partitions' delivered views. It fails on an error and on any warning, since OpenSTA reports an object that it
can't find or a command that it ignores only as a warning. It also fails on an SDC that sources a file, on an
ideal clock, on ``scan_en`` not held at 0 in func mode or at 1 in shift mode, and on a session that ends without
its verdict. The netlists hold tap and filler cells, which have no timing view, and their black boxes are
accepted. In ``make handoff`` of release 1.1, in its clean clone, all 36 files passed, and on every level of both
revisions the plain session's worst slack equals the sign-off run's in both modes at every corner (to the
0.1 ps that the check prints). At SS in func mode the A0 unit has 35.5 ps of setup slack and 5.6 ps of hold
slack, the A0 top 6.3 ps and 23.3 ps, and the A1 top 4.6 ps and 22.4 ps (run record Release 1.1: the flow
stream's ready in a lite_clk reset, section Hand-off). In a clone whose levels are built, ``make handoff -j4``
wrote the 90 files of both revisions in 7 minutes.

The Liberty views are written by OpenROAD's ``write_timing_model``, one corner a session, from the block's
constraints without ``set_driving_cell``. That command does not apply the constraints' ``set_timing_derate``
(5% on wires, and 10% on the SRAM macros' cells). So each arc reads as the block would time without its
on-chip variation: on the warp slice's ``stall`` input the view's setup time is 320.0 ps at SS, where the slice
timed alone reads 360.0 ps with its derates and 320.0 ps without them (scratch timing runs on the slice's final
database). Flat timing of the top read the same path 63.6 ps worse than the top alone with the slice's view,
the rest coming from the slew and wire at the slice's pin. Time the block at the NPU top flat, from the netlist
and SPEF delivered with the views, or keep at least that margin on paths that end inside the block.
