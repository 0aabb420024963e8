eco-12: the ECO's hold repair exercised with a 5 ps margin, on flow-20
=====================================================================

In eco-11 the worst hold after the update (+3.35 ps at FF) stayed above the ECO's 2 ps hold
margin, so its hold repair did not run. eco-12 ran a copy of ``eco/eco.tcl`` of commit 71c7e63
with that margin raised to 5 ps, on the same base and updated kit, 6 threads, from 07:57 to
08:24 on 2026-12-24. Extraction and ``eco/timing.tcl`` then ran by hand in the four sessions
that ``make eco-timing`` uses, and ``scripts/check_changes.tcl`` on its cell lists.

.. code-block:: text

   electrical repair: net11939 split by slew_split_018422 (BUFx8_ASAP7_75t_L)
   worst hold 3.35 ps before hold repair
   [INFO RSZ-0046] Found 5 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 6 hold buffers.
   eco: fill cells removed around changed cells: 7004
   eco: nets to route again: 13
   [INFO DRT-0199]   Number of violations = 72.      (first pass)
   eco: router DRC violations: 0
   [INFO DPL-0001] Placed 6991 filler instances.

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup
     - hold
     - slew, capacitance, fanout
   * - func, SS
     - +16.00 ps
     - +15.12 ps
     - 0 violations
   * - func, FF
     - +247.92 ps
     - +5.68 ps
     - 0
   * - shift, SS
     - +4365.05 ps
     - +24.50 ps
     - 0
   * - shift, FF
     - +4630.86 ps
     - +5.68 ps
     - 0

The hold buffers took the worst hold at FF from +3.35 to +5.68 ps on the extracted wires, and
the cell lists show 125 of 68,258 instances changed (0.18%): 7 added, 118 resized, none moved.
The 5 ps margin is this run's alone; the ECO keeps 2 ps. No sign-off ran on eco-12.

Fill is now told by its instance name, so only fill left the 5 um around the seven new cells
(7,004 cells, against 1,618 in eco-11, which counted taps and end caps with one new cell).
