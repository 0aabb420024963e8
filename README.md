# Rendezvous striping engine

The multi-rail striping rendezvous engine of a four-port HPC NIC, implemented flat on ASAP7
at 830 MHz. It takes 256-bit rendezvous descriptors from the host queue engine, cuts each
message into at most 32 power-of-two stripes, sends them to four 400 Gb/s rail engines by
programmable weight, merges the four completion streams in a window of 48 messages and
returns one 128-bit completion record per message. A rail that stalls or goes down is
fenced, and its outstanding stripes are reissued on the other rails. The block holds 19
SRAM macros.

![routed design](doc/images/routed_small.png)

The design is signed off at its base targets: run signoff-05 gave SIGNOFF PASS on the
flow-11 database in both modes at SS, TT and FF, and our own checks passed on it. The
steps of `make signoff` were run one at a time in one build (every stage to GDS, with a
scripted timing ECO on the routed database, then `signoff`, our checks and the views); the
target has not yet been run in one piece from a clean checkout. The kit-update ECO has not
started.

## RTL freeze

The RTL was frozen at commit 53b8809 (`rtl/` and `sim/`). One change has been made since,
in commit 0ef3545: the stripe planner drives the constant bits of a segment's first slot
outside its staging register, which has no reset. The `rtl` comparison of run signoff-01
had found the stripe table's write data in the netlist differing from the RTL, because
synthesis removed those bits as constants while the RTL held them in that register. Later
RTL changes need a reason from a report, a review or a failing test. Coverage is 100% of lines and 99.3% of branches, and is
part of CI. The frozen floorplan has a die of 150.498 x 237.600 um and a core of
146.178 x 233.280 um.

## Targets and results

Figures are from run signoff-05 on the flow-11 database unless the run column says
otherwise. SRAM timing and power rest on the kit's typical-only macro views, so figures
that involve the macros are estimates.

| target | specification | measured | run |
|---|---|---|---|
| core clock `clk` | 830 MHz (1.2047 ns), setup at SS with 5% OCV and 30 ps uncertainty | setup slack +22.1 ps at SS, extracted | signoff-05 |
| hold | no violation at SS and FF, 10 ps uncertainty | +13.3 ps at SS, +2.8 ps at FF | signoff-05 |
| port budgets | rail completions 65%, rail commands 45%, host 40%, status 50%, register port 50% | all met in both modes (`constrained`, `slack`) | signoff-05 |
| port register skew of `clk` | within the limit file's 60 ps | 38.6 ps at SS | signoff-05 |
| sustained stripe rate | at least 95 per 100 cycles | 100 | signoff-05, bench run workload |
| completion stall cycles | 0 | 0 | same |
| one-stripe messages | one per two cycles | 50 per 100 cycles | bench run workload |
| record latency east to west | at most 8 cycles | 7 | signoff-05, bench run window |
| window depth W | 48 to 96, nearest 50,000 placed cells | 48 | plan |
| placed cells | about 50,000 | 56,952 at placement, 62,913 routed (taps aside) | flow-11, `make check-cells` |
| utilization | 52% at the floorplan | 52.1% at the floorplan, 56.3% routed (fill left out) | flow-11, `make check-cells` |
| outline | 1.6 tall to 1 wide | die 150.498 x 237.600 um (1.58), core 146.178 x 233.280 um | flow-11 |
| SLVT share | at most 35% of cells | 16.4% | flow-11, `make check-cells` |
| scan | 7 chains of `clk` flops, 1 of `reg_clk` flops | 7 x 1,205 to 1,206 and 1 x 82 flops, all shifting | `make scan-shift` on flow-11 |
| static IR drop | at most 3% per net | VDD 1.26% (8.8 mV), VSS 1.18% (8.3 mV) | signoff-05 |
| power | no limit | 126.4 mW at TT on the workload run (estimate) | signoff-05 |
| signal layers | M1 to M7, M8 and M9 for power | M2 to M7 | flow-11 |

## Status

- Done: the interface specification and plan (`doc/`), the review table, integration
  notes, two Murphi models and a transaction-level reference model, the full RTL at
  W = 48 with all 19 macros (frozen), the self-checking testbench (ten runs), constraints
  for modes `func` and `shift`, and our own flow through synthesis, floorplan, power grid,
  placement, scan stitching, clock tree, global and detailed routing, a timing ECO on the
  routed database (Vt swaps on extracted parasitics), fill and the stream to GDS.
- Sign-off: SIGNOFF PASS in run signoff-05, with 28 checks passed and `signoff/pending`
  empty. The macro views are typical only, so macro timing, power and IR drop are
  estimates, and the DRC deck ran on 77 of the die's 384 windows.
- Our own checks on the final database (`make signoff` runs them after `signoff`): banned
  cells, SLVT share and utilization (`make check-cells`), scan shift through all eight
  chains (`make scan-shift`), floorplan and scan targets (`make check-floorplan`), the
  four-state reset check (`make four-state`) and clock arrival at the port registers and
  macros (`make port-clocks`). The first four each have a case that must fail, and each
  has been seen to fail on it. `port-clocks` reports figures and fails only when it cannot
  run. The block is flat, so flat timing across a hierarchy does not apply.
- Weakness: one mutant survives, an inverted write-data bit of stripe table bank 1
  (`u_ram1.wdata[122]`). Segments 1 to 3 of a row carry copies of fields that only
  segment 0's copy is read from, so no test can observe it.
- Weakness: the macro clock pins arrive 15 to 24 ps ahead of the mean `clk` arrival at FF,
  and one bank 58 ps ahead, against the plan's 20 to 30 ps (run signoff-05). Hold passes.
- Weakness: `make port-clocks` puts the mean `clk` arrival at 201.6 ps at SS, where the
  sign-off puts it at 334.5 ps at the port registers, and its largest port-register offset
  is 21.6 ps where the sign-off reads a port skew of 38.6 ps (run signoff-05). The
  difference is not explained yet, so the script's figures are not used for sign-off.
- Open: the kit-update ECO.

## Using it

Tools needed on the machine: `signoff` (the project's sign-off command), OpenROAD and
OpenROAD-flow-scripts (`$FLOW_HOME`) with the ASAP7 platform, Yosys with read_slang,
Verilator, Icarus Verilog and KLayout. `make model` also needs the Debian package `rumur`.

| command | what it does |
|---|---|
| `make test` | what CI runs: lock, design, bench, coverage and mutants in `signoff`, the flow through placement, `signoff --early` on the placed database, the floorplan, cell and scan shift checks with their failing cases, and the four-state reset check |
| `make bench` | the ten testbench runs in `signoff` |
| `make place`, `make cts`, `make grt`, `make route`, `make eco`, `make final`, `make gds` | the flow's stages into `build/flow/`, each redone only when its inputs' content changes |
| `make check-floorplan`, `make check-cells`, `make scan-shift`, `make four-state`, `make port-clocks` | our own checks; the first four have a `-selftest` or `--cases` run that must fail on a broken input |
| `make model` | the Murphi models (outside CI, about 5 minutes) |
| `make model-check` | the reference model's self-test and the freshness of `tb/vectors/` |
| `make signoff` | every stage to GDS, the whole sign-off, our own checks on the final database, and the hand-off views |

`tb/vectors/` is generated by `model/make_vectors.py` (`make vectors`).

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | the Verilog, one module per file |
| `sim/` | our simulation models of the four kit macro kinds |
| `tb/` | the testbench and the reference model's vectors |
| `model/` | Murphi models and the transaction-level reference model |
| `constraints/` | SDC by mode |
| `flow/` | synthesis settings and our own Tcl stages |
| `scripts/` | our own checks |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `doc/` | plan, interface, review table, model findings |
| `runs/` | the run table and a record of each run that decided something |
