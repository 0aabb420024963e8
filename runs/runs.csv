run,date,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cell_area_um2,cells,utilization_pct
flow-01,2026-12-21,place (constraint check failed),0.1,0.0,,0.10,,,,
flow-02,2026-12-21,place,0.4,0.0,-11.6,0.10,,9560,65704,54.9
flow-03,2026-12-22,place (constraint check failed),0.1,0.0,,0.10,,,,
flow-04,2026-12-22,place,1.7,0.0,-12.4,0.10,,9579,65905,54.9
flow-05,2026-12-22,cts,-2.7,-5.4,7.9,0.10,,10430,,57.3
flow-06,2026-12-22,cts,0.6,0.0,6.3,0.10,,9138,63399,56.5
flow-07,2026-12-22,route (detailed route not converged),0.2,0.0,10.0,0,16447,9216,63740,56.8
flow-08,2026-12-22,route (timing on global-route estimates),0.4,0.0,5.2,0,0,9053,62876,56.3
flow-09,2026-12-22,route (ECO stopped on RSZ-0074; timing extracted),-26.8,-66.0,2.4,0,0,9049,62808,56.3
flow-10,2026-12-22,final (Vt-swap ECO; timing extracted),23.8,0.0,2.4,0,0,9049,62808,56.2
flow-11,2026-12-22,final (Vt-swap ECO; timing extracted),22.1,0.0,2.3,0,0,9057,62913,56.3
flow-12,2026-12-22,final (make signoff in one piece; hold missed at FF in signoff-06),27.7,0.0,-4.3,0,0,9080,63223,56.3
eco-02,2026-12-23,kit-update ECO on flow-12 (slew and port skew missed in its sign-off),8.9,0.0,-2.3,0,,9080,63223,56.3
flow-13,2026-12-23,grt (SRAM clock branch tries at e059260 and 3195688; not routed),40.1,0.0,9.1,0,,,,56
flow-14,2026-12-23,final (clean make signoff at e059260; signoff-07 SIGNOFF PASS; SRAM window missed in port-clocks),33.4,0.0,5.5,0,0,9040,62639,56.2
eco-03,2026-12-23,kit-update ECO on flow-14 (117 Vt swaps; setup and slew missed in signoff-08),-7.0,-7.0,6.1,0,0,9040,62639,56.2
flow-15,2026-12-23,grt (clean make signoff at 1b72b11; stopped in global route to leave memory to eco-04),,,,,,,,
eco-04,2026-12-23,kit-update ECO by resize and buffer on flow-14 (estimate +15.1 ps; route stopped at DRT-1231 retry),15.1,0.0,6.5,,,,,
flow-16,2026-12-23,final (clean make signoff at 8066691; signoff-09 SIGNOFF PASS; 16 of 19 SRAM pins in window),22.8,0.0,1.4,0,0,9048,62768,56.2
eco-05,2026-12-23,kit-update ECO with resize and route on flow-16 (route left 422 violations; no database),10.2,0.0,3.2,,422,,,
eco-06,2026-12-23,kit-update ECO of Vt swaps on flow-16 (204 swaps; signoff-10 SIGNOFF OPEN on one slew pin),10.2,0.0,3.2,0,0,9048,62768,56.2
flow-17,2026-12-23,final (clean make signoff at 0ccfa27; signoff-11 SIGNOFF PASS; 18 of 19 SRAMs in window),22.0,0.0,3.3,0,0,9057,62868,56.3
eco-07,2026-12-23,kit-update ECO of Vt swaps on flow-17 (182 swaps; before -19.1 ps; signoff-12 failed only on a stale pending row),16.7,0.0,3.9,0,0,9057,62868,56.3
signoff-13,2026-12-23,release sign-off of the flow-17 base (--release; SIGNOFF PASS),22.0,0.0,3.3,0,0,9057,62868,56.3
signoff-14,2026-12-23,release sign-off of the eco-07 ECO (--release; SIGNOFF PASS),16.7,0.0,3.9,0,0,9057,62868,56.3
flow-18,2026-12-23,route (clean make signoff at 52ec806; routed hold -2.52 ps at FF on three input ports; 18 of 19 SRAMs in window),21.5,0.0,-2.5,0,0,,,
flow-19,2026-12-23,final (clean make signoff at 815d745; signoff-15 SIGNOFF PASS; 19 of 19 SRAMs in window),23.4,0.0,3.9,0,0,9105,63528,56.4
eco-08,2026-12-23,kit-update ECO of Vt swaps on flow-19 (117 swaps; before -15.0 ps; signoff-16 SIGNOFF FAIL on 8 slew pins at 328.5 ps),16.0,0.0,3.3,0,0,9105,63528,56.4
signoff-17,2026-12-23,release sign-off of the flow-19 base (--release; SIGNOFF PASS),23.4,0.0,3.9,0,0,9105,63528,56.4
signoff-18,2026-12-23,release sign-off of the eco-08 ECO (--release; SIGNOFF FAIL on electrical alone: 8 slew pins at up to 328.5 ps),16.0,0.0,3.3,0,0,9105,63528,56.4
flow-20,2026-12-24,final (make final of 51fcc7c to find the slew escape and count hold buffers; repeats flow-19),23.4,0.0,3.9,0,0,9105,63528,56.4
eco-09,2026-12-24,kit-update ECO on flow-20 with an SLVT driver for the slew miss (5 pins still over at up to 322.4 ps),16.0,0.0,3.4,,,,,
eco-10,2026-12-24,kit-update ECO on flow-20 with load splitting and route (329 nets without wires; 937 violations in the first pass; stopped),,,,,,,,
eco-11,2026-12-24,kit-update ECO on flow-20 with load splitting and route (clean route; eco-timing met with no electrical violation),16.0,0.0,3.4,0,0,,63529,
flow-21,2026-12-24,trim (clean make signoff at d3559e3; routed-database stage stopped: u_record_queue.u_fifo_lo 45.0 ps ahead after the trim; slack from global-route estimates),41.1,0.0,9.8,0,0,,,
eco-12,2026-12-24,kit-update ECO on flow-20 with the hold margin raised to 5 ps on a copy (6 hold buffers and the split; clean route; eco-timing met),16.0,0.0,5.7,0,0,,63535,
flow-22,2026-12-24,trim and routed-database stages on flow-21's routed database (three trim rounds; all 19 SRAMs inside 22.3 to 28.0 ps; 10 hold buffers for the trim's hold miss; extracted),23.4,0.0,2.3,0,0,,,
flow-23,2026-12-24,final (make signoff of 4a1106b for release 1.1: all stages and own checks passed; its sign-off calls refused --record with --release; three trim rounds; 10 hold buffers after the trim),23.4,0.0,2.3,0,0,8907,63555,56.4
eco-13,2026-12-24,kit-update ECO of flow-23 (196 Vt swaps; before -12.2 ps; no electrical or hold repair needed; eco-timing met),13.6,0.0,2.6,0,0,8907,63555,56.4
signoff-19,2026-12-24,sign-off of the flow-23 base with --record (SIGNOFF PASS),23.4,0.0,2.3,0,0,8907,63555,56.4
signoff-20,2026-12-24,sign-off of the eco-13 ECO with --record (SIGNOFF PASS),13.6,0.0,2.6,0,0,8907,63555,56.4
signoff-21,2026-12-24,release sign-off of the flow-23 base (--release; SIGNOFF PASS; figures within the record),23.4,0.0,2.3,0,0,8907,63555,56.4
signoff-22,2026-12-24,release sign-off of the eco-13 ECO (--release; SIGNOFF PASS; figures within the record),13.6,0.0,2.6,0,0,8907,63555,56.4
flow-24,2026-12-24,grt (make gds of c708059; stopped after global route; derived outline 36,394 um2 over the die limit led to the frozen outline; setup and hold are global-route estimates),42.3,0.0,9.9,0,,,67468,58
bench-01,2026-12-25,bench and models (reassignment defects: the new cases fail on the frozen RTL and the walked-entry case on c708059; all pass on 454e75e; mutants 29 of 30),,,,,,,,
flow-25,2026-12-25,trim (make signoff of b9f63d9 from a fresh clone; route clean; routed trim stopped on DRT-1231 in its first route; u_record_queue.u_fifo_lo 9.5 ps ahead and at most 11.7 ps with any buffer sizes; slack from global-route estimates),40.8,0.0,10.0,0,0,,65842,
flow-26,2026-12-25,trim (make signoff of da6c4d3 from a fresh clone; clock trunk and SRAM branches on M6 and M7; route clean; stopped by hand in the routed trim: u_progress_counter_1.u_bank0 18.1 ps ahead with no size or Vt inside; slack from global-route estimates),41.2,0.0,10.0,0,0,,,
flow-27,2026-12-25,eco (make signoff of 19c7806 reusing synthesis to clock tree of the clean f918f31 run; route clean; routed trim left u_stripe_table.u_ram1 19.9 ps ahead and the routed-database stage stopped on the window; slack from global-route estimates after the closing full route),28.2,0.0,6.2,0,0,,,
flow-28,2026-12-25,signoff (make signoff of 09b5593 from a fresh clone; route clean; all 19 SRAMs in the window after the routed trim; base sign-off failed crossings (scan chain 7 ends on a synchronizer first stage) and electrical (16 pins over 320 ps slew at SS); stopped before the kit update; slack and hold from sign-off),22.98,0.0,2.12,0,0,9188.5,,
signoff-23,2026-12-25,sign-off of the flow-28 base with --record inside its make signoff (SIGNOFF FAIL: crossings and electrical; 25 checks passed; its figures in the clone were not committed),22.98,0.0,2.12,0,0,9188.5,,
flow-28-probe,2026-12-25,signoff --only (the routed-database stage of 977e4e1 on flow-28 trimmed database; four slew splits; final and GDS; electrical slack routing placement drc passed; other checks not run),22.97,0.0,2.12,0,0,9188.9,,
flow-28-grt,2026-12-25,grt (flow-28 global-route database routed again without extra iterations with and without the clock tree non-default rules; overflow 470 and 198; the usage of 200 is the router NDR surcharge),,,,470,,,,
flow-29,2026-12-25,final (make signoff of f3f1ee1 from a fresh clone with an empty build; route clean; three trim rounds; 3 slew splits and 11 hold buffers in the routed-database stage; all stages and own checks passed),25.9,0.0,2.1,0,0,9196,65475,57.3
eco-14,2026-12-25,kit-update ECO of flow-29 (207 Vt swaps; before -18.0 ps; no electrical or hold repair needed; eco-timing met),18.1,0.0,2.2,0,0,9196,65475,57.3
signoff-24,2026-12-25,sign-off of the flow-29 base with --record inside the make signoff of f3f1ee1 (SIGNOFF FAIL only on the two pending rows with nothing under them; 25 checks passed),25.9,0.0,2.1,0,0,9196,65475,57.3
signoff-25,2026-12-25,sign-off of the eco-14 ECO with --record inside the make signoff of f3f1ee1 (SIGNOFF FAIL only on the two pending rows with nothing under them; 26 checks passed),18.1,0.0,2.2,0,0,9196,65475,57.3
signoff-26,2026-12-25,sign-off of the flow-29 base with --record in the make signoff of 5328ae4 on the flow-29 build (SIGNOFF PASS),25.9,0.0,2.1,0,0,9196,65475,57.3
signoff-27,2026-12-25,sign-off of the eco-14 ECO with --record in the make signoff of 5328ae4 on the flow-29 build (SIGNOFF PASS),18.1,0.0,2.2,0,0,9196,65475,57.3
signoff-28,2026-12-25,release sign-off of the flow-29 base (make release of 5328ae4 on the flow-29 build; --release; SIGNOFF PASS; figures within the record),25.9,0.0,2.1,0,0,9196,65475,57.3
signoff-29,2026-12-25,release sign-off of the eco-14 ECO (make release of 5328ae4 on the flow-29 build; --release; SIGNOFF PASS; figures within the record),18.1,0.0,2.2,0,0,9196,65475,57.3
