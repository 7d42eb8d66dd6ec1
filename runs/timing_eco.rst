Timing ECO after detailed routing
=================================

Every level now ends its layout with a timing ECO on the extracted routes (``make eco``, stage 5_2_eco). The
stage reads the routed database with its parasitics, repairs setup and hold, places only the new and resized
cells, routes again only the nets whose pins changed or moved, and saves the database for fill and the GDS.
Until now the stage only reported timing, and repaired only with ``FLOW_ECO=1``, which no rule of ``make``
set.

The stage
---------

A round runs in two OpenROAD sessions:

1. ``flow/lib/extract.tcl`` extracts the routed database (5_route.odb) into 5_route.spef and exits.
2. ``flow/lib/eco.tcl`` reads the routed database, reads the SPEF once for each corner (``read_spef
   -corner``) and the SDC again after it, so that the port budgets count from the routed tree. It then
   repairs setup, repairs hold, and compares every cell and every net's pins with the routed database.
3. If nothing changed, the routed database is copied to 5_2_eco.odb unchanged. Otherwise the cells that
   were not added or resized are locked for ``detailed_placement``, the wires of every net whose pins changed
   or moved are destroyed, the incremental global route closes, and ``detailed_route`` routes those nets
   among the kept wires. The database is saved before its own extraction, which gives the reports.

The settings follow each level's earlier stages:

=================  ===============================  ===========================================
level              layer reserve (incremental GR)   hold repair
=================  ===============================  ===========================================
fwu_warp_slice     0 on M2 to M6, 0.3 on M2, 0.2    6 ps
                   on M3
fwu_consistency    0.25 on M2 to M6                 6 ps
fwu_top            0.20 on M2 to M7                 6 ps, and 68 ps between clk and lite_clk
=================  ===============================  ===========================================

Setup is repaired to 0 ps by threshold and pin swaps only, so that every cell keeps its routed place, and a
threshold swap also keeps its wires (slice_setup.rst). Until then the stage also sized cells up and cloned
them, with every buffer kept so that no hold cell goes. Hold is repaired with the HB1 and HB2 delay cells to the 6 ps that the tree and global-route
stages of the partitions also keep (``repair_hold 6`` in ``flow/lib/cts.tcl`` and
``flow/lib/global_route.tcl``), because hold inside a partition reads 4 to 6 ps worse in flat timing. The top's
tree stage repairs to the same 6 ps with 68 ps of hold uncertainty between its clocks (60 ps of A1 margin and
the 8 ps of the SDC). Its global route asks for 12 ps to cover the loss from estimated to extracted wires,
which the ECO already sees, so the ECO keeps the tree's 6 ps.

Why each step is there
----------------------

Extraction in a session of its own. Extraction reorders the routed wires in memory. When the second pass
extracted and routed in one session, the detailed router read the reordered wires as 656,122 markers after
its first pass and crashed, and the A1 trial saw the same (563,117 markers at 80% of its first pass). The old
stage therefore destroyed every signal wire before routing, which cost a whole detailed route.

SPEF per corner. Read once, without a corner, the unit's parasitics gave -1.6 ps of hold at FF in the old
stage's report. Read for each corner, the routed unit gives +41.2 ps of setup at SS and +1.1 ps of hold at FF,
exactly sign-off's figures for the same database.

No new buffers in setup repair. On a routed database ``repair_timing`` takes its buffer trees from the global
routes, which the detailed router has reshaped. The top's first round stopped on the first rebuffered net::

    [WARNING RSZ-0075] makeBufferedNet failed for driver rebuffer8754/Y
    [ERROR RSZ-0074] Failed to build tree from global routes for pin 'place3844/Y' and net 'net3844'
    at grid (207195, 198645): found route to 1 pins, expected 2

The log held 178 such warnings, and ``repair_design``, which ran first, changed nothing at the top's two
slew misses for the same reason, so it was taken out of the stage.

The top's layer reserve. The old stage gave every level but the slice 0.25. The top's global route holds 0.20,
because 0.25 overflowed in the refill logic near (212, 197) um, and an incremental route with a larger
reserve than the routes it joins can overflow there again. The slice's reserve of 0.3 on M2 and 0.2 on M3 was
also missing.

DRT-1231. A new cell can take the access point of an untouched neighbour's pin, and the detailed router then
stops on that pin. The stage destroys the wires of that pin's net as well and routes again, up to five times.
No run so far has needed it.

Consistency unit
----------------

The unit was first run on a copy of its routed second-pass database (22,758 cells, ``make eco
LEVEL=fwu_consistency THREADS=2`` with ``-o build/fwu_consistency/5_route.odb``, after ``make -n`` showed only
the two ECO sessions). Read per corner, the routed unit gave setup +41.2 ps at SS and hold +1.1 ps at FF.
Hold repair added 28 delay cells at SRAM inputs (``addr_in`` and ``wd_in`` of the banks), legalization moved
them up to 6.4 um, and 56 nets were routed again. The detailed router went from 87 markers after its first
pass to 21, 21, 2, and 1 from the fifth pass on, which is the M4 marker that the routed database already had
(runs/unit_macro_spacing.rst). It spent passes 5 to 60 on that marker, and the session took 55 minutes. It
then stopped on writing the marker report, because ``tee`` had been handed the route command in braces and
passed ``$build`` to the router unsubstituted, so the database of that round was not saved. The fixed script
repeated the same repair exactly (28 cells, 56 nets) and was stopped during its second pass to free memory
for the top, since the unit rebuilt for the marker gave the sign-off comparison below.

The unit rebuilt from its floorplan with the marker fix (runs/unit_macro_spacing.rst, scripts of commit
80c6530) came out of detailed routing with hold at FF below zero, which the stage repaired:

=======================================  ==========  ==========  ==========
unit, rebuilt (ps)                       setup SS    hold FF     hold SS
=======================================  ==========  ==========  ==========
routed, ECO stage before repair          +24.5       -1.3        +5.2
after the ECO, ECO stage reports         +24.7       +5.8        +6.3
final stage (SPEF read once)             +24.7       +3.1        +6.6
sign-off (signoff-unit-2)                +25.1       +5.8        +6.7
=======================================  ==========  ==========  ==========

Hold repair found 15 endpoints under 6 ps (the worst ``g_flow_bank[3]`` ``addr_in[3]`` at -1.3 ps) and added
16 delay cells, which moved at most 4.0 um in legalization. The incremental global route rerouted 32 nets
without overflow, and the detailed router ended with no marker after its fifth pass::

    [INFO RSZ-0032] Inserted 16 hold buffers.
    eco: 16 cells added or resized
    eco: 32 nets rerouted
    [INFO DRT-0199]   Number of violations = 0.

The ECO stage took 35 minutes with fill and the GDS at two threads on a loaded machine (load average 15 to
40), 27 of them in the detailed router. The stage's own figures equal sign-off's for hold and are 0.4 ps
below it for setup. The final stage, which still reads the SPEF without a corner, reads hold at FF 2.7 ps
low.

The same round, run a second time at two threads from a copy of the routed database, wrote the same
database byte for byte (both 1369d32f8639729ba2a638c99dfb589b), and its router passed through the same marker
counts (34, 21, 21, 2, 2, 0). The two SPEF files differ only in their date line. The repair of the top
also came out the same in both of its runs (34 cells resized, 25 delay cells).

A second round on the repaired unit, with the hold target set to 0 ps in a scratch copy of the script so that
nothing was left to repair, passed the database on unchanged::

    eco: routed database setup_wns_func_ps 24.7 hold_wns_ff_ps 5.8 hold_wns_ss_ps 6.3
    eco: 0 cells added or resized
    eco: nothing to repair, the routed database is kept
    1369d32f8639729ba2a638c99dfb589b  .../nothing/5_route.odb
    1369d32f8639729ba2a638c99dfb589b  .../nothing/5_2_eco.odb

With the 6 ps target, the same database would get a further round, since extraction put its worst hold
endpoint at 5.8 ps.

Top
---

The top's T5 routed state was copied with the partitions' routed views, and ``make eco LEVEL=fwu_top
THREADS=2`` ran with ``-o`` on 5_route.odb and on the partitions' twelve view files, so that nothing before
the ECO could run again. Read per corner, T5 gave -53.4 ps of setup at SS on 59 endpoints (sign-off -55.4 ps
on 62) and +1.9 ps of hold at FF (sign-off +1.9 ps). The worst path is still ``m_axi_refill_rdata[44]``
through the HB2 delay cell and the BUFx2 port buffer to ``unit_refill_data[44]``.

Setup repair resized 34 cells (6 up, 28 threshold swaps) and swapped pins on two. By its own estimate, which
times the changed nets without wires, it brought the worst slack to -42.6 ps and the failing endpoints from 59
to 30. The rest are the enables of the cloned unit data clock gates, driven from ``m_axi_refill_rvalid``,
which sizing cannot reach. They are left to the top's clock tree, since the gates see the clock too early. Hold repair then found 25 endpoints under its target,
the worst of them the crossing from lite_clk into ``u_frontend.staged_alpha[8]`` at -2.5 ps against the
60 ps margin (the path that flat timing lists at 57.5 ps), and added 25 delay cells::

    [INFO RSZ-0051] Resized 34 instances: 6 up, 0 up match, 0 down, 28 VT
    [INFO RSZ-0043] Swapped pins on 2 instances.
    [WARNING RSZ-0062] Unable to repair all setup violations.
    [INFO RSZ-0032] Inserted 25 hold buffers.
    eco: 54 cells added or resized
    eco: 116 nets rerouted

Legalization moved no cell more than 0.6 um, and the incremental global route with the top's 0.20 reserve
had no overflow. Extraction took half a minute, and reading, repair, placement and the incremental global
route about three minutes. The detailed router is slow at the top even for 116 nets, since each of its passes
visits every region of the 337.77 x 226.80 um die. At two threads, on a machine with a load average of 7 to
45, pin access took 6 minutes and the first pass 79 minutes, which left 822 markers (12.6 GB at the peak).
The second pass was at 40% with 690 markers when the round was stopped, 110 minutes after it began, because
it could not end within this pass::

    [INFO DRT-0199]   Number of violations = 822.
    [INFO DRT-0267] cpu time = 01:55:19, elapsed time = 01:18:51, memory = 10571.86 (MB), peak = 12580.43 (MB)
    [INFO DRT-0195] Start 1st optimization iteration.
        Completing 40% with 690 violations.

At the unit, the first pass after a repair left 87 and 34 markers. The top's 822 were not located before
the round was stopped.

What failed or was not checked
------------------------------

- The top's round did not finish in this pass, so there is no repaired top database, no top sign-off timing
  run on one, and no flat timing with the repaired levels. The estimate above is the resizer's own.
- The slice's round was not run. Its detailed route is unfinished, so a round could not end clean.
- The DRT-1231 retry has not been needed in any run, so that path is untried.
- A threshold swap counts as a changed cell, so its nets are routed again even though ASAP7's threshold
  flavours have the same pins. At the top that was most of the 116 nets.
- The final stage still reads the SPEF without a corner with two corners loaded, and its report reads the
  unit's hold at FF 2.7 ps lower than sign-off does.
- Hold repair reaches its 6 ps on estimated wires for the new nets. Extracted, the rebuilt unit's worst hold
  endpoint is at 5.8 ps, so a further round with the same target would add cells again.
