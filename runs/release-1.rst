Release 1.0
===========

Release 1.0 is the layout of commit ce96637: the slice of commit 6b53480 and the top routed as at commit f46d5a1, with the repair stage of ce96637 (the slices' clocks brought up to the top's, and slew repaired with the scan enable and test mode trees free). Commits after it change documents, run records, a picture target and the sign-off target's recording, and leave every layout as it is.

Runs
----

``make signoff`` ran once from a clean checkout of ce96637 at six threads (build folder empty, ``HOME`` empty). It rebuilt both levels in 39 minutes, and the DEFs of both levels equal bit for bit those of the clean CI checkout and of the working build of the same commit. The two whole runs then gave:

=========== ======================= ===================================================================
Level       Verdict                 Failed or open
=========== ======================= ===================================================================
lutx_slice  SIGNOFF FAIL            failed: record; open: power, ir
lutx_top    SIGNOFF FAIL            failed: levels, record; open: equiv, rtl, power, ir, exceptions
=========== ======================= ===================================================================

The record check failed because ``runs/signoff.csv`` still held the figures of earlier layouts: the slice's lacked the bench's new figure ``refused_grant_queued_beats``, and the top's held a power figure that sign-off can no longer measure. The top's levels check then saw the slice's FAIL. Neither concerns the design. The whole runs were repeated with ``--record`` on the working build of the same commit, whose DEFs are the same, so that the figures of this layout stand in the record. The slice's run ended OPEN. The top's run was stopped at landing while its DRC ran (the DRC of the top's release run took 84 minutes), so ``runs/signoff.csv`` still holds the top's figures of commit f46d5a1, its power figure included, and the top's next whole run fails its record check until a recorded run of the top is made:

=========== ======================= ===================================================================
Level       Verdict                 Open
=========== ======================= ===================================================================
lutx_slice  SIGNOFF OPEN            power, ir (26 passed)
lutx_top    not finished            stopped at landing, during DRC, with every other check as in the release run
=========== ======================= ===================================================================

``signoff run --release`` judged both levels of the same layout:

=========== ======================= ===================================================================
Level       Verdict                 Failed
=========== ======================= ===================================================================
lutx_slice  SIGNOFF FAIL            power, ir, record (26 passed)
lutx_top    SIGNOFF FAIL            equiv, rtl, power, ir, exceptions, levels, record (23 passed)
=========== ======================= ===================================================================

The open power and drop items were listed as faults of the sign-off command. They were not: the command documents a macro's figure as power added to each instance and refuses one at or below zero, and the limits of that time gave negative figures. With the specification's own figures in the limits, both checks run and pass at both levels (``top-restructure-1``). Under the release bars every open item fails. Beyond the open items, the release runs failed only on the record, which the slice's recorded run has since written and the top's has not, and at the top on the slice's level check, which follows the slice's verdict.

Figures
-------

======================================== ======================== ================================
Figure                                   Limit                    Release run
======================================== ======================== ================================
setup slack at SS, slice                 0                        +10.5 ps
hold slack at FF, slice                  0                        +10.5 ps
setup slack at SS, top                   0                        +19.6 ps
hold slack at FF, top                    0                        +11.4 ps
clock skew, top's registers              (reported)               32.5 ps
slew, load and fanout                    Liberty's, 320 ps at SS  met at both levels
DRC, LVS                                 no class beyond stock    pass at both levels (DRC 84 min at the top)
router violations                        0                        0 at both levels
cell area, top                                                    6,400.6 um2
die area                                 21,247.2 / 126,825.1     21,247.1 / 126,825.0 um2
wire length, top                                                  1,072,479 um
lines and branches covered               90%                      100%, 100%
mutants caught, all and control          85%, 70%                 93.3%, 85.0%
static drop, slice (own check)           1.0%                     0.694% VDD, 0.701% VSS
static drop, top (own check)             2.0%                     1.604% VDD, 1.384% VSS
======================================== ======================== ================================

The own drop check solves each rail of the routed database with the power of each instance from sign-off's power step, the macros at the locked figures (1.587 mW a register file, 3.108 mW an overflow-queue SRAM) and each slice at its own total of 41.5 mW, fed at the committed bump array. The top draws 244.2 mW. Its worst VDD node is the clock buffer of register file 7 (11.23 mV), and its worst VSS node is register file 6 (9.69 mV).

Own checks
----------

Every own check and self-test of ``make signoff`` passed (25 items), and its summary failed only on the two whole runs above::

    item                          kind      result  detail
    lutx_slice                    sign-off  FAIL    failed: record; open: power, ir
    lutx_top                      sign-off  FAIL    failed: levels, record; open: equiv, rtl, power, ir, exceptions
    slice_scan_shift              own       pass    scan shift: PASS
    top_scan_shift                own       pass    scan shift: PASS
    four_state_rtl                own       pass    four-state after reset: PASS
    four_state_synth              own       pass    four-state after reset: PASS
    four_state_final              own       pass    four-state after reset: PASS
    flat_timing                   own       pass    flat timing: PASS
    vt_share                      own       pass    SLVT share: PASS
    floorplan                     own       pass    31 passed, 0 failed
    slice_clock_band              own       pass    clock report: PASS
    flat_clock_band               own       pass    clock report: PASS
    freeze                        own       pass    build/lutx_top/final.def matches freeze/lutx_top.floorplan.tsv, 5248 rows
    slice_drop                    own       pass    drop check: PASS
    top_drop                      own       pass    drop check: PASS
    sign-off summary: 25 passed, 0 open, 2 failed: FAIL

The self-tests of scan shift, four states, flat timing, SLVT share, floorplan, clock band, freeze, drop and the summary each saw their planted fault fail. Flat timing passes in both modes at SS and FF, with the worst setup at +10.3 ps and the worst hold at +10.6 ps (inside a slice) and every port group passing flat. Flat at SS every ``clk`` register lies within 24.3 ps of the mean of 433.8 ps (spread 42.1 ps), and at FF within 23.9 ps.

From the runs' logs::

    SIGNOFF OPEN lutx_slice (not signed off): 26 passed; open: power, ir; not applicable: frozen, antenna, rebuilt, levels, faults, record
    PASS  drc          3 of 3 items passed, 5011 s
    PASS  slack        36 of 36 items passed, 1100 s
    PASS  electrical   14 of 14 items passed, 1094 s
    SIGNOFF FAIL lutx_top (not signed off): 23 passed; failed: equiv, rtl, power, ir, exceptions, levels, record; not applicable: frozen, antenna, rebuilt, faults
