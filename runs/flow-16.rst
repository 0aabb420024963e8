flow-16 and signoff-09: clean make signoff with the routed SRAM clock trim
==========================================================================

``make signoff SIGNOFF_RECORD=--record`` ran from a fresh clone of commit 8066691 with an
empty build folder and eight threads, starting at 09:07 on 2026-12-23. It is the first routed
base with the trim of the SRAM clock buffers at global route (commit 3195688) and the tap
search out to 160 um (commit 8c50c63), and the first run of the ECO that resizes, buffers
and routes again (eco-05). An earlier clean run of commit 1b72b11 (flow-15) was stopped in
global route to leave memory to eco-04.

The ECO step failed in its route (eco-05) and wrote no database, so the ECO's sign-off had
nothing to judge. The run was stopped there at 12:44, before ``make views``, and the ECO
steps were run again in the same clone at commit 7123963, which takes the ECO back to Vt
swaps (eco-06, signoff-10). The base's views were therefore not built from this run.

Base sign-off
-------------

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 124 s
   PASS  slack        36 of 36 items passed, 125 s
   PASS  clocks       16 of 16 items passed, 425 s
   PASS  ir           2 of 2 items passed, 610 s
   PASS  drc          3 of 3 items passed, 651 s
   SIGNOFF PASS rendezvous_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - flow-14 / signoff-07
     - flow-16 / signoff-09
   * - setup slack at SS, extracted (ps)
     - +33.4
     - +22.8
   * - hold slack at FF (ps)
     - +5.5
     - +1.4
   * - port skew of ``clk`` at SS (ps, limit 60.2)
     - 38.1
     - 40.4
   * - worst slew at SS (ps, limit 320)
     - 309.0
     - 306.7
   * - SRAM clock pins inside 20 to 30 ps ahead at FF
     - 10 of 19
     - 16 of 19
   * - hold buffers, clock tree and global route
     - 3,033 and 224
     - 3,074 and 313
   * - cells, SLVT share, utilization
     - 62,639, 16.6%, 56.2%
     - 62,768, 16.4%, 56.2%
   * - wire length, vias
     - 668,893 um, 791,591
     - 668,692 um, 792,143
   * - IR drop, power at TT
     - 1.26%, 126.6 mW
     - 1.26%, 126.6 mW

The detailed route ended with no violation after 6 iterations of its last phase. Setup at SS
is 10.6 ps below flow-14, on the same paths into the merge window
(``u_completion_port_3.skid_valid`` to ``u_completion_merge.merged_new[3]``, then the other
ports' ``skid_valid`` and ``progress_select[9]``). Global route had +40.9 ps on estimates, as
in flow-13. The 40 ps that the plan keeps for the kit update is therefore not held after
extraction in this run.

The worst hold at FF is a scan input (``scan_in[1]``, +1.4 ps), then the inputs of the two SRAMs
whose clock pins came latest (``u_command_queue_1`` +2.2 ps, ``u_progress_counter_1.u_bank0``
+2.4 ps).

SRAM clock pins
---------------

``make port-clocks`` on the routed base, ps ahead of the mean ``clk`` arrival at FF (mean of
the two pins of a two-port macro), against the trim's figure on global-route parasitics:

.. list-table::
   :header-rows: 1

   * - SRAM
     - global route (trim)
     - routed
   * - ``u_command_queue_0.u_fifo``
     - 21.5
     - 24.3
   * - ``u_command_queue_1.u_fifo``
     - 23.1
     - **19.9** (rclk 19.5)
   * - ``u_command_queue_2.u_fifo``
     - 21.3
     - 21.6
   * - ``u_command_queue_3.u_fifo``
     - 23.2
     - 25.4
   * - ``u_context_store.u_ram``
     - 21.5
     - 26.5
   * - ``u_progress_counter_0.u_bank0``
     - 21.7
     - 26.6
   * - ``u_progress_counter_0.u_bank1``
     - 23.3
     - 22.6
   * - ``u_progress_counter_1.u_bank0``
     - 23.2
     - 21.1
   * - ``u_progress_counter_1.u_bank1``
     - 20.1
     - **18.4**
   * - ``u_progress_counter_2.u_bank0``
     - 23.3
     - 25.4
   * - ``u_progress_counter_2.u_bank1``
     - 21.1
     - 23.6
   * - ``u_progress_counter_3.u_bank0``
     - 21.4
     - 24.4
   * - ``u_progress_counter_3.u_bank1``
     - 22.4
     - 22.6
   * - ``u_record_queue.u_fifo_hi``
     - 22.0
     - 27.6
   * - ``u_record_queue.u_fifo_lo``
     - 21.5
     - **12.4**
   * - ``u_stripe_table.u_ram0``
     - 22.1
     - 21.6
   * - ``u_stripe_table.u_ram1``
     - 24.3
     - 25.2
   * - ``u_stripe_table.u_ram2``
     - 24.7
     - 27.6
   * - ``u_stripe_table.u_ram3``
     - 23.7
     - 25.6

Sixteen of 19 are inside (flow-14: 10). For the other 18 the routed offset is 1.5 ps further
ahead than at global route on average, with a spread of 2.4 ps, so an aim of 22 ps leaves the
pins that the trim put 1 to 2 ps late just under 20 ps. ``u_fifo_lo`` now hangs on the trunk
net ``clkbuf_1_0_0_clk_regs`` through 132 um of branch wire. Routed, that branch is 9.1 ps
slower than on global-route parasitics, as in flow-14 (12.4 ps slower over 106 um). The
trim cannot see this, because it measures global-route parasitics.

Next for the window: aim the trim at the middle of the window, and take the long branch's
extra delay into its aim, or route the long branch with wider spacing so that its delay no
longer depends on its neighbours.
