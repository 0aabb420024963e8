flow-10: rebuild of flow-09 and a Vt-swap ECO on the routed database
====================================================================

The build folder was empty at the start of this run, so every stage was rebuilt from the
committed files with the flow-09 inputs. Placement, the clock tree and global routing gave
the flow-09 figures to the last digit (+53.78 ps placed with ideal clocks, +11.45 ps and
+8.97 ps hold after the tree, +40.06 ps and 797,544 um at global route). The detailed router
again reached zero violations in eight passes, in 49 minutes on 8 threads with at most 26 GB:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 24649.
   [INFO DRT-0199]   Number of violations = 4758.
   [INFO DRT-0199]   Number of violations = 3725.
   [INFO DRT-0199]   Number of violations = 96.
   [INFO DRT-0199]   Number of violations = 15.
   [INFO DRT-0199]   Number of violations = 12.
   [INFO DRT-0199]   Number of violations = 12.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 05:52:50, elapsed time = 00:48:45, memory = 22936.31 (MB), peak = 26352.66 (MB)

The routed wire is 670,387 um, 1,141 um more than in flow-09, so the detailed router does
not repeat exactly at 8 threads.

The ECO stage
-------------

Extraction of the routed database gave the flow-09 figures: setup at SS 26.79 ps short at 13
endpoints (-66.04 ps in all), all in the completion merge (``merged_new``, ``merged_first``),
and hold at +2.36 ps (FF) and +4.38 ps (SS). The global-route estimates of the same paths had
shown +40 ps. On the worst path the long net of a BUFx10 that fans the skid register's
decode out across the merge's 48 entries costs 136 ps at the following OAI22.

``repair_timing`` could not be used on the reopened routed database. Three attempts failed:

- with the incremental global router started, and again after a full ``global_route`` in the
  same session (which printed nothing and kept the routes of the database's guides), its
  first move stopped on the same net:

  .. code-block:: text

     [ERROR RSZ-0074] Failed to build tree from global routes for pin 'place13463/Y' and net 'net13463' at grid (113715, 84645): found route to 1 pins, expected 31

- without the incremental router, it crashed on its first change, in
  ``grt::GlobalRouter::addDirtyNet`` (from a pin swap and from a resize) and in
  ``grt::GlobalRouter::getPinGridPositions`` (from rebuffering).

The stage now swaps each logic cell on a path within 20 ps of setup to its SLVT twin, which
has the same footprint and pins. No cell moves and no wire changes, so no routing is needed
and the extracted parasitics stay valid. Flops and clock-tree cells keep their Vt. One pass
swapped 113 cells (61 RVT and 52 LVT, mostly OA22x2, BUFx6f, BUFx2 and AO21x1), and a second
found nothing left within the margin.

A swap is reported to the global router, so its incremental mode must be on. Ending that mode
removed the wires of every net that a swap had touched (``net10746 is not routed``), so the
stage leaves it open and writes the database as routed.

.. list-table::
   :header-rows: 1

   * - extracted, before and after the ECO
     - before
     - after
   * - setup WNS at SS (ps)
     - -26.79
     - +23.79
   * - setup TNS at SS (ps)
     - -66.04
     - 0
   * - worst hold, SS / FF (ps)
     - +4.38 / +2.36
     - +4.38 / +2.36
   * - cells changed
     -
     - 113 of 62,808 (0.18%)

Fill, the final database and the stream followed without errors. The sign-off of this
database is run signoff-03.
