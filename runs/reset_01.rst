Run reset_01: synthesis with each synchronous reset in a kept gate
==================================================================

The own four-state reset check fails on the synthesized netlist of run
release_07: ``rd_axi_arvalid`` stays unknown after ``rst_n``. ABC folds the
synchronous reset into the next-state logic, and for the fetch unit's
tile-queue write pointer's wrap bit the folded logic reads ``wp2 & !wp2``
under reset, which is 0 in silicon and unknown in four-state simulation.

This trial (``make reset-gate-trial``, at the commit that adds it) runs
``flow/synth.tcl`` with one change ahead of the flop mapping: each Yosys
synchronous-reset flop becomes a plain flop behind one kept gate of its reset
(``scripts/reset_gates.py`` writes the map), so ABC maps the next-state logic
but not the reset. The flops with a synchronous reset, by Yosys cell type,
before the map:

============================ =====
flop type                    flops
============================ =====
``$_SDFFE_PP0P_``            1,547
``$_SDFF_PP0_``              214
``$_SDFF_PN0_``              51
``$_SDFFCE_PN0P_``           24
``$_SDFFE_PP1P_``            21
``$_SDFFCE_PP0P_``           10
other (6 types)              10
total                        1,877
============================ =====

================================== ============== ==============
figure                             release_07     this trial
================================== ============== ==============
synthesized cells                  45,218         46,392
cell area (Yosys, with SRAMs)      20,397.8 um2   20,484.3 um2
reset_x, power-up                  fails          passes
reset_x, pulse                     fails          passes
================================== ============== ==============

.. code-block:: text

   reset x synth.v power-up PASS
   reset x synth.v pulse PASS

Read: the gate on the wrap bit's D input in the trial netlist is a
``NOR2x1`` of the inverted next state and ``qtr_rst``.

Not run here: equivalence, the bench on this netlist, placement and timing.
Each of the 1,877 flops gains a gate between its logic and D, so setup on
those paths is not known. The flow is unchanged, and release 2.0's layout
(run release_07) is built from the unchanged synthesis.
