Run route_07: hold at FF alone on the global routes
===================================================

On the routed design of run route_06 the ECO stage's fast pass, which loads
only the FF corner, found 797 hold misses down to -22.1 ps, although the
global-routing stage had repaired hold to 20 ps at both corners. With both
corners in one session the divided clocks carry part of the slow latency at
the fast corner too, so the both-corner view of FF hold is not the one that
sign-off reads. The 615 hold buffers that the ECO stage then needed sat mostly
on the AXI read-data inputs at the mouths of the line-bank channels, where
they congested the incremental route (run eco_04).

The global-routing stage now ends with a session that loads the FF corner
alone (``flow/global_route_fast.tcl``), routes globally, repairs hold to the
20 ps margin, legalizes and routes globally again. On the route_06 placement
and tree:

.. code-block:: text

   worst slack min -42.77          (FF alone, global routes, before repair)
   [INFO RSZ-0032] Inserted 913 hold buffers.
   worst slack min -11.86          (after legalization and the second global route)
   global routes: -6.5 ps of setup slack without scan-enable pins, 8.3 ps of hold slack

The figure of -42.8 ps against +10.6 ps in the both-corner session shows how
far that session's FF view is off. Detailed routing then converged to zero
violations in 30.7 minutes (cpu 3 h 51 min at 8 threads, with a second
detailed route of another database on the machine).

============================================ ============ ============
figure                                       route_06     route_07
============================================ ============ ============
FF hold, FF alone, global routes             not read     -42.8 ps
hold buffers, FF-alone session               none         913
setup slack on global routes (both corners)  -5.0 ps      -6.5 ps
detailed routing                             31.5 min     30.7 min
violations after detailed routing            0            0
vias                                         663,362      673,787
============================================ ============ ============

The hold slack of -11.9 ps left after the second global route comes from the
legalization moves and the new routes; the ECO stage reads hold on the
extracted wires of this database in run eco_05.
