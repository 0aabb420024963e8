flow-08: planner fix, global route with M2 and M3 derated further
==================================================================

This run rebuilt every stage from synthesis, for two reasons. The rtl comparison of run
signoff-01 called for an RTL change in the stripe planner (the constant bits of a segment's
first slot are now driven outside the staging register, which has no reset), and the
flow-07 global route had left two faults for the detailed router to meet.

What flow-07 left
-----------------

The flow-07 global route was routed in detail once more at the start of this run, to see
whether the router converged when left to run. Its first pass gave 47,101 violations in
25 minutes with 28 GB of memory, as before, and it was stopped in its second pass once this
run's global route was ready. Two causes were read from the flow-07 reports:

- Its congestion report had M2 and M3 at 48% and 62% of their tracks, and M6 and M7 at 19%
  and 8%, while the router's violations were mostly end-of-line keep-out, spacing and shorts
  on M2 to M4, where the cell pins are.
- Timing repair on the global route had run with no ``repair_design``, so 638 slew misses
  of up to 146 ps were left, on nets of 10 to 92 loads that placement estimates had shown
  as short:

.. code-block:: text

   _089381_/B    320.00  453.74 -133.74 (VIOLATED)     net10889, BUFx10 driving 92 loads
   _100629_/B    320.00  465.64 -145.64 (VIOLATED)     _038739_, OR2x2 driving 10 loads

Fix
---

The global-route stage now derates M2 by 0.45 and M3 by 0.35 (0.25 before), and runs
``repair_design`` on the global-route parasitics ahead of timing repair, with its own
incremental reroute. The stage was also split from detailed routing, so that a new detailed
route starts from the saved global-route database.

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              479715        197726           41.22%             0 /  0 /  0
   M3              737834        357677           48.48%             0 /  0 /  0
   M4              757027        176905           23.37%             0 /  0 /  0
   M5              867495        264724           30.52%             0 /  0 /  0
   M6              779658         71656            9.19%             0 /  0 /  0
   M7              863829         76385            8.84%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 797919 um

.. list-table::
   :header-rows: 1

   * - figure
     - flow-07
     - flow-08
   * - synthesized cells
     - 56,647
     - 56,786
   * - placed setup WNS at SS, ideal clocks (ps)
     - +3.0
     - +53.8
   * - setup WNS after the clock tree (ps)
     - +0.6
     - +11.5
   * - hold buffers in the clock-tree stage
     - 3,461
     - 3,114
   * - setup WNS at global route, before and after repair (ps)
     - -93.2 / +0.2
     - +0.4 / +0.4
   * - worst hold at global route, SS / FF (ps)
     - +13.9 / +10.0
     - +12.2 / +5.2
   * - slew misses at global route
     - 638
     - 1 (25 ps)
   * - global-route wire length (um)
     - 1,138,789
     - 797,919
   * - cells at global route (taps included)
     - 63,740
     - 62,446
   * - utilization at global route
     - 56.8%
     - 56%

Most of the gain is not the derates' doing. With the same placement script, placement came
out with a half-perimeter wire length of 552,093 um, against 827,746 um in flow-07, and the
only input that changed was the planner fix (139 more synthesized cells). Why the two
global placements differ this much was not investigated, so a later run that places much
worse than 552,000 um should be read as the same effect.

Logic checks on the global-route database (``-D stage=grt``): size, structure, crossings,
equiv, rtl, gatesim (20 of 20), placement, grid and macros pass. The rtl comparison now
passes, so its pending row was removed.

Detailed route
--------------

With the new global route the router converged in eight passes and 50 minutes on 8
threads, with at most 26 GB of memory, where the flow-07 guides had left 47,101 violations
after the first pass alone:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 25398.
   [INFO DRT-0199]   Number of violations = 5041.
   [INFO DRT-0199]   Number of violations = 3853.
   [INFO DRT-0199]   Number of violations = 177.
   [INFO DRT-0199]   Number of violations = 22.
   [INFO DRT-0199]   Number of violations = 4.
   [INFO DRT-0199]   Number of violations = 4.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 06:08:37, elapsed time = 00:50:12, memory = 21651.01 (MB), peak = 26221.48 (MB)
   [INFO ANT-0002] Found 0 net violations.

The routed wire is 669,363 um: M2 102,723, M3 214,363, M4 115,891, M5 150,177, M6 41,940 and
M7 44,267 um. The kit's technology LEF has no antenna rules, so the antenna check finds
nothing by construction.
