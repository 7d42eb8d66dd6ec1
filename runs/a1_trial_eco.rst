A1 trial ECO on the consistency unit
====================================

In A1 a sample that the front end clamped to the frame border is flagged occluded. The consistency unit already
registers the clamp flag of each valid sample as ``oof_strobe``, which is loaded together with the compare's chunk
registers, two stages ahead of the result register. A1 carries the flag one more stage through a spare flop that
holds with the pipeline and ORs it into the D input of ``result_occluded``, with spare cells and metal only.

We made the change on a routed and filled A0 database of an earlier run of the unit (a copy of
``build/eco-trial/input/6_final.odb``, 24,444 nets, 90,783 instances with fill), through the make target with the
input and output folder overridden::

    make -f flow/eco.mk eco-trial ECO_INPUT=build/eco-trial/trial/a0_copy.odb ECO_DIR=build/eco-trial/trial/final

Connections
-----------

eco/a1_trial.tcl finds its objects from the ports. It follows ``oof_strobe`` and ``result_occluded`` back through
buffers and inverters to their registers (here ``oof_strobe$_SDFF_PN0_`` and ``result_occluded$_DFF_P_``, in newer
netlists ``*_reg``), takes the net of the ``stall`` port (or the net behind its port buffer), and picks the nearest
spare group whose low-Vt OR2 and the members for one stage are still tied off. That was group 51, which placement
adds at the result register, with its OR2 0.59 um from it.

=============================  ==============  =======================================================
pin                            A0              A1
=============================  ==============  =======================================================
spare_51_inv0/A                spare_51_zero   stall
spare_51_inv0/Y                open            a1_stall_n
spare_51_mux0/A1               spare_51_zero   stall
spare_51_mux0/A2               spare_51_zero   a1_clamp_held
spare_51_mux0/B1               spare_51_zero   a1_stall_n
spare_51_mux0/B2               spare_51_zero   _02687_ (QN of the oof_strobe register)
spare_51_mux0/Y                open            a1_clamp_next
spare_51_flop0/D               spare_51_zero   a1_clamp_next
spare_51_inv1/A                spare_51_zero   scan_spare_51_flop0_qn
spare_51_inv1/Y                open            a1_clamp_held
spare_51_or2/A                 spare_51_zero   _21876_ (the old D net of the result register)
spare_51_or2/B                 spare_51_zero   scan_spare_51_flop0_qn
spare_51_or2/Y                 open            a1_occluded
result_occluded$_DFF_P_/D      _21876_         a1_occluded
=============================  ==============  =======================================================

The kit's scan flop has only QN. The oof_strobe register reaches its port through one inverter, so its QN carries
the flag inverted. The spare flop stores that value, so its own QN is the flag and goes straight to the OR. The
AO22 acts as the hold mux (A1 = stall, B1 = its inverse), and its hold input needs the stored value, which inv1
restores from QN. The result register also drives its port through one inverter, so its D input carries the
occlusion bit in true polarity and a plain OR sets it. The spare flop keeps its SE and SI, and its QN still feeds
the next scan input, so the chain is unchanged. The change takes five spare cells.

The plan (section Spares and the A1 respin) counts two spare flops. With the A0 RTL one is right: oof_strobe is
loaded at the end of cycle 17 and the result register at the end of cycle 19, so a flop loaded in cycle 18 lines
the flag up with its sample, and a second flop would set the occlusion bit of the following advancing cycle. The
trial leaves flop1 and mux1 tied.

Routing
-------

The script opens an incremental global route before the edits, destroys the wires of the nine nets whose pins
changed, and closes it, which rerouted those nets only::

    [INFO GRT-0009] rerouting 9 nets.
    Total           543627           167            0.03%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 119 um

The detailed router keeps the wires of every other net as they are for its first three iterations and routes the
new ones. It ended with one violation, which the A0 database already had at the same place::

    violation type: Metal Spacing
        srcs: net:_03162_ inst:g_flow_bank\[1\].u_flow_bank.u_macro
        bbox = (51.5260, 84.5760) - (51.5500, 84.6240) on Layer M4

Detailed routing took 30 minutes on two threads, most of it in search-and-repair iterations on that old violation.
No cell was added, removed, moved, turned or resized (the script compares master, location, orientation and
status of all 90,783 instances and stops with an error otherwise).

Our first attempt extracted the A0 database for the timing before the change, in the same session. The detailed
router then read the reordered wires as hundreds of thousands of violations (563,117 at 80% of its first
iteration) and had to be stopped. Without that extraction the first iteration ended at 50 and the route came out
as above. The timing before the change is now read from the SPEF that was written with the input database, which
the flow extracts with the same rules, and only the patched database is extracted.

Timing
------

Setup is at SS and hold at FF, on parasitics extracted with the kit's rules. The functional WNS leaves out the
paths from scan_en as the flow's stage reports do.

===========================================  ==========  =========
path                                         A0 (ps)     A1 (ps)
===========================================  ==========  =========
result_occluded D, setup SS                  627.0       617.2
result_occluded D, hold FF                   46.4        24.6
spare flop D (from stall), setup SS          tied        495.2
spare flop D (from stall), hold FF           tied        29.2
from spare flop (scan path), setup SS        712.5       685.9
from spare flop, hold FF                     26.5        24.6
worst path from stall (to an SRAM), SS       38.3        27.5
functional WNS, SS                           -32.6       -32.6
hold WNS, FF                                 1.6         1.5
===========================================  ==========  =========

The OR2 adds 47.5 ps at SS but sharpens the slew at D from 198 ps to 20 ps, which shortens the register's setup
time by 31 ps, so the endpoint loses only 10 ps::

     9   12.7  201.6  104.9  438.4 ^ _27697_/Y (OAI21x1_ASAP7_75t_R)
     1    0.7   19.8   47.5  485.9 ^ spare_51_or2/Y (OR2x2_ASAP7_75t_SL)
                             617.2   slack (MET)

The cost that matters is on stall. The inverter and the AO22 select add wire and two pins to the stall input net,
which in this database has no port buffer, and the stall paths to the SRAM pins lose 10.8 ps (38.3 to 27.5 ps).
The functional WNS of -32.6 ps belongs to an input path of the older A0 run (sample_addr to ``s8_addr[2]``) and
does not change.

Check of the A0 reserve
-----------------------

scripts/compare_slack.tcl (``make check-compare``) holds a routed unit to the two A0 provisions for this change.
On the same input it passed::

    PASS compare_slack: result_occluded$_DFF_P_/D 627.0 ps at SS, at least 100 ps
    PASS spare_or: spare_51_or2 (OR2x2_ASAP7_75t_SL) at 0.59 um from result_occluded$_DFF_P_, at most 5.0 um

To see it fail, tests/cases/consistency_slow_compare.tcl puts eight delay cells in front of the result register
and turns the spare OR2s within 10 um of it into regular-Vt cells. We built the case from the same input and
checked it::

    CASE_DB=build/eco-trial/trial/a0_copy.odb LEVEL=fwu_consistency FLOW_BUILD=build/eco-trial/cases FLOW_CORNERS=ss \
      openroad -no_init -exit tests/cases/consistency_slow_compare.tcl
    make -f flow/eco.mk check-compare COMPARE_DB=build/eco-trial/cases/consistency_slow_compare.odb \
      COMPARE_DIR=build/eco-trial/checks

The check failed on both counts and make stopped with an error::

    FAIL compare_slack: result_occluded$_DFF_P_/D -213.6 ps at SS, at least 100 ps
    FAIL spare_or: spare_41_or2 (OR2x2_ASAP7_75t_SL) at 10.87 um from result_occluded$_DFF_P_, at most 5.0 um
    compare_slack: 0 passed, 2 failed

With a missing SPEF it fails as well. On the patched database it still passes, because group 46 has a free OR2
1.51 um from the register.

Not done
--------

The function of the patched netlist was not simulated, nor proved equivalent to an A1 RTL. Sign-off, the
antenna check, the GDS and the XOR below M1 were not run on the patched database, and its views were not written.
The spare flop has no reset. It holds while stall is high, also during reset, when the pipeline's clock gate is
forced on, so after a reset with stall high it can set the occlusion bit of one empty pipeline slot. Whether
the top ignores the results of empty slots there was not checked. The trial ran
on an older A0 database, whose stall input has no port buffer. On a current one the select taps the port buffer's
output instead.
