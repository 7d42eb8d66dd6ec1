Second layout pass of the partitions
====================================

The first pass left the slice's detailed route at 18,481 markers and the consistency unit with -32.5 ps of
setup and -4.1 ps of hold at sign-off. This pass changed four things before the partitions were run again from
placement (unit) or from the clock tree (slice): the hold budget at the partition edge, the SRAM clock pins,
the flop names of synthesis and the pin layer. Figures are from the flow's own reports in
``build/<level>/reports`` unless the text names a sign-off run.

Hold budget at the partition edge
---------------------------------

Every partition input comes from a register of the top, but the partitions' SDCs set a minimum input delay of
0 ps at the mean register clock. At FF that asked for about 70 ps of hold cells on each input, and HB2 cells
bought it for 200 to 290 ps at SS, out of a 566 ps budget. The inputs now count on 40 ps, since the top's
launching flop alone takes over 22 ps at FF (DFFHQNx1, LVT), and the top's hold repair must deliver the rest.
The partitions' timing views carry the hold need on their input pins, so the top sees it, and the flat timing
check covers the split. The sign-off configurations of both partitions state the same 40 ps as their least
input delay.

=========================  ==========  ==========
slice, after the tree      first pass  this pass
=========================  ==========  ==========
hold endpoints repaired    1,067       624
hold cells                 1,539       846
=========================  ==========  ==========

The second column also includes the SRAM clock change below.

SRAM clock pins
---------------

The tree stage takes the SRAM clock pins off the clock net, builds the register tree, and hangs each pin on
the register net whose driver stands nearest. A probe of the slice's global-route database showed the SRAMs
far behind the registers::

    SS:  SRAM clock pins 331.7 ps, registers 225.8 ps on the read-data path (bank[2] to read_data[312])
    FF:  SRAM clock pins 202.8 to 208.1 ps, registers 143.3 / 163.4 / 202.5 ps (least, median, most)

The pin's 25 fF sits at the end of a long wire from the net's buffer, and every SRAM input then needs the
SRAM's own 50 ps of hold plus that lag. Setup at the SRAM inputs had room to spare (108 ps on addr_in, 172 ps
on ce_in, 266 ps on wd_in at SS). Each SRAM clock pin now gets a BUFx12f of its own, placed at the pin and fed
from the same net. After the tree the slice's SRAMs arrive at 318 to 325 ps against a median of 279 ps at SS,
and at 199 to 202 ps against 171 ps at FF. The lag at FF fell from about 40 ps to about 29 ps, and the hold
cells from 1,134 (with the new hold budget alone) to 846.

Flop names and the mapping
--------------------------

A flop that drives an output port carries the port's name (``result_confidence[4]``), and the SPEF reader then
took the port net's nodes for pins of that instance, which left those nets without parasitics at sign-off.
Synthesis now gives such flops a ``_reg`` suffix. Done ahead of ABC, the rename changed what ABC was given, and
the unit's netlist came out different and slower::

    step          cells     slvt   share    wns_ps      tns_ps
    over 300      22583     2709  12.00%     -20.9       -26.8     (rename before ABC)
    over 300      22758     4302  18.90%     184.5         0.0     (rename after mapping, as before)

The first of these reached global routing at -32.3 ps (``u_occlusion_compare.back_operand[32]`` to
``back_norm[30]``) and was stopped by the flow's gate. The rename now runs after mapping, and the netlists equal
those of the first pass apart from the names.

Pins on M5
----------

The floorplans now draw the partitions' signal pins on M5, on track, instead of drawing them on M6 and moving
them at global routing. The abstracts of placement and of routing thus agree, and the top reads the routed
partitions' views.

Timing repair after routing
---------------------------

A repair round on the routed unit (extracted parasitics, incremental global route, hold repair with 26 delay
cells) was tried on a copy of the first pass's database. The detailed router drew every net again from its
guide while the old wires were still in place, reached 656,122 markers after its first pass, and then crashed
(exit 139). The ECO stage (``flow/lib/eco.tcl``, ``make eco``) therefore only reports timing on extracted
parasitics by default. With ``FLOW_ECO=1`` it repairs, removes every signal wire and routes again from the
guides, which costs a whole detailed route. That variant has not been run.

Results
-------

The consistency unit routed to a GDS with one router marker, the same M4 spacing marker beside
``g_flow_bank[1]`` as in the first pass. Its sign-off run (``build/signoff-full/fwu_consistency``) is OPEN on
that marker and on the missing run record, and every other check passes: setup +41.2 ps and hold +1.1 ps
(extracted, SS and FF), IR drop 0.56%, 30.1 mW at TT, clock slew 38.2 ps, DRC and LVS. The first sign-off run of
this pass also failed routing, DRC and LVS. The timing stage had saved the database after extraction, which
drops the router's patches (6,812 M2 minimum-area markers), and ``make views`` had rebuilt the database without
rebuilding the GDS. Both are fixed, and the second run gave the figures above.

The slice's detailed route with the M2 and M3 reserve ran with the passes capped at ten
(``FLOW_ROUTE_END_ITER=10``) on a copy of its global-route database::

    pass        0       1      2      3      4      5      6      7      8      9
    markers  13,235  6,187  6,149  4,309  4,051  3,932  3,809  3,680  3,525  3,257

The run then hit its two-hour time limit during the last pass, before the database was written, so the slice
has no routed database from this pass. The flat timing check, the slice's sign-off run and the top's routing
wait for it.

===============  ===============  ========  ============  ========  ======  ===========
level            stage            WNS (ps)  hold FF (ps)  overflow  DRC     cells (um2)
===============  ===============  ========  ============  ========  ======  ===========
fwu_consistency  clock tree       +10.7     +5.2                            
fwu_consistency  global route     +23.1     +6.2          0                 
fwu_consistency  final, sign-off  +41.2     +1.1          0         1       3,382.1
fwu_warp_slice   clock tree       +11.1     +4.7                            
fwu_warp_slice   global route     +3.1      +4.6          0                 
fwu_warp_slice   detailed route                                     3,257   
===============  ===============  ========  ============  ========  ======  ===========
