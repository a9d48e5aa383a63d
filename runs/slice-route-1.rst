First routes of lutx_slice
==========================

The slice was routed from its clock-tree database on M1 to M6, with M1 used only to reach pins, and then filled, written and timed on extracted wires at SS and FF in both modes. The 58% outline routed clean at the first attempt, with no layer adjustment and no blockage beyond the macro channel of the floorplan. What the runs decided was the timing of the shift mode and the margin of setup at SS.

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

Demand and resource are in gcell tracks. Global routing put the mean clock latency up by 43 ps at SS over the placement's estimate, and setup at SS fell to -130 ps on the global routes. Repair there, with setup aimed at 5 ps and hold at 10 ps, ended at -24 ps and added 865 hold buffers.

Detailed route
--------------

Detailed routing took 5.2 minutes on six threads and 4.8 GB. Its violations fell from 39,873 after the first pass to 3,086, 294, 1 and none, and the second routing after the repair below ended with none as well. The kit has no antenna rules, so ``check_antennas`` finds nothing on the global or the detailed routes and no diode is needed. Two nets keep a closed loop of M1, which the router does not count as a violation and which is neither an open nor a short.

Wire is 774,377 um with 797,219 vias. Of the first routing, 1,700 um lie on M1, 117,000 on M2, 238,000 on M3, 148,000 on M4, 193,000 on M5 and 77,000 on M6.

Fillers
-------

The first run stopped at filler placement, because filler cells of the LVT flavour alone cannot sit beside RVT cells, whose implant differs. Fillers of all three flavours now fill every gap, 252,613 instances, and the 2,138 taps stay.

Shift mode
----------

The first routed slice met setup at SS by 20.1 ps in the functional mode, and sign-off then failed it in the shift mode by 51.7 ps on 16 endpoints. With ``test_mode`` high, ``ring_rst_n`` bypasses its synchronizer and resets the clk side of the lane-mask registers directly, so it crosses the slice under the 4,740 ps bound of the ring reset, with 4,000 ps of it spent outside. That path does not exist in the functional mode, which was the only one repaired.

The stages from the clock tree on now time and repair both modes together, each at SS and FF. The shift path then met its bound with 197.6 ps to spare after routing, while setup in the functional mode came out at only 2.9 ps, because the repairs now share their effort between the modes.

Setup margin
------------

Global routes read setup about 25 ps worse than extraction, so repair on them stops short of its margin. The route stage now repairs once more on the extracted wires of the detailed route, aiming at 10 ps of setup and 10 ps of hold, and routes again only the nets that it changes. It resized one cell and added 92 hold buffers, which took setup at SS from 2.9 to 12.9 ps and hold at FF from 10.2 to 11.5 ps. Routing them again took 18 seconds, from 291 violations to none.

Results
-------

============================== ============== ============== ==============
Figure                         func only      both modes     both modes,
                                                             routed repair
============================== ============== ============== ==============
setup WNS, func at SS (ps)     +20.1          +2.9           +12.9
setup WNS, shift at SS (ps)    -73.2          +197.1         +197.2
hold WNS at SS / FF (ps)       +15.4 / +9.8   +18.5 / +10.2  +18.3 / +11.5
clk latency at SS (ps)         249.8 to 275.1 254.6 to 276.7 254.6 to 276.7
clk spread at SS / FF (ps)     25.3 / 17.7    22.1 / 18.5    22.1 / 18.5
ring_clk spread at SS / FF     1.6 / 1.9      2.0 / 1.8      2.0 / 1.8
global route overflow          0              0              0
router violations              0              0              0
antenna violations             0              0              0
utilization                    63.5%          63.4%          63.4%
route stage, wall time         9.7 min        18.0 min       10.0 min
route stage, memory peak       2.8 GB         4.8 GB         4.8 GB
============================== ============== ============== ==============

Slack is the layout tool's on extracted wires, and sign-off read the first column's setup at SS as +20.5 ps and hold at FF as +9.5 ps. The second column's wall time was taken with two other routes of the slice running beside it. The last column is the stage as it stands (``make slice-route``).

Latency is at the registers' clock pins, midway between early and late. The four macro clock pins arrive at 151 to 217 ps at SS and 95 to 132 ps at FF, early on purpose, as the clock-tree record explains.

Unchecked
---------

Setup at SS is met by 12.9 ps, and hold at FF by 11.5 ps, on the layout tool's extraction. Sign-off's extraction matched it within 0.5 ps on the first layout, but a flat timing of the top is known to read hold inside a block a few picoseconds worse.
