===============================
Markaryd-GEMV integration notes
===============================

The slice is a flat ASAP7 macro, 250.29 um wide and 166.86 um tall, with six
SRAMs inside. The outline comes from the trial synthesis and is meant to stay
as it is through sign-off. The routed layout passes sign-off, built by
``make signoff`` through the hold ECO (runs folder, Sign-off from a clean
checkout, and the hold ECO). What the ports do is given in the
Markaryd-GEMV interface specification. These notes give what you must provide
around the block at the top level.

Ports and pins
==============

.. list-table::
   :header-rows: 1
   :widths: 22 32 10 36

   * - Interface
     - Ports
     - Edge
     - Pins
   * - activation link
     - ``act_valid``, ``act_ready``, ``act_data[511:0]``
     - north
     - M5, interleaved with ``pt_in`` in element order, 0.240 um apart
   * - pass-through bus
     - ``pt_in[511:0]``
     - north
     - M5, interleaved with ``act_data``
   * - pass-through bus
     - ``pt_out[511:0]``
     - south
     - M5, each bit at the same x as its ``pt_in`` bit
   * - code link
     - ``code_valid``, ``code_data[127:0]``, ``code_credit``
     - west
     - M4 and M6 in turn, under the code buffers (y from about 1.6 to
       25.7 um)
   * - result link
     - ``res_valid``, ``res_ready``, ``res_data[43:0]``
     - east
     - M4, 0.48 um apart, beside the activation buffer row
   * - AHB-Lite slave
     - ``ahb_*``
     - south
     - M5, in the free slots between the ``pt_out`` pins
   * - clocks, resets, scan
     - ``core_clk``, ``fabric_clk``, ``core_rst_n``, ``fabric_rst_n``,
       ``scan_en``, ``scan_in[15:0]``, ``scan_out[15:0]``
     - south
     - M5, the clocks nearest the centre

Because ``pt_out`` stands under ``pt_in`` bit for bit, the attention-block bus
can run straight through. ``pt_out`` equals ``pt_in`` of exactly two core
cycles earlier in every state, resets included.

Clocks and the crossing
=======================

``core_clk`` (941 ps) clocks everything but the AHB-Lite slave, which runs on
``fabric_clk`` (2.0 ns). The two clocks are asynchronous, and the block needs
no phase relation between them. Each access crosses inside the block by a
four-phase request and acknowledge through two-flop synchronizers, with its
data held stable under the handshake. The block's constraints bound every path
between the clocks to one core period and drop the hold checks on them, and
each exception carries its reason in the SDC. Keep them when you time the
block in the top level.

Resets
======

``core_rst_n`` and ``fabric_rst_n`` are active low and may be asserted and
released at any time, because each is synchronized inside the block. Both
clocks must run during either reset, since a reset is also carried to the
other domain's side of the crossing. The specification's minimum lengths are:

* ``core_rst_n`` low for at least 16 ``core_clk`` cycles
* ``fabric_rst_n`` low for at least 8 ``fabric_clk`` cycles

If edge k is the first ``core_clk`` edge that samples ``core_rst_n`` low,
transfers at edges k, k+1 and k+2 may still complete and are lost, and none
completes from edge k+3. The fabric side behaves in the same way. The
interface specification, section Resets, gives what each reset clears and the
ports on either side of it.

The top level must keep two system rules:

* The code link's sender is reset by ``core_rst_n`` (its credit count to 0,
  its link stages emptied) and leaves reset no later than the block.
* The activation source restarts at a vector boundary after a core reset.

After a core reset ``act_ready`` stays low until ``VEC_LEN`` and
``ROW_COUNT`` have each had a legal write. The sign patterns are kept through
either reset but are undefined at power-up, so you must load them before the
first vector.

Code link sender
================

The block holds a landing FIFO of F = 8 flits and returns 8 credits, one per
cycle, after a core reset is released, then one credit for each flit that
leaves the FIFO. The sender must:

* send one flit (``code_valid`` high for one cycle) for each credit and never
  send without one
* send the flits of each vector in row order, exactly R times L/64 of them
* answer a credit within 4 cycles for the full rate, so that a credit pulse at
  edge t gives a flit sampled by the block at edge t+4 at the latest

The 4 cycles are counted at the block's pins, so any register stages that you
put on the link in either direction count against them. F = 8 covers the
7-cycle credit loop derived in the Markaryd-GEMV slice specification, section
Code link, landing FIFO and F. A slower sender is still correct but lowers the
rate. With four decoders the sweep drains one flit every two cycles, so the
link runs at half its peak rate during a long sweep.

Port budgets
============

The specification's limits are external delays in ``func`` mode, counted from
the mean clock arrival at the block's registers. Setup is timed at SS (0.63 V,
100 C) with these delays, and hold also at FF with an external delay of 0.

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

Inputs are timed with a ``BUFx4_ASAP7_75t_L`` driver and outputs with a 4 fF
load, 8 fF on ``code_credit`` and the AHB outputs. The project gives the scan
ports 470 ps on ``core_clk`` (chains 0 to 14) and 900 ps on ``fabric_clk``
(chain 15) in ``func`` mode, and 3 ns on each side in ``shift``. The reset
inputs need no budget at the top level.

Scan
====

There are 16 chains, chain i from ``scan_in[i]`` to ``scan_out[i]``. Chains 0
to 14 are on ``core_clk`` and hold 822 or 823 flops each in the signed-off
layout, and chain 15 is on ``fabric_clk`` with 89 flops. To shift, hold
``scan_en`` at 1 and run both clocks at 10 ns (100 MHz). A load takes 823
shift cycles. ``scan_en`` must be 0 in functional mode. The chains are
stitched in placement order, so their lengths can change by a few flops from
one layout to the next.

Power
=====

The block's supply pins are its M9 straps, 1.6 um wide, with VDD and VSS
alternating every 10.8 um. Signals inside route on M1 to M7, and M8 and M9
carry the grid. The specification's limit on static IR drop is 3% on each
rail, and it is this level's own share, because the top level's drop adds to
it. For IR the memories are taken at 4 mW for each ``fakeram_256x128``, 3 mW
for each ``fakeram7_64x256`` and 1 mW for the ``fakeram7_128x64``, 18 mW in
all. The logic power comes from the activity of the workload run. With the
M9 straps as sources, the block's own worst drop is 15.4 mV on VDD, 2.20% of
the 0.7 V typical supply, at 64.2 mW. Your bumps or straps above the block add
their own drop to this.

Hand-off views
==============

``make handoff`` writes the views of the signed-off layout to
``build/handoff/cpc4/``:

.. table:: Hand-off views

   ==============================  ==========================================
   File                            Contents
   ==============================  ==========================================
   ``gemv_slice.gds``              the layout, memories as empty cells
   ``gemv_slice.lef``              abstract with pins and obstructions
   ``gemv_slice_slow.lib``         timing model at SS
   ``gemv_slice_fast.lib``         timing model at FF
   ``gemv_slice_typical.lib``      timing model at TT
   ``gemv_slice.v``                final netlist
   ``gemv_slice.sdc``              ``func`` constraints with the built tree
   ==============================  ==========================================

Each timing model is written in a session that loads only its own corner, so
that the fast model keeps the fast clock-to-output, and from the constraints
without the port driving cell, so that no arc includes it. The routed SPEF is
``6_final.spef`` among the ECO variant's results. The views were written once
from the signed-off database; sign-off does not check them. The constraints by
mode are in the repository (``constraints/func.sdc`` and
``constraints/shift.sdc``).
