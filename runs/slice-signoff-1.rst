First sign-off of lutx_slice
============================

The routed slice went through the whole sign-off twice, first on the layout routed from M1 up and then on the one routed from M2 up, after a shorter run of the timing and layout groups on the first routed layout. The first whole run took 60 minutes, with up to 33 GB in use on the machine while it ran, and failed four checks, none of them timing. The second failed only on a pending row that its own fix had made stale.

Timing and layout groups
------------------------

The first routed layout, repaired in the functional mode only, passed every timing and layout check but slack. The shift mode missed setup at SS by 51.7 ps on 16 endpoints, on the reset bypass that the route record describes, and the stages were then changed to repair both modes. The power and IR checks could not build the testbench, because the slice's sign-off configuration named no model for ``fakeregfile_64x64``, which the top's RTL in the testbench instantiates. That entry has since been added.

First whole run
---------------

============ ====== ===================================================================
Check        Result Items or cause
============ ====== ===================================================================
lock         pass   2 of 2
placement    pass   4 of 4
size         pass   33,795 of the 120,000 cells planned
design       pass   14 of 14
grid         pass   7 of 7
structure    pass   6 of 6
macros       pass   7 of 7
crossings    fail   55 crossings of the control ring have no ``[[crossing]]`` entry
equiv        pass   6 of 6, with ``scan_en`` at 0
lvs          pass   7 of 7, the macros taken as their LEF pins
rtl          pass   6 of 6
electrical   pass   13 of 13
parasitics   pass   3 of 3
slack        pass   36 of 36
corners      pass   11 of 11
coverage     pass   3 of 3
bench        pass   14 of 14
gatesim      fail   0 of 20, on the synthesized and the final netlist alike
routing      pass   5 of 5
drc          fail   one marker of rule V0.M1.AUX.3 at (15.31, 131.89) um
mutants      pass   2 of 2
power        pass   56.0 mW
ir           pass   0.58% (4.0 mV) against 1.0%
exceptions   pass   3 of 3
clocks       pass   16 of 16
constrained  pass   19 of 19
sdc          pass   21 of 21
record       error  ``runs/signoff.csv`` has no row for the slice
============ ====== ===================================================================

Antenna, rebuilt, frozen, levels, goals and faults had nothing to judge.

========================================= =========
Figure                                    Value
========================================= =========
setup slack, worst mode and corner (ps)   +11.4
hold slack, worst mode and corner (ps)    +11.4
clock latency, clk at SS (ps)             261.4
clock skew (ps)                           23.2
port skew (ps)                            14.5
clock slew at TT (ps)                     39.1
wire length (um)                          774,377
========================================= =========

By mode and corner, setup slack was +11.4, +120.2 and +174.4 ps at SS, TT and FF in the functional mode and +216.9, +380.7 and +457.9 ps in the shift mode. Hold slack was +24.7, +19.9 and +11.9 ps at SS, TT and FF in both modes. The layout tool's own extraction had read +12.9 ps of setup at SS and +11.5 ps of hold at FF.

Failures
--------

The DRC marker lies inside an AO21x2 cell at (15.23, 131.76) um, where the router had laid a short M1 wire, 36 nm long, along a pin of the cell and over one of the cell's V0 cuts. The deck wants the M1 around a V0 exactly as wide as the cut. Detailed routing now starts on M2, so that M1 holds only the cells' own shapes, as in the platform's own flow. The deck checks 44 of the die's 220 windows, so other markers of this kind may lie in windows that it did not draw.

The crossings are those of the control ring: the toggles, the request and the acknowledge through two-stage synchronizers, the two resets into them, and the configuration and counter words that those synchronizers qualify. A run of the crossings check alone, with five entries written for them, passed all seven of its items.

The gate-level simulations fail at the first clock edge, before reset, with the same message from the synthesized and the final netlist: a beat at edge 1 without a grant. The run with the second random seed passes. The simulations start every register, the top's RTL included, from random values, and the testbench checks the result port from the first edge, before ``rst_n`` has cleared the top's result register. The cause is therefore in the testbench or the top's RTL and not in the slice's layout.

The record check asks for the slice's row in ``runs/signoff.csv``, which a run with ``--record`` writes once the other checks pass.

Second whole run
----------------

The slice was routed again from M2 up and signed off a second time, in 40 minutes, with the crossings listed in the configuration and the open items of the first run in ``signoff/pending``. The deck's check alone, run on the new GDS with three draws of 44 windows (the default draw and seeds 2 and 3), found no marker beyond those of stock blocks.

======================================== ============== ==============
Figure                                   first run      second run
                                         (M1 floor)     (M2 floor)
======================================== ============== ==============
verdict                                  FAIL           FAIL
checks failed                            4              1
setup slack, func at SS (ps)             +11.4          +10.5
setup slack, shift at SS (ps)            +216.9         +194.8
hold slack at SS / TT / FF (ps)          +24.7 / +19.9  +25.0 / +20.5
                                         / +11.9        / +12.4
clock latency of clk at SS (ps)          261.4          261.9
clock skew (ps)                          23.2           21.9
port skew (ps)                           14.5           14.0
clock slew at TT (ps)                    39.1           36.9
DRC markers beyond stock blocks          1              0
wire length (um)                         774,377        778,582
power (mW)                               56.0           56.1
IR drop                                  0.58%          0.58%
wall time                                60 min         40 min
======================================== ============== ==============

Every check of the second run passed but three. The DRC check failed only on its pending row for V0.M1.AUX.3, under which nothing fails any longer, and that row has to go. Gatesim and the record are open, as the first run left them. Once the stale row is removed, the verdict becomes OPEN, with gatesim and the record as its open items. The fix for gatesim lies in the testbench, outside the layout, and the record needs a run with ``--record``.
