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
   hold ECO on ``scan_en``, release 1.3 layout          @@        none
   ===================================================  ========  ===========

``make scan-enable-eco THREADS=4 LAYOUT_THREADS=12`` ran at aa58c22 from 15:55,
beside the code_overrun ECO, since its stage needs only the ECO stage's
database. The two halves of ``make signoff`` then ran in the same clone, each
as soon as its layout was there: ``make signoff-base`` from 16:03 and ``make
overrun-signoff`` from 16:10, both with ``SIGNOFF_ARGS=--record``. @@

scan_en in shift, before and after
----------------------------------

Before: ``signoff run signoff/gemv_slice.toml --only slack,constrained`` in a
worktree of 5ed4efc (release 1.3's constraints) on the release 1.2 layout of
this run. After: the sign-off of ``gemv_slice`` on ``cpc4_se``. Counted from
sign-off's own endpoint table (``timing/MODE/CORNER/sta.tsv``), endpoints on
an ``SE`` pin, which are the scan enables of 12,433 scan flops and the test
enables of 40 clock gates:

.. table:: Sign-off's checks on SE pins, both corners alike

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
   hold of ``scan_en``'s paths at start,  -1.58 / -15.57    -1.58 / -15.57
   SS / FF (ps)
   delay cells (``HB4xp67``)              1                 1
   estimate with the cell, new nets       +71.70 / +21.13   +71.70 / +21.14
   unextracted
   after routing, the check step          +74.50 / +22.47   +74.51 / +22.48
   nets routed, held nets taken up        2, 0              2, 0
   routing step                           89.4 s            @@
   =====================================  ================  ================

The cell stands next to the port, between it and ``input1225``. Every held
net's wiring was checked equal after the routing step.

A trial on the final database before the ECO stage, the same script in a
scratch variant, read -15.11 / -1.13 ps at the start and +22.91 / +74.92 ps
with one cell after routing (66 s), and its views were built at FF to check
the per-clock arcs of ``scan_en``: every port of the calibrated ``shift``
model within -3.1 to -1.4 ps of the block at all 17 points.

The stage runner
----------------

``scripts/stage_inputs.py`` adds to each stage's inputs every file that its
scripts source, to the end, so ``flow/port_registers.tcl`` (sourced by the
global-place and tree stages' scripts) and the sign-off SDC helper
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

@@

Not done and weaknesses
-----------------------

* ``make signoff`` did not run as one command from an empty ``build/``: the
  layout make, the hold ECO of the release 1.2 layout and the two halves of
  ``make signoff`` ran as separate commands in one clone, which moved between
  commits with equal stage inputs.
* The flow's own constraints still leave ``scan_en`` without an input delay,
  so no repair step of the flow sees its pins; the hold ECO mends them after
  the layout. The ECO's check step times SS and FF, not TT; sign-off times
  all three.
* The first sign-off of ``gemv_slice`` with the new constraints failed
  ``crossings``: in ``shift`` the resets now reach their synchronizers' data
  pins, and the reset entry named ``func`` alone. The entry now names both
  modes, and that sign-off was stopped and run again.
