Rendezvous striping engine: interface
=====================================

The engine takes rendezvous descriptors from the host queue engine on its west side,
cuts each message into at most 32 stripes, sends one command per stripe to one of four
rail engines on its east side, merges the rails' completions, and returns one completion
record per message to the host. This note defines what is seen at the ports and in the
registers, closely enough to verify the block from it. Sizes and timing are derived in
the plan.

Every core port is synchronous to ``clk``. The register port is synchronous to
``reg_clk``, which is asynchronous to ``clk``. A transfer on a valid/ready link happens at
a rising edge of ``clk`` where both are high. Once valid is high, the sender holds valid
and data until the transfer; the only exception is the command register of a fenced rail
(see `Fences`_).

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``clk``
     - in
     - 1
     -
     - core clock, 830.08 MHz
   * - ``reg_clk``
     - in
     - 1
     -
     - register port clock, 100 MHz
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low, at least 32 ``clk`` cycles
   * - ``reg_rst_n``
     - in
     - 1
     - async
     - register port reset, active low, at least 3 ``reg_clk`` cycles
   * - ``host_desc_valid``, ``host_desc_ready`` (out), ``host_desc_data``
     - 
     - 1, 1, 256
     - ``clk``
     - descriptors
   * - ``host_cpl_valid`` (out), ``host_cpl_ready``, ``host_cpl_data`` (out)
     - 
     - 1, 1, 128
     - ``clk``
     - completion records
   * - ``rail_cmd_valid`` (out), ``rail_cmd_ready``, ``rail_cmd_data`` (out)
     - 
     - 4, 4, 4 x 46
     - ``clk``
     - stripe commands, rail r on bits [46r+45:46r]
   * - ``rail_cpl_valid``, ``rail_cpl_ready`` (out), ``rail_cpl_data``
     - 
     - 4, 4, 4 x 64
     - ``clk``
     - rail completions, rail r on bits [64r+63:64r]
   * - ``status_rail_up``
     - in
     - 4
     - ``clk``
     - rail engine r is out of reset and running
   * - ``status_rail_fenced``
     - out
     - 4
     - ``clk``
     - rail r is fenced
   * - ``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata``
     - in
     - 1, 1, 16, 32
     - ``reg_clk``
     - register request
   * - ``reg_ack``, ``reg_rdata``, ``reg_error``
     - out
     - 1, 32, 1
     - ``reg_clk``
     - register response
   * - ``scan_en``, ``test_mode``
     - in
     - 1, 1
     - static
     - both 0 in functional operation
   * - ``scan_in``, ``scan_out`` (out)
     - 
     - 8, 8
     - shift
     - scan chains

Field layouts
-------------

Bit 0 is the least significant bit. Reserved fields of outputs are driven to zero.

Descriptor (``host_desc_data``, 256 bits)

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 7:0
     - context
     - message context, 0 to 255, named by the host
   * - 15:8
     - opcode
     - must be 0x01 (rendezvous transfer)
   * - 47:16
     - length
     - message length in bytes, 0 to 2^31
   * - 111:48
     - host_tag
     - returned unchanged in the record
   * - 255:112
     - reserved
     - must be zero

Stripe command (46 bits per rail)

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 7:0
     - context
     -
   * - 9:8
     - generation
     - the context's generation for this use
   * - 14:10
     - stripe
     - stripe index i, 0 to 31; the stripe starts at byte i x 2^exponent of the message
   * - 19:15
     - exponent
     - log2 of the message's stripe length
   * - 45:20
     - bytes_minus_one
     - this stripe's length in bytes, minus one

Rail completion (64 bits per rail)

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 7:0
     - context
     -
   * - 9:8
     - generation
     -
   * - 14:10
     - stripe
     -
   * - 16:15
     - status
     - 0 success; 1 transfer error; 2 remote error; 3 reserved, taken as an error
   * - 43:17
     - bytes
     - bytes acknowledged for this stripe
   * - 63:44
     - sequence
     - the rail's sequence number for this completion

Completion record (``host_cpl_data``, 128 bits)

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 63:0
     - host_tag
     - from the descriptor
   * - 95:64
     - length
     - from the descriptor
   * - 103:96
     - context
     -
   * - 105:104
     - generation
     - generation of this use of the context
   * - 107:106
     - status
     - 0 success; 1 stripe error (a stripe of the message completed with a non-zero
       status); 2 descriptor error (a field check failed, no stripe was sent)
   * - 112:108
     - exponent
     - log2 of the stripe length used
   * - 118:113
     - stripes
     - number of stripes n, 0 to 32
   * - 127:119
     - reserved
     - zero

Context row (128 bits, internal, written at intake, read for the record): host_tag [63:0],
length [95:64], generation [97:96], exponent [102:98], stripes [108:103], descriptor error
[109], zero above.

Stripe table row (512 bits, internal, four 128-bit segments; segment k holds stripes 8k to
8k+7): stripe 8k+j occupies bits [12j+11:12j] of segment k as rail [1:0], issued [2],
reissued [3], held [4] (set by a walk's write-back for a stripe that a rail fenced during
that entry's walk still holds) and zero above; bits [127:96] of every segment hold the message's exponent [100:96] and last
stripe bytes_minus_one [126:101]. The planner writes all four segments for every message,
with zero fields for stripes at or above the stripe count, so a walk never sees a stripe
of an earlier use of the context.

Window entry (flops, one of W): valid, done, context (8), generation (2), stripe-done
bitmap (32), remaining count (6), error (1), rail-seen (4).

Progress word (64 bits, one per rail and context): acknowledged bytes [39:0], last sequence
[59:40], zero above.

Stripe planning
---------------

A descriptor is taken at a transfer on the descriptor link. ``host_desc_ready`` is high
while the intake has room (a pin register and one spare slot) and the window entries
already promised, descriptors still in the intake included, are fewer than W. It is low
during a core reset and while a reassignment walk holds the planner. The intake needs no
gap between descriptors. While the planner waits, the engine takes up to ten descriptors
with stripes: five in the intake (pin register, spare slot and three stages) and five
started messages, the one being planned included.

The intake checks the descriptor:

- A descriptor whose context is busy (its record has not been queued yet) is dropped. No
  record is returned, and ``DESC_DROP_COUNT`` counts it.
- A descriptor whose opcode is not 0x01, whose length exceeds 2^31 or whose reserved bits
  are not all zero fails its field check. It takes a window entry and its context, sends
  no stripe, and returns a record with status 2, stripes 0 and exponent 0.
- Otherwise the context becomes busy and its generation is incremented (modulo 4) before
  use; every context's generation is 0 after a core reset, so the first use is 1. A
  descriptor error leaves the generation as it was, and its record carries that value.

The intake reads ``STRIPE_SIZE`` (exponent s) once per descriptor. The stripe exponent e is
the least value not below s for which length <= 32 x 2^e. The stripe count is
n = ceil(length / 2^e), at most 32, and 0 for a zero-length message. Stripes 0 to n-2 carry
2^e bytes, and stripe n-1 carries length - (n-1) x 2^e bytes.

A zero-length message, like a descriptor error, takes a window entry that is done at once,
and its record follows.

Each message costs the context macro one write and one read, so messages of one stripe
are planned at one every two cycles; messages of two stripes or more keep one stripe per
cycle without a gap between messages. Messages of one stripe keep one every two cycles
while W / (round trip + 1) is at least 1.

Rails are chosen by weighted round robin. A rail is eligible when its bit in
``RAIL_ENABLE`` is set, ``status_rail_up`` is high and the rail is not fenced. The planner
keeps a current rail and a count of stripes sent to it. It sends the next stripe to the
current rail while that rail is eligible and its count is below its weight; otherwise it
moves to the next eligible rail in the order 0, 1, 2, 3, 0, and restarts the count. Weights
are 1 to 15; the choice continues across messages, and the reassignment walk uses and
advances the same state. A core reset sets the current rail to 0 and its count to 0. Commands of one rail leave in the order
they were planned. With no eligible rail the planner waits, as it does when the chosen
rail's command FIFO (32 entries) is full.

Completions and records
-----------------------

``rail_cpl_ready`` is high in every cycle except during a core reset and in the cycle
after a bubble request (see `Where requests meet`_); the engine takes one completion per
rail per cycle. A completion is merged when it comes from an unfenced rail and its context
and generation match a valid window entry. A merged completion sets its stripe's bit if it
was clear and decrements the remaining count; one whose bit was already set is a duplicate
and is counted in ``RAIL_DUP_COUNT``. A completion that is not merged is counted in
``RAIL_STALE_COUNT``. Four completions of one message in one cycle, on four rails, are all
merged in that cycle; two of them for one stripe count as one new bit and one duplicate,
the lower rail's taking the bit.

A merged completion with a non-zero status, a duplicate included, sets the entry's error
bit, which gives the record status 1. The entry is done when its remaining count reaches
zero. The bits of stripes at or above the stripe count are set when the entry is
allocated, so a completion for such a stripe is counted as a duplicate.

A merged completion that sets a new bit also adds its bytes to the progress word of its
rail and context and stores its sequence there. The first such completion from a rail in a
use of the context starts the word from zero. After the record, the word holds that rail's
total for the message until the context's next use sends it a completion. A word that no
completion has written since power-up reads as an undefined value; a core reset leaves
the words as they were.

Done entries are turned into records in order of window entry index, lowest first, one per
cycle at most, while the record FIFO (64 records) has room. An entry that becomes done
can therefore be passed by an entry of lower index that becomes done after it. A record leaves at most 8
cycles after the completion that finished its message was taken at the east pins, when no
other record is ahead of it and the host holds ``host_cpl_ready`` high. Queuing the record
frees the window entry, which can be allocated again one cycle later. The context is
free from the cycle in which its row is read for the record.

Fences
------

Each rail has a timer. It counts cycles in which no completion from the rail is taken
while the rail owes work: commands still outstanding after the cycle's merge (taken by the
rail and not yet completed with a new bit), or a command waiting at its pins
(``rail_cmd_valid`` high, ``rail_cmd_ready`` low). In every other cycle the timer is zero,
so a completion taken from the rail clears it and a rail that owes nothing keeps no count.
A fence clears the timer and the outstanding count. The outstanding count stays zero
while the rail is fenced, so a command taken while fenced is never outstanding. When the
timer reaches ``RAIL_TIMEOUT`` (0 disables the fence by timer), or when ``status_rail_up`` falls,
the rail is fenced:

- ``status_rail_fenced[r]`` rises one cycle after the timer reaches ``RAIL_TIMEOUT``, or
  two edges after ``status_rail_up[r]`` falls, and stays high until the rail is released.
  For ``RAIL_TIMEOUT`` = T, on a rail that owed nothing before and takes no completion
  meanwhile, it is first sampled high T + 3 edges after the edge that samples the transfer
  of a command that gets no completion, and T + 2 edges after the first edge that samples
  a command waiting at the pins. The timer is compared as greater or equal, so a lower
  ``RAIL_TIMEOUT`` can fence at once.
- The rail's command FIFO is emptied and every command planned for the rail from then on
  is discarded. A command already in the rail's output register stays on the pins with
  ``rail_cmd_valid`` high until the rail takes it or ``status_rail_up[r]`` is low, and is
  then removed. A ``status_rail_up[r]`` sampled low empties the rail's FIFO and removes
  the waiting command at once, so ``rail_cmd_valid[r]`` falls at the second edge after the
  pin falls.
- Every completion from the rail is taken and counted as stale.
- Every stripe that the rail holds is marked as held at the fence: the issued stripes on
  the rail in every window entry whose message has been planned, and in the message being
  planned the stripes planned so far, one planned in the cycle of the fence included.
- The planner finishes the message that it is planning and then pauses. A reassignment
  walk reads, for each valid window entry that is not done and whose message has been
  planned, in index order, the stripe table row, and gives every held stripe whose bit is
  not set a new rail chosen by weight among the eligible rails. It writes the row back,
  which ends the hold of the stripes it reissued, and queues the commands. One entry costs a
  read and a write-back cycle plus one cycle per command, and the walk waits while the
  chosen rail's FIFO is full or no rail is eligible.
- A rail fenced during a walk is emptied at once and its stripes are marked held in every
  entry. In the entry being walked, the stripes that the rail holds when the row is written
  back stay held, while a stripe that the walk gives the rail after its release does not.
  The walk in progress finishes and is followed by another walk over the whole window. The
  planner resumes when no walk is pending.

A release ends no hold. The rail engine does not act on commands taken before it went
down, so the stripes that a rail held at its fence are reissued even when the rail is
released before the walk reaches their entry. Stripes that the planner or a walk gives
the rail after its release are not reissued unless the rail is fenced again.

All four rails are fenced after a core reset. A fenced rail is released only by a write of
a one to its bit of ``RAIL_RELEASE``. The write is carried out only if every fenced rail
with a one has seen ``status_rail_up[r]`` low in some cycle since its fence and sees it high
now; otherwise it ends with ``reg_error`` and releases nothing. Only a low of
``status_rail_up[r]`` sampled at or after the edge at which ``status_rail_fenced[r]`` rises
counts, so a fall that fences the rail counts only if it lasts two cycles. A one for a rail
that is not fenced is ignored.

Registers
---------

Addresses are byte addresses of 32-bit registers. A request to an address not listed
below, or not a multiple of 4, ends with ``reg_error`` and changes nothing; so does a write
to a read-only register and a write of an illegal value. Unlisted bits read as zero and
are ignored on write; legality is judged on the listed fields only.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x0000
     - ``ENGINE_ID``
     - RO
     - 0x52445A01
     - constant
   * - 0x0004
     - ``RAIL_ENABLE``
     - RW
     - 0xF
     - [3:0] rail r may receive new stripes
   * - 0x0008
     - ``STRIPE_SIZE``
     - RW
     - 12
     - [4:0] exponent s; a value outside 6 to 26 is illegal
   * - 0x000C
     - ``RAIL_TIMEOUT``
     - RW
     - 0x010000
     - [23:0] cycles of ``clk``; 0 disables the fence by timer, not the count, so a later
       non-zero value at or below the count fences at once
   * - 0x0010
     - ``RAIL_WEIGHT``
     - RW
     - 0x1111
     - [4r+3:4r] weight of rail r; 0 is illegal
   * - 0x0014
     - ``RAIL_RELEASE``
     - RW
     - 0xF
     - read: [3:0] fenced, [7:4] ``status_rail_up`` low seen since the fence, 0 for a rail
       that is not fenced; write: a
       one in [3:0] releases that rail (see `Fences`_), zeros do nothing
   * - 0x0018
     - ``ENGINE_STATUS``
     - RO
     -
     - [3:0] ``status_rail_up``, [4] walk in progress or pending, [14:8] window entries
       allocated by the planner (descriptors still in the intake are not counted), [21:16] records queued and not yet taken by the host, the output register
       included, saturating at 63
   * - 0x0020
     - ``DESC_DROP_COUNT``
     - RW
     - 0
     - [15:0] descriptors dropped for a busy context; saturates; any write clears
   * - 0x0024 + 4r
     - ``RAIL_STALE_COUNT`` (r = 0 to 3)
     - RW
     - 0
     - [15:0] completions of rail r not merged; saturates; any write clears
   * - 0x0034 + 4r
     - ``RAIL_DUP_COUNT`` (r = 0 to 3)
     - RW
     - 0
     - [15:0] duplicate completions of rail r; saturates; any write clears
   * - 0x0100
     - ``PROGRESS_SELECT``
     - RW
     - 0
     - [7:0] context, [9:8] rail
   * - 0x0104
     - ``PROGRESS_BYTES_LO``
     - RO
     -
     - reading it reads the selected progress word and returns bytes [31:0]
   * - 0x0108
     - ``PROGRESS_BYTES_HI``
     - RO
     -
     - [7:0] bytes [39:32] of the word read last
   * - 0x010C
     - ``PROGRESS_SEQUENCE``
     - RO
     -
     - [19:0] sequence of the word read last

Register port protocol
~~~~~~~~~~~~~~~~~~~~~~

The port uses a four-phase handshake on ``reg_clk``. The requester raises ``reg_req`` with
``reg_write``, ``reg_addr`` and ``reg_wdata`` and holds them until ``reg_ack`` rises. The
engine raises ``reg_ack`` with ``reg_rdata`` (for a read) and ``reg_error`` valid, and holds
them until ``reg_req`` falls; it then drops ``reg_ack``, and a new request may start once
``reg_ack`` is low. A request takes about four ``reg_clk`` cycles plus four ``clk`` cycles.
``reg_rdata`` is zero for a write and for an error.

Resets
------

``rst_n`` and ``reg_rst_n`` may change at any time. With ``test_mode`` high they act on
their domains directly, without the synchronizers, so that test patterns control the
resets; everything below describes ``test_mode`` low. Each is taken through a two-flop
synchronizer in its own domain, so a domain enters and leaves reset two or three edges of
its clock after the pin changes.

Core reset (``rst_n`` low), with ``reg_rst_n`` high:

- ``host_desc_ready``, ``host_cpl_valid``, ``rail_cmd_valid`` and ``rail_cpl_ready`` are
  low and ``status_rail_fenced`` is 0xF, from the third ``clk`` edge after ``rst_n`` falls
  until the first cycle in which the engine takes traffic again.
- Every window entry, context, generation, FIFO, fence, timer, counter and register returns
  to its reset value. No walk is pending after the reset. Descriptors, commands and records in flight are lost. The macros keep
  their contents, which are not used before they are written again.
- A register request that is pending when the core reset is seen in the ``reg_clk``
  domain, or that starts while it lasts, ends with ``reg_error`` and ``reg_rdata`` zero; a
  write in it is not carried out. Requests that start up to three ``reg_clk`` cycles after
  ``rst_n`` rises may also end so; later ones are carried out.
- After the reset all rails are fenced, so no stripe is sent until software has released a
  rail (see `Fences`_). Completions from the rails are taken and counted as stale.

Register port reset (``reg_rst_n`` low), with ``rst_n`` high:

- ``reg_ack``, ``reg_error`` and ``reg_rdata`` are low from the third ``reg_clk`` edge after
  ``reg_rst_n`` falls until a request is answered after the reset.
- The core keeps its registers and its traffic. A write that was pending when the reset
  began may or may not have been carried out; a read has no effect. A request raised while
  the reset lasts, or in the first cycle after it ends, is answered once the port has left
  reset and the previous request has finished in the core.

With both resets asserted together, a request held through the register port's reset
counts as raised when the port leaves reset.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - resource
     - requesters
     - outcome
   * - context macro (single port)
     - record read, intake write
     - record read first; the intake waits. The planner starts a message only in the
       cycle its context write is granted.
   * - stripe table (single port)
     - planner write, walk read and write-back
     - never together: the planner is paused during a walk
   * - command FIFO write port of rail r
     - planner, walk, fence flush
     - planner and walk never together; a flush in the same cycle as a write discards the
       write
   * - progress macro read port of rail r
     - completion read-modify-write, ``PROGRESS_BYTES_LO`` read
     - the completion first; a register read that has waited 8 cycles takes the slot,
       and ``rail_cpl_ready[r]`` is low in the next cycle while the completion port holds
       the beat in its skid register. A register read waits at most 9 cycles and returns
       the stored or forwarded word. The value
       being written is forwarded to a read of the same context in the next two cycles.
   * - window entry
     - allocation, completion merge, record queuing
     - cannot meet on one entry: an entry is allocated only when free and queued only when
       done
   * - ``STRIPE_SIZE``
     - register write, intake
     - applies from the next descriptor whose exponent is computed after the write
   * - ``RAIL_WEIGHT``, ``RAIL_ENABLE``
     - register write, planner and walk
     - apply from the next rail choice
   * - counters
     - register write (clear), increment
     - in the same cycle the clear wins and the increment is lost
   * - busy context
     - descriptor for a context whose record is being queued in the same cycle
     - the context is still busy; the descriptor is dropped

Assumptions about the neighbours
--------------------------------

- The host does not reuse a context before its record has been delivered.
- A rail returns each completion, and any repeat of it, before its context has been used
  three more times; the 2-bit generation cannot tell older completions apart.
- While ``status_rail_fenced[r]`` is high, rail engine r does not act on commands taken
  before it went down, and ``status_rail_up[r]`` goes low when its engine is reset.
