First routed layout and full sign-off run
=========================================

Run: ``make final`` (clock tree, global and detailed route, fill, GDS) on the
4-decoder build, then ``signoff run signoff/gemv_slice.toml`` with every check,
in both modes. The flow's settings are those committed with this record,
except ``flow/grt_setup.tcl`` (wider hold and slew margins at global route),
which was added after it for the hold and slew misses and has not been routed
yet. The RTL is that of commit 4a8d60f (before the AHB slave encoding fix). Detailed
routing took 44 minutes on 8 threads and 32 GB.

.. image:: routed.png
   :width: 600

Clock tree and repair::

    Memory clocks: u_sign_store.u_memory on clknet_leaf_14_core_clk_regs, hold -36.1 ps, setup 486.0 ps, read 271.1 ps
    [INFO RSZ-0032] Inserted 910 hold buffers.
    worst slack max 1.97
    worst slack min 10.00

Detailed route::

    [INFO DRT-0199]   Number of violations = 23977.
    [INFO DRT-0199]   Number of violations = 2450.
    [INFO DRT-0199]   Number of violations = 37.
    [INFO DRT-0199]   Number of violations = 1.
    [INFO DRT-0199]   Number of violations = 0.

Sign-off (20 checks passed; lines from the report)::

    PASS  gatesim      24 of 24 items passed, 953 s
    PASS  equiv        6 of 6 items passed, 95 s
    PASS  drc          3 of 3 items passed, 1235 s
    PASS  lvs          7 of 7 items passed, 285 s
    PASS  routing      6 of 6 items passed, 753 s
    FAIL  slack        34 of 36 items passed, 185 s
            fail hold/func/FF: -0.003082 ns (at least 0), u_passthrough.pt_out[182]$_DFF_P_/QN to u_dot_array.group[0].lanes.weights[37]$_DFF_P_/SI; 20 of 26047 endpoints miss
    FAIL  clocks       13 of 16 items passed, 1327 s
            fail port_skew/func/SS/core_clk: 0.076997 ns (at most 0.04705), u_passthrough.pt_out[488]$_DFF_P_/CLK at 0.436, mean 0.359; 265 of 2285 port registers over
    FAIL  electrical   11 of 13 items passed, 182 s
            fail slew/func/SS: 4 pins over; worst u_code_buffer.read_address[5]$_SDFF_PP0_/SI 0.4075 ns (at most 0.32)
    FAIL  rtl          5 of 6 items passed, 918 s
            fail registers: 4 of 20845 registers' next states differ from the RTL: u_ahb.ahb_hreadyout, u_ahb.ahb_hresp, u_ahb.state[0], u_ahb.state[2]
    ERROR power        the workload test=workload fails on the final netlist: ... no progress for 3000 cycles

==========================  ===================  ==============
Figure                      Trial placement      Routed
==========================  ===================  ==============
setup WNS, SS func          +55.6 ps (ideal)     +3.3 ps
hold WNS, FF                -14.6 ps             -3.1 ps (20 endpoints)
port register skew, SS      n/a                  77 ps (limit 47)
clock skew / latency, SS    n/a                  116 ps / 359 ps
clock-pin slew, TT          n/a                  30.2 ps (limit 60)
placed cells                75,747               81,863
cell area                   11,366 um2           12,190 um2
utilization                 47.0%                49.4%
wire length                 677 mm (global)      587 mm
router and DRC markers      n/a                  0 and 0
SLVT share                  0%                   0%
==========================  ===================  ==============

Cause of the functional failure. In the power run the AHB slave answered every
access with a zero-wait OKAY and read data 0, so no register was written and
the vector never started. A trace of the final netlist showed the slave's six
state flops all at 0. Synthesis had recoded the state machine one-hot, and the
one-hot logic has no exit from the all-zero code that a random power-up state
can give; the state register has no reset of its own because the reset acts
through the next-state logic. The binary RTL leaves unused codes through its
default branch. The ``rtl`` check found the same four registers. Gate-level
simulation passed only because its three random starts missed that code. The
fix keeps the binary encoding (``fsm_encoding`` set to none on the state
register, commit 69b8ae6); with it, Yosys finds no state machine to recode in
the design, and bench, coverage and mutants pass on the RTL. The layout has
not been rebuilt from the fixed RTL yet.

The crossing entries named RTL registers that the netlist calls otherwise
(``u_ahb.bridge_req``, ``u_bridge.bridge_rdata``); with the netlist's names,
structure and crossings pass on this database.

Project scripts on this database: the scan shift simulation passes all 16
chains (823 flops on each core chain, 92 on the fabric chain, 250 s) and the
SLVT share is 0% of 81,863 cells.

Open after this run, each listed in ``signoff/pending``: the hold misses on
scan-in paths and the four slew misses (ECO), the port register skew (the
pass-through rows at the north and south edges arrive late), power and IR
drop (waiting on the rebuilt layout), and the recorded figures.

Second layout, on the fixed RTL
-------------------------------

The flow was rerun from synthesis on the RTL with the AHB slave fix, with
``flow/port_clocks.tcl`` balancing the port registers and a global-route hold
margin of 15 ps. Detailed routing again ended with no violation (24,480,
2,516, 1,406, 40, 0 by iteration). Only the timing and layout groups were run
on it::

    FAIL  slack   hold/func/SS: -0.00533 ns, u_passthrough.pt_out[469]$_DFF_P_/QN to u_dot_array.beat_carry[9]$_DFF_P_/SI; 3 of 26041 endpoints miss
    FAIL  clocks  slew/func/TT: 125.36 ps (at most 60), u_rotation.entry_beat[471]$_DFF_P_/CLK; 1 of 12433 pins over
    OPEN  ir      drop/VDD: 3.0504 % (at most 3), 21.4 mV at (1.701, 25.65)
    figures: setup_slack_ns=0.024903 hold_slack_ns=-0.00533 cell_area_um2=12477 power_mw=64.102

Port register skew, electrical and power now pass (power 64.1 mW, an estimate,
since the memories' power is the specification's figure). The stray clock sink
is moved by ``flow/stray_sinks.tcl``, added after this run and not yet routed.
The functional, logic and deck groups have not been rerun on this layout.
