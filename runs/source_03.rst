Run source_03: the bench that answers three further draws of mutants
====================================================================

Three more draws of the mutants check (``--seed 2``, ``3`` and ``4``) on the
bench of run source_01 left twelve survivors. Run source_02 answered the two
in the register unit. Of the other ten, six change the ports in a scenario
that the bench did not make, and the bench now makes it:

============================================ =========== ==================================================
mutant                                       caught by   message
============================================ =========== ==================================================
clock unit ``primed`` stuck at 1 (seed 2)    reset_both  isp ports active before reset release
scheduler ``queue_full`` of head 3 (seed 2)  lines       desc_in_ready low for 3 qtr_clk cycles with a
                                                         descriptor waiting
scheduler ``row_needed`` bit (seed 2)        lines       register 003f reads 02580404, expected 02580505
feed ``row_free`` at step 32 (seed 4)        gaps        row 40 requested before beat 28 of the row 40
                                                         rows earlier left the feed port
head 2's credit bit in eligibility (seed 4)  sched       tile order 0000021000, expected 0000010002
head 1's kept credit bit (seed 4)            lines       register 002d reads 00000a1b, expected 00000a5a
============================================ =========== ==================================================

The clock unit's mutant ends the domain resets one ``qtr_clk`` period early,
and only for a reset whose length is one more than a multiple of four core
cycles, which no run applied, so ``reset_both`` now applies 35, 34, 33 and 32
cycles. The feed's mutant frees a row slot one step early, which shows only
when the ISP holds ready just before beat 28 of a row.

Three survivors are held to change no port, by reading the design and its
mutated netlist, not by proof. The stitch unit's tile queue writes one entry
during reset, which the first push overwrites before ``valid`` can rise.
``row_started`` inverted every core cycle is read only in write-slot cycles,
where its value matches the design's, since ``core_rst`` always falls in a
write slot. ``pair_last`` reset to 1 is cleared by the first tile load, which
comes before any issue can read it. The last survivor, a second SRAM clock
gate's test enable held high, changes power only, as the listed survivor 9
does.

.. code-block:: text

   signoff run signoff/sts.toml --only lock,design,bench,coverage,mutants,faults -j 8
   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 12 s
   PASS  bench        16 of 16 items passed, 58 s
   PASS  coverage     3 of 3 items passed, 59 s
   PASS  mutants      2 of 2 items passed, 171 s
   PASS  faults       4 of 4 items passed, 64 s
   SIGNOFF PARTIAL sts (not signed off): 6 passed

Coverage stays at 99.07% of lines and 99.19% of branches, the default draw at
29 of 30 and 20 of 20 with survivor 9, and the four faults are caught by the
same runs as before. The 12 runs took 14.5 s of simulation wall time.
Run again on this bench, the three draws passed with 48, 49 and 49 caught of
50, the rest proved equivalent, set aside or among the four survivors above
(seed 2: the tile queue's entry and ``row_started``; seed 3: ``pair_last``;
seed 4: the SRAM gate's test enable). ``make random-start`` on this bench
passed 288 runs from 24 seeds.

The RTL and the flow are those of run source_01, so its placement, revision
and reset figures stand.
