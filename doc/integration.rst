=====================================
Markaryd-GEMV slice integration guide
=====================================

The slice is delivered as one flat ASAP7 macro, ``gemv_slice``, with its six
SRAMs and its own power mesh up to M9 inside. You place it whole, route to pins
on its four edges, join your grid to its M9 straps and time it from the views
that ``make handoff`` writes. What each port does is given in the
Markaryd-GEMV interface specification.

The figures in this guide come from the release 1.1 run: one ``make
signoff`` from an empty ``build/`` in a clean checkout, whose views ``make
handoff`` wrote, judged by ``signoff run --release`` (runs folder, record
Release 1.1). The die is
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
straps within 0.80% (5.6 mV) on each rail. The block draws 61.2 mW at TT with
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

.. table:: Clock insertion delay (ps), release 1.1 run

   ==============  ======  =====  ========  ======  =====
   Clock           Corner  Mean   Earliest  Latest  Skew
   ==============  ======  =====  ========  ======  =====
   ``core_clk``    SS      286.6  246.2     332.7    86.5
   ``core_clk``    TT      220.1  187.9     256.0    68.1
   ``core_clk``    FF      182.2  154.1     214.7    60.6
   ``fabric_clk``  SS       58.8   57.5      60.2     2.7
   ``fabric_clk``  TT       44.6   43.5      45.9     2.4
   ``fabric_clk``  FF       36.5   35.4      37.8     2.4
   ==============  ======  =====  ========  ======  =====

.. image:: ../runs/clock_tree.png
   :width: 640

The ``core_clk`` tree of the release layout, drawn straight from driver to
sink, with its 40 clock gates marked. The root enters at the centre of the
south edge.

Sign-off times the block with a ``BUFx4_ASAP7_75t_L`` driving each clock pin,
which puts the same registers about 25 ps later (311.6 ps mean at SS). The
registers behind the ports are balanced to within 5% of the period of the
mean (47 ps for ``core_clk``). Clock your own registers on the block's links
at about the block's mean insertion delay after the block's clock pin. The
port budgets then hold as stated below, and the long hold arcs of the model
(up to 242 ps at SS) are met by the clock arrival itself.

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
3 ns on each side in ``shift``. The reset inputs need no budget. The block's
own timing takes inputs from a ``BUFx4_ASAP7_75t_L`` and loads outputs with
4 fF, 8 fF on ``code_credit`` and the AHB outputs.

The files ``gemv_slice_MODE_CORNER.sdc`` state the same budgets against the
clock edge at the block's clock pin, which is what you see of the block. The
insertion delay of the register that the block's own constraints count from
is added to each input delay and taken from each output delay, late for
``-max`` and early for ``-min``. At SS, for instance, ``act_valid`` must arrive
within 686.2 ps of the ``core_clk`` edge at the block's pin (376 ps and a late
arrival of 310.2 ps) and must not change before 263.1 ps. The derates,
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
at its port equals the block's own less 2 ps. The header of each model says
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
  held at 1: setup and hold on ``scan_in`` and clock-to-output on
  ``scan_out``. The other ports keep the arcs that the block still times in
  shift, against the shift budget file's 10 ns clocks, so the same pins as in
  the ``func`` model have arcs.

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
ports at the three points of the check, from ``make handoff`` on the release
1.1 layout with this guide's scripts. Every entry lies between -15 and 0 ps.
The calibration's own points lie in the same range.

.. table:: Model less block slack at the three points, this guide's models (ps)

   ======  =====  ===============  ============  ============  ============  ============
   Corner  Mode   Point            In setup      In hold       Out setup     Out hold
   ======  =====  ===============  ============  ============  ============  ============
   SS      func   ``budget``       -2.0 to -2.0  -2.0 to -2.0  -2.7 to -1.7  -2.5 to -1.8
   SS      func   ``own_driver``   -3.6 to -2.0  -4.9 to -2.0  -2.7 to -1.7  -2.5 to -1.8
   SS      func   ``weak_driver``  -3.8 to -1.7  -2.4 to -0.7  -2.2 to -1.1  -3.1 to -1.8
   SS      shift  ``budget``       -2.0 to -2.0  -2.0 to -2.0  -2.7 to -1.7  -2.5 to -1.8
   SS      shift  ``own_driver``   -3.6 to -2.0  -4.9 to -2.0  -2.7 to -1.7  -2.5 to -1.8
   SS      shift  ``weak_driver``  -3.8 to -1.7  -2.4 to -0.7  -2.2 to -1.1  -3.1 to -1.8
   TT      func   ``budget``       -2.0 to -2.0  -2.0 to -2.0  -2.2 to -1.9  -2.1 to -2.0
   TT      func   ``own_driver``   -2.6 to -2.0  -3.7 to -2.0  -2.2 to -1.9  -2.3 to -2.0
   TT      func   ``weak_driver``  -2.5 to -1.9  -2.6 to -1.7  -2.3 to -1.7  -2.3 to -1.8
   TT      shift  ``budget``       -2.0 to -2.0  -2.0 to -2.0  -2.2 to -1.9  -2.1 to -2.0
   TT      shift  ``own_driver``   -2.6 to -2.0  -3.7 to -2.0  -2.2 to -1.9  -2.3 to -2.0
   TT      shift  ``weak_driver``  -2.5 to -1.9  -2.6 to -1.7  -2.3 to -1.7  -2.3 to -1.8
   FF      func   ``budget``       -2.0 to -2.0  -2.0 to -2.0  -2.1 to -1.9  -2.2 to -1.9
   FF      func   ``own_driver``   -2.3 to -2.0  -3.0 to -2.0  -2.1 to -1.9  -2.4 to -1.9
   FF      func   ``weak_driver``  -2.1 to -1.7  -2.6 to -2.0  -2.6 to -1.8  -2.3 to -1.4
   FF      shift  ``budget``       -2.0 to -2.0  -2.0 to -2.0  -2.1 to -1.9  -2.2 to -1.9
   FF      shift  ``own_driver``   -2.3 to -2.0  -3.0 to -2.0  -2.1 to -1.9  -2.4 to -1.9
   FF      shift  ``weak_driver``  -2.1 to -1.6  -2.6 to -2.0  -2.6 to -1.8  -2.3 to -1.4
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
``scripts/port_tables.py`` from the ports files of the release 1.1 views.
Sign-off's own figures include the driving cell and are lower on the inputs.
A timer that keeps only one of two clock-to-output arcs without a ``when``
condition loses the early arc, and with it up to 65 ps of output hold at SS.

.. table:: Slack at SS, model and block, release 1.1 (ps)

   =====  ===================  ======  ==================  ======  ======  ==================  =====  =====
   Mode   Interface            Budget  Setup port          Model   Block   Hold port           Model  Block
   =====  ===================  ======  ==================  ======  ======  ==================  =====  =====
   func   activation in        376     ``act_valid``       143.1   144.1   ``act_data[511]``   25.8   26.8
   func   activation out       376     ``act_ready``       217.7   218.7   ``act_ready``       273.1  274.1
   func   pass-through in      470     ``pt_in[131]``      188.2   189.2   ``pt_in[425]``      60.3   61.3
   func   pass-through out     470     ``pt_out[427]``     234.5   235.5   ``pt_out[184]``     63.3   64.3
   func   code in              470     ``code_data[63]``   174.6   175.6   ``code_data[39]``   42.3   43.3
   func   code out             470     ``code_credit``     243.1   244.1   ``code_credit``     168.2  169.2
   func   result in            376     ``res_ready``       51.1    52.1    ``res_ready``       43.1   44.1
   func   result out           376     ``res_data[12]``    330.4   331.4   ``res_data[23]``    89.4   90.4
   func   AHB in               900     ``ahb_haddr[4]``    395.6   396.6   ``ahb_hwdata[19]``  29.9   30.9
   func   AHB out              900     ``ahb_hrdata[27]``  855.8   856.8   ``ahb_hrdata[10]``  95.0   96.0
   func   scan in              470     ``scan_in[3]``      168.8   169.8   ``scan_in[8]``      12.7   13.7
   func   scan out             470     ``scan_out[12]``    213.3   214.3   ``scan_out[7]``     69.8   70.8
   func   scan in (chain 15)   900     ``scan_in[15]``     902.6   903.6   ``scan_in[15]``     64.9   65.9
   func   scan out (chain 15)  900     ``scan_out[15]``    876.2   877.2   ``scan_out[15]``    133.6  134.6
   shift  activation in        376     ``act_valid``       9206.8  9207.8  ``act_data[511]``   27.7   28.7
   shift  activation out       376     ``act_ready``       9272.0  9273.0  ``act_ready``       271.2  272.2
   shift  pass-through in      470     ``pt_in[131]``      9251.8  9252.8  ``pt_in[425]``      62.2   63.2
   shift  pass-through out     470     ``pt_out[427]``     9288.8  9289.8  ``pt_out[184]``     61.4   62.4
   shift  code in              470     ``code_data[63]``   9238.3  9239.3  ``code_data[39]``   44.2   45.2
   shift  code out             470     ``code_credit``     9297.4  9298.4  ``code_credit``     166.3  167.3
   shift  result in            376     ``res_ready``       9114.8  9115.8  ``res_ready``       45.0   46.0
   shift  result out           376     ``res_data[12]``    9384.8  9385.8  ``res_data[23]``    87.5   88.5
   shift  AHB in               900     ``ahb_haddr[4]``    8395.6  8396.6  ``ahb_hwdata[19]``  29.9   30.9
   shift  AHB out              900     ``ahb_hrdata[27]``  8855.8  8856.8  ``ahb_hrdata[10]``  95.0   96.0
   shift  scan in              3000    ``scan_in[3]``      6702.4  6703.4  ``scan_in[8]``      14.7   15.7
   shift  scan out             3000    ``scan_out[12]``    6737.7  6738.7  ``scan_out[7]``     67.9   68.9
   shift  scan in (chain 15)   3000    ``scan_in[15]``     6802.6  6803.6  ``scan_in[15]``     64.9   65.9
   shift  scan out (chain 15)  3000    ``scan_out[15]``    6776.2  6777.2  ``scan_out[15]``    133.6  134.6
   =====  ===================  ======  ==================  ======  ======  ==================  =====  =====

.. table:: Slack at TT, model and block, release 1.1 (ps)

   =====  ===================  ======  ==================  ======  ======  ==================  =====  =====
   Mode   Interface            Budget  Setup port          Model   Block   Hold port           Model  Block
   =====  ===================  ======  ==================  ======  ======  ==================  =====  =====
   func   activation in        376     ``act_valid``       248.9   249.9   ``act_data[300]``   19.8   20.8
   func   activation out       376     ``act_ready``       318.3   319.3   ``act_ready``       184.1  185.1
   func   pass-through in      470     ``pt_in[195]``      267.5   268.5   ``pt_in[376]``      37.0   38.0
   func   pass-through out     470     ``pt_out[427]``     295.8   296.8   ``pt_out[184]``     40.2   41.2
   func   code in              470     ``code_data[63]``   260.1   261.1   ``code_data[39]``   24.4   25.4
   func   code out             470     ``code_credit``     308.7   309.7   ``code_credit``     113.4  114.4
   func   result in            376     ``res_ready``       183.5   184.5   ``res_ready``       22.0   23.0
   func   result out           376     ``res_data[12]``    389.0   390.0   ``res_data[23]``    64.3   65.3
   func   AHB in               900     ``ahb_haddr[4]``    587.5   588.5   ``ahb_hwdata[19]``  17.3   18.3
   func   AHB out              900     ``ahb_hrdata[11]``  912.2   913.2   ``ahb_hrdata[10]``  63.6   64.6
   func   scan in              470     ``scan_in[3]``      254.2   255.2   ``scan_in[8]``      12.4   13.4
   func   scan out             470     ``scan_out[12]``    274.0   275.0   ``scan_out[7]``     50.1   51.1
   func   scan in (chain 15)   900     ``scan_in[15]``     943.9   944.9   ``scan_in[15]``     42.9   43.9
   func   scan out (chain 15)  900     ``scan_out[15]``    927.4   928.4   ``scan_out[15]``    90.2   91.2
   shift  activation in        376     ``act_valid``       9310.0  9311.0  ``act_data[300]``   22.4   23.4
   shift  activation out       376     ``act_ready``       9375.2  9376.2  ``act_ready``       181.5  182.5
   shift  pass-through in      470     ``pt_in[195]``      9328.6  9329.6  ``pt_in[376]``      39.7   40.7
   shift  pass-through out     470     ``pt_out[427]``     9352.7  9353.7  ``pt_out[184]``     37.6   38.6
   shift  code in              470     ``code_data[63]``   9321.2  9322.2  ``code_data[39]``   27.0   28.0
   shift  code out             470     ``code_credit``     9365.5  9366.5  ``code_credit``     110.8  111.8
   shift  result in            376     ``res_ready``       9244.7  9245.7  ``res_ready``       24.6   25.6
   shift  result out           376     ``res_data[12]``    9445.9  9446.9  ``res_data[23]``    61.7   62.7
   shift  AHB in               900     ``ahb_haddr[4]``    8587.5  8588.5  ``ahb_hwdata[19]``  17.3   18.3
   shift  AHB out              900     ``ahb_hrdata[11]``  8912.2  8913.2  ``ahb_hrdata[10]``  63.6   64.6
   shift  scan in              3000    ``scan_in[3]``      6785.3  6786.3  ``scan_in[8]``      15.0   16.0
   shift  scan out             3000    ``scan_out[12]``    6800.9  6801.9  ``scan_out[7]``     47.5   48.5
   shift  scan in (chain 15)   3000    ``scan_in[15]``     6843.9  6844.9  ``scan_in[15]``     42.9   43.9
   shift  scan out (chain 15)  3000    ``scan_out[15]``    6827.4  6828.4  ``scan_out[15]``    90.2   91.2
   =====  ===================  ======  ==================  ======  ======  ==================  =====  =====

.. table:: Slack at FF, model and block, release 1.1 (ps)

   =====  ===================  ======  ==================  ======  ======  ==================  =====  =====
   Mode   Interface            Budget  Setup port          Model   Block   Hold port           Model  Block
   =====  ===================  ======  ==================  ======  ======  ==================  =====  =====
   func   activation in        376     ``act_valid``       308.3   309.3   ``act_data[402]``   10.1   11.1
   func   activation out       376     ``act_ready``       376.9   377.9   ``act_ready``       130.9  131.9
   func   pass-through in      470     ``pt_in[195]``      309.7   310.7   ``pt_in[376]``      19.6   20.6
   func   pass-through out     470     ``pt_out[427]``     328.2   329.2   ``pt_out[186]``     25.9   26.9
   func   code in              470     ``code_data[63]``   303.7   304.7   ``code_data[108]``  11.9   12.9
   func   code out             470     ``code_credit``     345.5   346.5   ``code_credit``     79.2   80.2
   func   result in            376     ``res_ready``       254.3   255.3   ``res_ready``       8.4    9.4
   func   result out           376     ``res_data[12]``    422.1   423.1   ``res_data[23]``    49.7   50.7
   func   AHB in               900     ``ahb_haddr[4]``    693.4   694.4   ``ahb_hwdata[19]``  9.0    10.0
   func   AHB out              900     ``ahb_hrdata[11]``  944.9   945.9   ``ahb_hrdata[10]``  45.1   46.1
   func   scan in              470     ``scan_in[3]``      302.8   303.8   ``scan_in[8]``      10.3   11.3
   func   scan out             470     ``scan_out[12]``    306.0   307.0   ``scan_out[6]``     36.6   37.6
   func   scan in (chain 15)   900     ``scan_in[15]``     966.3   967.3   ``scan_in[15]``     29.3   30.3
   func   scan out (chain 15)  900     ``scan_out[15]``    956.6   957.6   ``scan_out[15]``    63.9   64.9
   shift  activation in        376     ``act_valid``       9367.9  9368.9  ``act_data[402]``   12.4   13.4
   shift  activation out       376     ``act_ready``       9435.3  9436.3  ``act_ready``       128.6  129.6
   shift  pass-through in      470     ``pt_in[195]``      9369.4  9370.4  ``pt_in[376]``      21.9   22.9
   shift  pass-through out     470     ``pt_out[427]``     9386.6  9387.6  ``pt_out[186]``     23.6   24.6
   shift  code in              470     ``code_data[63]``   9363.4  9364.4  ``code_data[108]``  14.2   15.2
   shift  code out             470     ``code_credit``     9403.9  9404.9  ``code_credit``     76.9   77.9
   shift  result in            376     ``res_ready``       9313.9  9314.9  ``res_ready``       10.7   11.7
   shift  result out           376     ``res_data[12]``    9480.5  9481.5  ``res_data[23]``    47.4   48.4
   shift  AHB in               900     ``ahb_haddr[4]``    8693.4  8694.4  ``ahb_hwdata[19]``  9.0    10.0
   shift  AHB out              900     ``ahb_hrdata[11]``  8944.9  8945.9  ``ahb_hrdata[10]``  45.1   46.1
   shift  scan in              3000    ``scan_in[3]``      6832.4  6833.4  ``scan_in[8]``      12.6   13.6
   shift  scan out             3000    ``scan_out[12]``    6834.4  6835.4  ``scan_out[6]``     34.3   35.3
   shift  scan in (chain 15)   3000    ``scan_in[15]``     6866.3  6867.3  ``scan_in[15]``     29.3   30.3
   shift  scan out (chain 15)  3000    ``scan_out[15]``    6856.6  6857.6  ``scan_out[15]``    63.9   64.9
   =====  ===================  ======  ==================  ======  ======  ==================  =====  =====

Resets
======

``core_rst_n`` and ``fabric_rst_n`` are active low and may be asserted and
released at any time, since each is synchronized inside the block. Both clocks
must run during either reset, because each reset is also carried to the other
domain's side of the crossing. The two resets may overlap in any way.

* Hold ``core_rst_n`` low for at least 16 ``core_clk`` cycles.
* Hold ``fabric_rst_n`` low for at least 8 ``fabric_clk`` cycles.

If edge k is the first ``core_clk`` edge that samples ``core_rst_n`` low,
transfers at edges k, k+1 and k+2 may still complete and are lost, and none
completes from edge k+3. The fabric side behaves in the same way. From 8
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
clocks at 10 ns (100 MHz). A load takes 823 shift cycles, about 8.2 us. Hold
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
  ``fakeram7_128x64``, 18 mW in all. The 61.2 mW and the IR drop above include
  it.
* The logic power follows the activity of the workload run at TT.
