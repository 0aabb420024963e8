flow-20: flow-19 built again, to find why one net escaped slew repair and to count hold buffers
==============================================================================================

``make final`` ran from a clone of commit 51fcc7c, whose flow is that of 815d745 (flow-19),
with an empty build folder and eight threads, from 03:13 to 04:57 on 2026-12-24. It repeats
flow-19 exactly: the routed-database stage ends at setup +23.39 ps and hold +3.93 ps at FF,
the mean ``clk`` arrival at FF is 205.1 ps, and the 19 SRAMs sit 22.0 to 27.9 ps ahead of it,
as in flow-19. The database served the runs below, and eco-09 to eco-11 ran on its final
database. No sign-off ran on it.

Why net11939 escaped slew repair
--------------------------------

``place11939`` (BUFx10, LVT) was inserted by placement's repair and drives 32 OA22 and OAI22
inputs in a box of 23 by 48 um. Its worst load reads:

.. list-table::
   :header-rows: 1

   * - stage and parasitics
     - worst slew
     - wire capacitance
     - total capacitance at SS
   * - placement and clock tree, placement estimate
     - 110.0 ps
     -
     -
   * - global route, global-route estimate
     - 218.6 ps
     - 29.1 fF
     - 46.6 fF
   * - detailed route, extracted
     - 306.8 ps
     - 36.8 fF
     - 54.3 fF

Global route repairs slew with a 25% margin, so only nets over 240 ps were repaired there, and
this net stood at 218.6 ps. The net kept its 32 loads and its driver from placement to the end,
so no later repair changed it. The routed wire carries 26% more capacitance than the estimate
and more resistance, and the slew at the far loads rose by 40%. It is the wire's own RC: the
same net with an SLVT driver reads 305.2 ps. The estimate's error is not peculiar to this net.
Over the 1,532 nets above 150 ps at global route, extracted slew over estimate is 1.05 at the
median, 1.19 at the 90th percentile, 1.37 at the 99th and 1.54 at most, and it does not follow
fanout (the largest ratios fall on nets of 5 to 7 and of 26 loads).

The ten worst extracted slews of the base, from our own reading of the routed database at SS
(sign-off read 305.6 ps for the first):

.. code-block:: text

   net        driver                                        loads  global route  extracted  margin to 320 ps
   net11939   place11939 BUFx10 LVT                           32     218.6 ps     306.8 ps     13.2 ps
   _006283_   g_entry[35].bitmap[0] SDFHx1                     7     213.4        271.4        48.6
   _005356_   g_entry[0].bitmap[6] SDFHx1                      7     205.3        271.4        48.6
   net17262   load_slew17262 BUFx16f RVT                      50     221.1        269.6        50.4
   _006224_   g_entry[36].bitmap[17] SDFHx1                    7     225.7        268.8        51.2
   _005397_   g_entry[1].bitmap[7] SDFHx1                      7     219.4        268.5        51.5
   net12130   place12130 BUFx10 LVT                          102     188.6        268.4        51.6
   _006952_   g_entry[19].bitmap[3] SDFHx1                     7     237.3        266.9        53.1
   _005487_   g_entry[3].bitmap[1] SDFHx1                      7     229.0        263.9        56.1
   _006265_   g_entry[35].bitmap[18] SDFHx1                    7     236.6        262.7        57.3

Only net11939 is over 278 ps, the bar that leaves room for the kit update's 15% (see below).

Fix
---

- The base keeps every extracted slew within 320 ps / 1.15 = 278 ps, since the update adds at
  most 15% of wire capacitance and so raises no slew by more than that (eco-08 raised
  net11939 by 7.5%). Global route repairs slew with a 36% margin, that is to 278 / 1.37 =
  203 ps, so that 99% of the nets that it sees end under the bar. In flow-20, 92 nets stood
  over 199 ps at global route.
- A new trim stage on the routed and extracted database swaps the driver of a net over 278 ps
  to its SLVT twin, and lists what remains. On flow-20 that is 21 pins, 15 after the drivers'
  swaps, all loads of net11939. A driver's Vt does not mend such a net, so the kit-update ECO
  splits it (eco-11).

SRAM clock trim on the routed database
--------------------------------------

The new trim stage (``flow/trim.tcl``) measured the 19 SRAMs on flow-20's extracted wires and
found all of them inside 21.5 to 28.5 ps, so it changed nothing; its figures equal those of
``make port-clocks`` on flow-19. To exercise the trim, it ran once more with the inner window
narrowed to 23 to 27 ps (a copy of the script, with the route step left out):

.. code-block:: text

   u_command_queue_1   27.5/26.6 ps ahead, middle buffer BUFx4 LVT to RVT, 25.1/24.3 ps ahead
   u_progress_counter_3.u_bank0   27.9/27.0 ps, last buffer BUFx10 LVT to RVT, 24.0/23.1 ps
   u_command_queue_0   23.7/22.8 ps, no Vt mix inside, last buffer BUFx10 to BUFx16f, 26.9/26.1 ps
   u_progress_counter_1.u_bank1, u_record_queue.u_fifo_lo   22.1 and 22.9 ps, no size nearer

A Vt twin only slows a branch (2.4 to 3.9 ps here), so a pin that lies too little ahead needs
a larger size and a route of its two nets. The routed-database stage then reads the trimmed
database's extraction and stops if an SRAM is outside 20 to 30 ps. That check was seen to fail
on flow-20's database with ``u_stripe_table.u_ram0``'s branch hung on the root of the tree
(``make trim-selftest``).

Hold buffers by class
---------------------

``make hold-buffers`` on flow-20's final database (extracted, FF). Hold buffers are the
``hold<N>`` cells of ``repair_timing -hold``: 3,074 from the clock-tree stage and 1,060 from
global route, 4,134 in all, 6.5% of the 63,528 standard cells. A buffer is classed by where
its chain of hold buffers starts (an input port) or else by the register or SRAM inputs that
it reaches. The offsets are clock arrivals at FF (mean of early and late) less the mean
``clk`` arrival of 205.1 ps; an input port's budget is set against the register nearest the
mean.

.. code-block:: text

   class                 count  share  capture offset (mean, range)        launch offset
   input host_desc         534  12.9%  -29.3 ps (-34.6 to -22.3), 256 regs  reference register
   input host_cpl            1   0.0%   +5.2 ps
   input rail_cmd           14   0.3%   +4.0 ps (-8.7 to +11.6)
   input rail_cpl         1634  39.5%   +9.5 ps (-8.9 to +22.0), 260 regs
   input status_rail_up     23   0.6%   +7.5 ps
   input reg                41   1.0%   -0.2 ps (reg_clk)
   input scan_in            23   0.6%   -0.2 ps (-5.6 to +9.9)
   scan-in                1633  39.5%   +3.2 ps (-33.8 to +22.0)            -4.7 ps (-34.5 to +21.9)
   register D              112   2.7%   +3.9 ps (-5.6 to +21.7)             -22.1 ps (-33.8 to +18.3)
   SRAM input              101   2.4%  -25.4 ps (-27.0 to -25.0)            -5.1 ps (-10.6 to -0.2)
   mixed                    18   0.4%
   total                  4134
   drives a hold buffer   2386  57.7%   (also counted above)

The input ports take 55% of the hold buffers, and the rail completion inputs alone 40%, on
260 registers that are clocked 9.5 ps after the mean on average: their budget has a minimum
external delay of 0 against the reference register, global route adds 17 ps of input hold
margin and the repair 10 ps more, and a port's path to its register is short. The host
descriptor registers are clocked 29 ps before the mean and still took 534 buffers, which the
offsets alone do not explain; the 27 ps of margin is the likely cause, not verified. Scan-in
paths take another 40%, between neighbouring flops whose clocks differ by up to 56 ps. Each
SRAM input needs the flat 50 ps of the macro views, less the 25 ps by which its clock leads.
Over half of the buffers drive another hold buffer, so the chains are long. No fix is made
here.
