Closure of the top
==================

The top of commit f46d5a1 ended its second whole sign-off OPEN, and two of the project's own checks failed (``top-signoff-1``). This record takes each open class in turn, on the frozen RTL, pins and outlines. Every layout run here was made at six threads on the slice of commit 6b53480. Predicted router markers come from ``check_routability`` on the database after the clock tree, which routes a copy of the design globally and foretells the first pass of the detailed router.

Locked limits
-------------

The locked limits now count each macro at the specification's power: the register file at 1.5 mW and the overflow-queue SRAM at 3.0 mW, given as the difference to the clock-pin energy of the kit's Liberty (-5.76 and -0.63 mW). The slice's whole run on the new limits passed every check but two::

    ERROR power        0 of 1 items passed, 2650 s
            error run: power.macro_mw: fakeram7_64x256 must be a macro of the layout, with a power above zero
    ERROR ir           0 of 1 items passed, 2650 s
    SIGNOFF FAIL lutx_slice (not signed off): 26 passed; failed: power, ir

The sign-off command refuses any macro figure at or below zero, because it adds the figure to each instance's Liberty power as the macro's own. The limits of that time gave negative figures, so the power and drop checks of both levels could not run, and the top's levels check could not see a passing slice. They stood in ``signoff/pending`` as faults of the command (rows starting with ``tool:``), which was wrong: the fault lay in the limits' figures, not in the command. The limits now give the specification's 1.5 mW and 3.0 mW, and both checks run and pass at both levels (``top-restructure-1``).

Static drop
-----------

With the sign-off's drop analysis out of reach, the own drop check (``make slice-drop top-drop``, Project checks, section Static drop) stands in. It solves each rail of the routed database with the power of each instance from the sign-off's power step, the macros at the locked figures, and the committed bump array as the top's feed points. On the landed top it read, with the new figures:

====== ====== ============ ============ =====================================
Level  Rail   Drop (mV)    Drop (%)     Worst place
====== ====== ============ ============ =====================================
slice  VDD    4.86         0.694        input6962
slice  VSS    4.91         0.701        input6714
top    VDD    11.23        1.604        clock buffer of ``g_ram[7]``
top    VSS    9.69         1.384        ``g_ram[6]``
====== ====== ============ ============ =====================================

Both levels are under their shares (1.0% and 2.0%). With the old figures (8.85 mW a register file) the check read 6.39% at ``g_ram[3]``, where sign-off had read 5.34% at the same macro. On standard cells the two agree within 0.5 mV. The gap lies in how the two solvers spread a macro's current over the vias of its supply bars (the macro's LEF gives no internal grid), and the own check is the stricter of the two there.

Solving again with one layer made ideal at a time shows where the top's drop accrues. Making the M1 and M2 rails ideal removes 66% of the worst VDD drop, M8 with its vias 37%, M9 35%, M7 32%, M6 30%, M5 24% and M4 3%. The drop is spread over the whole stack, and no single layer or join carries it. The grid stays as it is, since both rails pass with a quarter of the limit in hand.

Routability
-----------

Every change to the top's netlist or scan order so far had been followed by a detailed route that stalled. The markers of those routes lay between x = 180 and 220 um and y = 200 and 280 um, on M6, M4 and M2: at the queue row's bank 7, whose pin edge faces the centre, and just east of it. That is the cut between the western half of the strip and the centre. Every horizontal wire between them crosses it: the index and table-write buses to slices 0 and 1 and the operand and queue-read buses of banks 0 to 7. Over the banks only M6 runs horizontally, since the banks block M1 to M4, and below them the slices block everything but M7. The landed route closes there with little margin.

================================================ ========= ======== ================
Trial (database after the clock tree)             Markers   A net    Die over 100%
================================================ ========= ======== ================
landed top                                        25,519    3.3      5%
landed, layers at 80% of their tracks             4,464     1.4      3%
landed, no cells within 3.24 um of a pin edge     24,655    2.5      5%
landed, top flops after slice 3 in bands          28,276    3.2      5%
landed, top flops after slice 3 in slabs          28,552    3.3      5%
ring reset bound moved out of the top's SDC       26,269    3.2      5%
================================================ ========= ======== ================

Five whole routes then followed. The ring reset bound taken out of the top's constraints alone (a new synthesized netlist) came down to 26 markers after 19 iterations of the router and had not finished when it was stopped. With that bound, the top flops after slice 3 in bands, the slices' clocks balanced at the tree and the repair's slew margin, the router stopped between 414 and 478. Adding every change that the trials favoured (pin channels kept free, layers at 80%, the slices' clocks, a hold margin of 4 ps) left 482 markers with the flops after slice 3 in slabs, 70 with the stitching by location (which the repair stage's router then could not clear), and 346 still falling with the layers at full capacity. None reached a clean route, and the top's layout returns to the landed route of commit f46d5a1.

Scan inputs of the slices
-------------------------

Stitching after placement in any order that keeps the slices' scan inputs as the RTL wires them adds about 3,000 foretold markers, because it puts 68 wires of about 120 um between the slices' scan pins and 17 of about 400 um back to the strip's west end into the crowded rows above the slices. Two such stitchings (bands and slabs) stalled in detailed routing.

A third attempt kept the routed stitching by location and rejoined the chains on the routed database in the repair stage: each slice's scan input was driven as the RTL has it, and the pieces of top flops followed slice 3 in their old order, each with its own wires and hold buffers. Only 151 nets were routed again, and the route closed with no marker. Timing did not: in the functional mode the scan inputs are timed at the full clock, and the slice's scan output, a flop's output behind 237 ps of insertion delay, then reached the next slice's scan input and the first top flop after slice 3 late::

    u_result.u_t3.g_group[0].stored[8]$_DFF_P_/SI  1101.9 1179.3  -77.4 (VIOLATED)
    u_slice_0/scan_in[1] (lutx_slice)               832.1  898.5  -66.4 (VIOLATED)

A round of repair on extracted wires took the worst slack from -227.5 to -77.4 ps and went no further, so the rejoining was taken out again (commits 52dea55 and the one after it). The 66 scan inputs stay open, with the project's equivalence proof of the routed top standing in as before. In the functional mode ``scan_en`` holds every scan flop on its data input, so the scan hops could be left untimed there, but that is a change of the top's constraints, which synthesizes the top anew and meets the routing margin above.

Slices' clocks
--------------

The tree builder took the slices' insertion delay into account only in part: the slices' clock pins arrived at 146 to 166 ps at SS and their registers at 374 to 403 ps, against 418 to 452 ps for the top's. The repair stage now puts one buffer ahead of each slice's clock pin that lies more than 8 ps short of its target, which is the top's mean less a lead of 20 ps less the slice's mean insertion delay. The insertion delay is read from the slice's own view (the late arrival at its latest register, 256 ps at the pin's slew, less the 5% late derate and half the slice's spread of 21 ps). Each slice got one buffer, and its pin moved to 185 to 206 ps.

Slew
----

Sign-off read 327.8 ps at SS on the inputs of one inverter tree, where the flow saw no miss even with a repair margin of 15%. The tree is part of the ``scan_en`` buffer tree, and both modes hold ``scan_en`` and ``test_mode`` by case analysis. Under case analysis the flow's timer computes no slew on a constant net, while sign-off's timer still holds every pin to the limit. With the case analysis lifted, the flow read the same pins at 338 to 339 ps on its own extraction::

    rebuffer34752/A                       272.00  339.29  -67.29 (VIOLATED)
    rebuffer34742/Y                       272.00  337.98  -65.98 (VIOLATED)

The repair stage now lifts the case analysis of ``scan_en`` and ``test_mode`` in the functional mode while it repairs slew and load, sets it again for the timing repairs, and repairs slew again after hold repair, whose buffers add load.

Results
-------

The landed route of commit f46d5a1 with the new repair stage, from the same routed database:

========================== ============== ==============
Figure                     before         after
========================== ============== ==============
setup at SS (flow)         +11.7 ps       +11.5 ps
hold at FF (flow)          +11.6 ps       +11.6 ps
markers after repair       0              0
slices' clock pins at SS   146 to 166 ps  185 to 206 ps
top registers at SS        418 to 452 ps  418 to 452 ps
========================== ============== ==============

The sign-off and own-check figures of this layout are in the release record (``release-1``).
