First placements of lutx_slice
==============================

The slice was placed at SS with OCV and uncertainty in the constraints, after the scan swap: global placement driven by timing and routes, port buffers, repair of slew and load, setup repair and detailed placement. The clocks are ideal at this stage. Placement met the target of -37 ps from the first run, and the runs that followed were about routes, which a trial global route (``global_route`` on the placed database, M2 to M6) showed.

Pins above the macros
---------------------

The first assignment spread the results over the whole north edge on M3 and the inputs over the middle 76 um on M5, so about 300 result pins and the top quarter of ``tw_data`` lay above the macro column. The trial global route overflowed on 78 gcell edges, all on the horizontal layers (26 on M2, 30 on M4 and 21 on M6) and all within 20 um of the north-west corner of the top macro, where the crowding reached 148% of what detailed routing can fill.

Of the nets in the congestion report, 293 were ``rs_data`` and 143 were ``tw_data``. The macros block M1 to M4, so a wire from a pin above them to its register west of them has to go round their north-west corner on M2 and M4, or climb to M6. The busy pins were moved west of the column, two tracks apart on both M3 and M5, which is just room enough for them, and the scan and test pins took their place above the macros. The overflow went away.

Two other trials were made on the first assignment and not kept. A die widened to 125.28 um (53.6% placed) routed without overflow, but misses the utilization of 58%. Synthesis with a price on wire length, at two settings, cut the wire by 1.5% at best and gave more overflow, because it did nothing for the corner.

Results
-------

=========================== ============ ============ ============
Figure                      pins spread  125.28 wide  pins west
=========================== ============ ============ ============
die width (um)              109.296      125.28       109.296
setup WNS at SS (ps)        44.3         43.1         32.4
setup TNS (ps)              0            0            0
hold WNS, ideal clocks (ps) 31.6         34.6         31.4
placed utilization          61.8%        53.6%        61.8%
global route overflow       78 edges     0            0
die above detailed fill     29.1%        13.7%        32.4%
=========================== ============ ============ ============

The last run is the one kept (``make slice``). Its worst path runs from the index register (S1) behind the north edge through the entry select of lane 4 of group 3, at the south end of the slice, to the lane result register (S2). The index bit needs 250 ps to cross the slice through three repair inverters, and the and-or select takes the rest.

=========================================================== ================
Point                                                       Arrival (ps)
=========================================================== ================
``u_index`` bit 225, QN (SDFHx1)                            57.1
third repair inverter (INVx1, RVT)                          249.5
and-or select (AO332x1, RVT)                                564.5
lane result register of group 3, lane 4, D                  658.8
required, after 25 ps uncertainty and 23.8 ps setup         691.2
=========================================================== ================

Placement added 787 input and 1,033 output buffers at the ports (BUFx3, SLVT) and about 1,400 repair buffers. SLVT cells are 5.9% of the placed cells. The picture is ``lutx_slice_place.png``, and the log lines behind these figures are kept in ``tools/logs/slice-place-1.txt``.

Unchecked
---------

The clocks are ideal, so the slack carries no skew, no clock latency of the gated registers and no hold repair. The scan inputs (SI) are open until the chains are stitched, so the shift paths are not yet timed. Global routing was only tried, outside the flow, and about a third of the die still asks for more tracks than detailed routing can fill, the worst at 121% near (40, 160) um, so detailed routing may not close at this utilization.

Supply drop
-----------

A rough estimate on the placed slice, at TT with an activity of 0.2 on every net, no clock tree, and the macros' own Liberty power (3.9 mW each, above the 3.0 mW of the budget), gave 51 mW and a worst static drop of 4.4 mV on each rail, 0.62% of 0.70 V, against the slice's 1.0%. The grid was fed over all its M6 straps, as sign-off feeds a block, so this shows the drop inside the slice alone.
