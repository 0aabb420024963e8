eco-06 and signoff-10: kit-update ECO of Vt swaps on flow-16
============================================================

eco-06 ran the ECO steps of ``make signoff`` at commit 7123963 (Vt swaps only) in the flow-16
clone, on the flow-16 base and the kit derived there: ``make kit eco-gds eco-timing``, the
ECO variant's sign-off with ``--record``, ``make eco-check eco-check-selftest``, the scan shift
and ``make port-clocks`` on the ECO database. ``make views`` was not run. The first sign-off
of this database stopped on the stale pending row for setup, which no longer failed; the row
was removed and the sign-off run again (signoff-10).

.. code-block:: text

   setup WNS -17.67 ps, TNS -124.1 ps                 (before, func at SS, 16 endpoints into the merge window)
   VT swap pass 4: 4 cells, worst setup 10.18 ps, worst hold 3.19 ps
   SLVT share 16.8% of 62768 cells
   base 67498 cells, added 0, removed 0, resized 204, moved 0: 204 changed (0.30%)
   OPEN  electrical   11 of 13 items passed
     fail slew/func/SS: 1 pins over; worst scan_out3_buffer/A 0.3279 ns (at most 0.32)
     fail slew/shift/SS: 1 pins over; worst scan_out3_buffer/A 0.3279 ns (at most 0.32)
   PASS  slack        36 of 36 items passed
   PASS  frozen       7 of 7 items passed
   SIGNOFF OPEN rendezvous_engine-eco (not signed off): 28 passed; open: electrical

.. list-table::
   :header-rows: 1

   * - figure
     - eco-03 on flow-14
     - eco-06 on flow-16
   * - setup at SS before the ECO (ps)
     - -10.5
     - -17.7
   * - setup at SS after the ECO (ps)
     - -7.0
     - +10.2
   * - hold at FF (ps)
     - +6.1
     - +3.2
   * - pins over the slew limit at SS
     - 11 (up to 330.5 ps)
     - 1 (327.9 ps)
   * - cells changed (sign-off's count)
     - 0.19%
     - 0.33%
   * - port skew at SS (ps)
     - 38.9
     - 41.2
   * - SRAM clock pins inside the window at FF
     - 8 of 19
     - 17 of 19

The update cost flow-16 more setup than flow-14, but the failing paths now carried enough
LVT and RVT logic to swap: 204 swaps in four passes ended at +10.2 ps. The one slew miss is
the 97 um net from the last flop of scan chain 3 (``g_entry[47].bitmap[29]``, an LVT SDFHx1)
to ``scan_out3_buffer``; the flop keeps its Vt, so it needs a buffer or a larger flop, which
the ECO cannot yet route (eco-05). ``make eco-timing`` stopped at this miss in func at SS, so
its FF and shift reports were not written. The ECO's own checks passed: no banned cell, SLVT
16.8%, 204 cells changed, scan shift through all chains; ``port-clocks`` failed with
``u_progress_counter_1.u_bank1`` and ``u_fifo_lo`` outside the window.
