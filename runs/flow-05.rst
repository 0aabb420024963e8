flow-05: first clock tree, SRAM clocks on the register tree
============================================================

The clock tree stage ran on the flow-04 placement. The 33 SRAM clock pins were taken off
``clk`` before the tree was built and hung afterwards on ungated leaf nets of the register
tree, 21.7 to 29.5 ps ahead of the mean flop arrival at FF (192.9 ps):

.. code-block:: text

   macro clock pins taken off the clock net: 33
   mean clk arrival at the flops, fast corner: 192.9 ps
   u_stripe_table.u_ram3.u_macro/clk on clknet_7_49__leaf_clk_regs, 23.0 ps ahead
   u_progress_counter_2.u_bank0.u_macro/wclk on clknet_7_57__leaf_clk_regs, 29.5 ps ahead

A first trial picked taps by arrival alone and put the context macro on a window entry's
gated clock (``u_completion_merge.g_entry[37].entry_clock``) and two FIFOs on the progress
word's gated clock. Taps are now traced back to ``clk`` through buffers only.

After the tree, the port budgets were read again with the tree's mean arrival, ``scan_en`` was
left free so that shift paths into SI get hold repair, and timing was repaired:

.. code-block:: text

   0* | ... | -65.384 | ... | -4982.2 | 321 | u_completion_merge.merged_new\[3\]$_SDFF_PP0_/D
   final | ... |  0.350 | ... |     0.0 |   0 | u_completion_merge.g_entry\[24\].done$_SDFF_PP0_/D
   [INFO RSZ-0046] Found 2868 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 3574 hold buffers.
   wns max -2.68
   worst slack min 7.94

.. list-table::
   :header-rows: 1

   * - figure
     - placed (flow-04)
     - clock tree (flow-05)
   * - setup WNS, SS (ps)
     - +1.7 (ideal clocks)
     - -2.7
   * - setup TNS (ps)
     - 0
     - -5.4
   * - worst hold, SS and FF (ps)
     - -12.4 (ideal clocks)
     - +7.9
   * - clk latency, FF min to SS max (ps)
     - n/a
     - 163 to 525
   * - design area with macros (um2)
     - 19,725
     - 20,576
   * - utilization
     - 54.9%
     - 57.3%

The hold buffers took back 2.7 ps of setup, so the stage now ends with another setup pass.
Open: the clock gates' clock pins arrive about 200 ps before the flops they feed (setup skew
243 ps at ``clk``), and the port registers spread over more than the sign-off allows for
registers on port paths. Neither was worked on in this run.
