Top spine, flow queue and edge pins
===================================

The top is sized from the placed partitions: four slices of 61.8 x 169.3 um and a consistency unit of
60.4 x 127.2 um in one row, with channels of about 5 um, give a die of 337.77 x 211.14 um at 1.6:1. The
keep-out is then 42.2 um on a side, the unit stands on it, and the partition row ends at 174.4 um. That leaves a
spine of 31.2 um, lower than the flow queue SRAM is tall, and the first floorplan stopped::

    die 337.770 x 211.140 um, keep-out 42.228 um, partition row up to 174.402 um
    Error: floorplan.tcl, 65 spine of 31.2 um is too low for the flow queue

We kept the outline and turned the queue by 90 degrees, so that it lies along the north edge of the spine with its
pins facing the front end below. Its M4 supply bars then run north-south, parallel to the M5 straps, so the
queue's macro grid gets short M6 straps of its own and connects M4 to M6 and M6 to M7.
check_power_grid found every shape of VDD and VSS connected.

The placed top then failed in global routing. The 525 pins of the output stream, one every 0.096 um on M4 and M6,
need 50 um of edge, and the group centred on the spine ran off the die::

    [ERROR GRT-0209] Pin m_axis_warp_tdata[431] is completely outside the die area and cannot bet routed.

Both side groups now start at the top of the spine and run down their edge. The output stream ends about 20 um
below the spine, beside the consistency unit and well above the keep-out. The next run stopped on overlapping
north pins, because the scan pins of slice 2 were centred over that slice and so over the middle group::

    [WARNING GRT-0031] At least 2 pins in position (168.39um, 210.88um), layer M5, port scan_in[28].

Each partition's scan pins now sit over its west end.

The grid builder also left M6 stubs of the spine's straps in the west margin and the channels, where an M7 strap
crosses a partition's edge, and they reached up to 0.44 um into the partition's obstruction (15 of them at slice
0). The floorplan now removes every supply shape up to M6 below the spine, except the vias that join a partition's
M6 pins to M7 (536 shapes), and check_power_grid still finds both nets whole.

===========================  ================================  ==================================
step                         before                            after
===========================  ================================  ==================================
flow queue                   R0, 42 um tall, does not fit      R90, 8.4 um tall at the north edge
output stream pins           spine only, 20 off the die        from the spine's top down the east edge
partition scan pins          centred over each partition       over each partition's west end
global routing overflow      not routed                        0
===========================  ================================  ==================================

A higher die (about 1.5:1) would have kept the queue upright. We did not try it, since the outline is the
specification's.
