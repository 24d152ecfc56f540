Run eco_01: incremental routing of the ECO stage stopped on the routed database
===============================================================================

The first ECO pass ran at the slow corner on the route_04 database. On the
extracted wires (flow constraints, SS) it read:

.. code-block:: text

   worst slack max -1.86
   worst slack min -7.33
   u_linebank.queue_data[1][74]$_DFFE_PP_/SI  320.00  353.57  -33.57 (VIOLATED)
   u_feed.overlap_word[2][52]$_DFF_P_/SE      320.00  333.52  -13.52 (VIOLATED)

The setup misses were all scan-enable pins. Slew broke the 320 ps limit on the
nets of five drivers: four SDFHx1 scan flops whose QN feeds long nets, and a
BUFx24 of the scan-enable tree whose input slew was already high.
``repair_design`` reported only five slew violations and warned EST-0027 (no
estimated parasitics, so wire-load models), as it does not judge unchanged
nets on the extracted wires.

The pass changed 10 cells, destroyed the wires of their nets and ran
``global_route -end_incremental`` and ``detailed_route``. The router read the
guides and stopped in its first iteration with 7,283 "pin not visited" and
1,949 "checkConnectivity break" errors, on nets such as ``_00000_`` that the
pass had not touched. Those are nets whose guides miss some pins: the
routing stage's own ``estimate_parasitics -global_routing`` had warned
EST-0026 (missing route to pin) on them after the second global route.
Detailed routing from scratch had connected them, but a second detailed
route found their wires outside the guides.

The ECO stage was changed so that the slow pass sizes up the drivers of
nets over the slew or capacitance limit on the extracted wires, runs
``repair_design`` on placement estimates with a 10% margin and the timing
repairs on the extracted wires, and leaves its changed nets unrouted. The fast
pass repairs hold, then destroys every signal and clock wire and routes the
design again from fresh guides. Why the routing stage's second global route
leaves pins out of the guides was not found in this round.
