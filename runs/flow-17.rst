flow-17 and signoff-11 to signoff-14: clean make signoff with the long-branch aim and the scan-out buffer, and the release runs
===============================================================================================================================

``make signoff SIGNOFF_RECORD=--record`` ran from a fresh clone of commit 0ccfa27 with an
empty build folder and eight threads, from 14:42 on 2026-12-23. It builds the base, its
sign-off (signoff-11), our own checks, the kit, the Vt-swap ECO (eco-07), the ECO's
sign-off (signoff-12) and the views. A first clean run of commit e278ff6 was stopped in global
route after a trial global route on flow-16's clock tree showed that the 25% slew margin alone
left the scan chain 3 net unbuffered.

Changes against flow-16
-----------------------

- The SRAM clock trim at global route aims 23.5 ps ahead instead of 22 ps, and 33.5 ps for a
  branch over 110 um (only ``u_record_queue.u_fifo_lo``, 132 um). Where a pin is left more
  than 1.5 ps from its aim, its first buffer and then its last buffer are sized again.
- The buffer of a scan_out port more than 40 um from the flop that feeds it moves beside that
  flop (chains 3 and 6), so a BUFx2 drives the long wire rather than an SDFHx1.
- Slew repair at global route keeps a 25% margin instead of 15%.

Synthesis, floorplan, placement and clock tree were as in flow-16. Global route gave +40.7 ps
of setup and +9.8 ps of hold at FF on its estimates, and the detailed route ended with no
violation.

Base sign-off (signoff-11)
--------------------------

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 131 s
   PASS  slack        36 of 36 items passed, 131 s
   PASS  ir           2 of 2 items passed, 760 s
   PASS  drc          3 of 3 items passed, 813 s
   SIGNOFF PASS rendezvous_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - flow-16 / signoff-09
     - flow-17 / signoff-11
   * - setup slack at SS, extracted (ps)
     - +22.8
     - +22.0
   * - hold slack at FF (ps)
     - +1.4
     - +3.3
   * - port skew of ``clk`` at SS (ps, limit 60.2)
     - 40.4
     - 42.1
   * - worst slew at SS (ps, limit 320)
     - 306.7
     - 292.5
   * - slew of ``scan_out3_buffer/A`` at SS (ps)
     - 305.4
     - short net beside the flop
   * - SRAM clock pins inside 20 to 30 ps ahead at FF
     - 16 of 19
     - 18 of 19 (37 of 38 pins)
   * - hold buffers, clock tree and global route
     - 3,074 and 313
     - 3,074 and 400
   * - cells, utilization
     - 62,768, 56.2%
     - 62,868, 56.3%
   * - wire length, vias
     - 668,692 um, 792,143
     - 669,163 um, 793,837
   * - IR drop, power at TT
     - 1.26%, 126.6 mW
     - 1.26%, 126.6 mW

The worst setup path is again the merge window's one-cycle loop. Our own checks pass on the
base except ``port-clocks``.

SRAM clock pins
---------------

``make port-clocks`` on the routed base, ps ahead of the mean ``clk`` arrival at FF (mean of
the two pins of a two-port macro), against the trim's figure at global route:

.. list-table::
   :header-rows: 1

   * - SRAM
     - global route (trim)
     - routed
     - ECO
   * - ``u_command_queue_0.u_fifo``
     - 22.5
     - 24.6
     - 24.6
   * - ``u_command_queue_1.u_fifo``
     - 25.6
     - 21.4
     - 22.1
   * - ``u_command_queue_2.u_fifo``
     - 24.1
     - 23.5
     - 23.4
   * - ``u_command_queue_3.u_fifo``
     - 23.0
     - 24.4
     - 25.4
   * - ``u_context_store.u_ram``
     - 23.0
     - 27.1
     - 26.9
   * - ``u_progress_counter_0.u_bank0``
     - 24.8
     - 29.1
     - 29.4
   * - ``u_progress_counter_0.u_bank1``
     - 22.6
     - 20.9
     - 21.5
   * - ``u_progress_counter_1.u_bank0``
     - 25.2
     - 24.6
     - 25.4
   * - ``u_progress_counter_1.u_bank1``
     - 23.7
     - 21.8
     - 21.6
   * - ``u_progress_counter_2.u_bank0``
     - 23.1
     - 24.6
     - 25.4
   * - ``u_progress_counter_2.u_bank1``
     - 24.2
     - 26.8
     - 28.1
   * - ``u_progress_counter_3.u_bank0``
     - 24.6
     - 27.1
     - 27.4
   * - ``u_progress_counter_3.u_bank1``
     - 22.2
     - 21.9
     - 22.7
   * - ``u_record_queue.u_fifo_hi``
     - 22.9
     - **30.1** (rclk 30.3)
     - **30.7** (rclk 31.0)
   * - ``u_record_queue.u_fifo_lo``
     - 30.5
     - 22.6
     - 21.2
   * - ``u_stripe_table.u_ram0``
     - 22.4
     - 20.5
     - 20.8
   * - ``u_stripe_table.u_ram1``
     - 23.0
     - 22.9
     - 24.0
   * - ``u_stripe_table.u_ram2``
     - 23.9
     - 25.9
     - 26.8
   * - ``u_stripe_table.u_ram3``
     - 23.7
     - 25.9
     - 26.9

The trim left every SRAM within 2.1 ps of its aim, except ``u_fifo_lo``, which reached 30.5 ps
of its 33.5 ps with both of its buffers at BUFx12f. That SRAM routed 7.9 ps later than its trim
figure (flow-16: 9.1 ps) and now lands at 22.6 ps. The other 18 came 1.0 ps further ahead on
average, with a spread from -4.2 to +7.2 ps. The largest was ``u_fifo_hi`` at +7.2 ps
(flow-16: +5.6 ps), which puts its read clock 0.3 ps beyond the window. The routed error of a
branch is therefore not random from run to run for these two SRAMs. Timed at FF on a fresh global
route of this run's database and on the routed database, the wire stage of ``u_fifo_hi``'s
branch was 4.4 ps faster routed (11.7 fF against 16.0 fF on the estimate) and the net from its
last buffer to the two clock pins 3.8 ps faster. It is the third attempt
at the window (flow-14: 10 of 19, flow-16: 16 of 19), so the miss stays in signoff/pending
with its figure. A correction per SRAM taken from the last routed run would be the next step.

``make port-clocks`` and the sign-off agree on the mean ``clk`` arrival at SS (333.0 ps) and
on the port skew (42.1 ps).

Kit-update ECO (eco-07) and its sign-off (signoff-12)
-----------------------------------------------------

Timed with the updated layer RC and extraction rules before any change, the base misses setup
at SS only:

.. code-block:: text

   mode func, corner ss
   setup WNS -19.06 ps, TNS -70.8 ps
   setup: 11 failing endpoints
     register to register, u_completion_merge            11 endpoints, TNS     -70.8 ps, worst  -19.06 ps
   slew, capacitance and fanout violations: 0

Hold is met with +3.9 ps at FF, and no slew, capacitance or fanout limit is missed in either mode,
so the scan chain 3 slew miss of eco-06 is gone. 182 Vt swaps (0.27% of 67,598 instances by our
count, 0.29% by the sign-off's) took setup to +16.7 ps at SS. No cell was added, removed or
moved, none is banned, and SLVT is 16.7%. Worst slew at SS is 314.4 ps. ``make eco-timing``
passes in both modes at SS and FF.

signoff-12 passed every check but one: ``electrical`` failed because the pending row for the
ECO's slew miss of eco-06 no longer matched a failure ("nothing fails under the pending row
... remove the row"). The row was removed afterwards. The ECO's ``port-clocks`` has the same
single SRAM outside as the base.

Release runs (signoff-13 and signoff-14)
----------------------------------------

After the row was removed (commit 436a84e), ``signoff run ... --release`` ran on both
databases of this build, the base as signoff-13 and the ECO as signoff-14, each with seven
threads, from 17:02 to 17:18. Neither database was rebuilt. The ``record`` check compared each
run's figures with the ones that flow-17 wrote to runs/signoff.csv.

.. code-block:: text

   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS rendezvous_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  frozen       7 of 7 items passed, 230 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS rendezvous_engine-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

The release bars do not include our own checks, so ``port-clocks`` stays open in
signoff/pending for both databases.
