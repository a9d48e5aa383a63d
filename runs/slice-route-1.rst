First routes of lutx_slice
==========================

The slice was routed from its clock-tree database on M2 to M6, then filled, written and timed on extracted wires at SS and FF in both modes. The 58% outline routed clean at the first attempt, with no layer adjustment and no blockage beyond the macro channel of the floorplan. What the runs decided was the timing of the shift mode, the margin of setup at SS and the lowest routing layer.

Global route
------------

The first routes overflowed on 8,068 gcell edges, and the rounds of rip-up that followed cleared them all. The die stays crowded, as the trial route on the placement foretold: 37.9% of it asks for more than detailed routing is expected to fill, with the tightest gcell at 120% near (18, 145) um, among the table copies of the lane groups.

======= ========= ======= ======
Layer   Direction Demand  Usage
======= ========= ======= ======
M2      H         182,666 37.0%
M3      V         431,280 61.9%
M4      H         250,138 48.3%
M5      V         315,352 44.4%
M6      H         153,769 31.6%
======= ========= ======= ======

Demand is in gcell tracks. Global routing put the mean clock latency up by 43 ps at SS over the placement's estimate, and setup at SS fell to -130 ps on the global routes. Repair there, with setup aimed at 5 ps and hold at 10 ps, ended at -24 ps and added 865 hold buffers.

Detailed route
--------------

Detailed routing took 4.6 minutes on six threads and 3.8 GB. Its violations fell from 35,027 after the first pass through 11,029, 761 and 222 to none, and the second routing after the repair below ended with none as well. The kit has no antenna rules, so ``check_antennas`` finds nothing on the global or the detailed routes and no diode is needed.

Wire is 778,582 um with 839,169 vias. Of the first routing, 109,000 um lie on M2, 235,000 on M3, 154,000 on M4, 198,000 on M5 and 82,000 on M6.

Fillers
-------

The first run stopped at filler placement, because filler cells of the LVT flavour alone cannot sit beside RVT cells, whose implant differs. Fillers of all three flavours now fill every gap, about 252,600 instances, and the 2,138 taps stay.

Shift mode
----------

The first routed slice met setup at SS by 20.1 ps in the functional mode, and sign-off then failed it in the shift mode by 51.7 ps on 16 endpoints. With ``test_mode`` high, ``ring_rst_n`` bypasses its synchronizer and resets the clk side of the lane-mask registers directly, so it crosses the slice under the 4,740 ps bound of the ring reset, with 4,000 ps of it spent outside. That path does not exist in the functional mode, which was the only one repaired.

The stages from the clock tree on now time and repair both modes together, each at SS and FF. The shift path then met its bound with about 200 ps to spare after routing, while setup in the functional mode came out at only 2.9 ps, because the repairs now share their effort between the modes.

Setup margin
------------

Global routes read setup about 25 ps worse than extraction, so repair on them stops short of its margin. The route stage now repairs once more on the extracted wires of the detailed route, aiming at 10 ps of setup and 10 ps of hold, and routes again only the nets that it changes. On the M1 floor it resized one cell and added 92 hold buffers, which took setup at SS from 2.9 to 12.9 ps and hold at FF from 10.2 to 11.5 ps. Routing them again took 18 seconds.

Lowest layer
------------

Routed from M1 up, the slice used 1,600 um of M1, mostly for short jogs into pins, and left two closed loops of M1 that the router does not count as violations. Sign-off's DRC found one marker of rule V0.M1.AUX.3 inside an AO21x2, where a 36 nm M1 wire of the router lay over a V0 cut of the cell (see the sign-off record). Detailed routing now starts on M2, as in the platform's own flow, so that M1 holds only the cells' own shapes. The route then took longer to converge, through 761 and 222 violations where the M1 floor had gone from 294 to 1, but it ended clean, with no loop and no marker in the 44 windows of the deck.

Results
-------

============================== ============== ============== ============== ==============
Figure                         func only,     both modes,    both modes,    both modes,
                               M1 floor       M1 floor       M1, repaired   M2, repaired
============================== ============== ============== ============== ==============
setup WNS, func at SS (ps)     +20.1          +2.9           +12.9          +10.3
setup WNS, shift at SS (ps)    -73.2          +197.1         +197.2         +173.5
hold WNS at SS / FF (ps)       +15.4 / +9.8   +18.5 / +10.2  +18.3 / +11.5  +18.5 / +10.6
clk latency at SS (ps)         249.8 to 275.1 254.6 to 276.7 254.6 to 276.7 255.6 to 276.9
clk spread at SS / FF (ps)     25.3 / 17.7    22.1 / 18.5    22.1 / 18.5    21.3 / 16.0
ring_clk spread at SS / FF     1.6 / 1.9      2.0 / 1.8      2.0 / 1.8      1.7 / 1.2
global route overflow          0              0              0              0
router violations              0              0              0              0
antenna violations             0              0              0              0
deck markers                   not run        not run        1              0 in 44 windows
utilization                    63.5%          63.4%          63.4%          63.4%
route stage, wall time         9.7 min        18.0 min       10.0 min       8.5 min
route stage, memory peak       2.8 GB         4.8 GB         4.8 GB         4.0 GB
============================== ============== ============== ============== ==============

Slack is the layout tool's on extracted wires. Sign-off read the first column's setup at SS as +20.5 ps and its hold at FF as +9.5 ps, and the third column's as +11.4 and +11.9 ps. The second column's wall time was taken with two other routes of the slice running beside it. The last column is the stage as it stands (``make slice-route``).

The repairs put up to five buffers on a scan hop and no inverter. ``make slice-chains`` holds the routed database against ``chains.tsv`` and finds every one of the 7,135 flops fed from the flop or port before it, with the polarity that the table gives.

Latency is at the registers' clock pins, midway between early and late. The four macro clock pins arrive at 153 to 220 ps at SS and 96 to 134 ps at FF, early on purpose, as the clock-tree record explains.

Unchecked
---------

Setup at SS is met by 10.3 ps and hold at FF by 10.6 ps, on the layout tool's extraction, which matched sign-off's within 1.5 ps on both earlier layouts. A flat timing of the top is known to read hold inside a block a few picoseconds worse. The deck checks 44 of the 220 windows of the die in a run, so the M2 floor has been checked on a sample only.
