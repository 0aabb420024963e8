eco-04: resize, buffer and route in the kit-update ECO, tried on flow-14
=========================================================================

eco-04 ran ``eco/eco.tcl`` of commit 8066691 by hand on the flow-14 base (commit e059260),
with the updated kit and the base's extracted parasitics of eco-03, into a build folder of
its own. It was stopped in the detailed route to leave the memory to the clean run flow-16,
so it gives no routed database, extraction or sign-off.

In eco-03 the Vt swaps ran out of cells at -7.0 ps, and 11 pins stayed over the slew limit
(run signoff-08). This ECO keeps the swaps and then repairs with moves that change a
footprint: a resized driver and new buffers, legalized with every unchanged cell locked,
their nets routed again, and fill placed again.

Repair on estimates
-------------------

.. code-block:: text

   VT swap pass 4: 0 cells, worst setup -6.96 ps, worst hold 6.50 ps
   [INFO RSZ-0034] Found 14 slew violations.
   [INFO RSZ-0039] Resized 1 instances.
   [INFO RSZ-0038] Inserted 14 buffers in 14 nets.
   [INFO RSZ-0040] Inserted 1 buffers.
   [INFO RSZ-0043] Swapped pins on 1 instances.
   [INFO RSZ-0033] No hold violations found.
   worst slack max 15.14
   worst slack min 6.50
   cells to legalize: 16
   start cells moved by legalization: 0
   nets to route again: 35

The resized cell is the merge-window flop ``g_entry[17].bitmap[28]`` (eight loads), which
kept its place. The changed nets have placement estimates on the updated layer RC and every
other net its extracted value, so the +15.1 ps is an estimate.

A first try stopped in legalization (DPL-0036, 15 of 16 cells not placed): the base's fill
includes TAPCELL_WITH_FILLER, which ``remove_fillers`` leaves in place, so the rows had no
room. Fill is now removed by its instance name.

Detailed route
--------------

The router reads every net's guide and reworks the whole die, although only 35 nets lost
their wires. It takes about 29 GB, more than the base's route, so it cannot run beside
another detailed route on this machine.

.. list-table::
   :header-rows: 1

   * - iteration
     - violations
     - time at 8 threads
   * - 0
     - 2,577
     - 10.1 min (29.0 GB peak)
   * - 1
     - 495
     - 10.0 min
   * - 2
     - stopped by DRT-1231
     - about 4 min

.. code-block:: text

   [ERROR DRT-1231] Pin u_completion_merge.g_entry\[35\].context_number\[7\]$_DFF_P_/SI does not have access point
   route attempt 1 stopped at u_completion_merge.g_entry\[35\].context_number\[7\]$_DFF_P_/SI, net _008289_ is routed again

The pin's scan net was not changed, and the nearest new cell is 54 um away. The script
removes that net's wire and routes again, as planned for this case. The second attempt began
with the whole die again (2,552 violations at 90% of its first iteration) and was stopped
there when flow-16's own route started. Whether the second attempt ends clean is not known
from this run; flow-16 runs the same script on its own base.
