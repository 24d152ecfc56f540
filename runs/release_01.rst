Runs release_01 and release_02: the flow from an empty build folder, and release 1.0
=====================================================================================

Both runs built the whole design from a fresh clone with ``build/`` linked to an
empty folder, each with ``make build/sts/final.gds build/sts/views/sts.lef`` on
8 threads. They ran side by side on the machine's 15 cores, so their stage times
are a little longer than a run alone.

- release_01: the flow of commit 9c920cd. Against the flow of signoff_03 it only
  gathers the one-corner session start and the extracted-timing tail into procs
  of ``flow/settings.tcl`` (``read_timing_one_corner``, ``report_extracted``,
  ``open_nets``), and skips the routing session of an ECO pass that left no
  net open.
- release_02: the same flow, with the clock ECO stage's branch-net rule moved
  into the clock tree stage (a side branch, commit 520cf0d, not merged).

release_01: the released database
---------------------------------

Stage by stage, from the start at 01:05 (wall-clock minutes):

============================== ======= ================================================
stage                          minutes notes
============================== ======= ================================================
synthesis                      0.5
floorplan to placement         7.5
clock tree                     4.7
global routing, both sessions  15.9
detailed routing               36.6    zero violations
ECO, slow pass                 3.2     no change; its routing session skipped
ECO, fast pass                 25.8    519 cells added or resized, 1,033 nets routed
clock ECO                      21.3    one register moved, two clock nets routed
final, GDS                     3.7
views and boundary timing      3.5
total                          122.6
============================== ======= ================================================

Up to the ECO stage every figure equals that of the cached build of
signoff_03 (CTS slack +5.94 / +16.54 ps, global routing +293.78 / -11.86 ps on
estimates, ECO slow pass +76.38 / +51.02 ps). With the slow pass no longer
routed again, the fast pass read FF hold at +3.50 ps instead of +3.49 and
placed one hold buffer more; the committed views then differed in a few port
capacitances and one constraint arc on ``rd_axi_rdata``, and were committed
from this run (commit 78ffccb).

The empty build folder showed one fault of the committed views: ``views/``
still held ``sts_handoff.sdc``, written by an earlier version of the views
script, which sourced the sign-off command's support file. No stage writes it
any more, and the ``rebuilt`` check had passed in signoff_03 only because the
cached build folder still held the old file. The first sign-off run of
release_02 failed on it and was stopped there:

.. code-block:: text

   FAIL  rebuilt      4 of 5 items passed, 1 s
        fail views/sts_*.sdc: 4 files are committed and 3 built: sts_handoff.sdc

The file is gone (commit 73d44c5), and ``make views-commit`` now removes the
committed views before copying the new ones (commit f5aa248).

``make signoff`` at commit 78ffccb rebuilt nothing (every stage's content hash
matched) and ran the whole sign-off command and the project's own checks:

.. code-block:: text

   PASS  rebuilt      7 of 7 items passed, 1 s
   PASS  slack        36 of 36 items passed, 386 s
   PASS  clocks       28 of 28 items passed, 879 s
   PASS  drc          3 of 3 items passed
   SIGNOFF PASS sts: 31 passed; not applicable: frozen, antenna, levels
   scan shift PASS
   clock report func ss PASS
   slvt share 2.3% against 28% PASS
   random start PASS: 288 runs, 24 seeds

A second DRC sample (``--only drc --seed 2``) passed too, with 57,528 markers
in the 16 rules that stock blocks break. ``signoff run --record`` and
``signoff run --release`` followed on the same database.

release_02: the branch-net rule in the clock tree stage
-------------------------------------------------------

The clock tree stage moved the same register as the clock ECO stage does
(``u_clocks.half_enable``, 7.3 um from its new leaf buffer), and the clock ECO
stage on the routed database then moved none and routed nothing (0.8 minutes
against 21.3). The run also gave SIGNOFF PASS with every own check passing,
99.5 minutes from the empty folder to the views.

Its clock figures are worse, though: ``half_clk`` skew 50.1 ps against 29.9,
and the ``rd_axi`` port registers up to 37.9 ps from their clock's mean at
SS, against a limit of 40. The capture clock of the worst one,
``beat_data[32]``, shows the cause:

.. code-block:: text

    10   26.1   24.6   19.4 2207.0 ^ clkbuf_4_4_0_half_clk/Y (BUFx12f_ASAP7_75t_SL)
                94.3   27.8 2234.8 ^ clkbuf_leaf_9_half_clk/A (BUFx8_ASAP7_75t_SL)

Both runs place ``clkbuf_4_4_0_half_clk`` and its ten loads at the same
points (pin box 26.4 to 78.5 um by 107.1 to 145.4 um), but the router gave
its net 167.9 um of wire in release_02 and 107.9 um in release_01. The
detour slows the leaf buffer's input to 94 ps and puts its six registers
about 20 ps behind the rest of ``half_clk``. The move itself changes no
``half_clk`` net; it changes the repairs after the tree and so the routing
that follows.

Release 1.0 is made from release_01, whose margins are wider. The rule
belongs in the clock tree stage, but the flow then needs a way to find such a
detour before sign-off. Routed length against the pins' box does not single it
out: over the 1,535 clock nets of each final database (``openroad -python``
on ``final.odb``, wire length over the half-perimeter of the pins), the
detoured net stands at 1.86, and clean nets reach 2.78 in release_01 and 2.25
in release_02. The skew of the routed trees, as the project's clock report
measures it, is the figure to check after routing.

Figures
-------

=================================== =============== =============== ===============
figure                              signoff_03      release_01      release_02
=================================== =============== =============== ===============
setup, func, SS                     +76.4 ps        +76.4 ps        +78.4 ps
hold, func and shift, FF            +18.6 ps        +18.6 ps        +16.3 ps
setup, shift, SS                    +717 ps         +716.6 ps       +721.3 ps
worst slew, SS (limit 320 ps)       not read        305.3 ps        288.7 ps
clock slew at TT (limit 60 ps)      31.0 ps         31.0 ps         28.7 ps
core_clk skew, SS (own)             34.4 ps         34.4 ps         33.7 ps
half_clk skew, SS (own)             29.9 ps         29.9 ps         50.1 ps
core_clk insertion, SS (own)        295.9 ps        295.9 ps        293.5 ps
crossing skew, worst (own, SS)      30.1 ps         30.1 ps         49.6 ps
port registers, worst (own, SS)     18.7 ps         18.7 ps         37.9 ps
static drop, VDD / VSS              1.16% / 1.09%   1.16% / 1.09%   1.16% / 1.09%
power at the workload               68.0 mW         68.0 mW         68.0 mW
placed cells                        66,330          66,331          66,363
routed wire length                  590,661 um      590,660 um      590,451 um
=================================== =============== =============== ===============

The signoff_03 figures are from its record; release_01's and release_02's
from ``build/signoff/sts/report.json`` of each run's ``make signoff`` and from
the own checks' reports.
