Release 1.0.1
=============

Release 1.0.1 is the layout of release 1.0, with timing models that a
top-level flow can close on, a layout thread count that no longer follows the
machine, and a layout record that can be read. The RTL, the block's
constraints and every input of a layout stage are those of release 1.0.

What changed
------------

* Timing models. ``write_timing_model`` leaves out the 5% derates and gives
  each output one clock-to-output arc from the late path, so the 1.0 models
  read up to 33 ps more setup slack and up to 68 ps more output hold slack
  than the block. ``make handoff`` now times the block and the raw model port
  by port under the same budget file, and ``scripts/calibrate_model.py`` shifts
  every setup, hold and clock-to-output arc so that the model's slack equals
  the block's less 1 ps. Each output gets a second clock-to-output arc from
  the earliest change, marked ``sdf_cond : "early"``, which OpenSTA keeps
  beside the late arc and uses for hold.
* ``shift`` models at each corner (``gemv_slice_shift_CORNER.lib``), with
  ``scan_en`` held at 1. OpenSTA passes no rising edge through a clock gate
  whose test enable is held at 1, so the handoff session holds the gates' test
  enables at 0 in this mode, which leaves them passing the clock as the held
  scan enable does.
* ``ports_CORNER.txt`` gives setup and hold in both modes, and
  ``make check-views`` fails when any port's model slack is above the block's
  or more than 15 ps below it.
* The layout stages run at ``LAYOUT_THREADS`` = 12, the count that release 1.0
  was built at, whatever the machine. The stage runner refuses a build folder
  made at another count.
* Pictures of the layout by unit, of the ``core_clk`` tree and of the worst
  setup path, drawn by ``make pictures``.

The rebuild
-----------

Run: ``make eco THREADS=12`` in a fresh clone of commit 5143b3c (release 1.0)
with an empty ``build/``, started at the beginning of the session. The
Makefile of that commit takes the layout stages' thread count from
``THREADS``, so 12 was given. The clone was then moved to commit 38973d0,
where ``make eco`` printed ``up to date`` for all eight stages and left every
stamp as it was::

    synth: up to date
    floorplan: up to date
    ...
    final: up to date
    eco: up to date

A stamp hashes the content of the stage's inputs, its settings and the
stamp of the stage before, so equal stamps mean equal inputs. No input of a
layout stage differs between f1c9fc4, where the 1.0 ECO stage ran, and
38973d0 (``git diff`` on ``rtl/``, ``flow/`` and ``constraints/``). A stamp
also names the build folder by its absolute path through the stamp of the
stage before, so stamps compare only within one clone. The 1.0 build folder
no longer exists on this machine, so its stamps and its GDS could not be
compared with these directly. The GDS also carries the time it was written,
so no two builds give the same bytes. ``scripts/gds_digest.py`` hashes it
with the dates cleared, for the next release to compare against::

    gds_digest: 107 dated records cleared
    599e421d73d2d3b15dc7640bb1b2b589f5ce8f466ed806b51776dfe96db9a457  .../cpc4_eco/6_final.gds

Every figure that the 1.0 record and README give came out the same:

==========================================  ===============  ===============
Figure                                      release 1.0      rebuild
==========================================  ===============  ===============
hold buffers at global route                4,375            4,375
first pass of detailed routing, markers     24,746           24,746
ECO in the routing session                  13 cells, 26     13 cells, 26
                                            nets             nets
ECO stage, first pass markers               not recorded     24,841
setup, SS ``func`` (ECO stage's report)     +26.2 ps         +26.2 ps
placed cells                                88,730           88,730
setup, SS ``func`` / ``shift`` (sign-off)   +26.2 / +481.9   +26.2 / +481.9
hold, SS / TT / FF (sign-off)               +14.5 / +12.8 /  +14.5 / +12.8 /
                                            +6.9 ps          +6.9 ps
port registers from the mean                34.8 ps          34.8 ps
clock latency, mean / skew (sign-off)       358 / 174 ps     358 / 174 ps
IR drop                                     2.22%            2.22%
power, TT                                   65.2 mW          65.2 mW
cell area                                   12,845 um2       12,845 um2
router and DRC markers                      0                0
==========================================  ===============  ===============

Stage times
-----------

The layout stages ran at 12 threads with a nice value of -10, so that two
3-thread trials beside them took only spare cores. The views ran after them,
the project's scripts beside the views (scan shift and the clock-tree report
at 2 threads), sign-off after the views and the view check last.

=====================================================  =========
Step                                                   Minutes
=====================================================  =========
synthesis                                              4.6
floorplan                                              0.8
placement                                              8.7
clock tree, with its repair                            17.7
global route, with hold repair (45 of it)              51.7
detailed route, then the session's ECO pass (23 of     66.4
it)
final database and GDS                                 4.2
ECO stage: hold repair and every signal net routed     44.3
again
views (``make handoff``, corners side by side, 4       11.2
threads each)
sign-off (``signoff run --release -j 12``)             29.7
project scripts: scan shift 4.2, clock-tree report     10.7
5.5, view check 0.6, the rest 0.4
total                                                  249.6
=====================================================  =========

The layout stages took 198 minutes. The 1.0 record gives 110 minutes to the
final database, with 31 minutes of detailed routing, and 35 minutes for the
ECO stage's routing at the same thread count. Here they took 155 minutes, 43
and 39. The difference was not traced. Global route spends 45 minutes in hold
repair, about 0.6 s for each of its 4,375 buffers. Detailed routing spends 23
minutes in the session's ECO pass, whose wiring the ECO stage then throws
away.

Timing models
-------------

``make handoff`` took 11 minutes: the three corners side by side, each a
``func`` session of 5.6 minutes (extraction 0.6, clock measure 0.8, raw model
0.4, every port timed 3.8) and a ``shift`` session, then twelve timings of a
model in ``sta``. The raw models against the block, before the calibration
(largest excess of model slack over block slack on the data ports):

========  =====  ==============  =====================  ====================
Corner    Mode   Setup           Hold, outputs          Hold, inputs
========  =====  ==============  =====================  ====================
SS        func   32.8 ps         68.2 ps                26.9 ps
SS        shift  38.0 ps         56.2 ps                38.9 ps
TT        func   24.8 ps         48.1 ps                20.8 ps
TT        shift  26.8 ps         39.2 ps                29.7 ps
FF        func   20.4 ps         37.1 ps                17.3 ps
FF        shift  21.7 ps         31.1 ps                23.3 ps
========  =====  ==============  =====================  ====================

The reset inputs read more: ``core_rst_n`` 311.5 ps at SS, since its bound
ignores the clock latency, and ``fabric_rst_n`` 56.9 ps. The AHB outputs read
up to 12.9 ps less setup slack than the block. The calibration moved the arcs
of the SS ``func`` model as its header says::

    /* Moved 1224 setup constraints by +6.8 to +312.5 ps. */
    /* Moved 1222 hold constraints by +6.9 to +27.9 ps. */
    /* Moved 609 late clock-to-output by -11.9 to +24.1 ps. */
    /* Moved 609 early clock-to-output by -69.2 to -28.1 ps. */

After it every port of every model reads the block's slack less 1.0 ps, for
setup and for hold, at all three corners in both modes::

    model_ports: slow func: 1835 ports, 0 outside the window
    model_ports: slow shift: 1835 ports, 0 outside the window
    ...
    model_ports: every model within 15 ps below the block at 11010 port rows

doc/integration.rst gives the tables of the worst port of each budget line.
The ``shift`` sessions hold the clock gates' test enables at 0: with
``scan_en`` at 1 on the gates, OpenSTA timed no gated register, and the core
chains' ``scan_in`` ports had no path in the block or the model.

``make check-views`` then passed in 35 s (17 views from the same database and
commit). The fault ``optimistic_model_arc`` lowers the setup arc of
``act_valid`` in the SS model by 20 ps, and sign-off's fault run saw
``make check-views`` stop on it: "the command exited with 2 and printed
'FAIL: slow func setup act_valid'".


Pictures
--------

``make pictures`` draws the routed block from its database in 1.5 minutes:
``scripts/layout_data.tcl`` writes the cells, memories, pins, clock nets and
the worst setup path (timed as ``scripts/worst_setup.tcl`` does, with
extraction) as tables, and ``scripts/draw_layout.py`` draws them with KLayout.
Registers, clock gates and synchronizers carry their unit in their names.
Every other cell takes the unit that most of the loads on its outputs belong
to, round by round, and the few left then take the majority over all their
nets::

    draw_layout: 12433 cells named after their unit, 65740 assigned by their loads in 10 rounds, 7409 by all their nets in 4 rounds, 0 left without a unit

Against a synthesis that keeps the hierarchy, the rotation unit came to
49,912 cells (50,938 in that synthesis), the dot-product array with the
decoders to 12,077 (13,528) and the pass-through pipe to 3,628 (2,048, since
the placer's buffers on the ``pt`` nets join it).

.. image:: layout_units.png
   :width: 600

.. image:: clock_tree.png
   :width: 600

The picture counts 3,132 buffer cells on the tree, the tree builder's dummy
loads among them, and 40 clock gates, over 15 levels from the port to the
deepest register.

.. image:: worst_setup_path.png
   :width: 600

The worst setup path, +26.2 ps from ``u_rotation.pair_first[437]`` to
``u_rotation.ab_wr_data[351]`` through 19 cells, is path 1 of the ten worst
in the record Closure at the freeze outline.


Sign-off
--------

``signoff run signoff/gemv_slice.toml --release -j 12`` at commit 38973d0, in
the rebuild's clone, on the rebuilt layout and the new views, the lock check
included (30 minutes)::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  slack        36 of 36 items passed, 268 s
    PASS  lvs          7 of 7 items passed, 275 s
    PASS  mutants      2 of 2 items passed, 481 s
    PASS  power        4 of 4 items passed, 527 s
    PASS  routing      6 of 6 items passed, 734 s
    PASS  drc          3 of 3 items passed, 758 s
    PASS  ir           2 of 2 items passed, 814 s
    PASS  clocks       16 of 16 items passed, 1403 s
    PASS  faults       11 of 11 items passed, 365 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS gemv_slice: 30 passed; not applicable: frozen, antenna, rebuilt, levels

``runs/signoff.csv`` was not renewed, since the layout and its figures are
those of release 1.0, and the record check compared them within 2%. At a
release the mutant figures count the design's own bench alone: 29 of 30 in
the draw and 17 of 20 control mutants (85%). Leakage is 0.90 mW of the
65.2 mW at TT (1.4%; 3.1% of the 29.0 mW of the standard cells), too little
for a threshold swap to pay, so every cell stays LVT.

Not done: a single ``make signoff`` of commit 38973d0 from an empty
``build/``. The layout stages ran at 5143b3c and were found up to date at
38973d0, and the views, sign-off and scripts ran at 38973d0, each as its own
command. ``signoff run --record`` was not run.
