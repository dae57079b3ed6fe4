# Markaryd-GEMV slice

`gemv_slice` is the rotated 2-bit-weight GEMV slice of an LLM serving
accelerator, hardened flat in ASAP7 as one macro with six SRAMs. It takes INT8
activation vectors of up to 4096 elements, rotates them (sign flip, 128-point
Walsh-Hadamard transform, rounding to 12 bits) into an on-chip activation
buffer, then sweeps the weight rows, which stream in as 16-bit codes of the
E8P12 lattice codebook, and returns one exact 32-bit sum per row. A 512-bit bus
passes through the block in two core cycles. The core clock is 941 ps
(1.0625 GHz) and the AHB-Lite configuration port runs on an asynchronous
500 MHz fabric clock.

![Placement of release 1.1 by unit](runs/layout_units.png)

The layout passes sign-off: `signoff run signoff/gemv_slice.toml --release`
ends in **SIGNOFF PASS** (30 checks passed, the lock included, none open,
all 12 faults caught) on the layout of release 1.1, which one `make signoff`
built from an empty `build/` in a fresh clone of its commit at the frozen
outline (section Releases). The `core_clk` tree and the worst setup path are
drawn in `runs/clock_tree.png` and `runs/worst_setup_path.png`.

## Targets and results

Every figure comes from the release 1.1 run: `make signoff
SIGNOFF_ARGS=--record` from an empty `build/` in a fresh clone of commit
cea9cc7, then `signoff run --release` on the same layout (record *Release
1.1* in `runs/`, figures in `runs/signoff.csv`).

| Target (specification) | Measured |
|---|---|
| Core clock 941 ps at SS (0.63 V, 100 C), 5% OCV, 28 ps setup uncertainty | setup slack +27.1 ps in `func`, +488.3 ps in `shift` |
| Hold at SS, TT and FF, 8 ps uncertainty, both modes | +17.8 ps (SS), +14.7 ps (TT), +8.8 ps (FF) |
| Fabric clock 2.0 ns, 60 ps setup uncertainty | met |
| Port budgets: act 376 ps, code 470, res 376, pass-through 470, AHB 900 | met, worst port slack in `doc/integration.rst` |
| Port registers within 5% (47 ps) of the mean clock arrival | 27.6 ps |
| Clock-pin slew at TT at most 60 ps | 31.7 ps |
| Pass-through latency exactly two core cycles | checked every cycle in every bench run |
| Rotation at most 12 cycles from the second beat to the last write | 9, 10 with a sign write (RTL assertion) |
| Decode rate at least 99.5% | 100.00 (`+test=workload`) |
| Outline width 1.5 x height, 47% starting utilization | 249.48 x 166.32 um (41,493.5 um2, the freeze outline), 47.06% at the freeze, 50.9% routed |
| Signal routing M1 to M7, grid on M8 and M9 | M2 to M7, 0 router and 0 DRC markers; `lvs` passes (wiring traced to the cell pins, since the kit has no LVS deck) |
| SLVT at most 35% of cells | 0% of 87,479 |
| Static IR drop at most 3% per rail, shared with the top level | 2.20% (15.4 mV) in the block |
| Power at the sustained workload, TT | 61.2 mW, an estimate with the memories at the specification's figures |
| Line and branch coverage at least 90% | 99.54% and 99.50% |
| Mutants killed | 97% of the draw (29 of 30), 85% of the control mutants (17 of 20), the design's own bench as a release counts them |
| About 52,000 placed cells (the specification's estimate) | 87,479 placed, 75,715 synthesized at 4 decoders |

## Closed and open

Closed at the freeze outline: the code format follows the published E8P12
codebook (runs/codebook.rst), hold is closed at its causes (chain order,
repair margin from the measured estimate-to-extraction gap, ECO), and the
hand-off views are built and read back by `make check-views`. Release 1.0.1
calibrates the timing models to the block, so that at every corner and in
both modes no port reads more slack in its model than in the block
(doc/integration.rst, What the Liberty models contain). Release 1.1 balances
the `core_clk` tree: the register skew at SS fell from 176.5 to 90.5 ps, the
mean insertion delay from 358 to 311.6 ps as sign-off reads it, the port
registers sit within 27.6 ps of the mean, and the power at the workload fell
from 65.2 to 61.2 mW with setup kept at +27.1 ps. The clock buffer that drove
no load is gone, and `make clock-report` fails on any such buffer.

Open, none of them a sign-off limit. The first three are targets of release
1.1 that it missed, each listed in `signoff/pending` as the project's own row
with its best figure:

* 8,187 hold cells, 9.4% of the 87,479 placed cells, against 4,000 aimed at
  in release 1.1. 4,137 of them sit on scan steps, which the repair at global
  route takes to its 18 ps margin, although extraction read 99% of those
  near the margin at most 3.3 ps worse than the estimate. A trial with 10 ps on
  scan steps left 4,825 hold cells after global route (record *Release 1.1*).
  The tree stage's own repair places 3,860 of them, so the margin at global
  route alone can't reach 4,000.
* 87,479 placed cells against 83,000, and against the specification's
  original estimate of 52,000. The rotation unit alone maps to about 38,000
  cells. The stock full-adder map on the carry-save trees added cells (an
  inverter on each adder output) and over the whole design failed setup, so
  it is not used.
* The register skew is 70.0 ps at TT and 62.6 ps at FF, above 100 ps at SS
  scaled by release 1.0's corner ratios (69.7 and 55.7 ps), because wire
  delay is a larger part of it at the faster corners.
* The ECO stage routes every signal net again (48 minutes). Routing only the
  nets that it touches keeps the other wiring once their guides are cleared,
  but the router still works through the whole die in each pass, so a trial
  saved no time and was not finished.
* Nine of the ten worst setup paths start at one register whose output
  passes a 94 ps hold delay cell that the tree stage's repair placed on a
  shared branch.
* Every cell is LVT. Leakage is 0.90 mW of the 61.2 mW at TT (1.5%), too
  little to pay for a threshold swap, so none was made.

## Releases

| Release | Commit | Layout stages ran at | What changed | Rebuild |
|---|---|---|---|---|
| 1.0 | 5143b3c | 4c23d4a (synthesis to final), f1c9fc4 (ECO stage) | first signed-off layout at the freeze outline | `git checkout 5143b3c`, then `make signoff THREADS=12` from an empty `build/` |
| 1.0.1 | 38973d0 | the layout of 1.0, rebuilt at 5143b3c and 38973d0 with equal stamps | timing models calibrated to the block at every corner, `shift` models, layout thread count pinned, layout record pictures | `git checkout 38973d0`, then `make signoff` from an empty `build/` |
| 1.1 | cea9cc7 | cea9cc7, one `make signoff` from an empty `build/` | balanced clock tree, routing stage without the discarded ECO pass, setup sizing in the ECO stage; register skew 90.5 ps, power 61.2 mW | `git checkout cea9cc7`, then `make signoff` from an empty `build/` |

Every release is rebuilt from its commit alone. The layout stages run at
`LAYOUT_THREADS` = 12 whatever the machine, since the placer, the tree builder,
the repairs and the router give another layout at another thread count. A
build folder made at another count is refused by the stage runner until
`make clean-flow` empties it. `THREADS` sets the other steps (views, checks and
reports), which do not change the layout.

`make handoff` writes the views to `build/handoff/cpc4/`: `gemv_slice.gds`,
`gemv_slice.lef`, the timing models `gemv_slice_{slow,typical,fast}.lib`
(`func`) and `gemv_slice_shift_{slow,typical,fast}.lib`, the SPEF of each
corner, the netlist `gemv_slice.v`, the top-level SDC of `func` and `shift` at
each corner, and `ports_CORNER.txt`, the models against the block. Each text
view names in its header the generator, the database and the commit, and
`make check-views` times the models again and reads every view back.
`doc/integration.rst` is the guide for the top level.

### After release 1.1

The head of `main` repairs hold at global route with two margins, 10 ps on
scan steps and 18 ps on every other endpoint (`flow/grt_setup.tcl`), from the
estimate-to-extraction gap measured by class of endpoint on the routed trial
of the release 1.1 tree. It was judged at global route only (record *Release 1.1*, Trials for
the next release), so `make signoff` at the head builds a layout that has not
been signed off. Rebuild release 1.1 from its commit.

### Build time

Measured on the release 1.1 run, one `make signoff SIGNOFF_ARGS=--record
THREADS=4` from an empty `build/` (record *Release 1.1*), minutes:

| Step | Minutes |
|---|---|
| synthesis | 3.1 |
| floorplan and placement | 9.0 |
| clock tree, with its repair and the balance step | 14.3 |
| global route, with setup and hold repair (38 of it) | 43.2 |
| detailed route | 43.6 |
| final database and GDS | 4.8 |
| ECO stage: setup sizing, hold repair and every signal net routed again | 48.0 |
| views (`make handoff`) | 12.5 |
| sign-off (`signoff run -j 8 --record`) | 29.3 |
| the project's scripts, beside the release run | 12.2 |
| total | 220.2 (3 h 40 min) |

Another thread count gives another layout, so keep `LAYOUT_THREADS` at 12.
A `signoff run --release` takes about as long again as the sign-off step.
Start a full `make signoff` from an empty `build/` at the beginning of a
working session. Later runs take only the stages whose inputs changed.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `rtl/magnitude_table.sv` is generated by `scripts/gen_magnitude_table.py` |
| `tb/` | self-checking testbench, the watch bench on clock gates and memory enables, and the memory models |
| `model/` | Python reference model; `model/make_cases.py` writes `tests/cases/` |
| `tests/` | test cases, figures typed in from the published codebook (`tests/fixtures/`), the four-state reset check, the scan shift bench, the Yosys proofs |
| `constraints/` | SDC by mode (`func`, `shift`) |
| `flow/` | the flow's settings and hook scripts (floorplan, pins, macros, grid, scan, clock tree, routing, hold ECO, hand-off views) |
| `scripts/` | the project's own checks (floorplan, constraints, Vt share, scan shift, scan steps, clock tree, hold cells on the worst setup paths, hand-off views and models), the model calibration, the hold and path reports, the layout pictures, and the fault builders under `scripts/faults/` |
| `signoff/` | sign-off configuration, the specification's limits and the pending list |
| `doc/` | specification (`plan.rst`), interface, integration guide, verification, design review |
| `runs/` | table of runs and a record of each run that decided something |

## Building and testing

The test command is `make ci` (`.ci/run` installs what it needs and calls it).
It runs the model's self-check, checks that the generated table and test cases
match their generators, the four-state reset check, the Yosys proofs of the
equivalent mutants (`make proofs`), `signoff run --only
lock,design,bench,mutants,coverage`, the flow through global placement with the
floorplan and constraint checks, and `signoff run --early` on the placed
database.

| Command | Result |
|---|---|
| `make place` | synthesis, floorplan, grid and placement in `build/flow/` |
| `make final` | clock tree, global and detailed routing, and the final database and GDS |
| `make eco` | the ECO stage: extraction, the hold cells ahead of branch points on near-critical paths taken out, setup sizing to 30 ps, hold repair at 6 ps, and every signal net routed again in a fresh session (variant `cpc4_eco`, the layout that sign-off reads) |
| `make handoff` | GDS, LEF, Liberty at SS, TT and FF in `func` and `shift`, each calibrated to the block over the port drivers and loads of `flow/view_points.tcl`, SPEF, netlist and top-level SDC in `build/handoff/cpc4/`, then `make model-ports` |
| `make model-ports` | times every model under its budget SDC at every operating point of `flow/view_points.tcl` and compares it with the block port by port (`ports_CORNER.txt`, `window.txt`), failing outside 0 to 15 ps below the block |
| `make signoff` | everything above, then `signoff run` with every check, the four-state check, the scan shift simulation, the Vt count, the floorplan and scan check on the placed and the tree stage's database, the clock-tree report, the hold cells, the hold cells on the worst setup paths and the view check; `SIGNOFF_ARGS=--record` renews `runs/signoff.csv` |
| `make clock-report` | insertion delay and skew of each clock by sink group, at each corner and mode |
| `make hold-cells` | the hold cells of the routed block by the class of pin that they protect, and every scan chain's steps across clock leaves, their length and their hold cells (`HOLD_DB` names another database) |
| `make setup-path-holds` | the hold cells on the 100 worst setup paths at SS in `func`, failing on any that reaches more than one endpoint |
| `make check-views` | `make model-ports`, then reads the hand-off views back and compares their outlines and pins |
| `make pictures` | the layout by unit, the `core_clk` tree and the worst setup path of the routed block, as PNG pictures in `runs/` |
| `make proofs` | the Yosys proofs behind the mutants that no port can show |

`CODES_PER_CYCLE` defaults to 4; `make place CODES_PER_CYCLE=8` builds the
eight-decoder variant in its own folder.

Tools used from the machine: `signoff` (the project's sign-off), OpenROAD and
OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with its built-in `read_slang`,
Verilator, Icarus Verilog, KLayout and Python 3. The ASAP7 kit is used where it
is installed and none of its files are copied here.
