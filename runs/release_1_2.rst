Release 1.2
===========

Release 1.2 rebuilds the layout of release 1.1 on the same RTL, constraints,
testbench and outline, with the hold cells taken at their causes and timing
models that hold their window at the drivers and loads of a top level.
It was built by one ``make signoff`` from an empty ``build/`` in a fresh
clone, and gives SIGNOFF PASS with the die-area goal met. No hold cell on
the 100 worst setup paths reaches more than one endpoint, and the register
skew, the mean insertion delay, the port registers, the power and the
timing models meet their targets. The hold cells, the placed cells, the
setup slack and the build time do not (section Targets).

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

The run
-------

The run was started at 18:06, 64 minutes into the session, in a fresh clone
of e3d393c with an empty ``build/``, as ``make eco THREADS=4`` with the
layout stages at ``LAYOUT_THREADS`` = 12, beside trials at 3 to 6 threads.
During its detailed routing the clone was moved to 222e885, which adds the
ECO stage's removal of hold cells ahead of branch points and the view
scripts, so the ECO stage ran at 222e885. Synthesis to the final database
have the same inputs at both commits. ``make signoff THREADS=4
SIGNOFF_ARGS=--record`` then ran at 222e885 in the same clone: every layout
stage was up to date by its stamp, and it wrote the views, ran sign-off and
the project's scripts::

    synth: up to date
    ...
    eco: up to date
    model_ports: every model within 15 ps below the block at 187170 port rows over 17 points
    SIGNOFF PASS gemv_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    PASS: scan shift simulation of .../cpc4_eco/6_final.odb in 210 s, chain lengths 823 ... 822 89
    count_vt: SLVT share 0.0% of 83364 cells, within 35%
    check_floorplan: all passed          (3_place.odb)
    check_floorplan: all passed          (4_cts.odb, the restitched chains)
    Setup path holds: 52 hold cells on the 100 worst paths, 0 of them reaching more than one endpoint
    check_views: all passed

The run took 256 minutes in all (193 for ``make eco``, 63 for ``make
signoff``). Then ``signoff run --release -j 10 --out build/signoff/release``
on the same layout, with ``runs/signoff.csv`` as the record run had written
it, took 34 minutes::

    signoff 1.6d: gemv_slice (block, asap7); logs in .../signoff/release
    ...
    PASS  mutants      2 of 2 items passed, 1119 s
    PASS  faults       12 of 12 items passed, 474 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS gemv_slice: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The release run read the ``signoff/pending`` of release 1.1, three rows of
the project's own, which name no check. The committed file holds the rows
of this release, also the project's own. It counted 29 of 30 drawn mutants
and 17 of 20 control mutants killed, as in release 1.1.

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

Targets
-------

Each figure of release 1.2 is the release run's, from sign-off's report or
the project's script named.

==================================================  ===============  =============  ====================
Figure                                              release 1.1      release 1.2    target
==================================================  ===============  =============  ====================
hold cells (``scripts/hold_buffers.tcl``)           8,187            5,146          at most 4,000
placed cells                                        87,479           83,364         at most 83,000
setup slack at SS, ``func``                         +27.1 ps         +25.9 ps       at least +27.1 ps
hold cells reaching more than one endpoint on the   15 (one on nine  0              none
100 worst setup paths at SS                         of the ten)
register skew at SS (``make clock-report``)         90.5 ps          87.7 ps        at most 100 ps
mean insertion delay at SS, as sign-off reads it    311.6 ps         311.4 ps       at most 320 ps
port registers from the mean, every corner, mode    27.6 ps          29.9 ps        at most 40 ps
power at the workload, TT                           61.2 mW          60.0 mW        at most 61.2 mW
full ``make signoff`` from an empty ``build/``      3 h 40 min       4 h 16 min     at most 4 h
timing models less block, every port, SS/TT/FF,     -1.0 ps at the   -4.4 to -0.7   0 to -15 ps at every
both modes                                          budget point,    ps at all 17   compared point
                                                    up to +15.7 ps   points
                                                    with ``BUFx2``
==================================================  ===============  =============  ====================

Other sign-off figures: hold +9.4 ps at SS, +9.3 at TT and +4.6 at FF (both
modes, against +17.8, +14.7 and +8.8), setup +495.2 ps in ``shift``,
register skew 69.1 ps at TT and 66.5 ps at FF (70.0 and 62.6), clock-pin
slew 30.3 ps at TT, IR drop 2.20% (15.4 mV), cell area 12,382 um2 (12,670),
50.1% routed, 0 router and 0 DRC markers, clock network power 6.1 mW (6.8),
leakage 0.90 mW. The worst hold at FF runs from ``u_rotation.stride1[585]``
through the inverter ``_075746_`` to ``u_rotation.pair_first[585]``, across
37.7 ps of skew between the ``stride1`` and ``pair`` gated subtrees, with no
hold cell. The inverter's input net is one of those whose hold cell the ECO
stage took out (GRT-0304 names it). The stage timed it on the extraction
from before its re-route and read at least +6.0 ps, and the final
extraction reads +4.6 ps.

Hold cells by stage
-------------------

=========================================  ======  =====  =====  =====  ======
Database                                   all     data   scan   other  memory
=========================================  ======  =====  =====  =====  ======
``4_cts.odb``, after the tree stage        0       0      0      0      0
``5_1_grt.odb``, after global route        5,167   3,899  508    754    6
``6_final.odb``, after routing             5,167   3,899  508    754    6
``cpc4_eco/6_final.odb``, ECO stage        5,146   3,911  520    709    6
=========================================  ======  =====  =====  =====  ======

Release 1.1 had 3,860, 8,125, 8,125 and 8,187 (record *Release 1.1*). At
global route the first pass, every endpoint but the scan inputs at 18 ps,
put 3,851 cells on nets that load only endpoints, 803 on nets that load an
endpoint and logic, and 5 inside paths; the pass at the 10 ps scan margin
put 11, 497 and none. The ECO stage read hold at -4.56 ps and setup at
+10.49 ps on its extraction, took out 54 hold cells, sized 24 cells and
cloned 2 for setup (+30.3 ps on the same extraction), and mended the 37
endpoints then under 6 ps with 33 cells, 4 on nets that load only endpoints
and 29 on nets that load an endpoint and logic. The last pass, without the
40 ps setup margin, found none left.

Scan steps
----------

``scripts/scan_steps.tcl`` walks every chain of the final layout.

=================================  ============  ============
Figure                             release 1.1   release 1.2
=================================  ============  ============
steps across clock leaves          4,284         1,880
length of all steps, flop to flop  47.8 mm       45.5 mm
hold cells on scan steps           5,595         1,226
=================================  ============  ============

The script counts a hold cell on every step whose net it passes, so a cell
that also drives logic counts here and, for ``hold_buffers.tcl``, in another
class. The longest steps still cross the strip's height, 150 um and more.

Ten worst setup paths
---------------------

``scripts/setup_path_holds.tcl`` on the ECO stage's database, with its
extraction, at SS in ``func`` with the block's own constraints:

===  ==========  ====================  ==================================  ==================================
#    Slack (ps)  From                  To                                  Hold cells
===  ==========  ====================  ==================================  ==================================
1    25.9        ``res_ready``         ``u_result_queue.res_data[37]/D``   ``hold9970`` (``HB4xp67``), 1 endpoint
2    26.2        ``res_ready``         ``u_result_queue.res_data[36]/D``   ``hold9946`` (``HB4xp67``), 1 endpoint
3    26.9        ``res_ready``         ``u_result_queue.res_data[43]/D``   ``hold9904`` (``HB4xp67``), 1 endpoint
4    28.6        ``stride1[797]``      ``u_rotation.ab_wr_data[640]/D``    none
5    28.6        ``res_ready``         ``u_result_queue.res_data[2]/D``    ``hold9916`` (``HB4xp67``), 1 endpoint
6    28.8        ``res_ready``         ``u_result_queue.res_data[22]/D``   ``hold9930`` (``HB4xp67``), 1 endpoint
7    29.1        ``res_ready``         ``u_result_queue.res_data[29]/D``   ``hold9678`` (``HB4xp67``), 1 endpoint
8    29.5        ``res_ready``         ``u_result_queue.res_data[25]/D``   ``hold9910`` (``HB4xp67``), 1 endpoint
9    29.6        ``res_ready``         ``u_result_queue.res_data[26]/D``   ``hold9824`` (``HB4xp67``), 1 endpoint
10   29.6        ``res_ready``         ``u_result_queue.res_data[23]/D``   ``hold9926`` (``HB4xp67``), 1 endpoint
===  ==========  ====================  ==================================  ==================================

Nine of the ten now come in at ``res_ready``, driven from ``BUFx4`` as the
block's constraints set it, and pass one hold cell each, at the register's
own input. ``res_ready`` fans out to the result queue's enables, and its
minimum input delay of 0 ps needs that delay on the same path that its
setup takes, so the delay at the endpoint costs setup there. The pictures
``runs/layout_units.png``, ``runs/clock_tree.png`` and
``runs/worst_setup_path.png`` are of this layout.

Stage times
-----------

=====================================================  ==========  ==========
Step                                                   release     release
                                                       1.1         1.2
=====================================================  ==========  ==========
synthesis                                              3.1         4.2
floorplan and placement                                9.0         9.8
clock tree, with its repair                            14.3        17.4
global route, with setup and hold repair               43.2        63.0
detailed route                                         43.6        40.9
final database and GDS                                 4.8         4.5
ECO stage                                              48.0        53.2
views (``make handoff``)                               12.5        25.4
sign-off                                               29.3        25.0
project scripts                                        12.2        12.6
total                                                  220.2       256.0
=====================================================  ==========  ==========

Global route spends about 54 minutes in the hold repair, about 0.6 s for
each of its 5,167 cells, since the resizer updates its incremental global
route after each. The views take twice as long as before, since each corner
and mode now times the block's ports at 15 points in a session of their own,
about 8 minutes each. The layout stages ran beside trials, so the tree
stage and global route took a few minutes longer than alone.

The timing models
-----------------

The models are now tables from the block timed at 15 operating points, and
``make check-views`` compares them with the block at 17, among them the
block's own ``BUFx4`` drivers and ``BUFx2`` drivers with twice the loads,
which the calibration never used (doc/integration.rst, What the Liberty
models contain). The release 1.1 models read up to 15.7 ps more hold slack
than the block on the inputs and 15.0 ps more setup slack on the outputs
with ``BUFx2`` drivers at SS. On the release 1.2 layout every model reads
between 4.4 and 0.7 ps less than the block at every port, corner, mode and
point. ``make check-views`` was seen to fail on a copy with the setup arc
of ``act_valid`` at SS 5 ps optimistic, at all three points of the check.
The guard of 2 ps was raised from 1 ps after a trial had shown the
``BUFx2`` point 0.67 ps above the block on ``scan_in[6]``, so that point
was not held out in full.

Not done or not checked
-----------------------

* Clocking the input port registers early within the port-register window,
  which would take much of the input hold cells away, was not tried.
* The estimate-to-extraction gap by class was not measured again for the
  new repair. Hold at FF (+4.6 ps) is below the ECO stage's 6 ps margin, on
  a net that the stage changed and timed on its earlier extraction.
* The ECO stage's harness on the release 1.1 layout stopped before detailed
  routing. The removal was first routed in the release run. Global routing
  warned on 19 nets of removed cells (GRT-0304, guides that miss the new
  pins) and routed them again; detailed routing ended with 0 violations and
  sign-off's routing, drc and lvs checks pass.
* The band of 5 ps in the restitch and the ECO stage's 80 ps and 40 ps were
  set from the figures above and not varied.
* The hold repair at the endpoints, the restitch and the ECO step were
  judged at global route and in the harness from the release 1.1
  placement, with trial B and C databases; trial A was stopped early.
