flow-26: clock nets between buffers on M6 and M7, to the routed trim
=====================================================================

``make signoff THREADS=8 SIGNOFF_RECORD=--record`` of commit da6c4d3 from a fresh clone with an
empty build folder, started at 04:27 on 2026-12-25. The change against flow-25 is the clock
routing range. Clock nets that reach no register clock pin (the tree's trunk and the SRAM
branches, 367 nets) route on M6 and M7 instead of M4 to M7, set once in ``flow/common.tcl`` for
every stage and the kit-update ECO. The run was stopped by hand in the routed trim's first
route, once its first measurement had shown an SRAM that no size can bring into the window.

Cause
-----

In flow-25 the 135.9 um branch of ``u_record_queue.u_fifo_lo`` routed on M4 and M5, as its
global-route guides had put it (``u_fifo_lo.u_macro_clock``: 77.0 um of M4 and 58.7 um of M5
guides), and extracted 15.6 ps later than the global-route figure. M6 and M7 have about 60% of
the resistance per micron of M4 and M5 (11.9 and 12.5 against 20.3 and 19.3 ohm/um in
the kit's layer figures).

Global route
------------

A probe first ran the clock-tree and global-route stages of this commit on flow-25's placement
at 4 threads, in a build folder of its own. Its global-route database is the same as this run's
(same figures). The branch's guides now lie on M6 and M7 (77.0 and 58.7 um). The non-leaf clock
nets' guides moved from 5.63 and 4.92 mm on M4 and M5 to 5.96 and 4.75 mm on M6 and M7.

.. code-block:: text

                                          flow-25     flow-26
   mean clk arrival at FF (grt estimate)  202.0 ps    182.2 ps
   setup at SS                            +40.8 ps    +41.2 ps
   hold at SS / FF                        +14.1/+10.0 +17.6/+10.0
   overflow                               0           0
   u_fifo_lo buffers after the grt trim   BUFx12f, BUFx16f   BUFx6f, BUFx8

``u_progress_counter_1.u_bank0`` was left 5.3 ps behind its aim at global route, with both of
its buffers at their largest sizes.

Route and routed trim
---------------------

The detailed route ended clean after 53 minutes (684,427 um, peak 26.8 GB). The trim's first
measurement on the extracted route (mean ``clk`` arrival 192.6 ps at FF), in ps ahead of the
mean, against the global-route figure:

.. code-block:: text

   SRAM                            grt     routed       routed - grt
   u_record_queue.u_fifo_lo        24.7    23.4/24.1    -1.3
   u_progress_counter_1.u_bank0    19.7    18.1/17.2    -1.6   no Vt mix or size inside
   u_command_queue_1.u_fifo        25.0    21.5/20.7    -3.5   last buffer BUFx16f to BUFx12f
   u_context_store.u_ram           24.9    29.5         +4.6   Vt mix, 24.8
   u_command_queue_2.u_fifo        26.3    30.0/29.2    +3.7   Vt mix, 24.6/23.8
   other 14 SRAMs                          23.4 to 28.7 -1.0 to +3.4

Every SRAM came within -3.5 to +4.6 ps of its global-route figure (flow-25: -15.6 to +10.6 ps),
and the record FIFO lies inside the window. ``u_progress_counter_1.u_bank0`` does not: its branch
hangs on the leaf net ``clkbuf_leaf_11_clk``, which the clock-tree stage chose on M5 estimates
(21.8 ps ahead there), and with the trunk on M6 and M7 the mean moved earlier than that tap.
The run was stopped at 06:16 during the trim's first route.

Estimate at the clock-tree stage
--------------------------------

On this run's global-route database (after its SRAM trim), each SRAM's offset on placement
estimates with clock wires on M5 and on M6, against the global-route estimate:

.. code-block:: text

   estimate        mean       SRAM offset minus the global-route offset
   M5 placement    194.0 ps   -9.5 to +4.3 ps
   M6 placement    180.5 ps   -3.6 to 0.0 ps
   global route    182.2 ps

The clock-tree stage therefore estimates the SRAM taps and its repair with clock wires on M6,
while the tree itself is still built on M5 (commit f918f31, run flow-27).

Not run: the rest of the trim, the routed-database stage, final, GDS, sign-off, own checks on
the layout, the kit update and its ECO, the views.
