Rendezvous striping engine: protocol models
===========================================

The stripe reissue and the completion merge are the engine's replay and ordering rules, so
we model-checked both in Murphi (rumur) before their RTL exists. A transaction-level
reference model in Python gives the expected commands and records for the bench. Section
names below refer to "Rendezvous striping engine: interface".

Models
------

``model/stripe_protocol.m`` works at the message level. The host sends descriptors, the
planner and the walk put commands into per-rail FIFOs, rail engines take them and return
completions in any order, and the merge, the fences, the releases, the records and the core
reset act on them as the sections "Stripe planning" to "Resets" state. Rails are chosen
freely among the eligible ones, which covers every weight setting. Every rail that owes a
stripe may time out at any moment. Each command and completion carries a ghost flag that
marks it as belonging to an earlier use of its context.

``model/merge_pipeline.m`` is clocked. Each cycle the rails offer their inputs, then a single
rule computes the next state: completions of all rails merged in the cycle with the lower
rail first, the lowest done entry queued as a record, the output registers, the planner,
the walk (a read cycle, a cycle per command and a write-back cycle per entry), the fence
flush and the intake. A rail may echo the completion of the rail below it in the same
cycle, so that two rails complete one stripe at once. One rail may get stuck, which means
it stops taking commands and completing them while ``status_rail_up`` stays high. A rail
reset is a fall of ``status_rail_up`` for one cycle. Progress words are counted in stripes.

Both models keep the stripe table rows from one use to the next, and the stripe protocol
also keeps them through a core reset, as the macros do.

Properties
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - model
     - property
   * - both
     - each stripe counted once (remaining count plus completed stripes equals the stripe
       count)
   * - both
     - a record is queued once per use, and only when every stripe of the use is set
   * - stripe protocol
     - no completion of an earlier use is merged, and no merged completion is past the
       stripe count
   * - stripe protocol
     - no command for a stripe past the stripe count of the current use
   * - stripe protocol
     - a stripe owed by a fenced rail always lies ahead of a pending or running walk
   * - stripe protocol
     - from every state, a state with every message recorded can be reached
   * - merge pipeline
     - a progress word holds exactly the stripes merged from its rail in the current use
   * - merge pipeline
     - the command FIFO of a fenced rail is empty
   * - merge pipeline
     - a rail whose FIFO is full and whose output register waits can be fenced by its timer

Results
-------

``make model`` runs five configurations with 4 threads, each limited to 300 s, and fails on
any error or time-out. The full run takes about 4.5 minutes.

.. list-table::
   :header-rows: 1

   * - run
     - rails
     - contexts
     - window entries
     - stripes per message
     - states
     - time
   * - stripe_two_contexts
     - 2
     - 2
     - 2
     - 0 or 1
     - 9,830,827
     - 115 s
   * - stripe_two_stripes
     - 2
     - 1
     - 1
     - 0 to 2
     - 337,808
     - 2 s
   * - stripe_three_rails
     - 3
     - 1
     - 1
     - 0 or 1
     - 310,714
     - 4 s
   * - merge_two_entries
     - 2
     - 2
     - 2
     - 1
     - 8,747,067
     - 114 s
   * - merge_two_stripes
     - 2
     - 1
     - 1
     - 2
     - 2,801,075
     - 19 s

Command FIFOs, rail engines and completion paths hold one entry each. Every run ends with
no error found. Two contexts with messages of two stripes did not finish within 300 s in
either model (more than 68 million states in the stripe protocol), so each model is run in
cut-down shapes. Three rails with messages of two stripes, and the merge pipeline with three
rails, did not finish either.

Broken variants
~~~~~~~~~~~~~~~

Each model has Murphi constants that break one rule. ``make model-broken`` runs every
variant at the small shape and fails unless the checker reports the expected error. Each
error is found within a few thousand states, in under a second.

.. list-table::
   :header-rows: 1

   * - constant
     - what it breaks
     - error reported
   * - ``BUG_NO_REWALK``
     - a fence during a walk schedules no further walk
     - no stripe stranded on a fenced rail
   * - ``BUG_RELEASE_WITHOUT_RESET``
     - a release is carried out without a fall of ``status_rail_up``
     - completion of an earlier use merged
   * - ``BUG_WALK_STALE_ROWS``
     - the walk trusts every issued bit of a row
     - no command for a stripe past the count
   * - ``BUG_STALE_BITMAP``
     - completions of one cycle compare against the bitmap of the cycle before
     - record before every stripe completed
   * - ``BUG_NO_RAIL_SEEN``
     - a progress word continues from the last use of its context
     - progress word counts this use only
   * - ``BUG_KEEP_FLUSHED_WRITE``
     - a FIFO write in the cycle of a fence survives the flush
     - no command from a fenced rail's flush
   * - ``BUG_TIMER_TAKEN_ONLY``
     - the timer counts only commands that the rail has taken
     - a full FIFO drains or its rail can be fenced

Counterexamples against the specification
-----------------------------------------

Two of the variants above are the specification as it now reads, and the first runs found
them before any variant was written. The models pass with the rules proposed here, and the
specification should adopt them.

Stale stripe table rows
~~~~~~~~~~~~~~~~~~~~~~~

The walk gives a new rail to "every issued stripe that is on a fenced rail and whose bit is
not set" (section "Fences"). The planner writes a row segment only when it assigns a stripe
in it, and the macros keep their contents through a core reset, so the issued bits past the
last stripe, and all bits of a message still waiting in the intake register, are left from
an earlier use. The first run of the stripe protocol found this trace:

#. Context 1 is used with one stripe, planned on rail 0, and a core reset follows.
#. Context 1 is used again (generation 1 again) and its descriptor waits in the intake.
#. Rail 1 is released and then goes down, so a walk starts.
#. The walk finds stripe 0 of context 1 issued on rail 0, which is fenced after the reset,
   and reissues it before the planner has started the message.
#. The planner then plans the same stripe, the walk's copy completes, the record is queued,
   and the planner's command is left for a use that has ended.

With messages of different lengths the walk also reissues stripes past the stripe count.
Their completions set bits that the message does not have and decrement the remaining
count, so a record can leave before its real stripes complete. We propose:

- The walk considers only window entries whose message the planner has started, and in
  them only stripes below the stripe count n.
- The walk reads n from the context row, which it also needs to give the last stripe its
  length (the stripe table row holds the exponent and the last stripe's length but not n).
  The contention table in "Where requests meet" must then list the walk's read of the
  context macro.

Timer that cannot see held-back commands
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The timer counts cycles in which the rail "has commands outstanding (taken by the rail and
not yet completed with a new bit)". A rail that completes everything it took and then stops
raising ``rail_cmd_ready`` has nothing outstanding, so it is never fenced. The planner waits
on the chosen rail's full FIFO, and the whole engine stops although the other rails are
eligible. We propose that the timer also counts cycles in which the rail's output register
holds a command that the rail does not take, and that the fence clears the count of
outstanding commands, so that a released rail does not time out on commands it lost in its
reset.

Generation aliasing
~~~~~~~~~~~~~~~~~~~

Without the second assumption of "Assumptions about the neighbours", the merge pipeline
found a rail that repeats one completion while its context is used four more times. The
repeat then matches the new use and is merged, past the stripe count. This is the
documented limit of the 2-bit generation. Both models enforce the assumption, and it must be
read as covering repeated completions too, not only the first one.

Decisions for the specification
-------------------------------

The models and the reference model rest on the following readings. Each should be written
into the interface specification.

- After a core reset the round robin starts at rail 0 with a count of zero. The replay
  vectors depend on it.
- The walk chooses rails with the planner's round robin state and continues it, because the
  two never run together.
- A descriptor that fails its field check does not increment its context's generation, and
  its record carries the unchanged generation (0 for the first use after a reset). The
  replay vectors depend on it.
- A write to ``RAIL_RELEASE`` is carried out whole or not at all. A one for a rail that is
  not fenced is ignored and is no error.
- A duplicate completion is merged, so a non-zero status in it sets the error bit.
- A completion that matches a valid entry but names a stripe at or past the stripe count
  has no defined outcome. The reference model treats it as an error of the rail.
- The walk builds its commands from the context and generation that it reads with the row.
  If the entry finishes between the read and the write-back, the commands are stale and
  their completions are counted as stale.
- A release is assumed to find the rail's completion path empty. The engine takes one
  completion per rail per cycle and drains its skid buffer within a few cycles, while a
  release needs the rail to go down and up and a register write.
- Records leave in order of window entry index among the done entries, not in the order in
  which the entries became done. While the host holds ``host_cpl_ready`` low, a done entry
  can be overtaken by later messages in lower entries without bound, and the 8-cycle
  latency holds only with nothing ahead.

Tests for the bench
-------------------

Each counterexample that reflects a real hazard is given as a sequence for the bench. The
stripe size is 4,096 bytes in each.

#. Stale rows past the count. Release all rails with the reset weights (0x1111). Send
   context 5 with 131,072 bytes (32 stripes) and complete every stripe, so its record
   arrives. Send context 5 with 4,096 bytes (one stripe, on rail 0) and hold back its
   completion. Drop ``status_rail_up[1]``, since rail 1 carried stripes 9, 13 and so on of
   the first use. Expected: no command for context 5 with a stripe above 0 on any rail, and
   the record of the second use (stripes 1) only after its stripe 0 completes.
#. Stale rows after a core reset. As in test 1, but apply a core reset between the two uses
   and release the rails again (each with a fall and rise of ``status_rail_up``). The first
   use after the reset has generation 1 again.
#. Walk while a descriptor waits. Keep one rail from taking commands so that the planner
   stalls in the middle of a message while the next descriptor waits in the intake, then
   fence a rail that carried the waiting context's earlier use. Expected: the waiting
   message's stripes are sent once, by the planner.
#. Rail that stops taking commands. Set ``RAIL_TIMEOUT`` to 1,000. Let rail 2 complete
   everything it takes and then hold ``rail_cmd_ready`` low for good, and keep sending
   messages. Expected with the proposed rule: ``status_rail_fenced[2]`` rises within 1,000
   cycles of a command waiting at its pins, the stripes are reissued, and records keep
   coming. With the rule as written the engine stops.
#. Fence during a walk. Fence rail 1 by timeout while stripes are outstanding on it. While
   the walk is reissuing them, drop ``status_rail_up[2]``. Expected: every stripe reissued
   to rail 2 is reissued again by a second walk (``ENGINE_STATUS`` bit 4 stays high until it
   ends), and every record arrives.
#. Release without a rail reset. Let rail 0 take a command of context 5 (generation 1) and
   hold its completion. Apply a core reset, then write ``RAIL_RELEASE`` = 0x1 without a fall
   of ``status_rail_up[0]``. Expected: ``reg_error``, and rail 0 stays fenced. Send context
   5 again (generation 1) on the other rails and return the old completion from rail 0.
   Expected: it is counted in ``RAIL_STALE_COUNT`` and the record waits for the real stripe.
#. One stripe completed by two rails in one cycle. Send a message of four stripes and have
   the rail that was sent stripe 1 and one other rail return a completion for stripe 1 in
   the same cycle. Expected: the lower-numbered rail sets the bit and is credited in its
   progress word, ``RAIL_DUP_COUNT`` of the other rail grows by one, and the record waits
   for the other three stripes.
#. Progress after reuse. Use context 9 twice, each time with its stripes on rail 1, and read
   the progress word of rail 1 and context 9 after each record. Expected: each read shows
   only that use's bytes.
#. Flush against a planner write. Drop ``status_rail_up`` of a rail while the planner is
   streaming a long message to all rails, then reset and release the rail. Expected: the
   first command that the rail sees after the release belongs to a message planned after
   the release.

What the models leave out
-------------------------

- Sizes: two rails (three in one run of the stripe protocol), at most two contexts and
  window entries, at most two stripes per message, and one-deep FIFOs, rail engines and
  completion paths. Two contexts and two stripes together, three rails with two stripes,
  and four rails are not checked.
- The merge pipeline has no liveness property, because rumur's reachability check did not
  finish at its size. Its deadlock freedom rests on the invariant about full FIFOs, and the
  stripe protocol carries the liveness property.
- The merge pipeline replaces the 2-bit generation by a flag for the current use, exact
  under the neighbours' assumption. It has no core reset, no intake register and no
  zero-length messages, and the host takes every record at once (no record FIFO and no
  backpressure).
- Weighted round robin, ``RAIL_ENABLE``, descriptor errors, busy-context drops, completion
  status, byte counts, counters, the register port, the progress read port and its bubble,
  the context macro contention, the timer's cycle count and ``RAIL_TIMEOUT`` values. The
  reference model and the bench cover these.

Reference model
---------------

``model/rendezvous_model.py`` is the engine at transaction level, written from the interface
specification with the readings above. ``model/make_vectors.py`` writes the replay vectors
under ``tb/vectors`` (198 descriptors at stripe size 4,096 and weights 3, 1, 2, 1, giving
3,094 commands) and ``make model-check`` tests the stripe arithmetic against worked
examples and checks that the committed vectors are current. ``make vectors`` rewrites them.
