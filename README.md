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

![Placement of release 1.2 by unit](runs/layout_units.png)

Release 1.3 adds the code-link overrun flag (`STATUS` bit 10, `code_overrun`)
as a functional ECO on the signed-off layout of release 1.2, with placement,
pins, outline and clock tree kept (section Release 1.3). Release 1.3.1 times
`scan_en` in `shift` against a budget, and a hold ECO adds one delay cell
ahead of its buffer on both layouts (section Release 1.3.1). The release 1.3
layout with that cell is the delivered block.

Both configurations pass sign-off on the release 1.3.1 layouts, built in one
clone from an empty `build/` (record *Release 1.3.1* in `runs/`): `signoff
run signoff/gemv_slice.toml` ends in **SIGNOFF PASS** (30 checks passed, the
lock and `frozen` included, 11 of 11 faults caught) on the release 1.2 layout
with the cell, and `signoff run signoff/gemv_slice_overrun.toml` ends in
**SIGNOFF PASS** (30 checks, `frozen`, `equiv` and `rtl` included, 10 of 10
faults caught) on the release 1.3 layout with the cell, and with `--release`
on the same layout in **SIGNOFF PASS** (31 checks, the lock included, none
open, 11 of 11 faults and 16 of 16 record figures). The
`core_clk` tree and the worst setup path of release 1.2 are drawn in
`runs/clock_tree.png` and `runs/worst_setup_path.png`.

## Targets and results

Every figure comes from the release 1.3.1 sign-off of the `gemv_slice`
configuration, the release 1.2 layout with the hold ECO on `scan_en` (record
*Release 1.3.1* in `runs/`, figures in `runs/signoff.csv`). The release 1.3
layout's figures are in section Release 1.3.1.

| Target (specification) | Measured |
|---|---|
| Core clock 941 ps at SS (0.63 V, 100 C), 5% OCV, 28 ps setup uncertainty | setup slack +25.9 ps in `func`, +495.2 ps in `shift`, where the paths of `scan_en` have +3.88 ns |
| Hold at SS, TT and FF, 8 ps uncertainty, both modes | +9.4 ps (SS), +9.3 ps (TT), +4.6 ps (FF); the 12,473 scan and test enables, timed in `shift` only, +75.5, +40.4 and +23.4 ps |
| Fabric clock 2.0 ns, 60 ps setup uncertainty | met |
| Port budgets: act 376 ps, code 470, res 376, pass-through 470, AHB 900 | met, worst port slack in `doc/integration.rst` |
| Port registers within 5% (47 ps) of the mean clock arrival | 29.9 ps in `func`; in `shift` 44.1 ps over the 12,344 `core_clk` registers that `scan_en` reaches (at most 500 ps) |
| Clock-pin slew at TT at most 60 ps | 30.3 ps |
| Pass-through latency exactly two core cycles | checked every cycle in every bench run |
| Rotation at most 12 cycles from the second beat to the last write | 9, 10 with a sign write (RTL assertion) |
| Decode rate at least 99.5% | 100.00 (`+test=workload`) |
| Outline width 1.5 x height, 47% starting utilization | 249.48 x 166.32 um (41,493.5 um2, the freeze outline), 47.06% at the freeze, 50.1% routed |
| Signal routing M1 to M7, grid on M8 and M9 | M2 to M7, 0 router and 0 DRC markers; `lvs` passes (wiring traced to the cell pins, since the kit has no LVS deck) |
| SLVT at most 35% of cells | 0% of 83,365 |
| Static IR drop at most 3% per rail, shared with the top level | 2.20% (15.4 mV) in the block |
| Power at the sustained workload, TT | 60.0 mW, an estimate with the memories at the specification's figures |
| Line and branch coverage at least 90% | 99.54% and 99.50% |
| Mutants killed | 97% of the draw (29 of 30) and 95% of the control mutants (19 of 20); release 1.2's `--release` run, which counts the design's own bench alone, read 85% of the control mutants (17 of 20) |
| About 52,000 placed cells (the specification's estimate) | 83,365 placed, 75,715 synthesized at 4 decoders |

## Closed and open

Closed at the freeze outline: the code format follows the published E8P12
codebook (runs/codebook.rst), hold is closed at its causes, and the hand-off
views are built and read back by `make check-views`. Release 1.1 balanced the
`core_clk` tree (register skew at SS from 176.5 to 90.5 ps, mean insertion
delay 311.6 ps as sign-off reads it, power from 65.2 to 61.2 mW).

Release 1.2 takes the hold cells at their causes. The scan chains are put in
order again on the built tree, leaf by leaf, hold is repaired at global route
only and first at the endpoints, with the hold delay cells freed there, and
the ECO stage reads its constraints after its extraction and takes out hold
cells that sit ahead of a branch point on a near-critical path. The hold
cells fell from 8,187 to 5,146, the placed cells from 87,479 to 83,364 and
the power from 61.2 to 60.0 mW, and no hold cell on the 100 worst setup
paths reaches more than one endpoint (`make setup-path-holds`; 15 did in
release 1.1). The timing models are tables over input transition, clock
transition and output load, and at SS, TT and FF in both modes they read no
more slack than the block and at most 4.4 ps less at every port and at 17
operating points, among them the block's own `BUFx4` drivers and `BUFx2`
drivers with twice the loads, which the calibration never used
(doc/integration.rst).

Release 1.3.1 times `scan_en` in `shift`, so that every scan enable and
clock-gate test enable has setup and hold there, and meets its hold with one
delay cell (section Release 1.3.1). The project's constraint check no longer
excuses the registers behind the clock gates in `shift`, and the stage runner
hashes every file and setting that a stage reads. One `make signoff` of both
configurations from an empty `build/` took 3 h 23 min (section Build time),
within release 1.2's 4 h and release 1.3's 5 h 15.

Open, none of them a sign-off limit. Each missed target is listed in
`signoff/pending` as the project's own row with its best figure:

* 5,146 hold cells against 4,000, after three attempts (the balanced tree,
  the margin by class, and this release's chain order and endpoint repair).
  About half now sit on the input ports: the budgets give every input a
  minimum delay of 0 ps from the mean clock arrival, and the port registers
  are clocked up to 30 ps after it, so `act_data`, `pt_in` and `code_data`
  each need their own delay. Clocking the input port registers early within
  the port-register window was not tried (record *Release 1.2*).
* 83,365 placed cells (83,364 before the hold ECO on `scan_en`) against
  83,000, and against the specification's original estimate of 52,000. The hold cells above set the gap. The rotation
  unit alone maps to about 38,000 cells.
* Setup slack +25.9 ps at SS against the +27.1 ps of release 1.1. The worst
  paths run from `res_ready` to `u_result_queue.res_data`, where the input's
  hold delay now sits at the endpoint on the same path that its setup takes.
* The register skew is 87.7 ps at SS, 69.1 ps at TT and 66.5 ps at FF. Scaled
  by release 1.0's corner ratios, 100 ps at SS gives 69.7 ps at TT, which is
  met, and 55.7 ps at FF, which is not, because wire delay is a larger part of
  the skew at the faster corners.
* Hold at FF is +4.6 ps, against +8.8 ps in release 1.1, below the ECO
  stage's 6 ps margin. The worst endpoint sits behind a net whose hold cell
  the ECO stage took out, and the stage timed that net on its extraction from
  before its re-route.
* Every cell is LVT. Leakage is 0.90 mW of the 60.0 mW at TT (1.5%), too
  little to pay for a threshold swap, so none was made.

## Release 1.3

The RTL and bench changes of `code_overrun` are one patch,
`eco/code_overrun.patch`, which `make overrun-src` applies to a copy of the
sources in `build/overrun/src/`, so the frozen design still builds release
1.2. `make overrun-eco` copies the cones of the changed registers from the
copy's synthesis into the release 1.2 final database, routes only the nets
that it touched around the held wiring of every other net, and repairs hold
at 6 ps (doc/plan.rst, Late change: code-link overrun flag). Its sign-off
configuration is `signoff/gemv_slice_overrun.toml`, with the locked limits
of `gemv_slice` and a `[frozen]` table. Figures from the release 1.3 run
(record *Release 1.3* in `runs/`):

| Figure | Release 1.2 | Release 1.3 (target) |
|---|---|---|
| `signoff run signoff/gemv_slice_overrun.toml --release` | none | **SIGNOFF PASS**, 31 checks, the lock included, `frozen`, `equiv` and `rtl` passing, 11 of 11 faults caught: met |
| cells moved / removed / added (`frozen`) | none | 0 / 3 (the old read path of bit 10) / 43 (at most 100): met |
| nets rerouted (`frozen`) | none | 174 (at most 300), every other net's wiring equal to 1.2's (`scripts/wiring_diff.py`): met |
| setup at SS, `func` | +25.9 ps | +25.68 ps (at least +25.9): **missed**, the port budget reference moved 0.2 ps |
| setup on the touched paths | none | +33.3 ps (at least +30): met |
| hold at FF, both modes | +4.6 ps | +6.07 ps (at least +6.0): met |
| register skew, port registers, power, IR, clock-pin slew | 84.3 ps, 29.85 ps, 60.05 mW, 2.20%, 30.3 ps | 83.8 ps, 29.87 ps, 60.05 mW, 2.20%, 30.3 ps: met |
| hold cells ahead of a branch point on the 100 worst setup paths | 0 | 1, from the ECO's hold repair: **missed** (`make setup-path-holds` fails) |
| ECO stage, 1.2 database to final database and GDS | none | 29.9 min (at most 45): met |
| `make signoff`, both configurations, from an empty `build/` | 4 h 16 min | 6 h 17 min (at most 5 h 15): **missed** |
| timing models against the block, 17 points | -4.4 to -0.8 ps | -4.4 to -0.8 ps, every table within 0.90 ps of 1.2's: met |
| LEF | | equal to 1.2's apart from its header: met |
| scan chains | 16 chains, 823/822 | new flops in chain 3 (826), shift simulation passes on the ECO netlist: met |
| CI, the ECO's bench included | 21 min 5 s | 20 min 30 s at the head with a `--release` run beside it; not timed on an idle machine |

![Cells and nets of the release 1.3 ECO](runs/eco_cells.png)

The misses stand in `signoff/pending` with their causes, and `make signoff`
ends with status 2 on `make setup-path-holds` of the ECO layout.

## Release 1.3.1

`constraints/shift.sdc` times `scan_en` in place of the case analysis that
held it at 1: the scan ports' 3 ns outside the block and a minimum delay of 0
from the mean clock arrival, against `core_clk` for its registers and clock
gates and against `fabric_clk` for chain 15's, the other clock's arrival
bounded as a crossing. Every scan enable and clock-gate test enable now has
setup and hold in `shift`, the shift models carry `scan_en` arcs to each
clock, and the integration guide gives its budget (doc/plan.rst, Late change:
scan enable timing). At that budget the hold of `scan_en`'s paths at FF read
-15.6 ps on the routed release 1.2 layout, so `make scan-enable-eco` and `make
overrun-scan-enable-eco` add one delay cell between the port and its buffer on
the release 1.2 and release 1.3 layouts, route its two nets around the held
wiring of every other net and check the result. The stage runner hashes every
file that a stage's scripts source and the settings that they take (section
Build time). Figures from the release 1.3.1 run (record *Release 1.3.1*):

| Figure | Release 1.3 | Release 1.3.1 |
|---|---|---|
| scan and test enables with setup and hold in sign-off's `shift` timing | 0 | all 12,473 at SS, TT and FF (12,476 on the release 1.3 layout) |
| hold of `scan_en`'s paths at SS, TT and FF | not timed | +75.5, +40.4 and +23.4 ps (+75.3, +40.7 and +23.0 ps on the release 1.3 layout) |
| setup of `scan_en`'s paths at SS | not timed | +3.88 ns |
| hold ECO on `scan_en`: cells added / moved / nets rerouted | none | 1 / 0 / 2 on each layout (`frozen` of `gemv_slice`) |
| `signoff run signoff/gemv_slice.toml` | SIGNOFF PASS (release 1.2) | SIGNOFF PASS, 30 checks, `frozen` included |
| `signoff run signoff/gemv_slice_overrun.toml` | SIGNOFF PASS, `--release` 31 checks | SIGNOFF PASS, 30 checks, `frozen`, `equiv` and `rtl` included; `--release` SIGNOFF PASS, 31 checks, 11 of 11 faults, 16 of 16 record figures |
| `frozen` of `gemv_slice_overrun` against release 1.2: cells added / removed / moved, nets rerouted | 43 / 3 / 0, 174 | 44 / 3 / 0, 176 |
| release 1.3 layout: setup at SS in `func`, hold at FF in both modes, register skew, power, IR drop | +25.68 ps, +6.07 ps, 83.8 ps, 60.05 mW, 2.20% | the same |
| touched paths of `code_overrun`: setup at SS, hold at FF in `func` and `shift` | +33.3, +14.4 and +16.4 ps | +33.3, +14.4 and +14.4 ps (`shift` now times the functional inputs of the scan flops too) |
| timing models against the block, 17 points, both configurations | -4.4 to -0.8 ps | -4.4 to -0.8 ps at 187,272 port rows, among them `scan_en`'s row for each clock in `shift` |
| `make signoff`, both configurations, from an empty `build/` | 6 h 17 min | 3 h 23 min as one `make signoff` in a fresh clone of e21e694 (section Build time): met against 5 h 15 |
| CI | 20 min 30 s | 9 min 20 s in a clean clone of 27dd83d with an empty `HOME`, beside the `--release` run |

![The hold ECO on scan_en on the release 1.3 layout](runs/scan_enable_eco.png)

`make overrun-signoff` still fails `make setup-path-holds` on the release 1.3
layout, as in release 1.3, and now also `make overrun-check-views`: the
comparison of the two layouts' views finds the `scan_en` setup arc of the FF
`shift` model 2.0 ps apart, over its 1 ps, since the three new flops of
`code_overrun` hang on `scan_en`'s tree. Both stand in `signoff/pending`.

## Releases

| Release | Commit | Layout stages ran at | What changed | Rebuild |
|---|---|---|---|---|
| 1.0 | 5143b3c | 4c23d4a (synthesis to final), f1c9fc4 (ECO stage) | first signed-off layout at the freeze outline | `git checkout 5143b3c`, then `make signoff THREADS=12` from an empty `build/` |
| 1.0.1 | 38973d0 | the layout of 1.0, rebuilt at 5143b3c and 38973d0 with equal stamps | timing models calibrated to the block at every corner, `shift` models, layout thread count pinned, layout record pictures | `git checkout 38973d0`, then `make signoff` from an empty `build/` |
| 1.1 | cea9cc7 | cea9cc7, one `make signoff` from an empty `build/` | balanced clock tree, routing stage without the discarded ECO pass, setup sizing in the ECO stage; register skew 90.5 ps, power 61.2 mW | `git checkout cea9cc7`, then `make signoff` from an empty `build/` |
| 1.2 | 222e885 | one `make signoff` from an empty `build/` in one clone, moved from e3d393c to 222e885 during detailed routing, so that the ECO stage, the views and sign-off ran at 222e885; the inputs of synthesis to the final database are equal at both | scan chains restitched on the built tree, hold repaired at global route only and at the endpoints first, no dummy clock loads, hold cells ahead of branch points taken out in the ECO stage, timing models as tables checked at 17 operating points; 5,146 hold cells, 83,364 placed cells, power 60.0 mW | `git checkout 222e885`, then `make signoff` from an empty `build/` |
| 1.3 | e699e98 | the layout of 1.2, rebuilt from an empty `build/` in a fresh clone of 0940083 and equal to it (GDS digest a58bde4e...), then the ECO stage at e699e98 in the same clone | `code_overrun` (`STATUS` bit 10) as a functional ECO on the 1.2 layout: 43 cells added, 3 removed, none moved, 174 nets routed again around held wiring | `git checkout e699e98`, then `make signoff` from an empty `build/` (both configurations) |
| 1.3.1 | 1df97da | every stage from an empty `build/` in one clone of 0fc1d8a, moved during global route to later commits with the same stage inputs; the hold ECOs on `scan_en` and the views at aa58c22, the sign-offs at b20ed87 (`gemv_slice`) and 1df97da (`gemv_slice_overrun`) | `scan_en` timed in `shift`, one delay cell ahead of its buffer on both layouts, the stage runner hashing every sourced file and setting | `git checkout 1df97da`, then `make signoff` from an empty `build/` (both configurations) |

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
`doc/integration.rst` is the guide for the top level. The views of the
release 1.3 layout go to `build/handoff/cpc4_overrun/` (`make
overrun-handoff`), and `make overrun-check-views` checks them and compares
them with the release 1.2 views: the LEF must be equal apart from its header
and every Liberty table within 1 ps.

### Build time

Measured from an empty `build/`, the layout stages at `LAYOUT_THREADS` = 12
and the rest at `THREADS` = 4, minutes: release 1.2's `make signoff`, the
release 1.3.1 run as separate commands, and one `make signoff THREADS=4
LAYOUT_THREADS=12` of both configurations in a fresh clone of e21e694
(record *Release 1.3.1*, sections The run and One make signoff):

| Step | Release 1.2 | Release 1.3.1, separate commands | Release 1.3.1, one `make signoff` |
|---|---|---|---|
| synthesis | 4.2 | 3.6 | 2.8 |
| floorplan and placement | 9.8 | 8.3 | 5.6 |
| clock tree, with its repair and the balance step | 17.4 | 15.6 | 9.8 |
| global route, with setup and hold repair | 63.0 | 51.5 | 33.3 |
| detailed route | 40.9 | 36.5 | 30.0 |
| final database and GDS | 4.5 | 4.4 | 3.2 |
| ECO stage: branch hold cells out, setup sizing, hold repair and every signal net routed again | 53.2 | 42.2 | 36.7 |
| code_overrun ECO (beside the next rows) | none | 15.8 | 14.9 |
| hold ECO on `scan_en`, each layout | none | 8.5 and 8.3 | 7.7 and 7.2 |
| views (`make handoff`), each configuration | 25.4 | 13.5 and 15.8 | 11.8 and 11.7 |
| sign-off (`signoff run`), each configuration | 25.0 | 28.6 and 26.3 | 24.9 and 26.8 |
| the project's scripts, each configuration | 12.6 | about 10 and 10 | about 11 and 10.2 |
| total, from the empty `build/` to the last result | 256.0 (4 h 16 min) | 279.8 (4 h 40 min), both configurations, as separate commands | 202.7 (3 h 23 min), both configurations, one command |

`make signoff` runs its two halves side by side (`make -j2 signoff-base
overrun-signoff`): after the ECO stage, the hold ECO of the release 1.2
layout runs beside the code_overrun ECO, each configuration's views follow
its hold ECO, and the two sign-off runs take turns, so the code_overrun
layout's run waited 10.5 minutes for the other. The one-command run built
the same layouts as the separate commands (equal GDS digests) in shorter
stage times; it had the machine to itself after CI's first 9 minutes, where
the separate commands shared it with that session's other runs.

Another thread count gives another layout, so keep `LAYOUT_THREADS` at 12.
A `signoff run --release` takes about as long again as the sign-off step.
Start a full `make signoff` from an empty `build/` at the beginning of a
working session. Later runs take only the stages whose inputs or settings
changed. A stage's inputs are the previous stage's stamp, the scripts that
the flow calls in it and every file that they source, to the end
(`scripts/stage_inputs.py`). Its settings are `CODES_PER_CYCLE`, the cell
lists, `ASAP7_USE_VT` and the OpenROAD and Yosys versions for every stage,
and `ECO_HOLD_MARGIN` with `ECO_ROUTE_ITERATIONS` (ECO stage) or
`OVERRUN_KEEP_BUFFERS` (overrun ECO stage). The stage runner hashes the
inputs' contents, not their paths, so a build folder stays valid in another
checkout. The installed flow's scripts and the kit are not hashed.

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
lock,design,bench,mutants,coverage`, the patched copy's bench (`make
overrun-bench`, `signoff run signoff/gemv_slice_overrun.toml --only
design,bench`), the flow through global placement with the floorplan and
constraint checks, and `signoff run --early` on the placed database. These
run side by side (`make -j4`), and the flow's own steps one at a time.

| Command | Result |
|---|---|
| `make place` | synthesis, floorplan, grid and placement in `build/flow/` |
| `make final` | clock tree, global and detailed routing, and the final database and GDS |
| `make eco` | the ECO stage: extraction, the hold cells ahead of branch points on near-critical paths taken out, setup sizing to 30 ps, hold repair at 6 ps, and every signal net routed again in a fresh session (variant `cpc4_eco`) |
| `make scan-enable-eco` | the hold ECO on `scan_en` on the ECO stage's database: delay cells between the port and its buffer until the `shift` hold on `scan_en`'s paths clears 6 ps, only their nets routed, the final report and GDS (variant `cpc4_se`, the layout that the `gemv_slice` sign-off reads) |
| `make handoff` | GDS, LEF, Liberty at SS, TT and FF in `func` and `shift`, each calibrated to the block over the port drivers and loads of `flow/view_points.tcl`, SPEF, netlist and top-level SDC in `build/handoff/cpc4/`, then `make model-ports` |
| `make model-ports` | times every model under its budget SDC at every operating point of `flow/view_points.tcl` and compares it with the block port by port (`ports_CORNER.txt`, `window.txt`), failing outside 0 to 15 ps below the block |
| `make signoff` | everything above for the `gemv_slice` configuration and, beside it, for the code_overrun layout (`make overrun-signoff`): `signoff run` with every check, the four-state check, the scan shift simulation, the Vt count, the floorplan and scan check on the placed and the tree stage's database, the clock-tree report, the hold cells, the hold cells on the worst setup paths and the view check; `SIGNOFF_ARGS=--record` renews `runs/signoff.csv` |
| `make overrun-eco` | the functional ECO `code_overrun` on the release 1.2 database (variant `cpc4_overrun`): the patched copy synthesized, its changed registers' cones copied in, only the touched nets routed, hold repaired at 6 ps, the final report and GDS |
| `make overrun-scan-enable-eco` | the same hold ECO on `scan_en` on the code_overrun layout (variant `cpc4_overrun_se`, the layout that the `gemv_slice_overrun` sign-off reads) |
| `make overrun-signoff` | the views of `cpc4_overrun_se` in `build/handoff/cpc4_overrun/`, `signoff run signoff/gemv_slice_overrun.toml`, and the project's scripts on the ECO layout, with `make overrun-touched` (setup at SS and hold at FF through every touched net) and `make overrun-check-views` |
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
