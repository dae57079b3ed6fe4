Release 1.1
===========

Release 1.1 rebuilds the layout of release 1.0.1 on the same RTL, constraints
and outline, with a balanced ``core_clk`` tree, a routing stage that ends
after detailed routing, and an ECO stage that mends the last setup paths as
well as hold. It was built by one ``make signoff`` from an empty ``build/`` in
a fresh clone of commit cea9cc7, started at the beginning of a session, and
gives SIGNOFF PASS with the die-area goal met. The register skew and the mean
insertion delay at SS, the power, the setup slack, the port registers and
the build time meet their targets. The hold cells, the placed cells and the
register skew at TT and FF do not (section Targets not met).

What changed
------------

* Clock tree (record *Clock tree for release 1.1*). Each clock gate is
  placed at the centre of its registers before the tree is built
  (``flow/cts_setup.tcl``). ``flow/clock_balance.tcl`` takes out the tree
  builder's delay buffers, moves the latest subtrees up the tree and pads the
  early ones at their tops until every register ends within 60 ps of the
  latest. ``flow/port_clocks.tcl`` then only trims the port registers, and
  removes any buffer that a move leaves without load.
* ``make clock-report`` fails on a clock buffer or gate that drives no load,
  with the fault ``unloaded_clock_buffer``. The fault ``slow_gated_clocks``
  now judges against a 120 ps register skew limit.
* The routing stage ends after detailed routing. The ECO stage
  (``flow/eco_reroute.tcl``) sizes up the cells of the worst setup paths to a
  30 ps margin, repairs hold at 6 ps, legalizes only the new and resized
  cells, and routes every signal net again in a fresh session.

The run
-------

Run: ``make signoff THREADS=4 SIGNOFF_ARGS=--record`` in a fresh clone of
cea9cc7 with an empty ``build/``, the layout stages at ``LAYOUT_THREADS`` =
12 and a nice value of -10, so that trials beside it at 2 or 3 threads took
only spare cores. Then ``signoff run --release -j 10`` on the same layout,
beside the project's scripts, with ``runs/signoff.csv`` as the record run had
written it::

    signoff 1.6d: gemv_slice (block, asap7); logs in .../signoff/release
    ...
    PASS  mutants      2 of 2 items passed, 1170 s
    PASS  faults       12 of 12 items passed, 470 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS gemv_slice: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The release run took 36 minutes. Its ``signoff/pending`` held the three
rows of section Targets not met, which are the project's own and name no
check. ``make handoff`` (inside ``make signoff``) passed, and ``make model-ports``
found every model within the window at 11,010 port rows. The project's
scripts passed: ``xcheck``, the scan shift simulation, the Vt count, the
floorplan check, the clock-tree report and ``make check-views``.

The run was started three times before, and each start was stopped early
(in synthesis, placement or the tree stage) for a change that then went into
its own commit ahead of cea9cc7:

* The fault ``slow_gated_clocks`` judged against a 188 ps skew limit set for
  the 1.0 tree, which the balanced tree would meet even with the fault. The
  fault on the routed trial read 149.7 ps against 90.6 ps clean, so the
  limit is now 120 ps.
* The routed trial left five rotation-unit endpoints at +22.1 to +24.9 ps,
  below the +26 ps target, so the ECO stage now sizes up the cells of the
  paths under 30 ps. Ten cells sized and one cloned gave +27.9 ps on the
  trial's extraction.
* A trial of that ECO stage then stopped on ``check_placement``: the resized
  cells were held in place and overlapped their neighbours. They are now
  freed for legalization with the new cells, and their nets are routed
  again with the others.

Targets
-------

Each figure after the release is the release run's (sign-off's report or
the project's script named). Before is release 1.0, whose layout release
1.0.1 rebuilt with the same figures.

===================================================  ============  ============  ============
Figure                                               release 1.0   release 1.1   target
===================================================  ============  ============  ============
register skew at SS (``make clock-report``)          176.5 ps      90.5 ps       100 ps
register skew at TT / FF (``make clock-report``)     123.0 / 98.3  70.0 / 62.6   69.7 / 55.7
mean insertion delay at SS, as sign-off reads it     358 ps        311.6 ps      320 ps
hold cells, ``scripts/hold_buffers.tcl``             9,049         8,187         4,000
placed cells                                         88,730        87,479        83,000
power at the workload, TT                            65.2 mW       61.2 mW       62 mW
setup slack at SS, ``func``                          +26.2 ps      +27.1 ps      +26 ps
port registers from the mean, worst corner and mode  34.8 ps       27.6 ps       40 ps
full ``make signoff`` from an empty ``build/``       7 h 24 min    3 h 40 min    4 h
===================================================  ============  ============  ============

The TT and FF skew targets are 100 ps scaled by release 1.0's own ratios
(123.0 / 176.5 and 98.3 / 176.5). Release 1.0.1's rebuild took 4 h 10 min at
the pinned thread count, and the 7 h 24 min was release 1.0's first run.

Other sign-off figures: hold +17.8 ps at SS, +14.7 at TT and +8.8 at FF
(both modes), setup +488.3 ps in ``shift``, clock-pin slew 31.7 ps at TT,
register clock skew 87.0 ps as sign-off reads it, IR drop 2.20% (15.4 mV),
cell area 12,670 um2 (12,845 before), 50.9% routed, 0 router and 0 DRC
markers. The power fell by 4.0 mW, and 3.7 mW of that is the clock
network's (6.8 mW against 10.5 mW in release 1.0.1): the ``core_clk`` tree
has 2,715 buffer cells against 3,132, and the builder's delay buffers are
gone. Leakage is 0.90 mW (1.5% of the power at TT), so no
threshold swap was made.

Hold cells by stage
-------------------

``scripts/hold_buffers.tcl`` counts the hold delay cells in each stage's
database and sorts each chain by the pins that it ends on. A chain that
ends on pins of two classes counts in both, so the classes add up to more
than the total. Release 1.0 counted
4,661 after the tree stage and 9,036 after global route in its rebuild
(record *Release 1.0.1*), and 9,049 in the final layout.

======================================  ======  =====  =====  =====
Database                                all     scan   data   other
======================================  ======  =====  =====  =====
``4_cts.odb``, after the tree stage     3,860   571    993    2,390
``5_1_grt.odb``, after global route     8,125   4,135  1,141  3,218
``6_final.odb``, after routing          8,125   4,135  1,141  3,218
``cpc4_eco/6_final.odb``, ECO stage     8,187   4,137  1,141  3,278
======================================  ======  =====  =====  =====

The ECO stage found 106 hold endpoints under its 6 ps margin and added 62
delay cells. The "other" chains end on logic inputs inside paths (buffers,
inverters and NAND2 gates), not on memories or ports. Scan steps take half
of all hold cells, and global route added 3,564 of them under its 18 ps
margin.

Stage times
-----------

From the stamps, logs and report files of the run, minutes:

=====================================================  ==========  ==========
Step                                                   release     release
                                                       1.0.1       1.1
=====================================================  ==========  ==========
synthesis                                              4.6         3.1
floorplan and placement                                9.5         9.0
clock tree, with its repair                            17.7        14.3
global route, with setup and hold repair               51.7        43.2
detailed route                                         66.4        43.6
final database and GDS                                 4.2         4.8
ECO stage                                              44.3        48.0
views (``make handoff``)                               11.2        12.5
sign-off                                               29.7        29.3
project scripts                                        10.7        12.2
total                                                  249.6       220.2
=====================================================  ==========  ==========

The 1.0.1 detailed route included the session's ECO pass (23 minutes),
which the routing stage no longer runs. Global route spends 38 of its 43
minutes in ``repair_timing`` (2,294 s), most of it in the hold repair of
4,366 endpoints at the 18 ps margin. The trial with 10 ps on scan steps took
8 minutes for the same repair. Detailed routing took 43 minutes (its passes
went from 24,809 markers to none) at a peak of 34 GB. The ECO stage spends
37 minutes in the same full re-route (peak 36 GB). The 1.0.1 sign-off ran at ``-j 12`` with ``--release``, the 1.1
figure is the ``--record`` run at ``-j 8``.

Ten worst setup paths
---------------------

``scripts/worst_setup.tcl`` on the ECO stage's database (extraction, SS,
the flow's constraints with ``func`` and ``shift`` together). All ten
``core_clk`` endpoints lie in the rotation unit. Cells are counted from the
launch register to the capture register, both included.

===  ==========  ===========================  ==================================  ======
#    Slack (ps)  From                         To                                  Cells
===  ==========  ===========================  ==================================  ======
1    27.1        ``stride1[466]``             ``difference_word[374]``            20
2    27.5        ``stride1[466]``             ``difference_word[373]``            20
3    27.6        ``stride1[466]``             ``difference_word[376]``            20
4    27.6        ``stride1[466]``             ``difference_word[375]``            20
5    27.7        ``stride1[466]``             ``difference_word[377]``            20
6    28.2        ``stride1[466]``             ``difference_word[378]``            20
7    28.9        ``stride1[466]``             ``difference_word[372]``            20
8    29.1        ``stride1[466]``             ``difference_word[379]``            20
9    29.2        ``stride1[421]``             ``difference_word[341]``            19
10   29.4        ``stride1[466]``             ``difference_word[380]``            20
===  ==========  ===========================  ==================================  ======

Nine of the ten start at one register, ``stride1[466]``, whose output passes
a ``HB4xp67`` hold delay cell (94.4 ps at SS) in front of the inverter
``_072006_``. The tree stage's hold repair put it there for a short path
that shares that branch (it is in ``4_cts.odb``). The launch clock arrives at
348.1 ps and the capture clock at 271.1 ps, so 77 ps of skew also works
against these paths. The worst path::

    348.1 ^ u_rotation.stride1[466]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
    431.0 v u_rotation.stride1[466]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
    525.4 v hold10441/Y (HB4xp67_ASAP7_75t_L)
    ...
   1142.0 ^ u_rotation.difference_word[374]$_SDFF_PP1_/D (SDFHx1_ASAP7_75t_L)
   1169.1   data required time
     27.1   slack (MET)

The ECO stage's setup repair sized ten cells and cloned one on the paths
that the router left at +22.1 to +24.9 ps, and the worst path ended at
+27.1 ps after every net was routed again. The ``fabric_clk`` group's worst
endpoint has 391.7 ps of slack.

Pictures
--------

``make pictures`` drew the ECO stage's database: the cells by unit with the
memories, the ``core_clk`` tree with its 40 clock gates, and the worst setup
path.

.. image:: layout_units.png
   :width: 600

.. image:: clock_tree.png
   :width: 600

.. image:: worst_setup_path.png
   :width: 600

Trials for the next release
---------------------------

Each was run beside the release build at two or three threads, from the
databases of the routed clock-tree trial (record *Clock tree for release
1.1*), which the release build reproduced up to detailed routing (the same
3,860 and 8,125 hold cells, the same 343 setup endpoints at global route and
the same ECO repair).

Hold margin by class of endpoint
  The estimate-to-extraction gap of hold slack was measured endpoint by
  endpoint on that trial's global-route and routed databases. The fast
  corner decides hold on this tree (18,174 endpoints within 40 ps against
  971 at SS). There the gap is small on scan steps and comes from the data
  path, and the launch and capture clocks move together to within 9 ps:

  ==========  =====================  =====================
  Class       endpoints within       gap at 50 / 90 / 99%
              40 ps, FF              (ps)
  ==========  =====================  =====================
  scan steps  11,450                 0.8 / 2.0 / 6.7
  data pins   5,761                  1.3 / 6.1 / 9.6
  memories    317                    4.3 / 10.4 / 16.1
  ==========  =====================  =====================

  Among the endpoints that the repair left at 18 to 25 ps, 99% lose at most
  3.3 ps on scan steps, 9.0 on data pins and 11.4 on memory pins. The
  largest gaps (up to 42 ps) are on the long nets from the ``scan_in`` port
  buffers to the chain heads, which the ECO mends. A margin of the ECO's
  6 ps plus each class's gap gives 10 ps for scan steps and keeps 18 ps for
  the rest. ``repair_timing`` takes one hold margin, so the trial repaired
  in two passes: the stock repair at 18 ps with the SI pins excepted from
  hold (``set_false_path -hold -to``), then ``unset_path_exceptions -hold
  -to`` on the same pins and a second pass at 10 ps. A small case of six
  scan flops showed that the timer follows the exception both ways and that
  the SDC written afterwards holds only the constraints' own exceptions. The
  global-route stage from the tree stage's database then gave:

  ============================================  ==========  =============
  Figure                                        18 ps for   scan 10 ps,
                                                all         rest 18 ps
  ============================================  ==========  =============
  hold cells after global route                 8,125       4,825
  ahead of scan / data / other pins             4,135 /     644 / 1,139 /
                                                1,141 /     3,142
                                                3,218
  setup WNS after the repair                    +0.73 ps    +0.73 ps
  ``repair_timing``                             37 min      8 min
  ============================================  ==========  =============

  The second pass can pull a data pin that shares a driver with a scan step
  below 18 ps (4 pins, worst 11.6 ps at FF). The trial was not routed: from
  each endpoint's gap in the base, the ECO would take about 122 endpoints
  against 109. The tree stage's own repair leaves 3,860 cells at 10 ps on
  placement parasitics, so the final count would be about 5,000, and no
  margin at global route alone reaches 4,000. Sweeping the scan margin
  around the trial's value from the database before the repair gave 4,776
  cells at 8 ps and 5,069 at 12 ps, and two passes at 18 ps gave 8,317, so
  the saving is the scan margin's and not the two passes'.

ECO routing of the touched nets only
  The ECO stage's repair on the routed trial added or resized 73 cells on
  162 nets. Routed again in a fresh session with those nets' wires
  destroyed and every other wire kept, the router drew 928,849 markers by
  40% of its first pass, as in the 1.0 trial. With the guides of every
  other net cleared as well (1,698 guides left), the wires were kept: the
  first pass ended with 524 markers, and the second was at 370 by 80%. But
  the router works through the whole die in every pass, untouched or not,
  so a pass took as long as in a full re-route (31 minutes at 3 threads,
  after 9 minutes of pin access), and memory reached 31 GB. The trial was
  stopped at that point to leave memory to the release build, so it is not
  known whether it would have ended clean, and its database was not signed
  off. The ECO stage keeps the full re-route.

Stock full-adder map
  Synthesis with the stock map on the carry-save trees alone (a synthesis
  hook that limits the adder extraction to the trees' cells) and with the
  map over the whole design, each placed at 2 threads:

  =======================================  ============  ============  =============
  Figure                                   as built      trees only    whole design
  =======================================  ============  ============  =============
  synthesized cells                        75,721        75,935        88,678
  synthesized area                         18,114 um2    17,882 um2    18,685 um2
  FAx1 / HAxp5                             0 / 0         1,273 / 460   1,808 / 8,887
  placed cells                             76,476        76,826        90,907
  setup WNS at placement, SS, ideal clock  +14.0 ps      +23.5 ps      -93.6 ps
  =======================================  ============  ============  =============

  The adder cells have inverted outputs, and the stock map puts an inverter
  on each, which ABC can't remove through the adder cells: about 4,800
  gates become 1,733 adders and 3,295 inverters. The map saves 1.3% of the
  area in the trees and adds cells, and over the whole design it fails
  setup in the rotation unit, so it is not used. A map that passes the
  inverted outputs on to the next tree level was not tried.

Targets not met
---------------

Three targets were missed. Each stays open in ``signoff/pending`` as the
project's own row and in the README, with the release's figure.

Hold cells, 8,187 against 4,000
  First attempt, the balanced tree: the lower skew took the hold cells after
  global route from 9,036 to 8,125 in the trial and in this run, only 10%,
  since the scan steps, which launch and capture on neighbouring leaves,
  needed delay for the 18 ps margin more than for the skew. Second attempt,
  a margin by class of endpoint (section Trials for the next release): 4,825
  after global route, measured but not routed, and about 5,000 expected in
  the final layout. What limits it is the tree stage's own repair, which
  leaves 3,860 cells at 10 ps on placement parasitics before global route. A
  third attempt, a lower margin or a margin by class at the tree stage with
  the chains ordered by leaf, was not made.

Placed cells, 87,479 against 83,000
  The hold cells are 8,187 of them. With the margin by class the count would
  be about 84,300. The stock full-adder map, the other lever on the logic,
  added cells. The rotation unit maps to about 38,000 cells on its own.

Register skew at TT and FF, 70.0 and 62.6 ps against 69.7 and 55.7
  The balance step pads the subtrees on the tree stage's SS estimate, and
  the wires' share of the skew, which does not scale with the corner, is
  larger at TT and FF. The 100 ps at SS is met.

Not checked
-----------

* The incremental ECO routing trial was stopped before the router ended, so
  whether it would have routed clean, and sign-off on its result, are not
  known.
* The hold margin by class was judged at global route only: no detailed
  routing, ECO stage or sign-off of it. The shift mode was not timed in that
  trial.
* The adder map trials were placed at 2 threads with ideal clocks, once
  each, so the spread of placement at that count is not known, and neither
  netlist was checked for equivalence or simulated.
* A third attempt at the hold cells and the placed cells was not made in
  this release (section Targets not met).
