flow-04: placement with one-site gaps closed
============================================

The floorplan stage now reads the cell LEFs without FILLERxp5 (flow-02), and the RTL of the
merge window and the reassignment unit had changed since flow-02. Placement met setup at SS and
the floorplan check came out clean:

.. code-block:: text

   0* | ... | -107.285 | ... | -5735.5 | 299 | u_completion_merge.free_index\[0\]$_SDFF_PP0_/D
   final | ... |   1.708 | ... |     0.0 |   0 | u_reassignment.walk_bitmap\[9\]$_DFFE_PP_/D
   floorplan utilization 52.01%
   scan chain 7: 82 flops on reg_clk
   check_floorplan: clean

The worst path before timing repair runs from the reassignment unit's walk flag to the merge
window's free-entry search, 19 logic levels in 25 stages (build/flow/reports/worst_paths.txt).
Repair sized and swapped cells on it and closed it with 1.7 ps to spare.

.. list-table::
   :header-rows: 1

   * - figure
     - flow-02
     - flow-04
   * - one-site gaps
     - 3,618
     - 0
   * - setup WNS before repair (ps)
     - -197.9
     - -107.3
   * - setup WNS after repair (ps)
     - +0.4
     - +1.7
   * - worst hold, ideal clocks (ps)
     - -11.6
     - -12.4
   * - standard cells
     - 65,704
     - 65,905
   * - standard-cell area with taps (um2)
     - 9,560
     - 9,579
   * - utilization
     - 54.9%
     - 54.9%

A count of supply pins on the flow-02 database found 16,964 of 143,360 on no net.
The flow-04 database had none open. The placement and clock tree stages
now run ``global_connect`` themselves and stop if any supply pin stays open.
