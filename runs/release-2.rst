Release 1.1
===========

Release 1.1 is the layout of commit ab0d955: the slice of release 1.0, unchanged, and the top with the operand queue in sixteen banks beside their register files, the crossbar split into two halves over their slices, gated register-file clocks, scan chains through the slices in the RTL's order and the top's constraints split between synthesis, layout and flat timing (``top-restructure-1``, ``top-scan-2``). Commits after it change documents, records, pictures and the names of the register files in the top's freeze table, and leave the layout as it is.

Runs
----

``make signoff`` ran once from a clean checkout of ab0d955 at six threads, with an empty build folder, while the CI rehearsal and the hand-off shared the machine. The build of both levels took 40 minutes, the slice's whole run 43 and the top's 75, and the own checks 21, about three hours in all. Before the own checks ran, the checkout was moved on to commit 523ec91, whose freeze table names the register files by their banks. No input of the build changed between the two commits, only documents, records, the pending list and that table. The slice's DEF equals bit for bit that of release 1.0. Both whole runs wrote their figures to ``runs/signoff.csv`` without comparing them (``record`` not applicable), and ``signoff run --release`` then judged both levels of the same build and compared them.

=========== ===================================== ===========================================
Level       make signoff                          signoff run --release
=========== ===================================== ===========================================
lutx_slice  SIGNOFF PASS, 27 passed               SIGNOFF PASS, 28 passed
lutx_top    SIGNOFF PASS, 28 passed               SIGNOFF PASS, 29 passed
=========== ===================================== ===========================================

The release runs add the record check, which compared every figure with those that the whole runs had written (22 of 22 at the top). ``lock`` is not applicable in a clean checkout, where the locked limits that it compares with are not present. The limits in ``signoff/`` are the locked ones, copied unchanged (commit d3b3ec8).

Figures
-------

======================================== ======================== ================================
Figure                                   Limit                    Release run
======================================== ======================== ================================
setup slack at SS, slice                 0                        +10.5 ps
hold slack at FF, slice                  0                        +10.5 ps
setup slack at SS, top                   0                        +29.3 ps, ``t1_select[7]`` to the western half's T2
hold slack at FF, top                    0                        +12.8 ps
setup slack at SS, shift, top            0                        +214.6 ps
port register skew, slice and top        37 ps                    14.0 ps and 27.6 ps
clock skew, top's registers              (reported)               54.4 ps
slew, load and fanout                    Liberty's, 320 ps at SS  met at both levels
DRC, LVS                                 no class beyond stock    pass at both levels
router violations                        0                        0 at both levels
cell area, top                                                    6,817.7 um2
die area                                 21,247.2 / 126,825.1     21,247.1 / 126,825.0 um2
wire length, top                                                  1,031,007 um
power at the workload, slice                                      56.05 mW
power at the workload, top and slices                             304.4 mW
static drop, slice                       1.0%                     0.575% VDD, 0.584% VSS
static drop, top                         2.0%                     1.538% VDD at ``u_slice_2``, 1.475% VSS at ``u_slice_1``
lines and branches covered               90%                      100%, 100% at both levels
mutants caught, all and control          85%, 70%                 slice 93.3%, 95.0%; top 96.7%, 85.0%
result bits per cycle                    4,096 (goal 2,048)       4,096
======================================== ======================== ================================

The power counts each macro at its Liberty clock-pin energy at the workload's activity plus the specification's figure, 1.5 mW a register file and 3.0 mW an overflow-queue SRAM, so it is an upper bound on the specification's figures. The slice's 56.05 mW holds 26.95 mW of its four free-running SRAMs. The top's register files, gated, draw 2.1 mW of clock-pin energy against 117.5 mW in release 1.0 (``top-restructure-1``).

Own checks
----------

Every own check and self-test passed, and the summary of ``make signoff`` reads PASS::

    item                        kind      result  detail
    lutx_slice                  sign-off  pass    SIGNOFF PASS lutx_slice: 27 passed
    lutx_top                    sign-off  pass    SIGNOFF PASS lutx_top: 28 passed
    slice_scan_shift            own       pass    scan shift: PASS
    top_scan_shift              own       pass    scan shift: PASS
    four_state_final            own       pass    four-state after reset: PASS
    flat_timing                 own       pass    flat timing: PASS
    vt_share                    own       pass    SLVT share: PASS
    floorplan                   own       pass    31 passed, 0 failed
    flat_clock_band             own       pass    clock report: PASS
    freeze                      own       pass    final.def matches freeze/lutx_top.floorplan.tsv, 5248 rows
    sign-off summary: 24 passed, 0 open, 0 failed: PASS, signed off

Flat timing of both routed levels at SS and FF in both modes, with the port table, gave a worst setup slack of +10.3 ps at SS (inside the slices) and +19.9 ps in the top, and a worst hold slack of +10.6 ps at FF, with no port group that passes alone and fails flat. The flat clock report gave a spread of 55.6 ps over all 37,832 registers at SS, every register within 36.2 ps of the mean (band 37 ps), and 31.1 ps at FF. The register files' clock pins arrive between 300.9 and 388.1 ps at SS, against a mean of 443.3 ps at the top's registers, because their gates hang on the tree at 0.7 of the registers' latency. The SLVT share is 5.9% in the slice and 1.2% in the top.

CI
--

The test command of the README (``.ci/run``, which runs ``make ci``) passed from a clean clone of commit 648a112 with an empty ``HOME`` in 43.5 minutes, while the top's release run shared the machine. Later commits change only documents and records. An earlier rehearsal of ab0d955 failed only on the freeze check, whose table still named the register files as before the restructure, and commit 523ec91 mended it.

Hand-off
--------

``make handoff`` ran on a copy of the same build from a checkout of ab0d955. It wrote 36 files with their SHA-256 sums and the commit in ``MANIFEST.tsv``, and built only the top's timing views, one corner a session, since the build was already there.

Open
----

Sign-off has no open item at either level, and ``signoff/pending`` holds none. Two rules of the plan are not met and are not sign-off items. On the release placement (``make top-cuts`` run by hand on the release build) 23 of 93 cuts of the strip, all through the row of register files, carry more than 70% of the tracks that are left on M2 (up to 96%), bank 7's east edge also on M4 (72%) and in all (74%), and bank 8's west edge in all (73%), although the trial router foretells 18% of the first-pass markers of release 1.0 and every route closed with no marker. The T1 to T2 hop has 22.5% of its wire on M2, where the plan asks for M4 and M6, because the layout tool takes no layer range for single nets. (Correction: that cause was wrong. The layout tool has such a range, which the flow had not used; ``top-layers-1`` records the hop routed with it.) The register files' sign-off figures rest on their typical-only Liberty, so the timing through them and their power are estimates.
