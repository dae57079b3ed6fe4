=====================================
Markaryd-GEMV slice integration guide
=====================================

The slice is delivered as one flat ASAP7 macro, ``gemv_slice``, with its six
SRAMs and its own power mesh up to M9 inside. You place it whole, route to pins
on its four edges, join your grid to its M9 straps and time it from the views
that ``make handoff`` writes. What each port does is given in the
Markaryd-GEMV interface specification.

The figures in this guide come from the release 1.0.1 run: the layout of
release 1.0 rebuilt from an empty ``build/`` in a clean checkout, its views
written by ``make handoff`` and judged by ``signoff run --release`` (runs
folder, records Closure at the freeze outline and Release 1.0.1). The die is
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
under its budget file and fails unless, at every port, corner and mode, for
setup and for hold, the model's slack lies between the block's own and 15 ps
below it (``scripts/model_ports.py``). It then reads the views back and
fails unless the LEF's size equals the die in the database's DEF, every signal
pin lies on its edge and layer, the supply pins lie on M9 alone, the
obstructions cover exactly the routing layers, the pins of the LEF, the
netlist, each Liberty model and each SPEF agree in name, direction and bus
width, and all views name the same database and commit. A missing file or a
section it cannot parse is a failure. Removing the pin ``act_valid`` from a
copy of the abstract made it fail with ``FAIL: LEF has no port act_valid``,
and lowering the setup arc of ``act_valid`` in the SS model by 20 ps made it
fail with ``FAIL: slow func setup act_valid: model slack ... is above the
block's``. Both are faults in the sign-off configuration.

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
the supply, the block's own worst drop is 15.6 mV on VDD, 2.22% of the 0.70 V
typical supply. Your grid must therefore keep the drop at the block's M9
straps within 0.78% (5.4 mV) on each rail. The block draws 65.2 mW at TT with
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

.. table:: Clock insertion delay (ps), release 1.0.1 run

   ==============  ======  =====  ========  ======  =====
   Clock           Corner  Mean   Earliest  Latest  Skew
   ==============  ======  =====  ========  ======  =====
   ``core_clk``    SS      334.7  231.2     405.1   173.9
   ``core_clk``    TT      257.8  182.1     304.0   121.9
   ``core_clk``    FF      214.0  150.4     246.6    96.2
   ``fabric_clk``  SS       58.6   57.0      60.5     3.6
   ``fabric_clk``  TT       44.5   42.9      46.4     3.5
   ``fabric_clk``  FF       36.4   34.8      38.4     3.6
   ==============  ======  =====  ========  ======  =====

.. image:: ../runs/clock_tree.png
   :width: 640

The ``core_clk`` tree of the release layout, drawn straight from driver to
sink, with its 40 clock gates marked. The root enters at the centre of the
south edge.

Sign-off times the block with a ``BUFx4_ASAP7_75t_L`` driving each clock pin,
which puts the same registers about 24 ps later (358 ps mean at SS). The
registers behind the ports are balanced to within 5% of the period of the
mean (47 ps for ``core_clk``). Clock your own registers on the block's links
at about the block's mean insertion delay after the block's clock pin. The
port budgets then hold as stated below, and the long hold arcs of the model
(up to 286 ps at SS) are met by the clock arrival itself.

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
within 734.9 ps of the ``core_clk`` edge at the block's pin (376 ps and a late
arrival of 358.9 ps) and must not change before 310.4 ps. The derates,
the memories' included, and the driving cell are left out of these files,
since the models have the derates folded into their arcs and your cells drive
the pins.

What the Liberty models contain
-------------------------------

Each model starts from OpenROAD's ``write_timing_model`` on the extracted
layout, with propagated clocks, the mode's constraints and no driving cell on
any port. ``write_timing_model`` leaves out the 5% derates and gives each
output one clock-to-output arc from the late path, so on its own it reads
more slack than the block. ``scripts/calibrate_model.py`` therefore moves each
arc by the difference: the block and the raw model are timed port by port
under the same budget file, and every setup arc, hold arc and clock-to-output
arc is shifted so that the model's slack at its port equals the block's own
less 1 ps. The header of each model says what was moved and by how much.

* A setup or hold arc holds the data path from the pin to the register, the
  register's setup or hold time and the derates, with the capture clock's
  insertion delay subtracted. One scalar value serves every input slew.
* Each output has two clock-to-output arcs over the output load. The first,
  from the late path, times setup. The second, marked ``sdf_cond : "early"``,
  holds the earliest change and times hold. OpenSTA keeps both and takes the
  larger for setup and the smaller for hold. A timer that merges arcs of the
  same kind without a ``when`` condition must be given the early arcs for its
  hold analysis.
* ``min_clock_tree_path`` and ``max_clock_tree_path`` on ``core_clk`` and
  ``fabric_clk`` give the insertion delay over all clock sinks.
* No arc includes the clock uncertainty or any port delay.
* ``gemv_slice_CORNER.lib`` is the ``func`` model, with ``scan_en`` held at 0.
  ``scan_en`` has no arc, and neither has ``ahb_htrans[0]``, which the slave
  does not read.
* ``gemv_slice_shift_CORNER.lib`` is the ``shift`` model, with ``scan_en``
  held at 1: setup and hold on ``scan_in`` and clock-to-output on
  ``scan_out``. The other ports keep the arcs that the block still times in
  shift, against the shift budget file's 10 ns clocks, so the same pins as in
  the ``func`` model have arcs.

The calibration is exact at the budgets' operating point, which is an ideal
input edge and the loads of the budget file (4 fF, 8 fF on ``code_credit`` and
the AHB outputs). At another input slew or output load the arcs keep the
shape of ``write_timing_model``'s tables. Time the models with propagated
clocks. With ideal clocks OpenSTA takes the insertion delay out of the arcs
again (the macro clock tree delay in its reports).

The model against the block
---------------------------

``make handoff`` times every model under its own budget file, in a wrapper
that has the block's ports (``flow/model_ports.tcl``), and compares it port by
port with the block, timed in the same session as the raw model without the
driving cell (``scripts/model_ports.py``, which writes ``ports_CORNER.txt``).
``make check-views`` does the same again. At every port, corner and mode the
model's setup and hold slack lies between the block's and 15 ps below it.
The tables give the block's worst port of each budget line, with the slack
that the model and the block read there. They are written by
``scripts/port_tables.py`` from the ports files of the release 1.0.1 views.
Sign-off's own figures include the driving cell and are lower on the inputs.

Before the calibration, at SS in ``func``, the raw models read up to 32.8 ps
more setup slack than the block on the data ports (``act_valid``), up to
68.2 ps more hold slack on the outputs (``act_ready``) and up to 26.9 ps more
on the inputs (``scan_in[3]``). At TT the largest excess was 24.8, 48.1 and
20.8 ps, and at FF 20.4, 37.1 and 17.3 ps. ``core_rst_n``, bounded by a
``set_max_delay`` that ignores the clock latency, read 311.5 ps too much, and
``fabric_rst_n`` 56.9 ps. On the AHB outputs the raw models read up to
12.9 ps less setup slack than the block. Each arc's shift is the difference at
its port, so all of these now read the block's slack less 1 ps. A timer that
keeps only one of two clock-to-output arcs without a ``when`` condition loses
the early arc, and with it up to 69 ps of output hold at SS.

.. table:: Slack at SS, model and block, release 1.0.1 (ps)

   =====  ===================  ======  ==================  ======  ======  ==================  =====  =====
   Mode   Interface            Budget  Setup port          Model   Block   Hold port           Model  Block
   =====  ===================  ======  ==================  ======  ======  ==================  =====  =====
   func   activation in        376     ``act_valid``       111.3   112.3   ``act_data[511]``   16.6   17.6
   func   activation out       376     ``act_ready``       187.1   188.1   ``act_ready``       292.1  293.1
   func   pass-through in      470     ``pt_in[433]``      168.4   169.4   ``pt_in[366]``      52.4   53.4
   func   pass-through out     470     ``pt_out[427]``     271.0   272.0   ``pt_out[366]``     51.9   52.9
   func   code in              470     ``code_data[65]``   160.1   161.1   ``code_data[127]``  45.0   46.0
   func   code out             470     ``code_credit``     254.3   255.3   ``code_credit``     154.8  155.8
   func   result in            376     ``res_ready``       99.9    100.9   ``res_ready``       60.6   61.6
   func   result out           376     ``res_data[12]``    345.6   346.6   ``res_data[23]``    85.2   86.2
   func   AHB in               900     ``ahb_haddr[4]``    399.0   400.0   ``ahb_hwdata[19]``  28.3   29.3
   func   AHB out              900     ``ahb_hrdata[11]``  856.6   857.6   ``ahb_hrdata[10]``  95.5   96.5
   func   scan in              470     ``scan_in[3]``      153.1   154.1   ``scan_in[6]``      40.2   41.2
   func   scan out             470     ``scan_out[12]``    251.1   252.1   ``scan_out[7]``     62.2   63.2
   func   scan in (chain 15)   900     ``scan_in[15]``     905.1   906.1   ``scan_in[15]``     62.3   63.3
   func   scan out (chain 15)  900     ``scan_out[15]``    879.7   880.7   ``scan_out[15]``    130.9  131.9
   shift  activation in        376     ``act_valid``       9185.2  9186.2  ``act_data[511]``   4.6    5.6
   shift  activation out       376     ``act_ready``       9231.1  9232.1  ``act_ready``       304.1  305.1
   shift  pass-through in      470     ``pt_in[433]``      9242.4  9243.4  ``pt_in[366]``      40.4   41.4
   shift  pass-through out     470     ``pt_out[427]``     9315.0  9316.0  ``pt_out[366]``     63.9   64.9
   shift  code in              470     ``code_data[65]``   9234.0  9235.0  ``code_data[127]``  33.0   34.0
   shift  code out             470     ``code_credit``     9298.4  9299.4  ``code_credit``     166.8  167.8
   shift  result in            376     ``res_ready``       9173.9  9174.9  ``res_ready``       48.6   49.6
   shift  result out           376     ``res_data[12]``    9389.6  9390.6  ``res_data[23]``    97.2   98.2
   shift  AHB in               900     ``ahb_haddr[4]``    8399.0  8400.0  ``ahb_hwdata[19]``  28.3   29.3
   shift  AHB out              900     ``ahb_hrdata[11]``  8856.6  8857.6  ``ahb_hrdata[10]``  95.5   96.5
   shift  scan in              3000    ``scan_in[3]``      6697.0  6698.0  ``scan_in[6]``      28.2   29.2
   shift  scan out             3000    ``scan_out[12]``    6765.2  6766.2  ``scan_out[7]``     74.2   75.2
   shift  scan in (chain 15)   3000    ``scan_in[15]``     6805.1  6806.1  ``scan_in[15]``     62.3   63.3
   shift  scan out (chain 15)  3000    ``scan_out[15]``    6779.7  6780.7  ``scan_out[15]``    130.9  131.9
   =====  ===================  ======  ==================  ======  ======  ==================  =====  =====

.. table:: Slack at TT, model and block, release 1.0.1 (ps)

   =====  ===================  ======  ==================  ======  ======  ==================  =====  =====
   Mode   Interface            Budget  Setup port          Model   Block   Hold port           Model  Block
   =====  ===================  ======  ==================  ======  ======  ==================  =====  =====
   func   activation in        376     ``act_valid``       219.4   220.4   ``act_data[511]``   13.8   14.8
   func   activation out       376     ``act_ready``       302.6   303.6   ``act_ready``       193.9  194.9
   func   pass-through in      470     ``pt_in[433]``      256.1   257.1   ``pt_in[366]``      33.1   34.1
   func   pass-through out     470     ``pt_out[427]``     318.7   319.7   ``pt_out[101]``     35.4   36.4
   func   code in              470     ``code_data[65]``   249.2   250.2   ``code_data[127]``  30.3   31.3
   func   code out             470     ``code_credit``     317.8   318.8   ``code_credit``     100.5  101.5
   func   result in            376     ``res_ready``       213.8   214.8   ``res_ready``       39.0   40.0
   func   result out           376     ``res_data[12]``    401.5   402.5   ``res_data[23]``    61.2   62.2
   func   AHB in               900     ``ahb_haddr[4]``    590.0   591.0   ``ahb_hwdata[19]``  15.7   16.7
   func   AHB out              900     ``ahb_hrdata[11]``  912.1   913.1   ``ahb_hrdata[10]``  64.3   65.3
   func   scan in              470     ``scan_in[3]``      243.3   244.3   ``scan_in[6]``      26.7   27.7
   func   scan out             470     ``scan_out[12]``    298.0   299.0   ``scan_out[7]``     43.6   44.6
   func   scan in (chain 15)   900     ``scan_in[15]``     945.6   946.6   ``scan_in[15]``     41.4   42.4
   func   scan out (chain 15)  900     ``scan_out[15]``    929.8   930.8   ``scan_out[15]``    88.1   89.1
   shift  activation in        376     ``act_valid``       9288.5  9289.5  ``act_data[511]``   4.8    5.8
   shift  activation out       376     ``act_ready``       9351.6  9352.6  ``act_ready``       202.8  203.8
   shift  pass-through in      470     ``pt_in[433]``      9325.2  9326.2  ``pt_in[366]``      24.1   25.1
   shift  pass-through out     470     ``pt_out[427]``     9367.7  9368.7  ``pt_out[101]``     44.3   45.3
   shift  code in              470     ``code_data[65]``   9318.2  9319.2  ``code_data[127]``  21.4   22.4
   shift  code out             470     ``code_credit``     9366.8  9367.8  ``code_credit``     109.4  110.4
   shift  result in            376     ``res_ready``       9282.8  9283.8  ``res_ready``       30.1   31.1
   shift  result out           376     ``res_data[12]``    9450.5  9451.5  ``res_data[23]``    70.1   71.1
   shift  AHB in               900     ``ahb_haddr[4]``    8590.0  8591.0  ``ahb_hwdata[19]``  15.7   16.7
   shift  AHB out              900     ``ahb_hrdata[11]``  8912.1  8913.1  ``ahb_hrdata[10]``  64.3   65.3
   shift  scan in              3000    ``scan_in[3]``      6782.3  6783.3  ``scan_in[6]``      17.8   18.8
   shift  scan out             3000    ``scan_out[12]``    6817.0  6818.0  ``scan_out[7]``     52.6   53.6
   shift  scan in (chain 15)   3000    ``scan_in[15]``     6845.6  6846.6  ``scan_in[15]``     41.4   42.4
   shift  scan out (chain 15)  3000    ``scan_out[15]``    6829.8  6830.8  ``scan_out[15]``    88.1   89.1
   =====  ===================  ======  ==================  ======  ======  ==================  =====  =====

.. table:: Slack at FF, model and block, release 1.0.1 (ps)

   =====  ===================  ======  ==================  ======  ======  ==================  =====  =====
   Mode   Interface            Budget  Setup port          Model   Block   Hold port           Model  Block
   =====  ===================  ======  ==================  ======  ======  ==================  =====  =====
   func   activation in        376     ``act_valid``       280.0   281.0   ``act_data[511]``   8.6    9.6
   func   activation out       376     ``act_ready``       368.3   369.3   ``act_ready``       135.7  136.7
   func   pass-through in      470     ``pt_in[433]``      303.2   304.2   ``pt_in[366]``      18.3   19.3
   func   pass-through out     470     ``pt_out[427]``     345.2   346.2   ``pt_out[101]``     22.7   23.7
   func   code in              470     ``code_data[101]``  293.8   294.8   ``code_data[127]``  16.3   17.3
   func   code out             470     ``code_credit``     355.2   356.2   ``code_credit``     69.3   70.3
   func   result in            376     ``res_ready``       273.2   274.2   ``res_ready``       22.2   23.2
   func   result out           376     ``res_data[12]``    435.8   436.8   ``res_data[23]``    48.6   49.6
   func   AHB in               900     ``ahb_haddr[4]``    695.0   696.0   ``ahb_hwdata[19]``  7.6    8.6
   func   AHB out              900     ``ahb_hrdata[11]``  944.8   945.8   ``ahb_hrdata[10]``  45.9   46.9
   func   scan in              470     ``scan_in[4]``      292.3   293.3   ``scan_in[6]``      15.4   16.4
   func   scan out             470     ``scan_out[12]``    324.2   325.2   ``scan_out[7]``     33.9   34.9
   func   scan in (chain 15)   900     ``scan_in[15]``     967.6   968.6   ``scan_in[15]``     28.5   29.5
   func   scan out (chain 15)  900     ``scan_out[15]``    958.6   959.6   ``scan_out[15]``    62.2   63.2
   shift  activation in        376     ``act_valid``       9347.2  9348.2  ``act_data[511]``   2.6    3.6
   shift  activation out       376     ``act_ready``       9419.1  9420.1  ``act_ready``       141.7  142.7
   shift  pass-through in      470     ``pt_in[433]``      9370.4  9371.4  ``pt_in[366]``      12.3   13.3
   shift  pass-through out     470     ``pt_out[427]``     9396.0  9397.0  ``pt_out[101]``     28.6   29.6
   shift  code in              470     ``code_data[101]``  9361.0  9362.0  ``code_data[127]``  10.3   11.3
   shift  code out             470     ``code_credit``     9405.9  9406.9  ``code_credit``     75.3   76.3
   shift  result in            376     ``res_ready``       9340.5  9341.5  ``res_ready``       16.2   17.2
   shift  result out           376     ``res_data[12]``    9486.6  9487.6  ``res_data[23]``    54.6   55.6
   shift  AHB in               900     ``ahb_haddr[4]``    8695.0  8696.0  ``ahb_hwdata[19]``  7.6    8.6
   shift  AHB out              900     ``ahb_hrdata[11]``  8944.8  8945.8  ``ahb_hrdata[10]``  45.9   46.9
   shift  scan in              3000    ``scan_in[4]``      6829.6  6830.6  ``scan_in[6]``      9.4    10.4
   shift  scan out             3000    ``scan_out[12]``    6845.0  6846.0  ``scan_out[7]``     39.9   40.9
   shift  scan in (chain 15)   3000    ``scan_in[15]``     6867.6  6868.6  ``scan_in[15]``     28.5   29.5
   shift  scan out (chain 15)  3000    ``scan_out[15]``    6858.6  6859.6  ``scan_out[15]``    62.2   63.2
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
  ``fakeram7_128x64``, 18 mW in all. The 65.2 mW and the IR drop above include
  it.
* The logic power follows the activity of the workload run at TT.
