flow-14 and signoff-07: clean make signoff of the base, SIGNOFF PASS
===================================================================

``make signoff SIGNOFF_RECORD=--record`` ran from a fresh clone of commit e059260 with an
empty build folder and eight threads, from 03:42 to 06:04 on 2026-12-23 (142 minutes). The
base (flow-14) was built in one piece, and its sign-off (signoff-07) gave SIGNOFF PASS. The
kit-update ECO and its sign-off followed in the same run (eco-03, signoff-08). A first start
of the same run was stopped during the clock tree by a command that was meant for another
run, and the build folder was emptied before the restart.

The run ended with make's error, for three reasons: ``port-clocks`` on both databases (below
and in eco-03), the ECO's timing check and sign-off (eco-03), and ``make views``, which
stopped at the shift-mode SDC of the base because ``flow/views.tcl`` ended that session with
a top-level ``return``. Commit f8845ea ends it with ``exit``, and ``make views`` was run again
in the same clone with that commit picked onto e059260, which rebuilt only the views.

Sign-off
--------

.. code-block:: text

   PASS  slack        36 of 36 items passed, 222 s
   PASS  clocks       16 of 16 items passed, 672 s
   PASS  drc          3 of 3 items passed, 801 s
   PASS  ir           2 of 2 items passed, 822 s
   PASS  mutants      2 of 2 items passed, 845 s
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF PASS rendezvous_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - flow-11 / signoff-05
     - flow-12 / signoff-06
     - flow-14 / signoff-07
   * - setup slack at SS, extracted (ps)
     - +22.1
     - +27.7
     - +33.4
   * - hold slack at FF (ps)
     - +2.8
     - -4.3
     - +5.5
   * - port skew of ``clk`` at SS (ps, limit 60.2)
     - 38.6
     - 58.4
     - 38.1
   * - mean ``clk`` arrival at the port registers, SS / FF (ps)
     - 334.5 / not recorded
     - 345.3 / 211.8
     - 329.5 / 201.1
   * - SRAM clock pins inside 20 to 30 ps ahead at FF
     - 6 of 19
     - 3 of 19
     - 10 of 19
   * - hold buffers, clock tree and global route
     - not recorded
     - 3,463 and 408
     - 3,033 and 224
   * - cells placed (fill aside), wire (um), vias
     - 62,913, 669,245, 793,556
     - 63,223, 669,572, 794,291
     - 62,639, 668,893, 791,591
   * - IR drop VDD, power at TT
     - 1.26%, 126.4 mW
     - 1.26%, 126.4 mW
     - 1.26%, 126.6 mW

Global route ended at setup +40.1 ps at SS and hold +9.8 ps at FF on its estimates. The
base's own Vt-swap stage on the routed database swapped 98 cells and took setup from +14.2
to +33.4 ps at SS, which is close to the 40 ps that the plan keeps for the kit update.

Own checks
----------

Banned cells and SLVT share (16.6%), scan shift through all eight chains (seven of 1,205 or
1,206 flops, one of 82), the floorplan check and the four-state reset check passed. The cell,
scan shift, four-state, clock arrival and kit script checks each saw their failing case fail in
the same run; the floorplan check's case runs in CI. ``make port-clocks`` failed on the SRAM window:

.. code-block:: text

   clk: 8439 registers, mean arrival 201.1 ps
     1383 port registers from -30.9 to +19.0 ps of the mean, port skew 30.9 ps (limit 60.2)
   Error: port_clocks.tcl, 154 14 clock arrivals out of bounds at ff, first: u_command_queue_0.u_fifo.u_macro/wclk at -30.2 ps of the mean

SRAM clock pins ahead of the mean ``clk`` arrival at FF, in ps (window 20 to 30):

.. list-table::
   :header-rows: 1

   * - SRAM
     - flow-11
     - flow-14
   * - command FIFO, rail 0 / 1 / 2 / 3
     - 11.8 / 16.7 / 28.0 / 32.4
     - 30.2 / 29.8 / 25.8 / 28.7
   * - context store
     - 27.3
     - 35.4
   * - progress banks 0 and 1, rail 0
     - 11.9 and 92.3
     - 33.2 and 29.7
   * - progress banks 0 and 1, rail 1
     - 14.0 and 11.7
     - 34.1 and 26.0
   * - progress banks 0 and 1, rail 2
     - 29.6 and 31.3
     - 28.7 and 30.9
   * - progress banks 0 and 1, rail 3
     - 28.1 and 27.9
     - 30.2 and 27.6
   * - record FIFOs, high and low
     - 2.6 and -2.0
     - 25.4 and 6.0
   * - stripe table 0 / 1 / 2 / 3
     - 23.0 / 40.0 / 41.3 / 42.6
     - 22.1 / 28.2 / 32.3 / 30.5

Eight of the nine misses are 0.2 to 5.4 ps too early, as flow-13 found them at global route,
and the record FIFO ``u_fifo_lo`` is 6.0 ps ahead. The 92 ps bank is gone, and the spread
went from 94 ps to 29 ps. Commit 3195688 adds the trim at global route that put 18 of 19
inside on flow-13's global route; it is not yet routed. ``u_fifo_lo`` needs another tap at the
clock tree.

Hold passes at every corner, so the SRAM inputs that the early pins expose are repaired by
the hold buffers counted above.
