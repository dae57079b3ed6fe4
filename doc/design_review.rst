=============
Design review
=============

The plan was reviewed against the requirements before any design work. The
review worked concrete cases through the plan and reported only faults it could
show, each with its failing case. Findings DR-1 to DR-12 come from the first
review of the plan, and R2-1 to R2-4 from a second review of the fixed plan.
The fixes are part of the Markaryd-GEMV slice specification and the
Markaryd-GEMV interface specification. Findings on the layout were first
judged at the trial synthesis and the trial placement at commit bdc1a59, and
were closed on the hold-ECO layout of the previous outline (record: Sign-off
from a clean checkout, and the hold ECO). The release layout at the freeze
outline passes the same checks (record: Closure at the freeze outline). The records are in
runs/. Finding E8P-1 comes from the comparison of the code format with the
published E8P12 codebook after the RTL freeze (record: Code format against the
published E8P12 codebook). Findings LC-1 to LC-5 come from the review of the late
change that adds ``code_overrun`` as a functional ECO on the release 1.2
layout (record: Release 1.3). The other findings are covered by testbench runs,
named by their plusargs as in Markaryd-GEMV verification, section Testbench
runs.

.. list-table::
   :header-rows: 1
   :widths: 6 30 9 27 28

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - DR-1
     - Beat 0's sign word was read a beat early, before the tile was
       sampled, so after a tile switch or a pattern load every row sum was
       wrong.
     - serious
     - Each beat reads its sign word in the cycle it enters the rotation,
       with the tile sampled at the vector's first beat.
     - ``+test=tiles``: patterns rewritten right after a reset and the
       vector sent at once, and a tile switch with word 0 rewritten between
       vectors
   * - DR-2
     - At full rate the pair stage needed three 15-bit beats held at once,
       and word 2k+1 of later pairs used wrong operands.
     - serious
     - Both halves of the pair stage are formed in one cycle, and the
       difference word is held one cycle for its write.
     - ``+test=workload`` (a 4096-element vector at full rate, 256 rows) and
       ``+test=golden``. Every run checks full-rate pairs through its
       results.
   * - DR-3
     - A flip folded into the stride-32 stage cannot give -(a+b), so a
       quarter of those outputs were wrong.
     - serious
     - The flip is its own step before the butterflies.
     - ``+test=rounding``: all four sign combinations on a stride-32
       butterfly
   * - DR-4
     - Clock gates kept the reset from idle units. A full landing FIFO
       stayed full and later overflowed, and a waiting first beat hung the
       slice.
     - serious
     - The gate enable includes the domain reset.
     - ``+test=gated_reset``: core reset with the FIFO full and the credits
       used up, with a pair's second beat outstanding, and with the sweep
       stopped by ``res_ready``, then full traffic
   * - DR-5
     - A toggle handshake slipped a phase after a fabric-only reset, so an
       access completed unperformed or was repeated.
     - serious
     - Four-phase handshake, both sides returned to idle by either reset,
       fixed core latency, ERROR while the core is in reset, minimum reset
       lengths derived from this path.
     - ``+test=ahb_reset``: each reset alone and both at each cycle of an
       access during a full-rate rotation, and an access in the first cycle
       after release
   * - DR-6
     - Port qualifiers outlived the reset by the synchronizer's cycles, so a
       beat could be dropped and the sender could end with F+1 credits.
     - moderate
     - The early reset clears ``act_ready``, ``code_credit`` and
       ``res_valid`` one cycle before the domain.
     - ``+test=link_reset``: core reset 1 to 4 edges after a transfer on
       each link, credits after the reset exactly 8
   * - DR-7
     - Illegal lengths or row counts hung the sweep or wrapped the buffer.
     - moderate
     - Illegal writes get ERROR, keep the value and set a sticky flag, with
       13-bit fields.
     - ``+test=registers``
   * - DR-8
     - Byte and halfword writes wrote all 32 bits.
     - moderate
     - Only aligned 32-bit accesses are taken, and any other gets ERROR.
     - ``+test=registers``
   * - DR-9
     - The band was sized from the midline cut of 576 nets (32 um), but the
       largest cut is 834 nets, with about 190 write-data nets more west of
       the macros.
     - serious
     - The band is 47 um tall, sized from the largest cut, and checked at
       global route at those cuts.
     - Trial placement: no overflow, usage 51% to 65% at the cuts with peaks
       of 97%. Only 63% of the rotation flops fit in the band. A 60 um band
       held 76% of them but gave a WNS of +11 ps, so 47 um is kept. Routed:
       no global-route overflow on any layer, detailed routing ends with no
       marker, and the sign-off ``routing`` and ``drc`` checks pass.
   * - DR-10
     - With the band at its true height, AB0 above AB1 did not fit the core
       height.
     - serious
     - The three activation macros stand in one row under the band.
     - Trial placement with the macros in one row and 25.7 um left under
       the code buffers, and the floorplan check in CI. Routed: the
       ``macros`` and ``placement`` checks pass, and the floorplan check
       passes on the placed database of the sign-off run.
   * - DR-11
     - The outline assumed about 7,000 um2 of cells, but the flops and adders
       of the stages alone come to that, and the rest of the logic brings
       utilization to 50 to 52%.
     - moderate
     - The outline is derived from the scan-replaced synthesis with the
       macros.
     - Trial synthesis: 11,366 um2 of cells, 250.29 x 166.86 um die,
       46.99% utilization. Freeze outline: 249.48 x 166.32 um, 47.06% on the
       frozen netlist and about 47.3% with the published code format,
       checked by the floorplan check. Routed in the release run: 51.3% with
       the clock tree and repair buffers (12,845 um2 of cells).
   * - DR-12
     - Stage s5 came to about 931 of 941 ps at SS.
     - moderate
     - s5 only registers and combines the group pairs, and the carry-propagate
       add moves into the accumulator loop.
     - Trial placement: WNS +55.6 ps, with the worst paths in the rotation
       and the dot array's half select. The accumulator loop showed +54 ps in
       earlier trial placements. Routed and extracted at SS on the hold-ECO
       layout of the previous outline: +99 ps into the accumulator, +192 ps
       from the s5 registers to it and +381 ps into s5, against a block WNS of
       +26.1 ps in the rotation. In the release run the ten worst
       ``core_clk`` endpoints all lie in the rotation unit, the worst at
       +26.2 ps.
   * - R2-1
     - The code format was not fixed. "Even parity" could mean an even number
       of minus signs or an even coordinate sum, which decode opposite eighth
       signs (seven magnitudes of 1/2 and one of 3/2 with seven plus signs),
       and swapped fields would also pass if the RTL and the model agreed.
     - serious
     - The specification now fixes the bit fields, the offset polarity, the
       eighth sign by even coordinate sum and the ordered table rule. The
       model derives the table from the rule independently of the RTL's
       generated table. The format was later aligned with the published
       E8P12 codebook (E8P-1) and is now checked against figures computed
       from its published definition. No run against the reference's own
       code was made, because none of it runs here (it needs CUDA and
       PyTorch).
     - ``+test=golden`` and the model's self-check (``make model-check``),
       which compares published table entries and codes
   * - R2-2
     - A core reset alone in mid-traffic left the sender with its old
       credits plus F new ones, and a far bridge leaving reset late missed
       credit pulses.
     - serious
     - The sender is reset by ``core_rst_n`` and leaves reset no later than
       the block, the F credits come after the release, and the minimum
       reset covers the credit loop.
     - ``+test=link_reset``, 24 trials, and ``+test=resets +seed=1``
   * - R2-3
     - After a core reset a beat could enter before the length and row count
       were written, and a row count of 0 hung the block.
     - serious
     - The registers reset to legal values, ``act_ready`` stays low until
       ``VEC_LEN`` and ``ROW_COUNT`` are both written, and the source restarts
       at a vector boundary.
     - ``+test=registers``: ``act_ready`` low until both legal writes, in
       both orders
   * - R2-4
     - A sign write in the cycle after a pair's first beat pushed the last
       write to 10 cycles, so three wire stages would break the 12-cycle
       limit.
     - moderate
     - The worst case is stated as 10 cycles, and at most two wire stages
       may be added.
     - ``+test=tiles``: a sign store access in each of 14 cycles around a
       pair's first beat, and the RTL's 12-cycle assertion
   * - E8P-1
     - The code format did not follow the published E8P12 codebook, version
       1, so weights from its quantizer would have decoded wrongly. Against
       figures computed from the published definition, table entry 1 was
       m\ :sub:`0` = 1 instead of m\ :sub:`7` = 1, and 11 of 12 entries and
       15 of 16 codes differed. Code ``0x0101`` decoded to -5, 3, 3, 3, 3,
       3, 3, 3 instead of 1, 1, 1, 1, 1, 1, 1, -7, and only ``0x0000`` agreed.
     - serious
     - The index moves to bits 15:8. The parity of the sign byte selects the
       offset, sign 0 is inferred from bits 7:1, and the other signs follow
       the published interleaved order, with s\ :sub:`7` corrected by the
       magnitude parity. The table holds the ball of squared norm 10 in
       lexicographic order and the 29 published padding entries. The link
       carries the quantizer's 16-bit index with no storage offset.
     - The model's self-check on the published table entries and codes
       (``make model-check``), and ``+test=codebook``, which runs the same
       codes through the block
   * - LC-1
     - The ECO stage must route only the nets it touched and keep every
       other wire, but the detailed router does not start from kept wiring on
       this block (about 930,000 markers in the first pass of the timing ECO
       stage's trial), so routing and DRC fail or the route does not
       converge.
     - serious
     - ``flow/route_touched.py`` holds every other net as special wiring in a
       scratch session read from the DEF, routes the touched nets there and
       copies their wiring back, and fails if a held net's wiring changed.
       Held nets whose M1 or M2 wiring crosses a new cell are routed again
       with the touched nets, since they blocked its pins.
     - The ECO run's routing, DRC and ``frozen`` reports with the nets
       rerouted, the method's trials in the record Release 1.3, and
       ``scripts/wiring_diff.py`` against the release 1.2 database
   * - LC-2
     - The flag's tests were planned as new runs, but ``design.json`` already
       lists twelve, the bench's limit, and an extra bench is not run on
       gates or at release.
     - serious
     - The checks go into the existing runs of the patched bench:
       ``+test=link_reset``, ``+test=gated_reset``, ``+test=registers``, and a
       bit-10 check at the end of every run.
     - ``make overrun-bench`` (in CI) on the patched RTL, and the ECO
       configuration's gate-level runs on its final netlist
   * - LC-3
     - A compare of "flits held plus credits not yet launched equals F"
       counts a credit from the edge it is launched, but a sender can use it
       two edges later at the earliest, so a flit right after reset or one
       cycle after a launch would not be flagged.
     - serious
     - The flag marks a flit when the flits since reset outnumber the
       credits launched through s-2. The compare adds the launches at s and
       s-1 from copies of the credit request, so the port net gains no load.
     - ``+test=link_reset`` (flit at m+3, at f+1, one edge after a mid-vector
       credit, the fastest legal sender), ``+test=gated_reset`` (one flit
       ahead until the buffers fill), and the model's self-check of the
       counter form
   * - LC-4
     - The ``STATUS`` table had bits 9:0, and the table of meeting requests
       said that a clear and a new error cannot meet, so the bench had
       nothing to test the flag against.
     - moderate
     - The interface specification adds bit 10, its rule, the flits that are
       and are not flagged, a set winning over a clear in the same cycle and
       a read in the cycle of a set returning the old value.
     - ``+test=registers``: clear, clear in the cycle of a set and one cycle
       before and after, read in the cycle of a set and one cycle later, core
       and fabric reset
   * - LC-5
     - ``[frozen]`` without ``clock_tree`` would let the ECO change the tree
       unseen, and a new flop behind a FIFO slot's clock gate would be wrong.
     - moderate
     - ``clock_tree`` is kept, with only the new flops under ``except``. The
       new flops sit on ``clknet_leaf_199_core_clk_regs``, whose sinks are all
       register-file flops and which reaches ``core_clk`` through buffers
       alone.
     - The ``frozen`` check with its ``except`` list, and the clock report of
       the ECO layout against release 1.2
