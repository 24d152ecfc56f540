Run hold_03: hold cells of release 2.0's tree stage, and the core tree at the fast corner
=========================================================================================

The tree stage of run release_07 placed 1,204 hold cells where release 1.2's
(run release_05) had placed 847, and the global routing stage brought them to
1,666 against 1,066, over the project's own bar of 1,500 in the final
database. Counted by the first register or SRAM pin that each cell reaches, on
release_07's global-route database:

============================================ ======
endpoints reached by the hold cells          cells
============================================ ======
``u_stitch.skid_data`` (write crossing)      342
``u_stitch.beat_data`` (ISP return port)     253
``beat_data`` (AXI read data port)           230
SRAM write data, overlap stores              384
SRAM write data, staging SRAMs               147
``wr_axi_wdata``, ``wr_axi_awaddr`` ports    121
other                                        189
============================================ ======

The write crossing launches on ``core_clk`` and captures on ``half_clk``. The
tree stage brings the divided trees up to the core tree on the mean of both
corners, and the trees scale differently between them:

.. code-block:: text

   half_clk: 0 delay buffers, slow 305.3 fast 229.5 ps against slow 307.6 fast 214.7 ps for core_clk

so ``half_clk`` runs 14.8 ps behind ``core_clk`` at FF, which the 512 skid
registers pay for in hold. As in run gates_02 (``half_clk`` 13.3 ps behind at
FF, 264 cells on the crossing) the count on the crossing follows that gap.

A trial of the tree stage in a separate build folder, from release_07's placed
database, first brought the core tree up to ``half_clk`` at FF alone, then the
divided trees to it at FF:

.. code-block:: text

   core_clk: 1 delay buffers, slow 346.3 fast 234.7 ps against slow 305.3 fast 229.5 ps for half_clk

One BUFx4 at the core tree's root added 38.7 ps at SS and 20.0 ps at FF, so
the mean ``core_clk`` arrival came to 346.3 ps at SS on the estimates, and its
latest arrival would pass the 350 ps insertion limit, as in run gates_03. The trial was stopped there and the
tree stage is unchanged. A finer step than one buffer at the root, or a
later-clocked launch of the crossing, is not tried.

Not run here: the trial's hold repair, routing and sign-off.
