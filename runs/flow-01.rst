flow-01: open scan inputs after the flop swap
=============================================

The first placement of the full RTL reached timing repair and met setup, then stopped at the
constraint check:

.. code-block:: text

   0* | ... | -190.090 | ... | -105312.9 | 1148 | u_stripe_table.u_ram3.u_macro/wd_in[117]
   final | ... |   0.087 | ... |       0.0 |    0 | ...
   Warning: There are 9360 unconstrained endpoints.
     u_completion_merge.g_entry[19].bitmap[19]$_DFF_P_/SI
   Error: place.tcl, 62 check_setup is not clean

Cause
-----

The floorplan stage swaps every DFFHQN for the SDFH of the same drive and ties SE to
``scan_en``, but leaves SI open until the chains exist. The kit's SDFH views keep the SI setup
and hold checks under ``scan_en = 0``, so each open SI pin counts as an unconstrained endpoint,
9,360 of them, one per flop.

Fix
---

The chains are now stitched by location right after global placement (``flow/scan.tcl``):
seven chains of ``clk`` flops in upright strips of the core and one of ``reg_clk`` flops, each
from ``scan_in[k]`` to ``scan_out[k]``, none ending on a synchronizer's first stage. The
constraint check then has to come out empty, with no exception for SI pins.

.. list-table::
   :header-rows: 1

   * - figure
     - flow-01
     - flow-02
   * - unconstrained endpoints
     - 9,360
     - 0
   * - setup WNS before repair (ps)
     - -190.1
     - -197.9
   * - setup WNS after repair (ps)
     - +0.1
     - +0.4

Not checked in this run: hold, the floorplan check and the early sign-off.
