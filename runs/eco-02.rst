eco-02: kit-update ECO on flow-12, inside the first clean make signoff
=====================================================================

The kit-update ECO ran as part of ``make signoff`` on the flow-12 base (commit 55aaed5). The
base had failed sign-off on a scan-input hold path (signoff-06), and the ECO carried that miss
along. It did not sign off.

Before the ECO, on the updated extraction rules:

.. code-block:: text

   mode func, corner ss: setup WNS -11.59 ps, TNS -34.5 ps, 7 failing endpoints
     register to register, u_completion_merge  7 endpoints, worst -11.59 ps
       (u_completion_port_3.skid_valid$_SDFF_PP0_/QN to u_completion_merge.merged_new[3]$_SDFF_PP0_/D)
   mode func, corner ff: hold WNS -2.28 ps, 2 failing endpoints
     port to register, u_reassignment      -2.28 ps (scan_in[1] to u_reassignment.row_last_bytes[8]$_DFFE_PP_/SI)
     port to register, u_completion_port_1 -0.42 ps (rail_cpl_data[75] to u_completion_port_1.capture_data[11]$_DFF_P_/D)
   slew, capacitance and fanout violations at SS: 16

Eight passes of Vt swaps changed 132 cells (0.2%) and took setup at SS to +8.93 ps. The SLVT
share is 16.6%. The sign-off of the ECO variant then read:

.. code-block:: text

   FAIL  clocks       fail port_skew/func/SS/clk: 0.060558 ns (at most 0.060235),
                      u_host_intake.descriptor[70]$_DFF_P_/CLK at 0.2943, mean 0.3549; 10 of 1383 port registers over
   FAIL  electrical   fail slew/func/SS: 16 pins over; worst _096486_/A2 0.3315 ns (at most 0.32)
   FAIL  slack        fail hold/func/FF: -0.002285 ns, scan_in[1] to u_reassignment.row_last_bytes[8]$_DFFE_PP_/SI
   ERROR drc, lvs     there is no file build/eco/final.gds
   SIGNOFF FAIL rendezvous_engine-eco (not signed off): 24 passed; failed: drc, lvs, slack, clocks, electrical
   PASS  frozen       7 of 7 items passed

Causes:

- The port skew of flow-12 (58.4 ps at SS) rose to 60.6 ps with the slower wires, over the
  60.2 ps limit. The gated descriptor registers at the west pins arrive early, and the SRAM
  branches that the new taps hang on trunk nets made the rest of the tree later (flow-12). The
  cause is in the base's clock tree, and the ECO has no means to move it.

- The 16 slew misses are the loads of two nets, each driven by the QN of an SDFHx1 flop of the
  merge window (``g_entry[1].bitmap[7]`` and ``g_entry[17].bitmap[28]``, seven loads each).
  The update's extra wire capacitance took them from under the 320 ps limit to 328 and
  332 ps. A flop keeps its Vt, and the next drive strength is one site wider, so only a
  resize with legalization and routing, or a buffer, can mend them. The ECO does neither yet.
  On the base side, repairing slew with a margin at global route would leave room for the
  update, as the setup margin does.
- The hold miss is the base's own (signoff-06), reduced from -4.3 to -2.3 ps by the slower
  wires. The ECO read the SDC before the parasitics, so it took another reference register
  than sign-off and saw +3.6 ps. Commit ea2cacf reads the parasitics first.
- The ECO's own timing check failed on the slew misses, and ``make`` then did not build the
  ECO's GDS, so drc and lvs could not run. ``make signoff`` now builds the GDS first.

The frozen check passed: the ECO kept logic, ports, placement, clock tree, pins, pin order and
outline of the base, with 132 cells resized and none added, removed or moved.
