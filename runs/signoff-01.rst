signoff-01: logic and gate checks on the clock-tree database
============================================================

While the first detailed route ran, the sign-off's logic and gate checks were run on the
flow-06 clock-tree database (``-D stage=cts``), to find what the RTL still needed before
the freeze. Timing, layout and deck checks need the routed database and were not run.

.. code-block:: text

   PASS  size         2 of 2 items passed, 22 s
   FAIL  structure    5 of 6 items passed, 23 s
           fail unread_input: 8 unread inputs not listed under [[allow]] what = "unread_input": reg_wdata[24], ...
   FAIL  crossings    2 of 3 items passed, 42 s
           fail unlisted/func: 77 crossings with no [[crossing]] entry: u_core_reset.u_sync.stage2 (clk) to
           u_register_port.u_bridge.u_core_reset_sync.stage1 (reg_clk), ...

Cause
-----

No register has a writable field above bit 23, so ``reg_wdata[31:24]`` drive nothing; the
interface specification ignores unlisted bits on write. The 77 crossings are the register
port's: the request and acknowledge levels and the synchronized core reset, each into a
two-flop synchronizer, and the held request fields and response, loaded only after the
synchronized level.

Fix
---

The configuration lists the four crossing groups (two synchroniser, two qualified) and the
eight unread bits, each with its reason. No RTL change was needed.

.. list-table::
   :header-rows: 1

   * - check on flow-06
     - before
     - after
   * - size
     - pass, 56,628 synthesized cells
     - pass
   * - structure
     - 8 unread inputs
     - pass
   * - crossings
     - 77 unlisted
     - pass
   * - equiv
     - 
     - pass (scan_en = 0, test_mode = 0)
   * - gatesim
     - 
     - pass, 20 of 20 items, 188 s

Not run here: timing, layout and deck checks, and ``rtl``, which were left to the routed
database.
