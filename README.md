# Rendezvous striping engine

The multi-rail striping rendezvous engine of a four-port HPC NIC, implemented flat on ASAP7
at 830 MHz. It takes 256-bit rendezvous descriptors from the host queue engine, cuts each
message into at most 32 power-of-two stripes, sends them to four 400 Gb/s rail engines by
programmable weight, merges the four completion streams in a window of 48 messages and
returns one 128-bit completion record per message. A rail that stalls or goes down is
fenced, and its outstanding stripes are reissued on the other rails. The block holds 19
SRAM macros.

![routed design, run flow-29](doc/images/routed_small.png)

The current release is 1.1, built from commit 4a1106b (runs flow-23 and eco-13, with
`--release` in signoff-21 and signoff-22), of the RTL before the reassignment fix. The release
before it is 1.0, built from commit 0ccfa27 (runs flow-17 and eco-07).

Main, at commit 5328ae4, is signed off at both levels but is not yet a release. Its layout
(runs flow-29 and eco-14) was built by `make signoff` of f3f1ee1 in a fresh clone with an empty
build folder, whose flow inputs are those of 5328ae4 byte for byte. In that run both sign-offs
failed only on two rows of `signoff/pending` with nothing left under them. With the rows
removed, `make signoff` of 5328ae4 on that build kept every stage by its content hash and gave
SIGNOFF PASS at the base and the ECO (signoff-26 and signoff-27), and `make release` passed the
release bars (signoff-28 and signoff-29). A release needs a `make signoff` that starts from an
empty build folder, which is the next run. The commits after 5328ae4 change documents and the
file names of the router's congestion reports only.

Main carries the mended reassignment unit (commits c708059 and 454e75e): stripes that a
rail held at its fence are reissued even when the rail is released before the walk reaches
them, and an idle rail's timer stays at zero. Its layout adds SRAM clock taps tried on the
estimate at the clock tree, SRAM branch guides kept on M6 and M7 at global route, scan chains
kept off synchronizers whose input cone holds a register of the other clock, and slew splits
in the routed-database stage.

## Targets and results

The base column is the database built on the kit as installed, the ECO column the same
database after the kit update. The base column comes from runs flow-29 and signoff-26, the ECO
column from runs eco-14 and signoff-27 (commit 5328ae4), unless a cell names another run. SRAM
timing and power rest on the kit's typical-only macro views, so figures that involve the macros
are estimates.

| target | specification | base | ECO |
|---|---|---|---|
| core clock `clk` | 830 MHz (1.2047 ns), setup at SS with 5% OCV and 30 ps uncertainty | +25.9 ps at SS, extracted | +18.1 ps at SS (-18.0 ps before the ECO) |
| hold | no violation at SS and FF, 10 ps uncertainty | +8.2 ps at SS, +2.1 ps at FF | +9.9 ps at SS, +2.2 ps at FF |
| slew | at most 320 ps (the sign-off's bar) | met, worst 276.5 ps at SS | met, worst 295.5 ps at SS |
| port budgets | rail completions 65%, rail commands 45%, host 40%, status 50%, register port 50% | met in both modes | met in both modes |
| port register skew of `clk` | at most 5% of the period (60.2 ps) | 38.5 ps at SS | 39.3 ps at SS |
| SRAM clock pins | 20 to 30 ps ahead of the mean `clk` arrival at FF (plan) | 19 of 19 inside (21.5 to 28.1 ps) | 19 of 19 inside (22.6 to 28.4 ps) |
| sustained stripe rate | at least 95 per 100 cycles | 100 | same netlist |
| completion stall cycles | 0 | 0 | same netlist |
| one-stripe messages | one per two cycles | 50 per 100 cycles (bench run workload) | same netlist |
| record latency east to west | at most 8 cycles | 7 | same netlist |
| window depth W | 48 to 96, nearest 50,000 placed cells | 48 | 48 |
| placed cells | about 50,000 | 58,895 synthesized, 65,475 routed (taps and fill aside) | 65,475 |
| utilization | 52% at the floorplan | 53.0% at the floorplan, 57.3% routed (fill left out) | same |
| outline | 1.6 tall to 1 wide, die at most 35,800 um2 | die 150.606 x 237.600 um, 35,784 um2 | same, frozen |
| SLVT share | at most 35% of cells | 15.7% | 16.0% |
| banned cells of the kit update | none | none | none |
| cells changed by the ECO | at most 10% of standard cells | | 207 (0.32%), Vt swaps only |
| scan | 7 chains of `clk` flops, 1 of `reg_clk` flops | 7 x 1,255 and 1 x 82 flops, all shifting | same |
| static IR drop | at most 3% per net | 1.26% (8.8 mV) on the worse net | 1.26% (8.8 mV) |
| power | no limit | 127.1 mW at TT on the workload run (estimate) | 127.3 mW |
| DRC and LVS | no class beyond a stock block's | clean | clean |
| signal layers | M1 to M7, M8 and M9 for power | M2 to M7 | same |

## Status

- Done: the interface specification and plan (`doc/`), the review table, integration
  notes, two Murphi models and a transaction-level reference model, the full RTL at
  W = 48 with all 19 macros (frozen), the self-checking testbench (eleven runs), constraints
  for modes `func` and `shift`, our own flow from synthesis to GDS, the kit-update script
  (`eco/kit_update.py`), the kit-update ECO and its sign-off variant, and the hand-off views
  of both databases (`make views`). Both levels of the held-stripe RTL are signed off at
  commit 5328ae4.
- Open: a `make signoff` of main from an empty build folder, to make release 1.2. The layout
  signed off at 5328ae4 was built from f3f1ee1, whose flow inputs are the same byte for byte.
- The global router's extra iterations, which clear overflow, reroute nets in 3D on every layer
  whatever their range, and so had left up to three SRAM branch nets with 50 to 112 um on M2 to
  M5 (flow-27, flow-28). The global-route stage now gives such a branch the guides of a first
  route made without those iterations. More than half of that overflow is not wiring: where no
  layer of its range has room for the doubled spacing of the tree's non-default rules, the
  installed router charges a trunk net one hundred times its cost, a usage of 200 against a
  capacity of 18. Routed again without the rules, flow-28's database overflowed by 198 instead
  of 470 before the extra iterations (runs/flow-28-grt.rst). The flow keeps the rules.
- Sign-off: the base (flow-29) and ECO (eco-14) of 5328ae4 passed in signoff-26 and
  signoff-27 and with `--release` in signoff-28 and signoff-29. Release 1.1 (flow-23 and
  eco-13) passed with `--release` in signoff-21 and signoff-22. The macro views are typical
  only, so macro timing, power and IR drop are estimates. The DRC deck ran on 77 of the die's
  384 windows, and 133,019 markers in rules that stock blocks also break were not judged
  (signoff-26).
- Our own checks, run by `make signoff` on the final databases: banned cells, SLVT share and
  utilization (`make check-cells`), scan shift through all eight chains (`make scan-shift`),
  floorplan and scan targets (`make check-floorplan`), the four-state reset check
  (`make four-state`), clock arrival at the port registers and SRAMs (`make port-clocks`),
  the routed-database stage's SRAM window check (`make trim-selftest`), the ECO's change
  count and ban list (`make eco-check`) and the kit script's refusals (`make kit-selftest`).
  Each has a case that it must reject and has been seen to reject. `make eco-timing` times
  the ECO in both modes at SS and FF; it failed on eco-09's slew miss and passed on eco-11.
  The block is flat, so flat timing across a hierarchy does not apply.
- The kit-update ECO repairs slew by an SLVT driver and by splitting a net's far loads onto
  a new buffer (shown on eco-08's miss in eco-09 and eco-11), and hold by hold buffers
  (exercised with a raised margin on a copy in eco-12: 6 buffers, hold at FF +3.35 to
  +5.68 ps). In eco-13 and eco-14 neither was needed: the base's slew margin kept every pin
  under the bar after the update, and hold stayed above the 2 ps margin. Its route passes twice over
  the whole die (about 10 minutes each, 29 GB on 8 threads).
- The SRAM trim on the routed database took three rounds in flow-22, flow-23 and flow-29: a
  resized branch can land up to 22 ps from its figure once routed, so the trim measures again
  on a new extraction after each route. Its Vt swaps move SRAM clocks, and the routed-database
  stage then adds hold buffers (ten in flow-23, eleven in flow-29, where hold at FF went from
  -9.11 to +2.10 ps).
- Hold buffers are counted by class (`make hold-buffers`), on flow-29: of
  3,847 (5.9% of the cells), the input ports take 2,042 (the rail completion inputs 1,420,
  the host descriptors 532), scan-in paths 1,649, register D inputs 60 and SRAM inputs 44.
  No fix is made yet.
- Weakness: hold at FF is +2.1 ps on the base and +2.2 ps on the ECO. Sign-off's closing
  notes for this kit report hold inside a block 4 to 6 ps worse in flat timing at a top than
  alone, so a top that times the block flat may find hold misses (integration notes, Clocks).
- The base's setup margin at SS is +25.9 ps (flow-29) against the plan's 40 ps for the kit
  update. The update took it to -18.0 ps, which the ECO closed with 207 Vt swaps, so the
  margin was not raised.
- flow-29's routed SRAM trim left a global-route congestion report under an unprintable name
  in the checkout's top folder, because the installed router writes one when its incremental
  mode starts without a report file name. Every such start in the flow and the ECO now names
  its report; no full run has used that yet.
- Weakness: one mutant survives, an inverted write-data bit of stripe table bank 1
  (`u_ram1.wdata[121]`, a bit of the last stripe's byte count, again in signoff-26). Segments 1 to 3 of a row carry copies of fields that only segment 0's copy is
  read from, so no test can observe it.
- The locked limits give port budgets only for each mode's own ports.
  `signoff/rendezvous_engine.toml` adds 50% budgets for the scan ports in `func` and the
  functional ports in `shift`, so that every port is constrained in every mode.

## RTL freeze

The RTL was frozen at commit 53b8809 (`rtl/` and `sim/`). One change has been made since,
in commit 0ef3545: the stripe planner drives the constant bits of a segment's first slot
outside its staging register, which has no reset. The `rtl` comparison of run signoff-01
had found the stripe table's write data in the netlist differing from the RTL, because
synthesis removed those bits as constants while the RTL held them in that register. Later
RTL changes need a reason from a report, a review or a failing test. Commits c708059 and
454e75e changed the reassignment unit and the stripe planner for two defects that run
`release` and run `fences` fail on (runs/bench-01.rst): stripes held at a fence were lost when
the rail was released before the walk reached them, and an idle rail's timer kept a count of
1. Coverage is 100% of lines and 99.3% of branches, and is part of CI.

## Using it

Tools needed on the machine: `signoff` (the project's sign-off command), OpenROAD and
OpenROAD-flow-scripts (`$FLOW_HOME`) with the ASAP7 platform, Yosys with read_slang,
Verilator, Icarus Verilog, KLayout and Python 3. `make model` also needs the Debian package
`rumur`.

| command | what it does |
|---|---|
| `make test` | what CI runs: lock, design, bench, coverage and mutants in `signoff`, the flow through placement, `signoff --early` on the placed database, the floorplan, cell and scan shift checks with their failing cases, and the four-state reset check |
| `make bench` | the eleven testbench runs in `signoff` |
| `make place`, `make cts`, `make grt`, `make route`, `make trim`, `make eco`, `make final`, `make gds` | the base flow's stages into `build/flow/`, each redone only when its inputs' content changes (`trim` measures the SRAM clock pins and slews on the routed, extracted database and trims them, measuring again after each route; `eco` checks the SRAM window, splits nets still over 278 ps of slew, adds hold buffers where hold is under 2 ps and swaps Vt on setup paths) |
| `make kit` | the updated kit (ban list, layer RC, extraction rules) derived from the installed platform into `build/kit/` |
| `make eco-before`, `make kit-eco`, `make eco-timing`, `make eco-gds` | the kit-update ECO on the base's final database into `build/eco/`: timing before any change, the ECO, extracted timing after it, and its GDS |
| `make check-floorplan`, `make check-cells`, `make scan-shift`, `make four-state`, `make port-clocks`, `make eco-check` | our own checks; each has a `-selftest` or `--cases` run that must fail on a broken input, `make kit-selftest` does the same for the kit script, and `make trim-selftest` for the routed-database stage's SRAM window check |
| `make hold-buffers` | the hold buffers of a database (`HOLD_DB`, the final base by default) counted by what they protect, with the clock offsets behind each class |
| `make views` | the hand-off views of both databases into `build/views/base` and `build/views/eco` |
| `make model` | the Murphi models (outside CI, about 7 minutes) |
| `make model-check` | the reference model's self-test and the freshness of `tb/vectors/` |
| `make signoff` | everything above in one piece from a clean checkout: the base to GDS and its sign-off, our own checks, the kit, the ECO and its sign-off and checks, and the views; `SIGNOFF_RECORD=--record` also writes the figures to `runs/signoff.csv` |
| `make release` | after `make signoff`, the release bars (`signoff run ... --release`) on both databases in runs of their own, their figures compared with `runs/signoff.csv` |

The base is signed off with `signoff run signoff/rendezvous_engine.toml`, and the ECO with
`signoff run signoff/rendezvous_engine.toml -D variant=eco -D suffix=-eco`, against the same
locked limits. `tb/vectors/` is generated by `model/make_vectors.py` (`make vectors`).

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | the Verilog, one module per file |
| `sim/` | our simulation models of the four kit macro kinds |
| `tb/` | the testbench and the reference model's vectors |
| `model/` | Murphi models and the transaction-level reference model |
| `constraints/` | SDC by mode |
| `flow/` | synthesis settings and our own Tcl stages |
| `eco/` | the kit-update script, the ECO and its timing script |
| `scripts/` | our own checks |
| `signoff/` | sign-off configuration with its base and ECO variants, locked limits and the pending list |
| `tests/cases/` | the broken inputs that our own checks must reject |
| `doc/` | plan, interface, integration notes, review table, model findings |
| `runs/` | the run table and a record of each run that decided something |
