Design review
=============

The plan was reviewed before design work by readers who had only the
requirements and the plan, and who reported only faults that they could show
with a failing case. Findings R1 to R15 come from that review. Findings S1 to
S5 come from a second review of the revised plan, R16 to R20 from a review
of the plan of release 1.2 (clock gating, hold cells at their cause and spare
cells), R21 to R25 from a review of the plan of release 1.3 (the
metal-only change of ``LINE_ERRORS`` and ``ID``), and R26 to R30 from a review of the plan of release 2.0
(the 1.1 GHz grade, its source and the revision cells). Every fix is part of the specification. Every
finding is covered by a testbench run or a layout or timing check, except R26 to R28 and the trial flip
of R29, which belong to the 1.1 GHz layout of release 2.0 and have not been run. The testbench runs are named
workload, backpressure, edges, split4k, errors, lines, regs, reset_core,
reset_ring, reset_both, gaps and sched.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 32 20

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - R1
     - serious
     - A 6144-column stripe makes 24 tiles ready at once. A head queue of 8 tiles either loses 16 of
       them or holds ``desc_in_ready`` low for about 70 us, which stalls the other heads' line-done
       descriptors.
     - The queues hold ready stripes, ``QUEUE_DEPTH`` a head, and a tile-column counter issues the
       oldest stripe's tiles one at a time.
     - backpressure (24-tile and 10-tile stripes on every head, ``desc_in_ready`` never waits on tile
       space), workload
   * - R2
     - serious
     - With staging reads on fixed cycles, an ISP word that follows a one-cycle gap needs its SRAM in
       the read slot. The word read at one edge is also replaced before the ``half_clk`` W register
       samples it.
     - A one-word holding register on the write side, SRAM outputs registered on ``core_clk`` the
       cycle after the read, and the W beat built from those registers into a ``half_clk`` skid buffer.
     - gaps
   * - R3
     - serious
     - With the phase counter held in reset the divided clocks stop, so stale AXI and descriptor
       handshakes complete at the first divided edge after release, unseen by the reset logic. A
       netlist simulation from all ones meets this at power-up.
     - The dividers run through reset. The gates are shut and the counter restarted at assertion and
       again at release, in the two windows of the clock unit's section, so no period is shortened
       and the phase from release is fixed.
     - reset_core with the memory model holding the ready inputs high through reset, divider-phase
       assertion in every run, from random and all-ones starts
   * - R4
     - serious
     - ``rst_n`` alone in mid-traffic leaves the NoC with an accepted write burst and part of its
       data, read beats outstanding and the ISP mid-tile, so the stitch unit stays misframed for every
       later tile.
     - ``rst_n`` is the interface reset of the AXI, ISP and descriptor ports and resets those partners
       too. The feed marks tile and row starts, and the stitch unit checks them and reports framing
       errors.
     - reset_core (partners reset with ``rst_n``, then a clean workload), errors (misframed return)
   * - R5
     - serious
     - ``isp_feed_ready`` registered at its pin reaches the feed a cycle late, so when the ISP lowers
       ready the next beat overwrites the one on the port.
     - Ready inputs of sending ports drive the hold enables of their output registers directly. The
       ``isp_feed_ready`` path has 0.57 ns.
     - gaps (single-cycle drops of ``isp_feed_ready``), sign-off timing
   * - R6
     - serious
     - ``rd_axi_rready`` driven from ``core_clk`` queue state has 0.04 ns on a core-to-half path, and
       ``wr_axi_wready`` steering staging reads has 0.07 ns.
     - Every AXI port is registered in ``half_clk``. RREADY is a ``half_clk`` register that falls while
       a bank queue has two or fewer free entries, and W leaves through a ``half_clk`` skid buffer.
     - backpressure (full-rate R bursts into full queues), sign-off timing (port budgets, setup at SS)
   * - R7
     - serious
     - ISP port registers at the east edge arrive 55 ps after the ``core_clk`` mean while the tree
       meets 80 ps of skew, beyond the 50 ps that sign-off allows port registers.
     - Port registers are held within 40 ps of their clock's mean arrival, and clock slew at register
       pins to 60 ps at TT.
     - own clock report, sign-off timing (port skew, clock slew at TT)
   * - R8
     - minor
     - At a row boundary the overlap reads of the next row and the writes of the current row's last
       two beats need the single-port store in the same two cycles, and a stall costs the feed-busy
       target.
     - The last two beats are held in a register and written in the first free cycles of the next
       row.
     - workload (feed busy share, overlap data across consecutive tiles of one head)
   * - R9
     - minor
     - Mirroring the left margin as columns 15 to 0 repeats the edge column, swaps the Bayer phase and
       disagrees with the row rule.
     - Column ``-k`` reads column ``k`` (columns 16 down to 1), as rows do.
     - edges
   * - R10
     - minor
     - Sixteen outstanding bursts cover about 510 ns of read latency, so at 600 ns the feed is busy at
       most 91% of cycles.
     - Outstanding reads are bounded by the 40 line-bank row slots, which cover a read latency of up to 1.25 us (see S5).
     - workload at the memory model's worst latency, split4k
   * - R11
     - minor
     - An output base ending in 0xE20 makes a 512-byte row cross a 4 KB boundary.
     - Output base and stride are multiples of 512 bytes, and input rows that cross 4 KB are split.
     - regs (low address bits read zero), AXI protocol assertions of every run
   * - R12
     - minor
     - A read error on one row of a tile is used as data and the tile is reported good.
     - Read errors are recorded per tile and reported in the tile-done descriptor.
     - errors
   * - R13
     - minor
     - A ring reset between the acknowledge and its observation leaves the acknowledge high, and the
       next request returns old data.
     - After its reset the ring node retries until the synchronized acknowledge is low and the register
       side is ready.
     - reset_ring
   * - R14
     - minor
     - A repeated line-done descriptor advances the line count past a row not yet written, so a stripe
       is fetched too early.
     - The line count is taken from the descriptor's line number, and an unexpected line is counted in
       ``LINE_ERRORS``.
     - lines
   * - R15
     - minor
     - Hold was planned only at FF. With 5% derates on the unshared tree paths, crossing hold needs
       about 35 ps more at SS.
     - Hold is repaired and reported at SS and FF.
     - sign-off timing (hold at SS and FF in both modes)
   * - S1
     - serious
     - The 8 rightmost columns of every tile were written from ISP output that had no right-hand
       filter context.
     - Each tile writes frame columns ``256*t-8`` to ``256*t+247`` as a one-beat burst with the upper
       strobes and a 16-beat burst, and the last tile also writes ``W-8`` to ``W-1`` from the ISP's
       mirrored margin.
     - edges, workload (crop checked per column)
   * - S2
     - serious
     - Frame addresses read from the registers at each tile mix two frames when the software switches
       buffers while a stripe of the old frame is still queued.
     - Each head has two address sets, chosen by bit 0 of the frame number and fixed in the stripe
       queue entry.
     - regs (address sets switched between frames with the next frame's stripe queued)
   * - S3
     - serious
     - A minimum-length ``rst_n`` during a register access could leave the ring node waiting on a
       handshake that the register side had forgotten, and the next access could get a stale
       response.
     - The registers ignore the request line after reset until they have seen it low. The ring node
       watches the synchronized ready level, answers a cut access with ``retry`` and waits for the
       acknowledge low and ready high before the next.
     - reset_ring (minimum-length ``rst_n`` during an access, then an access)
   * - S4
     - serious
     - An asynchronous reset assertion in the middle of the divider sequence could produce a runt
       pulse on a divided clock.
     - Both reset synchronizers are plain flops with no asynchronous clear, so resets assert and
       release on clock edges, and no flop in the design has an asynchronous reset.
     - reset_both (``rst_n`` in each of the four core phases of a crossing), divider-phase assertion
       in every run
   * - S5
     - minor
     - Thirty-two outstanding bursts did not cover 1 us of read latency when every row crosses 4 KB
       and takes two bursts.
     - Outstanding reads are bounded by free line-bank row slots (40 rows), and burst tracking holds
       two bursts a row.
     - split4k
   * - R16
     - serious
     - A register group gated on its load enable gets no clock edge in reset, so its synchronous reset
       never applies and it leaves reset unknown.
     - Only registers without reset are gated, so a gate's enable is its group's load enable alone and
       every reset applies on an ungated clock. An SRAM gate's enable is the SRAM's select, which its
       unit holds low in reset.
     - four-state reset check on the synthesized and final netlists (reset_x), gate simulation of
       both netlists (gatesim)
   * - R17
     - serious
     - A gate left as a leaf sink adds its own delay and a buffer level, so insertion, port-register
       offset and the matched trees under the 256-bit crossings move out of budget.
     - Each gate drives at most 24 registers within 60 um without a buffer, clones share the rest, and
       the builder takes each gate for a register; early gates get a buffer ahead of the clock pin.
       Port registers and the capture registers of the crossings stay ungated.
     - own clock report on the routed trees, in the flow and in ``make signoff``; sign-off port
       skew and hold
   * - R18
     - serious
     - A gate in front of an SRAM clocks it later than the registers that launch into it, worsening the
       SRAM input hold, and the tree stage no longer finds the SRAM clock pins on ``core_clk``.
     - The tree stage finds each SRAM's gate, places it beside the clock pin, keeps it off the tree
       while it is built and taps it up the tree until the SRAM inputs meet their hold margin, as long
       as they keep 150 ps of setup at SS. The select is a cycle's own enable, timed by the gating
       check at the gate.
     - sign-off setup and hold at SS and FF; hold cells at SRAM inputs in the run record
   * - R19
     - serious
     - A spare flop with a tied clock is an unclocked register to the constraint checks in both modes,
       and it lies outside every chain against the scan rule.
     - Spare flops are clocked from the ``core_clk`` net of the nearest register before the tree, with
       D, SE and SI tied low. They are added after the chains are stitched, and the scan rule names
       them as the only flops outside the chains.
     - the flow's constraint check, sign-off sdc and structure checks, scan shift check, floorplan
       check of the chains
   * - R20
     - serious
     - The outline goal leaves 218 um2 of die, and 1% of spare cells (about 92 um2) with new clock
       gates at 54% utilization can pass it.
     - The area budget comes first: the core of release 1.1 takes 391.1 um2 more cells, the spare set
       takes 67.2 um2 of it, and the floorplan counts the spares in the starting utilization. The
       budget takes no credit for the enable multiplexers that gating removes.
     - sign-off goal ``die_area_um2``, floorplan check of starting utilization
   * - R21
     - serious
     - With ``LINE_ERRORS`` cleared by a write, an event between software's read of 0xFFFF and its
       clearing write sets ``OVERFLOW``, and the write clears it unseen, so software records 65,535.
       The read-to-write window loses counts too, not only the write's own cycle.
     - ``LINE_ERRORS`` clears on any access. The access returns count and flag and clears both, and an
       event in its cycle starts the new count at 1. A read cut by a ring reset loses its counts, as the
       interface manual states.
     - lines (a saturation, 200 more events, a read of 0x1FFFF, then the new count; 1,000 events read
       back exactly by continuous polling), regs (65,535 events read as 0xFFFF without the flag),
       reset_ring (reads cut by ring resets); planted fault ``line_errors_access_cycle_lost``
   * - R22
     - serious
     - The resynthesized cones do not fit the spare set: each read-data bit is a multiplexer of about
       45 sources, while the die holds 60 AO22 cells and the west column's four clusters hold 56 logic
       cells and 8 flops.
     - A hand-made delta at the cone outputs on the base netlist's own nets (41 spare cells), with the
       resynthesized netlist as the equivalence reference only.
     - the patch stage's list of used spares by cluster; sign-off equiv and rtl on the ECO; frozen
       goals at zero cells added, removed, moved or resized
   * - R23
     - serious
     - The bench has twelve runs, the most that sign-off allows, so new tests as new runs fail the
       bench check. A saturation needs 65,535 line errors, about 262 us, which gate simulation and
       mutants repeat.
     - The new cases go into the existing runs, and the bench time is measured and recorded.
     - ECO design and bench checks with twelve runs; gatesim and mutants within their time-outs; bench
       time in the run record
   * - R24
     - serious
     - A fingerprint taken from a rebuild and compared with a rebuild proves nothing, since a tool
       difference that moves one cell makes the metal misfit the delivered masks while every check
       passes.
     - The fingerprint is taken from run release_05's own database and GDS, and the ECO stage stops on a
       rebuilt base that differs from it.
     - base check on the rebuilt base (passes) and on a copy with one filler cell moved (stops, naming
       the cell)
   * - R25
     - serious
     - A bench test that an SRAM clock stays low while its select is low cannot be written, since the
       bench may not look inside the design and the mutant shows nothing at the ports.
     - Release 1.2's survivor stays listed for the ECO's configuration with that reason, and no test is
       claimed for it.
     - ECO mutants check, with the survivor in ``signoff/pending``
   * - R26
     - serious
     - The feed's ready input path uses 474 ps with setup and the capture clock's offset, 109 ps of it
       in two hold cells on the shared trunk, so it keeps about +7 ps at 0.909 ns, below the grade's
       +20 ps goal, and SLVT swaps cannot remove hold cells.
     - Hold repair on the ready input's branches, not its trunk, the feed's output registers clocked
       later within the port rule, and SLVT after that.
     - Layout of release 2.0: placed timing at 0.909 ns, port-path slack per interface, hold at FF
       (not run yet)
   * - R27
     - serious
     - Every ``half_clk`` port keeps its 0.9 ns budget while the period shrinks by 182 ps, and the
       read response (``rd_axi_rvalid`` to the fetch unit's error register, 841 ps) falls from
       +199 ps to about +22 ps.
     - The read response is registered before the error and row logic, with RREADY lowered one queue
       entry earlier, and the ``half_clk`` port paths join the list read at placement.
     - Layout of release 2.0: port-path slack at placement, and the bench's errors and backpressure
       runs on any RTL change it makes (not run yet)
   * - R28
     - serious
     - Resizing the outline at a starting utilization of 52.5% to 55.5% gains 61 um2 at 54%, the next
       step breaks the 44,000 um2 goal, and any resize moves the pins, so release 2.0 would no longer
       drop in.
     - The outline and pins stay, synthesis works to the area budget, and the floorplan stage stops
       above 55.5%.
     - Layout of release 2.0: size and floorplan checks in CI on the grade's first synthesis (not run
       yet). The 1.0 GHz layout of release 2.0 (run release_07) keeps the core and a starting
       utilization of 53.1%, which the floorplan check holds to 52.0 to 54.5%, but its die is 2:1, as the
       specification's Floorplan section asks, 4.32 um wider than release 1.2's, so its pins moved
   * - R29
     - serious
     - The placement's tie repair replaces each revision bit's used tie with a new one named after its
       load and leaves the unused partner open and placed anywhere, so no pair stays beside the load for
       a later metal revision.
     - The eight revision ties and four bit nets are dont_touch before the tie repair, and each pair is
       placed beside its load in the read multiplexer.
     - ``make check-revision`` on the synthesized netlist and the placed design in CI, and
       ``check-revision-case`` (folded bit, repaired tie, wrong tie, distant tie). The trial flip of
       bit 0 on the routed database belongs to the 1.1 GHz layout of release 2.0 (not run yet).
   * - R30
     - serious
     - The source step edits the bench while a locked bench holds release 1.2's tests and ``ID``, and
       the RTL's author writing the bench change breaks the rule that the bench is written by someone
       else.
     - The bench is open for the source step, and the layout step starts from the bench that it lands.
       The bench change is written from the interface manual apart from the RTL change. Release 1.3's planted fault moves
       into ``signoff/sts.toml``, and a new fault takes a revision bit from the wrong tie.
     - Sign-off lock, design, bench and faults on the source, with both faults caught by the bench

Tests changed since release 1.2
-------------------------------

Release 1.3's bench was a patch of the locked bench, and in release 2.0 it is the bench's own code,
written from the interface manual apart from the RTL change. Three expectations changed in release 1.3
because its change request changed them, and they keep that form. Release 2.0 changes the ``ID``
expectation and adds checks, some of them for mutants that survived further draws of the mutants check
(``--seed 2`` to ``4``). The six rows from the ring requester to the held returns came with the mends
of the fetch unit's done queue, the ring node's retry answer and the ``H`` that each head keeps with its
current line, and each of their checks fails on the RTL before those mends (89b5630). The next three
rows come with the ring clock drawn from each run's seed and the reset of a held ring response. The last
four rows derive the stripe-queue checks from ``QUEUE_DEPTH``, so the same bench passes at depth 6 and at
depth 10 (``make q10-function``). No test is weakened.

====================================== ==========================================================
test                                   change and reason
====================================== ==========================================================
``ID_VALUE`` (every ID check)          0x53545301 to 0x53545302 in release 1.3 (item 3 of its
                                       change request), then 0x53545320 in release 2.0, which
                                       also names the wrong field (block code, full-layer or
                                       metal revision) and fails on an unknown bit
regs, line-error section               read, write, read 0 becomes read, read 0, 7 more errors,
                                       write, read 0, since a read now clears and the old write
                                       met a count already at zero (release 1.3)
end checks, ``LINE_ERRORS``            compared on bits 16 to 0 with a saturating expected value,
                                       where bits 15 to 0 were compared before (stricter,
                                       release 1.3)
regs, write clear (new in 2.0)         3 errors, a write of 0, then a read of 0, so a write
                                       clears whatever its data
reset_ring, held flag (new in 2.0)     exactly 65,536 errors, idle cycles around a ring reset,
                                       then 0x1FFFF and 0, so ``OVERFLOW`` sets at the boundary
                                       and holds until the next access
regs, odd counts (new in 2.0)          257, 45, 99 and 301 errors on heads 0 to 3, each read
                                       exactly, so a fault in one bit of one head's increment
                                       shows
lines, ``CREDIT`` (new in 2.0)         ``CREDIT`` read at its maximum on two heads whose
                                       ``QUEUE`` holds last lines 20 and 299, so a read decoded
                                       as another register shows
lines, kept credit (new in 2.0)        ``CREDIT_MAX`` lowered below the credit on two heads,
                                       whose ``CREDIT`` must hold through a tick
lines, disabled heads (new in 2.0)     a disabled head's stripes still queue, head 3's queue
                                       fills to exactly 6 stripes and holds the next line back
                                       until the head is enabled
sched, credit at cost (new in 2.0)     a head with credit exactly ``TILE_COST`` is eligible and
                                       one with 1 less is not
reset_both, reset lengths (new in 2.0) resets of 35, 34, 33 and 32 core cycles, so the release
                                       lands in every phase of the restarted dividers
every run, row slots (new in 2.0)      row k+40 is requested only after beat 28 of row k has
                                       left the feed port (five-beat credit, slot freed at the
                                       row's last step), and gaps holds the ISP's ready before
                                       beat 28 of every eighth row
line model (2.0)                       a configured but disabled head's lines are tracked, since
                                       its descriptors are still taken
every run, ring requester (2.0)        a request that comes back in its own slot must be its
                                       retry answer, with ``response`` and ``retry`` set and
                                       ``error`` low, and any other answer is taken by its tag.
                                       It expected ``retry`` alone, which the mended ring node no
                                       longer sends
regs, busy mailbox (2.0)               a read in the slot after a taken read must come back one
                                       cycle later as its retry answer, data aside, and a write
                                       to ``TILE_COST`` there must come back with its data and
                                       leave the register unchanged
lines, new ``H`` (new in 2.0)          head 1 takes frames of ``H`` 300, 234, 138 and 234,
                                       disabled for each ``GEOMETRY`` write. ``QUEUE`` keeps the
                                       last line and stripe count of the frame before, and
                                       ``LINE_ERRORS`` reads 0 after each frame, where the RTL
                                       before the mend counted 1
line model, kept ``H`` (2.0)           the expected line 0 and the stripes that it drops follow
                                       the ``H`` with which the head's last line was taken
gaps, held descriptors (new in 2.0)    14 frames of one tile (``H`` 9) on head 2 with
                                       ``desc_out_ready`` low until 13 tiles have been read.
                                       Exactly 13 tiles are issued, 8 of them in flight, and all
                                       14 descriptors come out in order once it rises, where the
                                       RTL before the mend sent 10 and overflowed the fetch done
                                       queue
sched, held returns (new in 2.0)       the ISP model takes every beat of the tiles that can be
                                       issued (5 to 8, and 6 in this build) before it returns
                                       any, and all 10 descriptors of head 1 come out in order
                                       once the returns resume
every run, ring clock (2.0)            the ring period is drawn from the seed between 9.5 and
                                       10.5 ns, never within 25 ps of a whole number of core
                                       periods after one to eight ring cycles, with a drawn start
                                       and up to 25 ps of jitter on every edge. It was exactly
                                       10 ns with one start, so ring edges met the core clock at
                                       one phase. The runs have their own seeds, and workload
                                       holds the mean period at 10.03 ns
regs, kept credit at saturation (2.0)  ``CREDIT`` is read before the saturation section and an
                                       all-ones credit is expected to be kept, since a tick can
                                       fall between the all-ones and pattern writes of
                                       ``CREDIT_CFG`` at some ring periods
reset_core, held response (new in 2.0) a ring kept full of foreign flits holds back the response
                                       of a finished read or write of ``DEADLINE`` while
                                       ``rst_n`` is low for 32 core cycles, from 0 to 9 core
                                       cycles after a ring edge. The first empty slot, 8 ring
                                       cycles after the release, must carry the retry answer
                                       (data aside for a read), and a read in the next slot must
                                       be taken and return 0, since the reset clears a write
                                       that had already completed. The write is then sent again
                                       and must read back
``QUEUE_STRIPES`` (2.0)                the bench's queue depth is the define ``STS_QUEUE_DEPTH``
                                       when it is set, and 6 otherwise
lines, full queue (2.0)                the frame behind the stalled feed has ten stripes more than
                                       the queue holds (``H`` 1792 at depth 6, 2240 at depth 10).
                                       Up to 8 of its single-tile stripes are issued while the
                                       feed is stalled, so the queue fills with lines still
                                       waiting at every accepted depth. ``QUEUE`` must also show
                                       a next stripe equal to the tiles in flight plus the depth
lines, disabled heads (2.0)            head 2 stops one entry short of full, at line
                                       ``112*(QUEUE_DEPTH-1)+40``, and head 3 fills its queue at
                                       line ``112*QUEUE_DEPTH+7``, the last needed row of stripe
                                       ``QUEUE_DEPTH-1``. The lines and ``QUEUE`` values follow
                                       from the depth (600, 679 and 680 at depth 6, as before)
gaps, held descriptors (2.0)           head 2 takes nine frames more than the queue holds (15 at
                                       depth 6, where it took 14, and 19 at depth 10), and
                                       ``desc_in_ready`` must fall while the done entries are
                                       held, because no tile ends while the lines arrive and at
                                       most 8 stripes leave the queue. With 14 frames at depth 10
                                       the queue never filled
====================================== ==========================================================
