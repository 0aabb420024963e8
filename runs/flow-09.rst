flow-09: denser supply mesh, scan_out buffers, setup margin at global route
=========================================================================

This run took the fixes that signoff-02 called for through every stage from synthesis:

- the M8 mesh at a 5.4 um pitch for each net (1.6 um straps, 1.1 um apart), the SRAM grid's
  M5 straps at 1.08 um, and M5 to M8 via stacks of at most four rows of cuts;
- a BUFx2 between each chain's last flop and its ``scan_out`` port;
- a setup margin of 40 ps for the timing repair on global-route parasitics;
- a new ECO stage that repairs timing on the extracted parasitics of the routed database.

The grid was tried first on the flow-08 routed database, fed at the M9 straps as sign-off
feeds it: 1.26% drop on VDD and 1.18% on VSS, against 4.20% and 3.96% in signoff-02, and no
M6 via landing taller than 640 nm.

Results
-------

Placement and the clock tree gave the same figures as flow-08 within a few picoseconds,
because the grid uses no extra placement sites. Global routing had no overflow, and the
router converged to zero violations in eight passes and 47 minutes on 8 threads, with at
most 26 GB of memory:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 24649.
   ...
   [INFO DRT-0199]   Number of violations = 0.

.. list-table::
   :header-rows: 1

   * - figure
     - flow-08
     - flow-09
   * - setup WNS at global route after repair (ps)
     - +0.4
     - +40.1
   * - worst hold at global route, SS / FF (ps)
     - +12.2 / +5.2
     - +10.5 / +9.8
   * - slew misses at global route
     - 1
     - 2 (479 ps at ``_082404_/A``, 322 ps at ``test_mode_buffer932/Y``)
   * - global-route wire length (um)
     - 797,919
     - 797,544
   * - routed wire length (um)
     - 669,363
     - 669,246
   * - detailed-route passes to zero violations
     - 8 (50 min)
     - 8 (47 min)

What failed
-----------

The ECO stage read the routed database, extracted it with the kit's rules and found setup
at SS 27 ps short, although the global-route estimates had shown 40 ps to spare:

.. code-block:: text

   wns max -26.79
   tns max -66.00
   worst hold ff 2.36

Its timing repair then stopped on the first net that it tried to rebuffer:

.. code-block:: text

   [ERROR RSZ-0074] Failed to build tree from global routes for pin 'place13463/Y' net13463 ... found route to 1 pins, expected 31

Rebuffering builds its buffer tree from the net's global route, and a session that opens a
routed database and starts the incremental router holds no complete global route for some
nets. No eco.odb was written, so fill, GDS and sign-off did not run on this route.

Fix, in the next run
--------------------

The ECO stage repairs setup by sizing, Vt swap and pin swap only (``-skip_buffering``,
``-skip_gate_cloning``), and locks every cell that kept its master and place while the
changed cells are legalized, so that only their nets are routed again.
