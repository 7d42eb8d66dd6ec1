scan_en paths in functional placement
=====================================

The first placements of both partitions repaired against the functional constraints as written, which give
scan_en an input delay of 566 ps like every other port of the sample bundle. scan_en drives the SE pin of every
scan flop (about 2,100 to 3,000 of them) and the test enable of every clock gate, so no buffer tree reaches the
far SE pins within the 943 ps period, and repair_timing spent its passes on those endpoints.
The worst functional paths, between flops, were left well short of what repair could do::

    566.0  566.0 v input external delay
     ...
   1045.3   lane[2].u_lane.high[58]/SE (SDFHx1_ASAP7_75t_R)
   -200.2   slack (VIOLATED)

Placement now sets a false path from scan_en while global placement and timing repair run, and removes it before
the database is saved. Slew repair still sees the net, so the enable gets its buffers. Every report is written
twice, against the full constraints and with the scan_en paths left out, and the metrics keep both
(setup_wns_ps and setup_wns_func_ps). A first attempt held scan_en at 0 by case analysis instead, but
repair_design then skipped the net and left 2,088 SE pins on the port (10 ns of slew), so we changed to the
false path.

These runs were made on the first netlists of the partitions (32,688 cells in the slice and 34,296 in the
consistency unit).

================  =============================  ====================  ====================
level             repair                         WNS / TNS, full (ps)  WNS / TNS, func (ps)
================  =============================  ====================  ====================
fwu_warp_slice    full constraints                 -200 / -317,228       -90 / -1,241
fwu_warp_slice    scan_en paths left out         -1,240 / -1,649,315     +7 / 0
fwu_consistency   full constraints                 -118 / -70,857       -118 / -10,769
fwu_consistency   scan_en paths left out           -497 / -331,794       -81 / -4,019
================  =============================  ====================  ====================

The full figures stay negative at every level, because the SE paths cannot meet a 566 ps input budget. They
belong to shift, where the period is 10 ns. Holding scan_en at 0 by case analysis in the functional constraints
would remove them from the sign-off's functional mode too. That is a change to the constraints and is not made
here. Repair_design builds the enable as a daisy chain of BUFx16f buffers (about 30 in series across a
partition), which shift tolerates but which should become a tree when the clock trees are built.
