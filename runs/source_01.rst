Run source_01: the source of release 2.0
========================================

The source of release 2.0 (release 1.3's register change in the RTL, bench
and model, ``ID`` 0x53545320 and the four metal-revision tie pairs) ran
through sign-off's function checks, the model's tests, the four-state reset
check, the random starts and the flow through placement, in a build folder
that started empty. No layout step past placement was run.

.. code-block:: text

   signoff run signoff/sts.toml --only lock,design,bench,coverage,mutants,faults -j 8
   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 10 s
   PASS  coverage     3 of 3 items passed, 52 s
   PASS  bench        16 of 16 items passed, 53 s
   PASS  mutants      2 of 2 items passed, 161 s
   PASS  faults       4 of 4 items passed, 48 s
   SIGNOFF PARTIAL sts (not signed off): 6 passed

Coverage is 99.07% of lines and 99.19% of branches. The mutants check caught
29 of 30 and 20 of 20 in control logic; the survivor is the SRAM clock gate's
test enable held high, as in releases 1.2 and 1.3 (``signoff/pending``). Of
the draw, one mutant fell on the new count logic (the value loaded by an
access in a line-error cycle) and was caught by the errors run. The four
faults were caught by the bench:

============================== ============= ==============================================
fault                          caught by     message
============================== ============= ==============================================
line_errors_access_cycle_lost  lines         51 reads of LINE_ERRORS in line-error cycles
                                             returned 950 of 1000 errors
revision_bit_wrong_tie         regs          ID reads 53545321, expected 53545320, metal
                                             revision 1, expected 0
tile_switch_nine_cycles        split4k       feed busy 99.80% and tile gap 9 cycles
divider_phase_early            workload      qtr_clk_out rose at core edge 47, expected 48
============================== ============= ==============================================

Alone, the 12 runs take 13.1 s of simulation, against 8.3 s for release
1.2's bench on the same machine. ``make reset-x`` passed at power-up and after a reset
pulse, and ``make random-start`` passed 288 runs from 24 seeds on this
bench.

Three more draws of mutants (``--seed 2``, ``3`` and ``4``) each passed the
bars, and left 12 survivors among them. Two of them lie in the register
unit: a read of ``CREDIT`` decoded with one address bit inverted, which
shows only in bits 28 to 24 and only while the head's last line is 256 or
more, and head 3's count with bit 8 of every increment inverted, which an
even number of errors hides. Both get tests in run source_02 (an odd count
on every head, two of them across 256, and ``CREDIT`` at its maximum on two
heads whose last lines are 20 and 299). The others lie in the clock,
stitch, scheduler and feed units and in a second SRAM clock gate, outside
the change, and run source_03 answers them.

Flow through placement
----------------------

``make place`` on 8 threads took 7.9 minutes: 44,855 synthesized cells,
starting utilization 52.9%, and +4.85 ps of worst setup slack at placement
with ideal clocks at 1.0 GHz. The early sign-off run on the placed database
passed lock, placement, sdc, constrained and exceptions (48,630 timed
endpoints), and the floorplan check passed, with its failing case failing.
The placed picture is ``doc/layout_placed.png``: as in release 1.2, the west
column holds little but the register unit's flops, spares and the revision
cells.

.. code-block:: text

   bit 0  value 0  u_tie_low  load _65298_/A (INVx1_ASAP7_75t_R)  high 0.55 um  low 0.58 um
   bit 1  value 0  u_tie_low  load _65257_/A (INVx1_ASAP7_75t_R)  high 0.27 um  low 0.27 um
   bit 2  value 0  u_tie_low  load _65251_/A (INVx1_ASAP7_75t_R)  high 0.27 um  low 0.27 um
   bit 3  value 0  u_tie_low  load _65173_/A (INVx1_ASAP7_75t_R)  high 0.27 um  low 0.27 um
   metal revision 4'h0 on its own tie pairs in build/sts/synth.v and build/sts/place.def, each within 5.0 um of its load: pass

In a second placement of the same source with the ties' dont_touch left out,
global placement left each TIELO about 4 um from its load and each open TIEHI
about 45 um away. The tie repair then gave each load a new TIELO named after
it (``_65298__9896`` and three more) and removed all eight revision ties, and
the move step, which then still held the removed cells' handles, moved four
repair buffers beside the loads and took the worst setup slack from +4.85 to
-611 ps. The revision check failed on that design with 12 faults, and the
placement stage now looks the ties up by name before moving them and stops
if one is gone.

Not run: gate-level simulation, equivalence, the layout past placement and
every timing figure of a routed design, which belong to the layout of
release 2.0.
