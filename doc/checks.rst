Project checks
==============

The sign-off does not trace scan chains, does not look for unknown values after reset, does not count threshold flavours and times each hardened level alone. The project's own scripts cover these points. Each writes a report, exits with 1 when its check fails or cannot run (a missing file, a tool that does not start, a line that does not parse, a simulation that stops early), and has a self-test that plants faults in copies of its inputs and passes only if the check fails on each of them.

========================= ============================ ================================================ ==========================================
Check                     Script                       Input                                            Make targets
========================= ============================ ================================================ ==========================================
scan shift                ``scripts/scan_shift.py``    netlists of a stitched or routed level and its   ``slice-scan-shift``, ``top-scan-shift``
                                                       blocks, and the chain files
chain rules               ``scripts/chain_summary.py`` chain file of the stitched top                   ``top-chains``
four states after reset   ``scripts/four_state.py``    RTL, synthesized or routed netlists of a level   ``four-state``, ``four-state-synth``,
                                                                                                        ``four-state-final``
SLVT share                ``scripts/vt_share.py``      DEF or netlist of each level                     ``vt-share``
clock insertion delay     ``scripts/clock_report.tcl`` database after the tree, or netlists with SPEF   ``slice-clock-report``, ``top-clock-report``
flat timing               ``scripts/flat_timing.tcl``  netlists and SPEF files of both routed levels    ``flat-timing``
                          ``scripts/port_table.py``
========================= ============================ ================================================ ==========================================

The self-tests run as ``slice-scan-shift-self-test``, ``top-scan-shift-self-test``, ``top-chains-self-test``, ``four-state-self-test`` (RTL and synthesized netlists), ``four-state-final-self-test``, ``vt-share-self-test`` and ``slice-clock-report-self-test``. The target ``checks`` runs the checks of the RTL, the synthesized netlists and the slice, and ``checks-self-test`` their self-tests. The checks that need the routed top run as ``checks-routed`` (the top's scan shift, the four states of the routed netlists and the flat timing) and ``checks-routed-self-test`` (with ``top-scan-shift-self-test``, ``four-state-final-self-test`` and ``flat-timing-self-test``), and the top's clock report runs alone. The simulator and the layout tool are those of tools/, and every simulation uses at most three threads.

``make signoff`` runs every check and self-test of this document after the whole sign-off of both levels, each in a make of its own so that a failure stops none of the others, and ``scripts/signoff_summary.py`` then prints one table of the runs' verdicts, their failed and open items and the checks' results. The summary fails an item whose record is missing or does not parse, a whole run whose verdict line and report disagree, and a check that exits 0 while its log ends on a failure. A failed check whose name is a row of ``signoff/pending`` counts as open. The summary's self-test (``signoff-summary-self-test``) plants thirteen bad records and passes only if each one fails.

Cell models
-----------

Netlists are simulated with the kit's Verilog models of the standard cells. The kit ships them for RVT alone, so each run writes a copy for every threshold into its work folder, with the cell names changed from ``_R`` to ``_L`` and ``_SL``. The function of a cell does not depend on its threshold. Timing checks and specify paths are off, so every cell has zero delay. The macros use the behavioural models in ``models/``.

Scan shift
----------

The check holds a stitched netlist to its chain file in two ways. It traces each chain back from its scan output through buffers, inverters, the scan inputs of flops, the data inputs of lockup latches and the ports of hardened blocks, and then simulates the shift. It runs on the stitched and the routed slice, and on the routed top with the routed slice in each of its four instances. The slice's stitching and routing stages write no Verilog, so ``stitch.v`` and ``final.v`` of the slice are written from their databases by the layout tool, without fillers, taps and decaps.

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

The top's chain file gives every element of a slice a row of its own. The instance is the slice's instance followed by the element's name in the slice (``u_slice_1/g_group[0]...``), the cell, clock and output are those of the slice's chain file, and the inversion is counted from the top's scan input. A row whose cell is a hardened block stands for the block's whole part of the chain, which is then taken from the netlist alone.

The trace must find, for every chain, the same instances in the same order, flops where the file lists flops and latches where it lists latches, the same inversion at every element and at the port, and the same clock port, which is traced from each clock pin through buffers, inverters, clock gates and block ports. It must start at ``scan_in[i]`` for ``scan_out[i]``, and it must enter and leave each block exactly around that block's rows. The rows of one passage through a block must follow chain k of the block's own chain file in order, with the same inversion relative to the block's input, where ``scan_in[k]`` is the pin at which the trace enters, and the trace must leave at that chain's output pin. Every flop of the netlist, those of the blocks included, must lie in exactly one chain. The drive strength of a cell is not compared, because repair resizes cells after stitching.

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

The clock gates' test enable is ``scan_en``, so the gated flops shift with the others. ``scan_out`` is sampled 0.5 ns before each rising edge. A chain of length L (its flops, latches not counted) passes when, in every cycle k from L on, its scan output carries input bit k - L, inverted where the port row says so. The run lasts 96 cycles beyond the longest chain. Because the flops start unknown, a chain that is shorter than its file, broken, or crossed by a flop that captures its functional input shows a wrong or unknown bit. The report gives each chain with its length and result, the number of flops and blocks, and the cycles and time of the simulation.

================== ================================================================ ====== ====== ==========
Netlist            Chains                                                           Flops  Cycles Simulation
================== ================================================================ ====== ====== ==========
slice, stitched    16 on ``clk`` of 439 or 440 flops, 1 on ``ring_clk`` of 99        7135   536    2 s
slice, routed      the same                                                         7135   536    2 s
top, routed        16 on ``clk`` of 2361 to 2366 flops, 1 on ``ring_clk`` of 500    38332  2462   6 s
================== ================================================================ ====== ====== ==========

No chain holds a lockup latch. Each of the top's chains runs through the four slices from west to east and then through the top's own flops. Those on ``clk`` take 439 or 440 flops from each slice and 605 or 606 of the top's own, and the chain on ``ring_clk`` takes 99 from each slice and 104 of the top's own. Reading and tracing the netlists takes most of the run, about 40 s on the top.

The self-test starts from a clean run, which must pass, and plants its faults in copies of the inputs. The flops of faults 1 and 3 are the level's own, and faults 5 and 6 are planted only where the chains cross a block.

=== ======================================================================== ================================ ==========================================
#   Fault                                                                    Seen on the slice                Seen on the top
=== ======================================================================== ================================ ==========================================
1   two neighbouring flops in the middle of the first chain swapped in the   structure of chain 0 fails       structure of chain 0 fails
    file
2   the port row of the last chain given the opposite inversion              chain 16 fails, every bit wrong  chain 16 fails, every bit wrong
3   the scan enable of a flop in the second half of the first chain tied     chain 0 fails, every bit unknown chain 0 fails, every bit unknown
    low
4   the test enable of the first clock gate tied low                         chain 12 fails, every bit        chains 1 to 7 fail, every bit unknown
                                                                             unknown
5   the scan input of the second slice on the first chain left open                                           chain 0 fails, in structure and every bit
                                                                                                              unknown
6   two neighbours in the middle of the slice's chain 0 swapped in the                                        structure of chain 0 fails
    slice's chain file
=== ======================================================================== ================================ ==========================================

The self-test takes about a minute on the slice and five on the top.

Chain rules
-----------

The top's stitching keeps the scan order of the RTL, and ``scripts/chain_summary.py`` holds the top's chain file to it. Every chain must meet these rules:

- it runs from its scan input through ``u_slice_0`` to ``u_slice_3``, each once and in that order, and only then through the top's own flops,
- all its elements are clocked by one clock, ``clk`` for chains 0 to 15 and ``ring_clk`` for chain 16,
- its last flop is not the first stage of a synchronizer (a name that holds ``.stage1``),
- on each clock, the counts of the top's own flops in its chains differ by at most one.

The script prints each chain's clock, length, own flops, latches, output inversion and last flop, and the faults it found. The chain walk of the routed top in the route and repair stages holds the chain file to the same order of slices before it follows the chains through the database. The self-test (``top-chains-self-test``) plants four faults in copies of the file, and each must fail: the last own flop of chain 0 moved ahead of its slices, one flop of chain 16 given the clock ``clk``, two own flops moved from chain 0 to chain 1, and the last flop of chain 0 renamed as a first stage. The chain file of the top of commit d3b3ec8, which was stitched by location with the top's flops between the slices, fails on all 17 chains and on the share (571 to 575 own flops a chain).

Scan inputs in the functional mode
----------------------------------

In the functional mode the top's constraints take setup off the paths through the slices' ``scan_out`` pins and into their ``scan_in`` pins, because the kit's scan flop times its scan input whatever ``scan_en`` holds. The equivalence proof of the routed top against its RTL (``top-equiv``, Tools, section Equivalence) shows that these inputs can't reach the design in that mode. It holds ``scan_en`` low and keeps every scan input in both designs: the ``scan_in`` ports, the ``scan_in`` and ``scan_out`` pins of every slice, and the scan input of every flop. The slices are boxes compared at their pins, and their ``scan_out`` pins are free values of both designs. Every output of the top and every input of a slice must then equal the RTL's, whose registers and outputs read no scan input. Only the ``scan_out`` ports are left out, because the RTL drives them from slice 3 and the layout from the last of the top's flops in each chain. The slice's own proof shows its outputs independent of its ``scan_in`` while ``scan_en`` is low.

The self-test (``top-equiv-self-test``) plants two faults in copies of the routed netlist, and the checker must find each as a difference at ``rf_res_valid``:

=== ================================================================================ ====================================
#   Fault                                                                            Seen on the routed top
=== ================================================================================ ====================================
1   the buffer of ``rf_res_valid`` fed 0                                             found, 25.2 s
2   the register behind ``rf_res_valid`` takes the OR of its data input and its own  found, 5.9 s
    scan input as data (``scripts/plant_scan_read.py``)
=== ================================================================================ ====================================

The proof of the top of commit 2143246 passes in 8.2 s. The top of commit d3b3ec8, stitched by location with the top's flops ahead of each slice, fails it at ``u_slice_0.scan_in[15]``.

Four states after reset
-----------------------

A fixed harness for each level, ``tests/four_state/four_state_top.sv`` and ``tests/four_state/four_state_slice.sv``, starts the design in four states with every register and memory word unknown and applies both resets as the Resets section of the Interface of lutx_top requires. The same harness serves the RTL, the synthesized netlists and the routed netlists (the top's netlist with the slice's). The routed netlists run with the kit's model of the clock gate, so the RTL's model of it is left out of those runs.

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

On the routed netlists no output was unknown. The top ran 545 ``clk`` and 39 ``ring_clk`` cycles after the resets and the slice 477 and 34, each with three beats, in under 5 s of simulation.

The self-test plants one fault in a copy of the design. In RTL every assignment to the register that drives the first output of the table (``sq_op_ready`` or ``rs_valid``) is replaced with an assignment of its own value, so that the register keeps its unknown start. In a netlist the flop behind that output takes its own output as data.

=================== =====================================================================================
Run                 Outputs seen unknown with the fault
=================== =====================================================================================
top RTL             ``sq_op_ready``, ``rf_res_valid``
slice RTL           ``rs_valid``
top netlists        ``sq_op_ready``, ``rf_opd_ready``, ``rf_res_valid``, ``ring_out``
slice netlists      ``rs_valid``
=================== =====================================================================================

The netlist rows hold for both the synthesized and the routed netlists.

SLVT share
----------

For each level the script counts the standard cells of the level's own netlist or DEF by threshold, from the suffix of the cell name (``_L``, ``_SL``, ``_R``). Taps, fillers and decaps are left out, and so are macros and hardened blocks, which are counted at their own level. A level passes when SLVT cells are at most 28% of its standard cells. A cell with another suffix, or a DEF whose COMPONENTS section holds a different number of components than it declares, fails the check.

The self-test damages a copy of each input in three ways, and each must fail: every RVT cell renamed to SLVT, one logic cell given an unknown suffix, and (in a DEF) one component removed.

Clock insertion delay
---------------------

The script reads one corner's libraries in one session, either a database after the tree (``INPUT_DB``, with parasitics estimated from the placement unless SPEF is given) or the netlists of a level and its blocks (``NETLISTS`` and ``DESIGN``, with a SPEF for the level and one for each block instance as ``INSTANCE=FILE``). It reads the level's functional constraints, propagates every clock and takes, for ``clk`` and ``ring_clk``, the arrival of the rising edge at every register and macro clock pin, midway between the early and the late figure as the port budgets take it. Across a hierarchy the registers of every block count with the level's own, which the sign-off's figures do not.

The table gives the pins, the least, mean and largest insertion delay and the spread for each clock, each block instance and each kind (registers and macros), and a row for all registers of the clock. A clock passes when every register clock pin lies within the larger of 5% of the period and 30 ps of the mean of all its registers, which is 37 ps for ``clk`` and 500 ps for ``ring_clk``. Macro clock pins are reported but not judged, because the flow clocks the overflow-queue macros early on purpose for the hold time of their inputs. A clock pin that the clock does not reach fails the check, and so does a clock without registers.

The self-test adds four times the limit of wire delay (148 ps) in front of the latest register of ``clk`` and expects that pin to be reported outside the band. On the slice after the clock tree it was, at 412 ps against a mean of 255 ps (SS, parasitics estimated from the placement). A test netlist of two slices and two flops at the top, clocked straight from the port, failed with the top's flops 144 ps before the mean, while each slice alone passed.

Flat timing
-----------

The sign-off times the top with each slice as its timing view, so it leaves out the paths inside a slice and reads the port paths through a model. The flat check times the routed top with the routed netlist of the slice in each of ``u_slice_0`` to ``u_slice_3``, and sets the slack at every slice port group beside its budget and beside its slack in the slice alone. ``scripts/flat_timing.tcl`` runs one session of the layout tool for each level, mode and corner, and ``scripts/port_table.py`` judges the sessions and writes the report.

======== ======================================================= ================================
Level    Netlists and parasitics                                 Constraints
======== ======================================================= ================================
flat     ``$(TOP)/final.v`` and ``$(SLICE)/final.v``, with       ``constraints/lutx_top.MODE.sdc``
         ``$(TOP)/final.spef`` and ``$(SLICE)/route.spef``       (``func_base`` in the functional
         read once for each instance                             mode), then ``lutx_top.flat.sdc``
alone    ``$(SLICE)/final.v`` with ``$(SLICE)/route.spef``        ``constraints/lutx_slice.MODE.sdc``
======== ======================================================= ================================

The top's constraints write their exceptions at the slices' pins for the slice as a cell, where a path ends at its input pin. Flat, those pins are hierarchical and end no path, so the functional mode is read without them (``lutx_top.func_base.sdc``), and ``lutx_top.flat.sdc`` adds them again through the slices' pins, together with the bound on the ring reset through each slice's ``ring_rst_n``, which only flat runs on into the slice's synchronizers.

Each level is timed in both modes, for setup and hold at SS and for hold at FF, with the kit's libraries of the corner (``SLOW_LIBS`` or ``FAST_LIBS``) and the macros' typical views. The slice is linked as its netlist, written from ``$(SLICE)/final.odb`` without fillers, taps and decaps. As in the sign-off, a session reads the parasitics, sets ``::clock_tree_built``, reads the constraints, propagates every clock and reads the parasitics again, because a net keeps the model of its first timing until they are read anew. Without ``::clock_tree_built`` the port budgets count from the ideal clock edge, and on an earlier layout the top then missed setup by 350 ps and hold by 382 ps.

The port reference of the constraints is the register nearest the mean clock arrival. Flat, the slices' registers would count towards that mean, while the top's sign-off sees the slices as boxes, so the session hides them from the arrival procedure of the constraints while the top's constraints are read. The reference then lies among the top's own registers, as in the top's sign-off. With ``REFERENCE=all`` in the environment they count too, and on an earlier layout the top's worst hold fell from 16.4 to 3.0 ps at SS and from 7.7 to 2.1 ps at FF.

Classes of paths
~~~~~~~~~~~~~~~~

Flat, a path is put in a class by the cells at its ends and by the pins it passes.

============= ====================================================================
Class         Paths
============= ====================================================================
``u_slice_N`` from a cell of the instance to a cell of the instance
top           from a cell or an input of the top to a cell or an output of the top
crossing      through a pin of any instance
all           every path
============= ====================================================================

A path that leaves a class's cells and returns to them would be counted twice, and the report names any such class. For each mode, corner, check and class the report gives the worst slack and the number of endpoints that miss. The slice alone is split the same way into paths between its cells, paths from its inputs and paths to its outputs.

Port table
~~~~~~~~~~

The port groups are the ``[[timing.port]]`` entries of ``signoff/lutx_slice.toml``. A port belongs to the first entry that names it in the mode with a budget for its direction, so ``scan_in[16]`` is in the ring group, and ``scan_in[15:0]`` is in the scan group in the shift mode and in ``*`` in the functional mode. An entry with an input and an output budget gives a row for each direction, and the clock ports are left out. The flat slack of a pin is the worst slack at the leaf pins beyond it, which are the loads inside the instance for an input and the loads outside it for an output. That is the slack of the paths through this pin alone, also where one net feeds several instances. A group's slack is the worst of its pins.

==================== ==================================================================
Column               Contents
==================== ==================================================================
mode, instance       mode, and the slice instance
group, direction     names of the entry, and input or output
pins                 pins in the group
budget_min/max       the entry's ``input_ns`` or ``output_ns``, in ps
alone_setup          worst setup slack at SS of the group's ports in the slice alone
alone_hold_SS/FF     worst hold slack at SS and at FF in the slice alone
flat_setup           worst setup slack at SS through the group's pins of the instance
flat_hold_SS/FF      worst hold slack at SS and at FF through those pins
states               pins by their state flat: timed, constant, open (no load) or untimed
verdict              pass, FAIL, FAIL with "passes alone", or not timed flat
==================== ==================================================================

The table is written as ``$(FLAT)/port_table.tsv`` and ``$(FLAT)/port_table.txt``, and the whole report as ``$(FLAT)/flat_timing.txt``, with the run time and peak memory of each session.

Verdict
~~~~~~~

The check fails when any of these holds:

- a session stops, or a file that it writes is missing, lacks a line or has a line that does not parse,
- a class of paths has no timed path,
- more than 0.1% of the loaded nets of a session have no parasitics or only part of them (a driver without a load is left out),
- a flat slack is negative, in a class or in the port table,
- the worst path of a session lies in none of the classes,
- a pin that is timed in the slice alone has no timed path flat although it has a load and is not held constant,
- an endpoint inside an instance is unconstrained flat and constrained in the slice alone.

A group that passes alone and fails flat is marked so in its row. Pins that are timed alone and held constant or unloaded flat, the unconstrained endpoints of the top and the warnings of ``check_setup`` are listed as notes.

The self-test adds 0.5 pF to the top's net at ``u_slice_3/rs_grant`` in a copy of the top's SPEF and times the functional mode at SS flat. It passes only when the group of ``rs_grant`` in ``u_slice_3`` fails with the fault and passes on the clean input. On the top of commit f46d5a1 the group's setup slack went from 46.0 to -3593.2 ps.

Results
~~~~~~~

On the top of commit f46d5a1 with the slice of commit 6b53480, built from a clean checkout, every class and every port group that is timed flat passes in both modes at SS and FF. A flat session took 40 to 48 s and 1.9 GB, and a session of the slice alone 7 to 11 s and 0.6 GB. The figures and the port table are in the run record ``flat-timing-1``, which also describes the first run's miss on the ring reset into the far slices.

Flat, ``scan_en`` is held by the top's case analysis in both modes, so its paths into the slices are timed in the slice alone only, and ``rs_valid`` has no load in the top.

Open points
~~~~~~~~~~~

- The layout tool reports the first stages of the top's two reset synchronizers as unconstrained, since ``rst_n`` and ``ring_rst_n`` have no input delay, while the top's sign-off times them by their ``set_max_delay`` alone. Endpoints of the top are reported and not judged.
- The slice's parasitics are those of the flow's extraction (``route.spef``), not the sign-off's.

Open points
-----------

- The slice's stitching and routing stages write no Verilog netlist, so ``stitch.v`` and ``final.v`` of the slice are written from its databases. The flat clock report of the top needs the final netlists and SPEF files of both levels.
- A chain file whose row stands for a whole block is still read, but the block's part is then taken from the netlist and is not held to the block's own chain file.
- Scan capture and ``test_mode`` in functional operation are not simulated.
