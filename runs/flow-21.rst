flow-21: clean make signoff of d3559e3, the candidate for release 1.1, stopped at the SRAM window
================================================================================================

``make signoff THREADS=8 SIGNOFF_RECORD="--record --release"`` ran from a fresh clone of
commit d3559e3 with an empty build folder, from 05:57 on 2026-12-24. Against flow-19 it brings
the global-route slew margin of 36%, the SRAM clock trim on the routed and extracted database
in place of the drift table, the driver swaps for the update's slew margin, and the ECO's
electrical and hold repair (runs flow-20, eco-09 to eco-11). The run stopped at 08:05 in the
routed-database stage, whose SRAM window check found ``u_record_queue.u_fifo_lo`` 45.0 ps
ahead after the trim, so no sign-off, ECO or view was made and release 1.1 was not reached.

Global route
------------

The 36% slew margin found 60 nets over 203 ps and inserted 68 buffers in 46 nets and resized
14 cells (flow-19: 5 nets, 8 buffers). Hold repair added 1,019 buffers (1,060 in flow-19), for
4,093 with the clock tree's 3,074. Global route ended at setup +41.05 ps and hold +9.80 ps at
FF on its estimates, and the detailed route converged to no violation in 57 minutes.

Slew after extraction
---------------------

The ten worst extracted slews of the routed base, from our own reading at SS (loads of nets
inside the block; ports are read by the trim stage below):

.. code-block:: text

   net        driver                                   loads  global route  extracted  margin to 320 ps
   net11933   place11933 BUFx5 LVT                       26     196.4 ps     274.5 ps     45.5 ps
   _019109_   _060321_ OR3x1 SLVT                         5     199.2        252.6        67.4
   _005892_   g_entry[44].bitmap[13] SDFHx1               7     197.4        249.7        70.3
   _006715_   g_entry[24].bitmap[30] SDFHx1               4     184.6        247.1        72.9
   net12130   place12130 BUFx10 LVT                     102     188.6        246.5        73.5
   _006211_   g_entry[36].bitmap[30] SDFHx1               7     192.4        246.1        73.9
   _006889_   g_entry[20].bitmap[24] SDFHx1               7     196.6        246.0        74.0
   _006870_   g_entry[21].bitmap[1] SDFHx1                6     195.6        246.0        74.0
   _007242_   g_entry[12].bitmap[7] SDFHx1                7     177.5        245.8        74.2
   _006443_   g_entry[31].bitmap[4] SDFHx1                7     199.8        243.0        77.0

The worst net is 32.3 ps below flow-20's, and every net in this list keeps the 278 ps bar. The
estimate's error is as before (extracted over estimate 1.04 at the median, 1.35 at the 99th
percentile and 1.55 at most over 1,494 nets above 150 ps). The trim stage read one pin over
278 ps, the output port ``host_cpl_data[8]``, and took its BUFx2 output buffer to SLVT:

.. code-block:: text

   pins over 278 ps or over a capacitance or fanout limit: 1
     host_cpl_data[8]
   output687 BUFx2_ASAP7_75t_L to BUFx2_ASAP7_75t_SL
   pins over 278 ps after the drivers' swaps: 0

SRAM clock trim
---------------

Global route aimed every SRAM at 25 ps ahead. Routed and extracted, five lay outside the
inner window of 21.5 to 28.5 ps and two outside the window itself (``u_record_queue.u_fifo_lo``
17.5 ps, ``u_record_queue.u_fifo_hi`` 30.6 ps), so without the trim ``make port-clocks``
would have failed. The trim (``build/flow/reports/trim_sram_clocks.txt``), in ps ahead of the
mean ``clk`` arrival of 204.8 ps at FF, two figures where an SRAM has two clock pins:

.. code-block:: text

   SRAM                           before     change                               old wires   extracted again
   u_command_queue_1              22.1/21.2  last buffer BUFx8 to BUFx10, routed    26.3/25.5   26.9/26.0
   u_context_store                29.5       middle buffer BUFx4 LVT to RVT         24.4        24.3
   u_progress_counter_0.u_bank0   28.5/27.6  last buffer BUFx10 LVT to RVT          24.7/23.8   25.0/24.1
   u_progress_counter_2.u_bank0   28.6/27.8  middle buffer BUFx4 LVT to RVT         25.5/24.7   25.4/24.6
   u_record_queue.u_fifo_hi       30.1/30.6  last buffer BUFx12f LVT to RVT         25.8/26.3   24.9/25.4
   u_record_queue.u_fifo_lo       17.5/16.7  last buffer BUFx6f to BUFx12f, routed  23.2/22.5   45.0/44.2
   the other 13                   21.7 to 28.5, kept                                            20.8 to 28.6

The two new sizes were legalized alone (no start cell moved) and their four branch nets were
routed again with the 19 nets of the Vt swaps; the router ended clean after two passes (5, then
0 violations). The mean moved from 204.8 to 205.3 ps.

Where it stopped
----------------

.. code-block:: text

   u_record_queue.u_fifo_lo.u_macro         45.0/44.2 ps ahead  outside 20 to 30
   Error: eco.tcl, 50 1 SRAMs outside the clock window after the trim, first u_record_queue.u_fifo_lo.u_macro
   make: *** [flow/flow.mk:151: build/flow/eco.odb] Error 1

The trim had put that SRAM at 23.2 ps ahead on the old wires, by a BUFx12f in place of its
BUFx6f. Legalization moved the new buffer 2.6 um, and the branch's two nets were routed again.
Its first net runs about 125 um from the tap in the die's south-west corner, and the router
took it this time largely on M5 and M6 (32 of its 75 segments, against 5 of 57 before, the
rest on M2 to M4), so the branch arrives about 22 ps earlier than the trim's figure. The other
resized branch (``u_command_queue_1``, whose last buffer sits beside the SRAM) and the four
Vt mixes landed within 1 ps of their figures, 20.8 to 28.6 ps ahead. The window check did what
it is for; the trim's size step is not fit for a long branch, since a route of the long net
moves its delay by more than the window.

What is next: a size is chosen only where the branch's first net is short, or the branch's
first net keeps its wire, and the trim measures again on a new extraction before it ends
(a Vt mix then corrects the remainder without a route). Until then the SRAM window stands in
``signoff/pending``.

The candidate also removed 53 well taps and end caps around the two resized buffers, because
the legalization's fill removal told fill by its master, which the taps share. Main removes
fill by instance name since commit 71c7e63. Whether the sign-off's tap check would
have passed is not known, since the run did not reach it.
