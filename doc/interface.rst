======================================
Markaryd-GEMV interface specification
======================================

The slice has three data links and a bus on ``core_clk``, and an AHB-Lite
register slave on ``fabric_clk``. Activation vectors come in on a valid/ready
link from the north, weight codes on a credit link from the west, and row sums
leave on a valid/ready link to the east. The pass-through bus crosses from
north to south. The register slave on the south edge sets the vector length,
the row count and the sign tile and loads the sign patterns. Every input goes
into a register through a few gates of qualification at most, and every output
comes from a register. The function behind these ports is given in the
Markaryd-GEMV slice specification.

Ports
=====

=================  ===  =====  ======  =====  ================================
Port               Dir  Width  Clock   Edge   Meaning
=================  ===  =====  ======  =====  ================================
``core_clk``       in   1              south  core clock, 941 ps
``fabric_clk``     in   1              south  AHB clock, 2.0 ns, asynchronous
                                              to ``core_clk``
``core_rst_n``     in   1      async   south  core domain reset, active low
``fabric_rst_n``   in   1      async   south  fabric domain reset, active low
``act_valid``      in   1      core    north  a beat is offered
``act_ready``      out  1      core    north  the block can take a beat
``act_data``       in   512    core    north  element i (INT8, two's
                                              complement) in bits 8i+7 to 8i
``pt_in``          in   512    core    north  pass-through bus in
``pt_out``         out  512    core    south  ``pt_in`` of two core cycles
                                              earlier
``code_valid``     in   1      core    west   a flit is present, one flit per
                                              cycle with valid high
``code_data``      in   128    core    west   code k in bits 16k+15 to 16k
``code_credit``    out  1      core    west   a one-cycle pulse returns one
                                              credit
``res_valid``      out  1      core    east   a row result is offered
``res_ready``      in   1      core    east   the receiver can take a result
``res_data``       out  44     core    east   row index in bits 43 to 32, sum
                                              in bits 31 to 0, 0 while
                                              ``res_valid`` is low
``ahb_hsel``       in   1      fabric  south  slave select
``ahb_haddr``      in   12     fabric  south  byte address in the 4 KB map
``ahb_htrans``     in   2      fabric  south  IDLE, BUSY, NONSEQ or SEQ
``ahb_hwrite``     in   1      fabric  south  1 for a write
``ahb_hsize``      in   3      fabric  south  transfer size, only ``3'b010``
                                              (32 bits) is accepted
``ahb_hwdata``     in   32     fabric  south  write data, in the data phase
``ahb_hready``     in   1      fabric  south  the bus's HREADY
``ahb_hreadyout``  out  1      fabric  south  low while the slave extends the
                                              data phase
``ahb_hrdata``     out  32     fabric  south  read data, 0 except in the last
                                              cycle of an OKAY read
``ahb_hresp``      out  1      fabric  south  0 OKAY, 1 ERROR
``scan_en``        in   1              south  0 in functional mode, 1 to shift
``scan_in``        in   16             south  chain inputs, chains 0 to 14 on
                                              ``core_clk``, chain 15 on
                                              ``fabric_clk``
``scan_out``       out  16             south  chain outputs, tied to 0 in the
                                              RTL until scan insertion
=================  ===  =====  ======  =====  ================================

The block is built with ``CODES_PER_CYCLE`` = 4. The parameter (4 or 8)
changes no port and no rule below, only the sweep rate (section Sweep rate).

Activation link
===============

A beat is transferred at a rising edge of ``core_clk`` at which ``act_valid``
and ``act_ready`` are both high. ``act_ready`` does not depend on
``act_valid``, and the source may raise or drop ``act_valid`` at any time. A
vector of L elements, L being the ``VEC_LEN`` value sampled for it, is L/64
beats, and beat j holds elements 64j to 64j + 63. Beats carry no tag, and the
block counts them. The first beat accepted after a core reset and the first
beat after the last beat of a vector each start a new vector. ``VEC_LEN``,
``ROW_COUNT`` and ``SIGN_TILE`` are sampled in the cycle in which the first
beat of a vector is accepted.

A beat enters the rotation in the cycle after it is accepted. A sign store
access delays the beat that would enter in its cycle, and a beat accepted in
that cycle, by one cycle.

``act_ready`` is low in these cases:

* after a core reset, until ``VEC_LEN`` and ``ROW_COUNT`` have each had a
  legal write (``STATUS.configured`` is 1)
* from the cycle after a vector's last beat is accepted until the sweep of
  that vector has issued its last activation buffer read
* for one cycle when the skid buffer is full, which follows a cycle in which
  a sign store access kept a beat from entering the rotation

The source must send whole vectors of L/64 beats, and after a core reset it
must restart at the first beat of a vector.

Code link
=========

The code link carries 128-bit flits of eight codes. Flits carry no tag. Row r
of a vector takes L/64 flits, and flit b of a row holds the weights of
elements 64b to 64b + 63. The rows of a vector follow one another in row
order, and the vectors in the order of their activation vectors. Flits may
arrive before or after their activation vector, and they wait in the code
buffers until the vector is loaded.

A credit is one free slot of the block's landing FIFO of F = 8 flits. Each
one-cycle pulse on ``code_credit`` returns one credit, and each cycle with
``code_valid`` high delivers one flit. After a core reset the block sends
F = 8 credits, one per cycle, and then one credit each time a flit leaves the
FIFO for a code buffer.

The sender must meet these obligations:

* It is reset by ``core_rst_n`` (its credit count to 0, its link stages
  emptied) and leaves reset no later than the block.
* It sends one flit for each credit it holds and does not send without a
  credit. A flit sent without a credit can overwrite a FIFO entry, and the
  results are undefined until the next core reset.
* It sends the flits of each vector in row order and exactly R times L/64 of
  them, where R is the ``ROW_COUNT`` value sampled for the vector.
* For the full rate it answers a credit within 4 cycles, so that a credit
  sampled at its pin at edge t gives a flit sampled by the block at edge t+4
  at the latest. A slower sender is correct but lowers the rate.

Overrun flag
------------

From release 1.3 the block marks a flit that no sender keeping the credit
rule could have sent, in ``STATUS`` bit 10 (``code_overrun``). The release 1.2
layout reads this bit as 0.

A credit launched by the block at edge L is seen at the sender's pin at edge
L+1 at the earliest, so the block samples the flit that uses it at edge L+2 at
the earliest. A flit sampled at edge s can therefore use only the credits
launched up to edge s-2. The flag is set when a flit is sampled at edge s and
the flits sampled since the last core reset, this one included, outnumber the
credits launched since that reset up to edge s-2. It is set at edge s+1 and
stays set until it is cleared or the core is reset. Counting since the reset
starts at edge m+3 (section Ports around a core reset) for flits and credits
alike.

These flits are flagged, each on the first flit that breaks the rule:

* a flit sampled after a core reset before edge f+2, where f is the edge of
  the first credit pulse
* a flit sampled at edge L+1 that needs the credit launched at edge L, because
  every earlier credit has been used
* any flit that takes the count of flits above the count of credits launched
  two edges before it, such as a sender that runs one flit ahead of its
  credits

The flag compares counts only. A flit sent without a credit at a time when
enough credits had been launched two edges earlier cannot be told from a
legal flit and is not flagged, so a sender that sends early and then skips a
credit is not seen. A sender that keeps the rule, at any rate, never sets the
flag. After a flagged flit the row sums and the credits that the block returns
stay undefined until the next core reset, as for any flit sent without a
credit. The flag itself stays set until it is cleared. Once it has been
cleared after a flagged flit, with no core reset between, whether later flits
set it again is undefined as well, so you should reset the core after an
overrun before you rely on the flag again.

Code format
-----------

A code is the 16-bit index of the E8P12 codebook, version 1, exactly as the
quantizer produces it, with no storage offset. The format is published in
"QuIP#: Even Better LLM Quantization with Hadamard Incoherence and Lattice
Codebooks", section on the E8P codebook, and fixed bit for bit by the E8P12
codebook, version 1, of the QuIP# reference implementation. The reference
kernels keep four codes interleaved in 64 bits. That packed layout is a
storage format, and the fabric bridge unpacks it before the link, so that
code k of a flit is one whole index.

====  ========================================================================
Bits  Field
====  ========================================================================
15:8  magnitude index n into the 256-entry table
7:0   sign byte b
====  ========================================================================

Table entry n gives the magnitudes m\ :sub:`0` to m\ :sub:`7` (each 0 to 2,
for coordinate magnitudes (2m\ :sub:`j` + 1)/2) by the rule in the slice
specification, section Weights and the magnitude table. The parity
p = b\ :sub:`7` XOR ... XOR b\ :sub:`0` selects the offset, +1/4 for p = 0
and -1/4 for p = 1. The sign s\ :sub:`0` of coordinate 0 is not carried but
inferred as s\ :sub:`0` = b\ :sub:`7` XOR ... XOR b\ :sub:`1`. The other
signs come from the sign byte in an interleaved order, and s\ :sub:`7` also
takes the parity q of m\ :sub:`0` + ... + m\ :sub:`7`. A sign of 1 means
negative.

==========  ===========  ===========  ===========  ===========  ===========  ===========  =================
Sign        s\ :sub:`1`  s\ :sub:`2`  s\ :sub:`3`  s\ :sub:`4`  s\ :sub:`5`  s\ :sub:`6`  s\ :sub:`7`
==========  ===========  ===========  ===========  ===========  ===========  ===========  =================
Taken from  b\ :sub:`4`  b\ :sub:`1`  b\ :sub:`5`  b\ :sub:`2`  b\ :sub:`6`  b\ :sub:`3`  b\ :sub:`7` XOR q
==========  ===========  ===========  ===========  ===========  ===========  ===========  =================

The sign is applied first and the offset after it, so coordinate j is
c\ :sub:`j` = (1 - 2s\ :sub:`j`)(2m\ :sub:`j` + 1)/2 + (1 - 2p)/4. The
number of negative signs then has the parity q, so the coordinate sum before
the offset is even and the point lies in E8 + 1/4. Weight j, in quarter units,
is

  w\ :sub:`j` = (1 - 2s\ :sub:`j`)(4m\ :sub:`j` + 2) + (1 - 2p)

which is always odd. The 5-bit weight could hold -15 to 15, but the table
never holds m\ :sub:`j` = 3, so the weights lie from -11 to 11. Code k of
flit b gives the weights of elements 64b + 8k + j, for j from 0 to 7.

**Example.** Code ``0xA308`` has index 163, which is
(1, 0, 0, 0, 1, 1, 0, 0), so q = 1. The sign byte ``0x08`` has only
b\ :sub:`3` set, so p = 1 (offset -1/4), s\ :sub:`0` = 1 and
s\ :sub:`6` = 1, and s\ :sub:`7` = b\ :sub:`7` XOR q = 1.

===========  ====  ===  ===  ===  ===  ===  ====  ====
j            0     1    2    3    4    5    6     7
===========  ====  ===  ===  ===  ===  ===  ====  ====
m\ :sub:`j`  1     0    0    0    1    1    0     0
s\ :sub:`j`  1     0    0    0    0    0    1     1
w\ :sub:`j`  -7    1    1    1    5    5    -3    -3
===========  ====  ===  ===  ===  ===  ===  ====  ====

Before the offset the coordinates are -3/2, 1/2, 1/2, 1/2, 3/2, 3/2, -1/2 and
-1/2, which sum to 2. Three more codes to check against: ``0x0101`` (index 1,
m\ :sub:`7` = 1) decodes to 1, 1, 1, 1, 1, 1, 1, -7, ``0xE27E`` (index 226)
to 11, -5, -1, -1, -1, -1, -1, -1, and ``0xFFFF`` to -5, -5, -1, -1, -5, -5,
-5, 3.

Result link
===========

A result is transferred at a rising edge at which ``res_valid`` and
``res_ready`` are both high. ``res_valid`` and ``res_data`` come from
registers, and once ``res_valid`` is high it stays high with ``res_data``
unchanged until the transfer, unless a core reset clears it. ``res_data`` holds
the row index r (0 to 4095) in bits 43 to 32 and the row sum in bits 31 to 0 as
a two's complement number. Results leave in row order, vector after vector. The
receiver may hold ``res_ready`` low for any time. The block then stops starting
rows once the Q = 8 places of its result queue are taken, and no result is
lost.

Sweep rate
==========

Once a vector is loaded, while the flits of its rows are in the code buffers
and results are taken at once, the sweep takes one flit every two cycles, so a
row of L elements takes L/32 cycles. At ``CODES_PER_CYCLE`` = 8 it would take
one flit per cycle.

The decode rate is measured on one vector of N rows with every link at full
rate: ``act_valid`` and ``res_ready`` held high, and the sender answering each
credit in 4 cycles. W is the number of ``core_clk`` cycles from the result
transfer of row 0 to that of row N-1. The rate is 8 times the number of flits
of rows 1 to N-1, over ``CODES_PER_CYCLE`` times W, in percent. Rows 0 and N-1
leave through the same fixed pipeline, so W counts exactly the cycles in which
rows 1 to N-1 were decoded. The specification's limit is 99.5%.

Latency
-------

The latency from the code link to the result link is fixed when the sweep
waits for codes: the vector is loaded, every earlier row has left the block,
the landing FIFO and both code buffers are empty and ``res_ready`` is high.
The result of a row whose flits then arrive one per cycle is transferred
L/32 + 10 core cycles after the edge at which its first flit is sampled, or
L/64 + 10 at ``CODES_PER_CYCLE`` = 8. For L = 128, a first flit sampled at
edge t gives the result transfer at edge t + 14.

Pass-through bus
================

``pt_out`` equals ``pt_in`` of exactly two core cycles earlier. The two stages
have no reset and no clock gate, and this holds during and after either
reset. No logic of the block reads or drives the bus.

AHB-Lite slave
==============

Transfers
---------

A transfer is taken at a rising edge of ``fabric_clk`` at which ``ahb_hsel``,
``ahb_htrans[1]`` (NONSEQ or SEQ) and ``ahb_hready`` are all high. This is its
address phase. IDLE and BUSY get an OKAY with no wait state, and SEQ is
treated like NONSEQ. Only a word access (``ahb_hsize`` = ``3'b010``) at an
address with ``ahb_haddr[1:0]`` = 0 to a mapped address is forwarded to the
core. Every other size, a misaligned address and an unmapped address get the
ERROR response from the fabric side, and nothing changes.

A forwarded access holds ``ahb_hreadyout`` low through the data phase until
the core has performed it. ``ahb_hwdata`` is captured in the first data-phase
cycle.

.. table:: OKAY response, counted in fabric cycles after the address phase

   ========  =================  =============  ========================
   Cycle     ``ahb_hreadyout``  ``ahb_hresp``  ``ahb_hrdata``
   ========  =================  =============  ========================
   1 to n-1  0                  0              0
   n         1                  0              read data, 0 for a write
   ========  =================  =============  ========================

The data phase lasts n cycles. The number depends on the phase of the two
clocks and is at most 12, counting the wait for the handshake of the previous
access to return to idle when two accesses follow one another at once.

.. table:: ERROR response

   =============================  =================  =============
   Cycle                          ``ahb_hreadyout``  ``ahb_hresp``
   =============================  =================  =============
   wait states, core errors only  0                  0
   first ERROR cycle              0                  1
   second ERROR cycle             1                  1
   =============================  =================  =============

The first ERROR cycle of a core error comes where the OKAY cycle would, so its
data phase lasts at most 13 cycles.

An error found on the fabric side starts with the first ERROR cycle in the
first data-phase cycle. The core finds only illegal register values. Outside
the data phase ``ahb_hreadyout`` is 1 and ``ahb_hresp`` is 0.

Registers
---------

All registers are 32 bits. Bits not listed read 0, and writes to them are
ignored.

==============  =============  ====  =======  =====  ============================
Address         Name           Bits  Access   Reset  Meaning
==============  =============  ====  =======  =====  ============================
0x000           ``VEC_LEN``    12:0  RW       128    elements per vector
0x004           ``ROW_COUNT``  12:0  RW       1      rows per vector
0x008           ``SIGN_TILE``  0     RW       0      sign tile of later vectors
0x00C           ``STATUS``     10:0  RO, W1C  0      state and sticky error flags
0x800 to 0xBFC  sign window    31:0  RW       no     sign words 0 to 127
==============  =============  ====  =======  =====  ============================

Legal ``VEC_LEN`` values are the multiples of 128 from 128 to 4096, and legal
``ROW_COUNT`` values are 1 to 4096. ``SIGN_TILE`` selects the tile of the
vectors that start after the write. Sign word w has its low half at 0x800 + 8w
and its high half at 0x804 + 8w. Addresses 0x010 to 0x7FC and 0xC00 to 0xFFC
are unmapped.

.. table:: ``STATUS`` fields

   ===  ================  =========================================================
   Bit  Name              Meaning
   ===  ================  =========================================================
   0    ``busy``          1 while a vector is in the block, from the cycle after
                          its first beat is accepted. It falls to 0 by the cycle
                          in which its last result is first offered, earlier
                          while results ahead of it are queued
   1    ``phase``         0 while a vector loads, 1 from the 10th cycle after its
                          last beat is accepted (the 11th when a sign store
                          access delays that beat). It falls to 0 by the cycle
                          in which its last result is first offered, earlier
                          while results ahead of it are queued, or when the
                          next vector's first beat is accepted
   2    ``configured``    1 once ``VEC_LEN`` and ``ROW_COUNT`` have each had a
                          legal write since the last core reset
   8    ``bad_len``       set by an illegal ``VEC_LEN`` write, cleared by a 1
   9    ``bad_rows``      set by an illegal ``ROW_COUNT`` write, cleared by a 1
   10   ``code_overrun``  set by a code flit sent without a credit (section
                          Overrun flag), cleared by a 1
   ===  ================  =========================================================

The legality of a ``VEC_LEN`` or ``ROW_COUNT`` write is judged on bits 12:0
only, because bits 31:13 are ignored like every bit not listed. A write of
0x2080 to ``VEC_LEN`` therefore sets 128. An illegal write gets the ERROR
response, keeps the old value and sets its sticky flag. A write of 1 to a flag
that is 0 has no effect. ``STATUS`` is read in the core cycle in which the
access is performed.

Sign window
-----------

Tile t holds sign words 64t to 64t + 63, and word 64t + b is the pattern of
beat b, with bit i flipping element i of that beat. A write to a low half
stores the value in a staging register and does not touch the sign store. A
write to a high half writes sign word w as {this value, staging register}. A
read of either half reads word w from the sign store and returns that half, not
the staging register. The staging register is shared by all words and is not
reset. You must write the low half and then the high half of the same word. A
high-half write takes the low half from the last low-half write, whichever word
that was for. A sign store access (a read, or a high-half write) takes the sign
store port for one core cycle, in which no beat enters the rotation.

The crossing
============

The slave forwards each access to the core with a four-phase request and
acknowledge, each through a two-flop synchronizer. Address, write data and
direction are held stable under the request, and the read data and an error
bit come back held stable under the acknowledge. The slave raises the request
only when it sees the acknowledge low, so a second access waits in its data
phase until the first one's handshake is idle. The core performs an access in
the cycle after it sees the request and raises the acknowledge one cycle
later. This latency does not depend on traffic, because a sign store access
takes the port at once and the beat that would have entered waits. Accesses
are performed one at a time, once each, in bus order.

Where requests meet
===================

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - A sign store access and a beat that would enter the rotation in the
       same cycle
     - The access takes the port and the beat enters one cycle later. The
       pair's last write still comes within 10 cycles of its second beat's
       acceptance.
   * - A sign write to a word of the active tile during a load
     - Beats that enter the rotation after the write's port cycle use the new
       word, and beats that entered before it used the old word. Since the
       bus cannot see core cycles, you should write only a tile that no
       vector in flight uses.
   * - A sign write to the other tile during a load
     - No effect on the current vector.
   * - A ``SIGN_TILE``, ``VEC_LEN`` or ``ROW_COUNT`` write during a vector
     - Applies to the next vector. Reading the register returns the new value
       at once, and the current vector keeps its sampled copy.
   * - A register write performed in the same core cycle as a first beat's
       acceptance
     - The beat samples the old value, and the write applies to the next
       vector.
   * - Two register writes with a first beat accepted between them
     - The vector uses the first write's new value and the second register's
       old value. Write the configuration between vectors to avoid this.
   * - A low-half write to another word between the low and high halves of a
       word
     - The high-half write stores the later low half.
   * - An illegal ``VEC_LEN`` or ``ROW_COUNT`` value
     - ERROR, old value kept, ``bad_len`` or ``bad_rows`` set. It does not
       count toward ``configured``.
   * - A size other than 32 bits, a misaligned address or an unmapped address
     - ERROR from the fabric side. Nothing crosses, and no flag is set.
   * - A ``STATUS`` clear and a new ``bad_len`` or ``bad_rows`` error
     - Cannot meet, because these flags are set only by bus writes, which are
       performed one at a time in bus order.
   * - A ``STATUS`` write of 1 to bit 10 performed in the core cycle that
       ends at edge s+1, and a flagged flit sampled at edge s
     - The set wins and ``code_overrun`` stays 1. A clear performed in an
       earlier cycle is undone by the set, and one in a later cycle clears it.
   * - A ``STATUS`` read performed in the core cycle that ends at edge s+1,
       and a flagged flit sampled at edge s
     - The read returns the value before the set, 0 if the flag was clear.
       A read performed in any later cycle returns 1.
   * - A flagged flit and a core reset
     - The reset clears the flag, including one set by a flit sampled at
       edges k to k+2. A fabric reset alone leaves the flag as it is.
   * - Code flits and the activation vector
     - The order is free. Flits wait in the code buffers until the vector is
       loaded, and the sweep waits for the flits.
   * - The next vector's beats and the current vector's sweep
     - The beats wait, with ``act_ready`` low, until the sweep has issued its
       last activation read. The next vector's rotation and the current
       vector's last rows then run together.
   * - A result pushed and a result taken in the same cycle
     - Both happen.

Resets
======

What each reset does
--------------------

============  ==============================  ================================
Reset         Clears                          Keeps
============  ==============================  ================================
core alone    ``VEC_LEN`` to 128,             all memories (sign patterns
              ``ROW_COUNT`` to 1,             included), the slave's state,
              ``SIGN_TILE`` to 0, all         ``pt_out``
              ``STATUS`` bits to 0, every
              pipeline, FIFO and queue, the
              credits, the core side of the
              crossing. A vector in progress
              and results not yet
              transferred are lost.
fabric alone  the slave and the fabric side   the registers, and all computing
              of the crossing. The core       and link traffic, which go on
              drops an access it has not yet
              performed, so an access in
              progress is performed once or
              not at all.
both          both of the above               memories, ``pt_out``
============  ==============================  ================================

The two resets may overlap in any way.

Minimum lengths
---------------

You must hold ``core_rst_n`` low for at least 16 ``core_clk`` cycles and
``fabric_rst_n`` low for at least 8 ``fabric_clk`` cycles, alone or together.
The lengths are derived in the slice specification, section Resets.

Ports around a core reset
-------------------------

Edge k is the first rising edge of ``core_clk`` at which ``core_rst_n`` is
sampled low, and edge m the first at which it is sampled high again. The core
logic is reset from edge k+3 to edge m+2.

===============  ==============================  =============================
Port             Entering reset                  Leaving reset
===============  ==============================  =============================
``act_ready``    may still be high at edges k,   low until ``configured`` is
                 k+1 and k+2, low after edge     1, so a source that holds
                 k+2. A beat taken at k to k+2   ``act_valid`` high through
                 is lost.                        the reset has no beat taken
                                                 before both writes
``code_credit``  a pulse may still be seen at    the first of F = 8 pulses,
                 edges k to k+2, none after      one per cycle, comes after
                 edge k+2                        edge m+3 at the earliest
``code_valid``   a flit sampled at k to k+2 is   must stay low until the
                 lost, and flits sampled from    sender holds a credit
                 k+3 to m+2 are ignored
``res_valid``    a result taken at k to k+2 is   low until the first result of
                 valid, low after edge k+2       the next vector
AHB              an access gets ERROR once the   ERROR until the slave sees
                 slave sees the core in reset,   the core out of reset, which
                 within 3 fabric cycles after    takes under 5 fabric cycles
                 edge k+2. An access pending     after edge m
                 then ends with the ERROR
                 response within 5 fabric
                 cycles after edge k+2 and was
                 performed once or not at all.
``pt_out``       follows ``pt_in``               follows ``pt_in``
===============  ==============================  =============================

Ports around a fabric reset
---------------------------

Edge k is the first rising edge of ``fabric_clk`` at which ``fabric_rst_n`` is
sampled low, and edge m the first at which it is sampled high again. The
slave's logic is reset from edge k+3 to edge m+2.

* An address phase at edges k to k+2 starts normally. A data phase that has
  not ended by edge k+3 ends with the ERROR response by edge k+5, and the
  access was performed once or not at all.
* While its logic is in reset, the slave answers a transfer with the ERROR
  response and holds ``ahb_hreadyout`` at 1 and ``ahb_hresp`` at 0 otherwise.
* An address phase at edges m to m+2 gets ERROR. After a reset the slave also
  answers ERROR until it has seen the acknowledge low, which a reset of the
  minimum length has already ensured.
* The core links and ``pt_out`` are not affected.

First access after each reset
-----------------------------

From 8 fabric cycles after the later release of the two resets on, every
access completes normally. An access in the first cycle after either reset
ends gets the ERROR response. After a core reset, the first beat is taken only
after the legal writes of ``VEC_LEN`` and ``ROW_COUNT``, the first flit only
after a credit, and the first result comes from the first vector. After a
fabric reset the core links carry on as before, and the registers and sign
patterns are as they were.

Scan
====

``scan_en`` must be 0 in functional mode. With ``scan_en`` at 1 and both clocks
at 10 ns, ``scan_in[i]`` shifts into chain i and ``scan_out[i]`` shows its end.
Chains 0 to 14 are on ``core_clk`` and chain 15 on ``fabric_clk``. The RTL
ties ``scan_out`` to 0, and scan insertion connects the chains.
