Integration of lutx_top
=======================

``lutx_top`` is a hardened block of 477.36 by 265.68 um in ASAP7 that serves one matrix unit of the chip. It contains four instances of the partition ``lutx_slice`` (``u_slice_0`` to ``u_slice_3`` from west to east), sixteen ``fakeregfile_64x64`` macros in the strip above the slices and four ``fakeram7_64x256`` macros in each slice. It runs ``clk`` at 740 ps and the control ring at 10 ns. The register file lies to its north, the sequencer to its west, and the control ring passes through it from the neighbour on the west to the neighbour on the east. The behaviour at the ports is specified in the Interface of lutx_top, and the floorplan and clocking are derived in the Implementation plan of Dziggetai-LUTX.

Both levels are signed off: the release run (``release-3``) gave SIGNOFF PASS for the slice and for the top, also under the release bars, and every own check passed. The items that are still open lie outside sign-off and are listed at the end of this document.

Placement
---------

The block is placed in R0, with the register file's edge to the north. Its pins lie on the kit's tracks, counted from the block's origin (M4 on a pitch of 0.048 um with an offset of 0.012 um in y, M5 on 0.048 um with 0.012 um in x, M7 on 0.064 um with 0.016 um in x). With the chip's tracks at the same offsets, the origin must therefore lie on a multiple of 0.192 um in x and 0.048 um in y. The pin sides follow the neighbours, so the block is not meant to be mirrored or rotated.

The core margin is 1.08 um. The slices stand flush with the bottom of the core, with channels of 9.94 um between them, and the strip above them runs from y = 195.48 um to the top of the core at 264.6 um. It holds the top's logic and the row of register files, whose western eight are mirrored so that every macro's pins face the centre. Each register file is one bank of the operand queue, and the bank's tail, head and bypass choice and its 64 bits of T1 are placed in the rows below it. The crossbar and T2 are built in two halves, each with its own table-write register, placed over slices 0 and 1 and over slices 2 and 3.

==================================================== ===================== =========================== ===========
Instance                                             Master                Origin (um)                 Orientation
==================================================== ===================== =========================== ===========
``u_slice_0``                                        ``lutx_slice``        5.184, 1.080                R0
``u_slice_1``                                        ``lutx_slice``        124.416, 1.080              R0
``u_slice_2``                                        ``lutx_slice``        243.648, 1.080              R0
``u_slice_3``                                        ``lutx_slice``        362.880, 1.080              R0
``u_issue.u_opq.g_bank[0:7].u_bank.u_ram.u_macro``   ``fakeregfile_64x64`` 87.426 to 191.214, 235.440  MY
``u_issue.u_opq.g_bank[8:15].u_bank.u_ram.u_macro``  ``fakeregfile_64x64`` 277.560 to 381.294, 235.440 R0
==================================================== ===================== =========================== ===========

The place of every macro is given in the freeze table. The kit has no layout for the two memories, so both GDS files hold ``fakeregfile_64x64`` and ``fakeram7_64x256`` as empty cells, placed and named as in the DEF. Their layout must be added at chip assembly.

The top routes signals on M2 to M7 and clocks on M4 to M7, and the slices route signals on M2 to M6. M1 holds only the shapes of the cells, and M8 and M9 carry power alone. The abstract obstructs every layer from M1 to M9 over the whole outline, so the chip's signal routes go around the block and reach its pins from outside the outline. The supply pins on M9 lie under that obstruction and are reached from the bumps above them.

Pins
----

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

Within a bus the pins follow the order of the bits, from bit 0. The pin table of each level (``LEVEL.pins.tsv``) gives every signal pin with its direction, layer, edge and centre in um, in order along the edges clockwise from the north-west corner. It is written from the routed DEF and must equal the freeze table in name, layer and centre, or ``make handoff`` stops. The top has 5,137 pins on the north edge, 64 on the west and 25 on the east, and the slice has all of its 1,857 pins on its north edge.

Power
-----

The supply pins are the M9 straps of ``VDD`` and ``VSS``, 45 straps of each rail in the abstract. They are 2.0 um wide and run north to south over the whole die, the two rails alternating 5.4 um apart, so each rail has a strap every 10.8 um. M8 straps of the same width and pitch lie below them, M7 straps over the whole die join the slices' M6 supply pins, and M1 and M2 rails with M5 and M6 straps feed the cells of the top. The chip should take the pitch and offset of the straps as fixed.

The chip's bump map is not known to the block. The drop analysis of the top therefore assumes an array of 16 um bumps on a 40 um pitch over the whole die, centred on it, with ``VDD`` and ``VSS`` alternating as on a chessboard. Each rail then has a bump every 56.6 um on the diagonals, which makes 12 by 7 bumps, 42 on each rail, over this die. The feed points under each bump are listed in ``lutx_top.bumps.toml``. The chip must give the block at least this density of bumps on each rail.

The static drop allowed is 3% of the supply per rail. The two levels add, so the limit is shared between them. The figures below are sign-off's, from its static analysis of each routed level with the power of every instance on the workload run.

================================================= ===== =============================== =====================
Part of the rail                                  Share Sign-off                        Run
================================================= ===== =============================== =====================
bumps to the slice pins and the top's cells       2.0%  1.538% on VDD, 1.476% on VSS    ``release-3``
inside each slice                                 1.0%  0.575% on VDD, 0.584% on VSS    ``release-3``
================================================= ===== =============================== =====================

Sign-off counts each macro at its Liberty power, the energy of its clock pins at the workload's activity, and adds the specification's figure to it (1.5 mW for each register file and 3.0 mW for each overflow-queue SRAM). Each slice draws 56.05 mW, and the top draws 305.4 mW with its four slices (``release-3``). At the top the worst node on ``VDD`` lies at the supply pins of ``u_slice_2`` (10.8 mV) and on ``VSS`` at those of ``u_slice_1`` (10.3 mV). Inside the slice, which is fed at its 36 M6 supply pins of each rail, the worst nodes are input buffers beside its pin row (4.03 mV on ``VDD`` and 4.08 mV on ``VSS``). The top's figures come from the whole sign-off of the same RTL with the top's flops stitched by location (``top-restructure-1``).

The register files' clocks are gated by their enables (section Clocks). Sign-off's figures for the sixteen files with free clocks, on the layout of release 1.0, and with gated clocks, on the restructured top, are both from ``top-restructure-1``:

======================= ======================== =============================
Sign-off, top           Free clocks              Gated clocks
======================= ======================== =============================
register files, Liberty 117.5 mW (7.35 each)     2.1 mW (0.13 each)
register files, added   24.0 mW                  24.0 mW
top with its slices     418.5 mW                 306.0 mW
drop on ``VDD``         5.28% at register file 3 1.54% at ``u_slice_2``'s pins
drop on ``VSS``         4.89% at register file 6 1.47% at ``u_slice_1``'s pins
======================= ======================== =============================

The workload run never queues an operand, so each file is clocked only when it is written. The files' power rises with their activity, and a traffic that fills the queue will draw more than these figures.

Clocks
------

============== ========== ===== =========================================================================
Port           Edge       Layer Use
============== ========== ===== =========================================================================
``clk``        north      M7    pipe clock, 740 ps in the functional mode and 10 ns in the shift mode
``ring_clk``   west       M4    control ring clock, 10 ns, asynchronous to ``clk``
============== ========== ===== =========================================================================

``clk`` enters at the centre of the north edge and reaches each slice at the middle of its pin row. ``ring_clk`` enters low on the west edge, beside the ring input. The crossings between the two clocks lie inside the block and are synchronized there, so the chip does not relate them. Clocks are propagated in the timing views, so the arcs from ``clk`` and ``ring_clk`` include the block's insertion delay.

Each register file of the operand queue has its write clock gated by its write enable and its read clock by its read enable. The 32 gates (``ICGx4_ASAP7_75t_L``) stand in the first rows below the row of files, and each is fed from the ``clk`` tree through a buffer at a point whose arrival is 0.7 of the registers' mean insertion delay at SS, so that the enables from the shared queue control still reach the gates in time. The gates' test enable is ``scan_en``, so every file is clocked on every edge in the shift mode. A file's read data must hold while its read clock is stopped, because the head of the queue is taken from it between reads, and the memory that replaces the empty cell at chip assembly must do the same. In release 1.2 the overflow-queue SRAMs in the slices have free clocks. ECO 1 gates each of them by its own enable, with the test pin on ``scan_en``, so that in the shift mode every macro is clocked on every edge. The memory that replaces the empty cell at chip assembly must hold its read data on a cycle without a clock edge, as it does on a cycle without ``ce_in``. The views handed off by ``make handoff`` come from the ECO's layouts.

The insertion delay below runs from each clock pin to the clock pins of the registers, midway between the early and the late arrival. It was measured flat on the release build (``release-3``), with the routed slice in each of the four instances and the flow's parasitics of both levels, one corner a session. The skew is the spread of the arrivals over the registers named.

============ ====== ================= ============== ============== =========
Clock        Corner Registers         Insertion (ps) Mean (ps)      Skew (ps)
============ ====== ================= ============== ============== =========
``clk``      SS     all, 37,832       424.8 to 476.7 443.3          51.8
``clk``      SS     top alone, 9,688  424.8 to 476.7 446.4          51.8
``clk``      SS     each slice, 7,036 428.8 to 462.6 436.5 to 449.0 21.3
``clk``      FF     all, 37,832       253.2 to 288.6 267.2          35.4
``clk``      FF     top alone, 9,688  253.2 to 288.6 266.6          35.4
``clk``      FF     each slice, 7,036 256.3 to 284.3 262.5 to 274.5 16.0
``ring_clk`` SS     all, 500          260.9 to 277.6 265.7          16.8
``ring_clk`` FF     all, 500          161.3 to 171.1 165.4          9.8
============ ====== ================= ============== ============== =========

The reports are ``lutx_top.clock_ss.txt`` and ``lutx_top.clock_ff.txt`` of the hand-off, with a row for each instance and for the macros. Every register lies within 33.4 ps of the mean at SS and 21.4 ps at FF, inside the project's band of 37 ps. The repair stage puts one buffer ahead of each slice's clock pin, so that the slices' registers lie within the top's spread (Closure of the top, section Slices' clocks). The 32 clock pins of the register files arrive at 303.1 to 389.9 ps at SS and 176.7 to 229.6 ps at FF in the same report, 57 to 143 ps ahead of the top's mean at SS. Sign-off, which times each level alone, reads a skew of 21.9 ps in the slice (``release-3``) and 50.7 ps at the top (``release-3``).

The port budgets count from the mean clock arrival at the block's registers, which the constraints take from the register nearest that mean. A chip that times the block by its Liberty view gets the insertion delay in the arcs and needs no clock latency of its own for the block.

Resets
------

============== ========== ===== =========================================================================
Port           Edge       Layer Use
============== ========== ===== =========================================================================
``rst_n``      west       M4    reset of the ``clk`` domain, active low, asynchronous
``ring_rst_n`` west       M4    reset of the ``ring_clk`` domain, active low, asynchronous
============== ========== ===== =========================================================================

Each reset enters a two-flop synchronizer in the strip near its pin (``u_reset`` for ``rst_n`` and ``u_ring_reset`` for ``ring_rst_n``). The constraints bound the path from each pin to the first stage by one ``clk`` period (740 ps) and owe no hold time to either clock, so the chip can drive the resets without reference to either clock. With ``test_mode`` high the two pins reset their domains directly, past the synchronizers, and ``rst_n`` also holds ``sq_op_ready`` and ``rf_opd_ready`` low, a path from pin to pin that the shift mode's constraints bound by one ``clk`` period of that mode. Both resets must be asserted together at power-up, as the Interface of lutx_top, section Resets, describes. The effect of each reset, the first cycle in which the ports take transfers again and the bound on ``ring_clk`` relative to ``clk`` are given in the Interface of lutx_top, section Resets.

Test
----

The chip's test controller holds ``test_mode`` and ``scan_en`` for the whole of a mode. The constraints hold both pins by case analysis, so neither has a timing budget.

======= ============= =========== ============ ===============
Mode    ``test_mode`` ``scan_en`` ``clk``      ``ring_clk``
======= ============= =========== ============ ===============
func    0             0           740 ps       10 ns
shift   1             1           10 ns        10 ns
======= ============= =========== ============ ===============

These are the only two modes of the constraints. A capture cycle with ``test_mode`` high is not a separate mode and is not timed.

The block has 17 scan chains of muxed scan flops, which run as the RTL wires them. Each chain enters at ``scan_in[i]``, passes through ``u_slice_0`` to ``u_slice_3`` from west to east and then through the top's own flops, and leaves at ``scan_out[i]``. The chains on ``clk`` take 439 or 440 flops from each slice and 605 or 606 of the top's own, and the chain on ``ring_clk`` takes 99 from each slice and 104 of the top's own. The library's scan flop has an inverting output, so a chain's contents are inverted at some flops, and the order and polarity of every element are given by ``lutx_top.chains.tsv``. The column Inverted is 1 where a bit arrives at ``scan_out`` inverted. No chain holds a lockup latch, and a full load takes 2,366 shift cycles.

===== ============ =============== ================ ===== ========
Chain Clock        Input           Output           Flops Inverted
===== ============ =============== ================ ===== ========
0     ``clk``      ``scan_in[0]``  ``scan_out[0]``  2,361 1
1     ``clk``      ``scan_in[1]``  ``scan_out[1]``  2,366 0
2     ``clk``      ``scan_in[2]``  ``scan_out[2]``  2,365 1
3     ``clk``      ``scan_in[3]``  ``scan_out[3]``  2,366 0
4     ``clk``      ``scan_in[4]``  ``scan_out[4]``  2,361 1
5     ``clk``      ``scan_in[5]``  ``scan_out[5]``  2,366 0
6     ``clk``      ``scan_in[6]``  ``scan_out[6]``  2,365 1
7     ``clk``      ``scan_in[7]``  ``scan_out[7]``  2,366 0
8     ``clk``      ``scan_in[8]``  ``scan_out[8]``  2,361 1
9     ``clk``      ``scan_in[9]``  ``scan_out[9]``  2,366 0
10    ``clk``      ``scan_in[10]`` ``scan_out[10]`` 2,365 1
11    ``clk``      ``scan_in[11]`` ``scan_out[11]`` 2,366 0
12    ``clk``      ``scan_in[12]`` ``scan_out[12]`` 2,361 1
13    ``clk``      ``scan_in[13]`` ``scan_out[13]`` 2,366 0
14    ``clk``      ``scan_in[14]`` ``scan_out[14]`` 2,365 1
15    ``clk``      ``scan_in[15]`` ``scan_out[15]`` 2,366 0
16    ``ring_clk`` ``scan_in[16]`` ``scan_out[16]`` 500   0
===== ============ =============== ================ ===== ========

The scan shift check simulates every chain of the routed netlists (Project checks, section Scan shift).

Interface timing
----------------

The block is timed for setup at SS (0.63 V, 100 C) and for hold at SS and FF, with 25 ps of setup and 8 ps of hold uncertainty and 5% on-chip variation. An input delay is the latest time at which an input may arrive at the pin, and an output delay is the time that the chip may take from the pin to its capturing register. Both count from the mean clock arrival at the registers of the block. The minimum is 0 on all ports, so an input must not change before the clock edge at the block's registers, and the chip must close hold for an output that changes right after it.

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
   * - ``scan_out[15:0]``
     - ``clk``
     -
     - 300
     - func
   * - ``scan_in[15:0]``, ``scan_out[15:0]``
     - ``clk``
     - 4,000
     - 4,000
     - shift
   * - ``scan_out[16]``
     - ``ring_clk``
     -
     - 4,000
     - func, shift
   * - ``scan_in[16]``
     - ``ring_clk``
     - 4,000
     -
     - shift
   * - ``scan_in[15:0]``, ``scan_in[16]``
     - ``clk``, ``ring_clk``
     - hold only
     -
     - func

``rst_n`` and ``ring_rst_n`` are bounded as described in the section Resets, and ``test_mode`` and ``scan_en`` are held constant. Between two blocks that both keep the ring budgets, 2.0 ns of the 10 ns period is left for the wire between them and for the skew of ``ring_clk``. The budgets of the register file, sequencer and ring ports are the specification's, and those of the scan ports are set in the top's constraints.

Every ``scan_in`` port drives only a scan input of ``u_slice_0``. In the functional mode the constraints take setup off the paths into and out of the slices' scan pins, because ``scan_en`` is low and no scan mux selects them, while the kit's scan flop and the slice's timing view would time them whatever ``scan_en`` holds. The chip must therefore meet only the minimum of 0 at ``scan_in`` in that mode. The constraints still give these ports their input delays of 300 ps and 4,000 ps there, and the budget table lists them, but no setup check reads them. Hold is checked on the scan paths in both modes, and setup in the shift mode.

The budget table of each level (``LEVEL.budgets.tsv``) gives the same figures for a script, one row for each port, mode and clock, with the columns below. It is generated by ``scripts/budget_table.py`` from the level's constraints as the layout tool writes them out for each mode.

========= ====================================================================================================================================
Column    Contents
========= ====================================================================================================================================
port      port name
direction ``input`` or ``output``
mode      ``func`` or ``shift``
kind      ``data`` for a delay on a clock, ``clock``, ``held`` under case analysis, or ``bound`` for a maximum delay from the pin without hold
clock     clock of the delay or of the bound, or the clock that the port defines
min_ps    minimum input or output delay
max_ps    maximum input or output delay, or the bound
held      value under case analysis
driver    driving cell of an input
load_ff   load on an output
========= ====================================================================================================================================

Port budgets of the slice
-------------------------

The four slices share one set of port budgets, derived from the top floorplan in Budgets of lutx_slice and set in the sign-off configuration of the slice. ``lutx_slice.budgets.tsv`` lists them by port. Flat timing across both levels confirms them for every port group of every instance (``top-scan-2``), and the chip needs them only for a flat analysis of its own. In the functional mode the scan groups are timed flat for hold alone, as they are at the top.

================================ ============ =========== =========== ===========
Ports                            Clock        Input (ps)  Output (ps) Modes
================================ ============ =========== =========== ===========
``ix_*``, ``tw_*``, ``rs_grant`` ``clk``      40 to 350               func, shift
``rst_n``                        ``clk``      40 to 450               func, shift
``rs_valid``, ``rs_data``        ``clk``                  -12 to 200  func, shift
``ring_in``                      ``ring_clk`` 40 to 4,000             func, shift
``ring_rst_n``                   ``ring_clk`` 40 to 380               func, shift
``ring_out``                     ``ring_clk``             0 to 4,000  func, shift
``scan_in[15:0]``, ``scan_en``   ``clk``      0 to 300                func
``scan_out[15:0]``               ``clk``                  0 to 300    func
``scan_in[15:0]``                ``clk``      0 to 4,000              shift
``scan_out[15:0]``               ``clk``                  0 to 4,000  shift
``scan_in[16]``                  ``ring_clk`` 0 to 4,000              func, shift
``scan_out[16]``                 ``ring_clk``             0 to 4,000  func, shift
================================ ============ =========== =========== ===========

``ring_rst_n`` comes from the top's ring reset synchronizer and is bounded to one ``clk`` period from the ring clock edge at the top into the slice's ``clk`` registers, so that the ``clk`` copies of the ring registers are reset within four ``clk`` cycles of that edge. Flat timing checks the whole path through every instance, and Budgets of lutx_slice, section Crossings, derives the slice's share. ``test_mode`` is held by case analysis in both modes, as is ``scan_en`` in the shift mode.

Throughput and latency
----------------------

The workload run of the top's testbench streams back-to-back four-vector lookups with every beat granted. It measured 4,096 result bits per cycle over a window of 1,200 cycles with 32 lanes in each slice, against the required 4,096 (and the goal of at least 2,048). The testbench holds every uncontended beat to the latency of 6 cycles from the operand port register to the result port register, and the run checked 1,500 beats with no error. The hand-off note copies the FIGURE lines and the latency line from the log of that run, which is the sign-off's bench check on the RTL that ``make handoff`` starts.

Protocol
--------

The transfers at the ports are specified in the Interface of lutx_top. The register file's side is covered by the sections Pairing and function, Result port (with its ready latency), Latency and Flow control, and the sequencer's by the sections Operation format and Flow control. The control ring is covered by the sections Control ring and Lane enables, and the cases in which requests meet by the section Requests that meet.

Hand-off files
--------------

``make handoff`` builds whatever of the hand-off is missing or out of date through the flow's own rules and copies it into ``build/handoff``, with a folder for each level (``lutx_top`` and ``lutx_slice``). The chip reads the top's files. The slice's files are given for a flat analysis and for checks of the merged layout.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - File in each level's folder
     - Contents
   * - ``LEVEL.gds``
     - routed layout, the top's with the slices' layout and the kit's cells merged in
   * - ``LEVEL.lef``
     - abstract of the routed level with its signal pins, its supply pins and its obstructions (the slice's as the top places it)
   * - ``LEVEL_ss.lib``, ``LEVEL_tt.lib``, ``LEVEL_ff.lib``
     - timing views at SS, TT and FF
   * - ``LEVEL.v``
     - routed netlist without fillers, taps, decaps and supply pins, the top's with the slices as instances
   * - ``LEVEL.spef``
     - parasitics of the routed level from the flow's extraction
   * - ``LEVEL.def``
     - routed layout in DEF
   * - ``LEVEL.func.sdc``, ``LEVEL.shift.sdc``
     - constraints of the functional and the shift mode, written out on the routed level
   * - ``LEVEL.pins.tsv``
     - signal pins in order along the edges, with layer, edge and centre
   * - ``LEVEL.budgets.tsv``
     - port budgets by port, mode and clock
   * - ``LEVEL.floorplan.tsv``
     - freeze table of the outline, the signal pins and the macro places
   * - ``LEVEL.chains.tsv``
     - scan chains of the level, each element in order with its clock and the inversion at its input
   * - ``lutx_top.clock_ss.txt``, ``lutx_top.clock_ff.txt``
     - flat clock insertion delay of both clocks at SS and FF
   * - ``lutx_top.bumps.toml``
     - feed points under the bumps that the drop analysis assumes

``LEVEL`` stands for ``lutx_top`` or ``lutx_slice``. Beside the two folders, ``README.rst`` is the note of the hand-off, ``integration.rst`` and ``budgets.rst`` are this document and Budgets of lutx_slice, and ``bench`` holds the log of the workload run and the report of the bench check. ``MANIFEST.tsv`` lists every file with its size, its SHA-256 and the commit from which ``make handoff`` built it or found it up to date, and ``SHA256SUMS`` checks a copy with ``sha256sum -c SHA256SUMS`` run in the folder. A commit that ends in ``-dirty`` had uncommitted changes.

Each timing view is written from the routed database with the functional constraints, in a session with one corner loaded, because with several corners loaded every view would take the slow clock to output. The constraints are read without ``set_driving_cell``, since a timing model counts the clock port's driving cell into every arc. The top's view of a corner is built on the slice's view of the same corner. The memories have typical views only, and the constraints derate them by 10% at each corner. The shift mode has no view.

====== ============= ========================================== ======================================
Corner Conditions    Timing views                               Parasitics
====== ============= ========================================== ======================================
SS     0.63 V, 100 C ``lutx_top_ss.lib``, ``lutx_slice_ss.lib`` ``lutx_top.spef``, ``lutx_slice.spef``
TT     0.70 V, 25 C  ``lutx_top_tt.lib``, ``lutx_slice_tt.lib`` ``lutx_top.spef``, ``lutx_slice.spef``
FF     0.77 V, 0 C   ``lutx_top_ff.lib``, ``lutx_slice_ff.lib`` ``lutx_top.spef``, ``lutx_slice.spef``
====== ============= ========================================== ======================================

The kit has one set of extraction rules, so each level has one SPEF, which serves every corner. The SPEF files come from the flow's extraction, not from that of sign-off. A flat analysis links ``lutx_slice.v`` in each of the four instances and reads ``lutx_slice.spef`` once for each instance beside ``lutx_top.spef``, as in Project checks, section Flat timing. Flat, the slices' pins are hierarchical and end no path, so the top's exceptions at those pins must be applied through them instead, together with the ring reset bound of each slice. The project's flat timing reads them from ``lutx_top.flat.sdc``.

The constraints of each mode are written out by the layout tool from the routed database of the level and its SPEF. The sources count the port budgets from a register near the mean clock arrival, which they find through the clock arrival procedures of the sign-off installation (``at_mean_arrival``). In the written files that register is a plain ``-reference_pin``, so they can be read anywhere. Times are in ps and capacitances in fF, the units of the kit's libraries.

Frozen items
------------

The outline, the signal pins and the places of the slices and memories are frozen at RTL freeze. Each freeze table has a row for the design, one for the outline in um, one for each signal pin with its layer and centre in um, and one for each slice and memory with its master, place and orientation. ``make freeze-check`` compares each routed DEF with them, and ``make handoff`` holds the pin tables to them. The block is done when sign-off passes with the outline and pins unchanged since RTL freeze, so the chip must not move, resize, add or remove a pin, change the outline or route into the block. The supply straps are not in the tables.

Open items
----------

``signoff/pending`` holds no row, so no item of sign-off is open at either level, and the hand-off note copies that file as it stands at the commit of the hand-off. The whole runs of ``release-3`` passed all 27 of the slice's checks and all 28 of the top's. The items below are open in the project's own checks and in the plan. A chip team should read them with each new hand-off.

.. list-table::
   :header-rows: 1
   :widths: 28 44 28

   * - Item
     - Figure and cause
     - Effect on the chip
   * - tracks at the cuts of the strip
     - The plan keeps the wires that cross every vertical cut of the strip at or below 70% of the tracks left on each layer. Six of the 93 cuts, all through register files 7 and 8, do not meet it: at the east edge of file 7, 1,747 nets cross, 71% of the M2, 73% of the M4 and 79% of the M6 tracks that are left, 74% of all three (``top-layers-1``, trial route of the placed top with the flow's routing settings). There the files block M2 and M4, and the T1 bits bound for the far crossbar half meet each bank's own wires to its pins, so more wires cross than 70% of all three layers' tracks. The centre and the slice boundaries stay under 70%, and the routed top has no router marker after mending.
     - none at the pins, but a change of the top's logic near the queue row has less routing margin than the plan allows
   * - ``scan_out`` in the equivalence proofs
     - The RTL drives ``scan_out`` from ``u_slice_3`` and the layout from the last of the top's own flops in each chain, so both proofs leave these ports out (``top-scan-2``). The scan shift check holds every chain to ``lutx_top.chains.tsv`` instead.
     - test patterns must follow ``lutx_top.chains.tsv``, which adds the top's own flops after the slices
   * - scan capture
     - A capture cycle with ``test_mode`` high is neither timed nor simulated (section Test).
     - the chip's test patterns need their own check of capture
