# Warp slice routing reserves, for its global route and for the incremental global route of its ECO round
# Every signal enters at the north edge and runs down a logic column 26 um wide, so M3 carries most of the
# demand. With the platform's 25% reserve on every layer the global route did not converge. With none, it
# fitted, but the detailed router stalled near 8,000 markers, most of them M2 and M3 end-of-line and short
# markers at the cells' pins. A reserve on M2 and M3 alone pushes the long wires up to M4 and M5.
set route_adjustment 0.0
set route_layer_adjustments {M2 0.3 M3 0.2}

# The rows in the top 15 um of the column are nearly full, and their pin access takes about half of M2 to M4
# there, which the track count does not show. Without this reserve the global route found no overflow at the
# place where the detailed route later stopped at 2,152 markers. The ECO round's incremental route lacked it
# once, and stopped at 158 markers there after its hold repair added 24 buffers (runs/slice_broadcast_skew.rst).
set column_top {19.3 154.0 42.6 168.75}
set route_region_adjustments [list M2 $column_top 0.5 M3 $column_top 0.5 M4 $column_top 0.5]
