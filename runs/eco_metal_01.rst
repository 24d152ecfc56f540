Run eco_metal_01: the release 1.3 stages on release_05's own database
=====================================================================

The patch, route, finish and timing stages of release 1.3 ran by hand on run
release_05's own final database, in a build folder of their own, before the
flow ran them from an empty build folder (release_06). Three findings changed
the stages.

Equivalence first
-----------------

The first patch took 38 spare cells. Sign-off's ``equiv`` and ``structure``
checks passed on the patched, unrouted database against the synthesized
netlist of the patched RTL (49 s and 18 s), and ``rtl`` and ``crossings``
passed against the patched RTL (139 s and 96 s), so the cones were right
before any wire was drawn.

Slew at the slow corner
-----------------------

Routed, the first patch met timing at every corner (setup +92.5 ps at SS,
hold +15.3 ps at FF on the stage's own extraction) but broke the 320 ps slew
limit on 50 pins at SS:

.. code-block:: text

   _68787_/B                             320.00  392.56  -72.56 (VIOLATED)
   spare_8_12/A1                         320.00  380.07  -60.07 (VIOLATED)
   spare_7_14/A2                         320.00  371.22  -51.22 (VIOLATED)
   _68057_/B                             320.00  352.07  -32.07 (VIOLATED)
   _66404_/B                             320.00  338.73  -18.73 (VIOLATED)

The count's keep nets run 120 um from the east end of the register unit to
the counts with 16 loads each, and the branch of each to a spare cluster at
the west end loaded them past the limit; the access decode reached the west
end over about 190 um from one BUFx2. The patch now takes each count's !keep
from its inverter beside the counts (one more INVx1 on two heads) and carries
the access decode west through two BUFx2 repeaters at a third and two thirds
of the way. The second patch took 41 spare cells and left no slew miss at any
corner.

Rules against held wires
------------------------

The route of the second patch reported no violation, and sign-off's
``routing`` and ``drc`` checks then failed on four nets:

.. code-block:: text

   fail rules/Lef58EolKeepOut/M4: 9 ... _01655_ and _36750_ at 48.648 10.608 um ...
   fail rules/Corner_Spacing/M4: 1 ... _18976_ and _35550_ at 55.459 19.380 um
   fail rule/M4.S.2: 4 of 'Min. horizontal spacing between M4 : 40nm' at (58.27, 16.67) ...

The routing session holds every other net as special wires, and its router
does not judge the end-of-line and corner rules of a held shape against a new
one. The route stage now runs the router's checker (``drt::check_drc``) on the
whole database around the new wires and routes each net that a marker names
again, with every other wire held and the marker's box blocked on its layer.
The check found exactly sign-off's 13 markers on four nets, and one repair
round cleared them:

.. code-block:: text

   eco metal check: 3 boxes, 13 markers on rerouted nets
   eco metal route: repair 1 of 4 nets: _35550_ _36750_ clknet_leaf_5_qtr_clk_regs net9494
   eco metal route, repair_1 nets: 4 nets routed in 52.8 s, 0 violations after detailed routing
   eco metal check: 3 boxes, 0 markers on rerouted nets
   eco metal route: 112 nets routed in 487.4 s, 0 violations after detailed routing

Sign-off's ``frozen``, ``routing``, ``drc``, ``clocks``, ``electrical`` and
``slack`` checks then passed on the repaired database, with 0 cells added,
removed, moved or resized, 112 nets rerouted and 53.2 ps of clock slew at TT.

==================================== ============== ============== ==============
figure                               first patch    second patch   repaired
==================================== ============== ============== ==============
spare cells used                     38             41             41
slew misses at SS (stage's own)      50             0              0
markers on rerouted nets             not checked    13             0
==================================== ============== ============== ==============

Not run here: the bench, coverage, mutants and gate simulation (run on the
patched sources on their own), and the project's own checks but scan shift,
spare set and hold-cell count, which passed on the second patch.
