Run route_06: global and detailed routing of the place_06 placement
===================================================================

The placement of run place_06 (band density 0.44, fanout 20, clock unit at
the south-west corner) and the M7-strap power grid went through the clock tree,
global routing and detailed routing with the flow of commit 5e5f0c9.

Global routing had no overflow on any layer. Spreading the cells over the whole
band lengthened the wires by 11% and took the extra demand on M2 and M3; the
M7 straps leave 822,003 of M7's 922,633 global-routing resources.

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              509712        205025           40.22%             0 /  0 /  0
   M3              855079        347811           40.68%             0 /  0 /  0
   M7              822003         18598            2.26%             0 /  0 /  0
   Total          4714145       1026558           21.78%             0 /  0 /  0
   global routes: -5.0 ps of setup slack without scan-enable pins, 10.6 ps of hold slack

Before repair the global routes read -1.5 ps of setup slack, where eco_03 read
-285.5 ps on its scan-enable pins, since the fanout bound now splits the
scan-enable tree at placement. Detailed routing converged to zero violations in
31.5 minutes at 8 threads (eco_03: 39 minutes), with no antenna violation.

The hold margin of 20 ps cost far more buffers than the 10 ps of eco_03, most of
them on short register-to-register and scan paths whose hold slack lay between
10 and 20 ps.

================================== ============== ==============
figure                             eco_03         route_06
================================== ============== ==============
global-route wire length           641,471 um     710,347 um
overflow                           0              0
setup slack on global routes       0.0 ps         -5.0 ps
hold slack on global routes        +5.2 ps        +10.6 ps
hold buffers, tree stage           1,057          7,200
hold buffers, global-route stage   147            943
vias after detailed routing        639,420        663,362
detailed routing, 8 threads        39 min         31.5 min
violations after detailed routing  0              0
================================== ============== ==============

Setup on the global routes is read without the scan-enable pins, which switch
at the 10 ns shift period. Timing on the extracted wires is read in the ECO
stage.
