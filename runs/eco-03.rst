eco-03 and signoff-08: kit-update ECO on flow-14
================================================

The kit-update ECO ran on the signed-off flow-14 base (commit e059260) with the steps that
``make signoff`` runs after the base: ``make kit eco-gds eco-timing``, the ECO variant's
sign-off with ``--record``, ``make eco-check eco-check-selftest``, the scan shift and
``make port-clocks`` on the ECO database, and ``make views``. To finish sooner they first ran
from a second clone of the same commit on a copy of flow-14's build folder, while the clean
run went on with its own checks. The clean run's own ECO steps then gave the same swaps,
figures and sign-off result, and its ``--record`` rows are the ones in ``runs/signoff.csv``.
It did not sign off.

Before the ECO
--------------

The flow-14 database timed with the updated layer RC and extraction rules, one mode and corner
a session:

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup WNS / TNS (ps)
     - hold WNS (ps)
     - failing endpoints by class
     - slew misses
   * - func, SS
     - -10.50 / -28.2
     - +10.86
     - 4 setup, register to register into ``u_completion_merge``
     - 11
   * - func, FF
     - +270.0 / 0
     - +6.13
     - none
     - 6
   * - shift, SS
     - +4,326 / 0
     - +25.99
     - none
     - 11
   * - shift, FF
     - +4,620 / 0
     - +6.94
     - none
     - 6

The worst path runs from ``u_config_registers.progress_select[9]`` to
``u_completion_merge.stale_event[2]``. The slew misses are 0.2 to 10.5 ps over the 320 ps
limit, on the loads of a few flop outputs of the merge window and a few long nets.

ECO and sign-off
----------------

.. code-block:: text

   banned instances in the base: 0
   VT swap pass 1: 95 cells, worst setup -6.86 ps, worst hold 6.50 ps
   VT swap pass 2: 19 cells, worst setup -6.86 ps, worst hold 6.50 ps
   VT swap pass 3: 3 cells, worst setup -6.96 ps, worst hold 6.50 ps
   VT swap pass 4: 0 cells, worst setup -6.96 ps, worst hold 6.50 ps
   SLVT share 16.7% of 62639 cells
   base 67369 cells, added 0, removed 0, resized 117, moved 0: 117 changed (0.17%)

   FAIL  electrical   7 of 13 items passed
     fail slew/func/SS: 11 pins over; worst _095764_/B1 0.3305 ns (at most 0.32)
     fail slew/func/FF: 7 pins over; worst _073620_/A1 0.3305 ns (at most 0.32)
   FAIL  slack        35 of 36 items passed
     fail setup/func/SS: -0.006962 ns (at least 0), u_completion_port_3.skid_valid$_SDFF_PP0_/QN
          to u_completion_merge.merged_new[3]$_SDFF_PP0_/D; 1 of 18727 endpoints miss
   PASS  frozen       7 of 7 items passed
   SIGNOFF FAIL rendezvous_engine-eco (not signed off): 27 passed; failed: slack, electrical

Swaps took setup from -10.50 to -6.96 ps and then ran out: the fourth pass found no cell on the
failing path that the script may swap (an LVT or RVT logic cell off the clock network), and a
flop keeps its Vt. The sign-off figures for the ECO
are hold +6.1 ps at FF, port skew 38.9 ps at SS, IR drop 1.26%, 0.19% of cells changed (the
sign-off's count), DRC and LVS clean. The ECO's own checks passed: no banned instance, 117
changed standard cells (0.17% of 67,369, taps in and fill out), each check seen to fail on its
case.

Cause and next step
-------------------

The slew misses sit on two nets. One is the QN output of the merge-window flop
``u_completion_merge.g_entry[17].bitmap[28]`` (an SDFHx1, 8 loads with the next flop's scan
input), the other the output of ``place11939``, a BUFx10 already at SLVT with 33 loads, which
is worse at FF than at SS. In the base the worst slew was 309.0 ps at SS, so the 15% margin
kept at global route shrank to 3.4% on extracted wires, and the update's capacitance took it
over. Both misses need a change that a Vt swap cannot make: a larger drive for the flops whose
outputs slew too slowly and on the last setup path, or a buffer, each with legalization and an
incremental detailed route of the nets that it touches. On flow-12 (eco-02) the slew misses
were the same kind, while swaps closed setup. The ECO script does not yet resize or buffer.
An earlier try at it, which buffered one such net, was stopped with 357 detailed-route
violations after two passes. Both misses stand in ``signoff/pending``.
