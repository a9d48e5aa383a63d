Budgets of lutx_slice
=====================

``lutx_slice`` is hardened once and placed four times in ``lutx_top``, so one outline, one pin assignment and one set of port budgets serve ``u_slice_0`` to ``u_slice_3``. This document derives them from the top floorplan and from the ASAP7 libraries at the corners of sign-off: setup at SS (0.63 V, 100 C) and hold at SS and FF. Times are in ps and loads in fF, the units of the libraries.

Outline
-------

The outline is the synthesized cell area with every flop swapped for its scan twin, plus the drawn area of the four ``fakeram7_64x256`` macros, divided by the starting utilization of 0.58.

==================================================== ===========
Item                                                 Area (um2)
==================================================== ===========
standard cells after synthesis                       5,258.9
scan twins (7,135 flops from DFFHQNx1 to SDFHx1)     520.1
four macros of 33.25 by 46.8 um                      6,224.4
total                                                12,003.4
core at 58%                                          20,696
==================================================== ===========

The four macros stand in one column on the east edge, on a pitch of 47.52 um. That pitch is a multiple of both the row height (0.27 um) and the M4 track pitch (0.048 um), so every macro pin lies on a track. The column is 189.36 um tall, which fixes the core height at 192.24 um (712 rows) with the macros 1.08 um above the core's south edge. The width then follows from the area, on a grid of 0.432 um that holds whole sites and whole M3 and M5 tracks.

======================= ================= =================
Box                     Width (um)        Height (um)
======================= ================= =================
die                     109.296           194.4
core (1.08 um margin)   107.136           192.24
macro column            33.25             189.36
======================= ================= =================

The core is 20,596 um2, so the count above fills it to 58.3%. The die is recomputed from the count at RTL freeze, after which it stays fixed.

Pins
----

Every pin is on the north edge, 0.3 um long, centred on a track and at least two tracks from the next pin on its layer. The macros block M1 to M4 below the east third of the edge, so the busy pins stay west of the column, where they just fit at two tracks apart on both vertical layers.

==================================================== ===== =========== =========
Pins, west to east                                   Layer From x (um) To x (um)
==================================================== ===== =========== =========
``ring_in``, ``ring_clk``, ``ring_rst_n``            M3    1.2         1.9
``rs_data``, ``rs_valid``                            M3    2.1         77.5
``ix_*``, ``tw_*``, ``clk``, ``rst_n``, ``rs_grant`` M5    1.2         77.5
``scan_en``, ``test_mode``, ``scan_in``              M5    85.0        88.0
``scan_out``                                         M3    85.0        88.0
``ring_out``                                         M3    106.7       108.1
==================================================== ===== =========== =========

Within a group the pins follow the order of their bits. ``rs_valid`` lies between ``rs_data[511]`` and ``rs_data[512]``. The M5 inputs run ``tw_data[255:0]``, ``ix_valid``, ``ix_ctl``, ``ix_data[127:0]``, ``rst_n``, ``clk``, ``rs_grant``, ``tw_valid``, ``tw_table``, ``ix_data[255:128]`` and ``tw_data[511:256]``, so ``clk`` is at the middle of the group.

Port timing
-----------

Every input except the clocks enters a register at the slice's north edge, and every output leaves a register there, so the slice itself needs little of each hop. A budget is the part of the cycle that the top uses outside the slice. An input delay is the time from the clock edge at the top's launching register to the slice pin, and an output delay is the time that the top needs from the slice pin to its capturing register. Both count from the mean clock arrival at the slice's registers. The maximum of a port group comes from the instance farthest from its top register, and the minimum from the nearest, so that hold closes inside the slice for the shortest top wires.

Figures used
~~~~~~~~~~~~

============================================= ======= ======
Figure                                        SS      FF
============================================= ======= ======
clock to QN of SDFHx2, 30 ps slew, 4 fF       80      42
setup of SDFHx2, worst arc                    44      25
hold of SDFHx2, worst arc                     9       7
BUFx4 delay at 5 fF                           39      23
repeated M5 to M7 wire, per um                0.8     0.5
============================================= ======= ======

The wire figure follows from BUFx4 (33 ps intrinsic delay and 1.4 ps/fF at SS) driving M5 (19 ohm/um and 0.17 fF/um), whose best repeater spacing of about 140 um gives 0.73 ps/um, and from the platform's mean signal wire, which gives 0.89 ps/um. A trial layout of a 300 um hop between two flops, repaired for slew alone, reached the far flop 248 ps after the clock edge on M6, 265 ps on M5 and 330 ps on the mean wire, clock to QN included.

Groups
~~~~~~

The top's die is at most 540 by 270 um, with the four slices in a row below a strip about 70 um tall. The T2 index and table-write registers sit at the centre of the strip, G1 at the north edge, T3 in the strip just north of each slice, and the reset synchronizer at the west edge of the strip next to the ``rst_n`` pin.

=============================== ================================ ============================ ======= =======
Ports                           Source or destination            Wire, far and near (um)      Max     Min
=============================== ================================ ============================ ======= =======
``ix_*``, ``tw_*``              T2 at the die centre              300, 50                      350     40
``rs_grant``                    G1 at the north edge              280, 140                     350     40
``rst_n``                       reset synchronizer, west edge    460, 70                      450     40
``rs_valid``, ``rs_data``       T3 above the slice                60, 0                        200     -12
``ring_rst_n``                  ring reset synchronizer, strip   460, 70                      380     40
``ring_in``                     west neighbour's ring register   short                        4,000   40
``ring_out``                    east neighbour's ring register   short                        4,000   0
``scan_in``, ``scan_out``       chains in the top, on ``clk``     short                        300     0
``scan_en``                     test pin on the west edge        long                         300     0
=============================== ================================ ============================ ======= =======

- An input's maximum is the clock to QN at SS plus the farthest wire at 0.8 ps/um, rounded up: 80 + 240 = 320 for T2, which becomes 350 to cover the spread of the T2 registers and of the input pins along the edge. The same value is given to ``rs_grant``. For ``rst_n`` it is 80 + 368 = 448, rounded to 450. ``ring_rst_n`` is bounded by the crossing below, and takes 380. The driving cell's own delay is added by the timer on top of these figures.
- An input's minimum is the clock to QN at FF with no wire, 40, which the nearest instance can only exceed.
- An output's maximum is the top's receiving buffer, the wire to T3 and its setup: 39 + 48 + 44 = 131, raised to 200 so that the top keeps room for the skew of its own tree. The slice needs about 150 ps from S3 to the pin.
- An output's minimum is the nearest wire to T3 less its hold, rounded up from 9 to 12: 0 - 12 = -12.
- The control ring runs at 10 ns, and the ring ports take 4.0 ns on each side of a hop, as at the top's own ring ports, which leaves 2 ns for the wire between neighbours and for the skew of ``ring_clk``.
- The scan chain ports take 4.0 ns in the shift mode, where ``clk`` runs at 10 ns. In the functional mode ``scan_en`` is left free, so that the shift paths are repaired for hold with the rest, and the scan ports and ``scan_en`` are timed as data with 300 ps.
- The index, table-write, grant and result ports have a row of their own in each mode. In the shift mode they keep the functional figures, because the slice's constraints, with which the slice was signed off, give these ports the same delays in both modes. With ``clk`` at 10 ns in that mode the figures hold with a wide margin, and the hold figures do not depend on the period.

``test_mode`` is held by case analysis, at 0 in the functional mode and at 1 in the shift mode, so it has no budget.

These budgets stand in the sign-off configuration of the slice and in its constraints. ``make handoff`` writes them for every port, mode and clock into ``lutx_slice.budgets.tsv`` from the constraints of each mode as the layout tool reads them on the routed slice (Integration of lutx_top, section Port budgets of the slice).

Crossings
~~~~~~~~~

``clk`` and ``ring_clk`` are asynchronous. Every path between them is bounded by one ``clk`` period (740 ps, clock latency ignored), and hold is not checked on them. The ring reset also enters ``clk`` synchronizers, and its bound of one ``clk`` period counts from the ring clock edge at the top's synchronizer, because a copy of a ring register is reset at the third ``clk`` edge after the reset reaches the first stage. The four cycles that the Interface of lutx_top allows from that edge (section Resets) then hold with the wire to the first stage included. Inside the slice the reset fans out to the ring node and reaches the farther first stage (``u_ring.u_disabled_hits.u_ring_rst_sync``) about 235 ps after the pin, 260 ps with its setup. The port's budget counts, as every budget does, from the mean arrival of ``ring_clk`` at the slice's registers, which is about 75 ps after the slice's pin, while the bound ignores clock latency, so the slice's own timing spends those 75 ps as well: 740 - 260 - 75 = 405, rounded down to 380. Flat timing checks the whole path from the top's synchronizer through every instance against the one period. At the top the slice is a timing view, whose setup arc at ``ring_rst_n`` already holds the slice's own path, so the top's constraints keep the general bound of one period there.

The constraints of release 1.2, from which the ECOs start and which make keeps to rebuild it, give ``ring_rst_n`` the ring ports' row and a bound of 4,740 ps. The constraints of release 1.3 in ``constraints/eco2`` read them and replace both.

Drivers and loads
-----------------

Every input, the clocks included, is driven by the top's BUFx4_ASAP7_75t_L, and every output drives 4 fF: the input of the top's receiving BUFx4 (0.53 fF) and about 15 um of wire. The timing views that the top reads are written from a copy of the constraints without ``set_driving_cell``, because a timing model counts the clock port's driving cell into every arc.

Supply
------

The static drop allowed inside the slice is 1.0% of the supply, 7 mV at the typical 0.70 V, and the remaining 2.0% of the 3% rail budget is the top's share from the bumps to the slice pins. Each ``fakeram7_64x256`` counts 3.0 mW. The slice's grid has M1 and M2 rails under the rows, M5 straps of 0.12 um and M6 straps of 0.288 um, both on a pitch of 5.4 um. The M6 straps are the supply pins, which the top joins from M7.
