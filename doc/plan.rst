Rendezvous striping engine: plan
================================

The engine sits between the host queue engine (west) and the four rail engines (east) of
a four-port HPC NIC. It takes one rendezvous descriptor at a time, cuts the message into at
most 32 stripes of a power-of-two length, hands the stripes to the rails by programmable
weight, folds the four completion streams back into per-message stripe-done bitmaps, and
returns one completion record per message to the host. When a rail stops answering, or
its engine goes down, its outstanding stripes are reissued on the other rails.

The block ``rendezvous_engine`` is implemented flat on ASAP7 at 830 MHz. What is seen at
its ports and registers is specified in *Rendezvous striping engine: interface*; this note
gives the structure, the clocks, the floorplan and the derived sizes and margins.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - name
     - period
     - notes
   * - ``clk``
     - 1.2047 ns (830.08 MHz)
     - 128 bits at 106.25 Gb/s, the rail engines' SerDes word; nearly every register
   * - ``reg_clk``
     - 10 ns
     - asynchronous to ``clk``; register port front end only
   * - ``rst_n``
     - 
     - core reset, asserted at any time, taken through a two-flop synchronizer
   * - ``reg_rst_n``
     - 
     - register port reset, same scheme in the ``reg_clk`` domain

- Mode ``func``: both clocks at speed, ``scan_en`` and ``test_mode`` held at 0.
- Mode ``shift``: both clocks at 10 ns, ``scan_en`` and ``test_mode`` at 1. Only the scan
  ports carry a budget.
- Every register has a synchronous reset, because no ASAP7 scan flop has an asynchronous
  one. In ``test_mode`` the reset pins drive the resets directly, so that test patterns
  control them.
- Each reset pulse lasts at least 32 ``clk`` cycles and 3 ``reg_clk`` cycles, so each
  domain sees the other's reset through a synchronizer.
- The register port crosses to ``clk`` by a four-phase request and acknowledge, each
  direction through a two-flop synchronizer, with address, write data, read data and
  error held stable while qualified. Either side recovers from a reset of the other alone
  (see the interface, Resets).

Units and pipeline
------------------

.. list-table::
   :header-rows: 1

   * - unit
     - job
     - storage
   * - ``host_intake``
     - descriptor register at the west pins, field checks, busy bits and 2-bit
       generations, stripe exponent, count and last length
     - flops
   * - ``context_store``
     - 256 message contexts of 128 bits, arbiter (record read first, then intake write)
     - 1 x 256x128 single port
   * - ``stripe_planner``
     - weighted round robin over eligible rails, one 46-bit command per cycle, stripe table
       segment writes, window entry allocation
     - flops
   * - ``stripe_table``
     - one 512-bit row per context: each stripe's rail, issued and reissued bits, and the
       message's exponent and last length in every segment
     - 4 x 256x128 single port
   * - ``command_queue`` (x4)
     - per-rail command FIFO, flush, output register at the east pins
     - 1 x 32x46 two port each
   * - ``completion_port`` (x4)
     - input register, two-entry skid buffer and registered ready at the east pins
     - flops
   * - ``progress_counter`` (x4)
     - acknowledged bytes and last sequence per rail and context, read-modify-write with
       two-cycle forwarding, register read slot
     - 2 x 128x64 two port each, banked by context bit 7
   * - ``completion_merge``
     - the active window of W entries, four-way compare and merge in one cycle
     - flops, W x 55 bits
   * - ``record_queue``
     - done-entry pick, context read, 128-bit record FIFO, output register at the west pins
     - 2 x 64x64 two port
   * - ``reassignment``
     - per-rail timers, fences, release rule, window walk and reissue by weight
     - flops
   * - ``register_port``, ``register_bridge``, ``config_registers``
     - ``reg_clk`` front end, the crossing, and the core-side registers
     - flops

That is 19 macros: 5 of 256x128, 8 of 128x64, 4 of 32x46 and 2 of 64x64. Each sits behind a
wrapper module, as do the clock gate (``ICGx1_ASAP7_75t_R``) and the synchronizer. The
kit's fakeregfile models have the wrong ports, so our own simulation models, written to
the LEF pins and the Liberty timing, stand in for all four macro kinds.

Normal flow
~~~~~~~~~~~

#. A descriptor is registered at the west pins and checked. The intake reads the stripe
   size once, finds the exponent e with a priority encoder on the length, and computes the
   count n and the last stripe's length with shifts.
#. The intake requests a context write. The planner starts the message in the cycle the
   write is granted, allocates the window entry, and issues one stripe per cycle to the
   rail chosen by weight. The stripe table segment of stripes 8k to 8k+7 is written when
   the last of them is assigned. The next descriptor is prepared while the current one is
   planned, so messages follow each other without a gap.
#. The command FIFO's output register drives the east pins.
#. A completion is registered at the east pins. In the next cycle its rail's progress
   counter reads the word and the merge compares it with the window.
#. The merge sets the new stripe bits of all four completions, subtracts their number
   from the remaining count and flags the entry done when the count reaches zero, in one
   cycle.
#. The record queue picks the lowest done entry, reads the context row, writes the
   record into the FIFO and frees the entry and the context. The record leaves the west
   pins from an output register.

Protocol decisions
~~~~~~~~~~~~~~~~~~

- Stripe lengths are powers of two. The exponent is raised above the stripe size register
  until 32 stripes cover the message. A command carries the exponent and its own length,
  so the rail engine finds the stripe's offset (index times 2^e) and its true length,
  including a shorter last stripe.
- A fence comes from the rail timer or from a fall of ``status_rail_up``. A short rail
  reset under load therefore still reissues the stripes it lost, although completions from
  the other stripes keep the timer from expiring.
- All rails start fenced after a core reset. A rail that held commands from before the
  reset can't return a completion that matches a new use of a context, because a release
  needs the rail engine to have been reset since the fence.
- The walk starts after the planner has finished its message. Commands planned for a
  fenced rail are discarded. The command in a fenced rail's output register stays until
  the rail takes it or goes down, because a valid may not be withdrawn before a transfer.
- A fence marks the stripes that the rail holds: the rail in every planned window entry,
  and in the message being planned only the stripes planned so far. The walk reissues the
  marked stripes that are not done, and the row's write-back clears the entry's marks, so
  walking the window twice reissues nothing twice. A release clears no mark, because the
  rail engine has dropped every command it held: stripes held at the fence are reissued
  even when the rail returns before the walk reaches them, while stripes planned on it
  after the release stay where they are. The reassignment unit keeps one mark per entry
  and rail (4 x W flops) and, per rail, the entry and the stripe count of the message that
  was being planned at the fence.
- A rail fenced during a walk is emptied at once and marked again in every entry, the one
  being walked included, and another whole walk follows the current one.
- A completion with a failing status sets a sticky error bit of its window entry, and the
  record reports status 1. The engine does not retry a failed stripe.

Sizes and margins
-----------------

Throughput. One stripe command per cycle is 830 M stripes per second. Each message costs
the single-port context macro one write (intake) and one read (record), so messages of one
stripe run at one per two cycles. Messages of two stripes or more keep one stripe per
cycle. The stripe table needs one write per 8 stripes and never meets the walk, which runs
only while the planner is paused.

Cell count and window depth. The first synthesis (Yosys with the kit's SS Liberty, macros
as black boxes, per module before flattening) counted the units at the planned W = 64:

.. list-table::
   :header-rows: 1

   * - unit
     - cells at W = 64
   * - ``completion_merge`` (3,623 flops, 64 clock gates)
     - 35,416
   * - ``host_intake`` (1,570 flops)
     - 6,169
   * - ``reassignment``
     - 5,543
   * - ``progress_counter`` (x4)
     - 4 x 1,543
   * - ``stripe_planner``
     - 1,706
   * - ``record_queue``
     - 1,236
   * - ``stripe_table``
     - 1,063
   * - ``command_queue`` (x4)
     - 4 x 492
   * - ``completion_port`` (x4)
     - 4 x 461
   * - ``config_registers``, ``register_port``, reset synchronizers
     - about 1,800
   * - top-level glue and ``context_store``
     - 457
   * - total
     - 63,487

The window costs about 553 cells per entry: four 10-bit compares, the four-way set of the
32-bit bitmap, the four bit selects of the duplicate check, the count and 55 flops. The
other units hardly depend on W. The flow's synthesis and placement at W = 64 gave 65,900
placed cells, so even the smallest accepted depth stays above the planned 50,000. We set
W = 48, the nearest in range, which removes about 8,900 cells.

The held-stripe marks of the reassignment unit (4 x W flops, the per-rail count of the
message being planned and the written-back row's held bits) take the synthesized netlist
from 56,786 to 58,914 cells at W = 48. The outline stays as frozen with the RTL, so the
floorplan starts at 53.0% utilization instead of 52.1%.

Window occupancy. W is the number of messages in flight. A message of n stripes occupies its
entry from allocation to record, about n cycles of planning plus the rails' round trip.
With W = 48, messages of 8 stripes and a round trip of 300 cycles keep
48 x 8 / (300 + 8) = 1.25 stripes per cycle in flight, above the planner's one. In general
full rate holds while W x n / (round trip + n) is at least 1 for messages of n stripes.

Walk pause. A walk costs a read and a write-back cycle per valid entry plus one cycle per
reissued command. The worst case, W entries with all 32 stripes on the fenced rail, is
W x (2 + 32) cycles plus about 7 cycles to finish the current message and start, 1,639
cycles at W = 48 (2.0 us), when the surviving rails take their commands at once and their
FIFOs never fill.

Record latency. From the edge that takes the last completion at the east pins there are
seven stages: the merge flags the entry done, the record queue picks it, reads the context
row, writes the FIFO, reads the FIFO and loads the output register. The record is at the
west pins 7 cycles after the completion, or 8 when the completion waited a cycle in the
skid register for a progress read. The bench measures it against the limit of 8.

Descriptor to command. The first command of a message is at the east pins 9 edges after
its descriptor was taken: pin register, check, exponent, count and last length, context
write grant, planner, command register, FIFO and output register.

Port budgets. External delays are shares of the port clock's period, counted from the mean
clock arrival at the registers. With 30 ps of setup uncertainty, what is left inside the
block for the path between pin and register is:

.. list-table::
   :header-rows: 1

   * - interface
     - budget
     - external (ps)
     - inside the block (ps)
   * - rail completions and ready
     - 65%
     - 783
     - 392
   * - rail commands
     - 45%
     - 542
     - 633
   * - host links
     - 40%
     - 482
     - 693
   * - rail status
     - 50%
     - 602
     - 572
   * - register port (``reg_clk``)
     - 50%
     - 5,000
     - 4,970

The rail completion path is the tightest, so inputs are captured in a register within a
few microns of the east pins and ``rail_cpl_ready`` leaves from a flop.

Floorplan
---------

The outline is a rectangle 1.6 times as tall as wide, sized for 52% utilization of the
scan netlist's standard cells plus the macros over the core. For the frozen RTL (W = 48)
the floorplan script derives a die of 150.498 um by 237.600 um and a core of 146.178 um by
233.280 um, from 7,635 um2 of scan-netlist cells and 10,146 um2 of macros (run flow-06). The macros take 10,146 um2
(5 x 16.72 x 84.0, 8 x 8.36 x 33.6, 4 x 6.08 x 16.8 and 2 x 8.36 x 28.0). The floorplan
script derives every coordinate from the die size and finds macros and ports by query.

- East, four rail bands from rail 0 at the north to rail 3 at the south, each a quarter
  of the core height and holding its rail's pins, its command FIFO and its two progress
  banks. The three macros stack to 84 um, more than a band, so each band has two macro
  columns. The east column (command FIFO and bank 0, mirrored) faces a standard-cell strip
  of at least 15 um along the east edge with the port registers, skid buffers and bank 0's
  read-modify-write. The west column (bank 1, unmirrored) faces west into a channel with
  bank 1's read-modify-write. No macro's pins face another macro's back.
- Centre-east, the completion merge window, fed by all four rails. Centre, the planner
  and the reassignment unit.
- South, the four stripe table macros in a row, in back-to-back pairs whose pins face the
  channels on either side of each pair.
- West, the context macro and the two record FIFO macros, pins facing the core, next to
  the host pins: descriptors on the northern half of the west edge, records on the
  southern half.
- North, the register port, rail status, clocks and resets. South, scan ports.
- Macros sit on the manufacturing grid, flush with the core edge where they meet it, with
  a 2 um halo and channels of at least 10 um where pins face each other. Rows under 14 um
  between macros are blocked.
- Pins on M4 and M6 on the east and west edges, M5 and M7 on the north and south edges.

Power and clock
---------------

- VDD and VSS: M1 and M2 followpins, M5 and M6 straps over the core and over the macros
  (whose supply pins are on M4), M8 and M9 straps across the block with the block's supply
  pins on M9. Signals route on M2 to M7, and the clock nets between buffers (the tree's
  trunk and the SRAM branches) on M6 and M7.
- Each net has an M5 and an M6 strap every 5.4 um over the cells, an M8 strap (1.6 um) every
  5.4 um and an M9 strap (1.6 um) every 20 um. Over each macro the M5 straps come every
  1.08 um, so that a 6 um command FIFO gets several vias on each of its M4 supply bars.
  With one M5 strap per bar, the command FIFOs dropped 4.2% (run signoff-02).
- The M5 to M8 via stacks have at most four rows of cuts, because a stack as wide as the M8
  strap leaves an M6 landing taller than M6 allows.
- Static IR drop within 3% of the supply on each net, with the macros taken at 3.0 mW per
  256x128, 1.5 mW per 128x64 and 0.6 mW per 32x46 and 64x64, 30.6 mW in all. At chip level
  the drop of this block adds to the drop above it, so the 3% is this block's share.
- One tree per clock, the root of ``clk`` at the middle of the north edge. The macros'
  clock pins hang on the register tree 20 to 30 ps ahead of the mean ``clk`` arrival at the
  registers at FF, because the macro views are typical-only with a flat 50 ps hold on every
  input. Each SRAM has its own branch of two or three clock buffers. The first sits at the
  pin of the tap net nearest the SRAM, so the tap net and its flops see one buffer input,
  and the last sits beside the SRAM's clock pins, because 100 um of M5 in front of the 50 fF
  of two clock pins costs about 110 ps at FF. The tap is the nearby ungated tree net whose
  arrival puts the pins nearest the window, searched out to 160 um where nothing nearer
  fits (the record FIFO in the die's south-west corner hangs on a trunk net 132 um away,
  because the tree's lower levels there arrive too late), the third buffer is the finer step of delay,
  and the first buffer's drive (BUFx4 to BUFx16f) takes up the rest, since the tree's
  levels lie 18 to 28 ps apart. The branch nets are clock nets and route on M6 and M7, whose
  resistance per micron is about 60% of M4's and M5's. Routed on M4 and M5, the record
  FIFO's branch extracted 15.6 ps later than its global-route estimate, more than any size
  of its two buffers recovers (flow-25). The clock-tree stage builds the tree on M5
  estimates but picks the SRAM taps on M6 estimates, which lie within 3.6 ps of the
  global-route offsets (flow-26), and the global-route stage ends with a full route, since
  its incremental passes had left two branch nets on M4 and M5 (flow-27). The router's extra
  iterations, which clear overflow, reroute nets in 3D on every layer whatever their range, so a
  branch that the full route still leaves below M6 takes the guides of a first route made
  without them. More than half of the overflow that they clear is the installed router's
  surcharge on the trunk's non-default-rule nets, not wiring (flow-28-grt). A branch that is still more than 3 ps from the aim after its first buffer
  is sized tries the six choices of tap and buffer count that the model ranks nearest, each
  built and sized on the estimate, and keeps the nearest measured one, because the model's
  error differs from tap to tap (in flow-27 a stripe table SRAM stayed 7.5 ps short on a
  level-3 tap and came 0.6 ps from the aim on a level-2 tap with three buffers).
  Global route moves the branches and the register tree later than the placement estimate
  by about the same amount, so the tree aims at the middle of the window on the estimate.
  That estimate still leaves the pins about 9 ps either side of their offset at global
  route, so global route sizes the buffer beside each SRAM again (and the first buffer
  where that is not enough) on its own parasitics, aiming at the middle of the window.
  Routing then moves each SRAM by its own amount, from -8.2 to +6.0 ps in flow-16 to
  flow-18, which depends on the placement and the tree. The routed-database stage therefore
  measures every SRAM on the extracted wires and trims any branch that lies more than
  3.5 ps from the middle (1.5 ps inside the window, which the kit update moved by up to
  0.6 ps). It first tries every mix of LVT and RVT twins of the branch's buffers, which keep
  their footprints and wires, and keeps the mix with the fewest swaps that lands inside;
  clock cells are never SLVT, so a branch that is late with every buffer LVT needs a new
  size. Only then does one buffer of the branch take the size and Vt nearest the middle,
  legalized alone with its nets routed again. A new size's figure is taken on the old wires,
  and a long branch net can route quite differently: in flow-21 the record FIFO's branch,
  whose first net runs about 125 um and had been routed largely on M3 and M4, routed again
  on M5 and M6 and landed 22 ps further ahead than the trim's figure. So after each route
  the trim extracts the database in a session of its own and measures every SRAM again,
  for at most three rounds; a round of Vt swaps alone needs no route (flow-22 and flow-23:
  three rounds, all 19 SRAMs 22.3 to 28.0 ps ahead). The stage after it extracts again and
  stops with an error if any SRAM is still outside the window. Hold was repaired at global
  route with the SRAMs where global route put them, so a trim that moves an SRAM's clock later
  takes hold from the paths into it (the context store lost 5.1 ps in flow-23): that stage
  also adds hold buffers below a 2 ps margin, legalized alone and routed.
  The window is checked on the routed database by ``make port-clocks``. Clock buffers and
  flops are LVT, except a trimmed SRAM branch buffer, which may be RVT.
- Scan: seven chains of ``clk`` flops and one of ``reg_clk`` flops, so no chain changes
  clock and no lockup latch is needed. No chain ends on a synchronizer's first stage.
- Clock gates: one per window entry for the fields written only at allocation, and one
  per register group with a common enable.

Cells and the kit update
------------------------

- Dont-use in every stage: every fractional-drive cell (a drive field with "p", such as
  xp33, x1p5 or FILLERxp5) and every SLVT sequential cell, so that the announced kit update
  finds no banned instance. Detailed placement allows no one-site gap, and the fill list is
  FILLER (two sites) and TAPCELL_WITH_FILLER (three sites).
- SLVT on at most 35% of instances; flops and clock cells never SLVT.
- The base is meant to close with about 40 ps of setup slack at SS, so that the update's
  extra wire capacitance (15% on M1 to M3, 8% on M4 to M7) costs few changes. The update is
  an ECO on the signed-off database, which changes at most 10% of the standard-cell
  instances and moves no macro, pin or outline edge.
- The base closed at +22.1 ps (run signoff-05), and the update cost its worst path 38.5 ps,
  all of it in the merge window's one-cycle loop (run eco-01). Swapping 131 logic cells
  (0.2%) on those paths to SLVT closed it at +1.7 ps with no cell moved, so the base keeps
  its RTL and setup margins, and ``eco/eco.tcl`` takes the update that way. In run flow-17
  the base closed at +22.0 ps, the update took 11 merge-window endpoints to -19.1 ps, and
  182 swaps (0.27%) closed them at +16.7 ps (eco-07), so the 40 ps was not put back.
- Slew margin for the update. The update adds at most 15% of wire capacitance, so no slew
  rises by more than 15%, and the base keeps every extracted slew within 320 ps / 1.15 =
  278 ps (eco-08 raised the worst net by 7.5%). Global-route estimates fall short of the
  extracted slew by a factor of 1.37 on 99% of the nets over 150 ps and 1.54 at most
  (flow-20), with no link to fanout, so global route repairs slew to 278 / 1.37 = 203 ps, a
  36% margin, and capacitance with 15%. The routed database's trim stage swaps the driver
  of a net still over 278 ps to its SLVT twin and lists the rest. A flop keeps its Vt and
  its next drive is a site wider, and a net whose slew is its wire's own RC (net11939 in
  flow-20: 306.8 ps, 305.2 ps with an SLVT driver) is not mended by its driver, so the
  routed-database stage splits such a net as the ECO does (below), with its hold buffers.
  The global-route stage's closing full route comes after its slew repair, and in flow-28 it
  left four nets of merge window flops at up to 284 ps on the estimate (338 ps extracted).
  In flow-29 the routed-database stage split three such nets, and sign-off found no pin over
  320 ps (worst 276.5 ps at SS, 295.5 ps after the kit update).
- The ECO repairs what the update breaks, within the frozen netlist's rules (cells may be
  added or resized, no start cell moves or goes). First the driver of a slew, capacitance
  or fanout miss takes its SLVT twin. A net still over the bar is split: the loads farther
  from the driver than the median move to a new buffer at their centroid. Hold misses get
  hold buffers. New and resized cells are legalized alone, in room made by removing the fill
  within 5 um of them, their nets are routed again, and the fill is put back. Only then are
  the setup paths swapped to SLVT, with the router's incremental mode left open, so the
  swapped nets keep their wires. The router works over the whole die in its first passes
  (about 10 minutes each and 29 GB on 8 threads), so it runs only when a cell was added or
  resized. Before it runs, the clock tree's non-default rules are taken off: with them and
  with hundreds of swapped nets to route again, eco-04 and eco-05 never converged (eco-10).

Verification
------------

- A transaction-level reference model and two Murphi models (the stripe protocol, and the
  merge and reassignment pipeline cycle by cycle) are described in *Protocol model
  findings*.
- The self-checking testbench is written from the interface specification. Its sustained
  workload prints ``FIGURE stripe_rate_pct`` (stripes completed per 100 cycles in the
  measured interval, descriptors always waiting; the goal is at least 95) and
  ``FIGURE completion_stall_cycles`` (cycles in which a rail offered a completion and its
  ready was low; the goal is 0), and gives the activity for power.
- Sign-off is the ``signoff`` command on ``signoff/rendezvous_engine.toml`` in both modes
  at SS, TT and FF with 5% OCV. Our own scripts cover the floorplan and scan targets, the
  SLVT share, utilization, banned cells, a scan shift simulation through every chain and a
  four-state simulation of reset. The block is flat, so flat timing across a hierarchy
  does not apply.
