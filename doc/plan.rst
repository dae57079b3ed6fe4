==================================
Markaryd-GEMV slice specification
==================================

The Markaryd-GEMV slice (``gemv_slice``) is the rotated 2-bit-weight
matrix-vector slice of the LLM serving accelerator, which carries 64 of them.
It takes an activation vector of up to 4096 INT8 elements, rotates it into a
12-bit activation buffer and then sweeps the weight rows. The rows stream in
as 16-bit E8 lattice codes of eight weights each, and the slice returns one
exact 32-bit sum for every row. A 512-bit bus of the attention block crosses
the slice from north to south through two register stages and is not touched
by the slice's logic.

The block is hardened flat in ASAP7 as one level, at 941 ps on the core clock
(1.0625 GHz), with six SRAM macros. It is built with four code decoders
(``CODES_PER_CYCLE`` = 4), and the layout of release 1.2 holds 83,364 placed cells.
What you see at the ports and registers is given in the Markaryd-GEMV interface
specification. This document gives the function, the pipelines, the clocks and
resets, test, power and the floorplan, and derives the main sizes and margins.
Figures before routing come from the trial synthesis and the trial placement
at commit bdc1a59. Routed figures come from the release run at the freeze
outline, built from a clean checkout (record: Closure at the freeze outline),
unless a table names another run.

.. table:: Fixed names

   ==================  ========================================================
   Item                Name
   ==================  ========================================================
   Level, top module   ``gemv_slice``
   Clocks              ``core_clk`` at 941 ps, ``fabric_clk`` at 2.0 ns
   Resets              ``core_rst_n``, ``fabric_rst_n``, active low, one per
                       domain
   Modes               ``func`` (the main mode), ``shift`` (scan shift, both
                       clocks at 10 ns)
   Sizing parameter    ``CODES_PER_CYCLE``, legal values 4 and 8, built with 4
   Throughput figure   the workload run prints ``FIGURE decode_rate_pct``, read
                       as ``bench_decode_rate_pct``
   ==================  ========================================================

Function
========

Rotation
--------

A vector has L elements, where L is the value of ``VEC_LEN``, a multiple of
128 from 128 to 4096. It arrives as L/64 beats of 64 elements, and beats 2k
and 2k+1 form pair k. Each pair is rotated in four steps.

1. Sign flip. Element i of beat b is negated when bit i of sign word
   64t + b is 1, where t is the tile sampled for the vector. The flipped pair
   is x, with beat 2k in x\ :sub:`0` to x\ :sub:`63` and beat 2k+1 in
   x\ :sub:`64` to x\ :sub:`127`.
2. Transform. The 128-point Walsh-Hadamard transform in Sylvester order gives
   y\ :sub:`i` = sum over j of (-1)\ :sup:`popcount(i AND j)` x\ :sub:`j`,
   for i and j from 0 to 127. It is built from butterflies (a, b) to
   (a + b, a - b) on the elements i and i + s with bit s of i clear, for the
   strides s = 64 (the pair stage), 32, 16, 8, 4, 2 and 1.
3. Rounding. Each y is divided by 8 with round-half-to-even.
4. Saturation to the 12-bit range -2048 to 2047.

The results y\ :sub:`0` to y\ :sub:`63` go to activation buffer word 2k and
y\ :sub:`64` to y\ :sub:`127` to word 2k+1. Word b therefore holds the rotated
elements 64b to 64b + 63. Because the magnitude of y is at most 128 times 128,
the rounded value lies between -2048 and 2048, and only +2048 saturates.

.. table:: Rounding examples

   ======  ======  ================================
   y       y / 8   stored
   ======  ======  ================================
   12      1.5     2
   20      2.5     2
   -12     -1.5    -2
   -20     -2.5    -2
   16380   2047.5  2047 (rounds to 2048, saturated)
   -16384  -2048   -2048
   ======  ======  ================================

Weights and the magnitude table
-------------------------------

Each code carries an 8-bit index into a fixed 256-entry magnitude table and a
sign byte, whose parity also selects the offset. The code bit layout, the
inferred sign and the weight formula are in the interface specification,
section Code format. A decoder expands one code into eight odd weights in
quarter units, and ``CODES_PER_CYCLE`` decoders run side by side. The 5-bit
weight could hold -15 to 15, but the table never holds a magnitude of 7/2, so
the weights lie from -11 to 11.

The table is the one of the E8P12 codebook, version 1, as published in
"QuIP#: Even Better LLM Quantization with Hadamard Incoherence and Lattice
Codebooks", section on the E8P codebook, and in the QuIP# reference
implementation. An entry is a vector (m\ :sub:`0`, ..., m\ :sub:`7`) with
each m\ :sub:`j` from 0 to 2, standing for the coordinate magnitudes
a\ :sub:`j` = (2m\ :sub:`j` + 1)/2. Entries 0 to 226 are all the vectors
whose squared norm, the sum of a\ :sub:`j`\ :sup:`2`, is at most 10, in
ascending lexicographic order with m\ :sub:`0` most significant. Since every
coordinate is odd in half units, the squared norm is 2 + 2n\ :sub:`1` +
6n\ :sub:`2`, where n\ :sub:`v` counts the coordinates with m\ :sub:`j` = v.
The bound therefore admits the 163 vectors with no 5/2 and at most four 3/2,
and the 64 vectors with one 5/2 and at most one 3/2.

.. table:: Entries 0 to 226 by m\ :sub:`0`

   ===========  ==========  =====  =====================================
   m\ :sub:`0`  Entries     Count  First and last
   ===========  ==========  =====  =====================================
   0            0 to 147    148    (0, ..., 0) and (0, 2, 1, 0, ..., 0)
   1            148 to 218  71     (1, 0, ..., 0) and (1, 2, 0, ..., 0)
   2            219 to 226  8      (2, 0, ..., 0) and (2, 1, 0, ..., 0)
   ===========  ==========  =====  =====================================

Entries 227 to 255 pad the table with 29 vectors of squared norm 12, each
with five magnitudes of 3/2 and three of 1/2. They are a fixed list chosen by
the codebook's authors, not the result of a rule, and are given below as
2a\ :sub:`0` to 2a\ :sub:`7`. An earlier release of the reference held a
duplicate at entry 254, and the list below is the corrected one.

.. table:: Padding entries, 2a\ :sub:`j` for j from 0 to 7

   =====  ===============  =====  ===============  =====  ===============
   Entry  2a               Entry  2a               Entry  2a
   =====  ===============  =====  ===============  =====  ===============
   227    3 1 1 1 3 3 3 3  237    3 3 1 3 3 3 1 1  247    3 1 3 3 1 3 1 3
   228    1 3 1 1 3 3 3 3  238    3 3 1 3 3 1 3 1  248    1 3 3 3 1 1 3 3
   229    1 1 3 1 3 3 3 3  239    3 3 1 3 1 3 3 1  249    1 3 3 3 3 3 1 1
   230    1 1 1 3 3 3 3 3  240    3 3 1 3 3 1 1 3  250    1 3 3 3 3 1 3 1
   231    3 3 3 1 3 3 1 1  241    3 3 1 3 1 3 1 3  251    1 3 3 3 1 3 3 1
   232    3 3 3 1 3 1 3 1  242    3 3 1 3 1 1 3 3  252    1 3 3 3 3 1 1 3
   233    3 3 3 1 1 3 3 1  243    3 1 3 3 3 3 1 1  253    1 3 3 3 1 3 1 3
   234    3 3 3 1 3 1 1 3  244    3 1 3 3 3 1 3 1  254    1 1 3 3 1 3 3 3
   235    3 3 3 1 1 3 1 3  245    3 1 3 3 1 3 3 1  255    3 3 1 1 3 3 3 1
   236    3 3 3 1 1 1 3 3  246    3 1 3 3 3 1 1 3
   =====  ===============  =====  ===============  =====  ===============

Some entries to check a table against: entry 1 is m\ :sub:`7` = 1, entry 2
is m\ :sub:`7` = 2, entry 8 is m\ :sub:`5` = 1 and entry 163 is
(1, 0, 0, 0, 1, 1, 0, 0). The RTL stores each entry as 16 bits of
m\ :sub:`j` plus the parity of the sum of m\ :sub:`j`, which s\ :sub:`7`
needs. The table is generated from the rule and the padding list, and the
reference model derives its own copy independently.

Sweep and accumulation
----------------------

Row r takes L/64 flits, and flit b is multiplied with activation word b. The
beat sum is the sum over the 64 lanes of weight times rotated activation, and
the row sum adds the beat sums of all L/64 flits exactly in 32-bit two's
complement. The accumulator is cleared by the first beat of each row, and the
last beat pushes the row index and sum into the result queue. Results leave in
row order, vector after vector. The sum is in quarter weight units times the
units of the rotated activation, and the next block scales it.

.. table:: Widths through the reduction

   =======================================  =================  ==============
   Point                                    Largest magnitude  Width (signed)
   =======================================  =================  ==============
   Weight                                   11                 5
   Rotated activation                       2048               12
   Product                                  22,528             16
   Beat sum, 64 products                    1,441,792          22
   Row sum, 64 beats of a 4096-element row  92,274,688         28
   Accumulator                                                 32
   =======================================  =================  ==============

The accumulator cannot overflow, and it would not even with weights of 15.
With four decoders a beat is summed in two halves of 32 products, and the row
bound is the same.

Throughput
----------

Each decoder takes one code per cycle. With four decoders a flit (8 codes, 64
weights) takes two cycles, so the sweep handles 32 weights per cycle. A vector
of L elements and R rows takes about L/64 + 10 cycles to load and R times L/32
cycles to sweep. A vector's load waits until the sweep of the vector before it
has issued its last activation read, because the activation buffer has one
port. During a long sweep the code link carries one flit every two cycles on
average. The sender runs faster until the code buffers are full, and the
credits then come back at the sweep's rate.

The workload run of the testbench (``+test=workload``) measures the decode rate
defined in the interface specification, section Sweep rate, against the
specification's limit of 99.5%. It reads 100.00 on the RTL.

Number of decoders
------------------

The number of codes per cycle moves the area most, and the specification
accepts 4 to 8 once the trial synthesis gives the area. Both values were
synthesized (``make synth``) and placed at commit bdc1a59.

.. table:: Trial synthesis and placement by ``CODES_PER_CYCLE``

   ============================================  ===============  ===============
   Item                                          8                4
   ============================================  ===============  ===============
   all cells, with the 6 memories                88,469           74,890
   logic cells (no buffers, ties or memories)    83,917           71,812
   flops                                         13,127           12,436
   area in um2, with 7,838 of memories           19,759           18,029
   placed cells, taps left out                   87,993           75,747
   die in um                                     260.0 x 173.3    250.29 x 166.86
   ============================================  ===============  ===============

The block is built with 4, because its placed count is nearer the
specification's estimate of 52,000 cells. The price is half the sweep rate.

The planned size is the measured one: about 75,700 synthesized cells and about
88,700 placed cells at ``CODES_PER_CYCLE`` = 4 in the release run. The 52,000 of the
specification is its original estimate. Both counts are far over it, mainly
because the rotation unit alone maps to about 38,000 cells: about 6,500 flops
and about 8,500 adder bits, which synthesis maps for speed. The design is
neither padded nor cut to move the count. The flop count is close to the plan's 13,400. The specification's
ceiling of 104,001 synthesized logic cells (1.5 times 69,334) is met by both.

Units
=====

Every unit is one module in its own file. Memories, clock gates and
synchronizers sit behind wrappers.

====================  =========================================================
Unit                  Job
====================  =========================================================
``act_ingress``       two-entry skid buffer on the activation link,
                      ``act_ready`` from a register
``rotation_unit``     sign flip, six in-beat butterfly stages, the pair stage,
                      rounding, saturation and two buffer writes per pair
``sign_store``        wrapper of the 128x64 memory, two tiles of 64 words
``act_buffer``        wrapper of three 64x256 memories that form one 64-word by
                      768-bit buffer
``code_ingress``      input register, landing FIFO of F flits, credit return
``code_buffer``       wrapper of two 256x128 memories used as a ping-pong pair
``sweep_control``     row and beat counters, issue, admission against the
                      result queue
``code_decoder``      one code to eight weights, ``CODES_PER_CYCLE`` instances
``dot_array``         8 x ``CODES_PER_CYCLE`` lanes, products and the pipelined
                      reduction
``row_accumulator``   the single-cycle 32-bit accumulate loop
``result_queue``      Q finished rows, ``res_*`` outputs from registers
``ahb_slave``         AHB-Lite slave on the fabric clock
``reg_bridge``        the crossing between the two clocks
``csr``               the core-side registers
``passthrough_pipe``  two register stages from ``pt_in`` to ``pt_out``
``clock_gate``        wrapper of the kit's integrated clock gate
``sync_cell``         wrapper of the two synchronizer flops
``reset_sync``        reset synchronizer of one domain
====================  =========================================================

Pipelines
=========

Rotation pipeline
-----------------

Cycle 0 is the cycle in which a beat enters the pipeline from the skid buffer.
The sign word of the beat is read in that cycle, and every beat is flipped with
the word that is in the store when it enters. The two stages that span far
(strides 32 and 16) come first, while the values are still narrow, because the
butterfly stages commute.

=====  ===============================================================  =====
Cycle  Work                                                             Width
=====  ===============================================================  =====
0      beat enters, sign store read of word 64t + b                     8
1      sign flip, each element negated under its own sign bit           9
2      stride 32                                                        10
3      stride 16                                                        11
4      strides 8 and 4                                                  13
5      strides 2 and 1                                                  15
6      first beat of a pair to the pair register. For the second beat,  12
       sum and difference of the pair stage (16 bits), rounding and
       saturation into two word registers
7      write the sum word, address 2k
8      write the difference word, address 2k+1
=====  ===============================================================  =====

The flip needs 9 bits because -128 becomes 128, and each butterfly stage adds
one bit, since the largest magnitude doubles. Both halves of the pair stage are
formed in the same cycle because at full rate the next pair's first beat
reaches cycle 6 one cycle later. The rotation does not stall inside, because
the activation buffer has no other writer and no reader while a vector loads.
After the last beat of a vector is accepted, ``act_ready`` stays low until the
sweep of that vector has issued its last activation read.

**Latency.** The specification's limit is 12 cycles from the acceptance of the
second beat of a pair to its last buffer write, because the next layer waits
on it. The latency is derived as follows.

* A beat enters one cycle after it is accepted. Without bus traffic
  the difference word of a pair is therefore written 1 + 8 = 9 cycles after
  its second beat is accepted.
* A sign store access from the bus (a sign window read or a high-half write)
  takes the sign store port for one core cycle, in which no beat enters. When
  that cycle is the one after the first beat's acceptance, both beats enter
  one cycle late and the last write comes 10 cycles after the second beat's
  acceptance.
* Two bus accesses reach the core at least 13 core cycles apart, since each
  needs a full four-phase round trip through both synchronizers. At most one
  access can therefore fall between the acceptance and the entry of the beats
  of one pair. The skid buffer drops ``act_ready`` for one cycle after a lost
  entry cycle, and the delay does not build up from pair to pair.

The worst case is 10 cycles, which leaves 2 cycles under the limit. Placement
may add at most two wire stages to the rotation, and an assertion in the RTL
checks the 12-cycle limit on every pair.

Sweep pipeline
--------------

The sweep reads one 128-bit code word per flit and reduces its 64 products to
one beat sum. With four decoders the array has 32 lanes in four lane groups of
eight, and each flit is issued as two halves in consecutive cycles. The first
half takes codes 0 to 3 with activation values 0 to 31, the second codes 4 to 7
with values 32 to 63. The code word is read once and held in its register at
the code buffer for both halves. The activation word is read again for the
second half, because the macro holds its read data for one cycle only. Each
activation read is issued one cycle after its code read, so that both reach
the lanes in the same cycle.

=====  =======================================================================
Stage  Work
=====  =======================================================================
s0     read the code buffer (first half only)
s1     code word registered at the code buffer, activation buffer read issued
s2     each lane group selects its half of the code word, which is decoded
       (table lookup, inferred sign, offset), weights registered beside their
       lanes, activation word registered at its macro
s3     each lane group selects its half of the activation word, products as
       three shifted, signed copies of the activation, first carry-save levels
s4     remaining carry-save levels to one pair of rows per lane group
s5     group pairs registered beside the accumulator and combined into one
       carry-save pair
s6     accumulator, one 3:2 level and a 32-bit adder in a single-cycle loop,
       cleared by the first half of a row. The last half of a row pushes {row
       index, sum} into the result queue
=====  =======================================================================

A weight is (1 - 2o) + (1 - 2s\ :sub:`j`)(2 + 4m\ :sub:`j`), so a product is
the activation once under the offset's sign, twice under the coordinate's sign,
and four or eight times (or not at all) under the same sign. The table holds no
m\ :sub:`j` = 3, so the third copy is a single shift. Each lane group keeps its
own half-select flags, because one shared flag would drive every select in the
array. The accumulator loop is the densest logic in the block. For that reason
s5 only registers and combines the group pairs, and the carry-propagate add
happens once, in the loop. The datapath does not stall. ``sweep_control``
issues a flit only when it is in the read buffer and the vector is fully
loaded, issues the second half right after the first, and starts a row only
when the result queue has room for it and for every row still in flight. At
``CODES_PER_CYCLE`` = 8 the array has 64 lanes and takes a whole flit each
cycle, and the stages are the same without the half selects.

Code link, landing FIFO and F
-----------------------------

Credits count the slots of the landing FIFO. A credit is returned each time a
flit leaves the FIFO for a code buffer. F must cover the credit loop, or the
sender runs out of credits at full rate.

.. table:: Credit loop

   ===========================================  ===========
   Step                                         Core cycles
   ===========================================  ===========
   credit register to the pin                   1
   sender, from credit at its pin to flit out   up to 4
   input register                               1
   FIFO write, before the flit can leave        1
   loop                                         7
   ===========================================  ===========

The loop needs 7 credits in flight to carry one flit a cycle. F = 8 is the next
power of two and leaves one cycle of margin. The sender's limit of 4 cycles
and its other obligations are in the interface specification, section Code
link.

The code buffers are one write buffer and one read buffer of 256 flits each,
which is four rows of a 4096-element vector. The FIFO drains into the write
buffer while it has room. When the read buffer is empty, or empties in this
cycle, and the write buffer holds at least one flit, the two swap. Flit order
is kept, and row and vector boundaries fall anywhere in a buffer. Because the
write side fills at most as fast as the read side drains, the read side does
not wait at full rate. When the sweep pauses, the write buffer fills, the FIFO
stops draining and the credits stop, which holds the sender.

Result queue and Q
------------------

A row holds a place in the result queue from the cycle its first half issues
until its result has left the block. With ``res_ready`` high this takes at most
12 cycles for the shortest row (L = 128, two flits): 3 cycles for the other
three halves, 6 stages to the queue, 1 cycle in the queue, 1 in the output
register and 1 before the place is counted free. Such a row can start every 4
cycles, and at most 3 rows hold places at once. At ``CODES_PER_CYCLE`` = 8 the
same row takes 10 cycles and starts every 2, and 5 places are needed. Q = 8,
the next power of two, keeps the sweep from waiting on the queue at either
value while ``res_ready`` stays high.

Pass-through bus
----------------

``passthrough_pipe`` holds two register stages with no reset and no clock gate.
``pt_out`` therefore equals ``pt_in`` of two core cycles earlier in every state
of the block, reset included. The first stage stands in a row along the north
edge and the second along the south edge, each bit under its pin.

Memories
========

=================  ===================  =====  ============
Use                Macro                Count  Size (um)
=================  ===================  =====  ============
code buffers       ``fakeram_256x128``  2      16.72 x 84.0
activation buffer  ``fakeram7_64x256``  3      33.25 x 46.8
sign store         ``fakeram7_128x64``  1      16.72 x 21.6
=================  ===================  =====  ============

A code buffer word holds one flit. Sign store word 64t + b is the pattern of
beat b in tile t. An activation buffer word holds value j (12-bit two's
complement) in bits 12j + 11 to 12j, and macro m holds bits 256m + 255 to 256m
at the same address. Every macro has one port, its pins on the left edge on M4,
and read data registered inside the macro, which gives a read latency of one
cycle. The activation buffer is written only by the rotation unit during a load
and read only by ``sweep_control`` during a sweep, and the two do not overlap.
A macro's chip enable is high only in a cycle in which it is read or written.
No reset clears a memory. Two of the macros ship no simulation model, and the
project writes a model for each of the three types with the kit's pin names.

The macros come with one typical Liberty view (clock to output 218 ps, setup
and hold 50 ps). They are timed with a 10% derate, and every figure in the
table below is an estimate for that reason.

.. table:: Memory paths (estimates)

   ===================================  =======================================
   Path                                 Budget
   ===================================  =======================================
   code or activation read data to its  941 - 28 - 240 leaves about 670 ps for
   register (s1, s2)                    the wire and the register setup
   sign word to the flip in cycle 1     the same 670 ps, for the wire across
                                        the band and a 9-bit negation
   write data into the activation       941 - 28 - 55 leaves about 860 ps from
   buffer (cycles 7 and 8)              the word register
   ===================================  =======================================

No memory path was among the worst paths at the trial placement (section
Trial placement) or in the release run, whose ten worst ``core_clk`` endpoints
all lie in the rotation unit (record Closure at the freeze outline). Both rest
on the typical view of the macros.

Clocks, resets and modes
========================

Clocks
------

``core_clk`` clocks every datapath, the memories and the configuration
registers. ``fabric_clk`` clocks only the AHB-Lite slave and the fabric half
of the crossing. The two clocks are asynchronous, and the crossing is the only
path between them. Each SDC clock carries the name of its port.

==============  ======  =================  ================
Clock           Period  Setup uncertainty  Hold uncertainty
==============  ======  =================  ================
``core_clk``    941 ps  28 ps              8 ps
``fabric_clk``  2.0 ns  60 ps              8 ps
==============  ======  =================  ================

Every input is registered within a few microns of its pin, through a few gates
of qualification at most, and every output is driven from a register. The
share of the period left inside the block is the period less the external
delay and the setup uncertainty.

.. table:: Port budgets in ``func`` at SS, 0.63 V, 100 C

   =====================  ============  =================  ===========
   Ports                  Edge          External delay     Left inside
   =====================  ============  =================  ===========
   ``act_*``              north         376 ps in and out  537 ps
   ``pt_in``, ``pt_out``  north, south  470 ps             443 ps
   ``code_*``             west          470 ps in and out  443 ps
   ``res_*``              east          376 ps in and out  537 ps
   ``ahb_*``              south         900 ps in and out  1040 ps
   =====================  ============  =================  ===========

Resets
------

Each reset enters a ``reset_sync`` in its own domain. Two ``sync_cell`` flops
take the raw level and give the early reset, and one more register gives the
domain reset, which all logic uses synchronously. The early reset clears only
the registers behind ``act_ready``, ``code_credit`` and ``res_valid`` (with
``res_data``), one cycle before the rest of the domain, so that no transfer
completes and no credit leaves once the logic behind the port is being reset.
Only control state is reset: valid bits, counters, state machines, FIFO and
queue pointers, credits and the handshake levels. Datapath registers and
memories are not.

The ``clock_gate`` enable includes the domain reset, so that a reset reaches
registers behind a closed gate. Each domain reset is also passed through a
two-flop ``sync_cell`` into the other domain, where it returns that side of
the crossing to idle. What each reset does at the ports is given in the
interface specification, section Resets.

**Minimum lengths.** A reset must stay low until every clock, pipeline and
handshake that it clears is idle. A level that crosses a two-flop synchronizer
is acted on within 3 cycles of the receiving clock (phase and two flops).
Below, T\ :sub:`c` is 0.941 ns and T\ :sub:`f` is 2.0 ns.

.. table:: Core reset

   ===========================================================  =============
   Step                                                         Time
   ===========================================================  =============
   ``core_rst_n`` to the domain reset, synchronizer depth 3     3 T\ :sub:`c`
   domain reset seen by the fabric side of the crossing         3 T\ :sub:`f`
   fabric side drops its request                                1 T\ :sub:`f`
   core side sees the request low                               3 T\ :sub:`c`
   total, 13.6 ns                                               14.5 T\ :sub:`c`
   ===========================================================  =============

The code link must be clear as well. The last credit pulse can be seen at edge
k+2, where edge k is the first to sample the reset low, and the credit loop is
7 cycles, which empties the link by edge k+9. The crossing sets the length, and
the specification's minimum is 16 core cycles, which leaves more than one cycle
of margin. The code link's sender is reset by ``core_rst_n`` as well and leaves
reset no later than the block. Its credit count is then 0, and the block
returns F = 8 credits after the release.

.. table:: Fabric reset

   ====================================  ==========================
   Step                                  Time
   ====================================  ==========================
   ``fabric_rst_n`` to the domain reset  3 T\ :sub:`f`
   domain reset seen by the core side    3 T\ :sub:`c`
   core side drops its acknowledge       1 T\ :sub:`c`
   fabric side sees the acknowledge low  3 T\ :sub:`f`
   total, 15.8 ns                        7.9 T\ :sub:`f`
   ====================================  ==========================

With the specification's minimum of 8 fabric cycles the crossing is idle on
both sides before the slave leaves reset. After a core release the fabric
side sees the core out of reset within 3 T\ :sub:`c` + 3 T\ :sub:`f`, under
5 fabric cycles. From 8 fabric cycles after the later release on, every
access completes normally.

Modes
-----

In ``func`` mode ``scan_en`` is 0. In ``shift`` mode both clocks run at 10 ns
and ``scan_en`` is a timed input with the scan ports' budget against each
clock, so that the scan enable of every scan flop and the test enable of
every clock gate get setup and hold, and the gates pass their clocks to the
registers behind them. Capture runs on the functional clocks and is timed by
``func``. Both modes are timed at SS (0.63 V, 100 C),
and hold also at FF.

Scan
====

Every flop is a scan flop. There are 16 chains, 15 on ``core_clk``
(``scan_in[14:0]``) and one on ``fabric_clk`` (``scan_in[15]``). No chain
crosses a clock domain. At the trial placement the core chains hold 822 or 823
flops each, so one load takes 823 shift cycles, about 8.2 us at 100 MHz. The
fabric chain holds the slave and its half of the crossing, 89 flops. Scan flops
replace the plain flops after the floorplan, and the chains are stitched after
global placement. Each core chain takes one strip of the core by x. Within it
the flops of each clock gate form a group, and the groups go in order of
expected clock arrival, latest first: the gated groups, then the ungated
flops, then the port registers. No chain ends on the first stage of a
synchronizer. The RTL ties ``scan_out`` to 0, and scan insertion replaces the
ties.

Once the clock tree is built, and before any hold repair, each chain is put
in order again on the tree (``flow/scan_restitch.tcl``). A chain keeps its
flops, its first and last flop, its ports and its port registers at the end.
Its other flops go leaf by leaf, the leaves latest first by their clock
arrival at FF in bands of 5 ps and nearest first within a band, and the flops
of a leaf nearest first. A shift step then stays on one leaf where it can, and
a step between leaves never goes to a leaf clocked more than one band later,
which would meet the difference as a hold miss. In release 1.2 this took the
steps across leaves from 4,284 (release 1.1) to 1,880 and the length of all
steps from 47.8 to 45.5 mm (``scripts/scan_steps.tcl``).

Clock gating
============

Clock gates are the kit's ``ICGx1_ASAP7_75t_L``, used only through the
``clock_gate`` wrapper, with the test enable tied to ``scan_en``. The rotation
stages, the sweep datapath stages and the landing FIFO storage are gated by
their valid bits. The enable of every gate includes the domain reset, as
stated under Resets. The pass-through stages, the valid bits and all control
state are not gated. Each gate stands at the root of the subtree that it
drives.

Clock tree
==========

The ``core_clk`` root is at the centre of the south edge. The tree is built for
the port-register skew limit of 5% of the period (47 ps of the mean at every
corner). The limit spans all four edges, and the tree is balanced to the edge
rows from the first clock tree run. Clock wires are estimated on M5. The macro
clock pins are left out of clock tree synthesis and joined to the register tree
afterwards, so that each macro is clocked with the registers beside it.
``fabric_clk`` drives a small tree at the south centre. Cells use LVT first,
and the specification's limit on SLVT is 35% of cells, which a project script
counts.

The tree is built of ``BUFx12`` LVT buffers, without the builder's dummy
loads, since the balance step below sets the subtree delays from the timer
(they were 1,063 cells in release 1.1). Before the builder runs, each
clock gate is placed at the centre of its registers, since the builder roots
each gated subtree at its gate. After the builder, four steps complete it. A
register that the builder left on a leaf more than 40 um away is moved to the
nearest leaf of its own subtree, because one such register had 125 ps of
clock-pin slew. The builder's own delay buffers, which pad the small gates
and the register root from a latency model that reads the gated subtrees up
to 100 ps wrong at SS, are then taken out; the latest subtrees move up the
tree, each move checked with the timer; and every early subtree is delayed at
its top until all registers end within 60 ps of the latest
(``flow/clock_balance.tcl``). The port registers are then trimmed to the mean
arrival: early leaves get a ``BUFx12`` in up to five rounds, late groups move
up one level unless that makes them later, and a ``BUFx2`` last delays each
leaf still more than 18 ps early. Last, each macro's clock pin joins the
register tree at the level where its input hold is met.

Release 1.0.1 was built before the gate placement and the balance step, with
the port step alone taking delay buffers out of the ungated root. The figures
below are those of release 1.2 (record Release 1.2), and the causes of the
earlier tree are in the record Clock tree for release 1.1.

Targets
-------

The targets below are derived from the setup and hold budgets at SS.

.. table:: Clock tree targets

   ===================================  ==========  ===========================================
   Figure                               Target      Reason
   ===================================  ==========  ===========================================
   port registers from the mean         40 ps       the specification's 5% of the period (47 ps)
                                                    less 7 ps, since extraction after routing
                                                    read the early side up to 12 ps earlier
                                                    than the estimate that the flow balances
   insertion delay, mean                350 ps      the 5% derate acts on both clock paths of a
                                                    check past their common point, about 10% of
                                                    the insertion delay; at 350 ps that is 35 ps
                                                    of the 941 ps period, and the worst setup
                                                    path keeps only about 25 ps beyond it
   skew over the registers              150 ps      every path between registers whose clocks
                                                    differ by more than the launch register's
                                                    clock-to-output (about 40 ps at FF) less
                                                    the 8 ps uncertainty needs hold delay, so
                                                    skew is paid for in hold cells; 150 ps is
                                                    what the gated subtrees need, at the
                                                    gate's delay after the ungated ones
   memory clock pins                    early       the memories need about 50 ps of input
                                                    hold at every corner, and their read paths
                                                    have over 200 ps of setup slack, so each
                                                    macro is clocked early rather than given
                                                    hold cells on every input
   ===================================  ==========  ===========================================

Where the skew comes from
-------------------------

``make clock-report`` (``scripts/clock_tree.tcl``) measures each clock on the
final layout at each corner and mode, with extraction, over every register and
macro clock pin, and splits the sinks into the port-register leaves, the gated
subtrees, the other ungated registers and the memories.

.. table:: Clock insertion delay of ``core_clk`` by sink group, release 1.2 (ps)

   =========  ========  ============  ============  ============  ======
   Corner     Group     Sinks         Earliest      Latest        Skew
   =========  ========  ============  ============  ============  ======
   SS         port      2,270         286.1         335.4          49.3
   SS         gated     9,719         278.7         363.2          84.5
   SS         ungated   355           275.5         323.0          47.5
   SS         memory    6             170.2         250.9          80.7
   SS         all       12,344 flops  275.5         363.2          87.7
   TT         all       12,344 flops  206.5         275.6          69.1
   FF         all       12,344 flops  165.6         232.1          66.5
   =========  ========  ============  ============  ============  ======

The mean insertion delay at SS is 318.2 ps by this script, which takes the
late arrival, and 311.4 ps as sign-off reads it, against the 350 ps
target. The register skew is 87.7 ps at SS (90.5 ps in release 1.1 and
176.5 ps in release 1.0.1), within the 150 ps target. What is left has two
parts:

* The gated subtrees still spread over 85 ps at SS. The balance step pads the
  early subtrees at their tops to within 60 ps of the latest on the tree
  stage's estimate, and routing adds the rest. The latest registers are the
  rotation unit's ``stride4`` stage.
* At TT and FF the skew falls less than the delays do (69.1 and 66.5 ps),
  because wire delay, which does not scale with the corner, is a larger part
  of it there.

The memories are clocked 60 to 150 ps ahead of the registers on purpose, which
is why the skew over all sinks is 193 ps. The port registers are 49 ps wide
and within 29.9 ps of the mean as sign-off reads it. The register skew
is still paid in hold cells, 5,146 in release 1.2 (8,187 in release 1.1).

Hold is closed in four steps, each at its cause.

* The scan chains are put in order again on the built tree, leaf by leaf
  (section Scan), so that a shift step stays on one clock leaf where it can.
* The tree stage repairs setup only. Its estimates, placement wires and port
  budgets counted from a tree without wires, read hold too pessimistic: a
  repair there took 4,416 delay cells on the release 1.1 placement.
* Global route repairs hold after reading the constraints again on its own
  estimate, so that the port budgets count from the register nearest the
  mean arrival of the tree with its wires (``flow/grt_setup.tcl``). It takes
  two margins: 10 ps on scan steps (the SI pins) and 18 ps on every other
  endpoint. Extraction after detailed routing read hold worse than the
  global-route estimate, on 99% of the endpoints that the repair left within
  7 ps of its margin at FF, by at most 3.3 ps on scan steps, 9.0 ps on data
  pins and 11.4 ps on memory pins, and each class takes the ECO's 6 ps above
  its gap. The resizer walks a failing path from its start point and puts the
  delay on the first driver whose failing loads have the setup slack for it,
  which is often a register output that long paths share. Each repair
  therefore runs first with every net held but those into an endpoint
  (``flow/hold_repair.tcl``): the nets that load only endpoints, then every
  net that loads an endpoint, then every net. The delay cells
  (``HB1xp67`` to ``HB4xp67``) are freed for the repair, as they were at the
  tree stage. Release 1.1 strung ``BUFx2`` cells here, 4,265 of them.
* The ``eco`` stage (``flow/eco_reroute.tcl``) extracts the routed block and
  reads the constraints again on that extraction, sizes up the cells of the
  setup paths under 30 ps at SS, takes out every hold cell that reaches more
  than one endpoint on a path within 80 ps of setup, and mends hold at a 6 ps
  margin at the slow and the fast corner, with a 40 ps setup margin that keeps
  the new delay off shared logic. It then routes every signal net again from
  its guides in a fresh session.

In release 1.0.1 the delay cells came in the detailed routing session, whose
second routing pass wrote wiring with thousands of spacing and minimum-area
errors that it did not report, so the ``eco`` stage threw that wiring away.
The routing stage now ends after detailed routing.

Power grid
==========

Signals route on M1 to M7, and M8 and M9 carry the grid. The grid is built as
follows:

* M1 and M2 rails on the standard cell rows, 0.54 um apart.
* M5 straps, 0.12 um wide at a 5.4 um pitch, which also land on the macros'
  M4 supply pins.
* M6 straps, 0.288 um wide at a 10.8 um pitch. The wider pitch leaves tracks
  for the rotation band.
* M7 straps under the M9 straps, which join M6 to the mesh.
* An M8 and M9 mesh of 1.6 um straps, with VDD and VSS alternating every
  10.8 um. The M9 straps are the block's supply pins.
* Around each memory, a halo 0.08 um inside the rows' halo. At the full halo
  the rail on the edge of the last row under a memory lost its vias to M5 for
  the memory's width, and the drop there reached 3.05%.

The specification's limit on static IR drop is 3% on each rail, which is about
19 mV at 0.63 V. The block and the top level share it, since their drops add.
The block's drop is measured from its M9 straps, so whatever the block does not
use is left for the top level's grid down to those straps. The memories are
assumed to draw 4 mW for each 256x128, 3 mW for each 64x256 and 1 mW for the
128x64, 18 mW in all, and the logic power comes from the activity of the
workload run. With the M9 straps as sources, the worst static drop on the
routed layout is 15.6 mV on VDD, 2.22% of the typical 0.7 V supply at which
sign-off takes it, with 65.2 mW of power, which leaves the top level 0.78%.

Floorplan
=========

Outline
-------

Starting utilization counts the standard cells of the synthesized netlist,
with every flop counted as its scan twin, and the macros, over the core area.
``make outline`` derives the outline from the current synthesis with four
decoders and rewrites ``flow/outline.mk``. The first outline came from the
trial synthesis.

.. table:: Outline from the trial synthesis at commit bdc1a59

   ==========================================  ==========
   Item                                        Area (um2)
   ==========================================  ==========
   standard cells, flops as scan flops         11,366.4
   code buffers, 2 x 16.72 x 84.0              2,809.0
   activation buffer, 3 x 33.25 x 46.8         4,668.3
   sign store, 16.72 x 21.6                    361.2
   total                                       19,204.8
   core, 248.13 x 164.70 um                    40,867.0
   ==========================================  ==========

That outline had a utilization of 46.99% and a die of 250.29 um by 166.86 um,
1.5 to 1, with the core 1.08 um inside each edge. The plan had estimated 8,500 um2 of cells
and a 228 um by 152 um core. The cells came to a third more, mainly in the
rotation unit (section Number of decoders).

The outline is frozen with the RTL. On the frozen netlist (11,267.9 um2 of
cells as scan flops) the same rule gives a die of 249.48 um by 166.32 um
(41,493 um2, core 247.32 um by 164.16 um) at 47.06%, and ``flow/outline.mk``
holds it. The netlist with the published code format (commit e1db9b0) starts
on it at about 47.3%, and the routed layout at 51.3%.

Drawing
-------

::

        north: act_data and pt_in pins interleaved, in element order
   +----------------------------------------------------------------------+
   | pass-through stage 1 row, activation ingress row               4 um  |
   | rotation band, lanes 0 to 63 from west to east                47 um  |
   +------+------+------+--------+---------+--------+--------+------------+
   | CB0  | CB1  |  SS  |  AB0   |  lane   |  AB1   |  AB2   | lanes 43   |
   | pins | pins |      |  pins  | channel |  pins  |  pins  | to 63,     |
   | east | east +------+  east  | 0 to 42 |  west  |  east  | final      |
   |      |      |      +--------+         +--------+--------+ reduction, |  res_*
   |      |      |  decoders, lane groups, reduction          | acc, queue |
   |      |      |                                           |            |
   +------+------+                                           |            |
   | code ingress|                                           |            |
   +----------------------------------------------------------------------+
   | pass-through stage 2 row, AHB slave, crossing, registers      26 um  |
   +----------------------------------------------------------------------+
        south: pt_out pins under pt_in, AHB, clocks, resets, scan
        west: code_* pins, beside the code ingress
        east: res_* pins, beside the accumulator and the result queue

Rotation band
-------------

The rotation band is sized by wires, not cells. Its west-east wires run on M4
(48 nm pitch) and M6 (64 nm pitch), 20.8 + 15.6 = 36.5 tracks per micron of
height. At half use, which leaves room for the M6 straps, vias and local
wiring, the band carries 18.2 nets per micron. With the lanes in element
order, every butterfly that straddles a cut sends both of its inputs across,
two nets of the stage's input width.

.. table:: Largest cut, between elements 20 and 21

   =========  ===========  ============  ====
   Stage      Input width  Pairs across  Nets
   =========  ===========  ============  ====
   stride 32  9            21            378
   stride 16  10           11            220
   stride 8   11           5             110
   stride 4   12           3             72
   stride 2   13           1             26
   stride 1   14           1             28
   total                                 834
   =========  ===========  ============  ====

The cut between elements 42 and 43 is its mirror, and the midline carries only
576 nets. West of the activation macros the write data of lanes 0 to 15 (16 x
12 = 192 nets, about 190) runs east in the band toward AB0. Between elements 15
and 16 the butterflies carry 608 nets, and that cut holds about 800 nets in
all. The largest cut, 834 nets, needs 45.7 um. The band is 47 um tall (174 rows
of 0.27 um), which holds 857 nets, 3% more than the largest cut.

The band was judged at the trial placement's global route, with the congestion
map at the cuts near x = 56, 71 and 146 um. There the horizontal usage averages
51% to 65%, with peaks of 97%, and under 1% of the band's routing cells reach
90%. Only 63% of the rotation flops fit in the band. The others spill east and
beside the memories, because the rotation unit is larger than planned. A 60 um
band was also tried, which held 76% of the flops in the band, with no overflow
but a WNS of +11 ps, so the band stays at 47 um.

Macros and heights
------------------

The tallest column holds 4 um of north rows, 47 um of band, a 4 um gap and the
84 um code buffers, 139 um in all, which leaves about 25.2 um of the 164.16 um
core height for the south rows under the code buffers. The macros are placed by
``flow/macros.tcl`` from queries on the netlist, each with a 1.0 um by 1.08 um
keep-out, and their tops line up at about y = 110.3 um.

.. table:: Macro placement (lower-left corner, um)

   =====================  ===================  =======  ======  ===========
   Macro                  Master               x        y       Orientation
   =====================  ===================  =======  ======  ===========
   code buffer 0 (CB0)    ``fakeram_256x128``  1.080    26.208  MY
   code buffer 1 (CB1)    ``fakeram_256x128``  23.814   26.208  MY
   sign store (SS)        ``fakeram7_128x64``  46.494   88.560  MY
   activation buffer AB0  ``fakeram7_64x256``  67.230   63.456  MY
   activation buffer AB1  ``fakeram7_64x256``  120.474  63.456  R0
   activation buffer AB2  ``fakeram7_64x256``  153.738  63.456  MY
   =====================  ===================  =======  ======  ===========

The code buffers stand side by side at the west edge with pins facing east,
6 um apart, and the western one's nets cross the eastern one on M5 and above.
The sign store sits under the west end of the band. The three activation
macros stand side by side in one row under the band. AB0 and AB1 face a shared
20 um lane channel and AB2 faces the east region, which is 61.4 um wide, so
write data drops a short way from the band and read data feeds lanes beside
each macro. The accumulator and the result queue sit at the east edge beside
the ``res_*`` pins. The macros block M1 to M4 only, and M5 to M7 route over
them. The narrow pin channels get soft blockages, which still admit the
buffers that the memory inputs need for hold.

Pins
----

=====  ==============================  ====  ======  ===========================
Edge   Ports                           Pins  Length  Placement
=====  ==============================  ====  ======  ===========================
north  ``act_valid``, ``act_ready``,   1026  249 um  M5, 0.240 um apart, in
       ``act_data``, ``pt_in``                       element order
south  ``pt_out``, AHB, clocks,        635   249 um  M5, ``pt_out`` under
       resets, scan                                  ``pt_in``, the rest in the
                                                     free slots nearest the
                                                     centre
west   ``code_*``                      130   166 um  M4 and M6 in turn, under
                                                     the code buffers
east   ``res_*``                       46    166 um  M4, 0.48 um apart, beside
                                                     the activation buffer row
=====  ==============================  ====  ======  ===========================

The ``pt_in`` and ``pt_out`` pins of each bit stand at the same x and are
interleaved with the activation pins, so the bus runs straight down on M5 and
M7 across the band and the macros.

Trial placement
---------------

The trial placement (``make place`` at commit bdc1a59, four decoders) came
before any clock tree or routing, so its timing is with ideal clocks.

.. table:: Trial placement

   =====================================  ====================================
   Item                                   Result
   =====================================  ====================================
   utilization                            47.0%, 47.4% with the tap cells
   setup, SS, ``func``                    WNS +55.6 ps, TNS 0
   hold, FF, before the clock tree        WNS -14.6 ps
   SLVT share                             0% (LVT only)
   global route overflow                  0 on every layer
   global route usage                     M2 29%, M3 28%, M4 18%, M5 14%,
                                          M6 10%, M7 2%
   wirelength                             677 mm
   =====================================  ====================================

Setup was timed with the 5% derates, 28 ps of uncertainty, the scan flops and
the clock gates in place. The worst paths, from +55.6 to +57.8 ps, are in the
rotation unit (stride 1 into the activation buffer write data through the pair
stage, rounding and saturation, and stride 4 into stride 1, where strides 2
and 1 share one cycle) and in the dot array (half select into the weight
decode). Their common cause is an x1 scan flop that drives 9 to 17 loads over
long wires, 140 to 165 ps from clock to output. The hold violations were left
to the repair after the clock tree (section Clock tree says how hold is closed). The accumulator loop showed +54 ps in the
earlier trial placements, so the reduction is not where the worst paths lie.

Late change: code-link overrun flag
===================================

Release 1.3 adds ``STATUS`` bit 10, ``code_overrun``, which marks a code flit
that no sender keeping the credit rule could have sent (Markaryd-GEMV
interface specification, section Overrun flag). The change is taken into the
signed-off layout of release 1.2 as a functional ECO, so that the placement,
pins, outline, clock tree and timing views that the top level holds stay
valid.

Detection
---------

A flit sampled at edge s breaks the rule when the flits sampled since the core
reset, this one included, outnumber the credits launched up to edge s-2. The
landing FIFO's own counters give the same compare on registered state. After
edge s, with the flit in the input register, ``count`` holds the flits sampled
up to s-1 less those popped, and ``credits_owed`` holds F plus the pops less the
credits launched up to s. Substituting both, the flit breaks the rule when

   ``count`` + ``credits_owed`` + launch(s) + launch(s-1) >= F

where launch(t) is 1 if a credit was launched at edge t. The compare runs in
the cycle after edge s, and the flag register takes it at edge s+1. The two
launch bits come from registers of their own that copy the credit request, so
neither the ``code_valid`` input register nor the ``code_credit`` port net gains
a load. The model's self-check (``make model-check``) compares this form with
the rule for 200 rule-keeping senders, which never set it, and 200 random
senders, with random pops.

The flag is set with priority over a clear, because a set and a ``STATUS``
write come from different interfaces and can meet in one cycle. ``STATUS`` is
read in the core cycle in which the access is performed, from the flag
register, so a read in the cycle of a set returns the value before it.

ECO method
----------

The frozen design's RTL, testbench and scripts stay as they are, so ``make``
still rebuilds the release 1.2 database. The RTL and test changes are one patch,
``eco/code_overrun.patch``, which ``make overrun-src`` applies to a copy of the
sources in ``build/overrun/src``. The copy is synthesized as a variant of its
own (``cpc4_overrun``), and that netlist is the equivalence reference of the
ECO's sign-off configuration.

The ECO stage (``make overrun-eco``) runs on the release 1.2 final database:

#. ``scripts/eco_cones.py`` compares the two syntheses register by register and
   lists the registers that the change adds and those whose next-state
   function it alters, with the fan-in cone of each, up to registers, ports and
   memory outputs.
#. ``flow/overrun_patch.tcl`` copies the cones in with new names, gives the
   added registers their synthesis names, connects each boundary to the
   database's net of that register or to the nearest buffered copy of it, and
   removes the cells that drive nothing afterwards. Every new flop is a scan
   flop on an ungated ``core_clk`` leaf of the register block, inserted into that
   leaf's chain between two of its flops. The new cells are placed in free
   sites beside their logic, where only filler and decap cells are taken out,
   and no other cell moves.
#. ``flow/route_touched.py`` routes only the nets that the step touched. The
   detailed router does not start from kept wiring on this block, so a scratch
   session reads the database's DEF, turns every other net into special wiring
   with its own shapes, routes the touched nets from new guides and copies
   their wiring back into the database. It checks that every held net's wiring
   is unchanged.
#. ``flow/overrun_eco.tcl`` extracts the patched layout, mends setup on the
   patch's paths to 30 ps by sizing and buffering with every other net held,
   and hold at every endpoint to the ECO stage's 6 ps margin with delay cells.
   The nets of this repair are routed in the same way.
#. The stock final report extracts the result again and writes the final
   database, and the GDS step streams it.

Late change: scan enable timing
===============================

Release 1.3.1 times ``scan_en`` in ``shift`` (section Modes) and meets its
hold with delay cells between the port and its buffer.

Budget
------

``scan_en`` has the scan ports' 3 ns outside the block and a minimum delay of
0 from the mean clock arrival, against ``core_clk`` for its 12,344 scan flops
and 40 clock gates and against ``fabric_clk`` for the 89 scan flops of chain
15 (release 1.2 layout; release 1.3 adds three scan flops on ``core_clk``). Its arrival against
one clock at the other clock's pins is a crossing, bounded to one shift cycle
with its hold dropped, as the other crossings are. The tester lowers
``scan_en`` after the last shift edge and raises it again after the capture
edge, so each change has a whole shift cycle to settle.

Hold on scan_en
---------------

The flow's constraints leave ``scan_en`` free with no input delay, so no repair
step sees its pins. The port's buffer drives 41 scan enables directly, among
them those of the pass-through output registers beside the port, which are
clocked late. Without delay cells their hold at FF misses under this budget
(by 15.6 ps on the routed release 1.2 layout, record Release 1.3.1).

``make scan-enable-eco`` (``flow/scan_enable_eco.tcl``) mends it on the final
database with one chain of delay cells (``HB4xp67``) between the port and its
buffer, so that every scan enable and test enable is delayed alike:

#. The start database is timed on its extraction under the ``shift``
   constraints at SS and FF. Delay cells are added one at a time next to the
   port until the worst hold slack of ``scan_en``'s paths reaches the ECO
   stage's 6 ps margin and a guard of 10 ps, the new nets not yet extracted.
   They are placed at free sites beside the port, and no other cell moves.
#. ``flow/route_touched.py`` routes only their nets around every other net's
   held wiring, as in the code-link overrun ECO.
#. A check step extracts the result and fails unless the hold slack of
   ``scan_en``'s paths is at least 6 ps at both corners.
#. The stock final report and GDS steps continue from it.

The ECO runs on the release 1.2 layout, the block of the ``gemv_slice``
configuration (variant ``cpc4_se``), and on the release 1.3 layout, the block
of the ``gemv_slice_overrun`` configuration (variant ``cpc4_overrun_se``). The
shift cycle of 10 ns leaves the setup of ``scan_en``'s paths several ns clear,
so the added delay costs nothing there. On both layouts one cell was enough:
sign-off reads the hold of ``scan_en``'s paths at +75.5 ps at SS and +23.4 ps
at FF, and their setup at +3.88 ns at SS (record Release 1.3.1).

Verification
============

The block is verified against a Python reference model written from this
specification. The runs, the checks that every run makes and what has not been
verified yet are described in Markaryd-GEMV verification. The Design review
lists the run that covers each finding.
