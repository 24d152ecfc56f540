Run release_07: release 2.0 at 1.0 GHz from an empty build folder (not finished)
=================================================================================

The flow ran from an empty build folder in one make invocation of the GDS and
view targets (``make -j 2 gds views``, 8 threads), starting at 13:36 on the
RTL and flow of commit 56fbc67: the three RTL mends of run source_04 and the
2:1 die. Later commits change neither ``rtl/`` nor a stage script, except
``flow/eco.tcl`` (below). The machine was shared with function runs for part of
the time, and every stage took about twice as long as in run release_05.

=============================== ============= =============
stage                           release_05    release_07
=============================== ============= =============
synthesized cells               44,975        45,218
core, die (um)                  285.12 x      285.12 x
                                142.56,       142.56,
                                289.44 x      293.76 x
                                146.88        146.88
starting utilization            53.0%         53.1%
setup at placement (ideal)      not read      +16.7 ps
register gates, clones          271, 201      269, 199
hold cells after the tree       847           1,204
hold cells after global routes  1,066         1,666
setup on global routes          -17.5 ps      -5.9 ps
global route overflow           0             0
detailed routing                0 violations  0 violations
setup, routed, extracted, SS    -7.25 ps      +17.96 ps
=============================== ============= =============

Detailed routing took 118 minutes, 44 of them in the first pass, and ended
clean after seven passes:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 18506.
   [INFO DRT-0199]   Number of violations = 1872.
   [INFO DRT-0199]   Number of violations = 860.
   [INFO DRT-0199]   Number of violations = 26.
   [INFO DRT-0199]   Number of violations = 1.
   [INFO DRT-0199]   Number of violations = 1.
   [INFO DRT-0199]   Number of violations = 0.

The hold cells grew by half against release 1.2, most on the write crossing
from ``core_clk`` to ``half_clk``, and the final count will be over the
project's bar of 1,500; run hold_03 gives the breakdown and a stopped trial.

The ECO stage's slow pass read the routed wires at SS with +17.96 ps of setup
and +51.67 ps of hold, and found the four metal-revision bits' inverters over
the slew limit:

.. code-block:: text

   _64766_/A1                            320.00  526.55 -206.55 (VIOLATED)
   _64764_/Y                             320.00  513.35 -193.35 (VIOLATED)
   _64811_/B2                            320.00  450.82 -130.82 (VIOLATED)
   _64810_/Y                             320.00  438.38 -118.38 (VIOLATED)
   eco slow: _64764_ from INVx1_ASAP7_75t_R to INVx2_ASAP7_75t_R

Each inverter takes its bit from a tie of the register unit, which global
placement keeps in the west column, and sits beside it at x = 49 to 50 um,
while the read multiplexer gate that it drives stands at x = 165 to 168 um, so
its output net is about 117 um long. Placement's repair did not see the slew
on its estimates. The placement stage puts each tie pair beside that inverter,
the bit's only load, so a later metal revision still flips the bit at the tie;
the long net is the inverter's.

The pass then stopped in its setup repair:

.. code-block:: text

   [INFO RSZ-0094] Found 95 endpoints with setup violations.
   Signal 11 received
    2# grt::GlobalRouter::addDirtyNet(odb::dbNet*) in /usr/local/bin/openroad.bin
    4# odb::dbInst::swapMaster(odb::dbMaster*) in /usr/local/bin/openroad.bin
    6# rsz::VTSwapSpeedMove::doMove(sta::Path const*, float) in /usr/local/bin/openroad.bin

Started again at 16:56 from the same routed database with the threshold-swap
moves left out, the pass stopped the same way at its first size-up move. A copy
of the repair session on the routed database and its SPEF (``build/probe``)
stopped there too with every guide cleared, without routing layers, with the
flops held and without ``repair_design``: any resizer move reported its cell to
a global router that held no net in that session. With ``global_route
-start_incremental`` ahead of the repairs it ran through:

.. code-block:: text

   0* |  0 |  0 | ... |   17.963 | ... isp_feed_data\[61\]$_DFF_P_/D
   final |  0 | 29 | ... |  102.611 | ... u_feed.hold_data\[1\]\[93\]$_D
   worst slack max 102.61

The ECO stage now starts the router's incremental state after reading the
routed wires and keeps the threshold swaps (commit 3e28c01), and make started
the ECO stage again at 17:21, with every earlier stage kept.

The own clock report on a copy of the routed database (its own extraction,
before the ECO stage), in the functional mode; the shift session at SS gave
the same tree and crossing figures and passed too:

============================== =========== =========== ======
figure, ps                     SS          TT          limit
============================== =========== =========== ======
skew, ``core_clk``             40.4        37.0        80
skew, ``half_clk``             33.1        32.1        80
skew, ``qtr_clk``              42.5        36.4        80
insertion, ``core_clk``        326.0       263.3       350
insertion, ``half_clk``        315.5       256.9       420
insertion, ``qtr_clk``         344.9       272.2       420
worst crossing                 38.7        27.7        80
port registers from the mean   13.8        11.4        40
worst clock slew (shown only)  72.2        58.3
============================== =========== =========== ======

The own four-state reset check fails on release_07's synthesized netlist
(``make reset-x``), where it passed on the netlist of the RTL before the mends
(commit 89b5630, synthesized again for this comparison):

.. code-block:: text

   rd_axi_arvalid              52.5         1999.85            7758  FAIL
   FAIL rd_axi_arvalid: unknown in 7758 samples after 52.5 ns, last at 1999.85 ns
   reset x synth.v power-up FAIL
   reset x synth.v pulse FAIL

Probed in the check's own simulation, ``half_rst`` is asserted for two
``half_clk`` edges at the release (49 and 51 ns) while the earlier cycles are
unknown, as the clock unit's page describes for a four-state power-up. The
fetch unit's tile-queue read pointer takes the reset at the second edge, and
goes unknown again after the release through the increment's enable, which
the unit's state and the queue's write pointer feed. A trial synthesis that
keeps the state machines' RTL encoding (``synth -nofsm``) failed the same way,
so the flow is unchanged. On that netlist, and alike on release_07's own, the
cause is the write pointer's
wrap bit (``u_fetch.u_tile_queue.write_ptr[2]``), whose next-state logic folds
the reset into the increment:

.. code-block:: text

   D = (wp2 | NOR2(a, r)) & (AND(b, r) | !wp2)
   53.0 ns, qtr_rst asserted:  a 1  r x  b 0  wp2 x  D x

With ``a`` high and ``b`` low under reset, ``D`` is ``wp2 & !wp2``, which is 0
in a two-state design and unknown in a four-state simulation, so the pointer
never becomes known and the unknown spreads to the fetch unit's state and to
``rd_axi_arvalid``. The check fails on this pessimism, not on a state that
silicon could keep. Sign-off's ``gatesim`` on the same netlist (two-state,
from three random starts and from all ones) passed all 48 runs; its half on
the final netlist could not run, since no final database exists:

.. code-block:: text

   signoff run signoff/sts.toml --only gatesim -j 4
   ERROR gatesim      12 of 13 items passed, 286 s
           error final/build: files.odb: there is no file build/sts/final.odb

In the stage's third start the slow pass repaired setup at SS from +17.96 to
+102.61 ps and hold found nothing at SS:

.. code-block:: text

   eco slow: 27 cells added or resized, wires taken off 0 nets, 61 nets to route
   [ERROR DRT-1231] Pin u_fetch.u_tile_queue.entries\[3\]\[22\]$_DFF_P_/SE does not have access point
   eco slow: no access point at u_fetch.u_tile_queue.entries\[3\]\[22\]$_DFF_P_/SE, net9082 routed again
   [INFO DRT-0199]   Number of violations = 726.

The nets of the changed cells had no wires left when the stage's own loop
looked for them, so the loop took off none. Compared with the routed database,
the repaired one has 61 nets without wires: the 60 nets of the 27 changed
cells and ``net8551``, whose cells are all unchanged. What removed the wires
was not looked into; the router's incremental state, new in this start, is
the likely cause. Every one of the 61 is routed again by the pass, so no net
is left open, but one more net than the repairs touched is rerouted. The route stopped
once on a scan-enable pin that the pass had not touched, as in releases 1.2's
builds, and started again without that net's wires. The run was stopped at 18:54
in that route's second pass (504 violations left at 70% of it), before the
fast pass.

Not run: the rest of the ECO stage, the clock ECO stage, finishing, GDS,
views, sign-off and the own checks on the final database. The run ends here;
the next one starts again from this routed database.
