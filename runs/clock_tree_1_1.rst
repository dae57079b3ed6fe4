Clock tree for release 1.1, judged at the tree stage, at global route and routed
================================================================================

Release 1.0.1 spends 9,049 cells on hold repair, 10% of its 88,730 placed
cells, and its ``core_clk`` registers spread over 176 ps at SS against the
plan's 150 ps. This record reads the tree that the builder makes, fixes each
cause in the tree stage, and judges the result at the tree stage and at
global route, from the ``3_place.odb`` of the release 1.0.1 rebuild, and
once after detailed routing. Nothing here has been through the ECO stage or
signed off. Figures at the tree stage and at global route are the flow's own
estimate (placement parasitics, clock wires on M5, each register midway
between its early and late arrival). On the release layout this estimate read
the register skew within 2 ps of ``make clock-report`` and the mean 25 ps
above sign-off's.

Causes
------

The builder alone (no step after it) clocks the registers from 326.6 to
496.0 ps at SS:

* Its latency balancing pads with a model of its own. It inserted 32 delay
  buffers, five in a chain in front of the register root and 27 in front of
  the clock gates, also with ``-delay_buffer_derate 0``. The dot-array gate
  ``group[2].s2`` waits behind eight of them and its 25 registers end at
  448 ps, while the big rotation gates, behind none, end 327 to 404 ps.
* The top of the gate tree makes a detour: the root buffer stands near the
  die centre, the next 35 um south of it, and the leaf that feeds the four big
  rotation gates 92 um north-east again. Those gates see the clock at 163 to
  165 ps, three buffers down.
* The ungated registers (2,625, most of them port registers on all four
  edges) get an H-tree over a ring of sinks. Its latest leaves reach the south
  edge from y = 139 um through a long-wire BUFx24 and end at 494 to 496 ps.
* The rotation gates stood 64 to 102 um from the centre of their 512 to 960
  registers, so each gated subtree spread 60 to 65 ps inside itself.

The release's port step then took the five root delay buffers out and padded
only the leaves with port registers, which left the other ungated registers
early (259 ps at sign-off).

Changes
-------

* ``flow/cts_setup.tcl`` places each clock gate at the centre of its
  registers and legalizes before the tree is built (largest move 18.4 um).
* ``flow/clock_balance.tcl`` (new, sourced by ``flow/cts_finish.tcl``) takes
  out the builder's delay buffers, moves the latest subtrees up the tree (a
  gate or leaf buffer one level, or past a detour through a new BUFx12 at the
  upper driver, within 100 um), each move checked with the timer and taken
  back if the latest register gets later, and then pads every early subtree
  at its top with BUFx12 chains until all registers end within 60 ps of the
  latest.
* ``flow/port_clocks.tcl`` keeps only the trim of the port registers. Its
  move of late groups up is taken back when it makes the latest port register
  later, and a buffer that a move leaves without load is removed.
* ``scripts/clock_tree.tcl`` fails on a clock buffer or gate that drives no
  load, and takes the port group from ``flow/port_registers.tcl``.

Builder options that were tried and left out: ``-balance_levels`` (the same
tree), ``-delay_buffer_derate 0`` (the same 32 delay buffers),
``-no_insertion_delay`` (249 to 503 ps), the same with BUFx16f and BUFx24
(252 to 524 ps), and ``-dont_use_dummy_load`` (no gain).

Results
-------

The whole tree stage ran from the rebuild's ``3_place.odb`` with the changed
files as committed, apart from two comments (3 threads, 20 minutes), then
global route with its hold repair (3 threads, 48 minutes). Before is the
release 1.0.1 rebuild.

============================================  ====================  ==================
Figure (estimate)                             release 1.0.1         changed tree
============================================  ====================  ==================
registers at SS                               278.2 to 452.5        301.5 to 379.9
register skew at SS / TT / FF                 174.4 / 120.9 / 93.2  78.4 / 64.6 / 63.1
mean insertion at SS                          382.7                 336.2
port registers from the mean, worst corner    27.5 ps               26.6 ps
``core_clk`` buffers, dummy loads apart       2,086                 1,659
clock buffers driving no load                 2                     0
setup WNS after the tree stage's repair       +1.03 ps              +0.10 ps
hold cells after the tree stage               4,661                 3,860
setup endpoints failing at global route       101 (-35 ps)          343 (-39 ps)
setup WNS after the global route repair       +0.53 ps              +0.73 ps
hold endpoints at global route, 18 ps margin  4,857                 4,366
hold cells after global route                 9,036                 8,125
global route stage                            52 min, 12 threads    48 min, 3 threads
============================================  ====================  ==================

Read through the 25 ps by which the estimate read the release's mean above
sign-off, the mean comes to about 311 ps against the 320 ps target, and the
skew of 78 ps before routing leaves 22 ps for routing against the 100 ps
target. The hold cells fall by only 10% by global route, far from the 4,000
target. ``scripts/hold_buffers.tcl`` counts them in each database: after the
tree stage 3,860 (993 ahead of data pins, 571 ahead of scan inputs, 2,390
ahead of other pins, against 1,473, 1,106 and 2,319), after global route
8,125 (1,141, 4,135 and 3,218, against 1,665, 4,439 and 3,478). The scan
steps take most of the repair at global route, where the 18 ps margin, set
for the estimate's gap on long scan nets, applies to every endpoint. The
repair's own message counted 1,369 hold buffers at global route and 22 at
the tree stage, far fewer than the databases hold, so the counts here are
the script's. The setup
repair at global route takes the same paths (rotation ``ab_wr_data`` and
``difference_word``) from a worse start.

Routed without the ECO
----------------------

Detailed routing of the global-route database above (the routing stage as
committed, which ends after detailed routing; 12 threads at a low priority,
38 minutes, 0 markers after 7 passes) and ``make clock-report`` on it, with
extraction, give the tree as the router left it:

==============================  =========================  ====================
Figure (``make clock-report``)  release 1.0.1, signed off  changed tree, routed
==============================  =========================  ====================
register skew at SS             176.5 ps                   90.6 ps
register skew at TT / FF        123.0 / 98.3 ps            70.9 / 62.1 ps
mean insertion at SS            366 ps                     318.6 ps
port registers at SS            329.6 to 379.7 ps          290.6 to 342.1 ps
==============================  =========================  ====================

The script's mean takes each register's late arrival. On the release it read
366 ps where sign-off read 358. The register skew of the changed tree, 90.6
ps at SS, is within the 100 ps target before the ECO stage. Setup and hold of
the routed trial are not known: a quick timing script read the signed-off
release layout at +91.7 ps of setup and -54.4 ps of hold at SS, where
sign-off reads +26.2 and +14.5 ps, so its figures for the trial were not
used.

The dangling buffer
-------------------

The release's port step reproduces it from ``3_place.odb``: it leaves
``delaybuf_1_core_clk`` and ``delaybuf_18_core_clk`` on empty nets, each of
which fed only one gate's clock pin (``u_dot_array.s5_gate`` and
``group[0].s2_gate``) before the step moved that pin up the tree. The
released layout's ``delaybuf_4_core_clk`` is the same kind. The check in
``scripts/clock_tree.tcl`` fails on the rebuild's ``4_cts.odb``::

    FAIL: 2 of the clock buffers and gates drive no load, such as delaybuf_18_core_clk (BUFx12_ASAP7_75t_L)

and passes on the changed tree's ``4_cts.odb`` (all 1,708 clock buffers and
gates drive a load, 1,063 dummy loads apart). The fault
``unloaded_clock_buffer`` (``scripts/faults/unloaded_clock_buffer.tcl``)
moves the loads of one leaf buffer to its input net, and the check then
fails on ``clkbuf_leaf_0_core_clk``. On the 1.0.1 layout ``make
clock-report`` now fails, as it should.

Routing stage
-------------

The routing stage no longer runs a hold ECO and a second detailed route in
its own session (23 minutes in the 1.0.1 rebuild), whose wiring the ECO stage
threw away. The ECO stage repairs hold at its 6 ps margin and routes every
signal net again, as it did after that pass.

Not done
--------

* No ECO stage or sign-off of the changed tree, so the mean as sign-off
  reads it, setup and hold after routing and the final hold cell count are
  not known. The next full run starts at the beginning of a session.
* The hold margin at global route is still 18 ps for every endpoint. A margin
  by class of endpoint, from the measured estimate-to-extraction gap, with the
  ECO taking the tail, was not tried.
* The ECO stage still routes every net again. Routing only the touched nets in
  a fresh session was not tried.
* The stock full-adder map was not tried.
* No threshold swap: leakage is 0.90 mW of the 65.2 mW at TT on the 1.0.1
  layout (1.4%, and 3.1% of the standard cells' 29.0 mW), record Release
  1.0.1.
* The slow-gated-clocks fault's skew limit was 188 ps, set for the 1.0
  tree. On the routed trial the fault (``scripts/faults/slow_gated_clocks.tcl``
  on a copy of its ``5_2_route.odb``, then ``make clock-report`` at SS, func)
  reads 149.7 ps against 90.6 ps without it, so the limit is now 120 ps.
* The gating checks of the moved clock gates were not looked at apart; the
  tree stage's setup repair passed.
