# Rendezvous striping engine

The multi-rail striping rendezvous engine of a four-port HPC NIC, implemented flat on ASAP7
at 830 MHz. It takes 256-bit rendezvous descriptors from the host queue engine, cuts each
message into at most 32 power-of-two stripes, sends them to four 400 Gb/s rail engines by
programmable weight, merges the four completion streams in a window of 48 messages and
returns one 128-bit completion record per message. A rail that stalls or goes down is
fenced, and its outstanding stripes are reissued on the other rails. The block holds 19
SRAM macros.

![routed design](doc/images/routed_small.png)

The design is **not signed off**. It has been built through placement, scan stitching and
the clock tree; the first detailed route (run flow-07) did not converge and was stopped
(16,447 router violations after its third pass), so GDS and the whole sign-off
run are still open (see Status).

## RTL freeze

The RTL is frozen at commit 53b8809 (`rtl/` and `sim/`). All ten bench runs, coverage (100% of
lines, 99.3% of branches), mutants (29 of 30 and 20 of 20), gate simulation and equivalence
on the clock-tree netlist, structure and crossings pass on it; the `rtl` comparison does
not (see Status). Later RTL changes need a
reason from a report, a review or a failing test. The frozen floorplan has a die of
150.498 x 237.600 um and a core of 146.178 x 233.280 um.

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| core clock `clk` | 830 MHz (1.2047 ns), setup at SS with 5% OCV and 30 ps uncertainty | met at placement and after the clock tree, on placement wire estimates | flow-06 |
| placed setup WNS at SS | not below -60 ps | +3.0 ps (ideal clocks), +0.6 ps after the clock tree | flow-06 |
| hold at SS and FF | no violation | +6.3 ps after the clock tree on estimates (3,461 hold buffers); extracted figure open | flow-06 |
| sustained stripe rate | at least 95 per 100 cycles | 100 | `signoff --only bench`, run test=workload |
| completion stall cycles | 0 | 0 | same |
| one-stripe messages | one per two cycles | 50 per 100 cycles | run test=workload |
| record latency east to west | at most 8 cycles | 7 | run test=window |
| window depth W | 48 to 96, nearest 50,000 placed cells | 48 | first synthesis count, plan |
| placed cells | about 50,000 | 57,592 placed, 63,399 after the clock tree (taps aside) | flow-06 |
| utilization | 52% at the floorplan | 52.1% at the floorplan, 56.5% after the clock tree | flow-06 |
| outline | 1.6 tall to 1 wide | die 150.498 x 237.600 um, core 146.178 x 233.280 um | flow-06 |
| SLVT share | at most 35% of cells | 14.8% | flow-06, `make check-cells` |
| scan | 7 chains of `clk` flops, 1 of `reg_clk` flops | 7 x 1,205 to 1,206 and 1 x 82 flops, all shifting | `make scan-shift` on flow-06 |
| static IR drop | at most 3% | not measured yet | |

## Status

- Done: the interface specification and plan (`doc/`), the review table, integration
  notes, two Murphi models and a transaction-level reference model, the full RTL at
  W = 48 with all 19 macros (frozen), the self-checking testbench (ten runs), constraints
  for modes `func` and `shift`, and our own flow through synthesis, floorplan, power grid,
  placement, scan stitching, clock tree and global route.
- Passing in `signoff`: lock, design, bench, coverage and mutants on the RTL; `--early` on
  the placed database; size, structure, crossings, equivalence and gate simulation on the
  clock-tree database (run signoff-01).
- Passing in our own checks: floorplan and scan targets, banned cells and SLVT share, scan
  shift through all eight chains, four-state reset.
- Open: detailed routing (flow-07 did not converge in the time it had: M2 end-of-line and
  short violations dominate), fill, GDS, the whole sign-off run in both modes at SS, TT and
  FF, IR drop, DRC and LVS, hand-off views, and the kit-update ECO. Nothing that has run
  fails, so `signoff/pending` is empty.

## Using it

Tools needed on the machine: `signoff` (the project's sign-off command), OpenROAD and
OpenROAD-flow-scripts (`$FLOW_HOME`) with the ASAP7 platform, Yosys with read_slang,
Verilator, Icarus Verilog and KLayout. `make model` also needs the Debian package `rumur`.

| command | what it does |
|---|---|
| `make test` | what CI runs: lock, design, bench, coverage and mutants in `signoff`, the flow through placement, `signoff --early` on the placed database, the floorplan, cell and scan shift checks with their failing cases, and the four-state reset check |
| `make bench` | the ten testbench runs in `signoff` |
| `make place`, `make cts`, `make grt`, `make route`, `make eco`, `make final`, `make gds` | the flow's stages into `build/flow/`, each redone only when its inputs' content changes |
| `make check-floorplan`, `make check-cells`, `make scan-shift`, `make four-state` | our own checks, each with a `-selftest` or `--cases` run that must fail on a broken input |
| `make model` | the Murphi models (outside CI, about 5 minutes) |
| `make model-check` | the reference model's self-test and the freshness of `tb/vectors/` |
| `make signoff` | the whole sign-off run |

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
