Run release_03: hold with FF alone and the kit's delay cells, release 1.1
==========================================================================

The flow of commit 19b4057 built the whole design from a fresh clone with
``build/`` linked to an empty folder (``make build/sts/final.gds
build/sts/views/sts.lef`` on 8 threads, alone on the machine apart from short
probes). Against the flow of release_01 it:

- repairs hold only in sessions with FF alone, after the tree and on the
  global routes (``flow/hold.tcl``), with the kit's delay cells freed for
  those two repairs (run hold_01), and buffers in the ECO passes;
- reads the hold bar ahead of detailed routing in that FF-alone session;
- moves registers off long branch nets in the clock tree stage, and keeps the
  clock ECO stage as a guard that routes only when it moves a register (the
  flow of release_02);
- keeps the routed wires across extraction in ``report_extracted``, which the
  ECO stage now calls.

Stage by stage, from the start at 05:07:57 (wall-clock minutes):

============================== ======= ==================================================
stage                          minutes notes
============================== ======= ==================================================
synthesis                      0.5
floorplan to placement         7.1
clock tree, both sessions      5.5     3,994 delay cells at FF alone
global routing, both sessions  9.8     598 delay cells at FF alone
detailed routing               33.5    zero violations
ECO, slow pass                 3.8     no change; its routing session skipped
ECO, fast pass                 26.3    192 hold buffers, 802 nets routed
clock ECO                      1.6     no register moved, nothing routed
final, GDS                     2.5
views and boundary timing      3.8
total                          93.8    release_01: 122.6
============================== ======= ==================================================

The clock tree stage moved the same register as in release_02
(``u_clocks.half_enable``, 7.3 um from its new leaf buffer). On the global
routes setup read -65.2 ps before repair at both corners, against -1.5 ps in
release_01, and +0.5 ps after it; the delay cells placed for FF hold after the
tree cost that setup at SS. The FF-alone session then read -11.8 ps of hold
(release_01: -42.8) and left +5.7 ps. Its last global route left nine
vertical edges one track over capacity, in the SRAM channels near x = 120 um
(seven) and x = 254 um (two), against two in release_01, and
detailed routing still converged to zero violations. On the extracted wires the ECO stage's
slow pass read +50.2 ps of setup and changed nothing; the fast pass read
+4.5 ps of FF hold and placed 192 buffers.

Sign-off
--------

The first ``make signoff`` on the views commit (cf19a8f) failed only on the
record of release_01, as the figures had moved:

.. code-block:: text

   FAIL  record       16 of 18 items passed, 0 s
        fail cell_area_um2: 9165.6, recorded as 9370.8 (within 187)
        fail setup_slack_ns: 0.04995, recorded as 0.07635 (within 0.02)
   SIGNOFF FAIL sts (not signed off): 30 passed; failed: record; not applicable: frozen, antenna, levels

``signoff run --record`` (its own run, output in ``build/signoff_record``)
gave SIGNOFF PASS and wrote the new figures (commit 71cba75). At that commit
``make signoff`` rebuilt nothing and passed with every own check, and
``signoff run --release`` ran beside it on the same database (output in
``build/signoff_release03``):

.. code-block:: text

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS sts: 31 passed; not applicable: frozen, antenna, levels
   scan shift PASS
   clock report func ss PASS
   clock report func ff PASS
   slvt share 2.5% against 28% PASS
   random start PASS: 288 runs, 24 seeds

   signoff 1.6d: sts (block, asap7); logs in /var/cache/sts-rel3/signoff_release03
   SIGNOFF PASS sts: 31 passed; not applicable: frozen, antenna, levels

A second DRC sample (``--only drc --seed 2``) passed too, with 56,997 markers
in the 16 rules that stock blocks break.

The worst setup path at SS now ends at an SRAM write-data pin, with two delay
cells placed for FF hold on it:

.. code-block:: text

     1    1.3270    0.0470    0.0897    0.9371 ^ hold14336/Y (HB4xp67_ASAP7_75t_R)
     1    0.6224    0.0324    0.1065    1.0701 v hold14337/Y (HB4xp67_ASAP7_75t_R)
                    0.0773    0.0185    1.1425 v u_linebank.u_bank3.u_macro/wd_in[123] (fakeram_256x128)
                                        0.0499   slack (MET)

The SRAM model asks for hold at every input, and the two delay cells that give
it at FF add about 196 ps on this path at SS. In release_01 the hold repair
after the tree ran with SS loaded as well and kept setup there; with FF alone
the repair does not see SS, and the setup repair on the global routes only
brought such paths back to zero on the estimates. Setup at SS is met by
49.9 ps, against 76.4 ps in release_01.

Figures
-------

=================================== =============== ===============
figure                              release_01      release_03
=================================== =============== ===============
setup, func, SS                     +76.4 ps        +49.9 ps
hold, func and shift, FF            +18.6 ps        +15.9 ps
setup, shift, SS                    +716.6 ps       +749.9 ps
worst slew, SS (limit 320 ps)       305.3 ps        307.6 ps
clock slew at TT (limit 60 ps)      31.0 ps         27.6 ps
core_clk skew, SS (own)             34.4 ps         35.3 ps
half_clk skew, SS (own)             29.9 ps         28.8 ps
core_clk insertion, SS (own)        295.9 ps        295.1 ps
crossing skew, worst (own, SS)      30.1 ps         32.2 ps
port registers, worst (own, SS)     18.7 ps         18.1 ps
static drop, VDD / VSS              1.16% / 1.09%   1.10% / 1.07%
power at the workload               68.0 mW         67.5 mW
placed cells                        66,331          61,696
hold cells in the final netlist     9,622 BUFx2     4,589 HB4xp67, 405 BUFx2
cell area                           9,370.8 um2     9,165.6 um2
utilization                         56.3%           55.8%
routed wire length                  590,660 um      582,506 um
vias                                676,620         649,761
DRC markers in stock rules          56,835          55,539
flow, empty folder to views         122.6 min       93.8 min
=================================== =============== ===============

Figures come from ``report.json`` of the record run (``build/signoff_record``),
from the own checks of ``make signoff`` and from the final netlist; the
release_01 figures from its record.
