Ports left out of global placement
==================================

The first placements ran global_placement with -skip_io, which leaves the ports out of the wire length that the
placer minimises. The pins are fixed by the floorplan, so nothing then pulled a port register toward its pin.
At the top the worst functional path went from the register behind m_axi_refill_arlen[3:1] (one register,
since the three bits are always equal) to the west edge. The register was placed at x = 300 um and its pins are
at x = 0::

    flop m_axi_refill_arlen\[1\] at 300.186 208.71
    pin 1 0.0 183.98 net m_axi_refill_arlen[1]
       3   80.6   33.3   20.9  126.0 ^ _15952_/Y (INVx13_ASAP7_75t_SL)
                1244.9  412.4  538.3 ^ m_axi_refill_arlen[1] (out)
                               -95.3   slack (VIOLATED)

We dropped -skip_io at every level.

================  ==========================  ==========================
level             WNS / TNS, func (ps),       WNS / TNS, func (ps),
                  with -skip_io               without
================  ==========================  ==========================
fwu_warp_slice    -20.5 / -66.3               +5.6 / 0
fwu_consistency   +87.0 / 0                   +75.0 / 0
fwu_top           -95.3 / -309.2              +11.3 / 0
================  ==========================  ==========================

The slice gained 26 ps and the unit lost 12 ps, which keeps a wide margin. Note that one register of arlen
drives three ports, where the interface rules ask for a register at every port. Keeping them apart is for
synthesis.
