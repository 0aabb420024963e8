bench-01: the reassignment defects on the testbench and the protocol models
===========================================================================

The testbench runs (``signoff run ... --only design,bench``, then ``--only
design,bench,mutants,coverage``) and the Murphi models (``make model``, ``make model-broken``,
``make model-check``) ran on 2026-12-24 and 2026-12-25 against three versions of the RTL: the
frozen RTL of release 1.1, the first mend (commit c708059) and the second (454e75e). No layout
was made in this run.

Defects
-------

- The walk selected the stripes to reissue by the live fence state, so a rail released
  before the walk read an entry dropped out of the selection. The rail engine does not act on
  commands taken before it went down, so those stripes were lost and their messages hung.
- The outstanding count falls when ``merged_new`` arrives, which the merge registers after
  the completion is taken. The timer, cleared in the cycle of the take, counted once more in
  between and kept that count while the rail owed nothing.

New tests
---------

Run ``release`` (new) drives the early release during a 1,600-cycle walk of 48 messages of 32
stripes, all four rails down and released together or in turn, one enabled rail down in the
middle of a message (released, or replaced by a ``RAIL_ENABLE`` write), a fence at every stripe
of a 32-stripe message (``RAIL_TIMEOUT`` 1 to 30), the same rail fenced twice during and before
a walk, and a rail fenced and released while the walk issues one entry. Run ``fences`` gains
the idle timer on every rail and the edges from a stall to the fence at ``RAIL_TIMEOUT`` 5, 40
and 200. On the frozen RTL:

.. code-block:: text

   ERROR: run release: records after rail 0 released early in a walk: expected 48, seen 2
   ERROR: run release: rail 0 released early in a walk: reissues: expected 1536, seen 64
   ERROR: run release: records after all rails down, released together: expected 20, seen 1
   ERROR: run release: records after rail 1 fenced twice before the walk: expected 4, seen 1
   BENCH FAIL: 31 errors in run release
   ERROR: run fences: status_rail_fenced with RAIL_TIMEOUT 1 after the one command of rail 0
          completed: expected 0 for 200 cycles, seen f after 0 cycles
   ERROR: run fences: timeout fence of rail 1 with RAIL_TIMEOUT 5, command taken, one completion
          before: edges to the fence: expected 8, seen 7
   BENCH FAIL: 17 errors in run fences

On the frozen RTL a timeout fence was sampled T + 3 edges after an unanswered transfer on a
rail that had completed nothing, and T + 2 after one that had; T + 2 and T + 1 after the first
edge that samples a waiting command. Both mends give T + 3 and T + 2 in every case.

The first mend kept a mark per entry and rail through the entry's write-back when the rail
was fenced again during it. The last case above showed the fault in that: a rail fenced and
released while the walk issued entry 2 was given 14 more of its stripes after the release, and
the next walk sent those live stripes a third time.

.. code-block:: text

   ERROR: run release: rail 1 command context 168 generation 1 stripe 4 reissue: expected rail 1
          of its first issue fenced, seen rail not fenced
   NOTE: run release: rail 1 released inside the entry being walked: entry 2 (context 168),
         2 stripes on rail 1 at its fence, 14 given to it after its release
   BENCH FAIL: 32 errors in run release

The second mend writes a held bit per stripe back with the row and clears the entry's marks.
Every run passes on it, 11 runs in about 2.7 s of simulation.

Five wrong mends were built outside the project and run against the new tests: stripes
planned after the release reissued again, the stripe planned in the cycle of the fence not
held, one toggle per rail, the hold dropped by a fence during an entry's walk, and a release
ending the hold. Runs ``fences`` and ``walk`` catch none of them, run ``release`` all five.

Mutants and coverage (b9f63d9): 29 of 30 caught and 20 of 20 in control logic; the survivor
inverts bit 121 of stripe table bank 1's write data, a byte-count bit of a segment copy that
no read uses. Before the last case, one mutant of the new logic survived (the held bit kept on
a stripe just moved to a live rail). Lines 100%, branches 99.3%.

Models
------

The stripe protocol model's invariant "no stripe stranded on a fenced rail" was written with
the live fence state, and its liveness property lets the rail go down again, so it passed the
old rule. Both models now have a ghost "lost" stripe (no copy on an unfenced rail) and the
invariant "a lost stripe is held ahead of a walk". With ``BUG_WALK_LIVE_FENCE`` (the old rule)
it fails within 179 to 442 states in all five configurations; with the hold rule all five pass
(``make model``, 7 minutes, 308,974 to 11,958,941 states). The shortest trace: a one-stripe
message on rail 1, rail 1 falls, comes up and is released before the walk starts, and its
stripe has no copy left. ``make model-check`` gives 60 passed and, against the old reference
model, 6 failed. ``tb/vectors`` is unchanged.

Not run here: gate-level simulation, which runs in the release's ``make signoff``.
