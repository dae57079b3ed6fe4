Release 1.3
===========

Release 1.3 takes a late function change into the signed-off layout of
release 1.2 as a functional ECO: ``STATUS`` bit 10, ``code_overrun``, which
marks a code flit that no sender keeping the credit rule could have sent
(Markaryd-GEMV interface specification, section Overrun flag). The frozen
design's RTL, testbench and scripts are unchanged, so ``make`` still builds
release 1.2, and the change is ``eco/code_overrun.patch`` on a copy of the
sources. One ``make signoff`` built both layouts in one clone and gave SIGNOFF
PASS for both configurations, ``frozen``, ``equiv`` and ``rtl`` included for
the ECO, and ``signoff run --release`` on the ECO configuration then gave
SIGNOFF PASS with 31 checks, 11 of 11 faults and 16 of 16 record figures.
Setup at SS came out 0.22 ps under the release 1.2 figure (section Targets).

The run
-------

A fresh clone of 0940083 (release 1.2's record commit, whose layout inputs
equal 222e885's) ran ``make eco THREADS=4`` with the layout stages at
``LAYOUT_THREADS`` = 12 from an empty ``build/``, from 23:52 to 03:58, beside
the ECO's development and trials. Its final database has the GDS digest of
release 1.2 (``scripts/gds_digest.py``, a58bde4e...), so the start database and
the names in the ``[frozen]`` except list are those of release 1.2. The clone
was then moved to e699e98, where every layout stage of release 1.2 read up to
date, and ran ``make signoff THREADS=4 LAYOUT_THREADS=12
SIGNOFF_ARGS=--record`` from 03:58 to 06:09 (131 minutes): the release 1.2 views, sign-off
and scripts beside the ECO's synthesis, ECO stage, views, sign-off and
scripts::

    SIGNOFF PASS gemv_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    SIGNOFF PASS gemv_slice_overrun: 30 passed; not applicable: antenna, rebuilt, levels, record
    figures: cells_added=43 cells_removed=3 cells_resized=0 cells_moved=0 nets_rerouted=174

The release 1.2 configuration read the figures of its record again (setup
+25.9 ps, hold +4.6 ps at FF, 83,364 cells, 60.05 mW).

The ECO stage
-------------

.. table:: ECO stage, from the release 1.2 database to the final database and GDS

   =================================================  =======
   Step                                               Minutes
   =================================================  =======
   synthesis of the patched copy (before the stage)   5.1
   cone patch and placement                           0.9
   routing of the patch's nets                        11.6
   extraction                                         0.9
   timing, hold repair, placement of the repair       3.9
   routing of the repair's nets                       4.8
   final report and GDS                               7.6
   total, database to database and GDS                29.9
   =================================================  =======

``scripts/eco_cones.py`` found 3 added registers
(``u_code_ingress.credit_launched``, ``u_code_ingress.credit_launched_before``,
``u_csr.code_overrun``) and one altered, ``u_csr.read_data[10]``, the register
file's read data, whose cone gains the ``STATUS`` case. Their cones hold 55
cells, 17 of them synthesis buffers, which the patch leaves out by joining
their nets. ``flow/overrun_patch.tcl`` copied 41 cells in and removed the 3
gates of the old read path of bit 10 (``_115690_`` OAI22x1, ``_115691_``
NAND2x1, ``_115692_`` OA21x2). The repair added 2 hold cells. No start cell
moved or was resized.

.. table:: Cells added by the ECO stage

   =====  ===========================================================
   Count  Cells
   =====  ===========================================================
   3      SDFHx1 (the new flops, as scan flops)
   10     INVx1
   3      each of AND3x1, AND4x1, AO21x1, OR5x1
   2      each of AND2x2, MAJx2, NAND2x1, OA21x2, OR2x2
   1      each of AND5x1, AO22x1, NOR2x1, OA211x2, OAI22x1, OR4x1
   2      hold cells of the repair, at ``u_rotation.pair_first[585]``
          and ``[587]``
   =====  ===========================================================

The three flops sit on ``clknet_leaf_199_core_clk_regs``, whose sinks are all
register-file flops and which reaches ``core_clk`` through buffers alone, at
(78.4, 35.2), (66.6, 38.2) and (67.3, 41.2) um, and were put into chain 3
between ``u_csr.vec_rows[9]`` and ``vec_rows[11]``, which now holds 826 flops.
The copies of the credit request sit 13 um from their compare logic, since
the leaf's place decides theirs. 638 filler and decap cells were taken out
around the new cells and the gaps filled again.

Routing. The patch touched 74 nets (38 new). The routing step also took up
91 held nets whose M1 or M2 wiring crossed a new cell, and routed the 165 to
0 violations around 85,552 held nets (1,578,470 shapes). The repair touched 4
nets and took up 3 more (one of them a clock net over a new hold cell). In
all 174 nets differ from release 1.2 (``nets_rerouted``).
``scripts/wiring_diff.py`` against the release 1.2 database finds the same
174: 171 of the 172 routed nets (one came back with its old wiring) and the 3
nets that went with the removed gates. Every other net's wiring is equal to
release 1.2's.

Timing in the stage. With its own extraction, the repair step read hold
+4.58 ps at FF (the figure of release 1.2's sign-off) with two endpoints under
the 6 ps margin, both of release 1.2, and setup on the patch's nets at
+210 ps, so no setup repair ran. After the repair: hold +6.08 ps.

Targets
-------

.. table:: Release 1.3 against release 1.2

   =============================================  ======================  ==================================
   Figure                                         Release 1.2             Release 1.3 (target)
   =============================================  ======================  ==================================
   ``signoff run --release``, ECO configuration   none                    SIGNOFF PASS, 31 checks, ``frozen``,
                                                                          ``equiv`` and ``rtl`` passing: met
   cells moved / removed / added                  none                    0 / 3 (the old read path) / 43 (at
                                                                          most 100): met
   nets rerouted                                  none                    174 (at most 300), every other
                                                                          net's wiring equal: met
   setup at SS, ``func``                          +25.9 ps                +25.68 ps (at least +25.9): missed
   setup on the touched paths                     none                    +33.3 ps at SS over the 172 routed nets (at least +30): met; hold +14.4 ps (``func``) and +16.4 ps (``shift``) at FF on them
   hold at FF, both modes                         +4.6 ps                 +6.07 ps (at least +6.0): met
   hold cells ahead of a branch point on the      0                       1 (``hold12535``, the ECO's repair):
   100 worst setup paths                                                  ``make setup-path-holds`` fails
   register skew at SS (sign-off)                 84.3 ps                 83.8 ps: within the record
   port registers from the mean                   29.85 ps                29.87 ps (at most 30.9): met
   power at TT                                    60.05 mW                60.05 mW: met
   IR drop                                        2.20%                   2.20%: met
   clock-pin slew at TT                           30.3 ps                 30.3 ps: met
   ECO stage                                      none                    29.9 min (at most 45): met
   ``make signoff``, both configurations          4 h 16 min              4 h 6 min (1.2 stages, slowed by the trials beside them; 3 h 13 min in release 1.2) and 2 h 11 min: 6 h 17 min (at most 5 h 15): missed
   models against the block, 17 points            -4.4 to -0.8 ps         -4.4 to -0.8 ps; every table within
                                                                          0.90 ps of release 1.2's: met
   LEF                                                                    equal apart from its header: met
   scan chains                                    16 chains, 823/822      chain 3 826 flops, shift simulation
                                                                          passes on the ECO netlist: met
   CI, the ECO's bench included                   21 min 5 s once         20 min 30 s at the head, with the
                                                                          ``--release`` run beside it; not timed
                                                                          on an idle machine
   =============================================  ======================  ==================================

The project's scripts on the ECO layout: the scan shift simulation (all 16
chains, chain 3 with 826 flops, 406 s), the four-state check on the patched
RTL, the Vt count (0% SLVT of 83,404 cells), the clock report (register skew
87.2 ps at SS against 87.7 ps, mean insertion 318.2 ps as before),
``make overrun-touched`` and ``make overrun-check-views`` (17 views, models
within the window at 187,170 port rows, ``compare_views: PASS``) passed.
``make setup-path-holds`` failed (below), so ``make signoff`` ended with
status 2. Hold cells: 5,148 (5,146 in release 1.2).

Setup. The worst path is the one of release 1.2, ``res_ready`` to
``u_result_queue.res_data[37]``, which the ECO did not touch. Its input delay
counts from the register nearest the mean clock arrival, and that reference
moved 0.2 ps later (``input external delay`` 710.8 to 711.0 ps) because the
three new sinks load ``clknet_leaf_199_core_clk_regs`` and its wiring was
routed again. Every input port path moved with it. A fix would take the
0.2 ps back on that path by sizing, or place the new flops on a leaf that
carries no port-register weight; neither was tried.

Trials of the routing method
----------------------------

The method was judged on the release 1.2 database before the ECO stage was
written, with ``flow/route_touched.py`` at 4 threads:

* 255 nets in and around the register block (among them the clock leaf
  ``clknet_leaf_205_core_clk_regs`` and a net of the ``scan_en`` tree, 49
  pins), their wiring destroyed, and three new buffers. The first run made the
  held wires special wires of shape type NONE, which the detailed router reads
  as paths half a width longer at each end. It reported 0 violations, but a
  separate ``check_drc`` of the result found 14 corner-spacing errors between
  touched and held nets. With shape type STRIPE, read as the exact box, the
  router went from 163 to 15, 3 and 0 violations in four iterations, in
  14.4 minutes and 7.4 GB, the same tiled ``check_drc`` gave the same 186
  markers as the release 1.2 database, none on a touched net, and
  ``scripts/wiring_diff.py`` found only the 255 touched nets changed.
* The first end-to-end trial of the ECO stage routed the 74 nets of the patch
  alone and stayed at 4 shorts on M2 from the fourth iteration to the end:
  held M2 wiring crossed the pins of new cells placed where spacers had been,
  and the router cannot move a held net. The script now routes again the held
  nets whose M1 or M2 wiring crosses a cell that only touched nets reach
  (``ROUTE_RELEASE_CROSSING=1``). On the same patch that took 91 more nets and
  routed to 0 violations in 22 minutes at 4 threads.
* The repair step first extracted in its own session and wrote the database
  after. The extractor orders every net's wiring anew (each of the 85,717
  nets' wire encoding changed), and the next routing step failed on a held net
  with a ``SHORT`` path. Extraction is now a step of its own whose database is
  not kept.
* The same trial first read 487 hold misses at FF and a worst of -14.9 ps,
  because the constraints were sourced before the extraction was read, so the
  port budgets counted from the register nearest the mean arrival of a tree
  without wires. With the extraction read first, the trial read +4.58 ps, the
  figure of release 1.2's sign-off, and two endpoints under 6 ps.

Hold cell ahead of a branch point. One of the two hold cells of the repair,
``hold12535``, went on the branch from ``u_rotation.stride1[585]`` into the
gate ``_075746_``, which reaches ``u_rotation.pair_first[585]`` and 12 other
endpoints. The endpoint-first repair frees the net of ``stride1[585]`` because
it also loads a scan input, and the resizer put the delay ahead of the gate. It
lies on one of the 100 worst setup paths, so ``make setup-path-holds`` fails
(release 1.2 had none). A delay cell on the endpoint's own pin
(``insert_buffer -load_pins``) would avoid it; this was not tried.

Not done
--------

* ``signoff run signoff/gemv_slice_overrun.toml --release -j 10`` ran on the
  same build from 06:11 to 07:03 and ended in SIGNOFF PASS: 31 passed, the
  lock included, faults 11 of 11, record 16 of 16.
* ``make signoff`` ran in a clone moved from 0940083 to e699e98 after the
  release 1.2 layout stages, whose inputs are equal at both commits. A single
  ``make signoff`` of one commit from an empty ``build/`` was not run.
* The gate-level runs of the ECO configuration run the patched bench on the
  final netlist, and the timed register cases calibrate the crossing there
  too. The 14 hand-made mutants of the new logic were run on the RTL only.
