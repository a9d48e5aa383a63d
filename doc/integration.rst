Integration of lutx_top
=======================

``lutx_top`` is a hardened block of 477.36 by 265.68 um in ASAP7 that serves one matrix unit of the chip. It contains four instances of the partition ``lutx_slice`` (``u_slice_0`` to ``u_slice_3`` from west to east), sixteen ``fakeregfile_64x64`` macros in the strip above the slices and four ``fakeram7_64x256`` macros in each slice. It runs ``clk`` at 740 ps and the control ring at 10 ns. The register file lies to its north, the sequencer to its west, and the control ring passes through it from the neighbour on the west to the neighbour on the east. The behaviour at the ports is specified in the Interface of lutx_top, and the floorplan and clocking are derived in the Implementation plan of Dziggetai-LUTX.

Hand-off files
--------------

``make handoff`` builds whatever of the hand-off is missing or out of date and copies it into ``build/handoff``, with a folder for each level (``lutx_top`` and ``lutx_slice``). Files that the flow names ``final`` or ``route`` are renamed after their level. ``SHA256SUMS`` at the root of the folder holds the checksums of the other files, so a copy is checked with ``sha256sum -c SHA256SUMS`` run in the folder.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - File in each level's folder
     - Contents
   * - ``LEVEL.gds``
     - routed layout, the top's with the slices' layout and the kit's cells merged in
   * - ``LEVEL.lef``
     - abstract of the routed level, with pins and obstructions
   * - ``LEVEL_ss.lib``, ``LEVEL_tt.lib``, ``LEVEL_ff.lib``
     - timing views at SS, TT and FF
   * - ``LEVEL.v``
     - routed netlist, without fillers, taps, decaps and supply pins
   * - ``LEVEL.spef``
     - parasitics of the routed level from the flow's extraction
   * - ``LEVEL.def``
     - routed layout in DEF
   * - ``LEVEL.common.sdc``, ``LEVEL.func.sdc``, ``LEVEL.shift.sdc``
     - constraints of the functional and the shift mode
   * - ``LEVEL.floorplan.tsv``
     - freeze table of the outline, the signal pins and the macro places
   * - ``LEVEL.chains.tsv``
     - scan chains of the level, each element in order with its clock and the inversion at its input

``LEVEL`` stands for ``lutx_top`` or ``lutx_slice``. The chip reads the top's files. The slice's files are given for a flat analysis and for checks of the merged layout.

The kit has no layout for the two memories, so both GDS files hold ``fakeregfile_64x64`` and ``fakeram7_64x256`` as empty cells, placed and named as in the DEF. Their layout must be added at chip assembly.

The timing views are written from the routed database with the functional constraints, one corner in each session, because with several corners loaded every view would take the slow clock to output. The constraints are read without ``set_driving_cell``, since a timing model counts the clock port's driving cell into every arc. Clocks are propagated, so the arcs from ``clk`` and ``ring_clk`` include the block's insertion delay. The top's view of a corner is built on the slice's view of the same corner. The memories have typical views only, and the constraints derate them by 10% at each corner. The shift mode has no view.

The SPEF files come from the flow's extraction, not from that of sign-off. A flat analysis links ``lutx_slice.v`` in each of the four instances and reads ``lutx_slice.spef`` once for each instance beside ``lutx_top.spef``, as in Project checks, section Flat timing.

The constraints are read through ``LEVEL.func.sdc`` or ``LEVEL.shift.sdc``, which set the variables of their mode and source ``LEVEL.common.sdc`` from their own folder. The common part takes its port reference from the clock arrival procedures of the sign-off installation (``at_mean_arrival``), which must be present where the files are read.

The freeze tables are written at RTL freeze by ``make freeze-snapshot`` into the repository's ``freeze`` folder, and ``make freeze-check`` compares each routed DEF with them. ``make handoff`` copies them with the rest. The port budgets of the slice are derived in Budgets of lutx_slice. The throughput measured by the testbench's workload run is reported in the README's table of targets.

Outline and pins
----------------

The die is 477.36 by 265.68 um (1.80 to 1), with a core margin of 1.08 um. The slices stand in R0, flush with the bottom of the core at x = 5.184, 124.416, 243.648 and 362.88 um, with channels of 9.94 um between them. The strip above them runs from y = 195.48 um to the top of the core at 264.6 um and holds the top's logic and the row of register files.

The signal pins are 0.3 um long, lie on tracks of their layers and touch the die edge. The pins on the west and east edges step ten M4 tracks (0.48 um) and lie within the height of the strip.

.. list-table::
   :header-rows: 1
   :widths: 36 8 8 48

   * - Pins, in the order placed
     - Edge
     - Layer
     - Place
   * - ``rf_opd_data[1023:0]``
     - north
     - M7
     - bits 64i to 64i+63 above register file i (0 to 15 from west to east) and its pin channel
   * - ``rf_opd_valid``, ``clk``, ``rf_opd_ready``
     - north
     - M7
     - within 1.0 um of the centre of the edge
   * - ``rf_res_ready``, ``rf_res_valid``, ``rf_res_vmask[3:0]``, ``rf_res_tag[0]``
     - north
     - M7
     - 1.2 to 3.0 um west of the centre
   * - ``rf_res_tag[7:1]``
     - north
     - M7
     - 1.2 to 3.0 um east of the centre
   * - ``rf_res_data[4095:0]``
     - north
     - M5
     - above ``u_slice_s`` from west to east, bits 256s to 256s+255 of vector 0, then of vectors 1, 2 and 3, on every second track (0.096 um)
   * - ``sq_op_valid``, ``sq_op_ready``, ``sq_op_data[31:0]``
     - west
     - M4
     - downwards from 2 um below the top of the strip
   * - ``ring_in[7:0]``, ``ring_rst_n``, ``ring_clk``, ``rst_n``, ``test_mode``, ``scan_en``, ``scan_in[16:0]``
     - west
     - M4
     - upwards from 2 um above the bottom of the strip
   * - ``ring_out[7:0]``, ``scan_out[16:0]``
     - east
     - M4
     - upwards from 2 um above the bottom of the strip

Within a bus the pins follow the order of the bits, from bit 0. The exact centre and layer of each pin are those of the freeze table and the LEF.

The top routes signals on M2 to M7 and clocks on M4 to M7, and the slices route signals on M2 to M6. M1 holds only the shapes of the cells. M8 and M9 carry power alone. The abstract is written with each occupied layer obstructed over the whole outline. The grid occupies M1 to M9, so the chip's signal routes go around the block and reach its pins from outside the outline.

Power
-----

The supply pins are the M9 straps of ``VDD`` and ``VSS``. They are 2.0 um wide and run north to south over the whole die, the two rails alternating 5.4 um apart, so each rail has a strap every 10.8 um. M8 straps of the same width and pitch lie below them, M7 straps over the whole die join the slices' M6 supply pins, and M1 and M2 rails with M5 and M6 straps feed the cells of the top. The grid is defined by ``flow/lutx_top/pdn.tcl``.

The chip's bump map is not known to the block. The drop analysis of the top therefore assumes an array of 16 um bumps on a 40 um pitch over the whole die, centred on it, with ``VDD`` and ``VSS`` alternating as on a chessboard. Each rail then has a bump every 56.6 um on the diagonals, which makes 12 by 7 bumps, 42 on each rail, over this die. The feed points under each bump are listed in ``signoff/lutx_top.bumps.toml``. The chip must give the block at least this density of bumps on each rail.

The static drop allowed is 3% of the supply per rail, shared as 2.0% from the bumps to the slice pins and 1.0% inside each slice. The analysis counts 3.0 mW for each ``fakeram7_64x256`` and 1.5 mW for each ``fakeregfile_64x64``.

Clocks and resets
-----------------

============== ========== ===== ============================================================================
Port           Edge       Layer Use
============== ========== ===== ============================================================================
``clk``        north      M7    pipe clock, 740 ps in the functional mode and 10 ns in the shift mode
``ring_clk``   west       M4    control ring clock, 10 ns, asynchronous to ``clk``
``rst_n``      west       M4    reset of the ``clk`` domain, active low, asynchronous
``ring_rst_n`` west       M4    reset of the ``ring_clk`` domain, active low, asynchronous
============== ========== ===== ============================================================================

``clk`` enters at the centre of the north edge and reaches each slice at the middle of its pin row. ``ring_clk`` enters low on the west edge, beside the ring input. The crossings between the two clocks lie inside the block and are synchronized there, so the chip does not relate them. The slice's insertion delay is about 260 ps at SS, with a spread of 25 ps. The top's insertion delay is measured by ``make top-clock-report``, which writes ``clock_report_slow.txt`` and ``clock_report_fast.txt`` in the top's build folder. The timing views include it.

Each reset enters a two-flop synchronizer in the strip near its pin (``u_reset`` for ``rst_n`` and ``u_ring_reset`` for ``ring_rst_n``). The constraints bound the path from each pin to the first stage by one ``clk`` period and owe no hold time to either clock, so the chip can drive the resets without reference to either clock. With ``test_mode`` high the two pins reset their domains directly, past the synchronizers. The order of the resets at power-up, the effect of each and the bound on ``ring_clk`` relative to ``clk`` are given in the Interface of lutx_top, section Resets.

Test
----

The block has 17 scan chains. Chains 0 to 15 shift on ``clk`` from ``scan_in[15:0]`` to ``scan_out[15:0]``, and chain 16 shifts on ``ring_clk`` from ``scan_in[16]`` to ``scan_out[16]``. The chains pass through the slices. Their order and polarity are given by the netlist (Interface of lutx_top, section Test).

The chip's test controller holds ``test_mode`` and ``scan_en`` for the whole of a mode. The constraints hold both pins by case analysis, so neither has a timing budget.

======= ============= =========== ============ ===============
Mode    ``test_mode`` ``scan_en`` ``clk``      ``ring_clk``
======= ============= =========== ============ ===============
func    0             0           740 ps       10 ns
shift   1             1           10 ns        10 ns
======= ============= =========== ============ ===============

These are the only two modes of the constraints. A capture cycle with ``test_mode`` high is not a separate mode and is not timed.

Interface timing
----------------

The block is timed for setup at SS (0.63 V, 100 C) and for hold at SS and FF, with 25 ps of setup and 8 ps of hold uncertainty and 5% on-chip variation. The budgets of the register file, sequencer and ring ports are those of the locked limits in ``signoff/lutx_top.limits.toml``, and those of the scan ports are set in ``signoff/lutx_top.toml``. An input delay is the latest time at which an input may arrive at the pin, and an output delay is the time that the chip may take from the pin to its capturing register. Both count from the mean clock arrival at the registers of the block, which the constraints take from the register nearest that mean. The minimum is 0 on all ports, so an input must not change before the clock edge at the block's registers, and the chip must close hold for an output that changes right after it.

Each input, the clocks included, is assumed to be driven by ``BUFx4_ASAP7_75t_L``, whose delay the timer adds to the input delay, and each output to drive 4 fF. A weaker driver or a larger load than these is not covered by the block's sign-off.

.. list-table::
   :header-rows: 1
   :widths: 46 12 12 12 18

   * - Ports
     - Clock
     - Input (ps)
     - Output (ps)
     - Modes
   * - ``rf_opd_valid``, ``rf_opd_data``, ``rf_res_ready``
     - ``clk``
     - 300
     -
     - func, shift
   * - ``rf_opd_ready``, ``rf_res_valid``, ``rf_res_vmask``, ``rf_res_tag``, ``rf_res_data``
     - ``clk``
     -
     - 300
     - func, shift
   * - ``sq_op_valid``, ``sq_op_data``
     - ``clk``
     - 370
     -
     - func, shift
   * - ``sq_op_ready``
     - ``clk``
     -
     - 370
     - func, shift
   * - ``ring_in``, ``ring_out``
     - ``ring_clk``
     - 4,000
     - 4,000
     - func, shift
   * - ``scan_in[15:0]``, ``scan_out[15:0]``
     - ``clk``
     - 300
     - 300
     - func
   * - ``scan_in[15:0]``, ``scan_out[15:0]``
     - ``clk``
     - 4,000
     - 4,000
     - shift
   * - ``scan_in[16]``, ``scan_out[16]``
     - ``ring_clk``
     - 4,000
     - 4,000
     - func, shift

``rst_n`` and ``ring_rst_n`` are asynchronous and have no budget, and ``test_mode`` and ``scan_en`` are held constant. Between two blocks that both keep the ring budgets, 2.0 ns of the 10 ns period is left for the wire between them and for the skew of ``ring_clk``.

Protocol
--------

The transfers at the ports are specified in the Interface of lutx_top. The register file's side is covered by the sections Pairing and function, Result port (with its ready latency), Latency and Flow control, and the sequencer's by the sections Operation format and Flow control. The control ring is covered by the sections Control ring and Lane enables, and the cases in which requests meet by the section Requests that meet.

Frozen items
------------

The outline, the signal pins and the places of the slices and memories are frozen at RTL freeze. Each freeze table has a row for the design, one for the outline in um, one for each signal pin with its layer and centre in um, and one for each slice and memory with its master, place and orientation. The block is done when sign-off passes with the outline and pins unchanged since RTL freeze, so the chip must not move, resize, add or remove a pin, change the outline or route into the block. The supply straps are not in the tables. They follow from the pitch and offset of the grid, which the chip should also take as fixed.

Open items at hand-off
----------------------

The items that are still open when the block is handed over are listed in ``signoff/pending``, one row each, and in the README's table of targets, where a figure that has not been measured is marked as not run. A chip team should read both with each new hand-off.
