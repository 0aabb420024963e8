flow-11: test_mode repaired at global route
==========================================

The flow-10 database missed only the slew limit on ``test_mode`` (414 ps at SS in
signoff-03 and signoff-04). The global-route stage now lifts the net's case analysis for one
more ``repair_design`` on placement estimates, and holds it again before timing repair:

.. code-block:: text

   [INFO RSZ-0034] Found 1 slew violations.
   [INFO RSZ-0038] Inserted 3 buffers in 1 nets.

Placement and the clock tree were reused from flow-10 (their inputs did not change). The
global route had no overflow and no slew or capacitance miss, and the detailed router again
converged in eight passes:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 24831.
   [INFO DRT-0199]   Number of violations = 4790.
   [INFO DRT-0199]   Number of violations = 3874.
   [INFO DRT-0199]   Number of violations = 187.
   [INFO DRT-0199]   Number of violations = 5.
   [INFO DRT-0199]   Number of violations = 1.
   [INFO DRT-0199]   Number of violations = 1.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 06:11:33, elapsed time = 00:50:14, memory = 22780.14 (MB), peak = 26715.22 (MB)

The ECO stage read the SPEF of its own extraction stage, so the router's patches stayed in
the database. Extracted setup at SS was 2.0 ps short before it, and one pass of Vt swaps on
53 cells gave +22.1 ps.

.. list-table::
   :header-rows: 1

   * - figure
     - flow-10
     - flow-11
   * - setup WNS at global route (ps)
     - +40.06
     - +40.22
   * - worst hold at global route, SS / FF (ps)
     - +10.49 / +9.77
     - +11.70 / +9.94
   * - slew misses at global route
     - 2
     - 0
   * - routed wire length (um)
     - 670,387
     - 669,245
   * - extracted setup WNS at SS before / after the ECO (ps)
     - -26.79 / +23.79
     - -2.02 / +22.06
   * - extracted worst hold at FF after the ECO (ps)
     - +2.36
     - +2.27
   * - cells swapped to SLVT by the ECO
     - 113
     - 53
   * - cells (taps and fill aside), utilization
     - 62,808, 56.2%
     - 62,913, 56.3%
   * - SLVT share
     - 16.5%
     - 16.4%

With nearly the same global-route estimates, extraction before the ECO gave 25 ps more setup
in flow-11 than in flow-10. Where the difference arises was not investigated. The whole
sign-off of this database is run signoff-05.
