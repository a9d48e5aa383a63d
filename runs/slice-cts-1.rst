First clock trees of lutx_slice
===============================

The placed slice was stitched into 17 scan chains and given its clock trees, after which setup and hold were repaired at SS and FF in one session. The first tree needed more hold buffers than repair may add, and the runs that followed changed two things: the order of the scan chains and the point where the overflow-queue macros take their clock.

Setting
-------

Both clocks get trees of LVT buffers (BUFx4, BUFx8 and BUFx12f, with a BUFx16f root) under a skew limit of 25 ps, with the clock wires estimated on M5 and the upper half of the tree's levels on a non-default rule. The macros' clock pins are taken off ``clk`` before the tree is built and hung on it afterwards. Repair then aims at 10 ps of setup and 10 ps of hold at both corners, in the functional and the shift mode.

The tree itself came out the same in every run: 584 buffers on ``clk`` in seven levels, with 16 ps of spread between the 7,036 registers at SS, and 8 buffers on ``ring_clk`` for its 99 registers.

Hold at the scan hops
---------------------

The first chains were ordered by location alone, so that neighbouring flops behind different clock gates followed each other. With the clocks propagated, but before any repair, 368 scan inputs missed hold at FF and 4,044 lay within the 15 ps margin of that run. Of the 368, 359 were hops between flops behind different gates, which share only the tree above the gates and so earn little credit from reconvergence pessimism. Hops within one gate's group missed none.

The chains now take the flops of each clock gate one after the other, the groups ordered by location in a loop down the west half of each strip and back up the east half. The hops that remain across groups are 216 of 7,118, about one in thirty. This order adds 41,800 um to the placed wire length (HPWL), against 11,900 um for the plain location order, and repair of the functional paths absorbs it.

Clock of the macros
-------------------

Each input of ``fakeram7_64x256`` asks for 50 ps of hold. Hung on the nearest leaf of the register tree, through 50 to 60 um of leaf wire, the macros were clocked up to 390 ps after the edge, over 130 ps later than the registers, and all 1,024 write-data pins missed hold at FF by up to 96 ps. Hung on an upper level of the tree without a buffer, the macro pins and their wire slowed the registers of that branch by up to 60 ps.

The macros are now clocked early on purpose. Each clock pin gets a BUFx12f beside a driver of the ungated part of the tree, chosen within 60 um of the pin so that the clock arrives at about 0.55 of the registers' mean latency. The branch then carries only the buffer's input, and the registers keep their spread. The early clock moves setup slack from the macros' inputs to their outputs, where the 218 ps read path has room.

Results
-------

=================================== ============== ============== ==============
Figure                              location order group order,   group order,
                                    leaf macros    unbuffered tap buffered tap
=================================== ============== ============== ==============
hold repair margin (ps)             15             10             10
worst hold before repair, SS/FF     -106.6 / -96.0 -95.0 / -63.8  -33.7 / -20.5
hold buffers added                  8,691 (cap)    1,206          587
setup WNS at SS after repair (ps)   -2.9           +4.8           +9.8
hold WNS at SS / FF after repair    +7.0 (both)    +16.8 / +10.0  +13.1 / +10.0
register spread of clk at SS (ps)   not measured   77.6           16.1
utilization                         65.7%          62.8%          62.4%
=================================== ============== ============== ==============

The last column is the stage as it stands (``make slice-cts``), with the shift mode repaired too. Its summary, ``build/lutx_slice/cts_summary.txt``, reads:

==================== ======= ======= ======= =======
Clock, scene         Least   Most    Mean    Spread
==================== ======= ======= ======= =======
clk, SS              248.4   264.6   255.0   16.1
clk, FF              146.7   160.9   153.0   14.2
ring_clk, SS         66.0    67.1    66.7    1.0
ring_clk, FF         38.8    40.0    39.6    1.2
==================== ======= ======= ======= =======

Latencies are in ps at the registers' clock pins, midway between early and late, as the port budgets count them. The four macro clock pins arrive at 168 to 222 ps at SS and 113 to 140 ps at FF. The setup slack at SS is +9.8 ps and hold is +13.1 ps at SS and +10.0 ps at FF, all on estimated wires.

Unchecked
---------

The choice of tap for each macro rests on a rough wire delay, 0.6 ps/um, and the macro at ``g_queue[2]`` landed at 222 ps, later than the others, because no earlier driver lay within reach. Its inputs took a few hold buffers. Lockup latches were not needed, because each chain stays on one clock, and none was inserted.
