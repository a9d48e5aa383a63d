ECO 2 on the routed top
=======================

Release 1.2 took an operation and an operand at the first edge at which the ``clk`` domain is in reset, because the ready ports are registers that the reset clears only at that edge, and the ring reset reached the far slices about 450 ps after the ring clock edge at the top, which with the slice's own path left the four-cycle reset of the ``clk`` copies without margin (plan, section ECO 2). The stage ``flow/lutx_top/eco2.tcl`` reads the routed top of release 1.2 as make rebuilds it, with its extracted wires, and times it with the slices of ECO 1. The figures below come from the session's working build at the commit that added the stage (43bedbc), before the release run.

Readies
-------

The new path runs from ``u_reset``'s second stage, at the die's centre, to ``sq_op_ready`` on the west edge, about 290 um of wire, against an output budget of 370 ps. Four attempts:

- The bypass gate's output through a new inverter and one repeater halfway, on M4 to M7, into an AND gate ahead of the port buffer. The stage met the budget by 5.9 ps after repair had sized the three new cells up, and flat timing missed it by 40.5 ps, because the flat port reference is the mean arrival over every register of the die and not over the top's alone.
- Two repeaters, on M6 and M7: 7 ps better before repair.
- A NOR of ``test_mode`` and the second stage's QN beside the stage, which skips the bypass gate and the inverter, carried by two repeaters into an OA21 whose other input is the test part (``test_mode`` and the pin, joined beside the pin's buffer, held at 0 by case analysis in the functional mode). The NOR drove the first 97 um itself, at 190 ps of slew, and the path missed by 22 ps before repair.
- The same with four inverters, the first beside the NOR, on M6 and M7. The stage met every end with 10.1 ps of setup at SS and 13.2 ps of hold at FF without repair, and flat timing passed. This is the stage as committed.

=========================================== ===================== =====================
Figure (the stage's extraction, SS / FF)    release 1.2           ECO 2
=========================================== ===================== =====================
``sq_op_ready``, worst setup                +94.6 (register)      +18.4 (reset)
``rf_opd_ready``, worst setup               +235.9 (register)     +167.0 (reset)
readies, worst hold at FF                   +44.1                 +54.2
``rst_n`` to the readies in shift           no path               +8,988
top, setup SS / hold FF                     +10.1 / +13.2         +10.1 / +13.2
flat timing, top class, setup SS            (not run)             +7.5
router markers, antenna violations          0, 0                  0, 0
=========================================== ===================== =====================

Ring reset into the slices
--------------------------

Timed from the ring clock edge at ``u_ring_reset``'s second stage, release 1.2 reached the four slices' ``ring_rst_n`` 341, 348, 407 and 452 ps later. The chain to ``u_slice_2`` and ``u_slice_3`` started at an ``SDFHx1`` and the ``OA222`` bypass gate, then ran through an ``INVx2`` with five loads and four ``INVx6`` in 45 um steps. A new ``INVx8`` on the bypass gate now drives a wire on M6 and M7 to the last inverter that both far slices share, and that inverter's old input net keeps its other load, so no cell is left without one.

================================ =============== ===============
Slice pin                        release 1.2     ECO 2
================================ =============== ===============
``u_slice_0/ring_rst_n``         340.9 ps        366.9 ps
``u_slice_1/ring_rst_n``         348.3 ps        367.8 ps
``u_slice_2/ring_rst_n``         406.7 ps        330.5 ps
``u_slice_3/ring_rst_n``         452.0 ps        373.9 ps
flat, ring reset crossing        (not run)       +78.7 ps of 740
================================ =============== ===============

The near slices are 26 and 20 ps later than before, because the bypass gate drives one more input. Inside the slice the reset reaches the farther first stage about 235 ps after the pin. A first budget of 450 ps at the slice's pin failed the slice's own timing by 45 ps, because the budget counts from the mean arrival of ``ring_clk`` at the slice's registers while the bound ignores latency, and 380 ps passes (Budgets of lutx_slice, section Crossings). A bound of 450 ps on the top's part, written to the slice's pin, was dropped: at the top the slice is a timing view, and its setup arc at that pin already holds the slice's own path, so the top's share is held by flat timing alone.

Not checked here
----------------

The whole sign-offs, the equivalence proof of the stage's netlist and the own checks on the final layouts come from the release run (``release-4``). Two stage runs in this build were stopped and started again when two makes rewrote the same stamp at once, so the log of the first attempt was overwritten, and its figures above are those of its summary files.
