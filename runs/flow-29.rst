flow-29: the held-stripe RTL signed off at both levels
======================================================

flow-29 is ``make signoff THREADS=8 SIGNOFF_RECORD=--record`` of f3f1ee1, started at 15:59 on
2026-12-25 in a fresh clone with an empty build folder. Against flow-28 it adds the scan
stitching that keeps a chain off a synchronizer whose D cone holds a register of the other
clock (ad6cd98) and the routed-database stage's slew splits (977e4e1). Its kit-update ECO is
eco-14. Synthesis to the clock tree repeated flow-28 figure for figure, as runs at a fixed thread
count do.

Layout
------

- Clock tree: eight SRAM branches tried the six model-ranked choices; two of them changed
  (``u_stripe_table.u_ram1`` 7.5 to 0.6 ps from the aim, ``u_progress_counter_2.u_bank0`` 5.8
  to 1.0 ps), and no SRAM was more than 5 ps from the aim.
- Global route: two branch nets (``u_progress_counter_3.u_bank0`` 112.9 um,
  ``u_progress_counter_0.u_bank0`` 67.8 um below M6 after the full route) took their first
  route's guides, 4.6 um below M6 each. Setup +36.8 ps and hold at FF +7.8 ps on the estimate.
- Detailed route: clean, 684,608 um, 46 minutes, 26.6 GB peak.
- Routed SRAM trim: three rounds, every SRAM inside 21.5 to 28.5 ps after the last one.
- Routed-database stage: 18 pins over the 278 ps margin, three nets split
  (``slew_split_base_*``), 11 hold buffers (hold at FF from -9.11 to +2.10 ps), 25 Vt swaps
  (setup +4.36 to +25.86 ps on the stage's extraction).

.. code-block:: text

   pins over 278 ps after the trim: 18
   slew split: _006444_ by slew_split_base_018418 (BUFx4_ASAP7_75t_L)
   slew split: _020006_ by slew_split_base_118419 (BUFx4_ASAP7_75t_L)
   slew split: _007030_ by slew_split_base_218420 (BUFx4_ASAP7_75t_L)
   slew split: host_cpl_data[8] has fewer than two loads and is left as it is

``host_cpl_data[8]`` is an output port whose buffer drives only the port, so it is not split.
Sign-off's electrical check found no pin over 320 ps at either level (worst at SS 276.5 ps at
the base).

Sign-off of f3f1ee1
-------------------

Both levels failed on the pending rows alone: crossings and electrical found nothing under
``rendezvous_engine:crossings`` and ``rendezvous_engine:electrical``, and sign-off fails a row
with nothing under it (signoff-24 for the base, signoff-25 for the ECO). Every other check
passed, 25 at the base and 26 at the ECO. Scan chain 7 now ends on
``u_register_port.u_bridge.u_acknowledge_sync.stage2``.

.. code-block:: text

   FAIL  crossings    7 of 8 items passed, 145 s
           fail pending/*: nothing fails under the pending row rendezvous_engine:crossings: remove the row
   FAIL  electrical   13 of 14 items passed, 201 s
           fail pending/*: nothing fails under the pending row rendezvous_engine:electrical: remove the row
   SIGNOFF FAIL rendezvous_engine (not signed off): 25 passed; failed: crossings, electrical

Commit 5328ae4 empties ``signoff/pending`` and changes no input of any flow stage. ``make
signoff THREADS=8 SIGNOFF_RECORD=--record`` of 5328ae4 was then run in the same clone on
flow-29's build folder: every stage to GDS and the kit-update ECO were kept by their content
hashes, and the two sign-offs, our own checks and the views ran again. Both gave SIGNOFF
PASS (signoff-26, 27 checks, and signoff-27, 28 checks), and ``make release`` then passed the
release bars at both levels (signoff-28 and signoff-29).

.. code-block:: text

   SIGNOFF PASS rendezvous_engine: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS rendezvous_engine-eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

Kit update (eco-14)
-------------------

The update took setup at SS from +25.86 to -18.01 ps. No pin went over the slew bar and hold
stayed at +2.18 ps at FF, so the ECO made Vt swaps only: 194 and then 13 cells (0.32% of the
standard cells), setup +18.13 ps.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - flow-28 base
     - flow-29 base
     - eco-14
   * - setup at SS
     - +22.98 ps
     - +25.86 ps
     - +18.13 ps
   * - hold at FF
     - +2.12 ps
     - +2.10 ps
     - +2.18 ps
   * - pins over 320 ps at SS
     - 16
     - 0
     - 0
   * - scan chain 7 ends on
     - a synchronizer's first stage
     - ``u_acknowledge_sync.stage2``
     - same
   * - SRAM clock pins ahead of the mean at FF
     - 22.0 to 28.5 ps
     - 21.5 to 28.1 ps
     - 22.6 to 28.4 ps
   * - port register skew at SS
     - not read
     - 38.5 ps
     - 39.3 ps
   * - hold buffers
     - not read
     - 3,847 (5.9%)
     - same
   * - power at TT (workload)
     - 127.07 mW
     - 127.08 mW
     - 127.31 mW

Not done: a make signoff of 5328ae4 from an empty build folder, which a release needs. Its
flow inputs are those of f3f1ee1, byte for byte. One mutant survives, as before
(``u_stripe_table.u_ram1.wdata[121]``, 29 of 30 caught).

A congestion report under an unprintable name was left in the clone's top folder during the
routed SRAM trim. The installed global router writes one when its incremental mode starts
without ``-congestion_report_file``. It is an untracked file and changes no result.
