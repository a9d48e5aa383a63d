Repair of the routed top
========================

The top was rebuilt from a clean checkout after its constraints took the slice's bound on the ring reset (see ``flat-timing-1``). Global routing, repair on the global routes and detailed routing then ended clean, but the flow's extraction of the routed top read setup at SS 6.0 ps short on two sequencer inputs, where the repaired global routes had read +0.3 ps. Both paths run from ``sq_op_data[29]`` and ``sq_op_data[31]`` through the input buffer, an OR4 and two hold buffers to ``u_issue.t0_entry``, whose clock arrives 75 ps before that of the port reference.

The route stage now writes ``routed.odb``, and a scripted stage, ``flow/lutx_top/eco.tcl``, repairs the routed database on its extracted wires. It removes the fillers, repairs setup with a margin of 10 ps and hold with a margin of 10 ps, legalizes, routes again only the nets whose pins changed, fills, and walks every scan chain again. Setup repair resized 17 cells. Hold repair resized 378 cells and inserted 2,126 hold buffers, since the margin asks for 10 ps where hold at FF was 4.7 ps. The detailed route of the changed nets took 81 s and went from 1,967 markers after its first pass to none. The whole stage takes about six minutes at six threads.

============================== ============== ==============
Figure (flow's extraction)     routed         after repair
============================== ============== ==============
setup WNS at SS, func          -6.0 ps        +11.7 ps
setup TNS at SS, func          -7.6 ps        0
setup WNS at SS, shift         +405.9 ps      +405.9 ps
hold WNS at SS                 +11.8 ps       +27.3 ps
hold WNS at FF                 +4.7 ps        +11.6 ps
router markers                 0              0
antenna violations             0              0
wiring faults                  0              0
scan stages in order           9,358          9,358
utilization                    75.9%          76.0%
============================== ============== ==============

The figures come from ``route_summary.txt`` and ``eco_summary.txt`` of the top built at commit f46d5a1 from a clean checkout, with the routed slice of commit 6b53480, at six threads.
