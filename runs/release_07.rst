Run release_07: release 2.0 at 1.0 GHz from an empty build folder
=================================================================

The flow ran from an empty build folder in make invocations of the GDS and
view targets (``make -j 2 gds views``, 8 threads), starting at 13:36 on the
RTL and flow of commit 56fbc67: the three RTL mends of run source_04 and the
2:1 die, over two sessions with the same build folder. Later commits change
neither ``rtl/`` nor a stage script up to detailed routing; the ECO stage's
scripts changed between its starts (below). The machine was shared with
function runs for part of the time, and every stage took about twice as long
as in run release_05.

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

The first session ended there. The second one went on in the same build
folder, from the same routed database, since no stage up to detailed routing
had changed.

ECO stage, second session
-------------------------

Started again at 19:37 (commit c047a13), the slow pass repaired as before, and
its detailed route ran on 12 threads instead of 8. The first iteration ran no
faster (30% at 6:38 against 6:02 at 8 threads), and the route was stopped at
20:02. Each iteration of that route sweeps the whole die, 33 minutes however
few nets are open, and the stage had two routes, one a pass.

From 20:03 (commit 5a63060) the fast pass started from the slow pass's
repaired database, with the slow pass's 61 nets open and timed without
parasitics, and one route followed both passes:

.. code-block:: text

   eco slow: 27 cells added or resized, wires taken off 0 nets, 61 nets to route
   worst slack min -7.96                                     (fast pass, FF, before its repair)
   [INFO RSZ-0046] Found 25 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 17 hold buffers.
   eco fast: 17 cells added or resized, wires taken off 15 nets, 93 nets to route
   [ERROR DRT-1231] Pin u_fetch.u_tile_queue.entries\[3\]\[22\]$_DFF_P_/SE does not have access point

The whole-die route stopped on DRT-1231 after 37 minutes, at the same
untouched scan-enable pin as in the first session, and started its first
iteration again. Beside it, a trial on a copy of the repaired database routed
the 93 nets with every other net held as special wires, with release 1.3's
route stage (``flow/eco_metal_route.tcl``, 4 threads):

.. code-block:: text

   eco metal route, signal nets: 52422 nets held as special wires, 93 to route
   eco metal route, signal nets: 93 nets routed in 703.7 s, 1 violations after detailed routing
   violation type: Short  srcs: net:_42499_ net:net12785  (M2, at 277.59, 40.18 um)
   eco metal check: 7 boxes, 9 markers on rerouted nets

The markers were the short against a held M2 wire, four corner-spacing
markers against held wires and four spacing and end-of-line markers on one new
net. The stage's repair blocks each marker's box and routes only the new nets
of the marker again: with those 6 nets the repair round still had 7
violations after 31 of its iterations, and was stopped. Here, unlike in a
metal-only change, resized and new cells sit under held wires, so a held net
must move too. Two faults of the route stage showed on the way: the checker's
report gives a bus bit's name without the database's escapes, so
``u_feed.formed[48]`` failed the lookup, and the stage added the first round's
violation to its count even once a repair round had cleared it.

With the held nets of each marker routed again as well (``ECO_REPAIR_HELD``),
names matched without escapes and the count taken from the last round, the
trial ended clean:

.. code-block:: text

   eco metal route: repair 1 of 11 nets: _02921_ _39743_ _39751_ _42499_ net12785 net6501 net6506 ...
   eco metal check: 7 boxes, 4 markers on rerouted nets
   eco metal route: repair 2 of 1 nets: _02921_
   eco metal check: 7 boxes, 0 markers on rerouted nets

The ECO stage became two stages (commit 8677404): ``eco_repaired`` (both
passes) and ``eco`` (``flow/eco_route.tcl``, which routes the open nets with
the held-wire route, checks antennas and times the result at FF). The
whole-die route was stopped, and make ran the two stages and all later ones
from 21:30 on the routed database:

.. code-block:: text

   eco route: 93 nets to route
   eco metal route, signal nets: detailed route                 624.8 s
   eco metal route, repair_1 nets: detailed route                 108.5 s
   eco metal route, repair_2 nets: detailed route                  25.9 s
   eco metal route: 93 nets routed in 1334.2 s, 0 violations after detailed routing
   worst slack max 305.95                                    (FF, routed, extracted)
   worst slack min 17.16
   clock eco: 0 registers moved
   clock report func ss PASS
   clock report func ff PASS
   boundary timing PASS

``net8551``, which lost its wires in the slow pass with no changed cell on it,
is one of the repair round's 11 nets, through a corner-spacing marker beside
``_02921_``. The GDS was written at 22:14, and the views and their boundary
timing by 22:21.

Sign-off
--------

The views were committed (db94a3c) and ``signoff run signoff/sts.toml
--record -j 8`` ran from 22:23 to 23:12; its record is commit c3c06a6:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 571 s
   PASS  slack        36 of 36 items passed, 577 s
   PASS  bench        16 of 16 items passed, 1102 s
   PASS  clocks       28 of 28 items passed, 1772 s
   PASS  gatesim      24 of 24 items passed, 2183 s
   PASS  drc          3 of 3 items passed, 2401 s
   PASS  mutants      2 of 2 items passed, 2456 s
   PASS  faults       4 of 4 items passed, 204 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS sts: 30 passed; not applicable: frozen, antenna, levels, record

At the record commit, ``signoff run signoff/sts.toml --release -j 8 --out
build/signoff_release`` ran from 23:13 to 00:05, beside CI and the own checks:

.. code-block:: text

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS sts: 31 passed; not applicable: frozen, antenna, levels

=============================== ============= =============
figure (sign-off unless named)  release_05    release_07
=============================== ============= =============
setup, func, SS / TT / FF (ps)  +95.7 /       +102.2 /
                                +235.3 /      +237.9 /
                                +313.1        +296.6
hold, func, SS / TT / FF (ps)   +45.5 /       +52.2 /
                                +31.2 /       +31.8 /
                                +15.3         +17.2
setup, shift, SS                +611.2 ps     +763.9 ps
worst signal slew, SS           272.6 ps      280.5 ps
clock slew at register pins, TT 58.7 ps       58.3 ps
power at the workload           45.4 mW       45.7 mW
static IR drop, VDD / VSS       0.83% /       0.96% /
                                0.64%         0.72%
placed cells                    50,572        51,334
cell area                       8,120.1 um2   8,232.2 um2
hold-repair cells (own)         1,103         1,683
=============================== ============= =============

The worst setup path at SS runs in the feed unit, from a token head register to
a hold-data register, through three placement buffers:

.. code-block:: text

   core_clk     u_feed.token_head[0][7]$_DFF_P_   u_feed.hold_data[1][93]$_DFF_P_/D   +102.2
   core_clk     u_feed.token_head[0][7]$_DFF_P_   u_feed.hold_data[0][93]$_DFF_P_/D   +103.2
   half_clk     u_stitch.u_count_queue.entries[0][0]$_DFFE_PP_   u_stitch.u_done_queue.write_ptr[1]$_SDFFE_PP0P_/D   +176.2
   qtr_clk      u_feed.u_tile_queue.read_ptr[1]$_SDFFE_PP0P_     u_feed.u_tile_queue.entries[1][0]$_DFFE_PP_/D       +234.1

The worst hold paths at FF are scan-chain hops and the AXI read data into the
line-bank queue, all within 1.5 ps of +17.2 ps, where the ECO stage's fast pass
repaired to its 17 ps margin:

.. code-block:: text

   core_clk     u_stitch.stepped_before[26]$_DFF_P_   u_stitch.stepped_address[29]$_DFF_P_/SI   +17.2
   core_clk     beat_data[150]$_DFF_P_                u_linebank.queue_data[3][406]$_DFF_P_/D   +17.4
   half_clk     beat_data[145]$_DFF_P_                beat_data[150]$_DFF_P_/SI                 +17.2

(``python3 scripts/worst_paths.py build/signoff/sts`` gives the whole
tables.) Power by group (``make power-groups``):

.. code-block:: text

   SRAM, Liberty        10       8.711  0.145  1.289  10.145  22.2
   SRAM, stated         10                            15.000  32.8
   Clock network        1,635    4.927  3.089  0.051   8.067  17.7
   Registers            11,308   7.173  0.539  0.003   7.715  16.9
   Combinational        36,708   1.186  3.382  0.013   4.581  10.0
   Hold cells           1,683    0.071  0.125  0.000   0.196   0.4
   Total                174,094 22.067  7.280  1.356  45.703 100.0

The own checks on the final database: scan shift passes through all eight
chains; the clock report passes all six sessions (SS figures: ``core_clk``
skew 40.2 ps and insertion 326.3 ps, ``qtr_clk`` skew 42.4 ps and insertion
345.0 ps, worst crossing 38.7 ps, port registers 13.9 ps from their mean);
SLVT is 3.5% of cells; the spare set is complete and unused; the floorplan and
scan rules are met; 288 random starts from 24 seeds pass on the record run's
bench. Two fail:

.. code-block:: text

   reset x synth.v power-up FAIL
   reset x final.v power-up FAIL
   FAIL hold-repair cells 1683 over 1500

The four-state reset check fails on the final netlist as on the synthesized
one, for the cause above; run reset_01 tries a synthesis that mends it. The
hold-repair cells are 1,607 HB4xp67, 73 BUFx2, 2 BUFx3 and 1 HB3xp67 cells,
17 of them from the ECO stage's fast pass.
