==========================
Markaryd-GEMV verification
==========================

The block is verified against a Python reference model, which is written from
the Markaryd-GEMV slice specification and the Markaryd-GEMV interface
specification and comes before the RTL. A self-checking testbench, written from
the same documents, drives every port of ``gemv_slice`` and keeps its own
reference in SystemVerilog. Its golden run
ties that reference to the model's files. The bench runs on the RTL with four
decoders. Gate-level simulation runs the same twelve runs on the synthesized
and the final netlist, and the latency figure was also measured with eight
decoders.

Reference model
===============

``model/gemv_model.py`` holds the rotation, the rounding, the magnitude table,
the code decode and the dot product. It derives the table from the rule in the
slice specification itself, independently of the RTL's generated table.
``model/make_cases.py`` writes the magnitude table and the golden cases to
``tests/cases/``: ``golden_small`` (L = 128, 4 rows, tile 1) and
``golden_full`` (L = 4096, 6 rows, tile 0), with random data that includes
-128 elements and codes of every sign and offset. ``make table-check``
regenerates the RTL's table and the cases and compares them with the committed
files.

The model checks itself with ``make model-check`` (``model/test_model.py``).

.. table:: Model self-check

   ============================  ================================================
   Check                         What it compares
   ============================  ================================================
   transform                     the Walsh-Hadamard transform against H\ :sub:`128`
                                 x, and flip, transform and scaling against exact
                                 fractions
   rounding                      ties and saturation, and every value of the pair
                                 stage (-16384 to 16384) against exact
                                 round-half-to-even
   magnitude table               256 distinct entries, entry 0, entries 0 to
                                 226 the whole ball of squared norm up to 10 in
                                 lexicographic order, entries 227 to 255 five
                                 magnitudes of 3/2 and three of 1/2, eight
                                 entries worked out by hand
   codes                         all 65,536 codes decode to distinct points of
                                 E8 + 1/4 with odd weights from -11 to 11, and
                                 encode back to themselves
   hand-worked codes             12 sign and offset cases of entry 163
   published codebook            12 table entries and 16 codes typed in from the
                                 E8P12 codebook (``tests/fixtures/``)
   dot product                   beat sums against a matrix product, and the
                                 packing of ``res_data``
   ============================  ================================================

The self-check was seen to fail on the code format of the frozen RTL (26
failed expectations on the published figures), and on scratch copies of the
model with two sign bits swapped, the offset inverted, the older duplicated
padding entry, the coordinate 7 correction left out, a missing fixture file
and a short fixture line.

Testbench
=========

The testbench (``tb/gemv_slice_tb.sv``, with its reference in
``tb/gemv_ref_pkg.sv``) runs at four decoders. With ``+codes_per_cycle=8`` it
runs against an eight-decoder build. Its runs are listed in ``design.json`` and run
by ``signoff run --only bench``. The twelve runs take about 4.5 s together on
the RTL. The reference decodes codes and builds the magnitude table from the
Code format section of the interface specification and the table rule of the
slice specification, and it checks the model's table file against that rule.

Testbench runs
--------------

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Plusargs
     - What the run covers
   * - ``+test=workload``
     - A 4096-element vector and 256 rows, every link at full rate, the
       sender's credit delay at 4 cycles. Prints ``FIGURE decode_rate_pct``
       (100.00 on the RTL) and gives the activity for power.
   * - ``+test=golden``
     - ``golden_small`` and ``golden_full`` from the model, with the bench's
       reference cross-checked against the model's rotated words and results,
       then the codebook fixtures (``+test=codebook`` runs those alone)
   * - ``+test=tiles``
     - Patterns rewritten right after a reset and the vector sent at once, a
       tile switch with word 0 rewritten between vectors, writes to the active
       tile during a rotation, and a sign store access in each of 14 cycles
       around a pair's first beat
   * - ``+test=registers``
     - Reset values, ``act_ready`` low until both legal writes (in both
       orders), illegal lengths and row counts, every size and misaligned
       address, unmapped addresses, unused bits, the staging register, writes
       during a vector applying to the next, ``STATUS``
   * - ``+test=rounding``
     - Ties with odd and even quotient for both signs, +2048 saturation, exact
       -2048, all four sign combinations on a stride-32 butterfly, values near
       full scale on each lane group
   * - ``+test=lengths``
     - All 32 ``VEC_LEN`` values with 1 to 8 rows, 4096 elements with 128
       rows, 4096 elements with 1 row, and the latency from the code link to
       the result link for 128 to 4096 elements
   * - ``+test=gated_reset``
     - Core reset with the landing FIFO full and the credits used up, with a
       pair's second beat outstanding, and with the sweep stopped by
       ``res_ready``, then exactly 8 credits and full traffic
   * - ``+test=link_reset``
     - Core reset 1 to 4 edges after a transfer on each link, 24 trials, with
       exactly 8 credits after each reset
   * - ``+test=ahb_reset``
     - Fabric reset, core reset and both at each cycle of an AHB access during
       a full-rate rotation, and an access in the first cycle after release
   * - ``+test=resets +seed=1``
     - Resets of the minimum length, alone and together, at random points in
       random traffic, 18 rounds
   * - ``+test=backpressure +seed=1``, ``+test=backpressure +seed=2``
     - Random gaps on every link, a random credit delay of 1 to 4 cycles, long
       stalls, bus traffic during rotations

Checks in every run
-------------------

Every run checks the following, whatever its traffic:

* every result, row index and sum, against the bench's reference, in order
* ``pt_out`` against ``pt_in`` of two cycles earlier, in every cycle
* ``res_data`` is 0 while ``res_valid`` is low
* ``ahb_hrdata``, ``ahb_hresp`` and ``ahb_hreadyout`` outside the cycles in
  which the interface specification lets them change
* the sender's credit count, which never exceeds 8 and is exactly 8 when the
  link is idle
* progress, so that a run in which nothing moves for 3000 cycles fails

Full-rate beat pairs reach the results in every run, so the pair stage at full
rate is checked throughout. The RTL also holds an assertion on the 12-cycle
rotation limit.

Codebook fixtures
-----------------

The codebook case reads ``tests/fixtures/e8p12_codes.txt``, which gives codes
with their eight weights in quarter units, and ``tests/fixtures/e8p12_table.txt``,
which gives table entries as 2a\ :sub:`j`. It first compares the bench's own
decode and table rule with every line, and a line that it cannot parse fails
the run. Each table entry then also becomes a code with sign byte 0, whose
weights follow from the entry alone, so 28 codes go through the design.

Each code fills all 16 code places of both flits of one row of a 128-element
vector. Eight vectors each put the whole pair on one element t: every element
is set to a level v and flipped by the sign of Hadamard row t, so the rotation
gives 16v at element t and 0 elsewhere, and each row sums to 16v times weight
(t mod 8) of its code. Vector j uses t = 64(j mod 2) + 8(3j mod 8) + j, so the
eight coordinates are read from eight different code places and every decoder
takes part. A ninth vector has random data. The expected sums come from the
fixture's weights and the bench's rotation, not from the bench's decode.

In a scratch copy with ``code_decoder.sv`` and ``magnitude_table.sv`` from
before the code format change, ``+test=codebook`` fails 25 checks, the first on
row 1 of the first vector (sum -1904, expected -1360). On the RTL it passes
with 252 results.

Latency check
-------------

The lengths run loads each vector with the code link held, waits until the
sweep waits for codes, and then sends the flits at one per cycle. Row 0 of
each vector must be transferred L/32 + 10 cycles after its first flit (L/64 +
10 with ``+codes_per_cycle=8``), as the interface specification states in
section Latency. The run covers 128, 256, 384, 1024 and 4096 elements. The
figure was measured on the RTL with four and with eight decoders before it
went into the specification. A code buffer swap one cycle late, which leaves
rate, order and values as they were, fails this check.

Clock gate and memory enable watch
----------------------------------

``tb/gemv_slice_watch_tb.sv`` wraps the testbench and watches every clock
gate cell and every memory macro of the design. Probes bound to
``ICGx1_ASAP7_75t_L`` and to the three macro types find each instance by its
name, so the same watch works on the RTL and on the flattened netlist that the
mutant runs simulate. Because it reaches inside the design, it cannot be the
design's own bench. It is configured as an extra bench, which counts for
coverage and mutants but not at a release, and gatesim does not run it. Its
runs are ``+test=golden``, ``+test=tiles``, ``+test=gated_reset`` and
``+test=backpressure +seed=1``, about 1.2 s together.

Idle is taken from the ports, with the spans below. A run fails when a gate
opens or a macro is enabled outside them, and also when the watch finds other
than 40 gates and 6 macros (at four decoders). Edge k is the first edge that
samples ``core_rst_n`` low and edge m the first that samples it high again.

.. table:: Watch rules

   ============================  ==============================================
   Unit                          Opens, or is enabled, at edge e only when
   ============================  ==============================================
   every clock gate              always from edge k+3 to edge m+2, which the
                                 reset term of each enable gives
   rotation gates (9)            a beat was accepted in the 12 edges before e
   landing FIFO slot gates (8)   a flit was sampled at edge e-1, one slot per
                                 flit
   sweep gates (23)              a row of a fully loaded vector has not yet
                                 been transferred, or is transferred at e
   sign store                    a beat was accepted in the 3 edges before e,
                                 or a sign window read or high-half write was
                                 in its data phase in the 8 edges before e
   activation buffer macros      as for the rotation gates or the sweep gates
   code buffer macros            a flit was sampled or a row was in the sweep
                                 in the 16 edges before e
   ============================  ==============================================

The quiet rules apply from edge m+4 on. Each rule was seen to fail on a copy
of the RTL with that unit's gate enable or chip enable tied to 1, the reset
rule with the reset term removed from the s4 gate enables, the slot rule with
all eight slot gates enabled by every flit, and the count with
``+codes_per_cycle=8`` on a four-decoder build.

Overrun flag checks
-------------------

The checks of ``code_overrun`` (release 1.3) live in the patched copy of the
testbench in ``eco/code_overrun.patch``, inside the same twelve runs. The
bench's sender keeps a reference count of the rule: every flit sampled from
edge m+3 on is counted against the credits launched up to two edges before
it, and a run fails if its own sender breaks the rule where it should not.
Every ``STATUS`` read compares bit 10 with that count when the flag cannot
change during the read, and every run ends with a ``STATUS`` read that must
show bit 10 clear.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Run
     - Overrun cases
   * - ``+test=link_reset``
     - A flit at edge m+2 is ignored and one at m+3 sets the flag, a flit at
       edge f+1 after the first credit sets it, the fastest legal sender
       (each flit two edges after its credit) leaves it clear, and a credit
       answered in its own cycle in mid-vector sets it. Each case reads
       ``STATUS`` before and after the flit.
   * - ``+test=gated_reset``
     - A sender one flit ahead of its credits in mid-vector, which is not
       flagged while a credit is on its way and is flagged once the FIFO and
       code buffers fill, then stray flits at edges k to k+2 of a core reset,
       which leave the flag clear after it
   * - ``+test=registers``
     - Set by a stray flit, kept by writes of the other bits, cleared by a 1,
       kept by a fabric reset alone, cleared by a core reset, then five timed
       cases: a read in the cycle of the set (0) and one cycle later (1), a
       clear in the cycle of the set or one cycle before (flag stays 1) and
       one cycle after (flag clear)

The timed cases need the core cycle in which an access is performed, which the
ports do not show. The run places the access at a known phase after a core
edge and measures its cycle with ``busy``, which reads 1 from the cycle after
a first beat's acceptance, on both sides of two candidate phase windows. It
uses the window in which the latency has no step and confirms it in both
orders. The run fails if these measurements disagree, so an error of one cycle
cannot pass silently. On the RTL an access 140 to 260 ps after edge b was
performed in the cycle that ends at b+6, for all 25 seeds tried.

The two faults of the ECO configuration are caught by one run each: the rule
one edge early (the older launch bit dropped) by ``+test=link_reset``, and a
clear that beats a set by ``+test=registers``. Of 14 mutants of the new logic
made by hand, 13 are caught. The one left, the launch copies without their
reset, differs only in the first two edges after the release, when
``credits_owed`` is still 8 and every flit is flagged anyway. The mutant draw
of sign-off held one mutant of the new logic, which ``+test=registers`` caught.
A clear after an overrun of 8 or more flits is left out of the runs, because
the specification leaves the flag undefined after such a clear until the next
core reset (the FIFO count wraps at 16).

Mutants and coverage
====================

``signoff run --only mutants,coverage`` draws 30 mutants over all modules and
20 more in control logic, and measures line and branch coverage of the RTL.
With the watch the figures count both benches, and at a release only the
design's own bench counts.

.. table:: Mutants caught

   ========  ==================  ===========  ========
   Draw      Benches             All modules  Control
   ========  ==================  ===========  ========
   default   design bench alone  29 of 30     17 of 20
   default   with the watch      29 of 30     19 of 20
   seed 2    design bench alone  30 of 30     20 of 20
   seed 2    with the watch      30 of 30     20 of 20
   seed 3    design bench alone  27 of 30     18 of 20
   seed 3    with the watch      28 of 30     19 of 20
   bar                           26 of 30     14 of 20
   ========  ==================  ===========  ========

In the default draw the design bench alone now catches the late code buffer
swap (``code_buffer.sv`` line 36) with the latency check. The watch catches
the lost reset term of the s4 gate enable of lane group 3 (``lane_group.sv``
line 41) and the read gate enable stuck at 1 (``act_buffer.sv`` line 51), and
also the test enable inverted on the s4 gate of lane group 0
(``clock_gate.sv`` line 10), which the design bench alone leaves to be set
aside as a scan-mode change. In the seed 3 draw the watch catches the lost
reset term of landing FIFO slot 6 and an s3 gate enable stuck at 1. Its other
survivors are bit 30 of ``beat_carry`` stuck at 1, which is majority bit 29
of the carry-save survivor below seen at the register and is covered by the
same proofs, the reg_bridge mutant below, and bit 11 stuck at 1 in the clip to -2048 of
``rotation_unit.sv`` line 90, which cannot act because the rounded value
never lies below -2048 (slice specification, Rotation). That last one has no
proof script.

Line coverage is 99.54% (432 of 434) and branch coverage 99.50% (198 of 199).
The lines not covered are ``ahb_slave.sv`` lines 106 and 107, the state
machine's default branch, which only the two unused state codes reach. No
input and no state leads to code 6 or 7 (a Yosys ``sat`` search of the next
state logic finds none), so the register holds one of them only as its
power-up value and no test can reach the branch from the ports. The else
branch at ``sweep_control.sv`` line 65 is taken in the first half of every
beat with four decoders and is covered by every run. It cannot be taken with
eight decoders, where ``half`` stays 0.

In the default draw two mutants survive, and both are equivalent at the ports
by the proofs below:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Mutant
     - Why the ports cannot show it
   * - ``reg_bridge.sv`` line 95, the respond enable stuck at 1 for
       ``response_error``
     - The access's error changes only in the cycle after an access is
       performed, which is the respond cycle, and the acknowledge rises one
       cycle later. A copy taken in every cycle therefore differs from the
       held error only while the acknowledge is low, after a reset has cut
       off a respond cycle and until the next access is performed. The fabric
       side reads the error only under the acknowledge, which rises only after
       the next respond cycle. No case at the ports can show the enable being
       needed.
   * - ``carry_save_tree.sv`` line 37, majority output bit 29 inverted in the
       last level of the s5 tree
     - This is the three-row level of the 32-bit tree in ``dot_array``
       (``u_dot_array.tree.level.next.level.next.level.next``, nine rows
       reduced to 6, 4, 3 and 2). The group rows are 19 bits wide and only the
       bias row sets higher bits, so majority bits 21 to 30 of this level are
       always 0 and the mutant adds 2^30 to every half beat. A row accumulates
       two half beats for each of its ``vec_beats`` beats, and ``vec_beats`` is
       even because the vector length is a multiple of 128. The error per row
       is then a multiple of 2^32 and the 32-bit sum does not change. The
       mutant passes all 12 runs of the design bench and the 4 runs of the
       watch.

Proofs
------

``make proofs`` runs ``tests/proofs/run_proofs.sh``, which runs the Yosys
proofs behind the two survivors in about 20 s and writes their logs to
``build/proofs/``. Each proof has a control script that states a property
which does not hold. The script fails unless every proof succeeds and every
control fails its proof, so a missing Yosys, a script that does not read or a
time-out fails it too.

.. list-table::
   :header-rows: 1
   :widths: 18 52 30

   * - Script
     - Proves
     - Control
   * - ``tree_bits``
     - majority bits 21 to 30 of that level of the tree in ``dot_array`` are
       0 for any contents of the lane group registers
     - bit 20 is always 0
   * - ``vec_beats``
     - bit 0 of ``vec_beats`` and bit 6 of ``VEC_LEN`` stay 0 after a reset
       (``csr``, by induction)
     - bit 2 of ``vec_beats`` stays 0
   * - ``row_halves``
     - with an even ``vec_beats`` no row of ``sweep_control`` ends after a
       count of accumulations that is not a multiple of 4, over 140 cycles
       from reset with free inputs (induction does not close here)
     - the same without the even beat count
   * - ``bridge_error``
     - in ``reg_bridge`` with ``csr``, whenever the acknowledge is high the
       held error equals the access's error and no access was performed in
       the cycle before, so a copy taken in every cycle holds the same value
       (induction of length 2, any timing of the request and the fabric
       reset)
     - the held error always equals the access's error

The script was seen to fail with ``tree_bits`` widened to bit 20, with the
even beat count left out of ``row_halves``, with an option error in a control
script and without Yosys on the path.

Project scripts
===============

These scripts cover what the sign-off command does not measure. Each one fails
when its input is missing.

.. list-table::
   :header-rows: 1
   :widths: 24 42 34

   * - Script
     - Check
     - Seen to fail on
   * - ``tests/xcheck`` (``make xcheck``)
     - Icarus four-state run of the RTL, in which no control output may be
       unknown in the 60 cycles after reset
     - a copy of ``act_ingress`` whose ready register keeps its unknown start
       value
   * - ``scripts/scan_shift_sim.sh`` (``make scan-sim``)
     - traces all 16 chains in the netlist and shifts through them in
       Verilator. It passes on the release database with all 16 chains
       (record Closure at the freeze outline). On the hold-ECO layout of the
       previous outline it took 128 s, with chains of 823, 822 and 89 flops.
     - a netlist with the scan input of one flop in chain 3 cut
   * - ``scripts/check_floorplan.tcl`` (in ``make ci-flow``)
     - outline, utilization, keep-outs, pin sides, macro orientation, routing
       layers, supplies and chains. ``make signoff`` runs it on the placed
       database and again on the tree stage's, whose chains are the
       restitched ones, with the utilization reported but not judged
     - a database with activation buffer macro 1 flipped
   * - ``scripts/check_constraints.tcl`` (in ``make ci-flow``)
     - each mode's constraints read without a warning, and ``check_setup``
       lists no unclocked or unconstrained pin, the registers behind clock
       gates in ``shift`` included
     - the ``shift`` constraints of release 1.3, which hold ``scan_en`` at 1:
       15,814 pins behind the clock gates unclocked on the placed database
   * - ``scripts/count_vt.tcl`` (``make count-vt``)
     - the SLVT share against the specification's 35%. The release
       layout has 0% of 83,364 cells.
     - a copy of the placed database with two cells in five swapped to their
       SLVT twins, which reads 40.0%
   * - ``scripts/model_ports.py`` and ``scripts/check_views.py``
       (``make check-views``)
     - every timing model, timed again under its budget file, reads at every
       port, corner, mode and operating point (budget, the block's own
       drivers, ``BUFx2`` with twice the loads, and the calibration's points)
       a setup and hold slack between the block's own and 15 ps below it; the
       LEF, netlist, models, SPEF and SDC agree in ports, outline, layers and
       origin; each ``shift`` model has a setup and a hold arc on ``scan_en``
     - a model with the setup arc of ``act_valid`` lowered by 20 ps, an
       abstract without the pin ``act_valid``, and a ``shift`` model without
       the ``scan_en`` arcs
   * - ``scripts/clock_tree.tcl`` (``make clock-report``)
     - every clock buffer and gate drives a load; insertion delay and skew
       by sink group, at each corner and mode
     - a leaf buffer whose loads were moved to its input net; the gated
       subtrees in RVT, against a register skew limit of 120 ps
   * - ``scripts/scan_steps.tcl`` (``make hold-cells``)
     - walks every chain of a layout from ``scan_in`` to ``scan_out`` and
       gives its steps across clock leaves, their length and the hold cells
       on them
     - the floorplan database, whose chains are not yet stitched
   * - ``scripts/hold_buffers.tcl`` (``make hold-cells``)
     - counts the hold cells of a layout by the class of pin that they
       protect
     - a missing database
   * - ``scripts/setup_path_holds.tcl`` (``make setup-path-holds``)
     - no hold cell on the 100 worst setup paths at SS in ``func`` reaches
       more than one endpoint, that is, sits ahead of a branch point
     - the release 1.1 layout, where 15 such cells sit on those paths, one of
       them on nine of the ten worst

``make ci`` runs the model's self-check, the table check, the four-state check,
the Yosys proofs (``make proofs``), ``signoff run --only
lock,design,bench,mutants,coverage``, the flow through global
placement with the floorplan and constraint checks, and ``signoff run
--early`` on the globally placed database.

Gate-level and full sign-off runs
=================================

The first full sign-off run, on the routed layout of the RTL before the AHB
slave encoding fix, passed gate-level simulation (all 12 runs on the
synthesized and the final netlist, from three random starts and from all
ones), equivalence, DRC, LVS, routing and crossings (after the entries were
named as the netlist names its registers). Its power run then found a fault
that the gate-level runs had missed by chance: from one random start the AHB
slave's one-hot state machine sat in the all-zero code. The ``rtl`` check found
the same registers. The run and the fix are recorded in the runs folder
(first full run). The scan shift simulation passes on that final database
(all 16 chains, 250 s).

``make signoff`` from a clean checkout then built the layout of the fixed RTL
and ran every check. After the hold ECO on that layout, ``signoff run`` ends
in SIGNOFF PASS with 27 checks, among them gate-level simulation of all 12
runs on the synthesized and the final netlist, equivalence, the ``rtl`` check,
the power run of ``+test=workload`` on the final netlist, DRC, the ``lvs``
check (wiring traced to the cell pins, because the kit has no LVS deck) and
crossings. The project's scripts pass on the same database. The record is in
the runs folder (Sign-off from a clean checkout, and the hold ECO).

At the freeze outline, with the code format of the published codebook, the
release run built the layout from a clean checkout (record: Closure at the
freeze outline). ``signoff run --release`` ends in SIGNOFF PASS with 29 checks, faults and
release bars included: gate-level simulation on the synthesized and the final
netlist, equivalence, the ``rtl`` check, the power run, DRC, ``lvs``,
routing, crossings, and all ten faults of the configuration caught. The scan shift simulation (all 16
chains), the four-state check, the SLVT count, the floorplan check, the
clock-tree report and the view check pass on its database.

Release 1.0.1 rebuilt that layout from an empty ``build/`` and judged it with
the calibrated timing models (record: Release 1.0.1). ``signoff run
--release`` ends in SIGNOFF PASS with 30 checks, the lock included, and all
eleven faults caught, among them the model with one optimistic arc.

Release 1.1 built its layout with the balanced clock tree in one ``make
signoff`` from an empty ``build/`` (record: Release 1.1). ``signoff run
--release`` ends in SIGNOFF PASS with 30 checks, the lock included, with all twelve faults caught,
among them the clock buffer without load and the slow gated subtrees against
the 120 ps skew limit.

Release 1.2 built its layout with the chains restitched on the built tree and
the hold repair at the endpoints in one ``make signoff`` from an empty
``build/`` (record: Release 1.2). ``signoff run --release`` ends in SIGNOFF
PASS with 30 checks, the lock included, with all twelve faults caught. The
scan shift simulation shifts all 16 chains in their new order, the floorplan
and scan check passes on the placed and the tree stage's database, and
``make setup-path-holds`` and ``make check-views``, at 17 operating points,
pass.

Release 1.3 took ``code_overrun`` into the release 1.2 layout as a functional
ECO, built by ``make signoff`` beside release 1.2 (record: Release 1.3). The
ECO configuration ends in SIGNOFF PASS with 30 checks: the patched bench on the
RTL and, in all its twelve runs, on the synthesized and the final netlist,
equivalence with the patched synthesis, the ``rtl`` check against the patched
RTL, ``frozen`` against the release 1.2 database, and its ten faults caught,
the two of the change among them. The scan shift simulation passes on the ECO
layout with the three new flops in chain 3. ``signoff run --release`` on the
ECO configuration ends in SIGNOFF PASS with 31 checks, the lock included, and
all eleven faults caught.

Release 1.3.1 times ``scan_en`` in ``shift`` and adds one delay cell ahead of
its buffer on both layouts (record: Release 1.3.1). Sign-off's ``shift``
timing now checks setup and hold at all 12,473 scan and test enables, where it
checked none before, and both configurations end in SIGNOFF PASS, the
``gemv_slice`` configuration with ``frozen`` against the ECO stage's database.
``signoff run --release`` on the ECO configuration ends in SIGNOFF PASS with 31
checks, the lock included, and all eleven faults caught.

Not verified yet
================

* The code format is checked against table entries and codes computed from
  the published definition of the E8P12 codebook, version 1, but not against
  the reference implementation itself. No run of the reference's own code was
  made, because it needs CUDA and PyTorch, and none of it runs here.
