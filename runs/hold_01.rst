Run hold_01: hold repaired with FF alone, and with the kit's delay cells
=========================================================================

The released flow placed 9,622 hold buffers (``BUFx2_ASAP7_75t_R``), 14% of
the final 66,331 cells: 7,200 in the clock tree stage and 943 on the global
routes, both in sessions with SS and FF loaded, then 913 on the global routes
with FF alone and the rest in the ECO stage. With both corners in one session
the divided clocks carry part of the slow latency at FF, so the first two
repairs worked against a view of FF hold that sign-off does not read.

The run took the placed database of release_01 (the flow of 9c920cd, cached
by content) through the clock tree and global routing stages of the new flow,
in which the both-corner sessions repair slew, capacitance and setup only and
``flow/hold.tcl`` repairs hold with FF alone after each of them. A second
session on the same tree freed the kit's delay cells (``HB1xp67`` to
``HB4xp67``), which the stock dont_use pattern ``*xp*`` bars along with the
narrow cells.

After the tree, with FF alone and placement estimates:

.. code-block:: text

   worst slack min -37.69
   tns min -10373.40
   [INFO RSZ-0046] Found 3724 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 6342 hold buffers.          (BUFx2)
   [INFO RSZ-0032] Inserted 3994 hold buffers.          (delay cells freed: HB4xp67 only)
   worst slack min 10.97                                 (after legalization)

The FF-alone view asks for nearly as many endpoints as the both-corner view
(3,724 against 3,932), so the both-corner sessions had not added many phantom
repairs. Two thirds of the endpoints are scan inputs, whose Q-to-SI paths have
no logic between the flops, and a fifth are SRAM inputs:

========================== ===== ============================ =====
endpoints under 20 ps      count endpoints under 20 ps        count
========================== ===== ============================ =====
SI, core_clk to core_clk   715   SRAM inputs (core_clk)       744
SI, qtr_clk to qtr_clk     661   D, half_clk_out to half_clk  175
SI, core_clk to half_clk   270   D, core_clk to core_clk      132
SI, half_clk to core_clk   267   D, core_clk to half_clk      124
SI, qtr_clk to core_clk    162   D, ring_clk to ring_clk      43
SI, core_clk to qtr_clk    156   D, qtr_clk_out to qtr_clk    38
SI, other pairs            237   total                        3,724
========================== ===== ============================ =====

At FF an ``HB4xp67_ASAP7_75t_R`` gives 40.7 ps into 1.44 fF at 5 ps input
slew, a ``BUFx2_ASAP7_75t_R`` 12.8 ps, on 0.102 against 0.073 um2. The 3,994
delay cells take 408 um2 where the 6,342 buffers took 462, with 2,348 fewer
cells to place and route. At SS a delay cell costs about three buffers'
delay too, which the FF-alone session does not see: the setup repair of the
next both-corner session and the ECO stage's slow pass answer for it.

On the global routes (flow of this run with buffers, tree without delay cells),
setup repair at both corners ended at +4.6 ps (release_01: -5.0 ps, after hold
repair in the same session). The FF-alone session then found:

.. code-block:: text

   worst slack min -10.44                      (release_01: -42.77)
   [INFO RSZ-0046] Found 854 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 1043 hold buffers.  (release_01: 943 both-corner, then 913)
   worst slack min -7.60                       (after legalization and the second global route)

The first attempt at that session ended without an error, an exit code or a
database, one iteration into the repair, while another session ran beside it.
Run again alone at 4 threads, it completed. The cause was not found.

Fix
---

The clock tree and global routing stages repair hold only with FF alone
(``flow/hold.tcl``), and ``repair_hold`` frees the delay cells for those two
repairs. The ECO passes keep buffers, since no setup repair follows the fast
pass and a delay cell adds 90 to 170 ps at SS (two of them on an SRAM write
data path of release_03's tree, read at SS on placement estimates). The
both-corner hold bar ahead of detailed routing moves into ``flow/hold.tcl``.
Run release_03 builds the whole design with this flow.

================================= ============== ============== ==============
figure                            release_01     hold_01        hold_01, HB
================================= ============== ============== ==============
hold cells after the tree          7,200 BUFx2   6,342 BUFx2    3,994 HB4xp67
hold cells on the global routes    1,856 BUFx2   1,043 BUFx2    598 (release_03)
setup after the tree's repairs     +5.9 ps       +5.6 ps        +5.6 ps
================================= ============== ============== ==============

Not judged here: routing, the ECO stage and sign-off of the delay cells,
which release_03 covers.
