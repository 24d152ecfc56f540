Run source_02: the source of release 2.0 with the register unit's better tests
==============================================================================

Run source_01's extra mutant draws left two survivors in the register unit,
a ``CREDIT`` read decoded as another register and one bit of head 3's count
increment, which the bench missed because it read no odd count on head 3 and
no ``CREDIT`` while the head's last line was 256 or more. The bench now reads
an odd count on every head (257, 45, 99 and 301 errors) and ``CREDIT`` at
its maximum on two heads whose ``QUEUE`` holds last lines 20 and 299. Rerun
on the seed-3 draw, both mutants are caught:

.. code-block:: text

   19 caught by test=lines: register 002d reads 01000a5a, expected 00000a5a
   22 caught by test=regs: register 004e reads 0000022d, expected 0000012d

The same checks as run source_01 then ran on the changed bench:

.. code-block:: text

   signoff run signoff/sts.toml --only lock,design,bench,coverage,mutants,faults -j 8
   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 8 s
   PASS  coverage     3 of 3 items passed, 44 s
   PASS  bench        16 of 16 items passed, 44 s
   PASS  mutants      2 of 2 items passed, 150 s
   PASS  faults       4 of 4 items passed, 58 s
   SIGNOFF PARTIAL sts (not signed off): 6 passed

Coverage stays at 99.07% of lines and 99.19% of branches, the default draw
of mutants at 29 of 30 and 20 of 20 with the SRAM clock gate's survivor, and
the four faults are caught by the same runs. The 12 runs took 13.7 s of
simulation wall time. ``make random-start`` on this bench passed 288 runs from 24 seeds.

The RTL and the flow are those of run source_01, so its placement and
revision figures stand.
