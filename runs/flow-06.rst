flow-06: clock tree with an own buffer for each SRAM clock
==========================================================

The RTL had changed again (57,592 cells at placement, 7,635 um2 of scan-netlist cells), so the
floorplan came out smaller, 150.498 x 237.600 um, and the south channels narrowed to 12.5 um,
now without cells. Placement met setup at SS and the floorplan check was clean:

.. code-block:: text

   0* | ... | -490.990 | ... | -268279.1 | 1488 | u_host_intake.check_tag\[55\]$_DFFE_PP_/D
   final | ... |   3.619 | ... |       0.0 |    0 | u_host_intake.generation\[248\]$_SDFFE_PP0P_/D
   check_floorplan: clean

The worst path before repair runs from ``u_host_intake.spare_valid`` to the descriptor check
registers of the same unit: 13 logic levels, most of the delay in the fan-out of that one flop.

Clock tree
----------

With the SRAM clock pins hung straight on leaf nets as in flow-05, one record FIFO sat 184.6 ps of
wire behind its tap at FF and hold stopped at -71.0 ps:

.. code-block:: text

   184.57  422.95 ^ u_record_queue.u_fifo_hi.u_macro/wclk (fakeregfile_64x64)
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   worst slack min -71.03

Each SRAM clock pin loads 25 fF, so two of them slow any leaf net. Each SRAM now has its own
BUFx8 beside its clock pins, fed two buffer stages above the nearest ungated leaf. Trials that
picked taps by arrival alone wandered onto trunk nets across the die, and one stage above the
leaf left the pins 0 to 14 ps behind their flops. With two stages the pins lead the flops of
their leaf by 13.1 to 45.4 ps, most between 17 and 30 ps (build/flow/reports/cts_sram_clocks.txt).

.. list-table::
   :header-rows: 1

   * - figure
     - placed
     - clock tree
   * - setup WNS, SS (ps)
     - +3.0 (ideal clocks)
     - +0.6
   * - setup TNS (ps)
     - 0
     - 0
   * - worst hold, SS and FF (ps)
     - -11.5 (ideal clocks)
     - +6.3
   * - hold buffers
     - n/a
     - 3,461
   * - standard cells
     - 57,592
     - 63,399
   * - SLVT share
     - 16.1%
     - 14.8%
   * - standard-cell area with taps (um2)
     - 8,498
     - 9,138
   * - utilization
     - 54.7%
     - 56.5%
   * - clk latency, FF min to SS max (ps)
     - n/a
     - 150 to 496

Timing here uses placement estimates of the wires. Open: the clock gates' clock pins still
arrive about 300 ps before the latest flops (setup skew 324 ps at ``clk``), and the spread of
the port registers around the mean arrival has not been measured against the sign-off's limit.
