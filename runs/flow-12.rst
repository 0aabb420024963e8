flow-12 and signoff-06: first clean make signoff, SRAM taps by arrival
======================================================================

``make signoff SIGNOFF_RECORD=--record`` ran in one piece from a fresh clone of commit
55aaed5 with an empty build folder, eight threads, from 21:57 to about 00:30. It built the
base (flow-12), signed it off (signoff-06), ran our own checks, and went on to the kit-update
ECO (eco-02). It did not give SIGNOFF PASS.

Clock arrival script
--------------------

Before this run, ``scripts/port_clocks.tcl`` extracted the routed database but never read the
result back, so the timer saw no wire at all. On the flow-11 database it put the mean ``clk``
arrival at 201.6 ps at SS where sign-off read 334.5 ps. With the SPEF written and read back it
gives 334.5 ps and a port skew of 38.6 ps, both equal to signoff-05's figures, so the script
now measures what sign-off measures (port skew being the largest distance of a port
register's arrival from the mean). It fails on port skew over 5% of the period and on an SRAM
clock pin outside 20 to 30 ps ahead of the mean at FF, and an SRAM clocked from the root of
the tree must fail it (``make port-clocks-selftest``).

The corrected script gave these SRAM offsets on flow-11 at FF (ahead of the mean, in ps):
command FIFOs 11.8, 16.7, 28.0, 32.4; context 27.3; progress banks of rail 0 to 3 11.9 and
92.3, 14.0 and 11.7, 29.6 and 31.3, 28.1 and 27.9; record FIFOs 2.6 and -2.0; stripe table
23.0, 40.0, 41.3, 42.6. Only 6 of 19 were inside the window. The 92.3 ps bank hung on
``clkbuf_1_1__f_clk``, a first-level trunk net: the old rule took the buffer two levels above
the nearest leaf, and that leaf sat on a branch two levels shallower than the rest.

SRAM taps
---------

``flow/cts.tcl`` now picks each SRAM buffer's input by estimated arrival among the ungated tree
nets near the pins, corrects it with the measured delay, and sizes the buffer (BUFx4 to
BUFx16f) under fresh estimates. At the clock-tree stage the estimate put the pins from 1.3 ps
behind to 23.2 ps ahead of the mean (aim 21 ps). Routed, at FF:

.. code-block:: text

   clk: 8439 registers, mean arrival 211.8 ps
     -44.2 ps  u_command_queue_0.u_fifo.u_macro/wclk  outside -30.0 to -20.0
     -46.3 ps  u_context_store.u_ram.u_macro/clk  outside -30.0 to -20.0
     -23.4 ps  u_progress_counter_3.u_bank1.u_macro/wclk
     ...
   16 of 19 SRAM clock pins outside the window, from 23.4 to 46.3 ps ahead

The SRAM pins arrived where the estimate put them (``u_command_queue_0`` at 166.6 ps estimated,
167.6 ps routed), but the mean of the registers moved from 189.2 ps estimated to 211.8 ps
routed. The aim therefore has to allow for the 22.6 ps by which the placement estimate
understates the register tree. That is the next change, and flow-13 still carries this tree.

Longer SRAM branches on trunk nets also moved the mean later at SS (334.5 to 345.3 ps) while
the gated descriptor registers kept their arrival, so the port skew rose from 38.6 to 58.4 ps,
against the 60.2 ps limit.

Results
-------

.. code-block:: text

   [INFO RSZ-0032] Inserted 3463 hold buffers.          (clock tree)
   [INFO RSZ-0032] Inserted 408 hold buffers.           (global route)
   [INFO DRT-0199]   Number of violations = 24921. ... 174. 13. 2. 1. 1. 0.
   VT swap pass 1: 70 cells, worst setup 18.24 ps, worst hold 3.76 ps
   VT swap pass 2: 5 cells, worst setup 27.72 ps, worst hold 3.76 ps
   FAIL  slack  34 of 36 items passed
     fail hold/func/FF: -0.004305 ns (at least 0), scan_in[1] to u_reassignment.row_last_bytes[8]$_DFFE_PP_/SI; 2 of 18720 endpoints miss
   SIGNOFF FAIL rendezvous_engine (not signed off): 27 passed; failed: slack

The hold miss is a scan input whose capturing flop is clocked 30 ps after the mean. The SDC's
port budgets take as reference the register nearest the mean clock arrival at the moment it
is read. Global route and the routed-database ECO read the SDC before any parasitics, so they
timed the port against another register: the ECO stage read +3.8 ps where sign-off read
-4.3 ps. Commit ea2cacf reads the parasitics first in every stage that times the ports, so
that hold repair at global route sees the same budget as sign-off (flow-13).

.. list-table::
   :header-rows: 1

   * - figure
     - flow-11 / signoff-05
     - flow-12 / signoff-06
   * - setup WNS at SS, extracted (ps)
     - +22.1
     - +27.7
   * - hold WNS at FF (ps)
     - +2.8
     - -4.3 (2 scan-input endpoints)
   * - port skew of ``clk`` at SS (ps)
     - 38.6
     - 58.4
   * - SRAM pins inside 20 to 30 ps ahead at FF
     - 6 of 19
     - 3 of 19
   * - Vt swaps in the routed ECO
     - 53
     - 75
   * - wire length (um), vias
     - 669,245, 793,556
     - 669,572, 794,291
   * - cells (taps and fill aside)
     - 62,913
     - 63,223
   * - IR drop VDD (%)
     - 1.26
     - 1.26
   * - power at TT (mW)
     - 126.4
     - 126.4

Our own checks on flow-12: cells, scan shift and floorplan passed with their failing cases;
``port-clocks`` failed on the SRAM window as above.
