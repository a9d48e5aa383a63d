First routed lutx_top
=====================

The top was taken from its placement through scan stitching, the clock trees, global and detailed routing, fill and the merged GDS (``make top top-route top-gds``). From the clock tree on, every stage times the functional and the shift mode at SS and FF in one session and repairs both. The slices entered as the views of the routed slice (abstract, and Liberty at SS and FF) in place of the stand-in of ``top_place_1``, taken from copies of ``build/lutx_slice/views``, its chain file and its GDS. The final layout has no router violation, no antenna violation and no wiring fault, and meets setup and hold in both modes at both corners on extracted wires.

Where the strip was short
-------------------------

The kept placement of ``top_place_1`` overflowed in one column from 270 to 282 um, at the east edge of the centre region, over the pin channel of bank 8 and down into slice 2. ``scripts/top_cut_counts.py`` counts the nets whose pins lie on both sides of a vertical cut, each by the bus it carries through its buffers. At the pin edge of bank 8 (x = 277.6 um) 3,187 nets crossed, against about 1,500 for the index buses of slices 2 and 3, the east half of the table-write bus and the east half of the operand, which have to cross there. Two causes made up most of the rest.

- Results. The result pins stepped two M5 tracks (0.096 um) from the west end of each slice's result pins, which step two M3 tracks (0.072 um), so each quarter of the port ran up to 24 um east of the pins below it. T3 shared one band across the die with the buffers of the buses from the centre, and the T3 registers of slice 2 were pushed east into the crowded column. 789 result nets crossed the cut.
- Table write. The inverter behind each table-write register was placed on its own, between its four slice pins, and timing repair made copies of it. Many bits left the centre west and came back east, so 790 table-write nets crossed where 512 suffice.

The result pins are now centred on the slice's own pins, at the median offset, so a result moves at most about 12 um sideways, and the result sideband moved to M7 beside the clock. T3 of each slice, with its inverter and port buffer, keeps to a band of its own between its slice pins and its quarter of the port. The table-write inverters stay in the centre with their registers, and each bit is split there into a west net for slices 0 and 1 and an east net for slices 2 and 3.

On the stand-in view, with the trial global route of the placement stage (30 rounds):

=============================== ======== ============= ============== ============ ================
Run                             WNS (ps) Die over 100% Tracks over    Gcell edges  Nets across
                                                       115%           short        x = 277.6 um
=============================== ======== ============= ============== ============ ================
kept run of ``top_place_1``     +56.2    7%            25,689         5,012        3,187
results centred, T3 by slice    +48.6    6%            16,157         2,847
T3 chains in bands, table split +61.5    4%            467            0            2,013
=============================== ======== ============= ============== ============ ================

The second row also keeps the inverters behind the T2 registers in the centre, and the third puts the inverters and port buffers of T3 into its bands and splits the table-write bus. The last row's figures come from the router's routability check, since a route without overflow reports none.

``make top-congestion`` draws the crowded gcells of the last report over the macros (``build/lutx_top/congestion.png``). The kept run leaves none to draw.

On the slice's own views
------------------------

The routed slice's view asks the index and table-write inputs to arrive about 100 ps earlier than the stand-in did, and the first run on it failed by 366.9 ps with 59,657 cells and 9,885 gcell edges short. Four causes followed one another.

- Global placement resized and buffered for timing while the cells were still half spread. Its buffers added 95% to the cell area and pushed the operand port registers out from under their banks. Global placement now leaves the netlist alone (``-keep_resize_below_overflow 0``), and repair follows on spread cells.
- Buffers that repair put on a net of a guided cell joined its group, and legalizing pulled them back into the centre. One index bit of slice 3 went from 258 um to 227, 395, 277 and 411 um and arrived 845 ps after the edge. The groups are removed once global placement has spread the cells.
- The bound of one clk period on ``rst_n`` and ``ring_rst_n`` covered their whole fanout, because the timer does not see that the test-mode bypass behind each synchronizer is off at ``test_mode`` = 0 (synthesis built it as an OA222 with a redundant term). It put 740 ps on every reset in the die and on the slices' ``ring_rst_n``, whose view asks 485 ps of setup. The bound now names the first stages of the two synchronizers.
- ``scan_en``, timed for a while as a data input in the functional mode, gave setup misses of up to 200 ps at the scan enables of its 9,300 loads and at the slices' ``scan_en`` pins. It is held at 0 by case analysis again, and the shift paths are timed and repaired in the shift mode of the same session. ``scan_en`` and ``test_mode`` get a port buffer and a buffer tree (``repair_design -case_ports``).

The route then failed at global routing after the clock tree, with 651 gcell edges short in the columns of the pin channels of banks 7 and 8 (x = 195 to 199 um and 276 to 278 um). The wide buffering pass of setup repair at placement had put some 5,700 buffers on result nets that had hundreds of picoseconds to spare, and legalizing put the new buffers in the rows next to the north edge that the bank row leaves free, which are those of the centre. The nets from each T3 inverter to its port now carry ``set_dont_touch``. Global routing was then clean, but repair on the global routes put 30,266 buffers into 27,583 nets, which it reported as nets into or over blocks that need sharper edges (``RSZ-9972``), and the routes no longer fitted (134 edges short). These are the router's noise cures, for which sign-off has no check, since it judges slew, load and fanout by the libraries. They are off (``set_signoff_parts -noise_cures 0``), and the placement then has some 33,500 cells.

======================================= ======== ======== =========== ========== ============== ============
Run on the slice's views                Placed   Cells    Trial route After the  Global route   Final route
                                        WNS (ps)          edges short tree (ps)
======================================= ======== ======== =========== ========== ============== ============
flow of the table above                 -366.9   59,657   9,885       not run    not run        not run
no resizing in global placement         -69.3    50,085   269         not run    not run        not run
reset bound on the first stages         +43.4    48,950   25          not run    not run        not run
``scan_en`` held, chains stitched       +50.1    47,922   89          +0.8       651 short      not run
result nets held                        +49.5    42,308   0           +8.7       134 short      not run
noise cures off                         +50.7    33,526   0           +11.2      0              0 violations
supply pins, port buffers kept (kept)   +59.6    33,589   0           +0.6       0              0 violations
======================================= ======== ======== =========== ========== ============== ============

The second row also removes the groups before repair. In the fifth, the 134 edges were short after repair on the global routes. The last row differs from the one before only in the supply pins and the port buffers that sign-off's grid and electrical checks asked for (below), which moved the cells a little.

Detailed routing runs on M2 to M7, since router wire on M1 beside a cell's V0 breaks the deck's width rule. It left one net closed in a ring of wire, which the wiring check counts as a fault, and the router's mending step opens it.

Scan chains
-----------

Each chain runs from its scan input through the top's flops west of slice 0's scan pins, slice 0, the top's flops between the scan pins of slices 0 and 1, and so on to its scan output, with the top's flops of each hop cut into one band a chain by height and taken from west to east. A hop never ends on a synchronizer's first stage. The 16 chains on ``clk`` hold 2,327 to 2,334 flops each (571 to 574 of them the top's), and chain 16 on ``ring_clk`` holds 500 (104 the top's). ``chains.tsv`` lists every stage, the slices' own chains included. No lockup latch is needed, because the tree balances the top's registers with the slices' (next section), and the shift paths meet hold with 10.8 ps at SS and 4.9 ps at FF. After routing, the flow walks every chain from its scan input to its scan output through the repairs' buffers and inverters, and finds all 9,358 stages in the order and polarity of ``chains.tsv``.

Clock trees
-----------

``clk`` enters at the middle of the north edge. The queue macros' clock pins are taken off before the tree is built and hung on it afterwards, as in the slice. The slices' ``clk`` pins stay on the tree as sinks with the insertion delay of their views (254 ps at SS and 161 ps at FF for a sharp edge), so the tree brings the top's registers to the slices' own.

=============================== =================== ===================
Latency (ps)                    SS                  FF
=============================== =================== ===================
top registers on ``clk``        423.4 to 450.4      253.8 to 270.1
slice ``clk`` pins              170.2 to 175.8      99.6 to 109.9
slice registers (pin and view)  about 425 to 440    about 260 to 275
queue macros                    161.8 to 364.1      102.1 to 227.4
top registers on ``ring_clk``   257.1 to 262.0      154.6 to 160.9
slice ``ring_clk`` pins         197.5 to 209.3      120.2 to 134.0
=============================== =================== ===================

The macros are meant to be clocked at about 0.55 of the registers' mean, but the tree has few early nets within 60 um of the bank row, so all but two of the 32 pins came out between 214 and 364 ps at SS.

Results
-------

Figures at the end of each stage of the kept run (``build/lutx_top``). Slack at global route is on estimated routes, before repair; the last row is on extracted wires.

================== ============ ============ ========== ========== ========= ==========
Stage              Setup SS     Setup FF     Hold SS    Hold FF    Cells     Wall time
                   WNS (ps)     WNS (ps)     WNS (ps)   WNS (ps)
================== ============ ============ ========== ========== ========= ==========
placement          +59.6        not timed    +23.8      not timed  33,589    1 min 7 s
clock tree         +0.6         +134.7       +18.7      +10.0      39,666    1 min 42 s
global route       -168.2       +138.3       -44.0      -25.8
repaired on routes +4.6         +134.3       +10.8      +10.1
final, extracted   +14.6        +151.5       +10.8      +4.9       43,571    20 min 58 s
================== ============ ============ ========== ========== ========= ==========

TNS is 0 at every corner of both modes at the end of every stage but the unrepaired global route. The shift mode's worst setup is +216.2 ps at SS. The run from floorplan to GDS took 27 min 51 s on 6 threads (synthesis takes about 40 s more), with a peak of 4.7 GB, most of it in detailed routing (18 min 43 s) and the GDS merge (3 min 44 s). The router needed nine iterations and its exact solver for the last few markers here, where the run before took 4 min 23 s on the same floorplan. Global routing reports no overflow, the router 0 violations, ``check_antennas`` 0 and the wiring check 0 faults. The worst path runs from the operation port register (``u_issue.t0_entry[23]``) into the operation FIFO (``u_issue.u_op_fifo``), at +14.6 ps.

Sign-off's layout and timing checks were run on each kept layout with a copy of ``signoff/lutx_top.toml`` whose slice entries name the views used here. They found two faults, both now mended. The grid check failed on ``fed/VDD`` and ``fed/VSS``, because the top's supply nets had no block pin and the configuration names no sources, so the M9 straps, where the bumps land, are now the supply pins. The electrical check then failed on ``port_buffers``: setup repair had taken out the buffer behind ``rf_opd_valid``, on the worst path of the top, and every port now keeps its buffer (``set_opt_config -keep_port_buffers 1``). On the kept layout parasitics, electrical, slack (36 items), corners, clocks, constrained, sdc, exceptions, placement, macros, grid and routing passed (antenna does not apply to the kit). Sign-off's own extraction gives 24.4 ps of setup slack and 6.6 ps of hold slack, against the flow's 14.6 and 4.9. Its routing check, the router's checker run afresh with a trace for opens and shorts, found no violation. Its early run on the placed DEF passed as well.

The routed netlist was proved equal to the RTL by the equivalence stage of ``tools/`` (``top-equiv`` on ``final.odb``), with ``scan_en`` at 0 and the slices and macros compared at their pins. Two things had to be done by hand for it, in a scratch copy. The stage's step that ties open scan inputs low drops every scan flop whose scan input is connected, once the chains are stitched. And the slices' ``scan_in`` pins differ from the RTL by construction, since the top's flops now stand between them, so they were joined as the RTL joins them, to the ports and to the previous slice's ``scan_out``, before the proof.

Unchecked
---------

- The slice's views, chain file and GDS are copies made during the run. The GDS is of an earlier route of the slice than the views, so the top's GDS must be merged again from the slice's final layout, and the top timed again on its views.
- No whole sign-off run was made. DRC and LVS with the decks, IR drop, power, the structure and crossing checks and the function checks on the final netlist were not run, and flat timing across both levels is not measured.
- The merged GDS holds each kit cell twice, once from the kit and once from the slice's layout, because the merge adds the slice's copies to the kit's cells. The queue macros and the slices' SRAMs have no layout.
- The router warns that about 300 port pins, the operand pins on M7 beside the M7 straps among them, are walled in by supply wires. All were routed without a violation, but the pins were not moved.
- The top has 33,589 cells at placement (31,817 on the stand-in) and 43,571 at the end. Of the 8,664 hold buffers, about half pad the inputs of the operand port registers, whose ports have a minimum input delay of 0 from the registers' mean arrival, a fifth the inputs of T3 from the slices and a fifth the scan inputs of the top's flops. None of this was looked into.
- Hold at FF is +4.9 ps in the flow, under the repair's margin of 10 ps, because the last repair ran on global routes.
