First full-size synthesis of lutx_slice
=======================================

The first synthesis of the complete slice RTL, with ``LANES`` = 32, the control ring and the overflow queue, ran at SS against ``constraints/lutx_slice.func.sdc`` with LVT flops and LVT, SLVT and RVT logic. It decided the sizing parameter and the outline.

Counts
------

The first run gave 32,132 cells, 7,122 of them flops, with a standard-cell area of 5,076 um2. The RTL gained a few hundred cells in the following hour, and the run that the outline rests on gave the figures below (``make slice-counts``).

============ ======= ==========
Kind         Cells   Area (um2)
============ ======= ==========
flops        7,135   2,080.6
clock gates  216     56.7
logic        26,047  3,096.0
total        33,398  5,233.3
============ ======= ==========

========= ======= ======
Threshold Cells   Share
========= ======= ======
LVT       9,430   28.2%
SLVT      1,158   3.5%
RVT       22,810  68.3%
========= ======= ======

Synthesis estimated the 740 ps clock as met with 3 ps to spare, on the path from the index register (S1) through the entry select to a lane result register (S2). The log lines are kept in ``tools/logs/slice-synth-1.txt``.

Decisions
---------

The plan sizes the slice at about 60,000 cells and 8,000 flops. ``LANES`` takes 32 or 16, and 32 comes nearest that size, so it stays at 32. At that setting the slice is about 45% under the planned cell count while the flop count is close, because the entry select maps onto wide and-or cells (AO332x1 alone is 8,285 cells). The planned size in the specification should be corrected to about 33,000 cells.

The outline follows from these figures and is derived in Budgets of lutx_slice: 11,978 um2 of cells with scan flops and macros at 58% asks for 20,651 um2 of core. The column of four macros fixes the core height at 192.24 um, so the die is 109.296 by 194.4 um, narrower than the 125 um of the plan.

Unchecked
---------

The netlist was not yet proved against the RTL. Synthesis warns that the clock gates of the lane result registers can show x in a four-state run from power-up, because the toggle synchronizer of ``lutx_cfg_cdc`` has no reset.
