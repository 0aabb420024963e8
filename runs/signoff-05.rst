signoff-05: whole sign-off of flow-11, SIGNOFF PASS
===================================================

``signoff run signoff/rendezvous_engine.toml -j 8 --record`` ran on the flow-11 database
(global route with the ``test_mode`` repair, Vt-swap ECO, fill, stream) in both modes at SS,
TT and FF, and took 13 minutes:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 181 s
   PASS  slack        36 of 36 items passed, 182 s
   PASS  lvs          7 of 7 items passed, 270 s
   PASS  routing      6 of 6 items passed, 577 s
   PASS  ir           2 of 2 items passed, 714 s
   PASS  drc          3 of 3 items passed, 747 s
   SIGNOFF PASS rendezvous_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The pending list is empty. Its figures went to ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - figure
     - signoff-05
   * - setup slack at SS, func
     - +22.1 ps
   * - hold slack at SS / TT / FF
     - +13.3 / +9.5 / +2.8 ps
   * - port register skew of ``clk`` at SS
     - 38.6 ps (limit 60.2 ps)
   * - clock slew, worst
     - 28.6 ps (limit 60 ps)
   * - static IR drop, VDD / VSS
     - 1.26% (8.8 mV) / 1.18% (8.3 mV)
   * - power at TT, workload run
     - 126.4 mW, of which 106.9 mW in the macros
   * - routed wire, vias
     - 669,245 um, 793,556 vias
   * - coverage, lines / branches
     - 100% / 99.3%
   * - mutants caught, all / control
     - 29 of 30 / 20 of 20

Notes from the run that limit these figures:

- SRAM timing and power come from the kit's typical-only macro views, so every path through
  a macro and the IR drop are estimates.
- The DRC deck ran on 77 of the die's 384 windows; 136,044 markers in 17 rules that stock
  blocks also break were not judged.
- The ``rtl`` and ``equiv`` comparisons hold scan_en and test_mode at 0, and 62 of 28,737
  compare points rest on 20,000 random cycles rather than a proof.
- The surviving mutant inverts one write-data bit of stripe table bank 1
  (``u_ram1.wdata[122]``). Segments 1 to 3 of a row hold copies of fields that are only read
  from segment 0, so no test can see it.

Our own checks on the same database passed: banned cells (none), SLVT share 16.4%,
utilization 56.3% (fill left out), the scan shift through all eight chains and its
broken-chain case, the floorplan check and its wrong-edge case, and four-state reset and its
undriven case. ``make port-clocks`` gave a mean ``clk`` arrival (the mean of early and late)
of 201.6 ps at SS and 119.0 ps at FF over 8,439 registers. The sign-off puts the mean at the
port registers at 334.5 ps at SS; why the two differ by about 140 ps was not investigated,
so our script's absolute figures are not to be used for the top's balancing until it is.
The script put the 1,383 port
registers from 21.6 ps ahead to 2.1 ps behind that mean at SS, and the macro clock pins 15 to 24 ps ahead of it at
FF: five at 23 to 24 ps, thirteen at 15 to 16 ps, and the second progress bank of rail 0 at
58 ps. The plan's designed offset is 20 to 30 ps, so thirteen macros come about 5 ps short of
it and one is far beyond it. Hold passes at all of them (worst +2.8 ps, at a progress bank of
rail 1), and setup through the early bank is met, but the tree does not yet place the macro
taps as the plan states.

Worst paths
-----------

From ``timing/func/SS/setup.rpt`` and ``timing/func/FF/hold.rpt`` of this run, with the
clock buffers left out:

.. code-block:: text

   == setup at SS ==
   Startpoint: u_config_registers.progress_select[9]$_SDFF_PP0_
               (rising edge-triggered flip-flop clocked by clk)
   Endpoint: u_completion_merge.g_entry[34].done$_SDFFE_PP0P_
             (rising edge-triggered flip-flop clocked by clk)
        1    1.3115    0.0244    0.0318    0.2835 ^ u_config_registers.u_gate_progress_select.u_icg/GCLK (ICGx1_ASAP7_75t_R)
                       0.0130    0.0005    0.3388 ^ u_config_registers.progress_select[9]$_SDFF_PP0_/CLK (SDFHx3_ASAP7_75t_R)
        4   25.4470    0.1691    0.1468    0.4856 ^ u_config_registers.progress_select[9]$_SDFF_PP0_/QN (SDFHx3_ASAP7_75t_R)
        2    1.0331    0.0504    0.0944    0.5800 v _056586_/Y (NOR2x1_ASAP7_75t_R)
        2   10.9848    0.0959    0.0694    0.6494 v _056591_/Y (AO32x1_ASAP7_75t_SL)
        5   13.3419    0.0713    0.0795    0.7288 v _060538_/Y (OR2x2_ASAP7_75t_L)
        1   18.8422    0.0961    0.0756    0.8044 v place10927/Y (BUFx2_ASAP7_75t_L)
        1    0.6765    0.0268    0.1076    0.9120 v _067447_/Y (OR5x1_ASAP7_75t_R)
        2    4.8621    0.0458    0.0452    0.9572 v _067448_/Y (OR3x1_ASAP7_75t_SL)
        2    8.5206    0.1343    0.0795    1.0367 ^ _067449_/Y (INVx1_ASAP7_75t_R)
        3    9.1526    0.1075    0.0855    1.1222 ^ _067466_/Y (AND4x1_ASAP7_75t_SL)
       14   22.6955    0.1018    0.0751    1.1973 ^ place10186/Y (BUFx3_ASAP7_75t_L)
        2    1.2997    0.0215    0.0675    1.2648 ^ _067548_/Y (MAJx2_ASAP7_75t_R)
        2    1.5735    0.0226    0.0372    1.3020 ^ _067552_/Y (OA21x2_ASAP7_75t_R)
        1    0.6040    0.0149    0.0213    1.3233 ^ _067553_/Y (OA22x2_ASAP7_75t_SL)
        3    2.4765    0.0218    0.0246    1.3479 ^ _067554_/Y (OA21x2_ASAP7_75t_SL)
        2    1.8874    0.0181    0.0365    1.3845 v _067563_/Y (XNOR2x2_ASAP7_75t_SL)
        1    0.5830    0.0251    0.0128    1.3973 ^ _100295_/Y (OAI21x1_ASAP7_75t_SL)
        1    0.7417    0.0196    0.0232    1.4205 ^ _100296_/Y (AND3x1_ASAP7_75t_SL)
        1    0.6297    0.0161    0.0208    1.4412 ^ _100297_/Y (OA21x2_ASAP7_75t_SL)
                       0.0161    0.0001    1.4413 ^ u_completion_merge.g_entry[34].done$_SDFFE_PP0P_/D (SDFHx1_ASAP7_75t_L)
                                           1.4413   data arrival time
                                -0.0300    1.4872   clock uncertainty
                                 0.0000    1.4872   clock reconvergence pessimism
                                -0.0238    1.4634   library setup time
                                           1.4634   data required time
                                           1.4634   data required time
                                           0.0221   slack (MET)

   == hold at FF ==
   Startpoint: u_progress_counter_1.p2_sequence[3]$_DFF_P_
               (rising edge-triggered flip-flop clocked by clk)
   Endpoint: u_progress_counter_1.u_bank0.u_macro
             (rising edge-triggered flip-flop clocked by clk)
                       0.0089    0.0002    0.1919 ^ u_progress_counter_1.p2_sequence[3]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
        2    1.1684    0.0136    0.0297    0.2216 ^ u_progress_counter_1.p2_sequence[3]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
        1    0.6583    0.0055    0.0135    0.2351 ^ hold15474/Y (BUFx2_ASAP7_75t_R)
        2    7.4349    0.0419    0.0178    0.2529 v _058624_/Y (INVx1_ASAP7_75t_R)
                       0.0319    0.0028    0.2557 v u_progress_counter_1.u_bank0.u_macro/wdata_in[43] (fakeregfile_128x64)
                                           0.2557   data arrival time
                                 0.0100    0.2114   clock uncertainty
                                -0.0085    0.2029   clock reconvergence pessimism
                                 0.0500    0.2529   library hold time
                                           0.2529   data required time
                                           0.2529   data required time
                                           0.0028   slack (MET)

