=====================================
Markaryd-GEMV slice integration guide
=====================================

The slice is delivered as one flat ASAP7 macro, ``gemv_slice``, with its six
SRAMs and its own power mesh up to M9 inside. You place it whole, route to pins
on its four edges, join your grid to its M9 straps and time it from the views
that ``make handoff`` writes. What each port does is given in the
Markaryd-GEMV interface specification.

The figures in this guide come from the release 1.2 run: one ``make
signoff`` from an empty ``build/`` in a clean checkout, whose views ``make
handoff`` wrote, judged by ``signoff run --release`` (runs folder, record
Release 1.2). The die is
249.48 um wide and 166.32 um tall (41,493 um2).

Views
=====

``make handoff`` writes the views of the signed-off database to
``build/handoff/cpc4/``. Each corner and mode is written in an openroad
session of its own, which reads only that corner's libraries, so the fast
model keeps the fast clock-to-output. The ``func`` session extracts the routed
layout with the kit's rules, and the ``shift`` session reads that extraction
back.

.. table:: Hand-off views

   =====================================  ==================================================
   File                                   Contents
   =====================================  ==================================================
   ``gemv_slice.gds``                     the layout, memories as empty cells
   ``gemv_slice.lef``                     abstract: outline, pins, M9 supply pins,
                                          obstructions on M1 to M9
   ``gemv_slice.v``                       final netlist, flat, scan chains included
   ``gemv_slice_CORNER.lib``              timing model in ``func`` mode
   ``gemv_slice_shift_CORNER.lib``        timing model in ``shift`` mode
   ``gemv_slice_CORNER.spef``             parasitics of the final layout
   ``gemv_slice_MODE_CORNER.sdc``         port budgets at the block's ports, ``func``
                                          and ``shift``
   ``clocks_CORNER.txt``                  insertion delay of each clock
   ``ports_CORNER.txt``                   setup and hold slack at the worst port of
                                          each budget, in the model and in the
                                          block, both modes
   =====================================  ==================================================

CORNER is ``slow`` (SS, 0.63 V, 100 C), ``typical`` (TT, 0.70 V, 25 C) or
``fast`` (FF, 0.77 V, 0 C). The kit ships one set of extraction rules, so the
three SPEF files hold the same parasitics, which equal sign-off's. Every text
view begins with a header that names the generator, the database and the
commit. The GDS is a plain copy of the final one.

Run ``make check-views`` after ``make handoff``. It times every model again
under its budget file at every operating point of the comparison (see The
model against the block) and fails unless, at every port, corner, mode and
point, for setup and for hold, the model's slack lies between the block's own
and 15 ps below it (``scripts/model_ports.py``). It then reads the views back
and fails unless the LEF's size equals the die in the database's DEF, every
signal pin lies on its edge and layer, the supply pins lie on M9 alone, the
obstructions cover exactly the routing layers, the pins of the LEF, the
netlist, each Liberty model and each SPEF agree in name, direction and bus
width, and all views name the same database and commit. A missing file or a
section it cannot parse is a failure. Removing the pin ``act_valid`` from a
copy of the abstract made it fail with ``FAIL: LEF has no port act_valid``,
and lowering the setup arc of ``act_valid`` in the SS model by 20 ps made it
fail with ``FAIL: slow func setup act_valid at budget: model slack ... is
above the block's``. Both are faults in the sign-off configuration.

Release 1.3: the overrun flag
-----------------------------

Release 1.3 adds ``STATUS`` bit 10 (``code_overrun``) as a functional ECO on
the release 1.2 layout. Placement, pins, pin order, outline and clock tree of
release 1.2 are kept, apart from the ECO's own cells, which the ``frozen``
check of its sign-off configuration holds. ``make overrun-handoff`` writes the
ECO layout's views to ``build/handoff/cpc4_overrun/`` in the same form, and
``make overrun-check-views`` checks them as above and compares them with the
release 1.2 views (``scripts/compare_views.py``): the LEF must equal release
1.2's apart from its header, and every table of every Liberty model must lie
within 1 ps of release 1.2's.

When you take release 1.3, replace the netlist, the GDS and the SPEF files.
The LEF, the Liberty models and the SDC files stay valid within the figures of
that comparison, so a top level that was timed and routed against release 1.2
needs no new floorplan or clock balance. The netlist gains one bit of
``STATUS`` and no port, so the register map and the code link's rules are
unchanged for a sender that keeps the credit rule.

Release 1.3.1: scan enable timing
---------------------------------

Release 1.3.1 times ``scan_en`` in ``shift`` against a budget (section Port
budgets), and a chain of delay cells between the ``scan_en`` port and its
buffer meets the hold of every scan enable and clock-gate test enable at that
budget, on both layouts. The views of the release 1.3 layout with that chain
are in ``build/handoff/cpc4_overrun/``. When you take release 1.3.1, replace
the netlist, the GDS, the SPEF files, the ``shift`` models, which now have
setup and hold arcs on ``scan_en`` against each clock, and the ``shift`` SDC
files, which now give its budget. The ECO adds no pin and moves no cell.

Outline and pins
================

.. image:: pin_map.png
   :width: 640

The picture is drawn from the abstract of that layout by
``scripts/draw_pin_map.py``, run with klayout's Python. Signal pins stand on
the die edge, 0.5 um deep, on the layers below.

.. table:: Pins by edge

   ======  ===========================================  ========  ==========================================
   Edge    Ports                                        Layer     Placement
   ======  ===========================================  ========  ==========================================
   north   ``act_valid``, ``act_ready``,                M5        1,026 pins 0.24 um apart, ``act_data`` and
           ``act_data[511:0]``, ``pt_in[511:0]``                  ``pt_in`` interleaved in element order
   south   ``pt_out[511:0]``                            M5        each bit at the same x as its ``pt_in`` bit
   south   ``ahb_*``, ``core_clk``, ``fabric_clk``,     M5        in the slots between the ``pt_out`` pins,
           ``core_rst_n``, ``fabric_rst_n``,                      x from 95.8 to 153.9 um, the clocks
           ``scan_en``, ``scan_in[15:0]``,                        nearest the centre
           ``scan_out[15:0]``
   west    ``code_valid``, ``code_data[127:0]``,        M4, M6    alternating, y from 1.6 to 25.2 um
           ``code_credit``
   east    ``res_valid``, ``res_ready``,                M4        0.48 um apart, y from 76.0 to 97.6 um
           ``res_data[43:0]``
   ======  ===========================================  ========  ==========================================

Because ``pt_out`` stands under ``pt_in`` bit for bit, the pass-through bus
can run straight through the column of slices.

.. image:: ../runs/layout_units.png
   :width: 640

The placement of the release layout, with the standard cells coloured by
unit, the six memories outlined and the pin edges marked, is drawn by
``make pictures`` from the routed database. The rotation unit fills the band
under the north edge and spills east past the activation buffer, the
dot-product array and the decoders lie under the activation macros, and the
accumulator and result queue stand at the east edge beside the ``res_*``
pins.

Power
=====

The supply pins are the block's M9 straps, 1.6 um wide and running the full
height from y = 1.07 to 165.79 um. VSS straps start at x = 4.88 um and VDD
straps at x = 15.68 um, each repeating every 21.6 um, 12 for VSS and 11 for
VDD. Inside, an M8 mesh joins them, and straps on M7 down to M5 take the
supply to the rails. Your grid joins the block on M9 straps that run on
exactly these tracks, or from above through V9.

The specification allows a static drop of 3% on each rail from your bumps to
the block's cells, shared by the block and the top. With its M9 straps held at
the supply, the block's own worst drop is 15.4 mV on VDD, 2.20% of the 0.70 V
typical supply. Your grid must therefore keep the drop at the block's M9
straps within 0.80% (5.6 mV) on each rail. The block draws 60.0 mW at TT with
the activity of the sustained workload run, of which 18 mW are the memories.

Halos and blockages
===================

The abstract obstructs M1 to M9 over the whole outline, so nothing of yours
routes across the block. The pins lie within these obstructions, as the LEF
allows. The block's own cells stand at least 1.08 um inside the outline, so it
needs no placement halo for its own sake. Leave room for the pins to escape,
though. The north and south edges carry M5 pins every 0.24 um over almost the
whole width, so your straps on M4 to M6 must stop short of the block's edges.

Clocks
======

``core_clk`` (941 ps) clocks everything but the AHB-Lite slave, which runs on
``fabric_clk`` (2.0 ns). The two are asynchronous, and every access crosses
inside the block through a four-phase handshake with two-flop synchronizers.
The block's constraints bound each path between the clocks to one core period
and drop its hold check, and each exception states its reason. Keep them when
you time the block's netlist in the top.

Each clock is buffered inside the block from its pin. The table gives the
insertion delay from the pin to the registers, with an ideal edge at the pin,
each register counted midway between its early and late arrival, and the skew
is the spread from the earliest register to the latest. Memory clock pins and
clock gates are left out. ``make handoff`` prints the figures, and the files
``clocks_CORNER.txt`` hold them.

.. table:: Clock insertion delay (ps), release 1.2 run

   ==============  ======  =====  ========  ======  =====
   Clock           Corner  Mean   Earliest  Latest  Skew
   ==============  ======  =====  ========  ======  =====
   ``core_clk``    SS      286.3  246.4     330.2    83.8
   ``core_clk``    TT      220.5  187.5     255.1    67.6
   ``core_clk``    FF      182.9  153.0     216.6    63.6
   ``fabric_clk``  SS       57.5   55.8      59.9     4.1
   ``fabric_clk``  TT       43.7   42.3      45.7     3.4
   ``fabric_clk``  FF       35.8   34.5      37.6     3.1
   ==============  ======  =====  ========  ======  =====

.. image:: ../runs/clock_tree.png
   :width: 640

The ``core_clk`` tree of the release layout, drawn straight from driver to
sink, with its 40 clock gates marked. The root enters at the centre of the
south edge.

Sign-off times the block with a ``BUFx4_ASAP7_75t_L`` driving each clock pin,
which puts the same registers about 25 ps later (311.4 ps mean at SS). The
registers behind the ports are balanced to within 5% of the period of the
mean (47 ps for ``core_clk``). Clock your own registers on the block's links
at about the block's mean insertion delay after the block's clock pin. The
port budgets then hold as stated below, and the long hold arcs of the model
(up to 286 ps at SS in the tables) are met by the clock arrival itself.

Port budgets
============

The specification's limits are external delays in ``func`` mode, counted from
the mean clock arrival at the block's registers. Setup is timed at SS and hold
at every corner with an external delay of 0.

.. table:: External delay on each side

   ============================  ===========  ======  ========
   Ports                         Clock        Input   Output
   ============================  ===========  ======  ========
   ``act_*``                     core_clk     376 ps  376 ps
   ``code_*``                    core_clk     470 ps  470 ps
   ``res_*``                     core_clk     376 ps  376 ps
   ``pt_in``, ``pt_out``         core_clk     470 ps  470 ps
   ``ahb_*``                     fabric_clk   900 ps  900 ps
   ============================  ===========  ======  ========

The scan ports take their chain's clock and budget in ``func``, 470 ps on
``core_clk`` for chains 0 to 14 and 900 ps on ``fabric_clk`` for chain 15, and
3 ns on each side in ``shift``. ``scan_en`` is held at 0 in ``func``. In
``shift`` it has the same 3 ns and a minimum delay of 0, against ``core_clk``
for the core's scan flops and clock gates and against ``fabric_clk`` for
chain 15's: after the last shift edge and after the capture edge, change it
no earlier than the edge and settle it within 3 ns. The reset inputs need no budget. The block's
own timing takes inputs from a ``BUFx4_ASAP7_75t_L`` and loads outputs with
4 fF, 8 fF on ``code_credit`` and the AHB outputs.

The files ``gemv_slice_MODE_CORNER.sdc`` state the same budgets against the
clock edge at the block's clock pin, which is what you see of the block. The
insertion delay of the register that the block's own constraints count from
is added to each input delay and taken from each output delay, late for
``-max`` and early for ``-min``. At SS, for instance, ``act_valid`` must arrive
within 684.9 ps of the ``core_clk`` edge at the block's pin (376 ps and a late
arrival of 308.9 ps) and must not change before 263.7 ps. The derates,
the memories' included, and the driving cell are left out of these files,
since the models have the derates folded into their arcs and your cells drive
the pins.

What the Liberty models contain
-------------------------------

Each model starts from OpenROAD's ``write_timing_model`` on the extracted
layout, with propagated clocks, the mode's constraints and no driving cell on
any port. ``write_timing_model`` leaves out the 5% derates, gives each output
one clock-to-output arc from the late path and makes every setup and hold arc
one scalar for any input slew, so on its own it reads more slack than the
block, and its error changes with the drivers and loads around it.
``scripts/calibrate_model.py`` therefore rebuilds each arc as a table from the
block itself. The block's ports are timed in a session of their own for each
corner and mode (``flow/block_ports.tcl``), under the same budget file as the
model with the block's derates, at the operating points of
``flow/view_points.tcl``, and the raw model is timed at the same points in
the wrapper. At each point the table entry is moved so that the model's slack
at its port equals the block's own less 2 ps. ``scan_en`` in ``shift`` has an
arc to each clock, and each is moved to the block's slack on the paths to
that clock's registers and gates. The header of each model says
what was moved and by how much, and over which transitions and loads.

.. table:: Operating points of the calibration and the check

   ===============  ======================  ====================  ================  ===========
   Point            Data inputs             Clock inputs          Outputs           Used for
   ===============  ======================  ====================  ================  ===========
   ``budget``       ideal edge              ideal edge            budget file       both
   ``data_0`` to    ideal edge, then        ideal edge            1.44 to 92.16 fF  calibration
   ``data_6``       ``BUFx12f``,
                    ``BUFx6f``, ``BUFx4``,
                    ``BUFx3``, ``INVx1``,
                    ``INVxp67``
   ``clock_0`` to   ``BUFx4``               ideal edge, then the  budget file       calibration
   ``clock_6``                              same six drivers
   ``own_driver``   ``BUFx4``               ``BUFx4``             budget file       both
   ``weak_driver``  ``BUFx2``               ``BUFx2``             twice the budget  check only
                                                                  file
   ===============  ======================  ====================  ================  ===========

All drivers are the ``_ASAP7_75t_L`` buffers and inverters of the corner, set
with ``set_driving_cell``. The budget file's loads are 4 fF, and 8 fF on
``code_credit`` and the AHB outputs. ``own_driver`` is the block's own
constraints' port drivers and loads. The calibration never sees a
``BUFx2``, nor twice the loads.

* A setup or hold arc holds the data path from the pin to the register, the
  register's setup or hold time and the derates, with the capture clock's
  insertion delay subtracted. Its tables go over the transition at the pin
  (``constrained_pin_transition``) and at the clock pin
  (``related_pin_transition``). The index is the model's own transition at
  each point, so it differs from pin to pin with the pin's capacitance.
* Each output has two clock-to-output arcs over the clock pin's transition
  and the output load. The first, from the late path, times setup. The
  second, marked ``sdf_cond : "early"``, holds the earliest change and times
  hold. OpenSTA keeps both and takes the larger for setup and the smaller for
  hold. A timer that merges arcs of the same kind without a ``when``
  condition must be given the early arcs for its hold analysis.
* ``min_clock_tree_path`` and ``max_clock_tree_path`` on ``core_clk`` and
  ``fabric_clk`` give the insertion delay over all clock sinks with an ideal
  clock edge.
* No arc includes the clock uncertainty or any port delay.
* ``gemv_slice_CORNER.lib`` is the ``func`` model, with ``scan_en`` held at 0.
  ``scan_en`` has no arc, and neither has ``ahb_htrans[0]``, which the slave
  does not read.
* ``gemv_slice_shift_CORNER.lib`` is the ``shift`` model, with ``scan_en``
  timed: setup and hold on ``scan_en`` against each clock and on
  ``scan_in``, and clock-to-output on ``scan_out``. The other ports keep the
  arcs that the block also times in shift, against the shift budget file's
  10 ns clocks, so the same pins as in the ``func`` model have arcs.

The data drivers and the output loads are timed together, and the clock
drivers apart from them, since they act on separate paths. The table entry at
a data driver and a clock driver adds the two shifts. The tables hold the
block behind a driving cell, wire and all, so time the models with a driving
cell on every input (``set_driving_cell``) and with propagated clocks. With
ideal clocks OpenSTA takes the insertion delay out of the arcs again (the
macro clock tree delay in its reports).

The model against the block
---------------------------

``make handoff`` times every model under its own budget file, in a wrapper
that has the block's ports (``flow/model_ports.tcl``), at every point of the
table above, and compares it port by port with the block at the same point
(``scripts/model_ports.py``). It writes ``window.txt``, with the least and the
most model-less-block slack of the inputs and the outputs, for setup and for
hold, at every corner, mode and point, and ``ports_CORNER.txt`` at the budget
point. ``make check-views`` does the same again. At every port, corner, mode
and point the model's setup and hold slack must lie between the block's and
15 ps below it. The block is timed under the budget file rather than its own
constraints, since its own constraints count the budgets from a reference
register, whose clock moves with the driver of the clock pin. At the budget
point both read the same slack within 0.03 ps in a trial at SS in ``func``.

The table gives the least and the most model-less-block slack over the
ports at the three points of the check, from ``make handoff`` of the release
1.3 layout in the release 1.3.1 run. Every entry lies between -15 and 0 ps.
The calibration's own points lie in the same range.

.. table:: Model less block slack at the three points, this guide's models (ps)

   ======  =====  ===============  ============  ============  ============  ============
   Corner  Mode   Point            In setup      In hold       Out setup     Out hold
   ======  =====  ===============  ============  ============  ============  ============
   SS      func   ``budget``       -2.0 to -2.0  -2.0 to -2.0  -2.7 to -1.7  -2.5 to -1.7
   SS      func   ``own_driver``   -3.4 to -2.0  -4.4 to -2.0  -2.7 to -1.7  -2.5 to -1.7
   SS      func   ``weak_driver``  -3.8 to -1.8  -2.4 to -0.8  -2.0 to -1.1  -2.8 to -1.9
   SS      shift  ``budget``       -2.0 to -2.0  -2.0 to -2.0  -2.8 to -1.7  -2.5 to -1.7
   SS      shift  ``own_driver``   -4.1 to -2.0  -4.4 to -2.0  -2.7 to -1.7  -2.5 to -1.7
   SS      shift  ``weak_driver``  -3.8 to -1.8  -2.4 to -0.8  -1.9 to -1.1  -2.8 to -1.9
   TT      func   ``budget``       -2.0 to -2.0  -2.0 to -2.0  -2.2 to -1.9  -2.1 to -1.9
   TT      func   ``own_driver``   -2.4 to -2.0  -3.6 to -2.0  -2.2 to -1.9  -2.1 to -1.9
   TT      func   ``weak_driver``  -2.4 to -1.7  -2.6 to -1.3  -2.3 to -1.7  -2.3 to -1.7
   TT      shift  ``budget``       -2.0 to -2.0  -2.0 to -2.0  -2.2 to -1.9  -2.1 to -1.9
   TT      shift  ``own_driver``   -2.4 to -2.0  -3.6 to -2.0  -2.2 to -1.9  -2.1 to -1.9
   TT      shift  ``weak_driver``  -2.4 to -1.5  -2.6 to -1.3  -2.3 to -1.7  -2.3 to -1.7
   FF      func   ``budget``       -2.0 to -2.0  -2.0 to -2.0  -2.2 to -1.9  -2.2 to -1.9
   FF      func   ``own_driver``   -2.3 to -2.0  -3.0 to -2.0  -2.2 to -1.9  -2.4 to -1.9
   FF      func   ``weak_driver``  -2.3 to -1.6  -2.6 to -1.8  -2.6 to -1.7  -2.3 to -1.4
   FF      shift  ``budget``       -2.0 to -2.0  -2.0 to -2.0  -2.2 to -1.9  -2.2 to -1.9
   FF      shift  ``own_driver``   -2.3 to -2.0  -3.0 to -2.0  -2.2 to -1.9  -2.4 to -1.9
   FF      shift  ``weak_driver``  -2.3 to -1.6  -2.6 to -1.8  -2.6 to -1.7  -2.3 to -1.4
   ======  =====  ===============  ============  ============  ============  ============

In a trial with a guard of 1 ps, at SS with ``BUFx2`` drivers, the model read
0.67 ps more hold slack than the block on ``scan_in[6]``, between the
``BUFx3`` and ``INVx1`` points of its table, so the guard is now 2 ps.

The release 1.1 models, each arc one shift made at the budget point, read
as follows at the same points against the same block timing. They read up
to 15.7 ps more hold slack than the block on the inputs and 15.0 ps more
setup slack on the outputs with ``BUFx2`` drivers at SS, and up to 3.7 ps
more even at the budget point in ``shift``, where their block was timed
under its own constraints rather than the budget file.

.. table:: Model less block slack at the three points, release 1.1 models (ps)

   ======  =====  ===============  ============  =============  =============  =============
   Corner  Mode   Point            In setup      In hold        Out setup      Out hold
   ======  =====  ===============  ============  =============  =============  =============
   SS      func   ``budget``       -1.0 to -1.0  -1.0 to -1.0   -1.0 to -1.0   -1.0 to -1.0
   SS      func   ``own_driver``   -3.3 to +3.8  +0.2 to +7.0   +4.9 to +5.5   -5.1 to -4.6
   SS      func   ``weak_driver``  -7.6 to +5.0  +1.1 to +13.7  +8.3 to +15.0  -10.1 to -5.9
   SS      shift  ``budget``       -1.0 to +3.7  -1.0 to +1.0   -5.7 to -1.0   -3.0 to -1.0
   SS      shift  ``own_driver``   -2.8 to +7.5  +0.2 to +9.0   +0.9 to +4.9   -6.6 to -5.1
   SS      shift  ``weak_driver``  -4.9 to +8.2  +1.1 to +15.7  +6.8 to +10.9  -12.1 to -5.9
   TT      func   ``budget``       -1.0 to -1.0  -1.0 to -1.0   -1.0 to -1.0   -1.0 to -1.0
   TT      func   ``own_driver``   -1.8 to +2.1  -1.3 to +3.5   +0.9 to +2.5   -3.4 to -1.2
   TT      func   ``weak_driver``  -2.8 to +3.1  +0.3 to +6.5   +4.0 to +7.0   -5.7 to -2.2
   TT      shift  ``budget``       -1.0 to +1.1  -1.0 to +1.6   -3.1 to -1.0   -3.6 to -1.0
   TT      shift  ``own_driver``   -1.8 to +3.7  -0.4 to +6.1   -1.2 to +2.5   -3.8 to -3.4
   TT      shift  ``weak_driver``  -2.8 to +5.2  +0.3 to +9.2   +1.9 to +7.0   -7.2 to -3.8
   FF      func   ``budget``       -1.0 to -1.0  -1.0 to -1.0   -1.0 to -1.0   -1.0 to -1.0
   FF      func   ``own_driver``   -1.3 to +1.8  -2.4 to +1.3   -0.9 to +1.2   -2.4 to -0.1
   FF      func   ``weak_driver``  -1.7 to +2.0  -1.0 to +2.8   +0.3 to +5.2   -5.1 to +0.1
   FF      shift  ``budget``       -1.0 to -0.3  -1.0 to +1.3   -1.7 to -1.0   -3.3 to -1.0
   FF      shift  ``own_driver``   -1.2 to +2.5  -0.6 to +3.6   -1.5 to +1.2   -2.4 to -2.4
   FF      shift  ``weak_driver``  -1.7 to +2.7  -0.2 to +5.1   -0.4 to +5.2   -5.1 to -2.2
   ======  =====  ===============  ============  =============  =============  =============

The models hold the window within the drivers and loads that the calibration
covers, and you must stay inside them:

* every input driven by a cell (``set_driving_cell``) no weaker than
  ``INVxp67_ASAP7_75t_L`` and no stronger than ``BUFx12f_ASAP7_75t_L``, or an
  ideal edge. The transitions at the pins that this gives are in the header
  of each model (at SS, 6.5 to 269.8 ps on the data inputs and 10.1 to
  225.7 ps on the clocks). A transition set with
  ``set_input_transition`` alone and not 0 was not checked.
* output loads from 1.44 fF to 92.16 fF.
* the window was shown at the three points of the check and at the
  calibration's own points. Elsewhere in that range the tables interpolate
  between them, and outside it OpenSTA extrapolates, which nothing checks.

In release 1.1 each arc was one shift, made at the budget point alone. Before
that calibration, at SS in ``func``, the raw models read up to 31.5 ps
more setup slack than the block on the data ports (``ahb_haddr[4]``), up to
63.9 ps more hold slack on the outputs (``act_ready``) and up to 24.6 ps more
on the inputs (``scan_in[3]``). At TT the largest excess was 22.4, 45.1 and
19.0 ps, and at FF 21.2, 34.6 and 15.8 ps. ``core_rst_n``, bounded by a
``set_max_delay`` that ignores the clock latency, read 259.0 ps too much, and
``fabric_rst_n`` 57.4 ps. On the AHB outputs the raw models read up to
12.8 ps less setup slack than the block. After it, every port read the
block's slack less 1 ps at the budget point, as the tables below give for the
block's worst port of each budget line. They are written by
``scripts/port_tables.py`` from the ports files of the release 1.3.1 views of
the release 1.3 layout, where ``scan_en`` has a line for each clock.
Sign-off's own figures include the driving cell and are lower on the inputs.
A timer that keeps only one of two clock-to-output arcs without a ``when``
condition loses the early arc, and with it up to 65 ps of output hold at SS.

.. table:: Slack at SS, model and block, release 1.3.1 (ps)

   =====  ======================  ======  ======================  ======  ======  ======================  =====  =====
   Mode   Interface               Budget  Setup port              Model   Block   Hold port               Model  Block
   =====  ======================  ======  ======================  ======  ======  ======================  =====  =====
   func   activation in           376     ``act_valid``           124.4   126.4   ``act_data[230]``       31.3   33.3
   func   activation out          376     ``act_ready``           241.1   243.1   ``act_ready``           250.0  252.1
   func   pass-through in         470     ``pt_in[351]``          175.5   177.5   ``pt_in[208]``          41.6   43.6
   func   pass-through out        470     ``pt_out[427]``         232.7   234.7   ``pt_out[467]``         66.1   68.1
   func   code in                 470     ``code_data[5]``        176.6   178.6   ``code_data[127]``      45.4   47.4
   func   code out                470     ``code_credit``         223.3   225.3   ``code_credit``         180.5  182.5
   func   result in               376     ``res_ready``           44.6    46.6    ``res_ready``           51.0   53.0
   func   result out              376     ``res_data[9]``         350.4   352.4   ``res_data[37]``        80.1   82.1
   func   AHB in                  900     ``ahb_hsize[2]``        423.2   425.2   ``ahb_hwdata[19]``      28.1   30.1
   func   AHB out                 900     ``ahb_hrdata[5]``       851.8   853.8   ``ahb_hrdata[10]``      93.3   95.3
   func   scan in                 470     ``scan_in[3]``          178.2   180.2   ``scan_in[13]``         5.9    7.9
   func   scan out                470     ``scan_out[12]``        208.5   210.5   ``scan_out[7]``         73.9   76.0
   func   scan in (chain 15)      900     ``scan_in[15]``         893.0   895.0   ``scan_in[15]``         75.5   77.5
   func   scan out (chain 15)     900     ``scan_out[15]``        874.1   876.1   ``scan_out[15]``        133.5  135.5
   shift  activation in           376     ``act_valid``           9183.4  9185.4  ``act_data[230]``       31.3   33.3
   shift  activation out          376     ``act_ready``           9300.1  9302.1  ``act_ready``           250.0  252.1
   shift  pass-through in         470     ``pt_in[351]``          9234.5  9236.5  ``pt_in[208]``          41.6   43.6
   shift  pass-through out        470     ``pt_out[427]``         9291.7  9293.7  ``pt_out[467]``         66.1   68.1
   shift  code in                 470     ``code_data[5]``        9235.6  9237.6  ``code_data[127]``      45.4   47.4
   shift  code out                470     ``code_credit``         9282.3  9284.3  ``code_credit``         180.5  182.5
   shift  result in               376     ``res_ready``           9103.6  9105.6  ``res_ready``           51.0   53.0
   shift  result out              376     ``res_data[9]``         9409.4  9411.4  ``res_data[37]``        80.1   82.1
   shift  AHB in                  900     ``ahb_hsize[2]``        8423.2  8425.2  ``ahb_hwdata[19]``      28.1   30.1
   shift  AHB out                 900     ``ahb_hrdata[5]``       8851.8  8853.8  ``ahb_hrdata[10]``      93.3   95.3
   shift  scan in                 3000    ``scan_in[3]``          6707.2  6709.2  ``scan_in[13]``         5.9    7.9
   shift  scan out                3000    ``scan_out[12]``        6737.5  6739.5  ``scan_out[7]``         73.9   76.0
   shift  scan in (chain 15)      3000    ``scan_in[15]``         6793.0  6795.0  ``scan_in[15]``         75.5   77.5
   shift  scan out (chain 15)     3000    ``scan_out[15]``        6774.1  6776.1  ``scan_out[15]``        133.5  135.5
   shift  scan enable             3000    ``scan_en@core_clk``    3900.9  3902.9  ``scan_en@core_clk``    72.0   74.0
   shift  scan enable (chain 15)  3000    ``scan_en@fabric_clk``  6118.2  6120.2  ``scan_en@fabric_clk``  104.2  106.2
   =====  ======================  ======  ======================  ======  ======  ======================  =====  =====

.. table:: Slack at TT, model and block, release 1.3.1 (ps)

   =====  ======================  ======  ======================  ======  ======  ======================  =====  =====
   Mode   Interface               Budget  Setup port              Model   Block   Hold port               Model  Block
   =====  ======================  ======  ======================  ======  ======  ======================  =====  =====
   func   activation in           376     ``act_valid``           233.1   235.1   ``act_data[508]``       21.5   23.5
   func   activation out          376     ``act_ready``           333.6   335.6   ``act_ready``           165.3  167.3
   func   pass-through in         470     ``pt_in[351]``          259.4   261.4   ``pt_in[208]``          27.1   29.1
   func   pass-through out        470     ``pt_out[427]``         295.5   297.5   ``pt_out[68]``          41.0   43.1
   func   code in                 470     ``code_data[5]``        261.2   263.2   ``code_data[127]``      30.6   32.6
   func   code out                470     ``code_credit``         297.2   299.2   ``code_credit``         116.5  118.5
   func   result in               376     ``res_ready``           179.5   181.5   ``res_ready``           30.9   32.9
   func   result out              376     ``res_data[9]``         402.9   404.9   ``res_data[37]``        56.3   58.3
   func   AHB in                  900     ``ahb_hsize[2]``        607.8   609.8   ``ahb_hwdata[19]``      15.8   17.8
   func   AHB out                 900     ``ahb_hrdata[31]``      911.3   913.3   ``ahb_hrdata[10]``      62.4   64.4
   func   scan in                 470     ``scan_in[0]``          256.0   258.0   ``scan_in[13]``         14.1   16.1
   func   scan out                470     ``scan_out[12]``        270.5   272.5   ``scan_out[7]``         52.0   54.0
   func   scan in (chain 15)      900     ``scan_in[15]``         937.3   939.3   ``scan_in[15]``         48.4   50.4
   func   scan out (chain 15)     900     ``scan_out[15]``        925.6   927.7   ``scan_out[15]``        90.2   92.2
   shift  activation in           376     ``act_valid``           9292.1  9294.1  ``act_data[508]``       21.5   23.5
   shift  activation out          376     ``act_ready``           9392.6  9394.6  ``act_ready``           165.3  167.3
   shift  pass-through in         470     ``pt_in[351]``          9318.4  9320.4  ``pt_in[208]``          27.1   29.1
   shift  pass-through out        470     ``pt_out[427]``         9354.5  9356.5  ``pt_out[68]``          41.0   43.1
   shift  code in                 470     ``code_data[5]``        9320.2  9322.2  ``code_data[127]``      30.6   32.6
   shift  code out                470     ``code_credit``         9356.2  9358.2  ``code_credit``         116.5  118.5
   shift  result in               376     ``res_ready``           9238.5  9240.5  ``res_ready``           30.9   32.9
   shift  result out              376     ``res_data[9]``         9461.9  9463.9  ``res_data[37]``        56.3   58.3
   shift  AHB in                  900     ``ahb_hsize[2]``        8607.8  8609.8  ``ahb_hwdata[19]``      15.8   17.8
   shift  AHB out                 900     ``ahb_hrdata[31]``      8911.3  8913.3  ``ahb_hrdata[10]``      62.4   64.4
   shift  scan in                 3000    ``scan_in[0]``          6785.0  6787.0  ``scan_in[13]``         14.1   16.1
   shift  scan out                3000    ``scan_out[12]``        6799.5  6801.5  ``scan_out[7]``         52.0   54.0
   shift  scan in (chain 15)      3000    ``scan_in[15]``         6837.3  6839.3  ``scan_in[15]``         48.4   50.4
   shift  scan out (chain 15)     3000    ``scan_out[15]``        6825.6  6827.7  ``scan_out[15]``        90.2   92.2
   shift  scan enable             3000    ``scan_en@core_clk``    4697.0  4699.0  ``scan_en@core_clk``    39.5   41.5
   shift  scan enable (chain 15)  3000    ``scan_en@fabric_clk``  6339.3  6341.3  ``scan_en@fabric_clk``  71.6   73.6
   =====  ======================  ======  ======================  ======  ======  ======================  =====  =====

.. table:: Slack at FF, model and block, release 1.3.1 (ps)

   =====  ======================  ======  ======================  ======  ======  ======================  =====  =====
   Mode   Interface               Budget  Setup port              Model   Block   Hold port               Model  Block
   =====  ======================  ======  ======================  ======  ======  ======================  =====  =====
   func   activation in           376     ``act_valid``           292.7   294.7   ``act_data[508]``       12.3   14.3
   func   activation out          376     ``act_ready``           388.5   390.5   ``act_ready``           116.1  118.1
   func   pass-through in         470     ``pt_in[351]``          303.2   305.2   ``pt_in[192]``          14.6   16.6
   func   pass-through out        470     ``pt_out[427]``         329.1   331.1   ``pt_out[186]``         26.2   28.2
   func   code in                 470     ``code_data[43]``       304.3   306.3   ``code_data[0]``        18.7   20.7
   func   code out                470     ``code_credit``         340.7   342.7   ``code_credit``         79.0   81.0
   func   result in               376     ``res_ready``           242.4   244.4   ``res_ready``           16.1   18.1
   func   result out              376     ``res_data[9]``         433.5   435.5   ``res_data[37]``        43.5   45.5
   func   AHB in                  900     ``ahb_hsize[2]``        708.9   710.9   ``ahb_hwdata[19]``      7.7    9.7
   func   AHB out                 900     ``ahb_hrdata[31]``      943.5   945.5   ``ahb_hrdata[10]``      43.9   46.0
   func   scan in                 470     ``scan_in[0]``          299.8   301.8   ``scan_in[11]``         14.0   16.0
   func   scan out                470     ``scan_out[12]``        303.7   305.7   ``scan_out[4]``         36.4   38.4
   func   scan in (chain 15)      900     ``scan_in[15]``         960.9   962.9   ``scan_in[15]``         32.4   34.4
   func   scan out (chain 15)     900     ``scan_out[15]``        954.7   956.7   ``scan_out[15]``        63.7   65.7
   shift  activation in           376     ``act_valid``           9351.7  9353.7  ``act_data[508]``       12.3   14.3
   shift  activation out          376     ``act_ready``           9447.5  9449.5  ``act_ready``           116.1  118.1
   shift  pass-through in         470     ``pt_in[351]``          9362.2  9364.2  ``pt_in[192]``          14.6   16.6
   shift  pass-through out        470     ``pt_out[427]``         9388.1  9390.1  ``pt_out[186]``         26.2   28.2
   shift  code in                 470     ``code_data[43]``       9363.3  9365.3  ``code_data[0]``        18.7   20.7
   shift  code out                470     ``code_credit``         9399.7  9401.7  ``code_credit``         79.0   81.0
   shift  result in               376     ``res_ready``           9301.4  9303.4  ``res_ready``           16.1   18.1
   shift  result out              376     ``res_data[9]``         9492.5  9494.5  ``res_data[37]``        43.5   45.5
   shift  AHB in                  900     ``ahb_hsize[2]``        8708.9  8710.9  ``ahb_hwdata[19]``      7.7    9.7
   shift  AHB out                 900     ``ahb_hrdata[31]``      8943.5  8945.5  ``ahb_hrdata[10]``      43.9   46.0
   shift  scan in                 3000    ``scan_in[0]``          6828.8  6830.8  ``scan_in[11]``         14.0   16.0
   shift  scan out                3000    ``scan_out[12]``        6832.7  6834.7  ``scan_out[4]``         36.4   38.4
   shift  scan in (chain 15)      3000    ``scan_in[15]``         6860.9  6862.9  ``scan_in[15]``         32.4   34.4
   shift  scan out (chain 15)     3000    ``scan_out[15]``        6854.7  6856.7  ``scan_out[15]``        63.7   65.7
   shift  scan enable             3000    ``scan_en@core_clk``    5067.7  5069.7  ``scan_en@core_clk``    22.4   24.4
   shift  scan enable (chain 15)  3000    ``scan_en@fabric_clk``  6459.4  6461.4  ``scan_en@fabric_clk``  53.9   55.9
   =====  ======================  ======  ======================  ======  ======  ======================  =====  =====

Resets
======

``core_rst_n`` and ``fabric_rst_n`` are active low and may be asserted and
released at any time, since each is synchronized inside the block. Both clocks
must run during either reset, because each reset is also carried to the other
domain's side of the crossing. The two resets may overlap in any way.

* Hold ``core_rst_n`` low for at least 16 ``core_clk`` cycles.
* Hold ``fabric_rst_n`` low for at least 8 ``fabric_clk`` cycles.

If edge k is the first ``core_clk`` edge that samples ``core_rst_n`` low,
a beat or flit taken at edges k to k+2 is lost, a result taken then is valid,
and none is transferred from edge k+3. If edge k is the first ``fabric_clk``
edge that samples ``fabric_rst_n`` low, an AHB address phase at edges k to k+2
starts normally, and a data phase that has not ended by edge k+3 ends with the
ERROR response by edge k+5, the access performed once or not at all. From 8
fabric cycles after the later release of the two resets, every AHB access
completes normally. The interface specification, section Resets, gives what
each reset clears and each port around it.

Your top must keep two rules:

* Reset the code link's sender with ``core_rst_n`` (its credit count to 0, its
  link stages emptied), and release it no later than the block.
* Restart the activation source at a vector boundary after a core reset.

After a core reset ``act_ready`` stays low until ``VEC_LEN`` and
``ROW_COUNT`` have each had a legal write. The sign patterns survive either
reset but are undefined at power-up, so load them before the first vector.

The slave's state register has no reset, so a four-state simulation of the
netlist must give it a value at time 0.

Code link sender
================

The block's landing FIFO holds F = 8 flits. It returns 8 credits, one per
cycle, after a core reset, then one for each flit that leaves the FIFO. The
sender sends one flit (``code_valid`` high for one cycle) for each credit and
never without one, sends the flits of each vector in row order, exactly R
times L/64 of them, and for the full rate answers a credit within 4 cycles at
the block's pins. Any register stage that you put on the link counts against
those 4 cycles. A slower sender is still correct but lowers the rate.

Scan
====

There are 16 chains, chain i from ``scan_in[i]`` to ``scan_out[i]``. Chains 0
to 14 are on ``core_clk`` and hold 822 or 823 flops each, and chain 15 is on
``fabric_clk`` with 89 flops. To shift, hold ``scan_en`` at 1 and run both
clocks at 10 ns (100 MHz), and change ``scan_en`` within its budget (section
Port budgets). A load takes 823 shift cycles, about 8.2 us. Hold
``scan_en`` at 0 in functional mode. The chains are stitched in placement
order, latest clock group first and the port registers last, so their
lengths can change by a few flops from one layout to the next.

Pass-through bus
================

``pt_out`` equals ``pt_in`` of exactly two ``core_clk`` cycles earlier, in
every state of the block and through either reset. The two register stages
have no reset and no clock gate, and no logic of the block reads the bus.

Estimates
=========

These figures rest on assumptions rather than on models of the real parts:

* The memories have a typical Liberty view only. The block's sign-off times
  them at SS and FF with that view and a 10% derate, and the models take the
  view without the derate.
* The memories' power is the specification's figure, 4 mW for each
  ``fakeram_256x128``, 3 mW for each ``fakeram7_64x256`` and 1 mW for the
  ``fakeram7_128x64``, 18 mW in all. The 60.0 mW and the IR drop above include
  it.
* The logic power follows the activity of the workload run at TT.
