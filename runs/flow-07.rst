flow-07: first routing, detailed route not converged in time
============================================================

The routing stage started from the flow-06 clock tree database (63,399 cells). Global routing
came out free of overflow and met setup after repair, but detailed routing had not converged
after three passes when work on this run stopped, so no GDS was streamed and the whole sign-off
did not run. The router was left to run on. Fill, the stream and the whole sign-off follow once
it ends, and will be recorded with the next run.

Global route
------------

A first attempt derated M2 by 0.45 and M2 to M7 by 0.25. The router was still in its overflow
iterations after 20 of 50 and was stopped. A trial with the platform's 0.25 on every layer ended
with a small overflow after 10 iterations, in a few gcells north of the centre, while the upper
layers were hardly used:

.. code-block:: text

   M4   681136   295874   43.44%   1 / 0 / 5
   M6   598119   133119   22.26%   1 / 0 / 3
   M7   657165    79551   12.11%   0 / 0 / 0
   bbox = (72.3900, 222.8700) - (72.9600, 223.4400)   capacity:22 usage:23 overflow:1

The supply straps already take a third of M6 and M7, so the stage now derates M2 and M3 by 0.25,
M4 and M5 by 0.15 and M6 and M7 by 0.10. The global route then finished with no overflow and
1,137,375 um of wire, M3 the busiest layer at 62%.

Repair on global-route parasitics
---------------------------------

Setup was -93.2 ps once the wires were estimated from the global route. In a trial route of the
same database, the worst paths ended in the generation registers of ``u_host_intake``, where one
BUFx5 drives 41 loads (60.6 fF, 112 ps of slew) and the next gate takes 227 ps.

The first ``repair_design`` on global-route parasitics made no progress in 15 minutes. A stack
trace showed the resizer sending the net back through the global router after every repeater it
placed. That net was ``scan_en``, which reached all 8,587 scan flops and clock gates from one
BUFx2, because placement repairs the design with ``scan_en`` held by case analysis. The stage now
runs ``repair_design`` on placement estimates, with ``scan_en`` free, before the global route. It
inserted 186 buffers in 10 nets. Timing repair on the global route then closed setup:

.. code-block:: text

   0*    |  0 |   0 |  0 | 0 |  0 | +0.0% | -93.150 | -42543.3 | -5266.8 | 284
   final |  4 | 160 | 44 | 7 | 33 | +0.0% |   0.223 | -41430.2 |     0.0 |   0
   [INFO RSZ-0032] Inserted 108 hold buffers.

Detailed route
--------------

The router's first three passes took 25, 34 and 30 minutes on 8 threads, with 27 to 30 GB of
memory, and the third hardly gained on the second:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 47160.
   [INFO DRT-0199]   Number of violations = 17950.
   [INFO DRT-0199]   Number of violations = 16447.
   eolKeepOut   0  4008  0  1617  0  1781  0  324  0  45  0  5
   Short        0  1138 72   758  8   701  9   90  2  59  2  2

Most of what is left is end-of-line keep-out, spacing and shorts on M2 to M4, where the pins and
the followpins are. The planned fix is to derate M2 more (0.45 to 0.6) now that the upper layers
take the overflow, and to judge it by the router's first pass rather than by the global route
alone. If that is not enough, the core will be sized for a lower utilization.

.. list-table::
   :header-rows: 1

   * - figure
     - clock tree (flow-06)
     - global route, before repair
     - global route, after repair
   * - setup WNS, SS (ps)
     - +0.6
     - -93.2
     - +0.2
   * - setup TNS (ps)
     - 0
     - -5,267
     - 0
   * - worst hold, SS / FF (ps)
     - +6.3
     - +0.8
     - +13.9 / +10.0
   * - global route overflow
     - n/a
     - 0
     - 0
   * - standard cells
     - 63,399
     - 63,585
     - 63,740
   * - standard-cell area with taps (um2)
     - 9,138
     - n/a
     - 9,216
   * - utilization
     - 56.5%
     - n/a
     - 56.8%

Timing here uses global-route estimates, not extracted parasitics. Not checked in this run: the
router's DRC count at the end, fill, the GDS, extracted timing, IR drop and every sign-off check
that needs the final database. The fill step and the stream were tried on the global-route
database instead: fill left no row with a gap (1,845 rows), and the stream kept 962 pin labels
with the four SRAM masters as empty cells.

The detailed route was stopped in its fourth pass, because the third (16,447 violations)
had barely improved on the second (17,950). End-of-line keep-out, spacing and shorts on M2
to M4 make up most of what is left. The next run derates M2 more (0.45 to 0.6), now that the
upper layers take the overflow, and judges the change by the router's first pass; if that
is not enough, the placement density comes down.
