Project checks
==============

The sign-off does not trace scan chains, does not look for unknown values after reset, does not count threshold flavours and times each hardened level alone. Four scripts of the project cover these points. Each writes a report, exits with 1 when its check fails or cannot run (a missing file, a tool that does not start, a line that does not parse, a simulation that stops early), and has a self-test that plants faults in copies of its inputs and passes only if the check fails on each of them.

========================= ============================ ================================================ ==================================
Check                     Script                       Input                                            Make targets
========================= ============================ ================================================ ==================================
scan shift                ``scripts/scan_shift.py``    netlist of a stitched level and its chain file   ``slice-scan-shift``
four states after reset   ``scripts/four_state.py``    RTL or synthesized netlists of a level           ``four-state``, ``four-state-synth``
SLVT share                ``scripts/vt_share.py``      DEF or netlist of each level                     ``vt-share``
clock insertion delay     ``scripts/clock_report.tcl`` database after the tree, or netlists with SPEF   ``slice-clock-report``, ``top-clock-report``
========================= ============================ ================================================ ==================================

The self-tests run as ``slice-scan-shift-self-test``, ``four-state-self-test`` (RTL and netlists), ``vt-share-self-test`` and ``slice-clock-report-self-test``. The target ``checks`` runs every check but the top's clock report, which needs the routed top, and ``checks-self-test`` runs every self-test. The simulator and the layout tool are those of tools/, and every simulation uses at most three threads.

Cell models
-----------

Netlists are simulated with the kit's Verilog models of the standard cells. The kit ships them for RVT alone, so each run writes a copy for every threshold into its work folder, with the cell names changed from ``_R`` to ``_L`` and ``_SL``. The function of a cell does not depend on its threshold. Timing checks and specify paths are off, so every cell has zero delay. The macros use the behavioural models in ``models/``.

Scan shift
----------

The check holds the stitched netlist to its chain file in two ways. It traces each chain back from its scan output through buffers, inverters, the scan inputs of flops, the data inputs of lockup latches and the ports of hardened blocks, and then simulates the shift.

The chain file is the one that the stitching stage writes, one row for each element of a chain and a last row for the scan output.

=========== =================================================================================
Column      Contents
=========== =================================================================================
chain       index of the chain, which is also the bit of ``scan_in`` and ``scan_out`` it uses
position    place in the chain, from 0 at the scan input
instance    instance name, with the database's escapes
cell        cell at stitching, or ``port`` in the last row
clock       clock port of the element
output      output pin that feeds the next element (``QN`` or ``Q``)
inverted    1 where the chain arrives inverted at the element's input (or at the port)
=========== =================================================================================

The trace must find, for every chain, the same instances in the same order, flops where the file lists flops and latches where it lists latches, the same inversion at every element and at the port, and the same clock port, which is traced from each clock pin through buffers, inverters and clock gates. It must start at ``scan_in[i]`` for ``scan_out[i]``. Every flop of the netlist must lie in exactly one chain. The drive strength of a cell is not compared, because repair resizes cells after stitching.

The simulation runs in four states from unknown flops, in shift mode.

====================================== ==========================================================
Input                                  Value
====================================== ==========================================================
``clk``, ``ring_clk``                  10 ns period, in phase, rising edges at 5 ns + 10 ns x k
``scan_en``, ``test_mode``             1
``rst_n``, ``ring_rst_n``              1 (test mode passes the pins straight to the registers)
``scan_in``                            a random bit a cycle for each chain, driven 1 ns into the cycle
every other input                      0
====================================== ==========================================================

The clock gates' test enable is ``scan_en``, so the gated flops shift with the others. ``scan_out`` is sampled 0.5 ns before each rising edge. A chain of length L (its flops, latches not counted) passes when, in every cycle k from L on, its scan output carries input bit k - L, inverted where the port row says so. The run lasts 96 cycles beyond the longest chain. Because the flops start unknown, a chain that is shorter than its file, broken, or crossed by a flop that captures its functional input shows a wrong or unknown bit.

The self-test starts from a clean run, which must pass, and plants four faults.

=== ======================================================================= ===================================
#   Fault                                                                   Seen on the slice
=== ======================================================================= ===================================
1   two neighbours in the middle of the first chain swapped in the file     structure of chain 0 fails
2   the port row of the last chain given the opposite inversion             chain 16 fails, every bit wrong
3   the scan enable of a flop in the middle of the first chain tied low     chain 0 fails, every bit unknown
4   the test enable of the first clock gate tied low                        chain 12 fails, every bit unknown
=== ======================================================================= ===================================

The slice passes with the chain file of the stitching stage on netlists written from the stitched, clock-tree and globally routed databases (17 chains, 16 on ``clk`` of 439 or 440 flops and one on ``ring_clk`` of 99, no lockup latch). A two-level netlist of two slices in series, with a chain file that lists each slice as one row, was traced and simulated as well. The chain file of the top is not yet written, so its format is open.

Four states after reset
-----------------------

A fixed harness for each level, ``tests/four_state/four_state_top.sv`` and ``tests/four_state/four_state_slice.sv``, starts the design in four states with every register and memory word unknown and applies both resets as the Resets section of the Interface of lutx_top requires. The same harness serves the RTL and the synthesized netlists (the top's netlist with the slice's).

=============================== ==============================================================================
Time                            Stimulus
=============================== ==============================================================================
0                               ``rst_n`` and ``ring_rst_n`` low, valid inputs low, data zero
6 ``ring_clk`` cycles           both resets released together, between edges, and every grant high from then on
``clk`` edge n1 + 2             top: two table writes, three lookups and one illegal operation with six operands
                                slice: two table writes, then three lookups on consecutive cycles
``ring_clk`` edge m1 + 2        read packets (top: four, to the top node, ``u_slice_0`` and ``u_slice_3``; slice: three)
16 ``ring_clk`` cycles later    end
=============================== ==============================================================================

Here n1 and m1 are the first edges of ``clk`` and ``ring_clk`` that sample the released reset. The clock periods are 740 ps and 10 ns. Outputs are sampled 629 ps after each ``clk`` edge and 9 ns after each ``ring_clk`` edge.

======== ============================================= ====================================
Level    Outputs that must be known                    From the cycle after
======== ============================================= ====================================
top      ``sq_op_ready``, ``rf_opd_ready``,            ``clk`` edge n1 + 1
         ``rf_res_valid``
top      ``ring_out``                                  ``ring_clk`` edge m1 + 1
slice    ``rs_valid``                                  ``clk`` edge n1 + 1
slice    ``ring_out``                                  ``ring_clk`` edge m1 + 1
======== ============================================= ====================================

These are the first cycles after the last edge of each domain's reset. The data outputs (``rf_res_data``, ``rf_res_tag``, ``rf_res_vmask`` and ``rs_data``) are not checked. The report gives each output that was unknown, its value, the cycle in which it was first unknown and the number of cycles. The check also fails when the harness does not reach its end, when an offer is never taken or when no beat is seen.

The self-test plants one fault in a copy of the design. In RTL every assignment to the register that drives the first output of the table (``sq_op_ready`` or ``rs_valid``) is replaced with an assignment of its own value, so that the register keeps its unknown start. In a netlist the flop behind that output takes its own output as data.

============= =====================================================================================
Run           Outputs seen unknown with the fault
============= =====================================================================================
top RTL       ``sq_op_ready``, ``rf_res_valid``
slice RTL     ``rs_valid``
top netlist   ``sq_op_ready``, ``rf_opd_ready``, ``rf_res_valid``, ``ring_out``
slice netlist ``rs_valid``
============= =====================================================================================

SLVT share
----------

For each level the script counts the standard cells of the level's own netlist or DEF by threshold, from the suffix of the cell name (``_L``, ``_SL``, ``_R``). Taps, fillers and decaps are left out, and so are macros and hardened blocks, which are counted at their own level. A level passes when SLVT cells are at most 28% of its standard cells. A cell with another suffix, or a DEF whose COMPONENTS section holds a different number of components than it declares, fails the check.

The self-test damages a copy of each input in three ways, and each must fail: every RVT cell renamed to SLVT, one logic cell given an unknown suffix, and (in a DEF) one component removed.

Clock insertion delay
---------------------

The script reads one corner's libraries in one session, either a database after the tree (``INPUT_DB``, with parasitics estimated from the placement unless SPEF is given) or the netlists of a level and its blocks (``NETLISTS`` and ``DESIGN``, with a SPEF for the level and one for each block instance as ``INSTANCE=FILE``). It reads the level's functional constraints, propagates every clock and takes, for ``clk`` and ``ring_clk``, the arrival of the rising edge at every register and macro clock pin, midway between the early and the late figure as the port budgets take it. Across a hierarchy the registers of every block count with the level's own, which the sign-off's figures do not.

The table gives the pins, the least, mean and largest insertion delay and the spread for each clock, each block instance and each kind (registers and macros), and a row for all registers of the clock. A clock passes when every register clock pin lies within the larger of 5% of the period and 30 ps of the mean of all its registers, which is 37 ps for ``clk`` and 500 ps for ``ring_clk``. Macro clock pins are reported but not judged, because the flow clocks the overflow-queue macros early on purpose for the hold time of their inputs. A clock pin that the clock does not reach fails the check, and so does a clock without registers.

The self-test adds four times the limit of wire delay (148 ps) in front of the latest register of ``clk`` and expects that pin to be reported outside the band. On the slice after the clock tree it was, at 412 ps against a mean of 255 ps (SS, parasitics estimated from the placement). A test netlist of two slices and two flops at the top, clocked straight from the port, failed with the top's flops 144 ps before the mean, while each slice alone passed.

Open points
-----------

- The stitching and routing stages write no Verilog netlist yet. The scan check runs on ``$(SLICE)/stitch.v`` or a later netlist once a stage writes it, and the flat clock report of the top needs the final netlists and SPEF files of both levels.
- The chain file of the top is not yet defined. A row whose cell is a block is read as that block's part of the chain.
- Scan capture, ``test_mode`` in functional operation and the top's scan chains are not simulated.
