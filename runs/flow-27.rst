flow-27: SRAM taps on M6 estimates and a full route at the end of global route
==============================================================================

Two changes against flow-26. The clock-tree stage estimates the SRAM taps and its repair with
clock wires on M6 (the tree itself is still built on M5 estimates), and the branch model takes
M6's wire constant (commit f918f31). The global-route stage ends with a full route of the
finished netlist and lists SRAM branch nets that still have more than 10 um of guides below M6
(commit 19c7806).

How the run was made
--------------------

``make signoff THREADS=8 SIGNOFF_RECORD=--record`` of f918f31 started at 06:16 on 2026-12-25
in a fresh clone with an empty build folder. A probe of the clock-tree and global-route stages
of the same commit on flow-25's placement (4 threads, a build folder of its own) finished first
and showed two SRAM branches on M4 and M5 (below), so that run was stopped at 07:00 in its
detailed route. The clone was then moved to 19c7806, which changes only ``flow/grt.tcl``, and
``make signoff`` was started again in the same build folder. Synthesis, floorplan, power grid,
placement and clock tree have the same inputs at both commits (the flow's content hashes), so
make kept them, and the run went on from global route. This is therefore not a make signoff
from an empty build folder, and not a release.

Clock tree
----------

On M6 estimates the clock-tree stage took every SRAM off the leaf taps that flow-26 had used
(``clkbuf_leaf_11_clk`` for three SRAMs) and put all 19 on trunk nets. Two lay more than 5 ps
from the aim of 25 ps ahead: ``u_progress_counter_2.u_bank0`` (19.2 ps) and
``u_stripe_table.u_ram1`` (17.5 ps), both with a BUFx6f first buffer. Mean ``clk`` arrival
177.7 ps at FF on placement estimates.

Global route
------------

After the stage's SRAM trim, ``u_progress_counter_3.u_bank0`` lay 10.5 ps behind its aim with
its two buffers at their best sizes (BUFx12f, BUFx12f), and ``u_stripe_table.u_ram1`` 4.9 ps.
The guides of two branch nets lay on M4 and M5:

.. code-block:: text

   SRAM branch net u_progress_counter_1.u_bank0.u_macro_clock: 62.7 um of guides below M6
   SRAM branch net u_progress_counter_3.u_bank0.u_macro_clock: 112.9 um of guides below M6

A full route of the clock-tree database alone (``global_route`` with the stage's layer
adjustments, in a session of its own) put both on M6 and M7 (52.4 and 56.4 um, and 41.0 and
19.4 um). Swapping the first buffers of the two branches and routing incrementally, with and
without a legalization, did not move their guides in that session, so which of the stage's
incremental passes put them on M4 and M5 is not known. On placement estimates with clock wires
on M6, ``u_progress_counter_3.u_bank0`` lies 21.2 ps ahead; on the global-route estimate with
its M4 and M5 guides 14.5 ps. The other 17 SRAMs differ by -3.9 to +0.5 ps between the two.

With the full route at the end of the stage (commit 19c7806), ``u_progress_counter_3.u_bank0``
went to M6 and M7 (52.4 and 56.4 um of guides) and ``u_progress_counter_1.u_bank0`` stayed on
M4 and M5 (39.9 and 20.5 um), its second buffer in the east strip at (135.6, 150.7) um:

.. code-block:: text

   SRAM branch net u_progress_counter_1.u_bank0.u_macro_clock: 62.7 um of guides below M6
   SRAM branch nets with guides below M6: 1

The setup estimate fell after the full route in this run (the probe below, with a few other
branches, kept +40.2 ps after the same full route, so the full route alone does not account
for it):

.. code-block:: text

                       before the full route (probe)   after it
   setup at SS         +40.6 ps                        +28.2 ps
   hold at SS / FF     +19.6 / +10.0 ps                +16.8 / +6.2 ps
   overflow            0                               0

Route and routed trim
---------------------

The detailed route ended clean after 47 minutes (684,161 um, peak 26.7 GB). First measurement on
the extracted route (mean ``clk`` arrival 191.5 ps at FF), in ps ahead of the mean:

.. code-block:: text

   SRAM                            routed       trim
   u_record_queue.u_fifo_lo        31.4/32.2    Vt mix, 24.2/25.0 (24.4/25.3 measured in round 2)
   u_command_queue_0.u_fifo        29.3/28.4    Vt mix, 26.1/25.2
   u_context_store.u_ram           28.5         Vt mix, 24.9
   u_stripe_table.u_ram1           20.3         first buffer BUFx6f to BUFx12f, 20.5 on the old wires
   u_progress_counter_3.u_bank0    26.4/25.5    kept
   u_progress_counter_1.u_bank0    25.9/26.7    kept (its branch on M4 and M5)
   other 13 SRAMs                  22.2 to 27.7 kept

The round's route (two nets, 12 nets without wires before it) ended clean without DRT-1231.
Round 2 (mean 191.9 ps) found 18 SRAMs inside the window (22.0 to 27.7 ps) and
``u_stripe_table.u_ram1`` at 19.9 ps, which no size or Vt of either of its two buffers moves on
the old wires, so the trim made no change and ended. The routed-database stage then stopped:

.. code-block:: text

   Error: eco.tcl, 51 1 SRAMs outside the clock window after the trim, first u_stripe_table.u_ram1.u_macro

``u_stripe_table.u_ram1`` hangs on ``clkbuf_3_1_0_clk_regs`` (120.0 ps at FF on placement
estimates), a level-3 net whose arrival leaves too little for two buffers. The clock-tree stage
had it 17.5 ps ahead after sizing its first buffer, and global route 4.9 ps behind its aim, so
it was short from the start. The clock-tree stage moves a branch to another tap only before the
first buffer's sizing, and only when that gains 4 ps, and it goes on with pins more than 5 ps
from the aim (two here). That is the next change: a branch still more than a few ps from the aim
after sizing must take another tap at the clock-tree stage.

The global-route stage's SRAM figures are taken before its closing full route, so the route's
own shift is not separated from the full route's here: against them, the routed SRAMs lie -1.6
to +6.4 ps away, and ``u_progress_counter_3.u_bank0``, moved to M6 and M7 by the full route,
+11.9 ps. The record FIFO, which had stopped flow-25, lies inside the window.

The rest of the flow, probed
----------------------------

To see what lies behind the window check, the routed-database stage was run once more on this
run's trimmed database, in a build folder of its own, with its window check turned into a
message (the probe's copy of ``flow/eco.tcl`` is not kept). Extracted, at SS and FF:

.. code-block:: text

                       before the stage    after it (30 Vt swaps, 4 hold buffers)
   setup at SS         -12.56 ps           +21.17 ps
   hold at SS / FF     +9.43 / +0.72 ps    +11.34 / +2.09 ps
   pins over 278 ps    0

These figures are close to release 1.1's base (+23.4 ps setup, +2.3 ps hold at FF). Final,
GDS, sign-off, own checks, the kit update and its ECO were not run on this database.

A branch that stays short after sizing
--------------------------------------

``flow/cts.tcl`` now gives a branch that is still more than 3 ps from the aim after the first
buffer's sizing up to two more moves, to the choice the model puts nearest the aim with the
correction measured on that branch, and sizes its first buffer again. A probe of the clock-tree
and global-route stages of that change on this run's placement (6 threads, a build folder of its
own, after the run) moved four branches and brought ``u_progress_counter_3.u_bank0`` to 1.5 ps
and ``u_progress_counter_2.u_bank0`` to 1.1 ps from the aim at global route (flow-27: 10.5 and
1.8 ps), with setup +40.2 ps and hold +7.2 ps at FF on the estimates after the closing full
route. ``u_stripe_table.u_ram1`` did not move, because no other choice comes nearer under the
model with its correction, and stays 5.6 ps behind its aim at global route
(``u_progress_counter_2.u_bank1`` 3.8 ps). One branch net, ``u_command_queue_3.u_fifo``, kept
51.3 um of guides below M6. So the change is not enough: a branch like ``u_ram1`` needs its
candidate taps tried on the estimate, not ranked by a model whose correction belongs to
another tap. The probe was not routed.
