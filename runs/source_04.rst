Run source_04: the mended source at QUEUE_DEPTH 6 and 10
========================================================

Three faults of release 2.0's source were mended in the RTL (commit 56fbc67),
each with a test that failed on the RTL before the mend and passes after it:

============================== ============ ==================================================
fault                          caught by    message on the RTL of 89b5630
============================== ============ ==================================================
fetch done queue of four       gaps, sched  ``sts_fetch.sv:280: Assertion failed``; past it,
entries, so pairing held back                "10 of 14 tile-done descriptors came out after
by ``desc_out_ready`` or the                 desc_out_ready rose" and "8 of 10 tile-done
ISP returns lost a done entry                descriptors came out after the isp returns resumed"
retry answer without           regs, and    "request b010000000000000 behind a busy mailbox came
``response``                   every run    back as valid 1 b410000000000000, expected retry
                                            answer b610000000000000"
line 0 after a legal           lines        "LINE_ERRORS of head 1 reads 00000001 after a frame
``GEOMETRY`` change judged                  of H 234 following one of H 300"
against the new ``H``
============================== ============ ==================================================

The fetch unit's done queue now has eight entries, one for each tile in flight.
The stitch unit's framing and done queues were read against the same eight
tiles: a tile's framing entry is pushed only after its count entry, whose
four-entry queue holds setup back, and the done queue pushes only with room,
holding ``wr_axi_bready`` low, so neither overflows.

The bench changed in four further ways, each listed in the review table: the
ring clock's period (9.5 to 10.5 ns), start and edge jitter are drawn from
each run's seed, and each run has its own seed; a core reset while a full ring
holds a finished access's response (``reset_core``); the stripe-queue checks
follow ``QUEUE_DEPTH``, as the define ``STS_QUEUE_DEPTH``; and each random
start draws its own ring clock and traffic. The drawn ring periods showed one
bench race in ``regs`` (a credit tick between two writes of ``CREDIT_CFG``),
which the test now allows for, and no RTL fault.

.. code-block:: text

   signoff run signoff/sts.toml --only lock,design,bench,coverage,mutants,faults -j 5
   PASS  bench        16 of 16 items passed, 103 s
   PASS  coverage     3 of 3 items passed, 114 s
   PASS  mutants      2 of 2 items passed, 257 s
         note: survivor 9 (all): rtl/sts_clock_gate.sv:8: ... stuck at 1 at pin SE of u_feed.u_overlap2.u_clock_gate.u_icg
   PASS  faults       4 of 4 items passed, 123 s
   SIGNOFF PARTIAL sts (not signed off): 6 passed

   signoff run signoff/sts_q10.toml --only design,bench,coverage,mutants -j 5
   PASS  bench        16 of 16 items passed, 94 s
   PASS  mutants      2 of 2 items passed, 302 s
   SIGNOFF PARTIAL sts-q10 (not signed off): 4 passed

=============================== ================== ================== ==================
check                           bar                QUEUE_DEPTH 6      QUEUE_DEPTH 10
=============================== ================== ================== ==================
bench runs on RTL               all pass           12 of 12           12 of 12
coverage, lines                 90%                99.59%             99.59%
coverage, branches              90%                99.60%             99.60%
mutants caught                  85%, 70% control   29 of 30, 20 of 20 29 of 30, 20 of 20
faults planted                  caught             4 of 4             not run
random starts                   all pass           288 of 288         288 of 288
=============================== ================== ================== ==================

The bench check's time includes the Verilator build, on a machine that was
also routing. The survivor at both depths is the listed SRAM gate's test
enable. The planted faults were run at depth 6 only. The lines and branches
left out are ``sts_linebank.sv`` 92 and 93 and ``sts_stitch.sv`` 297 and 298.

The three further draws of the mutants check (``--seed 2``, ``3`` and ``4``)
on this bench caught 48, 49 and 49 of 50 and left the four survivors of run
source_03: the stitch unit's tile-queue entry written in reset and
``row_started`` (seed 2), ``pair_last`` (seed 3) and a second SRAM gate's test
enable (seed 4).
