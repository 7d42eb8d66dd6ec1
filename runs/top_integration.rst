Top T7: the merged changes on the routed partitions
===================================================

T7 is the first top built from everything that the closure work changed: the 128-bit slice refill port with
its routed slice, the PREFETCH register and the full-queue wait in the RTL, the unit built again with its
confidence macro clear of bank 1, the top's new outline of 351.11 x 221.13 um from the T6 scripts, and the
timing ECO stage that now runs at every level. It was built in the main build folder with ``make`` at eight
threads. Figures are from the flow's reports in ``build/fwu_top/reports`` and from the sign-off runs in
``build/signoff-full`` unless the text says otherwise.

Partitions
----------

The slice (slice_route_closure.rst) went through the new ECO stage and the final stage, and the unit's
rebuilt databases (unit_macro_spacing.rst) were taken as they were. The unit had been built before two hooks
entered the common placement and global-route scripts. Both hooks act only where a level defines them, which
the unit does not, so its stored input checksums were brought up to date instead of running it again. A run
of ``make`` from a clean checkout will build the unit again and should give the same database.

Both partitions then had a sign-off run (``make signoff-run-fwu_warp_slice signoff-run-fwu_consistency``)::

    SIGNOFF OPEN fwu_warp_slice (not signed off): 26 passed; open: slack
    SIGNOFF OPEN fwu_consistency (not signed off): 26 passed; open: ir

================================  ===================  ===================
sign-off                          slice                unit
================================  ===================  ===================
setup at SS                       -41.5 ps (34 ends)   +25.1 ps
hold at FF                        +6.4 ps              +5.8 ps
routing, DRC, LVS                 pass                 pass
clock slew                        45.5 ps              43.2 ps
static drop                       0.74%                1.02% (limit 1%)
power (TT, workload)              41.7 mW              30.1 mW
================================  ===================  ===================

The slice's ECO round resized or added 100 cells and rerouted 336 nets with no marker left. It brought hold
from -3.8 ps to +6.4 ps at FF, but setup read -41.5 ps against -30.8 ps on the routed database. About 29 ps of
the worst path is the tree's skew against it: the broadcast register ``s14_valid`` sees the clock at 274.9 ps
and the lane register at 245.7 ps::

    274.9  clock network delay (propagated)   s14_valid/CLK
    245.7  clock network delay (propagated)   lane[0].u_lane.low[13]/CLK
    -41.5  slack (VIOLATED)

The cause was the ECO stage's upsizing: a resized cell that the legalizer moved lost its routed wires, which
the resizer had kept in its estimate (slice_setup.rst). The stage now repairs setup with threshold and pin
swaps only, and the slice was run through it again in this build: 70 cells changed (49 threshold swaps in
place) and 169 nets rerouted. The unit's round under the new stage wrote a byte-identical database, since it
repairs only hold there.

Global route
------------

The first global route (T7a) stopped at the flow's gate::

    Error: global_route.tcl, 81 global route not ready for detailed routing: overflow 0, func WNS -45.6 ps

Every failing endpoint was the enable of a clone of the output FIFO's head and tail clock gates, reached from
``m_axis_warp_tready``. The port's buffer stood at x = 270 um, 80 um in from its pin on the east edge, and the
port drove that wire with 41.3 ps of delay against 5.9 ps on T6, where the buffer stood at the pin. The top's
placement now places that buffer beside its pin, in the same way as the refill port's registers. The second
global route (T7) passed the gate with no overflow:

================================  ============  ============  ============
top (SS, func)                    T6            T7a           T7
================================  ============  ============  ============
after the tree                    -5.5 ps       -16.5 ps      -25.6 ps
global route                      -5.7 ps       -45.6 ps      -32.5 ps
global route TNS                  -5.7 ps       -1,219.2 ps   -556.6 ps
hold at FF, global route          +5.7 ps       +1.0 ps       +5.7 ps
overflow                          0             0             0
================================  ============  ============  ============

The remaining misses are the same gate enables. The ready signal now reaches its buffer in 6.3 ps, but the
output FIFO's control gates stand in the middle of the spine (the AND of ``tready`` at x = 181 um), so the
path crosses the spine twice. Placing that logic at the east end, or registering the enable closer to the
gates, is the next step.

Detailed routing
----------------

Detailed routing started from T7's global route at eight threads, with the slice's first ECO views. The slice's
views changed once more after its second ECO round (one input arc, where a hold cell became a buffer), which
the top's routed database has not seen. Pass 0 ended with 10,935 markers and pass 1 with 1,449 (T5: 10,147 and
1,197), and the route reached no marker. Extracted and read for each corner, the routed top met setup::

    eco: routed database setup_wns_func_ps 2.3 hold_wns_ff_ps -5.1 hold_wns_ss_ps -9.9

So the output gates' enables, at -32.5 ps at global routing, meet on the real wires. The ECO round then added
or resized 65 cells for hold and rerouted 130 nets. Its detailed route, the final stage and the top's sign-off
run had not ended when this record was written.
