Floorplan check on a broken slice
=================================

scripts/check_floorplan.tcl holds a placed level to the floorplan and scan targets. To see it fail, we built a
broken copy of the placed warp slice with tests/cases/slice_bank_turned_away.tcl, which mirrors bank 1 so that
its pins face the east edge and moves refill_data[200] to the south edge::

    LEVEL=fwu_warp_slice openroad -no_init -exit tests/cases/slice_bank_turned_away.tcl
    make check-floorplan LEVEL=fwu_warp_slice CHECK_DB=build/fwu_warp_slice/slice_bank_turned_away.odb

The check failed on exactly those two points and make stopped with an error::

    FAIL pin_sides: 1 signal pins off their edge or layer, such as refill_data[200] (south, M6, expected north)
    FAIL macro_orientation: 4 macros, wrong: bank\[1\].u_sram.u_macro MY
    check_floorplan fwu_warp_slice: 6 passed, 2 failed

The check also found a fault of the flow itself. Buffers and clones that repair adds after the last
global_connect had no supply nets, and a check added for it failed on the placed slice::

    FAIL supplies: 312 supply pins of instances on no net

Placement now runs global_connect after detailed placement. The keep-out part of the check runs only at the top.
