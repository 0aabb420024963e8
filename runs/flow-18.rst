flow-18: clean make signoff with an aim per SRAM, stopped by a routed hold miss
===============================================================================

``make signoff THREADS=8 SIGNOFF_RECORD=--record`` ran from a fresh clone of commit 52ec806
with an empty build folder, from 18:30 on 2026-12-23. The only change against flow-17 is the
SRAM clock trim at global route, which aims each SRAM at 25 ps ahead less the mean distance
between its routed offset and its trim figure in flow-16 and flow-17, in place of one aim of
23.5 ps and a long-branch allowance.

Global route gave +41.05 ps of setup and +9.34 ps of hold at FF on its estimates, and the
detailed route ended with no violation. The base's routed-database stage then stopped, and
with it the run:

.. code-block:: text

   VT swap pass 1: 43 cells, worst setup 21.49 ps, worst hold -2.52 ps
   VT swap pass 2: 0 cells, worst setup 21.49 ps, worst hold -2.52 ps
   Error: eco.tcl, 109 after the ECO, setup 21.49 ps and hold -2.52 ps

Hold at FF
----------

Three endpoints missed hold at FF on the extracted route, and three more were under +2.5 ps:

.. code-block:: text

   -2.52  rail_cpl_data[76]  -> u_completion_port_1.capture_data[12]/D
   -0.95  rail_cpl_data[74]  -> u_completion_port_1.capture_data[10]/D
   -0.73  scan_in[1]         -> u_reassignment.row_last_bytes[8]/SI
   +0.24  rail_cpl_data[78]  -> u_completion_port_1.capture_data[14]/D

All are input ports, whose budgets count from the register nearest the mean ``clk`` arrival
when the constraints are read. Global route read them once, on placement estimates, and took
``u_host_intake.generation[98]``, whose early arrival at FF on global-route parasitics is
207.75 ps. The sign-off reads them on extracted parasitics and takes
``u_stripe_planner.waiting[2][4]`` at 191.05 ps. Hold repair therefore saw the two worst
paths at +10.70 and +11.84 ps, above its 10 ps margin, and left them alone. A Vt swap on the
routed database cannot mend them, because the hold buffers on these paths are already RVT and
the scan input path has no other cell. Global route now reads the constraints again on its own
parasitics before timing repair (commit 21a4e01). On a trial global route that still took
``u_host_intake.busy[28]``, at 207.10 ps, so hold repair also gives the core-clock input
ports 17 ps more margin, the distance that the reference moved here (commit 815d745).

SRAM clock pins
---------------

``make port-clocks`` was run by hand on the routed database (``route.odb``, FF, extracted). The
trim figure is the offset at global route, and the distance is routed minus trim:

.. list-table::
   :header-rows: 1

   * - SRAM
     - aim
     - global route (trim)
     - routed
     - distance
     - flow-16, flow-17
   * - ``u_command_queue_0.u_fifo``
     - 22.5
     - 21.1
     - 24.0
     - +2.9
     - +2.8, +2.1
   * - ``u_command_queue_1.u_fifo``
     - 28.7
     - 28.6
     - 27.3
     - -1.4
     - -3.2, -4.2
   * - ``u_context_store.u_ram``
     - 20.4
     - 19.8
     - 22.5
     - +2.7
     - +5.0, +4.1
   * - ``u_progress_counter_1.u_bank1``
     - 26.8
     - 26.3
     - 27.7
     - +1.4
     - -1.7, -1.9
   * - ``u_progress_counter_3.u_bank0``
     - 22.2
     - 21.2
     - **19.1** (rclk 18.6)
     - -2.1
     - +3.0, +2.5
   * - ``u_record_queue.u_fifo_hi``
     - 18.6
     - 18.1
     - 23.3
     - +5.2
     - +5.6, +7.2
   * - ``u_record_queue.u_fifo_lo``
     - 33.5
     - 30.5
     - 22.9
     - -7.6
     - -9.1, -7.9

The other twelve SRAMs landed between 22.7 and 26.6 ps, within 1.4 ps of the distance that
the trim assumed. Both record FIFOs are now inside the window, 23.3 and 22.9 ps ahead. 18 of 19 SRAMs
are inside, and ``u_progress_counter_3.u_bank0`` is 0.9 ps short of it. Its last buffer went
from BUFx10 to BUFx6f under the new aim, and its distance changed sign. Each SRAM whose
distance moved by more than 1.5 ps from the assumed one had a buffer of another size than in
flow-17. The drift table now takes the
mean of flow-16 to flow-18 (commit 21a4e01).

Not run
-------

The base's sign-off, our own checks on the final database, the kit-update ECO and the views
were not reached.
