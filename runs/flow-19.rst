flow-19 and signoff-15 to signoff-18: clean make signoff with an aim per SRAM and an input hold margin
======================================================================================================

``make signoff THREADS=8 SIGNOFF_RECORD=--record`` ran from a fresh clone of commit 815d745
with an empty build folder, from 21:02 on 2026-12-23. It built the base (flow-19), its
sign-off (signoff-15), our own checks, the kit, the Vt-swap ECO (eco-08) and the ECO's
sign-off (signoff-16). ``signoff run ... --release`` was then run on both databases in the
same build: signoff-17 (base) and signoff-18 (ECO).

Changes against flow-17
-----------------------

- The SRAM clock trim aims each SRAM at 25 ps ahead less the mean distance between its routed
  offset and its trim figure in flow-16 to flow-18 (flow-18 record).
- Global route reads the port budgets again on its own parasitics before timing repair, and
  hold repair gives the core-clock input ports 17 ps more margin. Hold repair at global route
  inserted 1,060 buffers (flow-17: 400), and left setup at +41.35 ps and hold at +9.41 ps at FF
  on its estimates.

Synthesis, floorplan, placement and clock tree were as in flow-17. The detailed route ended
with no violation, and the base's routed-database stage swapped 43 cells (setup +23.39 ps,
hold +3.93 ps at FF).

Base sign-off (signoff-15, and signoff-17 with --release)
---------------------------------------------------------

.. code-block:: text

   PASS  slack        36 of 36 items passed, 266 s
   PASS  clocks       16 of 16 items passed, 657 s
   PASS  ir           2 of 2 items passed, 922 s
   PASS  drc          3 of 3 items passed, 1014 s
   SIGNOFF PASS rendezvous_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

signoff-17 with ``--release`` gave ``SIGNOFF PASS rendezvous_engine: 29 passed``.

.. list-table::
   :header-rows: 1

   * - figure
     - flow-17 / signoff-11
     - flow-19 / signoff-15
   * - setup at SS
     - +22.0 ps
     - +23.4 ps
   * - hold at SS, FF
     - +17.0, +3.3 ps
     - +17.2, +3.9 ps
   * - port skew of ``clk`` at SS
     - 42.1 ps
     - 41.8 ps
   * - worst slew at SS
     - 292.5 ps
     - 305.6 ps
   * - IR drop VDD, VSS
     - 1.26%, 1.18%
     - 1.26%, 1.18%
   * - power at TT (workload)
     - 126.6 mW
     - 126.6 mW
   * - cells, SLVT (check_cells)
     - 62,868, 16.4%
     - 63,528, 16.3%
   * - cell area, utilization
     - 9,057 um2, 56.3%
     - 9,105 um2, 56.4%
   * - SRAMs inside 20 to 30 ps ahead at FF
     - 18 of 19
     - 19 of 19 (22.0 to 27.9 ps)

Our own checks on the base all passed: check-cells, scan-shift, check-floorplan, four-state
and port-clocks, each with its failing case. ``make port-clocks`` and the sign-off agree on
the mean ``clk`` arrival (334.2 ps at SS, 205.1 ps at FF) and on the port skew (41.8 ps at SS,
34.6 ps at FF). The SRAM clock pins at FF, in ps ahead of the mean:

.. code-block:: text

   u_command_queue_0..3       22.8 to 27.5      u_progress_counter_0..3   22.0 to 27.9
   u_context_store            25.0              u_record_queue.u_fifo_hi  23.3, 23.9
   u_stripe_table.u_ram0..3   23.3 to 27.0      u_record_queue.u_fifo_lo  22.9, 23.7

Kit-update ECO (eco-08) and its sign-off (signoff-16, signoff-18)
-----------------------------------------------------------------

.. code-block:: text

   mode func, corner ss
   setup WNS -15.04 ps, TNS -59.8 ps
   setup: 7 failing endpoints
     register to register, u_completion_merge   7 endpoints, TNS -59.8 ps, worst -15.04 ps
   slew, capacitance and fanout violations: 8

117 Vt swaps in three passes took setup to +16.03 ps at SS, with hold +3.35 ps at FF and SLVT
at 16.4%. The slew misses remain, and the sign-off fails on them in both modes:

.. code-block:: text

   FAIL  electrical   7 of 13 items passed
           fail slew/func/SS: 8 pins over; worst _068302_/B1 0.3285 ns (at most 0.32)

signoff-16 ended ``SIGNOFF FAIL rendezvous_engine-eco (not signed off): 28 passed; failed:
electrical``, and signoff-18 with ``--release`` ``29 passed; failed: electrical``.

All eight pins are loads of net11939, which a BUFx10 (LVT) placed by repair drives to 32 OA22
and OAI22 inputs. Its worst load was at 305.6 ps on the base, so the update's 15% and 8% of
wire capacitance take it over 320 ps. The ECO swaps cells on setup paths only and never
reaches this driver. ``make eco-timing`` fails on the same pins. The miss stands in
signoff/pending. The next step is an ECO swap of a slew violator's driver to its SLVT twin,
which has the same footprint, and a slew margin at global route that covers the update on
nets of this fanout.

On the ECO, our own checks other than ``make eco-timing`` passed: check-cells (SLVT 16.4%, no
banned cell), eco-check (117 of 68,258 instances changed, 0.17%, nothing added, removed or
moved), scan-shift through all eight chains, and port-clocks (19 of 19 SRAMs at 21.5 to
28.5 ps ahead at FF, port skew 42.8 ps at SS). The views of both databases were built by the
same make run, which ended at 00:00 with status 2 because of the ECO's sign-off and
``make eco-timing``.
