flow-28: SRAM taps tried on the estimate and branch guides kept on M6 and M7
===========================================================================

Two changes against flow-27. The clock-tree stage lets an SRAM branch that is still more than
3 ps from its aim after sizing try the six choices of tap and buffer count that the model ranks
nearest, each built and sized on the placement estimate, and keeps the nearest measured one
(commit 2bab8e9). The global-route stage gives a branch net that its closing full route leaves
below M6 the guides of a first route made without the overflow iterations (commit 09b5593).

How the run was made
--------------------

``make signoff THREADS=8 SIGNOFF_RECORD=--record`` of 2bab8e9 was started at 10:28 on
2026-12-25 in a fresh clone with an empty build folder, beside a probe of the clock-tree and
global-route stages of the same commit on flow-27's placement (8 threads, a build folder of its
own). The probe showed three branch nets below M6 after the closing full route (below), so that
run was stopped by hand in its global route at 11:22. ``make signoff THREADS=8
SIGNOFF_RECORD=--record`` of 09b5593 then started at 11:24 in a new fresh clone with an empty
build folder, and this record is of that run. Synthesis to placement gave the same clock-tree
report as the probe on flow-27's placement, figure for figure.

Clock tree
----------

Eight branches were more than 3 ps from the aim after the first sizing. Each tried six choices,
side by side with the others, one round a choice (about 80 s a round):

.. code-block:: text

   after sizing, u_stripe_table.u_ram1.u_macro kept on clkbuf_2_1_0_clk_regs (3 buffers, BUFx12f_ASAP7_75t_L), 7.5 ps from the aim before, 0.6 ps in its trial
   after sizing, u_progress_counter_2.u_bank0.u_macro kept on clkbuf_2_1_0_clk_regs (3 buffers, BUFx6f_ASAP7_75t_L), 5.8 ps from the aim before, 1.0 ps in its trial
   SRAM clock pins more than 5 ps from the aim of 25.0 ps ahead: 0

The other six kept their branch: none of their trials came nearer than the 2.9 to 3.9 ps they
already had. Most trials landed 5 to 29 ps from the aim, so the model's ranking is a poor guide
away from the tap it was measured on, and only the measurement decides.

Global route
------------

In the probe, three branch nets kept 50 to 112 um of guides on M2 to M5 after the closing full
route, although the clock range is M6 to M7. A session on the probe's global-route database
found the cause. With ``-congestion_iterations 0 -allow_congestion`` no branch net lies below
M6, and the route keeps an overflow of 470 (M3 98, M5 44, M6 247, M7 78). The router's extra
iterations, which clear that overflow, reroute nets in 3D on every layer, whatever their range,
and the branches that pass near the overflowing edges go down to M2 and M4. Most of the
overflow sits on the 2D edges of one clock trunk net, ``clknet_1_0_0_clk_regs``, which the
congestion report gives a usage of 200 against a capacity of 18:

.. code-block:: text

   violation type: Horizontal congestion
   	srcs: net:clknet_1_0_0_clk_regs
   	comment: capacity:18 usage:200 overflow:182

Why a single net counts 200 there was not found. An incremental route of the three nets,
marked changed, gave the same guides. The stage now records every branch net's guides from a
first route without the extra iterations and gives them to a branch that the full route leaves
with more than 10 um below M6. In this run:

.. code-block:: text

   SRAM branch net u_command_queue_3.u_fifo.u_macro_clock: 50.2 um of guides below M6 after the full route, 4.6 um with the first route's guides
   SRAM branch net u_progress_counter_1.u_bank0.u_macro_clock: 62.7 um of guides below M6 after the full route, 4.6 um with the first route's guides
   SRAM branch net u_progress_counter_3.u_bank0.u_macro_clock: 112.3 um of guides below M6 after the full route, 4.6 um with the first route's guides
   SRAM branch nets with guides below M6: 0

The 4.6 um left are the pin stacks. The timing estimate after the stage comes from the router's
own routes, not from the stored guides, so it does not see the change: setup met (+35.5 ps of
worst slack at SS), hold +17.2 ps at SS and +3.4 ps at FF, no overflow.

Route and routed trim
---------------------

The detailed route ended clean after 52 minutes (684,556 um, peak 26.8 GB). Routed and
extracted (mean ``clk`` arrival 190.8 ps at FF), the three branches that took the first route's
guides lie 24.1 to 26.7 ps ahead. ``u_progress_counter_3.u_bank0``, which the stage's SRAM
figure had 13.4 ps behind its aim while its guides lay on M4 and M5, lies 25.3 ps ahead.

.. code-block:: text

   SRAM                            routed       trim
   u_stripe_table.u_ram0           19.2         middle buffer BUFx4 to BUFx12f, 25.3 on the old wires
   u_record_queue.u_fifo_lo        33.0/33.8    Vt mix, 26.3/27.0
   u_context_store.u_ram           29.0         Vt mix, 25.3
   u_command_queue_0.u_fifo        28.8/27.9    Vt mix, 25.7/24.8
   u_stripe_table.u_ram1           28.6         Vt mix, 25.6
   other 14 SRAMs                  22.5 to 27.8 kept

Round 2 (mean 190.9 ps) found every SRAM inside 21.5 to 28.5 ps, and the routed-database stage
found all 19 inside the window, 22.0 to 28.5 ps ahead.

Routed-database stage and sign-off
----------------------------------

Before the stage, extracted: setup -14.18 ps at SS and hold +0.94 ps at FF. It added 8 hold
buffers (hold at FF +2.12 ps), swapped 18 cells to SLVT on setup paths and ended at +22.98 ps
setup at SS. Final and GDS passed, and the sign-off of the base failed two checks:

.. code-block:: text

   FAIL  crossings    6 of 7 items passed, 99 s
           fail synchroniser/u_core_reset.u_sync.stage2: u_core_reset.u_sync.stage2 to u_register_port.u_bridge.u_core_reset_sync.stage1: stage 1 of 2 (u_register_port.u_bridge.u_core_reset_sync.stage1) must feed one flip-flop of its own clock and nothing else, and feeds scan_out[7], u_register_port.u_bridge.u_core_reset_sync.stage2
   FAIL  electrical   11 of 13 items passed, 206 s
           fail slew/func/SS: 16 pins over; worst _092816_/B1 0.3381 ns (at most 0.32), _092801_/B1 0.3368 ns (at most 0.32)
   SIGNOFF FAIL rendezvous_engine (not signed off): 25 passed; failed: crossings, electrical; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Every other check passed, among them slack (setup +22.98 ps at SS, hold +2.12 ps at FF), drc,
ir, routing, gatesim, bench and mutants. ``make signoff`` was then stopped by hand before the
kit update, because the base had to be built again in any case.

Crossings. Chain 7 (the 82 ``reg_clk`` flops) ended on the first stage of the register port's
core reset synchronizer. The stitching script moves a first stage away from a chain's end, but it
recognised a first stage only when its D came from a port or another clock's register through
buffers. This synchronizer's D comes from the core reset through an AOI21 and an inverter. The
chain ends fall where placement puts them, so earlier runs with the same RTL in that unit did
not meet it. The script now walks the whole fan-in cone of D, through logic, and a flop whose
cone holds a register of the other clock counts as a first stage (commit ad6cd98). On this run's
placed database the new test marks all five synchronizer first stages (three ``reg_clk``, two
``clk``) and also 33 ``reg_clk`` and 561 ``clk`` flops that take data across the register port's
handshake. Those are only kept off the chain ends. In the CI rehearsal of ad6cd98, chain 7 of the
placed database ends on ``u_register_port.u_bridge.u_acknowledge_sync.stage2``.

Slew. After the routed trim 32 pins were over the 278 ps bar that the base keeps for the kit
update, and its SLVT step could swap only 6 drivers, since most of these nets are driven by
merge window flops (SDFHx1), which keep their Vt. Sixteen pins stayed over the sign-off's 320 ps.
On the global-route estimate after the stage's closing full route the worst of them was 283.9 ps
(``_092816_/B1``, 338.1 ps extracted), and the net of its driver,
``u_completion_merge.g_entry[39].bitmap[18]``, has 127 um of guides, against 82 um in flow-27.
The routed-database stage now splits each net over 278 ps that the trim left: the far half of
its loads moves to a new buffer, which is legalized and routed with the hold buffers, as the
kit-update ECO already does for its own slew misses.

The change was probed on this run's trimmed database (the routed-database stage alone, 8 threads,
a build folder of its own). The four nets of those pins were split by a BUFx4 each, legalized and
routed with the 8 hold buffers (24 nets routed again, clean). Extracted after the stage:

.. code-block:: text

                       flow-28            probe with the splits
   setup at SS         +22.98 ps          +22.97 ps
   hold at SS / FF     +14.50 / +2.12 ps  +14.49 / +2.12 ps
   pins over 320 ps    16                 0
   Vt swaps            18                 18

A session of its own on the probe's database and extraction, with the bar set to 278 ps, listed
no pin over it either, so the margin for the kit update holds again on this database.

The probe's database then went through the final stage and GDS in this run's clone, and
``signoff run signoff/rendezvous_engine.toml --only electrical,routing,placement,slack,drc`` with
an output folder of its own:

.. code-block:: text

   PASS  placement    4 of 4 items passed, 62 s
   PASS  electrical   13 of 13 items passed, 161 s
   PASS  slack        36 of 36 items passed, 162 s
   PASS  routing      6 of 6 items passed, 554 s
   PASS  drc          3 of 3 items passed, 633 s
   SIGNOFF PARTIAL rendezvous_engine (not signed off): 5 passed; not run: lock, design, bench, ...

The other checks, crossings among them, were not run on it (its scan chains are flow-28's), and
neither change has been through a full ``make signoff``. The sign-off figures of this run (``--record``) stayed in its clone and were
not committed, so ``runs/signoff.csv`` still holds release 1.1's.

Not checked
-----------

- The kit update and its ECO were not run on this database.
- The SRAM figures are on the kit's typical-only macro views and are estimates.
