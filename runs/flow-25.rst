flow-25: make signoff of b9f63d9 from a fresh clone, stopped in the routed trim
===============================================================================

``make signoff THREADS=8 SIGNOFF_RECORD=--record`` of commit b9f63d9 (the held-stripe
reassignment with its tests) in a fresh clone with an empty build folder, started at 00:22 on
2026-12-25. Every stage up to the routed, extracted database passed; the routed trim then
stopped the run, so no sign-off call, own check, kit-update ECO or view was reached, and the
mended RTL has no signed-off layout.

To the routed database
----------------------

.. list-table::
   :header-rows: 1

   * - stage
     - figure
   * - synthesis
     - 58,914 cells
   * - floorplan
     - frozen outline, 53.0% of the core
   * - place
     - 59,121 cells, SLVT 17.1%, 55%
   * - cts
     - setup +5.5 ps, hold +5.6 ps (estimates)
   * - grt
     - no overflow; setup +40.8 ps, hold +14.1 ps at SS and +10.0 ps at FF (estimates);
       65,842 cells; every SRAM within 1.7 ps of the aim of 25 ps
   * - route
     - 682,747 um of wire, 0 violations after 53 minutes (26.6 GB peak)

Routed trim
-----------

Measured on the extracted route, five SRAMs lay outside the inner window of 21.5 to 28.5 ps
(round 1, mean ``clk`` arrival 201.2 ps at FF):

.. code-block:: text

   u_command_queue_0.u_fifo.u_macro      29.5/28.6 ps ahead   Vt mix, 26.6/25.8
   u_command_queue_1.u_fifo.u_macro      18.1/17.3            last buffer BUFx10 to BUFx12f, 22.1/21.3 on the old wires
   u_context_store.u_ram.u_macro         35.6                 Vt mix, 28.0
   u_progress_counter_0.u_bank1.u_macro  19.6/18.7            last buffer BUFx6f to BUFx16f, 26.5/25.7 on the old wires
   u_record_queue.u_fifo_hi.u_macro      31.5/32.1            Vt mix, 27.7/28.2
   u_record_queue.u_fifo_lo.u_macro       9.5/10.2            last buffer BUFx16f to BUFx12f, 11.7/12.5 on the old wires

The round's route (18 nets without wires: the six nets of the resized buffers and those that
the round's Vt swaps had touched) then stopped in the router's first pass:

.. code-block:: text

   [ERROR DRT-1231] Pin u_completion_merge.g_entry\[13\].bitmap\[17\]$_DFF_P_/SE does not have access point
   Error: trim.tcl, 248 DRT-1231
   make: *** [flow/flow.mk:132: build/flow/trim.odb] Error 1

This is the error that stopped eco-04 and eco-05 at a scan pin that no change had touched.
``legalize_and_route`` has no second attempt for it.

The record FIFO
---------------

Even without the crash the trim could not have closed ``u_fifo_lo``. Its branch runs 135.9 um
from the tap ``clkbuf_1_0_0_clk_regs`` to a BUFx16f beside the macro, two buffers in all.
Clock tree and global route put it 24.1 and 25.1 ps ahead; routed and extracted it is 9.5 ps
ahead, 15.6 ps later than the estimate (flow-23's lay 17.5 ps ahead before its trim). The branch
net carries 2.57 kOhm and 30.5 fF in the SPEF. Every size of both buffers, LVT, on the routed
wires (an OpenROAD session of its own on ``route.odb`` and ``route.spef``, with the trim's
measurement procedures; the probe is not kept in the tree):

.. code-block:: text

   first \ last   BUFx4   BUFx6f  BUFx8   BUFx10  BUFx12f BUFx16f
   BUFx4          -26.1    -6.0   -11.9    -6.7    -0.7    -3.1
   BUFx6f         -16.0     3.8    -1.9     3.3     9.3     6.9
   BUFx8          -19.2     0.5    -5.0     0.1     6.1     3.8
   BUFx10         -16.6     3.1    -2.5     2.7     8.7     6.4
   BUFx12f        -13.6     6.1     0.6     5.8    11.7     9.5
   BUFx16f        -15.0     4.6    -0.8     4.3    10.3     8.0

The routed branch net takes the shortest path: from the first buffer at (85.9, 88.3) um, 69.5 um
west on M4 and 57.2 um south on M5 to the last buffer at (12.7, 30.2) um, with no detour (the
DEF written from ``route.odb``). So the extra 15.6 ps comes from the layers and their
resistance, not from length. Which layers the global-route estimate took for this net was not
read.

At most 11.7 ps ahead, so no size reaches the window's 20 ps: the wire, not the drivers, sets
this branch, and a halfway repeater gains nothing at this length (as the clock tree stage
found at global route).
A mend has to give this SRAM a shorter branch (a tap nearer the macro, chosen with the routed
error in view) or let the routed stage move a branch to another tap, and the round's route
needs a second attempt after DRT-1231. Both need a new run from the clock tree, about three
hours to a signed-off ECO.

Second route attempt
--------------------

``legalize_and_route`` now catches DRT-1231, removes the wire of the named pin's net as well
and routes again, up to three times (the ECO had done so until commit 7123963). The trim was
run again on flow-25's ``route.odb`` and ``route.spef`` in a build folder of its own, at 8
threads, from 02:28:

.. code-block:: text

   trim_round1: nets without wires before the detailed route: 18
   [ERROR DRT-1231] Pin u_completion_merge.g_entry\[13\].bitmap\[17\]$_DFF_P_/SE does not have access point
   trim_round1: route attempt 1 stopped at u_completion_merge.g_entry\[13\].bitmap\[17\]$_DFF_P_/SE, net net17863 is routed again
   [INFO DRT-0199]   Number of violations = 86.
   [INFO DRT-0199]   Number of violations = 0.
   trim_round1: router DRC violations: 0

The second attempt reworked the whole die (about 18 minutes) and ended clean. Measured on the
new extraction (round 2, mean 202.0 ps), 18 of 19 SRAMs lay inside the window, the three
resized branches within 1 ps of their figures on the old wires. ``u_fifo_lo`` came to 11.7/12.5
ps ahead, its figure on the old wires, and round 2 found no size that moves it. So the
remaining cause is the branch alone.

Rounds 2 and 3 ran to the end (the trim ended at 03:52 with exit 0 and wrote its database):

.. code-block:: text

   round 2 (mean 202.0 ps)
   u_progress_counter_1.u_bank0  22.2/21.4  last buffer BUFx12f to BUFx16f, routed      22.3/21.4 old wires
   u_record_queue.u_fifo_lo      11.7/12.5  no size moves it
   round 3 (mean 202.2 ps)
   u_progress_counter_1.u_bank0  19.8/20.6  first buffer BUFx6f to BUFx12f, routed      20.0/20.9 old wires
   u_progress_counter_2.u_bank1  27.9/28.7  Vt mix                                      24.9/25.8
   u_stripe_table.u_ram0         21.2       last buffer BUFx4 to BUFx6f (RVT), routed   24.8 old wires
   u_record_queue.u_fifo_lo      11.9/12.6  no size moves it
   round 4: SRAMs still outside after 3 rounds; the routed-database stage stops on them if outside the window

Neither of the later routes raised DRT-1231. The count of nets without wires before each route
grew (18, 21 and 36 for 6, 2 and 4 changed nets); the cause was not examined. The routed-database
stage was not run on this database, since ``u_fifo_lo`` is outside the window.

Not run: the routed-database stage, final, GDS, every sign-off call and own check on the new
layout, the kit update and its ECO, the views. Release 1.1 (flow-23, eco-13) stays the
signed-off layout, of the RTL before the reassignment change.
