Design review
=============

The plan was reviewed before design work by reviewers who had no part in it and got only
the statement of work and the plan. A second reading of the plan against the statement of
work followed. Each row gives the failing case as found, its severity, the fix that the
plan and the interface specification took, and the test or run that covers it. The result
column gives the outcome of the covering run: bench runs are those of
``signoff run --only bench``, and "open" means the covering run has not been made yet.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 34 8 30 20 8

   * - failing case
     - severity
     - fix
     - covered by
     - result
   * - 1. Two completions of one context on one rail in consecutive cycles: the second
       reads the progress word before the first's write lands, and bytes are lost
       (16,384 counted for 32,768).
     - high
     - The read-modify-write forwards the value being written to a read of the same
       context in the next two cycles.
     - bench: back-to-back completions of one context on one rail, progress registers
       checked against the scoreboard
     - pass: run progress
   * - 2. An intake write loses to a record read on the context macro, the planner starts
       anyway, and the record of the previous use is built with the new host tag.
     - high
     - The planner starts a message only in the cycle its context write is granted.
     - bench: record backlog with new descriptors and short rail turnaround
     - pass: run window
   * - 3. A 2-bit generation in the progress words lets a completion four uses later, or
       power-up contents, add to a stale count.
     - high
     - Four rail-seen bits per window entry; the first merged completion from a rail
       starts the count from zero. No generation in the progress words.
     - bench: contexts reused in rotation over all rails; gate simulation from random and
       all-ones starts
     - pass: runs progress and window; gate simulation not run yet
   * - 4. One-stripe messages cost the context macro a write and a read each, so they run
       at one per two cycles.
     - medium
     - The specification states the one-per-two-cycles limit for one-stripe messages and
       one stripe per cycle for two stripes or more.
     - bench workload (stripe rate) and a one-stripe burst checked against the limit
     - pass: run workload, 100 per 100 cycles, one-stripe burst 50
   * - 5. After a core reset alone a rail still holds an old command; a new use of the
       context gets the same generation and the old completion completes it early.
     - high
     - Superseded by second-review case 3: all rails start fenced after a core reset and
       are released only after a rail reset. The silence timer of the plan was dropped.
     - bench: core reset in mid-traffic with stale completions after it; release without
       and with a rail reset
     - pass: run core_reset
   * - 6. A zero-length descriptor has no stripe and never completes; W of them block the
       engine.
     - high
     - A zero-length message takes an entry that is done at once, so its record follows.
     - bench: more than W zero-length descriptors among normal ones
     - pass: run window
   * - 7. A core reset shorter than a ``reg_clk`` period lets a pending read return a value
       that never held, or a write happen twice.
     - medium
     - Reset pulses of at least 32 ``clk`` and 3 ``reg_clk`` cycles; a request pending when
       the core reset is seen ends with ``reg_error`` and its write is not carried out.
     - bench: core reset during a register read and during a write, access in the first
       cycle after each reset
     - pass: runs core_reset and port_reset
   * - 8. The stripe size was read twice, at intake and by the planner, so a write between
       them gives commands and a later reissue different lengths.
     - medium
     - The intake samples the stripe size once; exponent, count and last length travel
       with the message and sit in the stripe table row for reissue.
     - bench: stripe size written in mid-traffic, then a rail fenced
     - pass: run walk
   * - 9. A rail band is 56 um tall but its three macros stack to 84 um, with every pin on
       one edge.
     - high
     - Two macro columns per band: FIFO and bank 0 mirrored facing the east strip, bank 1
       unmirrored facing a channel.
     - floorplan script's fit report and the floorplan check on the placed run
     - pass: floorplan check on the placed run
   * - 10. With FILLERxp5 banned, odd gaps leave one-site holes.
     - medium
     - Fill with FILLER and TAPCELL_WITH_FILLER; one-site gaps disallowed in detailed
       placement and every ECO legalization.
     - ``signoff`` placement and drc on the routed base and the ECO; banned-cell check
     - open: needs the routed run
   * - 11. A walk step reads and writes a single-port row and three FIFOs take one command
       a cycle each, so 64 entries take at least 171 cycles, not 64.
     - medium
     - A read and a write-back cycle per entry plus a cycle per command; the specification
       derives the worst pause.
     - bench: fence with a full window, planner pause measured
     - pass: run walk, 149 cycles for a full window
   * - 12. Typical-only macro views with a flat 50 ps hold: registers driving macro inputs
       fail hold at FF, and fixing it costs about 2,500 buffers.
     - medium
     - Macro clock pins tapped from the register tree 20 to 30 ps ahead of their flops.
     - hold at FF in ``signoff`` timing; clock tree run record with the offset and the
       hold buffer count
     - pass: hold +2.1 ps at FF extracted (flow-29, signoff-26), after the hold
       buffers from global route and eleven more where the routed SRAM trim had moved SRAM
       clocks. By class (``make hold-buffers`` on flow-29): of 3,847, 44 (1.1%) protect SRAM
       inputs, 2,042 input ports (1,420 of them the rail completions), 1,649 scan-in paths and
       60 register D inputs. All 19 SRAMs sit inside the window, 21.5 to 28.1 ps ahead
       (``port-clocks`` on flow-29)

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 34 8 30 20 8

   * - failing case
     - severity
     - fix
     - covered by
     - result
   * - 1. A stripe completed with an error status is merged like a success, and the record
       reports success for a message with missing data.
     - high
     - A sticky error bit per window entry, set by any merged completion with a non-zero
       status, gives record status 1. Status codes are in the interface specification.
     - bench: one failing completion in a four-stripe message
     - pass: runs descriptors and window
   * - 2. A rail engine resets for 2,000 cycles under load; its five lost stripes are never
       reissued because other completions keep restarting the timer.
     - high
     - A fall of ``status_rail_up`` fences the rail like a timeout.
     - bench: ``status_rail_up`` pulsed low with stripes outstanding
     - pass: run fences
   * - 3. After a core reset a stalled rail stays silent for the timeout, then returns an
       old completion that matches a new use of the context.
     - high
     - All rails start fenced after a core reset; a release needs ``status_rail_up`` low
       and high again since the fence.
     - bench: core reset with a stalled rail, old completion returned after the release
       attempt
     - pass: run core_reset
   * - 4. Commands survive the flush of a fenced rail (in the output register, or planned
       after the flush) and are sent when the rail returns.
     - high
     - The walk starts after the planner's message boundary; commands planned for a fenced
       rail are discarded; the output register's command is removed when the rail goes
       down.
     - bench: rail stalled with valid high at the fence, rail reset, no old command seen
       after the release
     - pass: run fences
   * - 5. A second rail stalls during a walk; its FIFO fills and the walk waits forever, or
       stripes moved to it are lost.
     - high
     - A fence during a walk empties the rail at once, and another whole walk follows.
     - bench: two rails stalled in turn; Murphi pipeline model
     - pass: run fences; merge pipeline model
   * - 6. A stripe command can't describe a shorter last stripe: the rail either overruns
       the buffer or computes a wrong offset.
     - high
     - Power-of-two stripe length with its exponent and the stripe's own length in the
       command.
     - bench: odd lengths checked against the scoreboard; reference model vectors
     - pass: runs descriptors and vectors

Reassignment after RTL freeze
-----------------------------

These cases concern the walk rule and the rail timer. They were worked through the
interface specification, the testbench and the stripe protocol model, together with the
mends considered for them. The walk rule and the timer in Interface, Fences are the result.

.. list-table::
   :header-rows: 1
   :widths: 34 8 30 20 8

   * - failing case
     - severity
     - fix
     - covered by
     - result
   * - 1. A rail released before the walk reaches an entry drops out of a selection made
       by the live fence state. With 48 messages of 32 stripes on rail 0, released 34 cycles
       after its fall, 46 messages never complete. With all four rails down and released
       together, 19 of 20 hang.
     - high
     - A fence marks the stripes that the rail holds, and only the walk's write-back clears
       the marks. A release clears none.
     - bench: rail released early in a walk, all rails down and released together or in
       turn; stripe protocol model
     - pass: run release
   * - 2. A snapshot of the fenced rails at walk start reissues the stripes that the
       planner gives the released rail while finishing its message, so they are sent twice.
     - high
     - In the message being planned only the stripes planned before the fence are held,
       one planned in the cycle of the fence included.
     - bench: one enabled rail down in mid-message, released or replaced by an enable
       write; a fence at every stripe of a message
     - pass: run release
   * - 3. Keeping a released rail out of the planner's choice until the walk starts
       deadlocks when it is the only enabled rail: the planner waits for a rail and the
       walk for the planner.
     - high
     - The released rail is eligible at once; the marks tell its old stripes from new ones.
     - bench: one enabled rail down in mid-message and released
     - pass: run release
   * - 4. One fence toggle per rail, stored with each stripe, cannot tell a rail fenced
       twice before the walk reaches an entry from one never fenced.
     - high
     - A mark per entry and rail, set at every fence, kept through a fence during the
       entry's walk.
     - bench: the same rail fenced twice during a walk and before one
     - pass: run release
   * - 5. The outstanding count falls only when the merge reports the new bit, after the
       timer has counted once more, so an idle rail keeps a count of 1. RAIL_TIMEOUT = 1
       then fences a healthy idle rail, and any later timeout fence comes one edge early.
     - low
     - The timer counts only while work is owed after the cycle's merge or a command
       waits, and is zero otherwise.
     - bench: idle rail with RAIL_TIMEOUT 1 on every rail; edges from a stall to the fence
       at three timeouts
     - pass: run fences, T + 3 and T + 2 edges
