flow-23: make signoff of 4a1106b, the base of release 1.1
=========================================================

``make signoff THREADS=8 SIGNOFF_RECORD="--record --release"`` ran from a fresh clone of commit
4a1106b with an empty build folder, from 10:42 to 13:50 on 2026-12-24. Every stage, every own
check, the kit, the kit-update ECO (eco-13), ``make eco-timing`` and the views of both databases
ran and passed. Both of its ``signoff run`` calls were refused with "SIGNOFF ERROR: CI and
releases compare figures with the record; write it in a run of your own": signoff 1.6d does not
take ``--record`` and ``--release`` in one run, so make signoff ended with exit 2 on those two
calls alone. The sign-offs were then run on this build, from the same checkout, without changing
any file of the build: signoff-19 (base, ``--record``) and signoff-20 (ECO, ``--record``), both
SIGNOFF PASS, and then signoff-21 and signoff-22 with ``--release``. ``make release`` now runs
the release bars in runs of their own, after make signoff.

Stages
------

Up to the routed database the stages repeat flow-21 exactly (synthesis 56,786 cells; global route
+41.05 ps setup and +9.80 ps hold at FF on its estimates; a clean detailed route in 52 minutes,
26.3 GB at its peak). The trim then ran the three rounds of flow-22 with the same choices and
figures (stage 12:15 to 12:55), and its slew step took ``host_cpl_data[8]``'s output buffer to
SLVT, the one pin over 278 ps. The routed-database stage found all 19 SRAMs inside the window
(22.3 to 28.0 ps ahead of the mean ``clk`` arrival of 205.3 ps at FF), hold at FF of -1.17 ps on
the context store's write data, and added ten BUFx2 RVT hold buffers, legalized alone and routed
clean; after 52 setup swaps, extracted: setup +23.36 ps at SS, hold +19.88 ps at SS and +2.31 ps
at FF.

Each SRAM before the trim (``reports/trim_sram_clocks.txt``, round 1) and after it (the
routed-database stage's extraction, ``reports/eco_sram_clocks.txt``), in ps ahead of the mean
``clk`` arrival at FF (204.8 ps before, 205.3 ps after), two figures where an SRAM has two
clock pins; the window is 20 to 30 ps:

.. code-block:: text

   SRAM                                     before      after
   u_command_queue_0.u_fifo                 27.6/26.8   27.8/27.0
   u_command_queue_1.u_fifo                 22.1/21.2   25.8/25.0
   u_command_queue_2.u_fifo                 25.1/24.3   24.5/23.7
   u_command_queue_3.u_fifo                 28.5/27.7   25.4/24.6
   u_context_store.u_ram                    29.5        24.3
   u_progress_counter_0.u_bank0             28.5/27.6   24.9/24.0
   u_progress_counter_0.u_bank1             24.3/23.4   24.7/23.8
   u_progress_counter_1.u_bank0             24.9/24.0   25.5/24.5
   u_progress_counter_1.u_bank1             22.8/22.6   23.0/22.9
   u_progress_counter_2.u_bank0             28.6/27.8   25.4/24.6
   u_progress_counter_2.u_bank1             27.5/26.7   27.7/26.8
   u_progress_counter_3.u_bank0             27.9/27.0   28.0/27.2
   u_progress_counter_3.u_bank1             26.0/25.2   26.2/25.3
   u_record_queue.u_fifo_hi                 30.1/30.6   24.9/25.4
   u_record_queue.u_fifo_lo                 17.5/16.7   23.7/22.9
   u_stripe_table.u_ram0                    21.7        25.0
   u_stripe_table.u_ram1                    23.2        22.3
   u_stripe_table.u_ram2                    26.3        25.8
   u_stripe_table.u_ram3                    26.2        26.0

Own checks on the base
----------------------

.. code-block:: text

   check_cells: cells 63555, SLVT 10353 (16.3%), banned 0; utilization 56.4%   PASS
   scan shift: 8 chains (7 x 1,205 to 1,206 and 1 x 82 flops), 0 mismatches     PASS
   port clocks at FF: port skew 34.8 ps (limit 60.2), 19 SRAMs 22.3 to 28.0 ps ahead
   check-floorplan, four-state, and each check's failing case (check-cells, scan-shift,
   port-clocks, trim-selftest, kit-selftest, eco-check): rejected as they must be

Sign-off (signoff-19, ``--record``: SIGNOFF PASS, 27 passed)
------------------------------------------------------------

.. code-block:: text

   setup  +23.4 ps at SS (func and shift)      hold +19.9 ps at SS, +13.1 at TT, +2.3 at FF
   worst slew 265.5 ps at SS (_073561_/A1)     port skew 42.6 ps at SS
   placed cells 63,555; utilization (macros in) 85.7%; wire 671,796 um; router violations 0
   IR drop 1.26% (8.8 mV); power 126.6 mW at TT (106.9 mW in the SRAMs, estimate)

The layout picture (``doc/images/routed.png`` and its small copy) is this run's.

What stays thin: hold at FF is +2.3 ps (flow-19 +3.9 ps). Sign-off's closing notes for this kit
report hold inside a block 4 to 6 ps worse in flat timing at a top than alone.

Release bars
------------

With the record written, ``signoff run ... --release`` ran on the same build for both databases,
each in a folder of its own (14:26 to 14:41):

.. code-block:: text

   SIGNOFF PASS rendezvous_engine: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults        (signoff-21)
   SIGNOFF PASS rendezvous_engine-eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults           (signoff-22)

At 4a1106b ``signoff/pending`` still held the project's own ``trim`` row from flow-21, which is
not one of the sign-off's keys and which flow-23 no longer bears out; it was removed in the
commit that records this run.

Hold buffers by class
---------------------

``make hold-buffers HOLD_DB=<flow-23 final.odb>`` (run after the release, same script as on
flow-20), extracted, FF; offsets against the mean ``clk`` arrival of 205.3 ps:

.. code-block:: text

   class                 count  share  capture offset (mean, range)        launch offset
   input host_desc         538  13.1%  -30.1 ps (-34.8 to -23.8), 256 regs  reference register
   input host_cpl            1   0.0%   +7.6 ps
   input rail_cmd           13   0.3%   +2.0 ps (-8.4 to +11.5)
   input rail_cpl         1630  39.7%   +9.5 ps (-9.2 to +22.5), 260 regs
   input status_rail_up     22   0.5%   +7.1 ps
   input reg                41   1.0%   -0.2 ps (reg_clk)
   input scan_in            24   0.6%   +1.0 ps (-4.8 to +12.2)
   scan-in                1620  39.5%   +3.2 ps (-33.9 to +22.5)            -4.8 ps (-35.2 to +22.4)
   register D              108   2.6%   +3.7 ps (-6.5 to +22.4)             -22.3 ps (-34.1 to +18.2)
   SRAM input               89   2.2%  -24.7 ps (-26.0 to -23.7)            -6.0 ps (-10.3 to -3.2)
   mixed                    18   0.4%
   total                  4104  6.46% of 63,555 standard cells
   drives a hold buffer   2373  57.8%   (also counted above)

The classes keep flow-20's shares within half a point.
