flow-03: scan and functional port budgets against the locked limits
===================================================================

The early sign-off on the flow-02 database passed the exceptions and the constrained check but
failed ``sdc``:

.. code-block:: text

   fail input_delay/func: scan_in[0], scan_in[1], scan_in[2] and 4 more: no [[timing.port]]
        gives input_ns (the SDC has [0, 0.6024] ns as written at SS)
   fail input_delay/shift: host_cpl_ready, host_desc_data[0], host_desc_data[100] and 565 more:
        no [[timing.port]] gives input_ns (the SDC has [0, 5] ns as written at SS)

Cause
-----

The SDC gives every port a budget in both modes: the scan ports 50% of their chain's clock in
``func``, and the functional ports 50% of the shift clock in ``shift``. The specification's
limits hold budgets only for the functional ports in ``func`` and the scan ports in ``shift``,
and the sign-off refuses a port delay that no limit covers.

Trial
-----

This run replaced those budgets by false paths (scan ports in ``func``, functional ports in
``shift``). Placement met setup, but the constraint check of the flow stopped it:

.. code-block:: text

   0* | ... | -206.188 | ... |  -99215.8 | 1654 | u_completion_merge.merged_new\[3\]$_SDFF_PP0_/D
   final | ... |   0.100 | ... |       0.0 |    0 | u_record_queue.count\[6\]$_SDFF_PP0_/D
   Warning: There are 16 unconstrained endpoints.
     scan_out[0]
     u_completion_merge.g_entry[45].bitmap[19]$_DFF_P_/SI

and the early sign-off failed ``constrained`` (ports without a delay) and ``exceptions`` (a
false path from a port without a delay matches no path).

Decision
--------

The budgets stay on every port in both modes, which keeps both modes fully constrained and
passes the constrained and exceptions checks. The sign-off configuration has since given the
scan ports 50% in ``func`` and the functional ports 50% in ``shift``, and the early sign-off on
the flow-06 placement passes all five checks it runs, with the verdict SIGNOFF PARTIAL.

.. list-table::
   :header-rows: 1

   * - SDC
     - sdc
     - constrained
     - exceptions
   * - budgets on every port, before the configuration gave them
     - fail (4 items)
     - pass
     - pass
   * - budgets on every port, flow-06
     - pass
     - pass
     - pass
   * - false paths in place of the extra budgets
     - pass
     - fail (4 items)
     - fail (4 exceptions)
