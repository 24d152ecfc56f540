Flow runs
=========

Each row is one run of the flow on the integrated RTL, at ``QUEUE_DEPTH`` 8 up to place_04 and 6 from place_05. Timing is taken at the slow
corner (SS, 0.63 V, 100 C) with 5% OCV and the specification's uncertainties. Before the clock tree it is
estimated from the placed wires with ideal clocks, so hold is not judged until the tree is built. WNS is
the worst slack over all clocks in the functional mode, with its clock, and TNS sums the functional mode's
failing endpoints. The shift mode met in every run. From route_04 on, timing on the global routes leaves out the scan-enable pins, and the ECO and sign-off rows are read on extracted wires, setup at SS and hold at the corner named. Cell area counts the
standard cells and taps, and utilization adds the SRAMs over the core.

============ =============== ================ ========= ========== ========= ========== ================
run          stage reached   WNS (ps)         TNS (ps)  hold       overflow  DRC        cell area (um2)
============ =============== ================ ========= ========== ========= ========== ================
place_01     placement       -29.6 core_clk   -78.8     not judged 0         not routed 8,433 (53.7%)
place_02     placement       +0.0 core_clk    0         not judged not run   not routed 8,554 (53.9%)
place_03     placement       -0.2 core_clk    -0.2      not judged 0         not routed 8,783 (54.5%)
place_04     placement       -28.9 half_clk   -28.9     not judged not run   not routed 8,754 (54.4%)
cts_01       clock tree      +1.8             0         -19.1      not run   not routed 9,726 (56.7%)
route_01     global route    -10.7            -180      +10.1      0         not routed not measured
cts_02       clock tree      +1.8             0         -30.5 (FF) not run   not routed 9,725 (56.7%)
route_02     global route    -21.7            -60       +1.4       0         running    not measured
place_05     placement       +57.6 core_clk   0         not judged not run   not routed 8,505 (54%)
cts_03       clock tree      -11.1            -18.2     +3.1       not run   not routed 59,081 cells
cts_04       clock tree      not read         not read  not read   not run   not routed not read
cts_05       clock tree      not read         not read  not read   not run   not routed not read
route_03     detailed route  0.0 (global)     not read  -2.5       0         4,117      not read
cts_06       clock tree      -11.3 (scan en)  -119.4    +6.2       not run   not routed not read
route_04     detailed route  0.0 (global)     not read  -13.3      0         0          not read
eco_01       ECO, stopped    -1.9 (scan en)   -17.8     -7.3 (SS)  not run   not read   not read
eco_02       sign-off        met              0         -12.4 (FF) 0         0 (router) not read
route_05     detailed route  0.0 (global)     not read  +5.2       0         0          not read
eco_03       sign-off        +45.2 core_clk   0         +0.4 (FF)  0         327 (deck) 8,884.7
pdn_01       grid alone      not timed        not timed not judged not run   0 (deck)   not placed
pdn_02       ECO, stopped    0.0 (global)     not read  +4.6       0         0 (router) not read
pdn_03       IR on pdn_02    not timed        not timed not judged not run   not run    not read
place_06     placement       +57.2 core_clk   0         not judged not run   not routed not read
route_06     detailed route  -5.0 (global)    -5.0      +10.6      0         0 (router) not read
eco_04       ECO trial       +70.2 (SS)       0         -22.1 (FF) 373       82 (stop)  not read
route_07     detailed route  -6.5 (global)    not read  +8.3       0         0 (router) not read
eco_05       ECO             +76.4 (SS)       0         +18.6 (FF) 0         0 (router) 9,371
signoff_02   sign-off        +76.4 core_clk   0         +18.6 (FF) 0         0 (deck)   9,371 (56.3%)
signoff_03   sign-off        +76.4 core_clk   0         +18.6 (FF) 0         0 (deck)   9,371 (56.3%)
release_01   sign-off        +76.4 core_clk   0         +18.6 (FF) 0         0 (deck)   9,371 (56.3%)
release_02   sign-off        +78.4 core_clk   0         +16.3 (FF) 0         0 (deck)   9,373 (56.3%)
hold_01      global route    +4.6 (global)    0         -7.6 (FF)  0         not routed not read
release_03   sign-off        +49.9 core_clk   0         +15.9 (FF) 0         0 (deck)   9,166 (55.8%)
hold_02      hold loss       not timed        not timed measured   not run   not routed not read
gates_01     clock tree      +4.2 (SS)        not read  +16.6 (FF) not run   not routed not read
gates_02     clock tree      not read         not read  +15.0 (FF) not run   not routed not read
place_07     global route    not read         not read  not read   stopped   not routed not read
gates_03     clock tree      not read         not read  not read   not run   not routed not read
release_04   sign-off        +82.7 core_clk   0         +16.2 (FF) 0         0 (deck)   8,115 (55.0%)
release_05   sign-off        +95.7 core_clk   0         +15.3 (FF) 0         0 (deck)   8,120 (55.0%)
clock_detour route trial     not timed        not timed not judged not run   0 (router) 8,120 (55.0%)
eco_metal_01 sign-off part   +95.7 core_clk   0         +15.3 (FF) 0         0 (deck)   8,120 (55.0%)
release_06   sign-off        +95.7 core_clk   0         +15.3 (FF) 0         0 (deck)   8,120 (55.0%)
source_01    placement       +4.9             0         not judged not run   not routed 7,473 (52.9%)
source_02    function only   not timed        not timed not judged not run   not routed not built
source_03    function only   not timed        not timed not judged not run   not routed not built
hold_03      tree trial      not read         not read  not read   not run   not routed not read
source_04    function only   not timed        not timed not judged not run   not routed not built
release_07   sign-off        +102.2 core_clk  0         +17.2 (FF) 0         0 (deck)   8,232 (55.3%)
reset_01     synthesis       not timed        not timed not judged not run   not routed not placed
============ =============== ================ ========= ========== ========= ========== ================

Run place_04 took a newer feed unit with the same flow as place_03. Its one failing path runs from
``rd_axi_arready`` through a 14-cell OR chain of the address increment into ``rd_axi_araddr[39]``.

Records
-------

- synth_queue_depth.rst: the stripe queue depth chosen from the first synthesis counts.
- place_01.rst: the stitch unit's address adders, and prefix carries in synthesis (place_01 and place_02).
- place_02.rst: port buffers and the scan enable tree (place_02 and place_03).
- cts_01.rst: gates at the root, trunks, SRAM clock pins and balanced trees (cts_01).
- route_01.rst: global routing and repair on the global routes (route_01).
- place_05.rst: the long RTL paths shortened, and the mapping target of synthesis (place_04 and place_05).
- cts_03.rst: the trees on the place_05 database, and the core_clk insertion miss (cts_03).
- cts_04.rst: the divider gates in SLVT, and wider tree buffers (cts_04 and cts_05).
- route_03.rst: the first detailed routing, stopped with Rect Only violations on the clock layers (route_03).
- cts_06.rst: the core_clk tree without obstruction avoidance, and a buffer for each SRAM (cts_06).
- route_04.rst: the clock rule at double spacing, and detailed routing to zero violations (route_04).
- eco_01.rst: incremental routing of the ECO stage stopped on the routed database (eco_01).
- signoff_01.rst: the first whole sign-off runs, with the report's misses and worst path (eco_02 and eco_03).
- pdn_01.rst: a power grid with M7 straps, checked alone against the DRC deck (pdn_01).
- pdn_02.rst: the M7-strap grid through placement, routing and part of the ECO stage (pdn_02).
- pdn_03.rst: the static drop of the M7-strap grid against the old one (pdn_03).
- place_06.rst: placement density from the logic band, fanout and wire bounds, the clock unit at its corner (place_06).
- route_06.rst: global and detailed routing of the place_06 placement (route_06).
- route_07.rst: hold at FF alone on the global routes (route_07).
- eco_04.rst: the ECO stage keeps the routed wires; the cause of eco_01's failure (eco_04).
- eco_05.rst: the ECO stage on the route_07 database (eco_05).
- signoff_02.rst: the sign-off runs of the rebuilt flow and the clock ECO stage (signoff_02 and signoff_03).
- release_01.rst: the flow from an empty build folder, release 1.0, and the branch-net rule in the clock tree stage (release_01 and release_02).
- hold_01.rst: hold repaired with FF alone, and with the kit's delay cells (hold_01).
- release_03.rst: the flow with those hold repairs and the branch-net rule from an empty build folder, release 1.1 (release_03).
- hold_02.rst: the hold slack that detailed routing takes from the global routes, which sets the hold margins (hold_02).
- gates_01.rst: clock gates through the tree stage, the gated line-bank queue and the clock unit's enable (gates_01).
- gates_02.rst: SRAM gates on tap buffers, and the stitch unit's read word left ungated (gates_02).
- place_07.rst: the scheduler held in the west column, and global routing (place_07).
- gates_03.rst: the core tree no longer delayed to a divided tree (gates_03).
- release_04.rst: the release 1.2 build from an empty build folder and its sign-off run (release_04).
- release_05.rst: release 1.2 from an empty build folder, signed off, with the electrical item of release_04 mended (release_05).
- clock_detour.rst: why the clock net of ``clock_gate_62_clone_4`` detoured over an SRAM, and its route with every other wire held (on a copy of release_05's database).
- eco_metal_01.rst: the release 1.3 stages on release_05's own database; slew at the slow corner and the rules against held wires (eco_metal_01).
- release_06.rst: release 1.3, a metal-only change on release 1.2's rebuilt base, from an empty build folder, signed off with release 1.2 (release_06).
- source_01.rst: the source of release 2.0, its function checks, extra mutant draws and the flow through placement with the revision cells (source_01).
- source_02.rst: the function checks again, with the register unit's better tests (source_02).
- source_03.rst: the function checks on the bench that answers the survivors of three further mutant draws (source_03).
- hold_03.rst: release 2.0's hold cells by endpoint, and a trial of the core tree brought up to half_clk at FF (hold_03).
- source_04.rst: the mended source with its fault tests, the drawn ring clock and the function checks at ``QUEUE_DEPTH`` 6 and 10 (source_04).
- release_07.rst: release 2.0 at 1.0 GHz from an empty build folder, signed off; the ECO stage's crash, its route of the repaired nets alone with every other wire held, and the revision inverters' slew (release_07).
- reset_01.rst: a synthesis trial with each synchronous reset in a kept gate, on which the four-state reset check passes (reset_01).
