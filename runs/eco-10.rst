eco-10: load splitting and a route on the routed database, stopped; why eco-04 and eco-05 failed
===============================================================================================

eco-10 ran the ECO with load splitting on flow-20's final database: after the setup Vt swaps
and the SLVT driver of eco-09, the far half of net11939's 32 loads moved to a new BUFx8
(``slew_split_018422``) at their centroid, fill within 5 um of it was removed, the buffer was
legalized with every other cell locked, and the wires of its two nets were removed before
``global_route -end_incremental`` and ``detailed_route``.

.. code-block:: text

   electrical repair: net11939 split by slew_split_018422 (BUFx8_ASAP7_75t_L)
   eco: fill cells removed around changed cells: 1618
   eco: nets to route again: 2 (net11939, slew_split_net_018422)
   eco: nets without wires before the detailed route: 329
   [INFO DRT-0157] Number of guides:     755477
       Completing 30% with 937 violations.
       Completing 50% with 937 violations.

It was stopped in the router's first pass, since the count matched what eco-04 and eco-05 had
seen and the causes could be read off the run.

What the router was given
-------------------------

- Ending the global router's incremental mode removed the wires of every net that a change
  had touched since it began, not only those of the two split nets: the 117 setup Vt swaps
  and the driver swap had left 329 signal nets without wires. eco-04 and eco-05 had the same
  order (swaps first), so their routers also had hundreds of nets to route in the merge
  window, where the swaps are.
- The router, started on a routed database, reads every net's guide (755,477) and works over
  the whole die in each of its first passes, about 10 minutes each on 8 threads and 29 GB,
  however few nets lack wires.
- 143 nets carry the clock tree's non-default rules (double spacing): the tree's roots and the
  48 merge-window gated clocks ``g_entry[N].entry_clock``, each at a clock gate's output pin.
  eco-05 had ended with 343 of its 422 violations on exactly these nets, many as M1 spacing
  at the clock gate's output, where the pin sits against the supply rail and leaves no room
  for the doubled spacing. We take that as the likely cause of those violations; it was not
  tested apart from the change of order below.

Fix
---

The ECO now makes its footprint changes (driver swaps, splits, hold buffers) and routes them
before the setup Vt swaps, which follow with the router's incremental mode left open, so the
swapped nets keep their wires. The non-default rules are taken off every net before the
route; the existing clock wires stay as they were routed. Both changes went into eco-11
together, so their shares in its clean route are not separated.
