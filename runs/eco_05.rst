Run eco_05: the ECO stage on the route_07 database
==================================================

The ECO stage of run eco_04 (``flow/eco.tcl`` and ``flow/eco_route.tcl``) ran
on the routed database of run route_07, one corner a session, each pass with
its repairs and its routing in sessions of their own, at 8 threads.

At SS the routed design met setup and hold with margin and broke no slew or
capacitance limit, so the slow pass changed nothing. Its routing session still
spent 9.5 minutes in detailed routing, since the router's first iteration
covers the whole die. At FF the routed design held by +3.5 ps beyond the
uncertainty before the pass (the ECO stage of eco_03 had met -14.2 ps on a full
reroute); the pass repaired the 460 endpoints under the 20 ps margin with 206
hold buffers.

.. code-block:: text

   worst slack max 76.38           (SS, extracted, before the pass)
   worst slack min 51.02
   eco slow: 0 cells added or resized, wires taken off 0 nets, 0 nets to route
   worst slack min 3.49            (FF, extracted, before the pass)
   [INFO RSZ-0032] Inserted 206 hold buffers.
   eco fast: 518 cells added or resized, wires taken off 0 nets, 1031 nets to route
   Total          3740381          6568            0.18%             0 /  0 /  0
   [INFO DRT-0199]   Number of violations = 669.
   [INFO DRT-0199]   Number of violations = 0.
   worst slack min 18.61           (FF, extracted, after the pass)

================================== ============== ==============
figure                             eco_03         eco_05
================================== ============== ==============
hold at FF before the fast pass    -14.2 ps       +3.5 ps
hold buffers, ECO stage            63             206
nets routed again, fast pass       every net      1,031
global-route overflow, fast pass   0              0
detailed routing, both passes      38 min         28.3 min
violations after detailed routing  0              0
hold at FF after the stage         +0.4 ps        +18.6 ps
================================== ============== ==============

"Wires taken off 0 nets" means that the repairs had already left every
changed net without its wire, so the comparison of pin lists found nothing
more to remove; the 1,031 open nets are those that the router then routed.
The count of 518 cells holds the 206 hold buffers and cells that the hold
repair changed in place. The sign-off figures of this database are in run
signoff_02.
