Clock trees and routing of the partitions
=========================================

The warp slice and the consistency unit are taken from their placed databases through clock tree synthesis,
global and detailed routing and fill to a GDS. Each stage is a make target (``make cts``, ``make
global-route``, ``make route`` and ``make final`` with ``LEVEL=...``) and writes ``4_cts.odb``,
``5_1_grt.odb``, ``5_route.odb``, and ``6_final.odb`` with its DEF and GDS. Signals route on M2 to M6 and
clocks on M4 to M6, so that M7 and above stay free for the top.

Clock trees
-----------

Each partition has its own tree from its clk port. We build it with a BUFx12f (LVT) root and BUFx12f
buffers, and set the clock wire parasitics to M5 for the tree builder. The platform's clock estimate of
51 ohm/um is more than twice what M4 to M6 give, and it makes the builder size against a tree that is much
slower than the routed one.

The SRAM clock pins sit on the clk net directly. Left there, the builder puts them on a macro tree of their
own, which reaches them far ahead of the registers, and every SRAM input then needs hold cells for that
difference on top of the SRAM's own 50 ps of hold. We disconnect the pins before the tree is built and
connect each to the register leaf net whose buffer stands nearest to it, searching the ungated part of the
tree only. In the consistency unit the five SRAMs then arrive at 271 to 298 ps, against 244 to 289 ps at
the registers (SS)::

    clock: g_flow_bank\[0\].u_flow_bank.u_macro on clknet_leaf_17_clk_regs
    clock: u_conf_bank.u_macro on clknet_leaf_2_clk_regs

After the tree, ``::clock_tree_built`` is set and the SDC is read again, so that the port budgets count
from the mean register arrival of the built tree. Setup repair then leaves out the paths from scan_en as
placement does, and hold repair sees them.

Hold cells
----------

The first tree runs repaired hold with BUFx2 alone, since the flow bars every ``*xp*`` cell, and that
includes the kit's delay cells. The consistency unit took 2,634 hold buffers, and the slice 3,135, after
which legalization failed there (DPL-0036). With HB1xp67 to HB4xp67 allowed for hold repair, the unit needed
328. HB4, however, costs 150 to 200 ps at SS, and hold repair put it on the paths from stall to the SRAM
addresses, which have almost no setup slack. The slice lost 72 ps of setup. We now allow HB1 and HB2 only,
and repair setup once more after hold, keeping every buffer.

================  ==================  ============  ===============  ==============
level             hold cells          hold cells    func WNS after   hold FF after
                  BUFx2 only          HB1, HB2      the tree (ps)    the tree (ps)
================  ==================  ============  ===============  ==============
fwu_warp_slice    3,135 (DPL-0036)    1,539         +1.0             -6.9
fwu_consistency   2,634               583           +11.8            +4.3
================  ==================  ============  ===============  ==============

Pins
----

The floorplan draws every signal pin as an upright 0.032 x 0.256 um bar on M6 at the north edge. M6 runs
horizontally and its wires must stay on track, so the detailed router finds no access point on such a
bar::

    [WARNING DRT-0422] No routing tracks pass through the center of Term cfg_alpha[0].
    [ERROR DRT-0074] No access point for PIN/cfg_alpha[0].

Moving the M6 tracks under the pin centres did not help. Short stubs along an M6 track gave access, but the
detailed router then stayed at 2,400 markers, almost all on M6 between neighbouring stubs (eolKeepOut 1,483,
Metal Spacing 263, EOL 251, Short 189). At the pins' pitch of 0.096 um there is no legal stub length: the
layer's minimum area needs 0.068 um and its end-of-line keep-out leaves at most 0.046. The global routing
stage therefore moves each pin to M5, at the same size and on the M5 track nearest its old centre (at most
0.024 um away). The partition's abstract changes with it, so the top must take the views of the routed
partitions, and the floorplans should place the pins on M5 to begin with.

Global routing
--------------

The consistency unit routes with the platform's 25% reserve on M2 to M6. In the slice every signal enters
at the north edge and runs down a logic column 26 um wide, and the router did not converge with that
reserve (two rounds of 50 extra iterations). Without it the route fits (M3 at 70%, M6 at 4%). The rows
under the north edge are full, though, with the input registers, their hold cells and the write-data path
into the upper SRAMs:

.. code-block:: text

    cell area / hold cells in 10 um bins, north edge at the top (slice, after the tree)
    88/137  84/105  19/69
    101/237 96/239  23/82
    85/217  86/55   24/68

On these routes a hold cell at a port drove the long wire to its register at 337 ps of slew::

    566.0  867.3 ^ input external delay
    184.5 1059.0 ^ hold5474/Y (HB2xp67_ASAP7_75t_R)
    169.6 1228.6 ^ hold4531/Y (HB2xp67_ASAP7_75t_R)
   -130.6         slack (VIOLATED)

Slew and setup are now repaired again after hold on the global routes, up to three times.

Results
-------

The consistency unit routed to a GDS. Its detailed route went from 6,030 markers to one in 64 passes, which
the last 30 stubborn-tile passes did not clear. The slice passed the global-route gate, but its detailed
route started at 26,021 markers (against the unit's 6,030), most of them M3 shorts and end-of-line keep-outs
in the logic column. The first pass took 13 minutes, and the second ended 20 minutes later at 18,481, still
3,377 of them M3 shorts. The run was stopped there, and the slice's database stays at global routing
(5_1_grt.odb).

================  ======================  ==============  ===============
figure            fwu_consistency         fwu_warp_slice  limit
================  ======================  ==============  ===============
stage reached     final, GDS              global route
func WNS, SS      +51.3 ps (flow),        +5.0 ps at      0
                  -32.5 ps (sign-off)     global route
hold WNS          -4.1 ps FF,             -7.7 ps FF at   0
                  -9.8 ps SS (sign-off)   global route
overflow          0                       0               0
router markers    1 (M4 spacing)          18,481 after    0
                                          pass 2
cell area         3,446.4 um2             2,858.3 um2
================  ======================  ==============  ===============

Sign-off of the unit (``signoff run signoff/fwu_consistency.toml``) says FAIL. The layout items that failed
are these:

* routing: the one M4 spacing marker, between net _03162_ and the SRAM g_flow_bank[1] at (51.538, 84.600).
* slack: setup in func at SS on one endpoint (sample_addr[2] to s8_addr[2]/D, -32.5 ps, through three HB2
  hold cells), and hold on one endpoint at every corner (scan_in[0] to u_interp_x.partial[66]/SI, -4.1 ps at
  FF and -9.8 ps at SS). The flow's own final report on extracted parasitics showed worse hold (-24.2 ps at
  FF), because it does not read the SDC again after extraction, so its port budgets count from the tree as
  estimated at global routing.
* parasitics, power and ir: eight nets result_confidence[0] to [7] get no parasitics. Each is an output port
  whose driving register is an instance of the very same name (\result_confidence[4]), so the SPEF reader takes
  the net's nodes (result_confidence[4]:42) for pins of that instance.
* electrical: 11 pins reach 0.326 ns of slew at FF against 0.32, and seven ports (refill_valid,
  scan_in[0], scan_out[1] and others) meet logic with no buffer, since no stage runs buffer_ports.
* clocks: the spare flop spare_0_flop0 and one more see 65 ps of clock slew at TT, against 60.

Mutants, gatesim and record failed as well, and are not layout items. Lvs, drc and placement passed.

Open points
-----------

* The slice needs room under its north edge before it can route in detail. The input registers, their hold
  cells and the write path into the upper SRAMs fill those rows to 100%.
* Input ports with a minimum delay of 0 at the mean register arrival need about 70 ps of hold at FF, which
  HB2 cells buy for 200 to 290 ps at SS. With a maximum budget of 566 ps, that leaves next to nothing for the
  path in the partition (sample_addr[2] above).
* Ports get no buffer, and the spare flops' clock slew is over the limit. Both belong in the tree stage.
* The pins move to M5 at global routing, so the views that the top reads today (from placement, pins on M6)
  no longer match the routed partitions. The unit's routed views are in build/fwu_consistency/6_abstract
  (``make views``).
* The final report should read the SDC again after extraction, and hold needs a repair round on extracted
  parasitics before fill.
