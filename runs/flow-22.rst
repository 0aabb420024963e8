flow-22: the measured trim rounds and the routed-database hold repair, on flow-21's routed database
====================================================================================================

The trim stage (``flow/trim.tcl`` at commit a8444f2) and then the routed-database stage
(``flow/eco.tcl``, at b015eaa and again at 4a1106b) ran by hand at 8 threads on flow-21's
``route.odb`` and ``route.spef``, from 09:08 on 2026-12-24, in a build folder of their own.
flow-21's routed database is the one on which its trim had stopped, so this run shows the new
trim on that exact case. Each stage's session is started as ``flow/flow.mk`` starts it, with the
same dont-use list. It is not a release run: only these two stages and their extractions ran.

Trim rounds
-----------

After each route the trim now extracts the database in a session of its own and measures every
SRAM again (at most three rounds); a round of Vt swaps alone needs no route. In ps ahead of the
mean ``clk`` arrival at FF (``reports/trim_sram_clocks.txt``), two figures where an SRAM has two
clock pins; "old wires" is the trim's figure before the route:

.. code-block:: text

   round 1 (mean 204.8 ps), as in flow-21
   SRAM                           before     change                                    old wires   measured
   u_command_queue_1              22.1/21.2  first buffer BUFx4 to BUFx8, routed         25.4/24.5   25.8/25.0
   u_context_store                29.5       middle buffer BUFx4 LVT to RVT              24.4        24.3
   u_progress_counter_0.u_bank0   28.5/27.6  last buffer BUFx10 LVT to RVT               24.7/23.8   25.0/24.1
   u_progress_counter_2.u_bank0   28.6/27.8  middle buffer BUFx4 LVT to RVT              25.5/24.7   25.4/24.6
   u_record_queue.u_fifo_hi       30.1/30.6  last buffer BUFx12f LVT to RVT              25.8/26.3   24.9/25.4
   u_record_queue.u_fifo_lo       17.5/16.7  last buffer BUFx6f to BUFx12f, routed       23.2/22.5   45.0/44.2

   round 2 (mean 205.3 ps)
   u_command_queue_3              28.6/27.8  first buffer BUFx6f LVT to RVT              25.4/24.6   25.4/24.6
   u_record_queue.u_fifo_lo       45.0/44.2  last buffer BUFx12f to BUFx4, routed        23.4/22.6   23.7/22.9
   u_stripe_table.u_ram0          20.8       middle buffer BUFx4 to BUFx16f, routed      24.6        29.0

   round 3 (mean 205.3 ps)
   u_stripe_table.u_ram0          29.0       first buffer BUFx6f LVT to RVT              25.1        25.0

Round 1 repeats flow-21's choices except that a size step may now take any buffer of the
branch (``u_command_queue_1`` took its first). The record FIFO's branch landed 22 ps off again;
measured on its new wires, round 2 sized its last buffer back down, and this time the figure
held within 0.3 ps, since the long net's second route took the same layers as its first. Round
2's new size for ``u_stripe_table.u_ram0`` (a middle buffer, both of its nets routed again)
landed 4.4 ps off, and round 3 mended it by a Vt swap alone. Each routed round ended with a
clean detailed route. The stage took 46 minutes, with another 8-thread run on the machine for
most of it. The routed-database stage then extracted the result and found all 19 SRAMs inside
the window, 22.3 to 28.0 ps ahead (``reports/eco_sram_clocks.txt``). The trim's slew step took
the one output port over 278 ps, ``host_cpl_data[8]``, to an SLVT driver, as in flow-21.

Hold after the trim
-------------------

The routed-database stage at b015eaa then stopped: after its setup swaps, hold at FF was
-1.17 ps on the write data of ``u_context_store.u_ram.u_macro`` (``wd_in[50]`` from
``u_host_intake.message_tag[50]``, clock pin at 191.8 ps against data at 239.5 ps and the
macro's 50 ps hold). Round 1 had taken that SRAM's pins 5.1 ps later (29.5 to 24.3 ps ahead),
after global route had repaired hold with them earlier. flow-21 would have stopped here as well,
had its window check passed. The stage now repairs hold below a 2 ps margin with hold buffers,
legalized alone and routed, before its setup swaps.

The first such run (b015eaa) inserted ten HB4xp67 cells, because the stage did not read the
dont-use list, which bans every fractional-drive cell for the kit update; ``make check-cells``
and the kit-update ECO's ban check would have refused the base. At 4a1106b the stage reads the
list and stops if a new cell is on it; with the list read, hold repair took ten BUFx2 RVT cells:

.. code-block:: text

   worst hold -1.17 ps before hold repair
   [INFO RSZ-0046] Found 10 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 10 hold buffers.
   eco_hold: nets to route again: 20
   eco_hold: router DRC violations: 0
   after the setup swaps, extracted: setup +23.36 ps at SS, hold +19.88 ps at SS, +2.31 ps at FF

The new guard was seen to fail on a copy of the stage with the dont-use line removed:

.. code-block:: text

   Error: eco_no_dont_use.tcl, 128 hold repair used the dont-use cell HB4xp67_ASAP7_75t_R for hold18440

What this leaves: hold at FF is +2.31 ps on the base, less than flow-19's +3.9 ps. Sign-off's
closing notes for this kit report hold inside a block 4 to 6 ps worse in flat timing at a top
than alone, so a top that times this block flat may find hold misses; the margin is not raised
here.
