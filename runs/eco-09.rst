eco-09: the kit-update ECO with an SLVT driver for each slew miss, on flow-20
============================================================================

eco-09 ran ``make kit-eco eco-timing`` of commit 51fcc7c's ECO with a first electrical repair
added: the driver of each pin over a slew, capacitance or fanout limit takes its SLVT twin,
and ``repair_design`` with a 5% margin takes what remains. The base is flow-20's final
database, which repeats flow-19, so the update leaves eco-08's slew miss.

.. code-block:: text

   VT swap pass 3: 0 cells, worst setup 16.03 ps, worst hold 3.35 ps
   electrical violations after the Vt swaps: 8
   electrical repair: place11939 BUFx10_ASAP7_75t_L to BUFx10_ASAP7_75t_SL
   electrical violations after 1 driver swaps: 6
   [INFO RSZ-0034] Found 1 slew violations.
   final |     +0.0% |       0 |       0 |             1 |         0
   new cells and new footprints: 0

``repair_design`` counted the net as repaired but inserted and resized nothing: it judges the
net on its own Steiner estimate, which put the far loads at 110 ps on flow-20's placement.
Extracted with the updated rules, five loads of net11939 stayed over the bar:

.. code-block:: text

   Error: timing.tcl, 112 func at ss: setup 16.03 ps, hold 15.14 ps, 5 electrical violations
   _068302_/B1                           320.00  322.36   -2.36 (VIOLATED)

The SLVT driver took the worst load from 328.5 to 322.4 ps. The rest is the wire's own RC,
which a stronger driver does not shorten, so the ECO next splits the net (eco-10, eco-11).
