Warp slice scan chains over 500 flops
=====================================

The first slice netlist held 2,954 scan flops. With the spare groups (64 groups of two flops) that made 3,082
flops on clk, more than the 3,000 that the slice's six chains of at most 500 can take, and stitching stopped::

    spares: 64 groups at a 10.5 um pitch, 88.6 um2 (61 needed)
    Error: place.tcl, 7 clk has 3082 flops, more than 6 chains of 500

Stitching now warns and builds longer chains, so that the rest of the flow still runs, and the floorplan check
fails the level on chain length. The next run stitched six chains of 514 flops. The check was not run on that
database, because a new netlist replaced it.

The slice netlist that followed has 2,036 scan flops. With 41 spare groups the six chains hold 353 flops each.

====================  ==============  ============  ================
slice netlist         design flops    spare flops   longest chain
====================  ==============  ============  ================
first                 2,954           128           514
current               2,036            82           353
====================  ==============  ============  ================

Note that six chains leave the slice about 900 flops of headroom now. A netlist that grows back toward 3,000
flops needs a seventh chain in the partition ports, which is an interface change.
