Implementation plan of Dziggetai-LUTX
=====================================

Dziggetai-LUTX is the table-lookup vector expansion pipe of a matrix unit shared by two cores. It expands packed 2-bit and 4-bit indices into 8-, 16- or 32-bit elements through two 512-bit lookup tables, one for each core, at a streaming vector length of 1,024 bits. It is built in ASAP7 at 1.35 GHz as a top level, ``lutx_top``, with four instances of one hardened partition, ``lutx_slice``, named ``u_slice_0`` to ``u_slice_3`` from west to east. Each slice computes one quarter of the vector width for all four result vectors. The top holds the port registers, the operand queue, the index-unpacking crossbar, the table-write broadcast, the top's control-ring node, the result shadow and the result port register.

The behaviour at the ports is specified in the Interface of lutx_top. This document gives the structure that implements it.

Sizing
------

The sizing parameter is ``LANES``, the 32-bit lookup lanes in each slice, which are grouped by eight. Throughput is ``LANES`` x 128 result bits per cycle. The first full-size synthesis of the slice at ``LANES`` = 32 gave 32,132 cells (7,122 flops) against a planned 60,000, and the top gave 20,812 cells against a planned 35,000. The lane array is about three quarters of the slice, so ``LANES`` = 16 would give about 20,000 cells. The value 32 is therefore the one nearest the planned size, and it stays. The entry select came out smaller than planned because every result bit is one AND-OR over the 32 table rows that its three element sizes can reach, with the element size and slot index decoded into row selects ahead of the table data.

The planned sizes are corrected to the synthesized ones:

============ ============================ ============= ============== =============
Level        Cells at synthesis           Flops         Cells routed   Macro area
============ ============================ ============= ============== =============
lutx_slice   34,000 (33,813 at present)   7,135         44,642         6,224 um2
lutx_top     23,000 (22,662 at present)   9,273         32,000 placed  3,745 um2
whole block  about 200,000                about 37,800
============ ============================ ============= ============== =============

The RTL is written for ``LANES`` = 32. A build of 16 lanes, which the requirements accept, would need the second beat of each lookup and its vector mask, and is not implemented.

Pipeline
--------

===== ====== ====================================================== ===========================================
Stage Level  Register                                               Work in the cycle that ends at it
===== ====== ====================================================== ===========================================
T0    top    operand port register, operation port register         port capture
T1    top    issue register, operand in sixteen 64-bit parts        pairing, decode, queue bypass, credit check
T2    top    four 256-bit index, two 512-bit table-write registers  unpacking crossbar
S1    slice  slice input register                                   wire from the top's centre to each slice
S2    slice  lane result register, table copies                     entry select in every lane, table write
S3    slice  slice output register                                  overflow-queue bypass or queue read
T3    top    result port register                                   wire from each slice to the north edge
===== ====== ====================================================== ===========================================

The operand queue is sixteen banks, one for each register file. Bank ``i`` holds operand bits ``64*i + 63 : 64*i`` in its file, with its part of the tail register, the head and bypass choice and its 64 bits of T1, so that a bank takes in its part of T0 and sends out only its part of T1. The queue's pointers, count and the pairing logic are shared and sit with the operation FIFO. The crossbar and T2 are in two halves, ``g_half[0]`` for slices 0 and 1 and ``g_half[1]`` for slices 2 and 3. Each half has its own copy of the table-write register and of the valid and control registers, loaded from operand bits 511 to 0, which the eastern half needs for its index fields anyway.

The grant ``rf_res_ready`` passes G1 (the top's port register), G2 (each slice's input register, and a copy in the top) and G3 (beside S3, and a copy in the top). G2 starts a read of the overflow queue, which the macro captures at the edge that loads G3. G3 selects for S3 either the lane result, the queue's output, or nothing. The top runs the same queue control as the slices (``lutx_ovq_ctl``) on the same inputs, so it knows in every cycle whether a beat enters S3, without a signal back from the slices.

Slice interface
---------------

All slice ports are on the slice's north edge. Every input except the clocks is registered at the slice's edge, and every output comes from a register.

=========== ===== ====== ==================================================================
Port        Dir   Width  Meaning
=========== ===== ====== ==================================================================
clk         in    1      pipe clock
rst_n       in    1      synchronous reset from the top's synchronizer; the slice registers it once
ring_clk    in    1      ring clock
ring_rst_n  in    1      synchronous ring reset from the top's synchronizer, used directly
ix_valid    in    1      a lookup is at T2
ix_ctl      in    4      bit 3 table, bit 2 wide (4-bit indices), bits 1:0 esize
ix_data     in    256    the slice's index fields, laid out by lane
tw_valid    in    1      a table write is at T2
tw_table    in    1      the table written
tw_data     in    512    the table contents
rs_grant    in    1      G1
rs_valid    out   1      S3 holds a new beat
rs_data     out   1024   S3, vector ``v`` of the slice's quarter in bits ``256*v + 255 : 256*v``
ring_in     in    8      ring byte from the west
ring_out    out   8      ring byte to the east
scan_en     in    1      scan shift enable
test_mode   in    1      test mode
scan_in     in    17     chains 15:0 on ``clk``, 16 on ``ring_clk``
scan_out    out   17     chain outputs
=========== ===== ====== ==================================================================

Because the slice registers ``rst_n`` once, it enters and leaves reset one cycle after the top. This is hidden at the ports: the top issues nothing to a slice until three cycles after it leaves reset itself.

Index layout
~~~~~~~~~~~~

Lane ``l`` (0 to 31) of a slice belongs to group ``l / 8``, which computes the slice's quarter of vector ``l / 8``. Its 8-bit field is ``ix_data[8*l + 7 : 8*l]``. The lane holds ``32/E`` element slots, and slot ``p`` is element ``s*N/4 + (l mod 8)*(32/E) + p`` of the vector, in bits ``E*p + E-1 : E*p`` of the lane.

- Except for LUTI4 with 8-bit elements, slot ``p`` takes its index from bits ``I*p + I-1 : I*p`` of the lane's own field, and the unused bits of the field are zero.
- For LUTI4 with 8-bit elements only lanes 0 to 15 are used. Slots 0 and 1 of lane ``l`` take bits 3:0 and 7:4 of the lane's own field, and slots 2 and 3 bits 3:0 and 7:4 of the field of lane ``l + 16``.

The crossbar at the top fills this layout from the operand, as the interface document's formula gives, so that a slice needs no knowledge of segments or of its own position.

Control ring
------------

Each node is ``lutx_ring_node``, one ``ring_clk`` stage that parses packets, passes bytes on and gives its register block an address, a capture strobe at the address byte, a write strobe and data at the second data byte, and a framing-error strobe. Configuration crosses into ``clk`` through ``lutx_cfg_cdc``, which holds the ring register and a toggle; the ``clk`` side synchronizes the toggle and loads its copy while the ring register is stable. Its ``clk`` side is reset by the ring reset carried into ``clk``, never by ``rst_n``. Counters cross into the ring domain through ``lutx_count_cdc``, a free-running request and acknowledge loop whose ``clk`` side holds a snapshot stable between requests.

Floorplan
---------

The slice outline is the synthesized cell area with every flop swapped for its scan twin, plus the area of the four overflow-queue macros, divided by the starting utilization of 0.58. This gives 109.296 by 194.4 um, with the macros in one column on the east edge, pins facing west, vector 0 at the north. The derivation, the pin assignment and the port budgets are in Budgets of lutx_slice.

The top die follows from the slice. Its height is set by two columns of parts that can't be shortened. The slice is 194.4 um tall because its four overflow-queue macros (46.8 um each) stand in one column along its east edge, with the pitch that their pins and the rails need. The strip above the slices is 69 um tall, set by the horizontal wires that cross it (about 1,090 at the centre, see below) and by the row of operand-queue macros (28 um) along the north edge. The width is set by the four slices in R0 with channels of 9.94 um and 5.18 um of top area at each end, 477.36 um. The die is therefore 477.36 by 265.68 um, 1.80 to 1, which is the rectangle of about 2 to 1 that the requirements ask for.

An exact 2 to 1 would cost area and gain nothing. At the same height it needs a width of 531.36 um, so 54 um of empty top area (14,300 um2, 11% of the die) would be added at the ends, where no logic or wire needs it. At the same width it needs a height of 238.68 um, which leaves a strip of 42 um, taken up by the 28 um macro row and the 14 um band of T3 with no room for the buses. The outline and the die area of 126,825 um2 were frozen with the RTL (section RTL freeze), and every later layout is held to them.

The sixteen operand-queue macros stand in one row along the top of the strip, the western eight mirrored so that every pin side faces the centre, with a pin channel on each side. Each bank's 64 operand bits enter on M7 directly above the bank, so an operand bit drops to its port register and its bank, and only one wire per bit travels to the centre. Each bank's part of T0, its tail, head and bypass choice and its part of T1 are placed in the rows below its register file, so that an operand bit meets its queue entry where both arrive and only the T1 bit travels. The crossbar and the T2 registers of each slice are placed over that slice, below the queue row, and each half's table-write register over the boundary between its two slices. T3 is held in a band along the tops of the slices, under each slice's own result pins on M5.

Every horizontal wire of the top runs in the strip on M2, M4 and M6, because the slices leave only M7 above them and M8 carries supply. At each vertical cut of the strip, the wires that cross on each of these layers must stay at or below 70% of the tracks that the grid, the macros and the cells' pin access leave. The strip holds 1,820 M2, 1,462 M4 and 1,096 M6 tracks between the slices and the die's north edge. The banks take 728 M2 and 584 M4 tracks at a cut through the queue row, the grid's rails and straps take 133 to 249 M2 and 156 M6 tracks, and the cells' own shapes and pin access take about 400 more M2 tracks. A cut through a bank therefore leaves about 540 M2, 878 M4 and 940 M6 tracks, and a cut between banks about 1,100, 1,462 and 940.

The wires that cross follow from the crossbar's index formula, which fixes the T1 bits that each slice's crossbar reads:

============================== ===================================================================
Cut                            Wires that cross
============================== ===================================================================
centre (x = 238.7 um)          512 T1 bits of the western banks for the eastern half (480 for its index fields, all 512 for its table-write register), 480 T1 bits of the eastern banks for the western half, the decoded operation, the bank controls and the scan and ring hops, about 1,090
slice 0 to slice 1             480 T1 bits of the eastern banks for slice 0's crossbar, 128 of banks 0 and 1 for slice 1 and the eastern table-write register, 512 table-write bits, about 1,120
slice 2 to slice 3             480 T1 bits of the western banks for slice 3's crossbar, 112 of banks 14 and 15, 512 table-write bits, about 1,100
a bank's pin edge              the T1 bits on their way to the far half, and the bank's own short wires to its pins (64 write data, 64 read data, its controls)
============================== ===================================================================

The eastern half's table-write register reads 32 bits of bank 0 that no index field of slices 2 and 3 needs. They are kept, because a table-write bus from the western half would cross the centre with 512 wires. Measured on the placed top (``runs/top-restructure-1.rst``), the centre and the slice boundaries stay under 70% on every layer, but the bank pin edges do not: at bank 8's west edge 1,793 nets cross, 95% of the M2, 69% of the M4 and 71% of the M6 tracks that are left, 75% of all three. There the banks block M2 and M4, and the T1 bits bound for the far half and the bank's own wires meet. The routes show the margin that the rule is meant to give: the trial router foretells 4,604 first-pass markers, 18% of the released top's 25,519, and the detailed route closes with no marker in about seven minutes. The global router does not see the M2 tracks that the cells' shapes and pin access take, so it filled M2 in the row of register files beyond them: its M2 capacity there is cut by that share (45%), and a fifth of M4's capacity is held back so that M6 takes its share. On the release placement that leaves 6 of the 93 cuts over 70%, all through banks 7 and 8, at worst 74% of all three layers' tracks at bank 7's east edge (``runs/top-layers-1.rst``). At these cuts more wires cross than 70% of the three layers' tracks together, so no layer assignment meets the rule there, and moving the T2 registers over their slices' pins moved the excess east without lowering it. The rule stays open at these six cuts.

The T1 to T2 hop is up to about 340 um, from a bank at one end of the row to the crossbar of the slice at the other, followed by the crossbar's selection in the same cycle. On the placed top its worst path takes 542 ps from the T1 flop's output to the T2 flop's input, 68 ps of it in the crossbar's gate, with 53.6 ps of slack at SS with ideal clocks. These nets, with the buffers that repair puts on them, keep to M4 to M7 by a layer range of their own in every global and detailed route of the top (``flow/lutx_top/route_settings.tcl``), so their horizontal wire runs on M4 and M6. In the routed top 0.2% of the hop's wire lies on M2, in pin access, 38.4% on M4 and 30.9% on M6, against 22.5% on M2 in release 1.1 (``runs/top-layers-1.rst``). The T2 to S1 hop is then short. The latency stays six cycles and the throughput 4,096 bits per cycle.

Router wires run on M2 to M6 in the slices and on M2 to M7 at the top, and M1 holds only the cells' own shapes. A router wire on M1 beside a cell's V0 cut breaks the kit's rule that a V0 and the M1 around it are equally wide. The power grid has M1 and M2 rails and M5 and M6 straps in the slices, whose supply pins are the M6 straps, and M7 over the whole die with M8 and M9 at the top. The M9 straps are the top's supply pins. The static drop limit of 3% per rail is shared as 1.0% inside a slice and 2.0% from the bumps to the slice pins.

The chip's bump map is not known to the block, so the drop analysis of the top assumes an array of 16 um bumps on a 40 um pitch over the whole die, centred on it, with VDD and VSS alternating as on a chessboard. Each rail then has a bump every 56.6 um on the diagonals. The feed points are three points on every M9 strap of the rail under each of its bumps (``make bump-sources`` writes them into ``signoff/lutx_top.bumps.toml``). The chip must give the block at least this density of bumps on each rail.

Clocking
--------

``clk`` enters at the centre of the north edge of the top and at the middle of each slice's pin row. Each operand-queue register file has its write clock gated by its write enable and its read clock by its read enable, through the clock-gate wrapper with the test pin on ``scan_en``. A file's read data holds while its read clock is stopped, so the head of the queue stays valid between reads. The queue is empty whenever a register-file write port is free. With free clocks the sixteen files drew 117.5 mW of clock-pin energy in the top's sign-off power, and the drop reached 5.28% on VDD at a file. Gated, they draw 2.1 mW, and the drop is 1.54% on VDD, worst at a slice's supply pins (``runs/top-restructure-1.rst``). The tap-cell halos leave no rows beside a file's clock pins, so each pair of gates stands in the first row below its file, about 28 um from the pins, and a gate of four times the wrapper's drive strength is put in its place during placement, because the wrapper's gate over that wire gives about 225 ps of slew against the pin's limit of 60 ps. The 32 gated clock nets run in the files' pin channels. Inside the slice, the overflow-queue macros' clock pins hang on the register tree, and ``ring_clk`` has a tree of its own. Release 1.2 signed off the slice with free clocks on these macros. ECO 1 gates each of them through the clock-gate wrapper, enabled by the macro's own enable (``queue_write || read_start``), with the test pin on ``scan_en`` (section ECO 1). The slice's insertion delay is about 260 ps at SS, with a spread of 25 ps over 7,036 registers.

RTL freeze
----------

The RTL is frozen as it stands at commit d54da6f, the last commit that changed ``rtl/`` or ``models/``. The pin assignment, the outline and the macro places of both levels were saved at freeze in ``freeze/lutx_slice.floorplan.tsv`` and ``freeze/lutx_top.floorplan.tsv``. ``make freeze-snapshot`` wrote them from the routed DEFs of a clean build, and ``make freeze-check``, which CI runs, holds every later layout to them. After freeze an RTL change needs a reason from a report, a review finding or a failing test, given in a run record, and a change of the tables needs the same. The restructure of the operand queue after release 1.0 renamed the sixteen register files from ``g_ram[i].u_ram.u_macro`` to ``g_bank[i].u_bank.u_ram.u_macro``, so the top's table was written again from the release build. Its 16 macro rows changed their names only, and every place, orientation, pin and the outline are as frozen.


ECO 1
-----

ECO 1 gates the clocks of the slice's four overflow-queue SRAMs, which run free in release 1.2. Each ``fakeram7_64x256`` is counted at its locked 3.0 mW plus the energy of its clock pin at every edge, 6.74 mW in all, while the workload writes the queue in five beats of 1,827 cycles. ``lutx_ovq_ram`` takes ``scan_en`` and drives the macro's ``clk`` through the clock-gate wrapper, enabled by the macro's own enable (``queue_write || read_start``), with the test pin on ``scan_en``. The macro already holds ``rd_out`` on a cycle without ``ce_in``, so read data behaves as in release 1.2, and no port changes.

Release 1.2 is signed off, and its RTL, testbench, scripts, pins and outlines are frozen, so make rebuilds it exactly. The RTL change and the testbench additions are patches in ``eco/``, which make applies to a copy of the frozen sources (``make eco1-src``). The patched RTL is synthesized on its own, and the ECO's final netlist is proved equal to that netlist, the gate as an enable.

The ECO is a scripted stage on the routed slice of release 1.2 (``flow/lutx_slice/eco1.tcl``), not a new placement. Every start cell is locked, and the fillers are recorded and put back at the end wherever no new cell stands. Each gate keeps the patched RTL's name (``g_queue[i].u_ram.u_gate.u_icg``) and stands in the nearest free sites west of its macro's ``clk`` pin, which is on M4 at the macro's north-west corner, outside the macro's halo. The leaf buffer that fed the macro stays and drives the gate's clock pin. The gate delays the macro's clock by 30 to 50 ps at SS, so the leaf buffer's input moves one level up the tree, to the input net of the buffer that drove it, and the gate and the leaf buffer take the sizes whose arrival at the macro comes closest to that of release 1.2. The choice is made on estimated wires, and again with the difference that the routed wires show. Only the nets whose pins change lose their wires before the router runs. Repair runs only where an end misses its margin of 5 ps, with buffer removal and cell moves off and sizes kept within their footprint.

The gate's enable and test pin are checked against the gate's own clock, which arrives before the macro's by the gate's delay. The enable is taken ahead of the buffer that drives the macros' enable net, and the test pin from the port's buffer of ``scan_en``, each through a buffer of its own, because the gate's setup time at these pins grows with their slew over the 150 um column. In shift, ``scan_en`` opens every gate, so the macros see the clocks of release 1.2. From the second edge of the slice's reset ``queue_write`` and ``read_start`` are low, so the macro clocks stop. At the first edge a write or read can still complete on the old values, as in release 1.2. The ring reset does not reach the queue. The first enabled edge after either reset ends writes or reads normally.

The top's netlist, placement and routing are those of release 1.2. Its GDS merges the ECO slice's GDS, and its timing reads the ECO slice's views. The ECO slice's abstract is equal to that of release 1.2. Each level has an ECO configuration of sign-off (``lutx_slice-eco1`` and ``lutx_top-eco1``), which includes that level's locked limits unchanged, holds the layout to its release 1.2 database under ``[frozen]`` and adds the ECO's power target as a goal: at most 43.0 mW for the slice and at most 250 mW for the top with its slices, at the workload.

ECO 2
-----

ECO 2 mends two faults of release 1.2 at the top, on top of ECO 1, and its layout is the release 1.3 top. The readies ``sq_op_ready`` and ``rf_opd_ready`` are registers that the ``clk`` domain's reset clears at the first edge in reset, so an operation and an operand offered in the cycle that ends at that edge completed their handshake there and were dropped. Each ready port is now its register ANDed with the domain's reset as the logic sees it (``reset_n``: the second synchronizer stage, or the pin in test mode). The registers keep their names. The patch is in ``eco/``, applied by make after ECO 1's patches (``make eco2-src``), and the testbench's ``+test=reset_entry`` checks the edges in both modes.

The ring reset reaches each slice from the top's synchronizer ``u_ring_reset``, and the ``clk`` copies of the ring registers must take their reset values within four ``clk`` cycles of the ring clock edge after which the synchronizer's output falls. That holds while the path from that edge to the first ``clk`` synchronizer stage in the slice takes no more than one ``clk`` period. The slice's pin has a budget of its own (380 ps), and flat timing bounds the whole path by one period through every instance (Budgets of lutx_slice, section Crossings). The constraints of release 1.3 are in ``constraints/eco2``: each mode file reads the released one, the slice's replace the ring reset's lines, and the top's shift mode bounds the new path from ``rst_n`` to the readies. The slice's layout is that of ECO 1, and its timing views, which do not depend on port budgets, serve unchanged.

The ECO is a scripted stage on the routed top of release 1.2 (``flow/lutx_top/eco2.tcl``), timed with the slices of ECO 1. Every start cell is locked, and the fillers are put back wherever no new cell stands. Each AND gate stands between its ready register's inverter and the port buffer. The reset comes from a new inverter on the synchronizer's bypass gate, whose output is the domain's reset, active high. ``rf_opd_ready`` is beside the synchronizer, and ``sq_op_ready``, 240 um west on the die's edge, is reached through two repeaters on M6 and M7. The inverter chain that carried the ring reset to ``u_slice_2`` and ``u_slice_3`` ran along the strip in short steps behind a slow gate, so a new inverter on the ring reset's bypass gate drives a wire on M6 and M7 to the last inverter that both slices share, which keeps its other loads. Only the nets whose pins change lose their wires before the router runs, and repair runs only where an end misses its margin of 5 ps, with cell moves off and sizes kept within their footprint.

The top's configuration of sign-off for the release is ``lutx_top-eco2``, which holds the layout to the release 1.2 database under ``[frozen]`` (ports, pins, pin order, outline, placement and clock tree) and keeps the power goal of ECO 1. ``lutx_slice-eco2`` judges the slice of ECO 1 with the ring reset's budget of release 1.3. ``lutx_top-eco1``, whose top is that of release 1.2, stays in ``signoff/`` for ECO 1 alone, outside ``make signoff`` and CI.
