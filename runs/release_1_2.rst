Release 1.2
===========

Release 1.2 rebuilds the layout of release 1.1 on the same RTL, constraints,
testbench and outline, with the hold cells taken at their causes and timing
models that hold their window at the drivers and loads of a top level.
@@SUMMARY@@

What changed
------------

* Scan chains on the built tree (``flow/scan_restitch.tcl``). After the tree
  is built and before any hold repair, each chain keeps its flops, its first
  and last flop, its ports and its port registers at the end, and its other
  flops are put in order leaf by leaf: leaves latest first by their clock
  arrival at FF in bands of 5 ps, nearest first within a band, and the flops
  of a leaf nearest first.
* No hold repair at the tree stage. Global route repairs hold after reading
  the constraints again on its own estimate, with the hold delay cells
  (``HB1xp67`` to ``HB4xp67``) freed, and first with every net held but
  those into an endpoint (``flow/hold_repair.tcl``). The margins by class
  that the head of release 1.1 brought (10 ps on scan steps, 18 ps
  elsewhere) are kept.
* The ECO stage reads the constraints again after its extraction, takes out
  the hold cells that reach more than one endpoint on a path within 80 ps of
  setup, and mends hold at its 6 ps margin with a 40 ps setup margin first.
* The tree builder's dummy loads are left out (``-dont_use_dummy_load``).
* The timing models are tables over input transition, clock transition and
  output load, built from the block timed at 15 operating points, and
  ``make check-views`` compares model and block at 17 points
  (doc/integration.rst, What the Liberty models contain).
* ``make signoff`` runs ``scripts/hold_buffers.tcl`` and
  ``scripts/scan_steps.tcl`` (``make hold-cells``),
  ``scripts/setup_path_holds.tcl`` (``make setup-path-holds``), and the
  floorplan and scan check on the tree stage's database as well, whose chains
  are the restitched ones.

@@RUN@@

Why the hold cells were where they were
---------------------------------------

The 8,187 hold cells of release 1.1 had three causes, each read from that
layout and from trials from its placement.

Scan steps. The chains were stitched at global placement, and a step crossed
from one clock leaf to another 4,284 times. But only about 310 steps went to
a leaf clocked more than 5 ps later at FF. Most scan-step cells came from the
margin: a step on one leaf reads about 16 ps of hold at FF on the tree
stage's estimate (clock-to-output 29 ps, hold time 5 ps, 8 ps uncertainty,
and the derate on the leaf wire), under release 1.1's 18 ps margin at global
route and over the 10 ps margin of the head. The restitch takes the steps
across leaves to 1,879 and their length from 47.8 to 43.7 mm on the same
placement (``scripts/scan_steps.tcl`` on ``4_cts.odb``).

The tree stage's repair. It timed hold on placement wires and on port
budgets counted from the register nearest the mean arrival of a tree without
wires, and repaired 3,422 endpoints at 10 ps. Repaired there as well, with
the endpoint nets first, the trial took 4,416 cells at the tree stage and
5,557 by the end of global route, against 5,167 with hold left to global
route (table below). Global route then strung ``BUFx2`` cells, since the
platform's list bars the ``HB`` delay cells and release 1.1 freed them only
at the tree stage: 4,265 ``BUFx2`` cells of 8,187.

The repair's choice of pin. OpenROAD's hold repair walks a failing path
from its start point and puts the delay on the first driver whose failing
loads have the setup slack for it. A load counts as failing when any path
through it fails. On release 1.1 the tree stage's repair put a ``HB4xp67``
(94 ps at SS) on the output of ``u_rotation.stride1[466]``, whose one load,
an inverter, leads to 13 endpoints. Nine of the ten worst setup paths pass
it. ``scripts/setup_path_holds.tcl`` finds 15 such cells on the 100 worst
setup paths of release 1.1 and fails on them.

Trials from the release 1.1 placement
-------------------------------------

Each trial took ``3_place.odb`` of release 1.1 and ran the tree stage and
global route beside the others at 3 to 6 threads. The tree reproduced
release 1.1's to the figure (registers from 301.3 to 379.8 ps at SS on the
tree stage's estimate, with dummy loads). Hold cells by
``scripts/hold_buffers.tcl``, whose classes count a chain once for each
class of pin that it reaches. Trial C also has 6 cells ahead of memory
pins.

==================================================  ========  ======  ======  ======  =======
Trial                                               database  all     data    scan    other
==================================================  ========  ======  ======  ======  =======
release 1.1                                         4_cts     3,860   993     571     2,390
release 1.1                                         5_1_grt   8,125   1,141   4,135   3,218
B: restitch, hold at the tree stage at the           4_cts     4,416   2,803   490     1,164
endpoints first, ``BUFx2`` at global route
B, after global route                               5_1_grt   5,557   3,361   554     1,687
C: restitch, no dummy loads, hold at global         4_cts     0       0       0       0
route only, delay cells freed there
C, after global route                               5_1_grt   5,167   3,899   508     754
==================================================  ========  ======  ======  ======  =======

Trial A (as C with dummy loads, but with the delay cells still barred at
global route) was stopped at 2,070 ``BUFx2`` cells for 1,870 of its 3,608
endpoints at 18 ps, once the barred delay cells were found. Its tree stage
gave the scan-step figures above. Without dummy loads (trial C) the balance
step left the registers from 297.5 to 375.8 ps, against 301.3 to 379.8 ps
with them, with 1,063 cells fewer and 19 balance buffers fewer.

In trial C the repair at global route took 61 minutes, 37 of them in the
first pass over 3,704 endpoints at 18 ps. Its setup repair ended at
-3.96 ps on the global-route estimate (``u_rotation.ab_wr_data[237]``),
which the ECO stage's sizing then takes up. ``scripts/setup_path_holds.tcl``
on its database, with placement wires, still found five hold cells that
reach 13 to 25 endpoints on the 100 worst setup paths, all ``HB4xp67`` on a
``u_rotation.stride1`` output in front of an inverter. They came in the
second pass, on nets that load a scan input and logic: the logic input
counted as failing for an endpoint behind it that setup kept the first pass
from mending. The ECO stage now takes such cells out (section What changed).
A harness of that ECO step on the release 1.1 layout, stopped before
detailed routing, took out 76 cells under 80 ps of setup, mended their
endpoints with 29 cells, and left the ten worst setup paths free of hold
cells at +27.9 ps with hold at +6.0 ps.

About half of the hold cells now sit on the input ports. Of the cells of
trial C that drive their endpoints directly, 1,020 feed
``u_act_ingress.entry_data`` from ``act_data``, 512 feed
``u_passthrough.north_stage`` from ``pt_in`` and 128 feed
``u_code_ingress.input_data`` from ``code_data``, and 1,032 more follow
another hold cell in a chain. The budgets give every input a minimum delay
of 0 ps from the mean clock arrival, and the port registers are clocked up
to 27.6 ps after it (release 1.1), so each input needs its own delay.
Clocking the input port registers early within the port-register window
would take much of that away, at the cost of input setup slack, of which
the worst input had 52.1 ps at SS in release 1.1 (``res_ready``). That was
not tried in this release.

The ECO stage's hold reading
----------------------------

The ECO stage's own report read hold +4.74 ps after its re-route, at
``u_act_ingress.entry_data[1][402]/D`` from ``act_data[402]`` at the fast
corner, where sign-off reads +8.77 ps at FF at
``u_result_queue.res_data[9]/SI``. Sign-off's reading is the right one. The
input budgets count from the register nearest the mean clock arrival, which
``at_mean_arrival`` picks when the constraints are read. The ECO stage read
them right after loading the database, before its extraction, on a tree
without wires: the mean came at 115.3 ps at FF against 191.5 ps extracted,
and the register picked (``u_rotation.pair_first[370]``) launches the input
data 7.3 ps earlier than sign-off's (``u_rotation.difference_word[605]``).
Every ``core_clk`` input therefore read 7.3 ps of hold too little, and the
stage repaired against it: its "before" reading of -10.62 ps is -0.94 ps
with the constraints read after extraction, and most of its 62 delay cells
went on ``act_ingress`` input paths. Register-to-register paths read the
same in both, to 0.01 ps, and the extraction is byte for byte sign-off's.
The stage now reads the constraints after its extraction, and global route
reads them again on its own estimate.

@@RESULTS@@
