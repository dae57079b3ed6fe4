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

![Placement of release 1.0.1 by unit](runs/layout_units.png)

The layout passes sign-off: `signoff run signoff/gemv_slice.toml --release`
ends in **SIGNOFF PASS** (30 checks passed, the lock included, none open,
all 11 faults caught) on the layout of
release 1.0.1, which `make signoff` builds from a clean checkout of its
commit at the frozen outline (section Releases). The pending list is empty. The `core_clk` tree and the worst setup
path are drawn in `runs/clock_tree.png` and `runs/worst_setup_path.png`.

## Targets and results

Every figure comes from the release 1.0.1 run: the layout stages from an
empty `build/` in a fresh clone (`make eco`), then `make handoff` and
`signoff run --release` at commit 38973d0 (record *Release 1.0.1* in `runs/`).
The layout is that of release 1.0 (record *Closure at the freeze outline*,
figures in `runs/signoff.csv`), and every figure below came out the same.

| Target (specification) | Measured |
|---|---|
| Core clock 941 ps at SS (0.63 V, 100 C), 5% OCV, 28 ps setup uncertainty | setup slack +26.2 ps in `func`, +481.9 ps in `shift` |
| Hold at SS, TT and FF, 8 ps uncertainty, both modes | +14.5 ps (SS), +12.8 ps (TT), +6.9 ps (FF) |
| Fabric clock 2.0 ns, 60 ps setup uncertainty | met |
| Port budgets: act 376 ps, code 470, res 376, pass-through 470, AHB 900 | met, worst port slack in `doc/integration.rst` |
| Port registers within 5% (47 ps) of the mean clock arrival | 34.8 ps at SS |
| Clock-pin slew at TT at most 60 ps | 31.9 ps |
| Pass-through latency exactly two core cycles | checked every cycle in every bench run |
| Rotation at most 12 cycles from the second beat to the last write | 9, 10 with a sign write (RTL assertion) |
| Decode rate at least 99.5% | 100.00 (`+test=workload`) |
| Outline width 1.5 x height, 47% starting utilization | 249.48 x 166.32 um (41,493.5 um2, the freeze outline), 47.06% at the freeze, 51.3% routed |
| Signal routing M1 to M7, grid on M8 and M9 | M2 to M7, 0 router and 0 DRC markers; `lvs` passes (wiring traced to the cell pins, since the kit has no LVS deck) |
| SLVT at most 35% of cells | 0% of 88,730 |
| Static IR drop at most 3% per rail, shared with the top level | 2.22% (15.6 mV) in the block |
| Power at the sustained workload, TT | 65.2 mW, an estimate with the memories at the specification's figures |
| Line and branch coverage at least 90% | 99.54% and 99.50% |
| Mutants killed | 97% of the draw (29 of 30), 85% of the control mutants (17 of 20), the design's own bench as a release counts them |
| About 52,000 placed cells (the specification's estimate) | 88,730 placed, 75,715 synthesized at 4 decoders |

## Closed and open

Closed at the freeze outline: the code format follows the published E8P12
codebook (runs/codebook.rst), hold is closed at its causes (chain order,
repair margin from the measured estimate-to-extraction gap, ECO), the port
registers sit within 34.8 ps of the mean against the 40 ps target, and the
hand-off views are built and read back by `make check-views`. Release 1.0.1
calibrates the timing models to the block, so that at every corner and in
both modes no port reads more slack in its model than in the block
(doc/integration.rst, What the Liberty models contain).

Open, none of them a sign-off limit. Each moves the layout, so the next
release takes them:

* The register clock skew is 176 ps at SS against the plan's 150 ps target
  (138 ps on the previous outline), and the mean insertion delay 358 ps
  against 350. The gated subtrees and the early ungated registers set it
  (doc/plan.rst, Clock tree).
* 9,049 hold cells, 10% of the 88,730 placed cells, 4,439 of them on scan
  steps. They come from the 176 ps of register clock skew and the 18 ps repair
  margin at global route, which was set from the 99th percentile of the
  estimate-to-extraction gap for every endpoint alike.
* A clock buffer, `delaybuf_4_core_clk`, drives a net with no load. A trial
  of the tree stage traced such buffers to the port step's move of late
  groups up the tree (`flow/port_clocks.tcl`): a gate's clock pin that was
  the only load of the buffer in front of it leaves that buffer on an empty
  net. The head of `main` fixes the step and checks for such buffers.
* The routing stage ends with a hold ECO and a second detailed route in the
  same session, whose wiring the ECO stage throws away: the router's
  incremental pass wrote a database with thousands of spacing and
  minimum-area errors that it did not report, so the ECO stage routes every
  signal net again in a fresh session (record *Closure at the freeze
  outline*). The discarded pass costs 23 minutes of the build.
* A full `make signoff` from an empty `build/` takes 4 h 10 min (section
  Build time), most of it in global route with hold repair and in the two
  detailed routes.
* The planned size is the measured one, about 75,700 synthesized and 88,700
  placed cells at 4 decoders, against the specification's original estimate
  of 52,000. The rotation unit alone maps to about 38,000 cells. The stock
  full-adder map has not been tried.
* Every cell is LVT. Leakage is 0.90 mW of the 65.2 mW at TT (1.4%, and 3.1%
  of the 29.0 mW that the standard cells draw), too little to pay for a
  threshold swap, so none was made.

## Releases

| Release | Commit | Layout stages ran at | What changed | Rebuild |
|---|---|---|---|---|
| 1.0 | 5143b3c | 4c23d4a (synthesis to final), f1c9fc4 (ECO stage) | first signed-off layout at the freeze outline | `git checkout 5143b3c`, then `make signoff THREADS=12` from an empty `build/` |
| 1.0.1 | 38973d0 | the layout of 1.0, rebuilt at 5143b3c and 38973d0 with equal stamps | timing models calibrated to the block at every corner, `shift` models, layout thread count pinned, layout record pictures | `git checkout 38973d0`, then `make signoff` from an empty `build/` |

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

### After release 1.0.1

The head of `main` holds changes for the next release that move the layout,
judged at the clock-tree stage, at global route and after detailed routing,
but not yet built in full or signed off (record *Clock tree for release
1.1*): each clock gate placed at the centre of its registers, a balance step
that replaces the tree builder's delay buffers (register skew at SS 176.5 to
90.6 ps after detailed routing, hold cells 9,036 to 8,125 by global route),
the port step's fix for buffers left without load, a clock-report check on
such buffers with its fault, and a routing stage that ends after detailed
routing. `make signoff` at the head therefore builds a new layout, and
`make clock-report` fails on the 1.0.1 layout, which carries
`delaybuf_4_core_clk`. Rebuild release 1.0.1 from its commit.

### Build time

Measured on the release 1.0.1 rebuild from an empty `build/` (record
*Release 1.0.1*), minutes:

| Step | Minutes |
|---|---|
| synthesis | 4.6 |
| floorplan and placement | 9.5 |
| clock tree, with its repair | 17.7 |
| global route, with hold repair (45 of it) | 51.7 |
| detailed route, then the ECO pass in the same session (23 of it) | 66.4 |
| final database and GDS | 4.2 |
| ECO stage: hold repair and every signal net routed again | 44.3 |
| views (`make handoff`) | 11.2 |
| sign-off (`signoff run --release -j 12`; `make signoff` runs it at `-j 8`) | 29.7 |
| the project's scripts: scan shift 4.2, clock-tree report 5.5, view check 0.6, the rest 0.4 | 10.7 |
| total | 249.6 (4 h 10 min) |

Another thread count gives another layout, so keep `LAYOUT_THREADS` at 12.
The next release is to bring the whole run under four hours.

Start a full `make signoff` from an empty `build/` at the beginning of a
working session, since it takes over four hours. Later runs take only the
stages whose inputs changed.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `rtl/magnitude_table.sv` is generated by `scripts/gen_magnitude_table.py` |
| `tb/` | self-checking testbench, the watch bench on clock gates and memory enables, and the memory models |
| `model/` | Python reference model; `model/make_cases.py` writes `tests/cases/` |
| `tests/` | test cases, figures typed in from the published codebook (`tests/fixtures/`), the four-state reset check, the scan shift bench, the Yosys proofs |
| `constraints/` | SDC by mode (`func`, `shift`) |
| `flow/` | the flow's settings and hook scripts (floorplan, pins, macros, grid, scan, clock tree, routing, hold ECO, hand-off views) |
| `scripts/` | the project's own checks (floorplan, constraints, Vt share, scan shift, clock tree, hand-off views and models), the model calibration, the hold and path reports, the layout pictures, and the fault builders under `scripts/faults/` |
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
| `make eco` | the ECO stage: extraction, hold repair at 6 ps, and every signal net routed again in a fresh session (variant `cpc4_eco`, the layout that sign-off reads) |
| `make handoff` | GDS, LEF, Liberty at SS, TT and FF in `func` and `shift`, each calibrated to the block, SPEF, netlist and top-level SDC in `build/handoff/cpc4/`, then `make model-ports` |
| `make model-ports` | times every model under its budget SDC and compares it with the block port by port (`ports_CORNER.txt`), failing outside 0 to 15 ps below the block |
| `make signoff` | everything above, then `signoff run` with every check, the four-state check, the scan shift simulation, the Vt count, the floorplan check, the clock-tree report and the view check; `SIGNOFF_ARGS=--record` renews `runs/signoff.csv` |
| `make clock-report` | insertion delay and skew of each clock by sink group, at each corner and mode |
| `make check-views` | `make model-ports`, then reads the hand-off views back and compares their outlines and pins |
| `make pictures` | the layout by unit, the `core_clk` tree and the worst setup path of the routed block, as PNG pictures in `runs/` |
| `make proofs` | the Yosys proofs behind the mutants that no port can show |

`CODES_PER_CYCLE` defaults to 4; `make place CODES_PER_CYCLE=8` builds the
eight-decoder variant in its own folder.

Tools used from the machine: `signoff` (the project's sign-off), OpenROAD and
OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with its built-in `read_slang`,
Verilator, Icarus Verilog, KLayout and Python 3. The ASAP7 kit is used where it
is installed and none of its files are copied here.
