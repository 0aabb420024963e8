Rendezvous striping engine: integration notes
=============================================

These notes are for the NIC top that instantiates ``rendezvous_engine``. The ports and
registers are defined in *Rendezvous striping engine: interface*; sizes and the floorplan
are in *Rendezvous striping engine: plan*.

Placement at the top
--------------------

- The block is a hard macro with its pins on four edges: the host links on the west edge
  (descriptors on the northern half, records on the southern half), the four rails on the
  east edge (rail 0 at the north), the register port, rail status, clocks and resets on the
  north edge, and the scan ports on the south edge. East and west pins are on M4 and M6,
  north and south pins on M5 and M7.
- The rail engines sit at the die's SerDes edge, so the block's east edge should face
  them with no retiming stage between. The rail completion ports leave 392 ps inside the
  block and assume 783 ps outside it.
- Signals use M2 to M7 inside the block. M8 and M9 carry the block's power grid, with the
  block's VDD and VSS pins on M9; the top connects to them from its own M9 straps or bumps.

Clocks and resets
-----------------

- ``clk`` (830.08 MHz) and ``reg_clk`` (100 MHz) are asynchronous. The block's tree
  for ``clk`` starts at the middle of the north edge. Port budgets count from the mean
  clock arrival at the port registers, so the top balances its tree to the block's
  insertion delay given in the Liberty view.
- ``rst_n`` and ``reg_rst_n`` may be asserted at any time and are synchronized inside. Each
  pulse lasts at least 32 ``clk`` cycles and 3 ``reg_clk`` cycles.
- After a core reset every rail is fenced. Software brings each rail engine down and up
  (``status_rail_up`` low, then high) and writes ``RAIL_RELEASE`` before the rail gets
  traffic. Rail engines that are reset together with the core satisfy this if their
  ``status_rail_up`` rises after the core's reset ends.
- ``scan_en`` and ``test_mode`` are 0 in functional operation. In shift mode both clocks run
  at 10 ns; seven chains carry ``clk`` flops and one carries ``reg_clk`` flops.

Power
-----

- One supply, VDD and VSS. The block's static IR drop target is 3% of the supply at its own
  pins. The drop of the top's grid adds to it, so the top keeps its own share of the chip's
  budget.
- The SRAM power used for the block's analysis is 3.0 mW per 256x128, 1.5 mW per 128x64 and
  0.6 mW per 32x46 and 64x64 macro, 30.6 mW in all.

Hand-off views
--------------

``make views`` writes the timing views per corner, each in a session of its own, and the
flow writes the final netlist, DEF, GDS and the SDC of each mode. The SRAM views are
typical-only, so any figure that rests on them is an estimate.
