flow-28-grt: the clock trunk's usage of 200 in the global router
================================================================

flow-28's congestion report gave the clock trunk net ``clknet_1_0_0_clk_regs`` a usage of 200
against a capacity of 18 on 27 horizontal edges, and flow-28's record left the cause open. This
run reads flow-28's global-route database and routes it again with the stage's settings
(``set_routing_layers -signal M2-M7 -clock M6-M7``, the layer adjustments of the global-route
stage, ``constraints/func.sdc`` read so that the router finds the 1,480 clock nets, 4 threads),
with ``-congestion_iterations 0 -allow_congestion``: once as the database stands, and once with
the non-default rules taken off every net. Nothing else differs between the two.

Cause
-----

The tree builder gives its root and trunk nets non-default rules, 67 rules on 142 nets (on M6
and M7, ``CTS_NDR_1`` doubles the spacing to 64 nm), so the router counts each of those nets as
two tracks. Where no layer of the net's range has two tracks left, the installed global router
charges the net one hundred times that cost on the edge, 200 in all. This surcharge is
described, and its refund on rip-up mended, in the OpenROAD pull request "GRT: fix NDR usage
during 2D rip-up", which the installed OpenROAD (26Q2) predates. The usage of 200 is therefore
not wiring, and the overflow that it adds is what the extra iterations clear by rerouting nets
on every layer, the SRAM branches among them (flow-28's record, Global route).

.. code-block:: text

   with the rules        M6  5 /  0 / 247   M7  2 /  4 / 78   Total  8 / 11 / 470
   rules taken off       M6  4 /  0 / 105   M7  0 /  3 / 29   Total  5 / 10 / 198

.. list-table::
   :header-rows: 1

   * - first route, no extra iterations
     - with the rules
     - rules taken off
   * - total overflow
     - 470
     - 198
   * - congested edges in the report
     - 298
     - 72
   * - edges with a usage of 200
     - 47 (clknet_1_0_0_clk_regs 27, clknet_2_0_0_clk_regs 17, clknet_2_3_0_clk_regs 2, one merge
       window entry clock 1)
     - 0
   * - wirelength
     - 814,429 um
     - 813,543 um

What follows
------------

The global-route stage keeps the branch guides of its first route (commit 09b5593), which holds
the SRAM branches on M6 and M7 whatever the surcharge does. Taking the rules off the trunk
before global route would remove most of the overflow at its cause, but it also changes the
trunk's spacing, and so its coupling and the SRAM clock offsets, so it was not made in the
release candidate's flow. The remaining overflow of 198 without the rules is cleared by the
extra iterations as before. Neither route was carried on to detailed routing.
