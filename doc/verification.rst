Verification of lutx_top
========================

The testbench ``lutx_tb`` checks ``lutx_top`` at its ports against the Interface of lutx_top and
nothing else. It takes the place of the sequencer, the register file and the control ring, keeps
its own account of every rule of that document, and judges every cycle of every run. A reference
model in Python, written separately from the same document, gives the expected results of the
directed runs. Each beat of those runs is compared with both.

Files
-----

================================== ===========================================================
File                               Contents
================================== ===========================================================
``tb/lutx_tb.sv``                  top module ``lutx_tb`` with the instance ``dut``, drivers,
                                   checks and runs
``tb/lutx_tb_pkg.sv``              operation fields, legality and the lookup function of the
                                   bench
``tb/lutx_slice_pins.sv``          checker bound into ``lutx_slice`` for the project's own
                                   runs: ``rs_valid`` and ``rs_data`` against the port's beats
``tb/lutx_slice_tb.sv``            testbench ``lutx_slice_tb`` of ``lutx_slice`` at its own
                                   pins (see Slice testbench)
``model/lutx_model.py``            reference model: pairing, lookups, lane enables, counters,
                                   ring nodes, ready latency and copy timing
``tests/gen_cases.py``             writes the case files from the reference model
``tests/cases/*.hex``              generated stimulus and expected results, read with
                                   ``$readmemh``
``models/ICGx1_ASAP7_75t_L.v``     behavioural model of the kit's clock gate for runs outside
                                   the sign-off
================================== ===========================================================

``lutx_tb`` has no parameter override, no reference into ``dut``, no DPI and no file writes, as
the sign-off requires of its bench. The slice pin checker reaches inside the design, so it is
compiled only in the project's own runs (see Running the bench). The bench reads the case files
relative to the project's root, so every run starts there.

Clocks and pins
---------------

``clk`` has the period given by ``+period_ns`` (0.7407 ns if absent), rounded to whole
picoseconds per half period. ``ring_clk`` has a period of 10 ns and a phase of 1.217 ns plus
0.613 ns times the remainder of ``+seed`` divided by seven, so the two clocks drift against each
other. Inputs are driven 0.2 of a period after the rising edge of their clock (2.5 ns on
``ring_clk``) and outputs are sampled just before the next one (0.85 of a ``clk`` period, 9 ns
on ``ring_clk``). Both resets are low from time zero, as the specification requires at power-up.
``scan_en`` and ``scan_in`` stay low. ``test_mode`` is high only at the end of the ring_reset run,
where ``ring_rst_n`` is driven 0.2 of a ``clk`` period after a ``clk`` edge and at least 3 ns
after a ``ring_clk`` edge, so that both clocks sample it without a race.

Edges are numbered from 1 on each clock. A value sampled at edge n is the one driven in the
cycle after edge n-1, which is the value the design takes at edge n. All rules below are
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

==================== ============================================================================
Rule                 Check
==================== ============================================================================
Result port          a beat sampled at edge s only if the grant was sampled at edge s-5
                     outside reset
Result port          ``rf_res_*`` keep the values of the last beat while ``rf_res_valid`` is low
Pairing and function tag, vmask and data of every beat in order, and zero in the vectors of clear
                     vmask bits
Lane enables         zero in every disabled lane, with one old or new set of enables per slice
Flow control         ``sq_op_ready`` against the operations held
Flow control         ``rf_opd_ready`` against the operands held and ``opq_threshold``, no operand
                     taken while the number held is at or above the threshold, and never more
                     held than the largest threshold in force since fewer were held
Flow control         no two beats on adjacent edges while ``ovq_issue_limit`` has been 1 since
                     before the earlier beat's operand was taken
Latency              the beat of an uncontended lookup whose operand was taken at edge n is
                     sampled at edge n+7 (driven after edge n+6)
Resets               ``sq_op_ready``, ``rf_opd_ready`` and ``rf_res_valid`` low when sampled at
                     edges n0+3 to n1+2
Resets               after a reset entry, each table holds its old contents or those of a table
                     write paired before edge n0+2, and every later beat must fit one of them
Resets               no unknown on the ready and valid outputs or on ``ring_out`` after the
                     first reset entry (four-state simulators only)
Control ring         ``ring_out`` byte by byte against a cycle model of the seven stages and
                     five nodes, whose domain is in reset at the edges that sample
                     ``ring_rst_n`` low while ``test_mode`` is high
Control ring         every counter and status read within the values the stated age allows
Result port          no lookup left while the port has been granted and idle for 64 cycles,
                     and none at the end of the run
Slice pins           own runs only: ``rs_valid`` of every slice sampled at edge p equal to the
                     beat sampled at edge p+1, except at edges n0+2 and n0+3, and ``rs_data``
                     unchanged while ``rs_valid`` is low
==================== ============================================================================

The number of operations or operands held is not visible at the ports. The bench bounds it from
below by the transfers that cannot have been paired yet, and from above by assuming that a pair
has been executed only once its beat, or a later beat, has been seen, or forty cycles after it
was formed when every earlier lookup has been delivered. A ready output that the bounds cannot
explain fails. In settled states, and whenever operands are offered with no operation, the bounds
meet and the check is exact.

The latency check applies to lookups accepted while every grant is high, every operation is
taken no later than its operand, ``ovq_issue_limit`` is at least six and the pipe was empty when
the check began. Any low grant or late operation ends it until the next empty pipe. The grants
runs also check the figure with a single grant at edge n+2 into an empty pipe.

Two checks rest on the same uncontended lookups. In the grants runs one grant, sampled at edge
g, is refused in a stream of four-vector lookups sixty beats after the stream began. The bench
keeps a flag for every edge at which it samples a beat and holds edges g-8 to g+27 to the
table of the Latency section: a beat at every edge up to g+4, none at g+5 to g+10, five at g+11
to g+15, none at g+16 to g+19 and a beat at every edge from g+20. The tags and data of the
queued beats are checked in order as usual. With ``test_mode`` high, every uncontended beat whose
operand was taken at edge n must show, in each slice, the lane mask that the Test section gives
for the copy after edge n+3. The bench follows those copies edge by edge from the ``clk`` edges
that sample ``ring_rst_n`` and from the parity of the writes to each mask since the last ring
reset, and fails if the stream did not cover every edge from r-3 to r1+3.

Counters are checked twice. Every ring read is held to the range of values the counter can have
had in the six ``ring_clk`` cycles before the node took the address byte (three cycles for the
status bit). Because each counter steps by at most one per cycle, a value in that range is one
the counter held, and a read that mixes the bytes of two values falls outside it whenever the
high byte changed in the window. At the end of most runs the counters of the ``clk`` domain are
also read in one burst of six packets, whose first address byte reaches its node just over 60 ns
after the last change, and each must return exactly the value of the bench. The counter that a
run exercises most is read alone first, at that same age.

Runs
----

Each run is chosen with ``+test=NAME``, optionally with ``+seed=N`` (1 if absent), and ends with
``BENCH PASS`` or ``BENCH FAIL``. A mismatch prints a line with ``ERROR`` and calls ``$error``,
and a run that does not finish in 40,000 ``clk`` cycles fails. The table gives, beyond the
checks above, what each run exercises and the rows of the Design review that it covers. The rows
DR-7 to DR-9 concern the layout and are covered by the flow's own checks.

========================== ===================================================== =============== ======
Plusargs                   Covers                                                Review          Cycles
========================== ===================================================== =============== ======
``+test=workload``         1,500 back-to-back four-vector lookups on both tables DR-2, DR-3      1,827
                           with every beat granted, throughput over 1,200
                           cycles and the latency of every beat
``+test=function``         every opcode, element size, segment and table from    DR-3, DR-6      1,124
                           the case file, all illegal forms among lookups,
                           table writes just before and after lookups on both
                           tables, operations with, ahead of and after their
                           operands, and illegal_ops read exactly
``+test=grants +seed=1``   random grants and bubbles, single grant pulses at     DR-1, DR-12,    5,597
                           every offset from an empty overflow queue and into    DR-15
                           one that holds entries, one refused grant in a
                           stream, checked edge by edge, and
                           ``ovq_issue_limit`` written as 0 (stores 1), 6 and
                           100 (stores 16) with lookups in order
``+test=grants +seed=2``   the same with other random grants, bubbles and        DR-1, DR-12,    5,517
                           operations                                            DR-15
``+test=opq``              64 operands held with no operation, then late         DR-6, DR-14,    9,367
                           operations with the register file stalled,            DR-15, DR-21
                           ``opq_threshold`` raised from 40 to 64 behind a full
                           queue with the register file stalled, thresholds 5
                           and 0 (stores 1) in traffic, clamps, a threshold
                           lowered below the number held, 24 back-to-back reads
                           of opq_full_cycles while it counts in every cycle,
                           four operations held with no operand, twelve read
                           gaps with operands queued, and an operation and an
                           operand at every edge with 1, 2, 3 and 62 queued
``+test=ring``             the ring case file (every register at every node,     DR-6, DR-15     9,435
                           missing addresses, read-only writes, clamps, hops 5
                           to 7, packets already taken, framing errors, stray
                           bytes at the top node), counters after the events
                           that change them, and illegal_ops read while it
                           counts
``+test=lanes``            the lanes case file with four fixed lane masks, and   DR-10           4,854
                           lookups alternating between the tables while masks
                           change, with exact disabled_hits
``+test=reset``            ``rst_n`` alone in traffic with table writes, after   DR-4, DR-5,     10,043
                           odd and even numbers of mask writes, with a mask      DR-11, DR-13
                           write and a status read inside the reset, then a
                           four-vector lookup at edge n1+3 and operands up to
                           the threshold written before, a reset of five
                           ``clk`` cycles after lanes were disabled and both
                           thresholds set to their smallest values, read-back,
                           both resets together, and a long and a short reset
                           with 24 operands queued, followed by an operand at
                           edge n1+3 and operations from edge n1+5
``+test=ring_reset``       ``ring_rst_n`` alone in traffic after odd and after   DR-4, DR-5      15,948
                           even numbers of writes, with a write cut by the
                           reset before ``u_slice_1`` and one cut inside it, a
                           whole write or read taken by ``u_slice_1`` just
                           before a reset, bytes sent during it, a packet whose
                           header is sampled at edge m1, read-back,
                           opq_full_cycles read by the first packet after a
                           reset while it counts, threshold back at 64,
                           ``clk`` counters unchanged, then with ``test_mode``
                           high a ring reset of three ring cycles and a pulse
                           of one ``clk`` cycle between ring edges, each in a
                           stream of lookups with lanes disabled, the pulse
                           after one write to ``u_slice_0`` and ``u_slice_3``
                           and two to ``u_slice_1``, and before these a ring
                           reset with 24 operands queued, operands taken
                           during it and operations from the first ``clk``
                           edge after ring edge m1
``+test=random +seed=3``   random operations of every kind, valid changes,       all             4,937
                           grants and ring traffic (masks, thresholds, limits
                           and reads)
========================== ===================================================== =============== ======

The review cases added last are placed as follows.

- DR-13 is covered by the reset run. Before the short reset, lane 16 of ``u_slice_2`` and lane 15
  of ``u_slice_3`` are disabled, ``opq_threshold`` is 2 and ``ovq_issue_limit`` is 1. ``rst_n``
  is then low for exactly five ``clk`` cycles, less than one ``ring_clk`` cycle. The lookup taken
  at edge n1+3 must return zero in both lanes, exactly two operands must then be held with no
  operation, and no two of the following beats may meet. The two resets of normal length, after
  odd and even numbers of mask writes, end in the same way with thresholds 20 and 9.
- DR-14 is covered by the opq run. With 64 operands held and no operation offered,
  opq_full_cycles counts in every cycle, about 13 counts for each ``ring_clk`` cycle. Twenty-four
  read packets follow each other without a gap, and at least three of them must have a window
  that crosses a multiple of 256 (seven did on this revision).
- DR-15 is covered by the opq run for ``opq_threshold`` and by the grants runs for
  ``ovq_issue_limit``. The threshold rises from 40 to 64 while 40 operands are held and no grant
  is given, and exactly 64 must then be held with ``rf_opd_ready`` low. The ring run reads back
  clamps whose outcome would differ if only the register's bits were clamped (0x0080, 0x0100 and
  0x8001 to ``opq_threshold``, and 0x0020, 100 and 0x0101 to ``ovq_issue_limit``).
- DR-12 is reported by the grants runs, as below.

Operand queue
~~~~~~~~~~~~~

The operand queue keeps its entries in sixteen register files whose write and read clocks are
gated by their enables. A pop with two or more entries queued reads the next head from the files,
and that word then waits in their read data until the next pop, for as long as no operation
comes. The opq, reset and ring_reset runs hold the queue to this, and every lookup of these runs
is checked as usual.

- Read gaps. The opq run stops the read side twelve times, for 53 to 139 cycles, each after one
  to four pops. In two of every three gaps the sequencer offers no operation, and in the third
  the register file refuses every grant until no lookup can issue. Three to eight operands are
  written during each gap, and 42 to 53 are queued at its end. The run fails unless every gap
  ends with at least two operands queued.
- One address read and written. The opq run takes an operation and an operand at every edge for
  150 edges with 1, 2, 3 and 62 operands queued, more than two laps of the 64 entries at each
  depth. With one queued, the word written at an edge is the one that the next read addresses,
  and the tail register serves the head in its place. With 62 the write pointer runs two entries
  behind the read pointer. That is the closest it can come under a threshold of 64, because the
  operand in the port register counts as held, so a full queue drains to 62 before an operation
  and an operand are taken at every edge. Each depth must hold for at least 128 edges.
- Resets. The reset run resets the ``clk`` domain for 40 and for 5 cycles with 24 operands
  queued and the head read from the files, then offers operands from edge n1+3, the first that
  can take one, and operations from edge n1+5. The queue is then written from edge n1+4 and read
  from edge n1+6. The ring_reset run resets the ring domain with 24 operands queued under a
  threshold of 24. The threshold copy falls back to 64 in the reset, so 13 more operands are
  written during it, and operations follow from the first ``clk`` edge after ring edge m1. Both
  runs fail unless exactly 24 operands were queued before the reset and the first transfers fall
  on these edges.

The runs pass in both simulators on the queue with gated clocks. On copies of that RTL with a
fault in the queue, this revision of the bench gave the following in the four-state simulator.

=============================================== ======================= ======================
Copy                                            Runs failed before      Runs failed now
=============================================== ======================= ======================
a file read with one entry queued and the tail  grants (both seeds),    the same and opq, at
register not loaded, so the word written at an  ring_reset              the stream of depth 1
edge is also read at it
read data of a file lost at a write while its   all but workload,       the same
read clock is stopped                           function and ring
read clock gate enabled one cycle late, which   all but workload and    the same
skips reads and leaves a stale head (DR-21)     ring
=============================================== ======================= ======================

The reset runs report how many transfers each reset entry dropped, how many of them were taken
at edges n0+1 and n0+2, and each table write that may or may not have been done. The grants
runs report, for each single grant pulse, the edge of the beat it released.

Runs of the ECOs
~~~~~~~~~~~~~~~~

The ECOs' testbench changes are patches in ``eco/``, applied with their RTL to a copy of the
sources. The configurations of ECO 2, which carry both, run every run above and these two.

- ``+test=ovq`` (ECO 1) checks the overflow queue behind its gated macro clocks: idle gaps of 1,
  2, 3, 21 and 24 cycles between accesses, a write and a read on consecutive edges in both orders
  and a read of the entry just written, the address wrapping from 63 to 0, and ``rst_n`` alone and
  ``ring_rst_n`` alone with entries queued and an access in the first cycle after. It runs in the
  top's testbench and in the slice's own.
- ``+test=reset_entry`` (ECO 2) offers an operation and an operand in every cycle, all lookups,
  with every grant high, at the full rate and with one credit, under operand thresholds of 2 and
  6, and asserts ``rst_n`` 390 times at every phase of that traffic, gaps of 1 to 24 cycles and
  pulses of 1, 2 and 5 edges, with ``test_mode`` low and high. In every run the testbench follows
  the domain's reset edge by edge from the pin and fails when either ready is high at an edge in
  reset. This run also checks the exact edges of the transfers around each reset and that the
  first transfer after it falls at edge n1+3 (at the edge after n1 with ``test_mode`` high). On
  release 1.2 with ECO 1 it fails at the first reset, where both readies are still high at edge
  n0+2.

Five wrong mends of ECO 2 (one ready left ungated, either one, the readies gated by the pin, by the
first synchronizer stage, or by the synchronizer without the test-mode bypass) are planted faults
of ``lutx_top-eco2``, and each fails ``reset_entry``. With ECO 2 the mutants of the top's RTL are
numbered anew: 28 of 30 are caught over all modules and 17 of 20 in the control logic. The
survivors 2, 26, 97, 101 and 109 are release 1.2's 2, 24, 97, 101 and 110 under their new numbers.

Figures
-------

======================================== ================================================ ========
Line                                     Meaning                                          Measured
======================================== ================================================ ========
``FIGURE result_bits_per_cycle``         workload run: result bits delivered in the       4096
                                         window, divided by its cycles, must be 4096
``FIGURE lanes_per_slice``               workload run: 32, the build's ``LANES``          32
``FIGURE refused_grant_blocked_cycles``  grants runs: granted cycles without a beat       5
                                         between the refused one and the first queued
                                         beat
``FIGURE refused_grant_queued_beats``    grants runs: beats queued by one refused grant   5
``FIGURE refused_grant_idle_cycles``     grants runs: granted cycles without a beat       4
                                         after the queued beats, until the stream
                                         resumes
``FIGURE cycles``                        every run: ``clk`` cycles simulated              above
======================================== ================================================ ========

The three refused-grant figures follow from the edge-by-edge check above, which fails the run
unless they are 5, 5 and 4 as the Latency section states, or when the stream has not resumed
within 90 cycles of the refusal. The grants runs also print the beats per cycle at
``ovq_issue_limit`` 1 (at most one half), 6 and 16 (exactly one).

Readings of the specification
-----------------------------

Where the specification leaves a choice, the bench accepts exactly the outcomes listed here.

- A lookup whose operand is taken more than 100 ns after a ring node took the second data byte
  of a mask write uses the new mask. Any other lookup may use, in all lanes of a slice, the mask
  that was certain when its operand was taken or any later one written before its beat was
  driven. A ring reset counts as a write of the reset values at ring edge m0+1.
- A threshold or issue limit written at time w reaches its copy at one of the four ``clk``
  edges after w, so the new value is certain after every edge later than w plus three
  periods, and either value is accepted after the edges before. The ring reset counts as a write
  of the reset values at ring edge m0+1.
- opq_full_cycles counts the cycles after edges at which the ``clk`` domain is not in reset. The
  cycle after edge n1+1 is accepted both counted and not counted. The counter may reach its
  ring copy up to three cycles after the edge it counts.
- illegal_ops counts a pair after both its parts are taken and before the beat of the next
  lookup, or within forty cycles when no earlier lookup is waiting, and may reach its ring copy
  up to two cycles later. disabled_hits counts a lookup after its operand is taken and no later
  than the edge that samples its beat.
- A table write paired at edge n0+2 is dropped with its operation and operand. Each table write
  paired earlier and not known to be done may or may not have been done, each on its own, so a
  table may hold its old contents or those of any such write to it.
- With ``ovq_issue_limit`` at 1 a lookup is issued only after the previous beat was driven, and
  takes more than one cycle through the pipe, so two beats never fall on adjacent edges.
- The outcome of one refused grant and the copies under ``test_mode`` are stated exactly and
  leave no choice. The bench applies them only to uncontended lookups and to pulses with no ring
  write in the 100 ns before them.

Reference model and case files
------------------------------

``model/lutx_model.py`` holds the lookup function, the pairing of operations and operands, lane
enables, the counters of a run without contention, a cycle model of the ring, the ready latency,
the window in which a ``clk`` copy changes, the ready rule, the table contents possible after
a reset, a cycle model of the result path around one refused grant, the copies under
``test_mode``, the edge of the enables an uncontended lookup uses, and the lead of ``rs_valid``
over ``rf_res_valid``. Run directly, it checks itself on a few cases worked by hand, among them
the refused-grant table of the Latency section. ``tests/gen_cases.py``
writes these case files.

============================== ==============================================================
Case                           Contents
============================== ==============================================================
``function``                   124 pairs (table writes, every legal shape, 28 illegal
                               operations among lookups, table writes next to lookups) and the
                               88 expected beats
``lanes``                      33 pairs under the four masks of ``lanes.mask.hex`` and the 30
                               expected beats
``ring``                       468 ring bytes in and the expected byte after each edge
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
``tb/lutx_tb.sv``, with ``lutx_tb`` as the top. ``models/ICGx1_ASAP7_75t_L.v`` stands in for the
kit's clock gate, which ``lutx_clock_gate`` instantiates and for which the kit has no Verilog
model. It latches ``ENA`` or ``SE`` while ``CLK`` is low and gates ``CLK`` with the latch. The
sign-off makes its own model of the cell from the Liberty, so the design description does not
list this file.

.. code-block:: sh

   python3 model/lutx_model.py
   python3 tests/gen_cases.py
   verilator --binary --timing -Wno-fatal -j 4 --build-jobs 4 --top-module lutx_tb \
       -Mdir build/bench/obj -o lutx_tb rtl/*.sv models/*.v tb/lutx_tb_pkg.sv tb/lutx_tb.sv \
       tb/lutx_slice_pins.sv
   build/bench/obj/lutx_tb +test=workload +verilator+quiet
   build/bench/obj/lutx_tb +test=grants +seed=2 +verilator+quiet
   build/bench/obj/lutx_tb +test=ring_reset +fault=test_mode +verilator+quiet
   signoff run signoff/lutx_top.toml --only design,bench

The Verilator build of the full RTL takes five to nine minutes on four threads, and all ten
runs then take about four seconds together. Verilator stops at the first ``$error``, and
``+verilator+error+limit+50`` lets a run go on and list more. The four-state simulator of the
project (see tools/) takes the same file list and plusargs with ``lutx_tb`` as the top, and
checks for unknown values as well.

The sign-off runs the bench in Verilator with the files of the design description,
``tests/cases`` as its data and one entry for each row of the table of runs, adding
``+period_ns`` last.

The project's own runs add ``tb/lutx_slice_pins.sv`` to the file list, in Verilator and in the
four-state simulator alike. It binds a checker into every instance of ``lutx_slice`` and adds its
errors to the bench's own, so a run that breaks the rule of the section Slice result pins ends
with ``BENCH FAIL``. The sign-off cannot take this file. Its design check fails a bench that
reaches inside the design (item ``bench/inside``), and its mutant runs simulate the top
flattened under new names, with no slice left to bind to. All ten runs pass with the checker in
both simulators on this revision. The four-state simulator builds and runs each of them in
about a second.

Slice testbench
---------------

``tb/lutx_slice_tb.sv`` drives ``lutx_slice`` at its own pins as the top does, by the sections
Slice interface and Pipeline of the plan and the section Slice result pins of the specification.
It exists for ``rs_valid``, which no run of ``lutx_tb`` can see, because the top times its result
port by its own shadow of the overflow queue. Like ``lutx_tb`` it has no parameter override, no
reference into ``dut``, no DPI and no file writes.

Each lookup is drawn as an operation and a whole operand of the top, together with one of the
four slice positions. The bench fills ``ix_ctl`` and ``ix_data`` from them by the plan's index
layout and expects the slice's quarter of the result from the lookup function of
``tb/lutx_tb_pkg.sv``, which the case files tie to the reference model, with every disabled lane
at zero. A lookup and a table write never share a cycle. A lookup reaches the slice at edge a
only if the overflow queue was empty after edge a-3, which is the rule the top's shadow applies
at issue, except in rounds that fill the queue further with up to 40 or 48 lookups
outstanding. ``rst_n`` and ``ring_rst_n`` change just after an edge of their clock, and the
first lookup after a reset of ``clk`` reaches the slice at edge r1+3, where r1 is the first edge
that samples ``rst_n`` high. ``scan_en``, ``test_mode`` and ``scan_in`` stay low.

The result path is followed by a cycle model of the plan's pipeline. At each edge a result
in S2 passes to S3 if G3 is high, nothing is queued and no read is pending, and is written into
the overflow queue otherwise. A read starts in a cycle with G2 high, a result queued and no
write, and loads S3 at the next edge. Every register of the path is cleared at the edges at
which the slice's registered reset is low. The following is checked in every cycle.

================== ===========================================================================
Rule               Check
================== ===========================================================================
``rs_valid``       high after edge e exactly when the model loads S3 at edge e
``rs_valid``       high after edge e only with the grant sampled at edge e-2
``rs_data``        at every load, the oldest lookup outstanding, with disabled lanes zero and,
                   for LUTI4 with 8-bit elements, lanes 31:16 zero
``rs_data``        unchanged while ``rs_valid`` is low, but at the edge at which a reset drops
                   a load
refused grant      stream run only: with every other grant high, the grant sampled at edge h
                   refused, and lookups issued by the top's rule, S3 loads at every edge up to
                   h+1, at none from h+2 to h+7, with the five queued results from h+8 to
                   h+12, at none from h+13 to h+16 and at every edge from h+17, which is the
                   table of the Latency section in the slice's edges
``ring_out``       byte by byte against a model of the slice's node: hop and done bits,
                   reads of every register and of a missing address, writes of the masks and
                   framing errors
disabled_hits      exact when read 100 ns after the pipe has emptied, and zero when read by the
                   first packet that can reach the slice after the power-up ring reset, at ring
                   edge m1+1
progress           no lookup left while the grant has been high for 64 cycles, and none at the
                   end of the run
================== ===========================================================================

======================== ======================================================== ======
Plusargs                 Covers                                                   Cycles
======================== ======================================================== ======
``+test=stream``         600 back-to-back lookups, one load in every one of 200   921
                         cycles, one refused grant, then table writes between
                         lookups of the same table
``+test=grants +seed=1`` random grants and bubbles in four rounds, two by the     3,084
                         top's rule and two with up to 48 lookups outstanding,
                         single grant pulses 0 to 8 edges after a lookup into an
                         empty path, grant pulses while results are queued, and
                         resets of 20 and 2 cycles with at least 8 results
                         queued, table writes throughout
``+test=grants +seed=2`` the same with other grants, bubbles and lookups          3,111
``+test=ring``           lane masks in every group, read-back, stray bytes,       5,286
                         packets for other hops and one already taken, a ring
                         reset alone and ``rst_n`` alone, each followed by
                         lookups and an exact read of disabled_hits
======================== ======================================================== ======

The slice's sign-off configuration lists the bench as an ``[[extra_bench]]`` with these four
runs. The sign-off builds it with the slice's RTL and counts its runs for coverage and mutants,
not for its bench check, and not at a release, where ``lutx_tb`` alone counts. The four runs
take about one second in Verilator. The bench is built the same way by hand:

.. code-block:: sh

   verilator --binary --timing -Wno-fatal -j 4 --build-jobs 4 --top-module lutx_slice_tb \
       -Mdir build/slice_bench/obj -o lutx_slice_tb rtl/lutx_sync.sv rtl/lutx_reset_sync.sv \
       rtl/lutx_clock_gate.sv rtl/lutx_ring_node.sv rtl/lutx_cfg_cdc.sv rtl/lutx_count_cdc.sv \
       rtl/lutx_slice_ring.sv rtl/lutx_ovq_ctl.sv rtl/lutx_ovq_ram.sv \
       rtl/lutx_slice_gated_register.sv rtl/lutx_lane.sv rtl/lutx_lane_group.sv rtl/lutx_slice.sv \
       models/fakeram7_64x256.v models/ICGx1_ASAP7_75t_L.v tb/lutx_tb_pkg.sv tb/lutx_slice_tb.sv
   build/slice_bench/obj/lutx_slice_tb +test=grants +seed=2 +verilator+quiet

The two mutants of ``rs_valid`` that survive the top's sign-off (see Surviving mutants) were
applied to a copy of ``rtl/lutx_ovq_ctl.sv``, and each fails all four runs at the first cycle
without a lookup, the same in both simulators.

================================ ===================================================================
Change                           First error (stream run)
================================ ===================================================================
bypass taken without a result    ``rs_valid 1 after edge 137, expected 0 (grants sampled at edges 134
                                 to 136: 011, 0 lookups outstanding)``
beat in every cycle              ``rs_valid 1 after edge 132, expected 0 (grants sampled at edges 129
                                 to 131: 000, 0 lookups outstanding)``
================================ ===================================================================

The slice's own mutant check (``signoff run signoff/lutx_slice.toml --only bench,mutants -j 4``,
default draw) draws its mutants from the slice's modules alone, so its numbers name other
mutants than the top's. Its 2 and 24 (``rtl/lutx_cfg_cdc.sv:44`` and ``rtl/lutx_lane.sv:27``)
are caught by the lanes and function runs of ``lutx_tb``. The score is the same with and without
the slice testbench, because ``lutx_tb`` already catches every mutant that it catches.

=================== ====================== ====================== ======================
Draw                ``lutx_tb`` alone      with ``lutx_slice_tb`` ``lutx_slice_tb`` alone
=================== ====================== ====================== ======================
all modules         28 of 30 (93.3 %)      28 of 30 (93.3 %)      25 of 30
control logic       19 of 20 (95 %)        19 of 20 (95 %)        18 of 20
survivors           9, 11, 103             9, 11, 103             5, 8, 9, 11, 12, 103,
                                                                  107
=================== ====================== ====================== ======================

Survivors 9, 11 and 103 leave the ``clk`` side of the disabled_hits crossing unreset at
power-up or hold its ring side at the wrong time. The read of disabled_hits by the first packet
after the power-up ring reset catches 9 and 103 in the four-state simulator, where the stale
copy is unknown, but not in the sign-off's runs, which start from random values and whose copy
happens to be refreshed with zero by then. Mutants 5, 8, 12 and 107 change the lane-mask copies
only while a mask changes or with ``test_mode`` high, which this bench does not drive.

Each check of the slice testbench was seen to fail with a fault planted in its own record, with
the same first error in both simulators.

======================= ================================ ==========================================
Plusarg                 Fault and run                    First error
======================= ================================ ==========================================
``+fault=rs_valid``     the 60th load is left out of     ``rs_valid 1 after edge 205, expected 0
                        the model, stream run            (grants sampled at edges 202 to 204: 111,
                                                         2 lookups outstanding)``
``+fault=rs_data``      the expected data of the load    ``rs_data after edge 165: lane 0 is
                        after the 20th are inverted,     f69c7b9c, expected 09638463 under lane
                        stream run                       mask ffffffff``
``+fault=grant``        the grant is looked up one edge  ``rs_valid after edge 150 without a grant
                        late, grants run                 sampled at edge 149``
``+fault=refusal``      the refused grant is recorded    ``grant refused at edge 399: rs_valid 0
                        one edge late, stream run        after edge 400, against the stated
                                                         outcome``
``+fault=ring``         the high byte of the second      ``ring_out after ring edge 25 is ff,
                        read is inverted, ring run       expected 00``
======================= ================================ ==========================================

Planted faults
--------------

Each check added for the refused grant, the copies under ``test_mode``, the slice pins and the
operand queue was seen to fail. ``+fault=NAME`` plants a fault in the bench's own record, and the
run must then end with ``BENCH FAIL``. The lines below are the first errors on this revision, the
same in both simulators.

========================== ================================ ============================================
Plusarg                    Fault and run                    First error
========================== ================================ ============================================
``+fault=refusal``         the refused grant is recorded    ``grant refused at edge 2837: no beat
                           one edge late, grants runs       sampled at edge 2841, against the stated
                                                            outcome`` (seed 1)
``+fault=test_mode``       every lookup reads the copy one  ``test mode: beat at edge 11673, operand
                           edge late, ring_reset run        taken at edge 11666, slice 0 does not show
                                                            lane mask ffffffff, the copy after edge
                                                            11670``
``+fault=slice_pins``      the tenth beat is dropped from   ``rs_valid 1 sampled at edge 153, but no
                           the pin checker's record, any    beat sampled at edge 154`` (workload, in
                           run with the checker             every slice)
``+fault=opq_gap``         the operand paired first after   ``beat at edge 7002, tag 89, slice 0: lane 0
                           the first read gap is recorded   is 63607edb, expected a49863a8 under lane
                           inverted, opq run                mask ffffffff (pair 336, four vectors)``
``+fault=opq_wrap``        the same at the hundredth edge   ``beat at edge 8312, tag 3c, slice 0: lane 0
                           of the stream with one operand   is 05054769, expected 69697d05 under lane
                           queued, opq run                  mask ffffffff (pair 541, four vectors)``
``+fault=opq_reset``       the same for the operand taken   ``beat at edge 9211, tag f7, slice 0: lane 0
                           at edge n1+3 of the first reset  is 70b95743, expected 6992c4fe under lane
                           with operands queued, reset run  mask ffffffff (pair 216, four vectors)``
``+fault=opq_ring_reset``  the same for the operand paired  ``beat at edge 9836, tag c7, slice 0: lane 0
                           first after the ring reset with  is 34d496f3, expected 8c36ade9 under lane
                           operands queued, ring_reset run  mask ffffffff (pair 1281, four vectors)``
``+fault=opq_guards``      every depth, count and edge that ``bench: 42 operands queued at the end of a
                           the operand-queue cases require  read gap of 62 cycles`` (opq), ``bench: 24
                           is one more, opq, reset and      operands queued before the reset, expected
                           ring_reset runs                  25`` (reset), ``bench: 24 operands queued
                                                            before the ring reset, expected 25``
                                                            (ring_reset)
========================== ================================ ============================================

The mutants that the first three checks were written for fail them as well (see Surviving
mutants), and the faulty copies of the queue in the section Operand queue fail the operand-queue
runs.

Surviving mutants
-----------------

The figures below come from the mutant check of ``signoff run signoff/lutx_top.toml --only
design,bench,mutants -j 4`` with the default draw, on this revision and on the one before the
refused-grant and test-mode checks. The draw did not change between them. Both runs passed the
check's bars.

=================== ================================ ================================
Draw                Before                           This revision
=================== ================================ ================================
all modules         27 of 30 caught (90 %)           28 of 30 caught (93.3 %)
control logic       16 of 20 caught (80 %)           17 of 20 caught (85 %)
survivors           2, 7, 24, 90, 97, 101, 110       2, 24, 97, 101, 110
check time          884 s                            850 s
=================== ================================ ================================

==== ============================= ========================================== ====================
No.  Line                          Change                                     Outcome
==== ============================= ========================================== ====================
2    ``rtl/lutx_ovq_ctl.sv:22``    bypass of ``u_slice_3`` taken without a    survives the
                                   result                                     sign-off, caught by
                                                                              the slice pin check
7    ``rtl/lutx_result.sv:106``    issue check ignores the first write into   caught by
                                   the overflow queue                         ``+test=grants``
24   ``rtl/lutx_ovq_ctl.sv:28``    beat of ``u_slice_1`` in every cycle       survives the
                                                                              sign-off, caught by
                                                                              the slice pin check
90   ``rtl/lutx_reset_sync.sv:17`` ring reset of ``u_slice_3`` into ``clk``   caught by
                                   ignores ``test_mode``                      ``+test=ring_reset``
96   ``rtl/lutx_sync.sv:12``       opq_full_cycles crossing sees the ``clk``  caught by
                                   domain always in reset                     ``+test=ring_reset``
97   ``rtl/lutx_count_cdc.sv:69``  disabled_hits crossing of ``u_slice_1``    not observable
                                   copies in every ring cycle
101  ``rtl/lutx_cfg_cdc.sv:38``    opq_threshold copy reloads while the       not observable
                                   write toggle is high
108  ``rtl/lutx_ring_node.sv:65``  node of ``u_slice_1`` resets into the      caught by
                                   high data byte                             ``+test=ring_reset``
110  ``rtl/lutx_count_cdc.sv:43``  ``clk`` side of the disabled_hits          not observable
                                   crossing of ``u_slice_3`` never reset
==== ============================= ========================================== ====================

Mutant 7 lets one more lookup issue at the edge after the first write into an empty overflow
queue, so one refused grant queues six lookups and leaves six granted cycles without a beat
before them. The Latency section now states five and five. Both grants runs fail, seed 2 first
in the sign-off with ``grant refused at edge 2827: no beat sampled at edge 2838, against the
stated outcome``.

Mutant 90 makes the lane-mask copies of ``u_slice_3`` take and leave a ring reset two edges late
with ``test_mode`` high. The ring_reset run fails at the first lookup that reads the copy at edge
r or r+1: ``test mode: beat at edge 11674, operand taken at edge 11667, slice 3 does not show lane
mask ffffffff, the copy after edge 11670``. The pulse of one ``clk`` cycle, after one write to
the mask, shows the late exit as well.

Mutant 96 resets the ring side of the opq_full_cycles crossing with every ring reset, so the first
copy after the reset is the count taken as the reset began. The ring_reset run holds 64 operands
with no operation, so that the counter counts in every cycle, resets the ring for twelve
``ring_clk`` cycles and reads opq_full_cycles with a packet whose header is sampled at edge m1. The
mutant returns a value about 140 ns old, outside the six-cycle window of the ring model.

Mutant 108 brings the node of ``u_slice_1`` out of a ring reset in the phase of the high data byte,
so the node finishes the packet it took last. After a write it writes zero to the same register,
and after a read it drives the two data bytes onto the idle ring. The ring_reset run makes
``u_slice_1`` take the last packet before each of its three ring resets: a whole write before the
first, a read before the second and a write cut after its address byte by the third. The read-back
of 0xFFFF fails after the writes, and ring_out fails against the cycle model after the read.

Mutants 2 and 24 load the output register of a slice in cycles without a beat and raise its
``rs_valid`` there. The top takes the slices' outputs only in the cycle after a beat of its own
shadow of their overflow queue, which has a beat exactly when each slice has one, and each extra
load is overwritten by the next beat before the top takes it. No port of the top differs, and
``lutx_tb`` alone passes every run with either mutant. The slice pin check catches both at the
first idle grant of every run tried: ``rs_valid 1 sampled at edge 99, but no beat sampled at
edge 100`` in ``u_slice_3`` for mutant 2 and the same at edges 95 and 96 in ``u_slice_1`` for
mutant 24. That was seen in the four-state simulator on a copy of the RTL under ``build/``, where a parameter
applies each mutant to its own slice instance alone. The sign-off cannot count these catches,
because its mutant runs use ``lutx_tb`` alone on the flattened top (see Running the bench), so
both stay survivors there. The slice testbench fails both at the slice's own pins (see Slice
testbench). The top's mutant check cannot count that either, because its runs simulate the
flattened top, which holds no ``lutx_slice`` for that bench to instantiate, and the slice's own
check draws its mutants afresh from the slice's modules.

Mutant 97 copies the snapshot of ``u_slice_1``'s disabled_hits in every ``ring_clk`` cycle without
waiting for the acknowledge. The snapshot changes only at ``clk`` edges a few nanoseconds after
each request, so every copy is still one whole value. A read then returns a count at most about
two ring cycles old, where the handshake gives three to six. The Control ring section bounds the
age from above only, so every value the mutant returns is one the specification allows, and a
test that failed it would reject a correct design too. What the mutant removes is the protection
against sampling the snapshot while it changes, which a simulation without delays cannot show.

Mutant 101 reloads the ``clk`` copy of opq_threshold in every cycle while the synchronized write
toggle is high. After an even number of writes the new value then reaches the copy at the first
``clk`` edge after the node takes the second data byte, where this revision takes the third. Both
lie within the four edges that the Control ring section allows. A write of an unchanged value
changes nothing in either design, and under ``test_mode`` both reload the register at edge r1
exactly when it was written an odd number of times, so no port shows a difference that the
specification forbids.

Mutant 110 never resets the ``clk`` side of ``u_slice_3``'s disabled_hits crossing. That side is
held only while both domains are in reset, so the mutant matters only after a reset of both.
The first ring copy after it is then the snapshot taken before the reset (or unknown after
power-up) instead of zero, and it stands for three ``ring_clk`` cycles from the edge at which
the ring side leaves its hold. That edge is m1+2 at the latest, or m1 with ``test_mode`` high,
while the earliest packet that ``u_slice_3`` can take reads the copy as it stands after edge
m1+7, or m1+5 with ``test_mode`` high. No read can reach the stale copy.

Not covered
-----------

- Scan shift. The scan inputs stay low and ``scan_out`` is not checked.
- ``rst_n`` with ``test_mode`` high, and ``ring_rst_n`` pulses in test mode that meet a ring write
  or a ``ring_clk`` edge within 3 ns.
- Counters at their limit of 0xFFFF. Every run stays far below it.
- A ring write that reaches a node while the ``clk`` domain leaves reset, and resets shorter
  than five cycles of their clock.
- The end of the reload of the ``clk`` copies after a ring reset, between edge m1+1 and four
  ``clk`` cycles later. No write can reach a node before edge m1+5, so the ports cannot show it.
- disabled_hits read while it counts quickly. Only opq_full_cycles and illegal_ops are read in
  mid-count.
- How much sooner than the stated bounds a mask reaches its lanes or a counter reaches its ring
  copy. Only the bounds (100 ns for lookups, six ``ring_clk`` cycles for counters) are checked.
- ``ring_clk`` faster than 100 MHz or a ``clk`` period other than the one given.
- The refused-grant figure at other places in a stream than the one each grants run uses.
- The register files' clocks with ``scan_en`` high, which enables every file clock gate, and a
  push and a pop at one edge with 63 or 64 operands queued, which a threshold of 64 never
  allows.
- At the slice's own pins, lane masks that change while lookups run, ``test_mode`` high, and a
  ring reset while lookups run. The top's runs cover these through all four slices.
