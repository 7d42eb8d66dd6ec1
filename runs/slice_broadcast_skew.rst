Warp slice: routed wires, the S14 broadcast's lead and the lane copies of S14 valid
===================================================================================

The clean build of 3872ee8 (release_1_0.rst) missed setup on the slice by 5.9 ps after its timing ECO and swap
round, on paths from ``s14_valid``. The routed and extracted slice read 35.1 ps worse than its global route, and
the two trials that followed it (slice_s14_duplication.rst, and the ECO with size-ups and a full reroute in
release_1_0.rst) moved the miss without closing it. This record follows the gap between the global route and
the extracted routes, and gives four further builds of the slice: with wire values fitted to its routes, with
the S14 broadcast's clock lead measured instead of counted, with a larger setup margin at global routing, and
with the lane copies of S14 valid together with measured leads.

Every build below ran in a scratch checkout of its own, at the Makefile's thread counts (four, eight for the
detailed route), from the clean build's databases where its inputs allowed. Figures are func setup at SS and
hold at FF from each stage's metrics unless named otherwise.

Where the estimate and the extraction part
------------------------------------------

On the branch ``slice-rc`` (commit 849210f, not on main), ``flow/lib/net_rc.tcl`` reads a routed database twice, with the global-route estimate and with the SPEF of its
own extraction, and writes each net's wire capacitance and extracted resistance with the global route's length
on each layer. On the routed slice of the clean build of 3872ee8 (22,684 nets, 203,645 um of global route) the
sum of the wire capacitances agrees within 2% (33.8 pF estimated, 34.4 pF extracted), but not layer by layer.
``scripts/layer_rc_fit.py`` fits the extracted values to the global-route lengths by least squares without an
intercept, as the platform's own correlation does (the resistance less the vias at the platform's via values).
A layer that carries under 5% of the length keeps the platform's values: M6 carries 4.1%, and its free fit of
0.064 fF/um shared its length with the M5 wires beside it, while the nets that run mostly on M6 read
0.228 fF/um.

=====  ======  ======================  ======================
layer  share   res, ohm/um: platform,  cap, fF/um: platform,
               fitted                  fitted
=====  ======  ======================  ======================
M2     23.1%   46.2, 44.3              0.185, 0.119
M3     31.2%   36.3, 36.4              0.154, 0.189
M4     8.1%    20.3, 22.2              0.189, 0.192
M5     33.4%   19.3, 19.2              0.172, 0.203
M6     4.1%    11.9, kept              0.176, kept
=====  ======  ======================  ======================

The fit has R2 0.946 for resistance and 0.967 for capacitance. Resistance per micron is the platform's within
10%; the platform's capacitance is 23% low on M3 and 19% low on M5, where the column's wires run densely side by side, and
high on M2, whose global-route length includes pin stubs that the detailed router does not draw. On that branch the fit is
written to ``flow/fwu_warp_slice/layer_rc.tcl`` by ``make layer-rc LEVEL=fwu_warp_slice RC_SOURCE=...``, and
every stage of the slice from placement on sources it after the platform's values. The
fit fails on a table that does not fit: the branch's ``tests/cases/net_rc_scrambled.sh`` deals the extracted values out to
other nets at random, and the fit reads R2 -0.17 and -0.13, lists seven values outside a factor of two of the
platform's, and writes nothing::

    layer_rc_fit: FAIL: 7 problems, /tmp/tmp.GO0yBl0IDq/layer_rc.tcl not written
    net_rc_scrambled: the fit failed as it should

Slice built with the fitted values
----------------------------------

The slice was built again from placement with the fitted values and nothing else changed, in a scratch
checkout of its own whose build folder started from the clean build's synthesis and floorplan, at the
Makefile's thread counts. Setup at SS (func, from each stage's metrics):

=====================================  ================  ================
stage                                  clean build       fitted values
=====================================  ================  ================
placement                              -11.4             +3.3
clock tree                             +10.3             -0.1
global route                           +5.0              -5.6
routed and extracted                   -30.1             -43.5
=====================================  ================  ================

The estimate reads worse with the fitted values, but the routed slice reads worse still: the gap is 37.9 ps
instead of 35.1 ps. The worst routed path, from ``s14_weight[20]`` to ``lane[0].u_lane.high[39]``, read with
both parasitics in one session on the routed database::

                                              estimate   extracted
    s14_weight[20]/CLK (clock arrival)           299.5       285.9
    place6471/Y  (after 28 fF of wire)            73.1        84.9
    place6468/Y  (after a BUFx10 with 59 loads)  100.7       129.7
    _21578_ and its wire to the lane register     65.7        70.8
    lane[0].u_lane.high[39]/CLK (capture)        246.6       227.6
    slack                                         +7.9       -43.5

Two things stand out. The broadcast's data path is 42 ps slower extracted than estimated, nearly all of it on
two nets of the weight's buffer tree, one of which spreads 59 loads over the column: the fitted values brought
the capacitance per micron in line, but not the delay to the far loads of such a net. And the S14 register
launches 53 ps after the lane register captures. After the tree stage the S14 registers' mean clock arrival
equalled the lane registers' (264.6 ps at SS on placement parasitics): the tree builder had put five
latency-balancing buffers above the leaf buffer of the S14 and valid gates, and
``flow/fwu_warp_slice/useful_skew.tcl`` hung each gate past a fixed count of buffers (one and two), so the
lead that the file was written for was gone.

The fitted values were not kept. They did not narrow the gap, and with the measured lead below they made the
global-route stage stall: its hold repair found 276 endpoints under margin (the worst ``s12_addr[13]/D`` at
-37.2 ps) and added 240 buffers, and its incremental global route, which had found the top of the column
overflowing (``5_congestion.rpt``), had not finished after 30 minutes in three builds, which were stopped. With
the platform's values the same stage takes under five minutes. Why the fitted values moved hold at the input
registers this far was not found.

The lead measured instead of counted
------------------------------------

``flow/lib/clock_hang.tcl`` gained ``hang_to_lead``: after the tree is built, a gate is hung past one tree
buffer at a time until the mean clock arrival at SS of its registers, read with the SDC's own measure of the
tree, leads that of a reference gate's registers by a given time, or until its clock pin hangs on no tree
buffer. ``flow/lib/cts.tcl`` runs it for the gates that a level lists in ``useful_lead``, then repairs the clock
nets and reads the constraints again. Tree buffers without an output net, the builder's dummy loads, are passed
over.

With the platform's values and the S14 gate leading the first lane gate by 30 ps (one buffer passed, as the
fixed count had done), the build repeated the clean build: the same routed database size, the same global
route (+5.0 ps) and the same routed slack (-30.1 ps). The lead had been there all along in that tree, and the
clean build's misses start at ``s14_valid``, on the valid gate.

A larger setup margin at global routing
---------------------------------------

The same build with setup repaired to 20 ps at global routing (``route_setup_margin``) reached +11.7 ps there
and was stopped in its detailed route to free the cores for the build below. It was not finished.

Lane copies of S14 valid with measured leads
--------------------------------------------

This build takes the lane copies of S14 valid from the branch ``slice-s14`` (slice_s14_duplication.rst),
whose misses after the swap round were on paths from ``s14_weight``, ``hold_data`` and the ``stall`` port, and
adds a measured lead of 30 ps over the first lane gate to both gates that launch the first two: the S14 gate
(the weights) and the holding register's gate. Both launch only into the lanes' multipliers, into themselves
and (the holding register) from the read-data register, so that the lead costs no hold on short paths. The
valid gate keeps its fixed count of two buffers. After the tree the S14 gate led by 43.4 ps and the holding
gate by 38.1 ps (three and two buffers passed).

Its first global route stopped at the gate to detailed routing at -182.7 ps on one endpoint: the ``stall``
port's path to ``bank[0].u_sram.u_macro/addr_in[6]`` passed two hold cells (``HB2xp67``) that legalization had
put 14 um from their logic, driving 19.7 fF at 458 ps and 12.6 fF at 215 ps of slew. Read at FF on the same
database, that endpoint had 59.5 ps of hold to spare, so the hold cells were no longer needed there. The
global-route stage's repair rounds keep every buffer (``-skip_buffer_removal``), so they could not take them
out. The slice's global route now lets its rounds remove buffers (``route_remove_buffers``), and the next run
removed three and reached +5.1 ps.

==============================  ==============  ==============
stage                           clean build     this build
==============================  ==============  ==============
synthesized cells               18,613          18,944
placement                       -11.4           +8.3
clock tree                      +10.3           +7.3
global route                    +5.0            +5.1
routed and extracted            -30.1           -39.8
after the ECO round             -24.1           -14.9
after the swap round            -5.9            +4.2 (50 swaps)
hold FF, final                  +6.0            +6.4
==============================  ==============  ==============

The ECO and swap rows of this build are its first ECO round, with hold repaired to 6 ps (see below).

The routed misses were no longer on the S14 paths: the worst were the ``stall`` port to
``bank[0].u_sram.u_macro/addr_in[5]`` (-39.9 ps, three hold cells), ``result_data_reg[102]`` (-25.6 ps) and
lane registers. The ECO round and the swap round took back 44.0 ps.

The ECO round's hold repair, however, found 23 scan-in pins under its 6 ps margin (the worst
``read_data[201]/SI`` at +1.9 ps) and added 24 hold buffers, most of them at the top of the column, and its
incremental detailed route stopped at 158 markers after 64 passes (103 metal spacing, 30 shorts), most of them
between y 150 and 165 um. The global route of the ECO round had the slice's layer reserve but not the
reserve on M2 to M4 at the top of the column that the slice's own global route has for that place. The ECO
round now gives its incremental global route the level's reserves from ``flow/<level>/route_reserve.tcl``,
regions included, which the slice's global route sources too.

The ECO round was run again with that reserve (same routed database, same 24 hold buffers). Its first route
stopped with DRT-1231 on ``hold_data[27]/D`` after two passes (959 and 149 markers), as the first attempt's had;
the round then freed that pin's net and routed again, and the second route went from 1,101 markers to 144 in
six passes and stayed at 144 for the 60 passes after, when the run was stopped. The reserve did not help: the
hold buffers on the scan-in nets at the top of the column have no room there.

The slice's ECO round now repairs hold to 2 ps instead of 6 ps, since the pins under 6 ps kept 1.9 ps at FF
on the routed database. The round was run a third time so (same routed database): it added one hold buffer,
sized or swapped 35 cells (30 threshold swaps) and routed 40 nets again, and the route went from 674 markers
to none in six passes. Setup after the round was -14.7 ps and after the swap round +5.1 ps (43 swaps), hold
+2.0 ps at FF and +6.0 ps at SS, with no marker and no antenna violation in the final database. Hold at FF is
now below the 6 ps that the partitions keep because their hold reads 4 to 6 ps worse in flat timing, and
flat timing has not been run on this slice, so whether the slice's scan-in and other pins near 2 ps hold
across the levels is open.

On main after this change, ``signoff run signoff/fwu_top.toml --only lock,design,bench,coverage -j 2`` passed
lock, design, bench (16 of 16) and coverage. The top was not built on this slice.


Sign-off of the slice built with hold repaired to 2 ps
------------------------------------------------------

``signoff run signoff/fwu_warp_slice.toml -j 6 --record --out build/signoff-full/fwu_warp_slice`` in the scratch
checkout (409 s) ended::

    SIGNOFF FAIL fwu_warp_slice (not signed off): 25 passed; failed: electrical; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults, record
    fail slew/func/SS: 2 pins over; worst place3235/A 0.3416 ns (at most 0.32), hold4113/Y 0.3225 ns (at most 0.32)
    fail slew/shift/SS: 2 pins over; worst place3235/A 0.3416 ns (at most 0.32), hold4113/Y 0.3225 ns (at most 0.32)

Slack passed at every corner (setup +5.06 ps at SS, hold +2.02 ps), and so did routing, DRC, LVS, clocks, IR,
the bench, gatesim and mutants. The two pins over the slew limit are on two refill write nets: the output of
the hold cell ``hold4113`` (an ``HB2xp67``), which drives bank 0's ``wd_in[116]``, and the input of the buffer
``place3235`` on the net of the register ``u_refill.odd_data[126]``. The ECO round cannot repair them, since it
neither adds nor sizes cells in a partition. ``lock`` could not run in a checkout
without the locked limits beside it. The run recorded the slice's figures, now in runs/signoff.csv: wire length
197,862 um (184,438 um in the record before), 18,944 synthesized cells, cell area 2,827.6 um2.

Slew in the swap round
----------------------

The swap round (``flow/lib/eco_swaps.tcl``) now also clears pins over the slew limit: for each pin that the
timer reports over it, the driver of its net takes the first faster flavour that clears the pin while the
worst setup and hold slacks stay as they were or at zero. The round fails when the timer's report has lines
it cannot read. On this slice's final database, its choice session (run again on the stage's database, which
already held the round's 43 setup swaps) chose::

    eco_swaps: hold4113 to HB2xp67_ASAP7_75t_L for the slew at hold4113/Y
    eco_swaps: _34644_ to INVx2_ASAP7_75t_L for the slew at place3235/A
    eco_swaps: 2 threshold swaps chosen, setup_wns_func_ps 5.1 hold_wns_ff_ps 2.0 hold_wns_ss_ps 6.0

``_34644_`` drives the net of ``place3235/A``. The apply session swapped both, and ``make final views`` wrote
the final database and views again. ``signoff run signoff/fwu_warp_slice.toml -j 8 --record`` then ended::

    SIGNOFF PASS fwu_warp_slice: 26 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults, record

with setup +5.06 ps at SS and hold +2.02 ps, and the same recorded figures as the run before. ``lock`` could not
run in the scratch checkout. This is a scratch build, from the clean build's synthesis onward with the RTL and
flow of main, in which the ECO stage ran three times and the swap round's slew step ran on the final
database instead of inside the stage. A clean build repeats it in one pass. Flat timing with this slice, and
the top built on it, were not run.
