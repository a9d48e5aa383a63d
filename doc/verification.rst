Verification of lutx_top
========================

The testbench ``lutx_tb`` checks ``lutx_top`` at its ports against the Interface of lutx_top and
nothing else. It takes the place of the sequencer, the register file and the control ring, keeps
its own account of every rule of that document, and judges every cycle of every run. A reference
model in Python, written separately from the same document, gives the expected results of the
directed runs. Each beat of those runs is compared with both.

Files
-----

=========================== ==================================================================
File                        Contents
=========================== ==================================================================
``tb/lutx_tb.sv``           top module ``lutx_tb`` with the instance ``dut``, drivers, checks and runs
``tb/lutx_tb_pkg.sv``       operation fields, legality and the lookup function of the bench
``model/lutx_model.py``     reference model: pairing, lookups, lane enables, counters, ring nodes
``tests/gen_cases.py``      writes the case files from the reference model
``tests/cases/*.hex``       generated stimulus and expected results, read with ``$readmemh``
=========================== ==================================================================

The bench has no parameter override, no reference into ``dut``, no DPI and no file writes. It
reads the case files relative to the project's root, so every run starts there.

Clocks and pins
---------------

``clk`` has the period given by ``+period_ns`` (0.7407 ns if absent), rounded to whole
picoseconds per half period. ``ring_clk`` has a period of 10 ns and a phase of 1.217 ns plus
0.613 ns times the remainder of ``+seed`` divided by seven, so the two clocks drift against each
other. Inputs are driven 0.2 of a period after the rising edge of their clock (2.5 ns on
``ring_clk``) and outputs are sampled just before the next one (0.85 of a ``clk`` period, 9 ns
on ``ring_clk``). Both resets
are low from time zero, as the specification requires at power-up. ``scan_en``, ``test_mode``
and ``scan_in`` stay low.

Edges are numbered from 1 on each clock. A value sampled at edge *n* is the one driven in the
cycle after edge *n*-1, which is the value the design takes at edge *n*. All rules below are
stated in these numbers.

Stimulus comes from two queues, one of operations and one of operands, which are offered on
their ports independently. Their valid signals can pause between offers, an offer can wait until
the operation of the same pair has been taken, and in the random run an offer that has not been
taken is sometimes withdrawn or changed. Operation words, operands and table contents are drawn
when they are first offered, from a generator of the bench's own that depends only on ``+seed``.
Grants follow a percentage, a script of single cycles, or one forced low or high edge.

Checks in every cycle
---------------------

The bench pairs the k-th operation accepted with the k-th operand accepted, executes the pair in
its own tables and pushes the expected beat of each lookup into a scoreboard. A reset entry
empties the scoreboard and drops every unpaired transfer. The following are checked in every
cycle of every run.

====================== ==========================================================================
Rule                   Check
====================== ==========================================================================
Result port            a beat sampled at edge *s* only if the grant was sampled at edge *s*-6
                       outside reset
Result port            ``rf_res_*`` keep the values of the last beat while ``rf_res_valid`` is low
Pairing and function   tag, vmask and data of every beat in order, and zero in the vectors of
                       clear vmask bits
Lane enables           zero in every disabled lane, with one old or new set of enables per slice
Flow control           ``sq_op_ready`` against the operations held
Flow control           ``rf_opd_ready`` against the operands held and ``opq_threshold``, and no
                       operand taken while the threshold is reached
Latency                the beat of an uncontended lookup whose operand was taken at edge n is
                       sampled at edge n+7 (driven after edge n+6)
Resets                 ``sq_op_ready``, ``rf_opd_ready`` and ``rf_res_valid`` low when sampled at
                       edges n0+3 to n1+2
Resets                 no unknown on those three outputs or on ``ring_out`` after the first reset
                       entry (four-state simulators only)
Control ring           ``ring_out`` byte by byte against a cycle model of the seven stages and
                       five nodes
Control ring           every counter and status read within the values the stated age allows
Result port            no lookup left while the port has been granted and idle for 64 cycles,
                       and none at the end of the run
====================== ==========================================================================

The number of operations or operands held is not visible at the ports. The bench bounds it from
below by the transfers that cannot have been paired yet, and from above by assuming that a pair
has been executed only once its beat, or a later beat, has been seen, or forty cycles after it
was formed when every earlier lookup has been delivered. A ready output that the bounds cannot
explain fails. In settled states the bounds meet and the check is exact.

The latency check applies to lookups accepted while every grant is high, every operation is
taken no later than its operand, ``ovq_issue_limit`` is at least six and the pipe was empty when
the check began. Any low grant or late operation ends it until the next empty pipe.

Counters are checked twice. Every ring read is held to the range of values the counter can have
had in the six ``ring_clk`` cycles before the node took the address byte (three cycles for the
status bit). At the end of most runs the counters of the ``clk`` domain are also read in one burst
of six packets, whose first address byte reaches its node just over 60 ns after the last change,
and each must return exactly the value of the bench. The counter that a run exercises most is
read alone first, at that same age.

Runs
----

Each run is chosen with ``+test=NAME``, optionally with ``+seed=N`` (1 if absent), and ends with
``BENCH PASS`` or ``BENCH FAIL``. A mismatch prints a line with ``ERROR`` and calls ``$error``,
and a run that does not finish in 40,000 ``clk`` cycles fails. The table names the sections of
the Interface of lutx_top whose rules each run exercises beyond the checks above, and the rows
of the design review that it covers.

========================== ================================================== ======================== =========== ======
Plusargs                   Covers                                             Sections                 Review      Cycles
========================== ================================================== ======================== =========== ======
``+test=workload``         1,500 back-to-back four-vector lookups on both     Latency, Flow control,   DR-2, DR-3  1,830
                           tables with every beat granted; throughput over    Pairing and function
                           1,200 cycles; latency of every beat
``+test=function``         every opcode, element size, segment and table from Operation format,        DR-3, DR-6  1,140
                           the case file; all illegal forms among lookups;    Pairing and function,
                           table writes just before and after lookups on both Requests that meet,
                           tables; operations with, ahead of and after their  Latency
                           operands; illegal_ops read exactly
``+test=grants +seed=1``   random grants and bubbles; single grant pulses at  Result port, Latency,    DR-1, DR-12 5,540
                           every offset from an empty overflow queue and into Flow control
                           one that holds entries; one refused grant in a
                           stream; ovq_issue_limit 1, 6, 16 and its clamps
``+test=grants +seed=2``   the same with other random grants, bubbles and     Result port, Latency,    DR-1, DR-12 5,420
                           operations                                         Flow control
``+test=opq``              64 operands held with no operation, then late      Flow control, Control    DR-6        5,270
                           operations with the register file stalled;         ring
                           thresholds 5 and 1; clamps; threshold lowered
                           below the number held; four operations held with
                           no operand; opq_full_cycles read while it counts
                           and exactly afterwards
``+test=ring``             the ring case file: every register at every node,  Control ring, Requests   DR-6        8,150
                           missing addresses, read-only writes, clamps, hops  that meet
                           5 to 7, packets already taken, framing errors;
                           illegal_ops and disabled_hits after events, and
                           illegal_ops read while it counts
``+test=lanes``            the lanes case file with four fixed lane masks;    Lane enables, Requests   DR-10       4,640
                           lookups alternating between the tables while masks that meet
                           change; exact disabled_hits
``+test=reset``            ``rst_n`` alone in traffic after odd and after     Resets, Control ring     DR-4, DR-5, 6,560
                           even numbers of writes, with a mask write and a                             DR-11
                           status read inside the reset; transfers at edge
                           n1+3; read-back and lookups under the masks in
                           force; both resets together
``+test=ring_reset``       ``ring_rst_n`` alone in traffic after odd and      Resets, Control ring,    DR-4, DR-5  8,790
                           after even numbers of writes, with a packet cut by Lane enables
                           the reset and bytes sent during it; a packet whose
                           header is sampled at edge m1; read-back; threshold
                           back at 64; ``clk`` counters unchanged
``+test=random +seed=3``   random operations of every kind, valid changes,    all                      all         4,110
                           grants and ring traffic (masks, thresholds,
                           limits, reads)
========================== ================================================== ======================== =========== ======

The reset runs report how many transfers each reset entry dropped and how many of them were
taken at edges n0+1 and n0+2. The grants runs report, for each single grant pulse, the edge of
the beat it released.

Figures
-------

=============================================== ====================================================
Line                                            Meaning
=============================================== ====================================================
``FIGURE result_bits_per_cycle``                workload run: result bits delivered in the window,
                                                divided by its cycles; must be 4096
``FIGURE lanes_per_slice``                      workload run: 32, the build's ``LANES``
``FIGURE refused_grant_idle_cycles``            grants runs: granted cycles without a beat after one
                                                refused grant while lookups wait, not counting the
                                                refused one; must lie within six plus or minus two
``FIGURE cycles``                               every run: ``clk`` cycles simulated
=============================================== ====================================================

The grants runs also print the beats per cycle at ``ovq_issue_limit`` 1 (at most one half), 6 and
16 (exactly one).

Readings of the specification
-----------------------------

Where the specification leaves a choice, the bench accepts exactly the outcomes listed here.

- A lookup whose operand is taken more than 100 ns after a ring node took the second data byte
  of a mask write uses the new mask. Any other lookup may use, in all lanes of a slice, the mask
  that was certain when its operand was taken or any later one written before its beat was
  driven. A ring reset counts as a write of the reset values at edge m0+2.
- A threshold or issue limit written at time *t* is in force from four ``clk`` cycles after *t*;
  between *t* and then either value is accepted.
- A lowered threshold may leave more operands held than it allows. The bench then checks that
  ``rf_opd_ready`` stays low until fewer are held, and that no operand is taken above the
  threshold. The sentence of Flow control that the number held never exceeds the threshold
  cannot hold in that case.
- opq_full_cycles counts the cycles after edges at which the ``clk`` domain is not in reset. The
  cycle after edge n1+1 is accepted both counted and not counted.
- A clamped write is judged with values whose outcome is the same whether the clamp applies to
  the 16-bit data or to the register's bits (0, 17, 65, 200 and 0xFFFF).
- illegal_ops counts a pair after both its parts are taken and before the beat of the next
  lookup, or within forty cycles when no earlier lookup is waiting. disabled_hits counts a
  lookup after its operand is taken and at most eight cycles after its beat.
- A table write that had not been executed when the ``clk`` domain entered reset leaves its
  table unknown to the bench until it is written again. The reset runs keep table writes away
  from the reset.
- A byte with bit 7 clear that reaches the top node between packets passes it unchanged.
- The Latency section asks for a grant at edge n+2 for a beat driven after edge n+6, one edge
  later than the Result port section allows. The bench applies the Result port rule (grant at
  edge n+1) and runs its latency check only with every grant high, where both agree.

Reference model and case files
------------------------------

``model/lutx_model.py`` holds the lookup function, the pairing of operations and operands, lane
enables, the counters of a run without contention and a cycle model of the ring. Run directly, it
checks itself on a few cases worked by hand. ``tests/gen_cases.py`` writes these case files.

============================== ==============================================================
Case                           Contents
============================== ==============================================================
``function``                   124 pairs: table writes, every legal shape, 28 illegal
                               operations among lookups, table writes next to lookups, and the
                               88 expected beats
``lanes``                      33 pairs under the four masks of ``lanes.mask.hex`` and the 30
                               expected beats
``ring``                       373 ring bytes in and the expected byte after each edge
============================== ==============================================================

A lookup case has the files ``NAME.op.hex`` and ``NAME.operand.hex`` (one pair a line),
``NAME.result.hex`` and ``NAME.tag.hex`` (data, then vmask and tag, of one beat a line) and
``NAME.info.hex`` (pairs, beats, illegal operations, the first pair of the second and third
phase, disabled hits per slice). The ring case has ``ring.in.hex``, ``ring.out.hex`` and
``ring.info.hex`` (length, framing errors per slice at the end).

Before a directed run drives anything, the bench recomputes every expected beat of its case
with its own function and fails if the two models disagree.

Running the bench
-----------------

The files to compile are every file of ``rtl/`` and ``models/``, ``tb/lutx_tb_pkg.sv`` and
``tb/lutx_tb.sv``, with ``lutx_tb`` as the top. The kit has no Verilog model of the clock-gate
cell ``ICGx1_ASAP7_75t_L`` that ``lutx_clock_gate`` uses, so a run outside sign-off must add a
behavioural model of it (a latch open while the clock is low, followed by an AND with the clock).
Sign-off supplies its own.

.. code-block:: sh

   python3 model/lutx_model.py
   python3 tests/gen_cases.py
   verilator --binary --timing -Wno-fatal -j 4 --build-jobs 4 --top-module lutx_tb \
       -Mdir build/bench/obj -o lutx_tb rtl/*.sv models/*.v $ICG_MODEL \
       tb/lutx_tb_pkg.sv tb/lutx_tb.sv
   build/bench/obj/lutx_tb +test=workload +verilator+quiet
   build/bench/obj/lutx_tb +test=grants +seed=2 +verilator+quiet

``ICG_MODEL`` names that model. Verilator stops at the first ``$error``; ``+verilator+error+limit+50`` lets a run go on and
list more. The four-state simulator of the project (see tools/) takes the same file list and
plusargs with ``lutx_tb`` as the top, and checks for unknown values as well.

The sign-off runs the bench in Verilator with this file list, ``tests/cases`` as its data and
one entry for each row of the table of runs, adding ``+period_ns`` last.

Not covered
-----------

- Scan shift and ``test_mode``. The scan inputs stay low and ``scan_out`` is not checked.
- Counters at their limit of 0xFFFF. Every run stays far below it.
- A ring write that reaches a node while the ``clk`` domain leaves reset, and resets shorter
  than five cycles of their clock.
- Clamped writes whose outcome depends on whether the clamp applies to the whole data or to the
  register's bits (for example 0x0080 to opq_threshold).
- How much sooner than the stated bounds a write reaches its ``clk`` copy or a counter reaches
  its ring copy. Only the bounds (four ``clk`` cycles, 100 ns for lookups, six ``ring_clk``
  cycles) are checked.
- ``ring_clk`` faster than 100 MHz or a ``clk`` period other than the one given.
