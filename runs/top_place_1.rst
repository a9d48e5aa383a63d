First placements of lutx_top
============================

The top was placed at SS with OCV and uncertainty in the constraints, on the designed floorplan, with the four slices and the sixteen queue banks as fixed macros: scan swap, port buffers, global placement driven by timing and routes, repair of slew and load, setup repair and detailed placement. Clocks are ideal at this stage. The slices entered as their placed abstract (109.296 by 194.4 um) and a stand-in timing view, because the slice's own views did not exist yet. All figures below are therefore estimates for the paths into and out of the slices.

Timing met the target of -37 ps in most runs. The runs were about routes, which a trial global route on the placed database showed to be short of tracks around the middle of the strip. The figures in the table below come from a trial that stops once it sees that the design will not route, so they compare the runs with each other. The kept run was also routed globally for 30 rounds, which is what the flow now does after placement.

Routes through the slices
-------------------------

The first runs kept rows in the channels between the slices. About 650 cells went down the channel between the two middle slices, 10 um wide and 194 um deep, and the trial route took their wires across the slices, whose abstract blocks M1 to M6 completely. Rows now stop 5 um short of every macro side, which leaves no rows between the slices or beside the outer ones.

The crossbar and its wires
--------------------------

The region for T1 and T2 first matched only the registers, so the crossbar logic between them, which has no names of its own, spread over the queue row and across the boundary of the region. A cut through the east channel of the row was crossed by 4,449 nets against about 3,400 horizontal tracks. The crossbar is now found as the logic cone of the T2 inputs and placed with its registers.

The Design review (DR-7) counted about 1,100 wires across the ends of the queue row. The operand itself adds to that: with the operand pins in 132 um at the centre, each bit runs out to its bank and back to T1, 1,024 more wires across each side. The operand pins now spread over the width of the queue row, each bank's 64 bits right above the bank and its pin channel, so a bit drops to its port register and bank, and only one wire a bit travels to the centre. They remain in the middle of the north edge, over 298 um of its 477, with the clock and the handshake at the centre.

The queue row blocks M1 to M4 for its 28 um, and in the middle of the strip the buses to the slices had only 20 um of full capacity below it. The row now runs along the top of the strip, which leaves 40 um of M2, M4 and M6 below it, and T3 keeps to a band of 14 um along the tops of the slices, under each slice's own result pins. Port buffers go in before global placement, which takes them to their pins, and placement makes room for routes. Each bank's pin edge sits just inside the channel side of a global routing cell (0.57 um), so that the cell holding the 204 pins is not mostly over the macro.

============================================ ========= ============= ============= ===========
Run                                          WNS (ps)  Die over 100% Tracks over   Gcell edges
                                                                     115%          short
============================================ ========= ============= ============= ===========
rows between slices, region by name only     -161.3    11%           61,458        8,124
no rows between slices                       -5.3      12%           183,560       37,887
crossbar cone in the region                  -34.5     9%            30,587        3,213
operand pins over the queue row              -20.3     8%            21,154        2,497
queue row at the top, T3 band                -117.6    6%            22,360        1,632
port buffers before global placement         +67.9     5%            16,410        1,695
placement with room for routes               +37.2     5%            13,035        412
pin edges on the routing cells               +35.0     5%            12,355        276
slice outline 109.296 um, new RTL            +16.9     7%            11,048        816
============================================ ========= ============= ============= ===========

The last step spread the operand pins evenly over the row, which put the bits of the inner banks over the centre gap. Placing each bank's bits over that bank alone gave the kept run. With 30 rounds of global routing it compares with the step before as follows.

============================================ ========= ============= ============= ===========
Run, 30 rounds of global routing             WNS (ps)  Die over 100% Tracks over   Gcell edges
                                                                     115%          short
============================================ ========= ============= ============= ===========
operand pins spread evenly                   +16.9     9%            49,296        7,931
each bank's bits over the bank (kept)        +56.2     7%            25,689        5,012
============================================ ========= ============= ============= ===========

Two other trials were not kept. A centre gap of 108 um in place of 64.8 um gave -184.2 ps and 127,597 tracks over 115%, and a strip of 80 um with that gap gave -47.3 ps and 75,576. A wider centre spreads the crossbar, and the extra tracks of a taller strip do not make up for it.

The kept run
------------

================================= ==============================
Figure                            Value
================================= ==============================
die                               477.360 by 265.680 um
strip                             195.48 to 264.60 um
setup WNS, TNS at SS              +56.2 ps, 0
hold WNS, ideal clocks            +22.7 ps
cells without taps                31,817 (LVT 34.3%, SLVT 1.8%, RVT 63.9%)
area of cells, taps and macros    93,900 um2 (75.0% of the core, slices included)
density of the centre region      32.0%
density of the T3 band            22.6%
density of the middle 140 um      27.0%
density of the whole strip        17.8%
trial global route, 30 rounds     7% of the die over 100%, 25,689 tracks over 115%, 5,012 gcell edges short, worst 249% at (275.9, 192.7) um
================================= ==============================

Once the strip is full, the global route sends wires over the slices, whose abstract leaves them no track on M1 to M6, so some of the places that it reports lie inside the slices. All of the crowding is in a column from 250 to 300 um, at the east edge of the centre region, over bank 8 and its pin channel and down into slice 2. A cut at the east edge of the region is crossed by 3,844 nets and one at its west edge by 2,198. The difference is the results of slice 2: its T3 registers lie a median of 12.9 um (at most 56.8 um) east of their slice pins, where those of the other slices lie within 3 um, so 871 result nets cross the east edge. The west end of slice 2 lies under the centre region, and there the band is shared with the buffers of the buses from T2. Keeping the band to T3 alone made the route worse (36,499 tracks over 115%), and the crowding of slice 2's results is still open.

The worst path runs from the port ``rf_opd_valid``, 300 ps after the edge, through the pairing logic to the count of held operations (``u_issue.ops_held``). The picture is ``lutx_top_place.png``.

With a stand-in that carries the slice port budgets instead (365 ps of setup, so that data must reach the slice 350 ps after the edge, and results leaving 515 ps after it), the repair ends at -236.4 ps on the three scan hops from one slice to the next, where the stand-in applies the data budgets. The table-write bus reaches slice 0 22.6 ps after its budget, and repair, busy with the scan hops, leaves a path from ``rf_opd_valid`` to the full-cycle counter of the ring node at -52.9 ps. The slice's own scan budgets, 300 ps each way in the functional mode, fail such a hop too: an output due 300 ps before the edge cannot reach an input that is due 300 ps after it.

Distances and arrivals at the slice ports
-----------------------------------------

Distances are Manhattan, from the register that drives a slice input (through buffers) to the slice pin, and from a result pin to its T3 register (``make top-distances``), in the kept run. Arrivals are at SS on estimated wires with ideal clocks, in the same floorplan placed with the budget stand-in. For the results, the slack at T3 is given beyond the 200 ps that the slice's output budget leaves to the top.

========= ============= ============= ===================== =====================
Group     Longest (um)  Shortest (um) Latest arrival (ps)   Earliest arrival (ps)
========= ============= ============= ===================== =====================
ix        244.0         36.7          346.8 (slice 3)       109.0 (slice 2)
tw        295.4         16.2          372.6 (slice 0)       110.8 (slice 2)
rs_grant  272.8         34.4          349.9 (slice 0)       146.3 (slice 2)
rst_n                                 377.7 (slice 3)       119.2 (slice 1)
rs        66.4          2.4           131.9 ps spare at T3
========= ============= ============= ===================== =====================

The drop of the top grid was estimated at placement with 40 mW for each slice, 1.5 mW for each bank and the top's own cells, fed from 16 um bumps on M9 on a 27 um checkerboard, so every 54 um on each rail. It is 0.98% on VDD and 0.94% on VSS at the worst bank, 0.28% and 0.42% at the slice pins and at most 0.67% at a top cell, against 2.0%.

Unchecked
---------

No timing view of the placed slice existed, so every path into and out of the slices rests on a stand-in. The clocks are ideal, so the slack carries no skew, no clock latency and no hold repair. The scan chains are not stitched, so 9,275 scan inputs are unconstrained endpoints and the shift paths are untimed. The trial global route says the design is not likely to route, and no detailed routing was tried. The early constraint check of sign-off was not run, because the top's sign-off configuration does not exist yet. The drop rests on an assumed slice power and an assumed bump pattern, and was not checked by sign-off. The netlist was not proved against the RTL.
