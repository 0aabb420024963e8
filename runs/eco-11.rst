eco-11: the kit-update ECO with load splitting and a route, on flow-20
=====================================================================

eco-11 ran ``make kit-eco eco-timing eco-check`` of commit d3559e3's ECO (the route step with
the clock tree's non-default rules taken off, and the footprint changes made before the setup
swaps) on flow-20's final database, whose update leaves eco-08's slew miss. 8 threads, from
05:37 to 06:20 on 2026-12-24.

.. code-block:: text

   electrical violations with the updated kit: 8
   electrical repair: place11939 BUFx10_ASAP7_75t_L to BUFx10_ASAP7_75t_SL
   electrical violations after 1 driver swaps: 6
   electrical repair: net11939 split by slew_split_018422 (BUFx8_ASAP7_75t_L)
   worst hold 3.35 ps before hold repair
   new cells and new footprints: 1
   eco: fill cells removed around changed cells: 1618
   eco: nets to route again: 2 (net11939, slew_split_net_018422)
   eco: nets without wires before the detailed route: 3
   eco: non-default rules taken off 143 nets
   [INFO DRT-0199]   Number of violations = 76.      (first pass, 9.6 min, 29.4 GB peak)
   [INFO DRT-0199]   Number of violations = 0.       (seventh pass)
   [INFO DPL-0001] Placed 1615 filler instances.
   VT swap pass 3: 0 cells, worst setup 16.03 ps, worst hold 3.35 ps

The router still passes over the whole die twice (about 10 minutes each), but with three nets
to route its first pass left 76 violations instead of eco-05's 422 after 64 passes, and it
ended clean. Extracted with the updated rules (``make eco-timing``), one session a mode and
corner:

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup
     - hold
     - slew, capacitance, fanout
   * - func, SS
     - +15.99 ps
     - +15.12 ps
     - 0 violations
   * - func, FF
     - +247.64 ps
     - +3.35 ps
     - 0
   * - shift, SS
     - +4366.26 ps
     - +24.50 ps
     - 0
   * - shift, FF
     - +4630.86 ps
     - +3.35 ps
     - 0

eco-09, the same ECO without the split, failed ``make eco-timing`` on five loads of net11939 at
up to 322.4 ps, so the split is what mends eco-08's miss. ``make eco-check``: no banned cell,
SLVT 16.4%, and 119 of 68,258 instances changed (0.17%): one added, 118 resized (117 setup
swaps and the driver), none moved. Fill is outside those counts.

``signoff run ... -D variant=eco -D suffix=-eco --only frozen,routing,electrical,placement`` on
the eco-11 database passed all four (``frozen`` 7 of 7 items, ``electrical`` 13 of 13, ``routing``
6 of 6), so the
split and its route keep every start cell in place and leave no slew miss by the sign-off's own
reading. The rest of the sign-off did not run on eco-11.

Hold repair was not exercised here, since the worst hold stayed above its 2 ps margin.
