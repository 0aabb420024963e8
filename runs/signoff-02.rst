signoff-02: first whole sign-off, on the flow-08 routed design
==============================================================

``signoff run signoff/rendezvous_engine.toml -j 8 --record`` ran on the flow-08 database
after fill and the stream, in both modes at SS, TT and FF. It took 14 minutes and ended
in SIGNOFF FAIL, with 24 checks passed and four failed:

.. code-block:: text

   FAIL  electrical   12 of 13 items passed, 172 s
           fail port_buffers: 5 ports meet logic with no buffer or pad between: scan_out[2], scan_out[4], scan_out[5], scan_out[6], scan_out[7]
   FAIL  slack        35 of 36 items passed, 173 s
           fail setup/func/SS: -0.024498 ns (at least 0), u_completion_port_3.skid_valid$_SDFF_PP0_/QN to u_completion_merge.merged_first[3]$_DFF_P_/D; 31 of 18727 endpoints miss, by 0.2539 ns in all
   FAIL  ir           0 of 2 items passed, 792 s
           fail drop/VSS: 3.9613 % (at most 3), 27.7 mV at u_command_queue_1.u_fifo.u_macro (130.372, 168.096)
           fail drop/VDD: 4.199 % (at most 3), 29.4 mV at u_command_queue_3.u_fifo.u_macro (130.372, 52.224)
   FAIL  drc          3 of 4 items passed, 794 s
           fail rule/M6.W.2: 256 of 'Max. vertical width of M6 : 640nm' at (89.05, 139.16) in rendezvous_engine, ...; stock blocks have none

Passed: lock, size, structure, bench, design, placement, coverage, equiv, crossings, grid,
parasitics, corners, lvs, power (126.4 mW), rtl, routing, clocks, constrained, exceptions,
sdc, macros, gatesim, mutants and goals (stripe rate 100, stall 0, record latency 7
cycles). Not applicable: frozen, antenna, rebuilt, levels, faults and record (its figures
were written to ``runs/signoff.csv`` by this run). The worst hold is +0.4 ps at FF.

Causes
------

- Port buffers. The scan stitching hands each chain's last QN net to ``scan_out``. Where
  the port had no buffer before stitching (the tied-off ports, which ``buffer_ports``
  passes over), the port now sits on a net that also feeds logic.
- Setup. The worst paths run from the completion ports' skid registers through the merge's
  hit and count logic (14 levels) into ``merged_first``. Global-route estimates had put
  them at +0.4 ps, so the extracted wires cost about 25 ps.
- IR drop. Standard cells drop at most 5 mV anywhere. The drop is in the small macros: 29
  mV at the command FIFOs (6.08 um wide), 20 mV at the record FIFOs, 16 to 17 mV at the
  east progress banks. Their supply pins are 96 nm M4 bars, and the SRAM grid's M5 straps,
  at a 5.4 um pitch, cross a 6 um macro once per net, so current runs the length of each
  bar to a single via.
- DRC. Every marker is a 0.054 x 1.536 um piece of M6: the landing of the stacked vias from
  the M5 straps to the 1.6 um M8 straps, whose via array fills the whole M8 width.

Fixes, in the next run
----------------------

- The scan stitching puts a buffer between each chain's last flop and ``scan_out``.
- The global-route repair keeps a setup margin, and a scripted ECO stage on the routed
  database repairs what extraction still shows.
- The SRAM grid's M5 straps come closer together over the macros.
- The M5 to M8 via stacks are limited in rows, so their M6 landing stays under 640 nm.

Worst paths
-----------

From ``timing/func/SS/setup.rpt`` and ``timing/func/FF/hold.rpt``, clock buffers left out:

.. code-block:: text

   
   == setup at SS ==
   Startpoint: u_completion_port_3.skid_valid$_SDFF_PP0_
               (rising edge-triggered flip-flop clocked by clk)
   Endpoint: u_completion_merge.merged_first[3]$_DFF_P_
             (rising edge-triggered flip-flop clocked by clk)
   Path Group: clk
   Path Type: max
   Fanout       Cap      Slew     Delay      Time   Description
   -------------------------------------------------------------------------------------
                                 0.0000    0.0000   clock clk (rise edge)
                                 0.0000    0.0000   clock source latency
        2   18.4795    0.0850    0.0486    0.0486 ^ clk (in)
                       0.0181    0.0003    0.3356 ^ u_completion_port_3.skid_valid$_SDFF_PP0_/CLK (SDFHx3_ASAP7_75t_L)
        3    4.6909    0.0474    0.0908    0.4264 v u_completion_port_3.skid_valid$_SDFF_PP0_/QN (SDFHx3_ASAP7_75t_L)
       13   30.4674    0.0764    0.0375    0.4639 ^ _055543_/Y (INVx5_ASAP7_75t_SL)
       19   16.7415    0.0761    0.0808    0.5447 ^ place12944/Y (BUFx3_ASAP7_75t_L)
       11   13.6816    0.1123    0.0647    0.6094 v _060316_/Y (AOI21x1_ASAP7_75t_SL)
        3    2.0452    0.0195    0.0581    0.6675 v place12481/Y (BUFx2_ASAP7_75t_L)
       11   29.0021    0.1317    0.0947    0.7622 v _060376_/Y (OR4x2_ASAP7_75t_SL)
       32   54.2743    0.0403    0.0655    0.8277 v place11939/Y (BUFx10_ASAP7_75t_L)
        1    0.6457    0.0652    0.1196    0.9473 ^ _070586_/Y (OAI22x1_ASAP7_75t_R)
        1    1.5799    0.0234    0.0307    0.9780 ^ _070592_/Y (OR5x1_ASAP7_75t_SL)
        2   13.8417    0.1500    0.0737    1.0517 ^ _070593_/Y (OR3x1_ASAP7_75t_SL)
       10   12.5936    0.0963    0.0689    1.1206 v _070608_/Y (NOR3x2_ASAP7_75t_SL)
       33   37.8834    0.0853    0.0620    1.1826 v place10084/Y (BUFx5_ASAP7_75t_L)
        1    0.6714    0.0196    0.0789    1.2615 v _102131_/Y (AO22x1_ASAP7_75t_R)
        1    5.6632    0.0729    0.0778    1.3393 v _102132_/Y (OR3x1_ASAP7_75t_R)
        1    8.2538    0.0759    0.0812    1.4205 v _102159_/Y (OR4x1_ASAP7_75t_SL)
        1   22.1167    0.0452    0.0460    1.4665 v place9827/Y (BUFx6f_ASAP7_75t_L)
                       0.0975    0.0299    1.4964 v u_completion_merge.merged_first[3]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
                                           1.4964   data arrival time
                                 1.2047    1.2047   clock clk (rise edge)
                                 0.0000    1.2047   clock source latency
        2   17.8945    0.0825    0.0426    1.2473 ^ clk (in)
                       0.0154    0.0004    1.4973 ^ u_completion_merge.merged_first[3]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                                -0.0300    1.4673   clock uncertainty
                                 0.0324    1.4997   clock reconvergence pessimism
                                -0.0278    1.4719   library setup time
                                           1.4719   data required time
   -------------------------------------------------------------------------------------
                                           1.4719   data required time
                                          -1.4964   data arrival time
   -------------------------------------------------------------------------------------
                                          -0.0245   slack (VIOLATED)
   
   == hold at FF ==
   Startpoint: u_progress_counter_1.p2_sequence[3]$_DFF_P_
               (rising edge-triggered flip-flop clocked by clk)
   Endpoint: u_progress_counter_1.u_bank0.u_macro
             (rising edge-triggered flip-flop clocked by clk)
   Path Group: clk
   Path Type: min
   Fanout       Cap      Slew     Delay      Time   Description
   -------------------------------------------------------------------------------------
                                 0.0000    0.0000   clock clk (rise edge)
                                 0.0000    0.0000   clock source latency
        2   18.3693    0.0359    0.0268    0.0268 ^ clk (in)
                       0.0089    0.0002    0.1879 ^ u_progress_counter_1.p2_sequence[3]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
        2    1.1656    0.0136    0.0297    0.2176 ^ u_progress_counter_1.p2_sequence[3]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
        1    0.6794    0.0055    0.0135    0.2311 ^ hold15478/Y (BUFx2_ASAP7_75t_R)
        2    7.2836    0.0415    0.0171    0.2482 v _058624_/Y (INVx1_ASAP7_75t_R)
                       0.0318    0.0034    0.2515 v u_progress_counter_1.u_bank0.u_macro/wdata_in[43] (fakeregfile_128x64)
                                           0.2515   data arrival time
                                 0.0000    0.0000   clock clk (rise edge)
                                 0.0000    0.0000   clock source latency
        2   18.9395    0.0369    0.0306    0.0306 ^ clk (in)
        2   50.3391    0.0453    0.0467    0.1932 ^ u_progress_counter_1.u_bank0.u_macro_clock_buffer/Y (BUFx8_ASAP7_75t_L)
                       0.0361    0.0063    0.1995 ^ u_progress_counter_1.u_bank0.u_macro/wclk (fakeregfile_128x64)
                                 0.0100    0.2095   clock uncertainty
                                -0.0084    0.2011   clock reconvergence pessimism
                                 0.0500    0.2511   library hold time
                                           0.2511   data required time
   -------------------------------------------------------------------------------------
                                           0.2511   data required time
                                          -0.2515   data arrival time
   -------------------------------------------------------------------------------------
                                           0.0004   slack (MET)
