First full-size synthesis of lutx_top
=====================================

The top level was synthesized at SS against ``constraints/lutx_top.func.sdc``, with LVT flops and LVT, SLVT and RVT logic, the sixteen queue macros by their typical view and ``lutx_slice`` as a black box. No timing view of the placed slice existed yet, so the slice entered as its placed abstract and a stand-in timing view with 40 ps of setup and 80 ps from clock to output at every port. Only the paths to and from the slices depend on that view.

Counts
------

The first run, on the RTL of the first hour, gave 20,812 cells, 8,298 of them flops, and met the clock in the estimate of synthesis with 3 ps to spare. The RTL gained the gated port registers and the queue tail register in the following hours, and the run that the placement rests on gave the figures below (``make top-counts``). The slices are left out of every figure but the macro count.

============ ======= ==========
Kind         Cells   Area (um2)
============ ======= ==========
flops        9,273   2,704.1
clock gates  72      18.9
logic        13,317  991.0
macros       20      (16 banks, 4 slices)
total        22,662  3,714.0
============ ======= ==========

========= ======= ======
Threshold Cells   Share
========= ======= ======
LVT       9,389   41.4%
SLVT      99      0.4%
RVT       13,174  58.1%
========= ======= ======

With scan flops the standard cells take 4,390 um2. The plan sizes the top at about 35,000 cells and 10,000 flops, and the locked limit is 70,000 cells, so the top is about a third under the plan in cells and close to it in flops. About 9,000 of the logic cells are the inverters that keep every flop at its written polarity, since the library's flops have only an inverted output.

Unchecked
---------

The netlist was not proved against the RTL. Synthesis now estimates the clock as missed by 102 ps on a path from the ring-reset synchronizer to a request register of the counter crossing, which the constraints bound as a crossing, and placement meets it (see ``top_place_1``). Synthesis also warns that the port-ready outputs can show x in a four-state run from power-up, because their choice depends on registers without reset.
