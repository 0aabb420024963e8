flow-13: SRAM clock branches tried through global route
========================================================

flow-13 is a working build of the base at commits 7da459e to e059260, taken through the
clock tree and global route only, to find why the SRAM clock pins of flow-12 missed the
window of 20 to 30 ps ahead of the mean ``clk`` arrival at FF. Its synthesis and placement
match the clean runs (56,952 cells placed). Global-route figures come from
``scripts/port_clocks.tcl`` with its placement estimate replaced by a global route and
``estimate_parasitics -global_routing``, a copy kept outside the repository for these tries.

Two clean ``make signoff`` runs were also started on 2026-12-23 and stopped in detailed
route to free the machine: one at commit f5f7def (the flow-12 tree with the ea2cacf fix), and
one at commit 14591a8 (the first branch scheme below with the slew margin at global route).
Two detailed routes at once need about 50 GB, more than the machine has.

Cause in flow-12
----------------

Each SRAM had one buffer beside its clock pins, and the wire from the tap net to that buffer
belonged to the tap net. That wire loaded the tree's own nets, so the registers' mean moved
later (port skew 38.6 to 58.4 ps at SS), while the SRAM pins kept their estimated arrival.

Tries
-----

.. list-table::
   :header-rows: 1

   * - commit
     - branch
     - SRAM pins at the clock-tree estimate
     - at global route, ahead of the mean (FF)
     - port skew at global route (FF)
   * - 7da459e
     - first buffer at the tap net, BUFx4 beside the SRAM, branch nets left as signal nets,
       aim 2.4 ps ahead of the estimated mean
     - 18 of 19 within 4 ps of the aim
     - -5.4 (behind) to 20.0 ps, 0 of 19 inside
     - 31.3 ps
   * - (working copy)
     - as above with a BUFx12f beside the SRAM
     - 19 of 19 within 5 ps
     - 1.8 to 17.6 ps, 0 of 19 inside
     - 30.6 ps
   * - (working copy)
     - as above with the branch nets marked as clock nets
     - 19 of 19 within 5 ps
     - 0.1 to 12.5 ps, 0 of 19 inside
     - 30.2 ps
   * - e059260
     - as above, aim 25 ps ahead of the estimated mean
     - 18 of 19 within 5 ps
     - 18.4 to 36.4 ps, 6 of 19 inside
     - 31.3 ps

A first try that put a single buffer at the tap net, driving the long wire into the SRAM's
50 fF of clock pins, came out up to 124 ps late: 100 um of M5 in front of that load costs about
110 ps, so the buffer beside the SRAM stays. A search that tried the model's six best taps for
each SRAM still out of reach, each measured, took 10 minutes and found nothing better; it was
dropped.

With the last buffer a BUFx4, global route put every SRAM pin 13 to 17 ps later than a BUFx8
there and 20 to 25 ps later than a BUFx16f. With the branch nets marked as clock nets, global
route moved the branches by the same amount as the register tree (the mean went from 189.2 ps
on the estimate to 216 to 218 ps), and each SRAM kept its estimated offset within 5 ps, 2.4 ps
further ahead on average. The flow-12 allowance of 22.6 ps for the mean alone therefore
became wrong, and e059260 aims at the middle of the window on the estimate.

Trim at global route
--------------------

At global route commit e059260 puts the SRAM pins 18.4 to 36.4 ps ahead, about 5 ps early
on average with a spread of about 9 ps each way, so 13 of 19 are outside the window: the
clock-tree estimate cannot resolve a 10 ps window. The next commit sizes the buffer beside
each SRAM again at global route, each of six sizes under a fresh global-route estimate, and
the first buffer of a branch still more than 3 ps off. Two traps were met. Swaps made outside
the router's incremental mode, and swaps whose nets were not cleared by a placement estimate
before legalization, both made the next ``repair_design`` stop:

.. code-block:: text

   [ERROR EST-0104] inconsistent parasitics state

.. list-table::
   :header-rows: 1

   * - aim of the trim (ahead of the mean, FF)
     - after the trim
     - at the end of global route
     - inside 20 to 30 ps
   * - 25 ps
     - 17 of 19 within 1.6 ps
     - 14.9 to 33.1 ps
     - 13 of 19
   * - 22 ps
     - 17 of 19 within 2.6 ps
     - 14.6 to 28.4 ps
     - 18 of 19

Hold repair and the incremental routes after the trim moved the pins about 3.5 ps further
ahead, so the trim aims at 22 ps. The record FIFO ``u_record_queue.u_fifo_lo`` stays 14.6 ps
ahead: no size of either buffer brings it nearer, and its tap has to move at the clock tree.
Setup at global route is +40.1 ps at SS and hold +9.1 ps at FF with the trim. The trim is not
yet routed, so it is not in the clean run flow-14, which was built from e059260. A detailed
route of this build at commit 3195688 was started and stopped in its third pass (25,036 and
4,821 violations after the first two) so that the work could be handed in.

Hold buffers at global route (7da459e): 3,864, of which 1,449 drive another hold buffer, 926
a scan input, 308 a flop's D input and about 160 an SRAM input directly.
