Run release_05: release 1.2 from an empty build folder, signed off
==================================================================

The flow of commit 4435a2e ran in a fresh clone with an empty build folder,
in one make invocation of the GDS and view targets (``make
build/sts/final.gds build/sts/views/sts.lef``, 8 threads), from 18:09 to
20:31, 141 minutes. That commit mends the electrical item of release_04 and
the review findings on the tree and ECO stages:

- the repair after the tree keeps the 20% slew and capacitance margins of
  placement (``repair_after_tree`` in ``flow/settings.tcl``), so the enable
  nets that the gate clones stretch are repaired before routing;
- the ECO stage counts a pin within 10% of the 320 ps slew limit as failing;
- the tree stage names the clone gates' clock nets and the SRAM tap nets
  apart from their cells (suffix ``_clock``), the ECO stage's rename loop is
  gone and it stops with FLW-0040 on a database whose nets share an
  instance's name (seen to fail on release_04's routed database: 221 nets);
- ``move_tap`` keeps each tap's repeater and gate, and the ECO route's unused
  fallback lookup is gone.

The views were then committed (5a11df0), the pending row of the electrical
item removed (ddbee46) and ``signoff run --record`` run; its record is commit
192f481. At that commit, ``make signoff`` with the same build folder built
nothing again and ran the whole sign-off command and the own checks, and
``signoff run --release`` ran beside it with its own output folder.

=============================== ============ ============
stage                           release_04   release_05
=============================== ============ ============
synthesized cells               44,975       44,975
register gates, clones          271, 201     271, 201
hold cells after the tree       847          847
hold cells after global routes  1,062        1,066
setup on global routes          -17.1 ps     -17.5 ps
detailed routing                0 violations 0 violations
hold-repair cells, final        1,116        1,103
=============================== ============ ============

The tree stage's design repair with its margins found 53 slew violations
where release_04's had found 24, and inserted 132 buffers where it had
inserted 74 (a trial of the tree stage alone on release_04's placement put a
BUFx4f on the enable net of ``clock_gate_26`` and its clones). The ECO's slow
pass split two nets whose pins lay within 10% of the limit:

.. code-block:: text

   [INFO RSZ-0034] Found 53 slew violations.                 (tree stage, 20% margins)
   [INFO RSZ-0038] Inserted 132 buffers in 62 nets.
   worst slack max -7.25                                      (routed, extracted, SS)
   eco slow: net8564 split ahead of 4 loads
   eco slow: _09377_ split ahead of 1 loads
   [ERROR DRT-1231] Pin u_sched.entry_frame\[2\]\[21\]$_DFF_P_/SE does not have access point
   eco slow: no access point at u_sched.entry_frame\[2\]\[21\]$_DFF_P_/SE, net9619 routed again
   worst slack max 92.51                                      (slow pass, after repair and routing)
   eco fast: 37 cells added or resized, wires taken off 0 nets, 73 nets to route
   [INFO DRT-0199]   Number of violations = 0.                (fast pass)

As in release_04, the slow pass's route stopped once on DRT-1231 at a
scan-enable pin that the pass had not touched, routed again without that
net's wires and ended with 17 violations (11 shorts, 6 end-of-line
keep-outs), which the fast pass's route cleared. The stage took 63 minutes,
58 of them in the two detailed routes, which sweep the whole die. The routed-tree
clock report passed at SS and FF before finishing.

Sign-off (``make signoff`` at 192f481, and the same figures in the record
run):

.. code-block:: text

   PASS  electrical   13 of 13 items passed
   PASS  goals        7 of 7 items passed
   figures: ... power_mw=45.447 setup_slack_ns=0.095653 hold_slack_ns=0.015316 ...
   SIGNOFF PASS sts: 31 passed; not applicable: frozen, antenna, levels

``signoff run --release``:

.. code-block:: text

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS sts: 31 passed; not applicable: frozen, antenna, levels

================================ ============ ============
sign-off figure                  release_04   release_05
================================ ============ ============
power at the workload            45.5 mW      45.4 mW
setup, func, SS / TT / FF        +82.7 /      +95.7 /
                                 +233.7 /     +235.3 /
                                 +311.0 ps    +313.1 ps
hold, func, SS / TT / FF         +45.4 /      +45.5 /
                                 +31.0 /      +31.2 /
                                 +16.2 ps     +15.3 ps
setup, shift, SS                 +588.2 ps    +611.2 ps
worst slew, SS                   322.5 ps     272.6 ps
placed cells                     50,528       50,572
cell area                        8,115.3 um2  8,120.1 um2
clock slew at register pins, TT  51.8 ps      58.7 ps
static IR drop, VDD / VSS        0.83/0.64%   0.83/0.64%
================================ ============ ============

The own checks of ``make signoff`` passed on the final database: scan shift
through 8 chains (11,181 flops, 60 spare flops outside), four-state reset on
both netlists, the clock report on sign-off's parasitics at SS and FF in
both modes (core_clk skew 52.0 ps, insertion 326.6 ps at SS), SLVT 3.3%, the
floorplan check (starting utilization 52.9%), 288 random-start runs from 24
seeds, 1,103 hold-repair cells against at most 1,500, and the spare set
(540 cells in 30 clusters, farthest register 24.5 um).

The clock slew at TT rose from 51.8 to 58.7 ps of the 60 ps limit, at
``u_stitch.hold_address[6]``, one of 17 registers of ``clock_gate_62_clone_4``.
The gate sits at the east end of its group (x 277.7 um, registers from
252.5 to 279.4 um), 24 um from that register, in both runs. The net's routed
wire differs: ``report_wire_length -detailed_route`` gives 79.6 um (6.6 on
M2, 26.6 on M3, 1.6 on M4, 19.5 on M5, 22.0 on M6, 3.4 on M7) against 49.8 um
in release_04 (4.9, 19.9, 0.3, 0.1 and 24.6 on M2 to M6). Why the router
took that detour was not run down.
