eco-13: the kit-update ECO of flow-23, for release 1.1
======================================================

Run by the same make signoff of commit 4a1106b as flow-23 (``make kit eco-gds eco-timing``), on
flow-23's final database, with the kit that ``eco/kit_update.py`` derives from the installed
platform.

.. code-block:: text

   with the updated kit, before any change: setup -12.24 ps at SS, hold +2.59 ps at FF
   electrical violations with the updated kit: 0        (no driver swap, no split)
   worst hold 2.59 ps before hold repair                (above the 2 ps margin: no hold buffer)
   new cells and new footprints: 0                      (no route)
   VT swap passes: 186, 3, 3, 4, 0 cells -> 196 swaps to SLVT twins
   make eco-timing, extracted with the updated rules:
     func SS  setup +13.57 ps  hold +18.84 ps   func FF  hold +2.59 ps
     shift SS hold +25.59 ps   shift FF hold +2.59 ps   slew, capacitance, fanout: 0 violations
   eco-check: base 68,285 cells, added 0, removed 0, resized 196, moved 0 (0.29%)

The base's slew margin held: with 15% more wire capacitance no pin reached the 320 ps bar (worst
285.7 ps at SS in signoff-20), so the ECO's electrical repair had nothing to do; it was shown on
eco-08's miss in eco-11. The ECO's sign-off with ``--record`` (signoff-20) gave SIGNOFF PASS,
28 passed, with the frozen check passing (196 cells resized, none added, removed or moved, no
net rerouted).
