Rendezvous striping engine: integration notes
=============================================

These notes are for the NIC top that instantiates ``rendezvous_engine``. The ports and
registers are defined in *Rendezvous striping engine: interface*; sizes and the floorplan
are in *Rendezvous striping engine: plan*. Two databases are handed off: the base, signed
off on the kit as installed, and the kit-update ECO of that base. Both have the same
outline, pins, logic and placement; they differ only in the Vt of the cells that the ECO
swapped. Figures name the run that made them.

Outline and pins
----------------

The die is 150.606 x 237.600 um. Pins sit on all four edges, on the layers below.

.. list-table::
   :header-rows: 1

   * - edge
     - layer
     - pins
   * - west
     - M4
     - ``host_desc_valid``, 34 of ``host_desc_data``, 33 of ``host_cpl_data``
   * - west
     - M6
     - ``host_desc_ready``, 222 of ``host_desc_data``, ``host_cpl_valid``, ``host_cpl_ready``,
       95 of ``host_cpl_data``
   * - east
     - M4
     - ``rail_cmd_valid``, 92 of ``rail_cmd_data``, ``rail_cpl_valid``, 128 of ``rail_cpl_data``
   * - east
     - M6
     - ``rail_cmd_ready``, 92 of ``rail_cmd_data``, ``rail_cpl_ready``, 128 of ``rail_cpl_data``
   * - north
     - M5
     - ``clk``, ``reg_clk``, ``rst_n``, ``reg_req``, ``reg_ack``, 8 of ``reg_addr``, 16 of
       ``reg_wdata``, 16 of ``reg_rdata``, 2 of ``status_rail_up``, 2 of ``status_rail_fenced``
   * - north
     - M7
     - ``reg_rst_n``, ``reg_write``, ``reg_error``, 8 of ``reg_addr``, 16 of ``reg_wdata``,
       16 of ``reg_rdata``, 2 of ``status_rail_up``, 2 of ``status_rail_fenced``
   * - south
     - M5
     - ``scan_en``, 4 of ``scan_in``, 4 of ``scan_out``
   * - south
     - M7
     - ``test_mode``, 4 of ``scan_in``, 4 of ``scan_out``
   * - block
     - M8, M9
     - ``VDD`` and ``VSS``

Descriptors take the northern half of the west edge and records the southern half. Rail 0
is at the north of the east edge and rail 3 at the south. The rail engines sit at the die's
SerDes edge, so the east edge should face them with no retiming stage between. Signals use
M2 to M7 inside the block. M8 and M9 carry the power grid, and the top connects to the
block's VDD and VSS on M9 from its own straps or bumps.

Port budgets
------------

Budgets are the delay outside the block as a share of the period of the port's clock,
counted from the mean clock arrival at the block's registers. Every port is timed with a
BUFx4_ASAP7_75t_R driver and a 4 fF load.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - outside the block
   * - ``rail_cpl_*`` (in and out)
     - ``clk``
     - 65% (783 ps)
   * - ``rail_cmd_*``
     - ``clk``
     - 45% (542 ps)
   * - ``host_*``
     - ``clk``
     - 40% (482 ps)
   * - ``status_*``
     - ``clk``
     - 50% (602 ps)
   * - register port
     - ``reg_clk``
     - 50% (5 ns)
   * - ``scan_in``, ``scan_out``
     - shift clock
     - 50% (5 ns)

Clocks
------

``clk`` (830.08 MHz) and ``reg_clk`` (100 MHz) are asynchronous. The tree of ``clk`` starts
at the middle of the north edge. The top balances its own tree to the mean arrival at the
block's registers below, since the port budgets count from it. The figures come from
``make port-clocks``, which extracts the routed database and times one corner a session.
Port skew is the largest distance of a port register's clock arrival from the mean.

.. list-table::
   :header-rows: 1

   * - clock, corner
     - base: mean arrival, port skew (ps)
     - ECO: mean arrival, port skew (ps)
   * - ``clk``, SS
     - 325.4, 38.5
     - 333.7, 39.3
   * - ``clk``, FF
     - 192.1, 31.6
     - 196.4, 32.3
   * - ``reg_clk``, SS
     - 76.2, 1.1
     - 77.6, 1.2
   * - ``reg_clk``, FF
     - 43.8, 1.0
     - 44.5, 1.1

The base figures are from run flow-29 and the ECO figures from run eco-14 (commit 5328ae4). The
sign-off of each (signoff-26 and signoff-27) reads the same mean at SS, and a port skew of
38.5 and 39.3 ps. The limit on port skew is 60.2 ps for ``clk``. At TT the sign-off puts the
mean ``clk`` arrival at 239.7 ps (base) and 245.5 ps (ECO). The descriptor registers at the
west pins sit behind clock gates and arrive earliest, 38.5 ps ahead of the mean at SS, and the
record queue's registers at the west pins latest, 20.5 ps behind it.

Hold inside the block is +2.1 ps at FF on the base and +2.2 ps on the ECO database. Sign-off's
closing notes for this kit report hold inside a block 4 to 6 ps worse in flat timing at a top
than in the block alone, so a top that times this block flat should expect hold misses inside
it and leave room for hold buffers; the block's own margin was not raised for it.

Resets
------

- ``rst_n`` and ``reg_rst_n`` may be asserted at any time and are synchronized inside. Each
  pulse lasts at least 32 ``clk`` cycles and 3 ``reg_clk`` cycles.
- After a core reset every rail is fenced. Software brings each rail engine down and up
  (``status_rail_up`` low, then high) and writes ``RAIL_RELEASE`` before the rail gets
  traffic. Rail engines that are reset together with the core satisfy this if their
  ``status_rail_up`` rises after the core's reset ends.

Scan
----

``scan_en`` and ``test_mode`` are 0 in functional operation. In shift mode both are 1 and
both clocks run at 10 ns. Seven chains carry ``clk`` flops and one carries ``reg_clk``
flops, so no chain changes clock. The chains enter at ``scan_in[7:0]`` and leave at
``scan_out[7:0]``, and every scan flop of this kit has only an inverted output, so a chain
may invert the data it shifts. ``make scan-shift`` shifts a pattern through every chain of
the final netlist.

.. list-table::
   :header-rows: 1

   * - chain
     - in, out
     - clock
     - flops
   * - 0 to 6
     - ``scan_in[0]`` to ``scan_in[6]``, ``scan_out[0]`` to ``scan_out[6]``
     - ``clk``
     - 1,205 or 1,206 each (chains 1, 3, 5 and 6 hold 1,206)
   * - 7
     - ``scan_in[7]``, ``scan_out[7]``
     - ``reg_clk``
     - 82

A shift of a chain of N flops takes N cycles of 10 ns, so a full load of the longest chain
takes 12.06 us.

Power
-----

One supply, VDD and VSS, on M8 and M9. The block's static IR drop limit is 3% of the supply
at its own pins. The drop of the top's grid adds to it, so the top keeps its own share of
the chip's budget. The SRAM power used for the analysis is 3.0 mW per 256x128, 1.5 mW per
128x64 and 0.6 mW per 32x46 and 64x64 macro, 30.6 mW in all.

.. list-table::
   :header-rows: 1

   * - figure
     - base (signoff-26)
     - ECO (signoff-27)
   * - static IR drop, VDD
     - 1.26% (8.8 mV)
     - 1.26% (8.8 mV)
   * - static IR drop, VSS
     - 1.18% (8.3 mV)
     - 1.18% (8.3 mV)
   * - power at TT on the workload run
     - 127.1 mW, of which 106.9 mW in the SRAMs
     - 127.3 mW

The worst drop of each net is at a command FIFO on the east edge. The SRAM figures are the
flat values above, so power and IR drop are estimates.

Kit update
----------

The kit update bans every fractional-drive cell in the R, L and SL libraries and every SLVT
sequential cell, and raises wire capacitance per unit length by 15% on M1 to M3 and 8% on M4
to M7. ``eco/kit_update.py`` derives the ban list (249 cells), the routing layers' RC and the
extraction rules from the installed platform into ``build/kit``. The ECO starts from the
base's final database. It first mends what the update breaks electrically: the driver of a
slew, capacitance or fanout miss takes its SLVT twin, and a net still over the bar has its far
loads split onto a new buffer, legalized alone and routed with its nets (hold misses would
get hold buffers the same way). It then swaps logic cells on the paths that the update made
slow to their SLVT twins. The table is from flow-29 and eco-14 (commit 5328ae4). The base keeps
every slew within 278 ps extracted, so the update raised no pin over the 320 ps bar and the
ECO only swapped; its slew repair was shown on the earlier eco-08 miss in eco-11.

.. list-table::
   :header-rows: 1

   * - figure
     - base (flow-29)
     - with the updated kit, before the ECO
     - after the ECO (eco-14)
   * - setup slack at SS (ps)
     - +25.9
     - -18.0
     - +18.1
   * - hold slack at FF (ps)
     - +2.1
     - +2.2
     - +2.2
   * - worst slew at SS (ps, limit 320)
     - 276.5
     -
     - 295.5
   * - standard cells changed
     -
     -
     - 207 Vt swaps (0.32%), none added, removed or moved
   * - SLVT share
     - 15.7%
     -
     - 16.0%

The ECO database keeps the base's outline, pins, macros, placement and wires. Only the Vt of
207 logic cells differs. Both databases passed sign-off (signoff-26 and signoff-27). An ECO
may add buffers and fill around them, never move or remove a start cell.

Rebuilding the databases
------------------------

``make signoff`` builds everything from a clean checkout: the base into ``build/flow``, its
sign-off and checks, the kit and the ECO into ``build/kit`` and ``build/eco``, the ECO's
sign-off and checks, and the views of both. ``make gds`` rebuilds the base alone and
``make eco-timing eco-gds`` the ECO on top of it. Each stage is redone only when the content
of its inputs changes.

Hand-off views
--------------

``make views`` writes, for each database, into ``build/views/base`` and ``build/views/eco``:
the GDS, an abstract LEF, the final netlist, Liberty timing views at SS, TT and FF, SPEF at
each corner (the ECO's from the updated rules), and the SDC of each mode. Each Liberty view
is written in an OpenROAD session of its own, from the SDC without ``set_driving_cell``, so
the top supplies its own drivers. The SRAM views are typical-only, so any figure that rests
on them is an estimate.
