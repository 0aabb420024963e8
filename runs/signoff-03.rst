signoff-03: whole sign-off of flow-10 after the first Vt-swap ECO
=================================================================

``signoff run signoff/rendezvous_engine.toml -j 8 --record`` ran on the flow-10 database
(Vt-swap ECO, fill, stream) and took 15 minutes. It ended in SIGNOFF FAIL with 22 checks
passed. Every signoff-02 miss was gone, so all five pending rows were stale:

.. code-block:: text

   fail pending/setup/func/SS: nothing fails under the pending row rendezvous_engine:slack:setup/func/SS: remove the row
   pass drop/VDD: 1.2563 % (at most 3), 8.79 mV at u_command_queue_3.u_fifo.u_macro (130.372, 52.224)
   pass drop/VSS: 1.1803 % (at most 3), 8.26 mV at u_command_queue_2.u_fifo.u_macro (130.372, 109.776)

Setup at SS was +23.8 ps, hold +4.4 ps at SS and +4.6 ps at FF, port skew of ``clk`` 35 ps
at SS (limit 60 ps), and no scan_out port lacked its buffer. Three new faults came up.

What failed
-----------

- Routing and DRC. The routing check found 19,194 M2 minimum-area violations and some 9,500
  corner-spacing ones, and the deck 17,937 V1 enclosures by M2, all in the routed database
  that the router had left clean. The router's patches were gone: the route database held
  124,381 patch rectangles in its DEF and the final one none. A test in a scratch session
  showed that ``extract_parasitics`` drops them, and the ECO stage had extracted in the same
  session that wrote the database.
- LVS. Six pieces of M2 of a few nanometres were missing from the GDS:

  .. code-block:: text

     fail gds/wires: 6 wires, vias or pins of the database are missing from the GDS: on M2 at 118.554 41.535 um, ...

  The DEF has wires such as ``VIA23 ( 118560 * ) ( 118557 * 0 )``: a segment with the default
  extension followed by a 3 nm one with none. KLayout's DEF reader gives the whole run the
  last point's extension, so the first segment loses its own (118.551 to 118.557 um). The
  DEF of an unextracted database has no such run (no split was needed on the flow-10
  route), so these runs are the extraction's rewrite of the wires as well.
- Slew. One pin is over the 320 ps limit in every mode and corner, 414 ps at SS:

  .. code-block:: text

     fail slew/func/SS: 1 pins over; worst _082404_/A 0.4138 ns (at most 0.32)

  ``test_mode`` enters at the south edge, and its input buffer drives a single inverter of the
  register port's reset synchronizer at the north edge, 274 um away. Timing repair leaves the
  net alone because its value is held by case analysis in both modes. Global routing had shown
  it at 479 ps in flow-09 and flow-10.

Fixes
-----

- Extraction for the ECO runs in a stage of its own (``route.spef``), and the ECO stage
  writes its database before its last extraction.
- The stream step splits a DEF run before a point with its own extension, so that every
  segment keeps its extensions (479 splits on this DEF). A scratch run of ``--only lvs`` on
  the new GDS passed (7 of 7). It stays as a guard, and passes the router's patches through.
- The slew. The ECO stage was first given a step that put a buffer every 70 um on a
  single-load net over the limit (three on ``test_mode``) and routed the changed nets in
  detail. Ending the incremental global route removed the wires of more nets than the
  buffers' (3,400 um of M2), and the detailed router then stood at 394 and 357 violations
  after two passes of 10 minutes each, 356 of them M1 and M2 spacing, so it was stopped. The
  repair moved to the global-route stage instead (run flow-11).
- Our own check of cells counted the fill on the final database into utilization (89.3%). It
  now leaves fill out and reads 56.2%.

Our own checks on this database passed: banned cells and SLVT share (16.5%), the scan shift
through all eight chains and its broken-chain case, the floorplan check, four-state reset and
port clocks.
