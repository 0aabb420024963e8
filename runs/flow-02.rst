flow-02: first complete placement, one-site gaps left open
==========================================================

With the chains stitched, placement ran through design repair, timing repair and detailed
placement, and the constraint check was clean:

.. code-block:: text

   scan chain 0: 1325 flops, clk
   ...
   scan chain 7: 82 flops, reg_clk
   final | ... |   0.445 | ... |       0.0 |    0 | u_stripe_table.u_ram3.u_macro/wd_in[25]
   worst slack min -11.63
   SLVT 8984 of 65704 cells, 13.7%
   Design area 19706 um^2 55% utilization.

The floorplan check then failed on the placed database:

.. code-block:: text

   FAIL 3618 one-site gaps between placed cells

Cause
-----

``detailed_placement -disallow_one_site_gaps`` is deprecated in this OpenROAD and only warns
(DPL-0003). The placer now decides by itself, and it allows one-site gaps whenever the database
holds a one-site master. FILLERxp5 is one site wide, and although it is on the dont-use list,
its LEF was loaded with the rest of the kit's cells.

Fix
---

The floorplan stage reads the cell LEFs from run-time copies in the build folder with
FILLERxp5 removed, and the deprecated flag is gone from the scripts. The fill list (FILLER,
TAPCELL_WITH_FILLER) closes any gap of two sites or more.

.. list-table::
   :header-rows: 1

   * - figure
     - flow-02
   * - setup WNS, SS, ideal clocks (ps)
     - +0.4
   * - setup TNS (ps)
     - 0
   * - worst hold, ideal clocks (ps)
     - -11.6
   * - final global placement overflow
     - 0.099
   * - standard cells (taps and macros aside)
     - 65,704
   * - SLVT share
     - 13.7%
   * - utilization (cells, taps and macros over the core)
     - 54.9%
   * - die (um)
     - 154.062 x 244.080

The cell area at the floorplan (8,511 um2 of scan-netlist cells against the
specification's estimate of 6,000 um2) makes the die about 5% wider and taller than the
specification's 140 x 224 um. Hold was not repaired (the clocks were ideal), and the early
sign-off found the port budgets described in flow-03.
