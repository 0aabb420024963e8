Rendezvous striping engine: protocol models
===========================================

The stripe reissue and the completion merge are the engine's replay and ordering rules, so
we model-checked both in Murphi (rumur). A transaction-level reference model in Python
gives the expected commands and records for the bench. Section names below refer to
"Rendezvous striping engine: interface".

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

Both models hold stripes for the walk as the engine must (see `Release before the walk`_).
A fence marks every stripe that the rail carries and whose bit is not set, in every entry
whose message has been planned and, in the message being planned, among the stripes
planned so far. A walk reissues exactly the marked stripes, and a stripe's mark ends when
the walk queues its new command. A fence while the walk has an entry marks that entry's
stripes by the rails that the walk has given them, which its write-back will store. A
release clears no mark.

A stripe is lost when no rail that is not fenced has its command (in the FIFO, the output
register or the rail engine) or its completion. The models compute this from the state, so
it costs no state bits.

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
   * - both
     - a lost stripe of a message that is not done is held and lies ahead of a pending or
       running walk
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
any error or time-out. The figures below are from one ``make model`` run of the present
models, which took 7 minutes including the builds.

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
     - 9,956,999
     - 152 s
   * - stripe_two_stripes
     - 2
     - 1
     - 1
     - 0 to 2
     - 353,456
     - 4 s
   * - stripe_three_rails
     - 3
     - 1
     - 1
     - 0 or 1
     - 308,974
     - 5 s
   * - merge_two_entries
     - 2
     - 2
     - 2
     - 1
     - 11,958,941
     - 203 s
   * - merge_two_stripes
     - 2
     - 1
     - 1
     - 2
     - 3,367,653
     - 30 s

Command FIFOs, rail engines and completion paths hold one entry each. Every run ends with
no error found. A fence inside a message needs messages of two stripes, so only
stripe_two_stripes and merge_two_stripes reach it. A release while the walk is busy with an
earlier entry needs two entries, which stripe_two_contexts and merge_two_entries have.

The larger shapes below were run with the same limit and did not finish, so each model is
run in cut-down shapes.

.. list-table::
   :header-rows: 1

   * - model
     - shape
     - states explored in 300 s
   * - stripe protocol
     - 2 contexts, 2 stripes
     - 29.0 million, 1.5 million still queued
   * - stripe protocol
     - 3 rails, 2 stripes
     - 14.4 million, all explored, liveness check not finished
   * - merge pipeline
     - 2 entries, 2 stripes
     - 15.7 million, 0.5 million still queued
   * - merge pipeline
     - 3 rails
     - 12.9 million, still running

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
     - the fence holds and the walk reissues every issued stripe of a row, also past the
       count and in a message not yet planned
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
   * - ``BUG_WALK_LIVE_FENCE`` (both models)
     - the walk reissues the stripes that lie on a rail fenced when it reads them, and no
       stripe is held
     - a lost stripe is held ahead of a walk

Counterexamples against the specification
-----------------------------------------

Each entry gives the trace that a model found against a rule as the specification first
stated it, and the rule that the models check in its place. The specification now rules out
the traces of the first two entries (the walk takes only planned entries, and the planner
clears a row past the stripe count) and states the assumption of the third. Its walk in
"Fences" still picks stripes by the live fence state, and must take the hold rule of the
last entry.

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

Release before the walk
~~~~~~~~~~~~~~~~~~~~~~~

A rail that falls is fenced, its FIFO is emptied, and its engine forgets the commands it
took. If the rail comes up and is released before the walk reads an entry, that entry's
stripes on the rail no longer lie on a fenced rail, so the walk of "Fences" passes them and
their messages never get a record. With that rule (``BUG_WALK_LIVE_FENCE``), the stripe
protocol at the stripe_two_stripes shape, run on one thread, gives this trace:

#. Context 0 sends a message of one stripe, and the planner starts it.
#. Rail 1 comes up and is released, and the planner puts stripe 0 on it.
#. ``status_rail_up[1]`` falls. Rail 1 is fenced, its FIFO is emptied and a walk is pending.
#. Rail 1 comes up and is released before the walk starts.
#. No rail has a command for stripe 0, and rail 1 is not fenced, so no walk will reissue it.

The liveness property passes with this rule, because from that state rail 1 can fall again
and be walked. The merge pipeline gives the same trace for a message of two stripes, whose
first stripe is flushed by a one-cycle fall while the planner is still in the message. The
defect also appears when the release comes while the walk is busy with earlier entries (48
entries of 32 stripes on rail 0, released 34 cycles after the fall, lose all but the first
two entries), when every rail is fenced and the walk waits for an eligible rail, and when
the only enabled rail falls inside a message, so that the walk cannot start until the
planner has finished after the release.

.. list-table::
   :header-rows: 1

   * - run
     - states to the error with ``BUG_WALK_LIVE_FENCE``
   * - stripe_two_contexts
     - 246
   * - stripe_two_stripes
     - 330
   * - stripe_three_rails
     - 442
   * - merge_two_entries
     - 190
   * - merge_two_stripes
     - 179

Each error is found in under a second with 4 threads, and each run passes with the rule
below (see `Results`_). The models and the reference model use this rule:

- When a rail is fenced, every stripe it holds is held at the fence: the issued stripes on
  that rail in every window entry whose message has been planned and, in the message being
  planned, the stripes planned so far.
- A walk reads each valid, not-done, planned entry in index order and gives every held
  stripe whose bit is not set a new rail chosen by weight among the eligible rails.
- Writing the entry's row back ends the hold of the stripes it reissued. A rail fenced while
  the walk works on the entry keeps its hold on the stripes that it has there when the row
  is written back, while a stripe that the walk gives it after its release is live.
- A release ends no hold. Stripes that the planner gives a rail after its release are live
  until that rail is fenced again. The release rule is unchanged.

The hold must be taken at the fence. A set of fenced rails kept until the walk starts cannot
tell a released rail's lost stripes from those that the planner gives it after the release
while finishing its message, and would send those twice. Keeping a released rail out of the
planner's choice until the walk starts stalls the engine when it is the only enabled rail.
The RTL keeps a held bit per window entry and rail, for the message being planned a count
per rail of the stripes planned before the fence, and in a row that a walk writes back a
held bit per stripe.

Decisions for the specification
-------------------------------

The models and the reference model rest on the following readings. Those that the
interface specification does not state yet should be written into it.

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
- A completion that matches a valid entry but names a stripe at or past the stripe count is
  counted as a duplicate, and a non-zero status in it sets the entry's error bit
  ("Completions and records"). The reference model stops with an error on one, since a rail
  that returns only the stripes it was sent never produces it.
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
#. Release while the walk is behind. Release all rails with the reset weights and write
   ``RAIL_ENABLE`` = 0x1. Send 48 messages of 131,072 bytes (32 stripes each, all on rail
   0) on contexts 1 to 48, and let rail 0 take every command and hold back its completions.
   Write ``RAIL_ENABLE`` = 0x2, hold ``rail_cmd_ready[1]`` low and drop
   ``status_rail_up[0]``, so that the walk fills rail 1's FIFO from the first entries and
   waits. Raise ``status_rail_up[0]``, write ``RAIL_RELEASE`` = 0x1, then let rail 1 take
   and complete every command. Expected: the release ends without ``reg_error``, rail 1
   receives each of the 1,536 stripes once, and all 48 records arrive with status 0. With
   the walk of "Fences" as written, only the stripes queued before the release are
   reissued, and the other messages never get a record.
#. Fall inside a message. Release all rails and write ``RAIL_ENABLE`` = 0x1. Hold
   ``rail_cmd_ready[0]`` low, send context 5 with 131,072 bytes and context 6 with 32,768
   bytes (8 stripes), and let rail 0 take two commands, so that the planner is inside
   context 6. Drop ``status_rail_up[0]``, raise it again, write ``RAIL_RELEASE`` = 0x1, and
   let rail 0 take and complete every command. Expected: the planner sends the rest of
   context 6 to rail 0, then the walk reissues every stripe of context 5 and the stripes of
   context 6 planned before the fall, each once. ``RAIL_DUP_COUNT`` of rail 0 stays 0 and
   both records arrive. Repeat with the fall after context 6 has been planned and taken:
   the walk waits for rail 0 and then reissues all 40 stripes.

What the models leave out
-------------------------

- Sizes: two rails (three in one run of the stripe protocol), at most two contexts and
  window entries, at most two stripes per message, and one-deep FIFOs, rail engines and
  completion paths. Two contexts and two stripes together, three rails with two stripes,
  and four rails are not checked. A fence inside a message is therefore checked only with
  one context, and a release during a walk over two entries only with messages of one
  stripe.
- Both models count the low of ``status_rail_up`` that fences a rail as seen for the
  release rule, so a rail that falls for a single cycle can be released without falling
  again.
- The models hold each stripe on its own and end its hold when the walk queues its new
  command. The RTL encodes the same rule with held bits per entry and rail, a count for the
  message being planned and held bits in a written-back row. The models check the rule, not
  that encoding, which the bench's run ``release`` covers.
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
3,094 commands). The replay keeps every rail up, so it has no fence and no walk.
``make model-check`` tests the stripe arithmetic against worked examples, the merge, a walk
after a timeout, and the walk after a release in the three forms of `Release before the
walk`_, and checks that the committed vectors are current. ``make vectors`` rewrites them.
