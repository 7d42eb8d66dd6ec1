Output FIFO: tready out of the clock gate enables
=================================================

The change below stands on the branch ``output-mux`` (commit fcf56e1) and is not on main: it helps, but it
leaves the top short of setup at global routing.

Cause
-----

The enables of ``u_output.u_head_gate`` and ``u_output.u_tail_gate`` were ``head_load | in_reset`` and
``tail_load | in_reset``, and both loads depend on ``pop``, so ``m_axis_warp_tready`` reached the 44 gate
clones. The port's budget is 380 ps after the mean register clock, while the tree under each gate is balanced to
its registers and leaves the clones' clock pins up to 162 ps before the mean. These paths were the top's worst in
both clean builds (release_1_0.rst, section Why the top stopped). The release clone's second clean build at
3872ee8 read this at global routing::

    u_output.u_tail_gate.u_icg_clone_17/ENA (ICGx1_ASAP7_75t_R) 1111.3 1140.3  -28.9 (VIOLATED)

with 31 endpoints under zero, all of them gate clones.

Change
------

``rtl/fwu_output.sv`` now enables the head gate with ``push | tail_valid | in_reset`` and the tail gate with
``(push & head_valid) | in_reset``. Each enable covers its load, since ``head_load`` is ``push | tail_valid``
masked by a term in ``pop``, and ``tail_load`` is ``push & head_valid`` masked the same way. The registers behind
the gates now take new data only on their load and otherwise keep their value through a hold mux. The head's
sideband keeps its reset. The head data also loads while in reset, as it did when ``in_reset`` opened its
gate, so that ``m_axis_warp_tdata`` matches the old RTL in reset and before the first beat as well.

The tail needs no such term, because nothing reads it before a load.

Checks
------

``signoff run signoff/fwu_top.toml --only lock,design,bench,coverage -j 4`` on this change::

    PASS  design       14 of 14 items passed, 1 s
    PASS  bench        16 of 16 items passed, 49 s
    PASS  coverage     3 of 3 items passed, 51 s

The lock check could not run in the branch's checkout, so it counts as not run.
``make check-reset`` passes (14 control outputs known in 2,856 samples), and
``tests/cases/output_valid_without_reset.patch`` still applies and fails it as intended.

A scratch co-simulation of the old and new ``fwu_output`` in Icarus ran 200,000 cycles of random stall,
``port_ready``, ``tready`` and inputs with resets at random. Every output and ``frame_done`` matched on every
cycle. A bounded formal comparison of the two with SymbiYosys was stopped after 27 minutes without a result.

Results
-------

Synthesis of the top (``synth/stat_mapped.txt``) grows from 19,710 cells and 3,892.7 um2 in the release clone
to 22,741 cells and 4,134.5 um2, about three cells more for each of the 1,046 bits of the FIFO.

The layout was built here to global routing with ``make global-route LEVEL=fwu_top`` at eight threads, on the
release clone's partitions (libraries and abstracts equal to its own). The baseline is the release clone's top at
3872ee8, which has the same RTL, flow and constraints apart from this change. Figures are from each build's
``reports/4_cts.metrics`` and ``reports/5_1_grt.metrics``. The slacks by group come from a query session on each
``5_1_grt.odb`` with global-route parasitics, which gave the same WNS and TNS as the metrics.

============================================  ==========  ============
figure                                        baseline    this change
============================================  ==========  ============
func WNS after the tree (ps)                  -37.5       -22.2
func TNS after the tree (ps)                  -353.0      -1,537.7
func WNS at global routing (ps)               -28.9       -16.8
func TNS at global routing (ps)               -637.4      -397.9
endpoints under zero at global routing        31          84
hold WNS at FF, global routing (ps)           6.0         6.0
cell area at global routing (um2)             4,640.0     4,905.7
worst gate enable of ``u_output`` (ps)        -28.9       +159.5
worst ``head_data_n`` D (ps)                  +154.2      -16.8
worst ``tail_data`` D (ps)                    +614.4      +5.1
``head_valid`` D (ps)                         +198.0      +220.7
``tail_valid`` D (ps)                         +240.7      +161.2
gate to detailed routing (-40 ps)             passed      passed
============================================  ==========  ============

The gate enables now start at ``u_reset.rst_q`` and keep 159.5 ps. The worst paths moved to the head's data
registers, and at global routing all 84 endpoints under zero are ``u_output.head_data_n``::

    m_axis_warp_tready (in)                  806.6
    _31279_/Y (AND2x4_ASAP7_75t_SL)          966.2
    _33128_/Y (OA21x2_ASAP7_75t_SL)          995.5
    _33189_/Y (OR2x6_ASAP7_75t_SL)          1087.9
    five buffer levels                      1203.2
    _33518_/Y (OA211x2_ASAP7_75t_SL)        1239.4
    u_output.head_data_n[450]/D             1262.1   required 1245.3, slack -16.8

These registers sit under the head gate's clones, and their clock arrives at 355.7 ps against a mean of 420.1 ps,
so the data side loses 64 ps of the budget where the clones lost up to 162 ps. The OR2x6 is the ``in_reset``
term of the head's load select, fed by ``u_reset.rst_q``. Outside ``u_output`` the worst endpoint is
``u_frontend.s5_weight[11]/D`` at +6.0 ps, against ``u_frontend.s5_weight[50]/D`` at +5.1 ps in the baseline.

After the tree the change had 186 endpoints under zero against the baseline's 29, all of them head registers,
which is why its TNS there is larger. The repair at global routing brought them down to 84.

Not run
-------

- Detailed routing, extraction, the timing ECO and sign-off of the top with this change.
- The lock check, which could not run in the branch's checkout (above).
- Mutants, gate simulation, equivalence and the other sign-off groups.
- The flat timing of the top with its partitions.
