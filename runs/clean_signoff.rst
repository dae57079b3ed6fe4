Sign-off from a clean checkout, and the hold ECO
================================================

Run: ``make signoff THREADS=8`` in a fresh clone of commit e7af301 with an
empty ``build/``. It synthesised the current RTL, built the floorplan, grid,
placement, clock tree and routing, wrote the GDS, ran ``signoff run
signoff/gemv_slice.toml`` with every check in both modes, and then the
project's own scripts. The whole command took 102 minutes on 8 threads;
detailed routing took 44 minutes and 32 GB.

.. image:: signed_off.png
   :width: 600

The picture is the routed layout after the hold ECO. Two changes since the
second layout went into this run:

* The memory grid's halo in ``flow/pdn.tcl`` now stays 0.08 um inside the
  rows' halo. At the full 1.08 um, the VDD rail on the edge of the last row
  under a memory overlapped the halo by 3 nm, and pdngen dropped its vias to
  M5 over the memory's whole width. Under the west code buffer that rail had 1
  via stack in 22 um, and 6 after the change. This was the 3.05% drop of the
  second layout.
* ``flow/stray_sinks.tcl`` moved 6 registers that the tree builder had hung
  on a leaf buffer more than 40 um away.

Sign-off, lines from the report::

    PASS  routing      6 of 6 items passed, 664 s
    PASS  drc          3 of 3 items passed, 1122 s
    PASS  lvs          7 of 7 items passed, 207 s
    PASS  gatesim      24 of 24 items passed, 844 s
    PASS  power        4 of 4 items passed, 782 s
    PASS  mutants      2 of 2 items passed, 1152 s
    OPEN  slack        30 of 36 items passed, 156 s
            fail hold/func/SS: -0.014739 ns (at least 0), u_passthrough.pt_out[347]$_DFF_P_/QN to u_act_buffer.ab_rd_data[600]$_DFF_P_/SI; 2 of 26041 endpoints miss
            fail hold/func/FF: -0.008508 ns (at least 0), u_passthrough.pt_out[347]$_DFF_P_/QN to u_act_buffer.ab_rd_data[600]$_DFF_P_/SI; 1 of 26041 endpoints miss
    FAIL  rtl          fail pending/registers: nothing fails under the pending row gemv_slice:rtl:registers: remove the row
    FAIL  ir           fail pending/drop/VDD: nothing fails under the pending row gemv_slice:ir:drop/VDD: remove the row
    FAIL  clocks       fail pending/slew/*/TT: nothing fails under the pending row gemv_slice:clocks:slew/*/TT: remove the row
    OPEN  record       error run: runs/signoff.csv has no row for gemv_slice
    SIGNOFF FAIL gemv_slice (not signed off): 23 passed; failed: rtl, ir, clocks; open: slack, record

The three failures are pending rows with nothing left under them: the RTL
check, the IR drop and the clock slew all pass on this layout. The hold misses
at SS, TT and FF are the same two scan steps in both modes. Each starts at a
``pt_out`` register, which the port-register tree clocks at 285 ps, and ends
on the scan input of a register behind a clock gate, clocked at 378 ps, with
only the 93 ps of the flop and the wire between them. The flow's hold repair
at global route left every endpoint at 15.0 ps or more by its estimate, so
extraction after detailed routing read these two about 30 ps worse.

The project's scripts all passed on this database::

    PASS: scan shift simulation of .../cpc4/6_final.odb in 111 s, chain lengths 823 823 823 823 823 823 823 823 823 823 823 823 823 823 822 89
    count_vt: SLVT share 0.0% of 84459 cells, within 35%
    check_floorplan: all passed

The four-state reset check (``make xcheck``) passed as well.

==============================  ==============  ==============
Figure                          Second layout   Clean checkout
==============================  ==============  ==============
setup WNS, SS func              +24.9 ps        +27.5 ps
hold WNS, SS / FF               -5.3 / -0.0 ps  -14.7 / -8.5 ps
port register skew, SS          within 47 ps    44.7 ps (limit 47.05)
clock skew / latency, SS        179 / 352 ps    137 / 347 ps
clock-pin slew, TT              125 ps          25.1 ps (limit 60)
static IR drop, VDD             3.05%           2.20% (15.4 mV)
power (workload, TT)            64.1 mW         64.1 mW
placed cells                    84,468          84,459
cell area                       12,477 um2      12,477 um2
utilization                     50.1%           50.1%
wire length                     590 mm          589 mm
router and DRC markers          0 and 0         0 and 0
==============================  ==============  ==============

The same run measured line and branch coverage of 99.54% and 99.50% from the
bench runs, and killed 29 of 30 mutants and 16 of 20 control mutants.

Hold ECO and the signed-off run
-------------------------------

The last hold misses are mended by a scripted stage on the routed database
(``flow/eco.tcl``, ``make eco``). It reads ``6_final.odb``, extracts it with
the kit's rules and reads the result into the slow and the fast corner, then
inserts delay cells with ``repair_timing -hold`` at a 6 ps margin. Only the
new cells are legalised, every other cell being held in place. The global
router routes the nets that the new cells touch, and the detailed router then
routes the block again along the guides. The stock final report and GDS steps
follow, as the variant ``cpc4_eco``, whose database and GDS are the ones that
sign-off reads. The extraction in this stage read exactly the slacks that
sign-off reported (hold -14.74 ps, setup +27.48 ps).

A first trial on the second layout kept the routed wires and gave the detailed
router guides only for the touched nets. Its first pass reported about 927,000
markers and 35 GB, with and without the other nets' guides, so that run was
stopped. With every signal and clock wire removed, the router converges as it
does at the routing stage.

The clone was then moved to commit 43974fd, which adds this stage and leaves
the inputs of every earlier stage unchanged, and ``make signoff
SIGNOFF_ARGS=--record`` ran the ECO stage, the sign-off command and the
project's scripts. The earlier stages were up to date by their content
stamps. The command took 82 minutes, the detailed route in the ECO 45 minutes
and 34 GB::

    ECO before: worst slack min -14.74, max 27.48
    [INFO RSZ-0046] Found 166 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 158 hold buffers.
    Detailed route, violations by iteration: 24619, 2485, 1399, 31, 3, 3, 0
    ECO after: worst slack min 4.94, max 26.12

Sign-off on the ECO layout::

    PASS  slack        36 of 36 items passed, 291 s
    PASS  clocks       16 of 16 items passed, 1436 s
    PASS  ir           2 of 2 items passed, 831 s
    PASS  gatesim      24 of 24 items passed, 1012 s
    PASS  drc          3 of 3 items passed, 1173 s
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS gemv_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The lock check is not applicable in a clone that has no lock folder beside
it. The project's scripts passed on the ECO database: the scan shift
simulation (16 chains, 128 s), the SLVT share (0% of 84,617 cells), the
floorplan check and the four-state reset check.

==============================  ==============  ==============
Figure                          Before the ECO  After the ECO
==============================  ==============  ==============
setup WNS, SS func              +27.5 ps        +26.1 ps
setup WNS, SS shift             +416 ps         +414 ps
hold WNS, SS / TT / FF          -14.7 / -8.3 /  +6.0 / +7.6 /
                                -8.5 ps         +4.9 ps
port register skew, SS          44.7 ps         45.0 ps (limit 47.05)
clock latency / skew, SS        347 / 137 ps    348 / 138 ps
clock-pin slew, TT              25.1 ps         25.4 ps (limit 60)
static IR drop, VDD             2.20%           2.20% (15.4 mV)
power (workload, TT)            64.1 mW         64.2 mW
placed cells                    84,459          84,617
cell area                       12,477 um2      12,493 um2
utilization                     50.1%           50.1%
wire length                     589 mm          590 mm
router and DRC markers          0 and 0         0 and 0
==============================  ==============  ==============

The port-register skew is the closest figure to its limit, 2 ps under it.

RTL freeze outline
------------------

``make outline`` on this run's synthesis (12,433 flops, 11,267.9 um2 of cells
as scan flops, 7,838.4 um2 of memories) gives at 47% starting utilization::

    Die 249.480 x 166.320 um, core 247.320 x 164.160 um, utilization 47.06%

This is the proposed outline for the RTL freeze: 249.48 um wide and 166.32 um
tall, 41,493 um2 of die. The layout of this run keeps the committed outline
from the trial synthesis, 250.29 x 166.86 um (41,763 um2), on which the same
netlist starts at 46.8%.

Not checked here: the hand-off views that ``make handoff`` then wrote from
this database, which sign-off does not read, and the release bars (``signoff
run --release``).
