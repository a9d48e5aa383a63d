Interface of lutx_top
=====================

``lutx_top`` expands packed 2-bit and 4-bit indices into 8-, 16- or 32-bit elements through two 512-bit lookup tables. It takes decoded operations from the sequencer and 1,024-bit operands from the register file, and returns up to four 1,024-bit result vectors per cycle. Every behaviour that can be seen at the ports and through the control ring is stated here. The reference model of the testbench follows this document.

Time is counted in rising edges of ``clk``. A transfer on a valid/ready pair takes place at an edge at which both signals are high. A "cycle" is the interval between two edges, and "after edge n" means the cycle that begins at edge n.

Ports
-----

All ports other than the ring and scan ports are sampled and driven on ``clk``.

============== ===== ====== ================================================================
Port           Dir   Width  Meaning
============== ===== ====== ================================================================
clk            in    1      pipe clock, 1.35 GHz
rst_n          in    1      reset of the ``clk`` domain, active low, asynchronous to ``clk``
sq_op_valid    in    1      an operation is offered
sq_op_ready    out   1      an operation can be taken
sq_op_data     in    32     the operation
rf_opd_valid   in    1      an operand is offered
rf_opd_ready   out   1      an operand can be taken
rf_opd_data    in    1024   the operand
rf_res_valid   out   1      a result beat is driven
rf_res_ready   in    1      grant for the beat five cycles later
rf_res_vmask   out   4      result vectors carried by the beat
rf_res_tag     out   8      destination tag of the lookup
rf_res_data    out   4096   four result vectors, vector ``v`` in bits ``1024*v + 1023 : 1024*v``
ring_clk       in    1      control ring clock, 100 MHz, asynchronous to ``clk``
ring_rst_n     in    1      reset of the ``ring_clk`` domain, active low, asynchronous
ring_in        in    8      ring byte from the west neighbour, on ``ring_clk``
ring_out       out   8      ring byte to the east neighbour, on ``ring_clk``
scan_en        in    1      scan shift enable
test_mode      in    1      test mode: reset pins act directly, without synchronizers
scan_in        in    17     scan chain inputs, 15:0 on ``clk``, 16 on ``ring_clk``
scan_out       out   17     scan chain outputs, in the same order
============== ===== ====== ================================================================

``sq_op_ready`` and ``rf_opd_ready`` are each driven by a register gated with the ``clk`` domain's reset, and never depend on the valid inputs of the same cycle. A source may lower valid or change data at any edge that is not a transfer. ``scan_en`` and ``test_mode`` are low in functional operation.

Operation format
----------------

======= ======== ==============================================================
Bits    Field    Values
======= ======== ==============================================================
31:28   opcode   1 = LUTI2, 2 = LUTI4, 3 = TBLWR, other values are reserved
27:26   esize    0 = 8-bit, 1 = 16-bit, 2 = 32-bit elements, 3 is reserved
25      table    table 0 or table 1
24:23   segment  operand segment that holds the indices
22:8    -        ignored
7:0     tag      returned with the result
======= ======== ==============================================================

TBLWR ignores ``esize``, ``segment`` and ``tag``. A lookup is illegal if ``esize`` is 3 or ``segment`` is not below the segment count of the table in the next section. An operation with a reserved opcode is illegal. An illegal operation consumes its operand, writes no table, returns no beat and adds one to the illegal-operation counter.

Pairing and function
--------------------

Operations and operands are paired in the order in which they are accepted, the k-th operation with the k-th operand. Each pair is executed in that order.

TBLWR writes operand bits 511:0 into the named table. A lookup reads the tables as they stand after every table write paired before it and before any paired after it. The tables have no reset; an entry that has not been written since power-up returns unknown data.

A lookup uses ``I`` index bits (2 for LUTI2, 4 for LUTI4) and elements of ``E`` bits. A vector holds ``N = 1024/E`` elements, and the lookup returns ``V`` vectors.

=== === === ========== ===========
I   E   V   SEGW bits  segments
=== === === ========== ===========
2   8   4   1024       1
2   16  4   512        2
2   32  4   256        4
4   8   2   1024       1
4   16  4   1024       1
4   32  4   512        2
=== === === ========== ===========

With operand ``D``, segment ``g`` and table ``T``, element ``e`` of vector ``v`` (``0 <= v < V``, ``0 <= e < N``) is

    ``k = D[g*SEGW + (v*N + e)*I + I-1 : g*SEGW + (v*N + e)*I]``

    ``rf_res_data[1024*v + E*e + E-1 : 1024*v + E*e] = T[E*k + E-1 : E*k]``

``rf_res_vmask`` bit ``v`` is set for ``v < V``, so it is ``1111`` for every lookup but LUTI4 with 8-bit elements, which gives ``0011``. The vectors of clear mask bits carry zero. In every lane that the control ring has disabled, the 32 result bits are zero (see Lane enables).

Result port
-----------

Beats leave in the order of their lookups, one beat per lookup. The port uses a ready latency of five cycles. If ``rf_res_ready`` is high in the cycle that ends at edge n, a beat may be driven in the cycle after edge n+4, which is the fifth cycle after the grant's, and the register file samples it at edge n+5. No beat is driven in a cycle whose grant was low. A granted cycle may carry no beat. The register file takes every beat that is driven.

While ``rf_res_valid`` is low, ``rf_res_vmask``, ``rf_res_tag`` and ``rf_res_data`` keep the values of the last beat. Until the first beat after power-up they are unknown.

Latency
-------

An operand accepted at edge n, whose operation was accepted at edge n or earlier, whose lookup meets an empty operand queue and an empty result path, and whose grant was high at edge n+2, gives its beat in the cycle after edge n+6. The register file schedules its write port on this figure. Such a lookup is called uncontended below. It is issued at edge n+1, the edge that completes its pair.

A lookup that is not granted in time waits in the result overflow queue. If the grant sampled at edge g is low while a lookup's result is due for it, that result is written into the queue at edge g+3. No lookup is issued at edge g+4 or later until the queue has drained. The next lookup can be issued at the edge after which the last queued beat is driven, and the port stays idle from then until that lookup has passed the pipe.

In a stream in which a lookup is issued at every edge (operations and operands offered in every cycle, every other grant high and ``ovq_issue_limit`` at least 6), one grant refused at edge g queues exactly five lookups, those issued at edges g-1 to g+3. Counting the edges at which the register file samples the port, the stream then runs as follows.

================ ===============================================================
Edges            Port
================ ===============================================================
up to g+4        one beat at every edge
g+5              no beat, because the grant was refused
g+6 to g+10      no beat, although granted, because each write into the queue holds a read back
g+11 to g+15     the five queued beats, in order
g+16 to g+19     no beat, while the next lookup passes the pipe
g+20 on          one beat at every edge
================ ===============================================================

One refused grant therefore costs the port nine granted cycles beyond its own. The register file's scheduler should avoid isolated refusals.

Flow control
------------

The block holds up to four operations (the operation port register and an operation FIFO). ``sq_op_ready`` is high in the cycle after edge n if fewer than four operations are held after edge n.

The block holds up to 64 operands in the operand queue and one in the operand port register. The operands held are those accepted and not yet paired. The queue keeps them in sixteen register files, whose write and read clocks are gated by their own enables. A file's read data hold while its read clock is stopped, so an operand read ahead of its pairing can wait any number of cycles for its operation. ``rf_opd_ready`` is high in the cycle after edge n if fewer than ``opq_threshold`` operands are held after edge n. No operand is taken while the number held is ``opq_threshold`` or more, so the number held never exceeds the largest threshold in force since it was last below that threshold. ``opq_threshold`` lies between 1 and 64.

A pair is issued at the edge after both its operation and its operand are held and the pair ahead has been issued. Only a lookup also waits for the overflow queue to drain and for a credit, which it has while fewer than ``ovq_issue_limit`` lookups have been issued and not yet delivered. A lookup is delivered at the edge that loads its beat into the result port register. ``ovq_issue_limit`` lies between 1 and 16. A value of 6 or more lets back-to-back lookups run at one per cycle.

With every beat granted and operations and operands offered on every cycle, the block returns one beat of four vectors per cycle, 4,096 result bits per cycle.

Resets
------

``rst_n`` resets the ``clk`` domain. Let n0 be the first edge of ``clk`` at which ``rst_n`` is sampled low, and n1 the first later edge at which it is sampled high. The domain is in reset at edges n0+2 to n1+1.

- ``sq_op_ready`` and ``rf_opd_ready`` are low after edge n0+1, and ``rf_res_valid`` after edge n0+2, until edge n1+2. Every operation, operand and grant taken at edge n0+1 or earlier whose beat has not been driven by edge n0+2 is dropped. A table write paired two or more edges before the first edge in reset is done, and one paired at the edge before it is dropped. The operand queue, the operation FIFO and the result overflow queue are empty, and the illegal-operation counter, the operand-queue full-cycle counter and every disabled-lane counter are zero.
- After edge n1+2 the ready outputs are high, and the first transfers can take place at edge n1+3.
- A reset of ``clk`` alone changes no ring register and no table. The copies in the ``clk`` domain of the ring registers are not reset by ``rst_n``, so the lane enables and thresholds in force before the reset stay in force from edge n1+2 on.

``ring_rst_n`` resets the ring domain. Let m0 and m1 be the corresponding ``ring_clk`` edges.

- After edge m0+2 and until edge m1+2, ``ring_out`` carries idle bytes (zero), and bytes sampled on ``ring_in`` at edges m0 to m1-1 are dropped. A packet whose first byte is sampled at edge m1 or later is taken whole.
- From edge m0+2 on, every ring register holds its reset value. The ``clk`` domain's copies of the ring registers take their reset values no later than four ``clk`` cycles after edge m0+1, and are reloaded in every ``clk`` cycle until a time between edge m1+1 and four ``clk`` cycles after it. After a reset of the ring domain alone the copies therefore equal the ring registers, whatever was written before.
- A reset of the ring domain alone does not disturb the pipe, apart from the changed lane enables and thresholds. The counters in the ``clk`` domain keep counting and their ring copies are refreshed as usual. In functional operation a pulse of ``ring_rst_n`` that no ``ring_clk`` edge samples has no effect.

Both resets must be asserted together at power-up and held low until three rising edges of ``ring_clk`` have passed, because the ring copies of the counters are cleared only while both domains are in reset. ``ring_clk`` must not be faster than ``clk``.

Control ring
------------

The ring carries byte packets on ``ring_clk``. A zero byte is idle. A packet is four bytes on consecutive cycles: a header, a register address and two data bytes, the high byte first.

====== ======= =========================================================
Bit    Field   Meaning
====== ======= =========================================================
7      start   1 in every header
6      write   1 for a write, 0 for a read
5:3    hop     distance to the target node: 0 is the top, 1 to 4 are ``u_slice_0`` to ``u_slice_3``
2      done    set by the node that took the packet
1:0    -       passed unchanged
====== ======= =========================================================

Every byte passes seven ``ring_clk`` register stages from ``ring_in`` to ``ring_out``: two input stages, the top node and the four slice nodes from west to east. A byte sampled at ``ring_in`` at edge m is driven on ``ring_out`` after edge m+6. A node that finds a header with ``done`` clear and ``hop`` not zero passes it on with ``hop`` less one. A node that finds ``done`` clear and ``hop`` zero takes the packet and passes the header on with ``done`` set. For a read it replaces the two data bytes with the register's value, taken whole when the node received the address byte. For a write it writes the register when it receives the second data byte and passes the data bytes unchanged. A read of an address that the node does not have returns zero. A write to it, or to a read-only register, has no effect. A header with ``done`` set passes unchanged, with the rest of its packet. A packet that no node takes leaves with ``done`` clear.

A node that is waiting for a header and receives a non-zero byte with bit 7 clear passes it on unchanged. A slice node also adds one to its framing-error counter; the top node has no such counter.

Top node (hop 0)

====== ================ ====== ======= =================================================
Addr   Register         Access Reset   Meaning
====== ================ ====== ======= =================================================
0x00   opq_threshold    rw     64      bits 6:0; a 16-bit value written below 1 stores 1, above 64 stores 64
0x01   ovq_issue_limit  rw     8       bits 4:0; a 16-bit value written below 1 stores 1, above 16 stores 16
0x02   illegal_ops      ro     0       illegal operations consumed
0x03   opq_full_cycles  ro     0       edges outside reset at which the register behind ``rf_opd_ready`` is loaded low
0x04   status           ro     \-      bit 0 is 1 while the ``clk`` domain is in reset
====== ================ ====== ======= =================================================

Slice node (hop 1 to 4)

====== ================ ====== ======= =================================================
Addr   Register         Access Reset   Meaning
====== ================ ====== ======= =================================================
0x00   lane_mask_low    rw     0xFFFF  enables of lanes 15:0
0x01   lane_mask_high   rw     0xFFFF  enables of lanes 31:16
0x02   disabled_hits    ro     0       lookups that used at least one disabled lane
0x03   framing_errors   ro     0       framing errors seen by this node
====== ================ ====== ======= =================================================

Unused bits read as zero. Every counter has 16 bits and stops at 0xFFFF. The counters illegal_ops, opq_full_cycles and disabled_hits count in the ``clk`` domain and are reset by ``rst_n``. A read returns a copy in the ring domain that is refreshed continuously. The value returned is one that the counter held no more than six ``ring_clk`` cycles before the node received the address byte, with ``clk`` at least four times as fast as ``ring_clk`` as in functional operation. The two bytes always come from one value. framing_errors counts in the ring domain and is reset by ``ring_rst_n``.

A write to opq_threshold, ovq_issue_limit or a lane mask takes effect in the ``clk`` domain within four ``clk`` cycles after the node receives the second data byte. The status bit follows the ``clk`` domain's reset within three ``ring_clk`` cycles.

Lane enables
------------

Lane ``l`` of slice ``s`` computes bits ``32*l' + 31 : 32*l'`` of the slice's quarter of vector ``l / 8``, where ``l' = l mod 8``. The quarter of slice ``s`` is bits ``256*s + 255 : 256*s`` of the vector, so lane ``l`` of slice ``s`` gives ``rf_res_data[1024*(l/8) + 256*s + 32*(l mod 8) + 31 : ...]``.

A disabled lane returns zero in every lookup. When a write disables a lane, the lane's result becomes zero at the edge at which the new mask takes effect in the ``clk`` domain, and stays zero until the lane is enabled again. An uncontended lookup (see Latency) whose operand is accepted at edge n uses the enables in force in the ``clk`` domain after edge n+3. A lookup whose beat is driven before or near that edge returns, in every lane of the slice, either the old or the new enables. A lookup whose operand is accepted later than 100 ns after the ring node received the second data byte uses the new enables. disabled_hits counts each lookup that uses a lane that is disabled for it, no later than the cycle in which the lookup's beat is driven. LUTI4 with 8-bit elements uses lanes 15:0 only.

Requests that meet
------------------

- A table write and the lookup paired right after it: the lookup sees the new table. A lookup paired right before a table write sees the old one.
- An operand taken into the operand queue and the queue's head in the same cycle: the queue issues its head, and the new operand joins the tail. An operand that finds the queue empty and its operation waiting is issued at once, without entering the queue.
- A beat that reaches the overflow queue in the cycle in which a granted read would start: the write is done first, no read starts, and that grant's cycle carries no beat. A beat that reaches the overflow queue in the cycle after a granted read started, even the read of its last beat, is written into the queue. Order is kept.
- A ring write and the ``clk`` copy: the copy changes at one edge, and every lookup uses either the old or the new value in all of a slice's lanes.
- A ring write and a ring reset: the reset wins, and the copies end equal to the reset values.
- An illegal operation among lookups: it is counted in the cycle it is paired, takes no credit, and the lookups around it are returned in order with their tags.
- A counter read while the counter changes: the read returns one whole value no older than six ``ring_clk`` cycles.
- Both resets at once: each domain follows its own rule above.

Slice result pins
-----------------

Each slice returns its quarter of the four result vectors on its own pins. The top times the load of ``rs_data`` into the result port register by its own shadow of the slices' overflow queues, so it does not read ``rs_valid``, which serves the slice's own sign-off and debug.

========= ===== ====== ================================================================
Pin       Dir   Width  Meaning
========= ===== ====== ================================================================
rs_grant  in    1      ``rf_res_ready`` after the top's first grant register
rs_valid  out   1      the slice's output register was loaded with a beat at the last edge
rs_data   out   1024   that beat's quarter of every result vector
========= ===== ====== ================================================================

``rs_valid`` is high in the cycle after edge e exactly when the slice loaded a beat into its output register at edge e, and ``rs_data`` changes only at such edges. The top loads the beat into the result port register at edge e+1, so ``rs_valid`` leads ``rf_res_valid`` by one cycle, and all four slices drive it alike. The slices enter a reset of ``clk`` one edge after the top, so ``rs_valid`` may be high in the cycles after edges n0+1 and n0+2 while ``rf_res_valid`` is low in the cycles after n0+2 and n0+3. It is low in the cycles after edges n0+3 to n1+2.

Test
----

In shift mode ``scan_en`` is high and each chain shifts one bit per rising edge of its clock. The chains on ``clk`` run from ``scan_in[15:0]`` to ``scan_out[15:0]`` and the chain on ``ring_clk`` from ``scan_in[16]`` to ``scan_out[16]``. A scan chain's contents are inverted at some flops, because the library's scan flop has an inverting output; the chain order and polarity are given by the netlist.

With ``test_mode`` high, ``rst_n`` and ``ring_rst_n`` reset their domains directly, without the synchronizers. The ``clk`` domain is in reset at every ``clk`` edge that samples ``rst_n`` low. ``sq_op_ready`` and ``rf_opd_ready`` are low while ``rst_n`` is low, and after a reset they rise at the first edge that samples ``rst_n`` high, so the first transfers can take place at the next edge. Transfers and table writes are dropped as in functional operation, with the first edge in reset in place of edge n0+2. The ring domain is in reset at every ``ring_clk`` edge that samples ``ring_rst_n`` low, so ``ring_out`` carries an idle byte after each of those edges. The rest of the block works as in functional operation while ``scan_en`` is low.

The ``clk`` copies of the ring registers (the lane masks, ``opq_threshold`` and ``ovq_issue_limit``) follow ``ring_rst_n`` on ``clk`` edges. Let r be the first ``clk`` edge that samples it low and r1 the first later edge that samples it high.

- The copies take their reset values at edge r and are reloaded with them at every edge up to r1-1.
- They leave the ring reset at edge r1. There a copy takes the value of its ring register if that register has been written an odd number of times since the ring domain was last reset, and otherwise keeps its reset value.
- An uncontended lookup whose operand is accepted at edge n uses the enables in force after edge n+3 (see Lane enables), so those with operands accepted at edges r-3 to r1-4 use the reset enables in every slice.

After a ring reset that some ``ring_clk`` edge has sampled, the ring registers also hold their reset values, and the copies equal them from edge r1 on. A pulse that no ``ring_clk`` edge samples resets the copies alone. A copy whose register has then been written an even number of times keeps its reset value at edge r1 and differs from the ring register until that register is next written. Test patterns should therefore hold ``ring_rst_n`` low across a rising edge of ``ring_clk``.
