Release 1.3.1
=============

Release 1.3.1 times ``scan_en`` in ``shift`` and makes the stage runner take
every file and setting that its stages read. Until release 1.3 the ``shift``
constraints held ``scan_en`` at 1 by case analysis and the ``func``
constraints at 0, so the scan enable of every scan flop and the test enable
of every clock gate had no setup or hold check in either mode. The ``shift``
constraints now give ``scan_en`` the scan ports' 3 ns outside the block and a
minimum delay of 0 from the mean clock arrival, against each clock (slice
specification, Late change: scan enable timing). At that budget its hold at
FF was -15.6 ps on the release 1.2 layout, so a hold ECO on ``scan_en``, one
delay cell between the port and its buffer, runs on both layouts. Both
sign-off configurations end in SIGNOFF PASS on the new layouts (section The
run). The RTL is unchanged.

The run
-------

The machine was new, so everything was built from an empty ``build/``. A
fresh clone of 0fc1d8a ran ``make -j2 overrun-eco THREADS=4
LAYOUT_THREADS=12`` from 13:12 to 16:10: synthesis of both variants, the
release 1.2 stages, the ECO stage and the code_overrun ECO. During global
route the clone was moved to f523b99 and then to later commits, which add the
``shift`` constraints, the views' changes and the hold ECO on ``scan_en``;
none of them changes an input of those stages, and each stage ran once.
The ECO stage's final GDS has release 1.2's digest
(``scripts/gds_digest.py``, a58bde4e...), so this is the release 1.2 layout
again, and the code_overrun ECO gave the figures of release 1.3 (section
Targets).

.. table:: Layout stages, minutes (stage stamps)

   ===================================================  ========  ===========
   Stage                                                Minutes   Release 1.2
   ===================================================  ========  ===========
   synthesis                                            3.6       4.2
   floorplan and placement                              8.3       9.8
   clock tree                                           15.6      17.4
   global route (51.5) and detailed route (36.5)        88.2      103.9
   final database and GDS                               4.4       4.5
   ECO stage                                            42.2      53.2
   code_overrun ECO (beside the release 1.2 stages'     15.8      29.9
   end)
   hold ECO on ``scan_en``, release 1.2 layout          8.5       none
   hold ECO on ``scan_en``, release 1.3 layout          8.3       none
   ===================================================  ========  ===========

``make scan-enable-eco THREADS=4 LAYOUT_THREADS=12`` ran at aa58c22 from 15:55,
beside the code_overrun ECO, since its stage needs only the ECO stage's
database. The two halves of ``make signoff`` then ran in the same clone, each
as soon as its layout was there: ``make signoff-base`` from 16:03 and ``make
overrun-signoff`` from 16:10 (the hold ECO on the release 1.3 layout first),
both with ``SIGNOFF_ARGS=--record``.

The first sign-off of ``gemv_slice`` failed ``crossings`` (section Not done
and weaknesses) and was stopped; with the reset entry mended (b20ed87) it ran
again, 16:31 to 16:59::

    SIGNOFF PASS gemv_slice: 30 passed; not applicable: antenna, rebuilt, levels, record
    figures: ... setup_slack_ns=0.025901 hold_slack_ns=0.004581 timed_endpoints=65785 exceptions=19 excepted_endpoints=37755 max_delays_ns=12.941

The first sign-off of ``gemv_slice_overrun`` ended in SIGNOFF FAIL on
``faults`` alone: three faults read a database that sign-off does not copy
for a fault (the release 1.3 layout before the hold ECO, not the
configuration's block), and the clean run of ``moved_model_arc`` failed on the
2.0 ps of ``scan_en``'s arc (section Targets). With both mended (1df97da) it
ran again, 17:26 to 17:52::

    SIGNOFF PASS gemv_slice_overrun: 30 passed; not applicable: antenna, rebuilt, levels, record
    figures: ... setup_slack_ns=0.02568 hold_slack_ns=0.006074 timed_endpoints=65800 exceptions=19 excepted_endpoints=37764 max_delays_ns=12.941

The project's scripts passed on both layouts (the scan shift simulation of
all 16 chains, 176 s and 136 s, chain 3 with 826 flops on the release 1.3
layout; the four-state check; the Vt count, 0% SLVT of 83,365 and 83,405
cells; the floorplan and scan check on the placed and the tree stage's
database; the clock-tree report; the hold cells; ``make check-views`` with
every model within -4.4 to -0.8 ps of the block at 187,272 port rows; ``make
overrun-touched``), except ``make setup-path-holds`` on the release 1.3
layout, as in release 1.3, and the comparison of the two layouts' views in
``make overrun-check-views`` (section Targets).

``signoff run signoff/gemv_slice_overrun.toml --release -j 8`` then ran on the
same layout in the same clone, 17:31 to 18:01, beside that second sign-off,
whose figures its record check read::

    PASS  faults       11 of 11 items passed, 291 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS gemv_slice_overrun: 31 passed; not applicable: antenna, rebuilt, levels

CI: ``.ci/run`` with an empty ``HOME`` and ``THREADS=4`` passed in a clean
clone of 27dd83d in 9 min 20 s, beside the ``--release`` run.

``scripts/check_views.py`` now asks the ``shift`` models for setup and hold
arcs on ``scan_en``: on a copy of the release 1.3 layout's views with the
``scan_en`` arcs taken out of the FF ``shift`` model it failed with ``fast
shift Liberty input scan_en lacks a setup or a hold arc``.

The exceptions grew from 18 to 19 (the case analysis out, the two bounds of
``scan_en``'s crossing arrivals in), and the endpoints that they cover from
336 to 37,755: the other clock's arrival of ``scan_en`` reaches every scan and
test enable, under those bounds and under the crossings' dropped hold.

One make signoff
----------------

The run above built the layouts and signed them off in separate commands. A
fresh clone of e21e694 (the documents of this release; no stage input differs
from 1df97da) then ran one ``make signoff THREADS=4 LAYOUT_THREADS=12`` from
an empty ``build/``, 18:42:59 to 22:05:39: 3 h 23 min (202.7 minutes), against
at most 5 h 15 for both configurations (release 1.3) and 4 h for ``make
signoff`` (release 1.2). CI ran beside it for its first 9 minutes, and
nothing else. Stage times from the logs' and results' file times:

.. table:: One make signoff, minutes

   ===================================================  ========
   Step                                                 Minutes
   ===================================================  ========
   synthesis, both variants                             2.8
   floorplan and placement                              5.6
   clock tree                                           9.8
   global route                                         33.3
   detailed route                                       30.0
   final database and GDS                               3.2
   ECO stage                                            36.7
   code_overrun ECO                                     14.9
   hold ECO on ``scan_en``, release 1.2 layout          7.7
   hold ECO on ``scan_en``, release 1.3 layout          7.2
   views, release 1.2 layout                            11.8
   views, release 1.3 layout                            11.7
   sign-off, ``gemv_slice``                             24.9
   sign-off, ``gemv_slice_overrun`` (10.5 min on lock)  26.8
   the project's scripts, each configuration            about 11 and 10.2
   ===================================================  ========

The GDS digests (``scripts/gds_digest.py``) equal those of the separate
commands' run: the ECO stage a58bde4e... (release 1.2), ``cpc4_se``
262b395d... and ``cpc4_overrun_se`` 7a945adc.... Both sign-offs passed and
their record checks passed 16 of 16 items::

    SIGNOFF PASS gemv_slice: 31 passed; not applicable: antenna, rebuilt, levels
    SIGNOFF PASS gemv_slice_overrun: 31 passed; not applicable: antenna, rebuilt, levels

``make signoff`` ended with status 2 on the two listed misses of the release
1.3 layout, ``make setup-path-holds`` and the ``scan_en`` arc in ``make
overrun-check-views`` (+1.999 ps at FF in ``shift``); every other script
passed on both layouts, ``make check-views`` of each with every model within
15 ps below the block at 187,272 port rows.

scan_en in shift, before and after
----------------------------------

Before: ``signoff run signoff/gemv_slice.toml --only slack,constrained`` in a
worktree of 5ed4efc (release 1.3's constraints) on the release 1.2 layout of
this run. After: the sign-off of ``gemv_slice`` on ``cpc4_se``. Counted from
sign-off's own endpoint table (``timing/MODE/CORNER/sta.tsv``), endpoints on
an ``SE`` pin, which are the scan enables of 12,433 scan flops and the test
enables of 40 clock gates:

.. table:: Sign-off's checks on SE pins, at SS, TT and FF alike

   ======  =====================  ======================  ===========================
   Mode    Before                 After                   Worst after, SS / FF
   ======  =====================  ======================  ===========================
   func    0                      0 (``scan_en`` held 0)  none
   shift   0                      12,473 hold, 24,946     hold +75.5 / +23.4 ps,
                                  setup                   setup +3.88 / +5.06 ns
   ======  =====================  ======================  ===========================

Each pin has two setup rows: its own clock's budget, and the other clock's
arrival as a crossing bounded to one shift cycle. The endpoints that
sign-off times in ``shift`` rose from 26,125 setup and 26,041 hold to 51,071
and 38,514.

The gated registers. Sign-off's own ``shift`` timing already clocked every
register through the gates before (12,433 sinks, and the worst ``shift``
hold path at FF ran through ``u_rotation.u_gate_stride1.u_icg``), since its
timing passes the clock through a gate whose test enable is held. The
project's own tools did not: ``scripts/check_constraints.tcl`` excused
15,814 pins behind the gates in ``shift`` on the placed database (CI of
bf8e2d7), and the views held the gates' test enables at 0. With the new
constraints the check is clean with no excuse, and fails with 15,814 pins on
the old ones, which it now no longer excuses.

Where the hold came from. On the tree stage's database, with placement
parasitics, the new budget read -65.3 ps of hold at FF and -51.3 ps at SS on
``u_passthrough.pt_out[257]/SE``: the port's buffer ``input1225`` drives 41
scan enables and 4 buffers, and reached that flop, a late-clocked output
register beside the port, 27 ps after the port. On the routed database the
ECO's start timing read -15.57 ps at FF and -1.58 ps at SS.

Hold ECO on scan_en
-------------------

.. table:: ``make scan-enable-eco`` and ``make overrun-scan-enable-eco``

   =====================================  ================  ================
   Figure                                 release 1.2       release 1.3
                                          layout            layout
   =====================================  ================  ================
   hold of ``scan_en``'s paths at start,  -1.58 / -15.57    -1.57 / -15.56
   SS / FF (ps)
   delay cells (``HB4xp67``)              1                 1
   estimate with the cell, new nets       +71.70 / +21.13   +71.71 / +21.14
   unextracted
   after routing, the check step          +74.50 / +22.47   +74.51 / +22.48
   nets routed, held nets taken up        2, 0              2, 0
   routing step                           89.4 s            72.9 s
   =====================================  ================  ================

The cell stands next to the port, between it and ``input1225``
(``runs/scan_enable_eco.png``, drawn by ``make scan-enable-picture``). Every
held net's wiring was checked equal after the routing step, and the routing
step left no violation. ``frozen`` of ``gemv_slice`` reads 1 cell added, none
removed, resized or moved, and 2 nets rerouted against the ECO stage's
database.

A trial on the final database before the ECO stage, the same script in a
scratch variant, read -1.13 / -15.11 ps (SS / FF) at the start and +74.92 /
+22.91 ps with one cell after routing (66 s), and its views were built at FF to check
the per-clock arcs of ``scan_en``: every port of the calibrated ``shift``
model within -3.1 to -1.4 ps of the block at all 17 points.

The stage runner
----------------

``scripts/stage_inputs.py`` adds to each stage's inputs every file that its
scripts source, to the end, so ``flow/port_registers.tcl`` (sourced by the
global-place and tree stages' scripts) and the sign-off SDC procedures
``/opt/signoff/sdc.tcl`` are hashed. ``ASAP7_USE_VT`` and the tools' versions
join the common settings, and the ECO stages hash ``ECO_HOLD_MARGIN``,
``ECO_ROUTE_ITERATIONS`` and ``OVERRUN_KEEP_BUFFERS``. A stage runs again
after a change of each: in a scratch clone of aa58c22 with this run's stamps
and empty results::

    == make eco, as built:                          synth ... eco: up to date
    == make eco ECO_HOLD_MARGIN=8:                  synth ... final: up to date, eco: running
    == after a comment line in port_registers.tcl:  synth, floorplan: up to date, global-place: running
    == file restored:                               synth ... eco: up to date

At 5ed4efc the global-place and tree stages' lists did not name
``flow/port_registers.tcl`` and the settings held no ``ECO_HOLD_MARGIN``
(read from its Makefile; that runner was not run for this record).

Targets
-------

No new targets were set. Release 1.3's targets on the release 1.3 layout
after the hold ECO, and the checks that this release adds:

.. table:: Release 1.3.1 against release 1.3

   =============================================  ====================  =====================================
   Figure                                         Release 1.3           Release 1.3.1
   =============================================  ====================  =====================================
   scan and test enables with setup and hold in   0                     12,473 (12,476 on the release 1.3
   sign-off's ``shift`` timing, SS, TT and FF                           layout)
   hold of ``scan_en``'s paths, SS / TT / FF      not timed             +75.5 / +40.4 / +23.4 ps (+75.3 /
                                                                        +40.7 / +23.0 on the release 1.3
                                                                        layout)
   ``gemv_slice`` sign-off                        SIGNOFF PASS          SIGNOFF PASS, 30 checks; ``frozen``:
                                                                        1 cell added, 2 nets rerouted
   ``gemv_slice_overrun`` sign-off                SIGNOFF PASS,         SIGNOFF PASS, 30 checks; ``--release``
                                                                        31 checks
                                                  ``--release`` 31
   cells added / removed / moved, nets rerouted   43 / 3 / 0, 174       44 / 3 / 0, 176 (one delay cell, two
   against release 1.2                                                  nets): met (at most 100 and 300)
   setup at SS, ``func``                          +25.68 ps             +25.68 ps (at least +25.9): missed,
                                                                        as in release 1.3
   touched paths, setup at SS                     +33.3 ps              +33.3 ps: met
   hold at FF, both modes                         +6.07 ps              +6.07 ps: met
   hold cells ahead of a branch point on the      1                     1: missed, as in release 1.3
   100 worst setup paths
   register skew, port registers, power, IR       83.8 ps, 29.87 ps,    83.8 ps, 29.88 ps (``func``), 60.05
                                                  60.05 mW, 2.20%       mW, 2.20%: met
   models against the block, 17 points            -4.4 to -0.8 ps       -4.4 to -0.8 ps: met
   every Liberty table of the release 1.3         within 0.90 ps        within 0.90 ps, but the FF ``shift``
   layout against the release 1.2 layout's                              setup arc of ``scan_en`` 2.0 ps:
                                                                        missed
   ``make signoff``, both configurations          6 h 17 min            3 h 23 min as one command (at most
                                                                        5 h 15): met
   =============================================  ====================  =====================================

The ``scan_en`` arc differs because the three new flops of ``code_overrun``
hang on ``scan_en``'s tree, which no view timed before this release; it
stands in ``signoff/pending`` as ``compare_views_scan_en``.

Not done and weaknesses
-----------------------

* The sign-offs of the one ``make signoff`` ran without ``--record``; the
  record figures come from the separate commands' runs, which the one
  command's record check matched (section One make signoff).
* The flow's own constraints still leave ``scan_en`` without an input delay,
  so no repair step of the flow sees its pins; the hold ECO mends them after
  the layout. The ECO's check step times SS and FF, not TT; sign-off times
  all three.
* ``signoff run --release`` was not run on the ``gemv_slice``
  configuration; release 1.2's ``--release`` run stands for it, with the
  constraints of that release.
* The count before the change was made on the release 1.2 layout with release
  1.3's constraints, in a worktree of 5ed4efc, with ``--only
  slack,constrained``, not in a full sign-off run.
* The new shift models have two setup and two hold arcs on ``scan_en``, one to
  each clock; ``make check-views`` checks that each kind is there, not that
  each clock has one.
* The first sign-off of ``gemv_slice`` with the new constraints failed
  ``crossings``: in ``shift`` the resets now reach their synchronizers' data
  pins, and the reset entry named ``func`` alone. The entry now names both
  modes, and that sign-off was stopped and run again.
