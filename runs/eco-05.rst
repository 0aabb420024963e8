eco-05: resize, buffer and route in the kit-update ECO on flow-16, failed
=========================================================================

eco-05 is the ECO step of the clean run flow-16 (commit 8066691, ``eco/eco.tcl`` with the
resize, legalization and route steps of eco-04). It ran on the flow-16 base with the updated
kit. The route did not converge, so the step stopped with an error and wrote no ECO
database, and the ECO's sign-off, checks and views in flow-16 failed for want of it.

Before the ECO and on estimates
-------------------------------

.. code-block:: text

   setup WNS -17.67 ps, TNS -124.1 ps
   setup: 16 failing endpoints
     register to register, u_completion_merge   16 endpoints, worst -17.67 ps
   slew, capacitance and fanout violations: 1      (scan_out3_buffer/A, 327.9 ps at SS)
   VT swap pass 1: 193 cells, worst setup 1.32 ps, worst hold 3.19 ps
   VT swap pass 4: 4 cells, worst setup 10.18 ps, worst hold 3.19 ps
   SLVT share 16.8% of 62768 cells
   [INFO RSZ-0034] Found 7 slew violations.
   [INFO RSZ-0038] Inserted 8 buffers in 7 nets.
   cells to legalize: 8
   start cells moved by legalization: 0
   nets to route again: 15

The swaps alone (204 cells) bring setup to +10.2 ps at SS on the updated extraction, with no
net changed, so that figure rests on extracted parasitics. The one slew miss with the updated
kit is the net from the last flop of scan chain 3 (``g_entry[47].bitmap[29]``, an SDFHx1 of
LVT) to ``scan_out3_buffer``, about 97 um long. A flop keeps its Vt, so only a buffer or a
larger flop can mend it. ``repair_design``, with its 10% margin, buffered seven nets.

Detailed route
--------------

.. code-block:: text

   [ERROR DRT-1231] Pin u_completion_merge.g_entry\[35\].context_number\[7\]$_DFF_P_/SI does not have access point
   route attempt 1 stopped at u_completion_merge.g_entry\[35\].context_number\[7\]$_DFF_P_/SI, net _008289_ is routed again
   [INFO DRT-0199]   Number of violations = 422.          (iterations 3 to 64)
   router DRC violations: 422

The first attempt stopped in its third iteration at the same scan pin as eco-04 on flow-14.
The second attempt came down to 422 violations by its third iteration and held there through
iteration 64, each of those iterations taking seconds, so the router no longer worked on
them.

.. list-table::
   :header-rows: 1

   * - violation type
     - count
   * - Metal Spacing (152 of them on M1)
     - 359
   * - end-of-line keep-out
     - 34
   * - Short
     - 20
   * - end of line spacing
     - 8
   * - cut spacing
     - 1

343 of the 422 name a clock net, almost all of them the gated clocks of the merge window
(``g_entry[N].entry_clock`` at the output of ``g_entry[N].u_clock_gate.u_icg`` and the
``clknet_0`` net after it), spread over 48 entries, many as M1 spacing between the clock
gate's output and VDD. The clock gates, their places and masters, and those nets' guides are
the same as in the base, whose route ended clean. Eco-04 had the same 152 M1 spacing
violations after its first iteration. The cause was not found.

Decision
--------

The resize-and-route step is taken out of the ECO again (commit 7123963), so that ``make``
builds an ECO database of Vt swaps alone. The step stays in this record and in the history
as the next work: find why the router cannot clear the clock-gate outputs on a routed
database, or route the few changed nets with every other wire held.
