flow-24: first layout of the held-stripe reassignment, to global route
======================================================================

``make gds`` at 8 threads in the working build folder, on 2026-12-24 from 23:22, with the RTL
of commit c708059 (the first mend, before the row's held bits). It was stopped after global
route, since the RTL moved on to 454e75e and the release run flow-25 was to follow. It
decided the outline.

Outline
-------

The first attempt sized the core from the netlist, as the floorplan did until then. The mend
adds about 2,200 cells (56,786 synthesized before, 58,999 here), and the derived outline came
out at a 147.474 x 235.440 um core, a die of 36,394 um2, over the limit of 35,800 um2 that
froze the outline with the RTL:

.. code-block:: text

   cells 7944.5 um2, macros 10146.3 um2, core 147.474 x 235.440 um, utilization 52.1%

The run was stopped there. ``flow/floorplan.tcl`` now keeps the frozen core of 146.286 x
233.280 um (die 150.606 x 237.600 um, 35,784 um2), and the floorplan starts at 53.0%:

.. code-block:: text

   cells 7944.5 um2, macros 10146.3 um2, core 146.286 x 233.280 um, utilization 53.0%

To global route
---------------

.. list-table::
   :header-rows: 1

   * - stage
     - setup (ps, estimate)
     - hold (ps)
     - utilization
   * - place
     - +0.6
     - 
     - 55%
   * - cts
     - +3.4
     - +9.3
     - 57%
   * - grt
     - +42.3
     - +18.6 at SS, +9.9 at FF
     - 58%

Global route ended with no overflow (``GRT-0096``: 0 / 0 / 0), so the denser start does not
threaten routability. Setup and hold after the global-route repair are close to flow-21's at the
same stage (+41.05 ps and +9.80 ps). Detailed routing, the trim, the ECO and sign-off were not
run.
