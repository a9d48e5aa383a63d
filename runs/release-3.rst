Release 1.2
===========

Release 1.2 is the layout of commit dc3cbfd: the slice of releases 1.0 and 1.1, unchanged, and the top of release 1.1 with new routing. The top's placement, stitching and clock tree are those of release 1.1 bit for bit. Its T1 to T2 hop keeps to M4 to M7, the global router's M2 capacity over the row of register files is cut by the share that the cells take there, and a fifth of M4's capacity is held back (``top-layers-1``). The layout tool's own commands, which the top's flow scripts had named, stand behind procedures in ``tools/layout.tcl``. Commit a6d5d93 mends the own floorplan check for the moved routing settings, and the commits after it change documents, records and the picture.

Runs
----

``make signoff`` ran once from a clean checkout of dc3cbfd at six threads, with an empty build folder, while the trials of ``top-layers-1``, a whole sign-off of the same top in a working build and the release run of the slice shared the machine. It took 169 minutes: the build of both levels, the slice's whole run, the top's whole run and the own checks. The slice's DEF equals that of release 1.1 bit for bit, and the top's DEF equals that of the working build of ``top-layers-1``.

Both whole runs passed. Of the own checks, the floorplan check failed on one item, ``signal routing up to M7``, because it read the top's routing layers from the placement script alone, from which the routing settings had moved (``the flow sets None``). Commit a6d5d93 reads them from the placement script and the routing settings that it sources. The checkout was moved on to a6d5d93, which changes no input of the build, and the floorplan check and its self-test were run again on the same build in the way that ``make signoff`` runs them (the first logs are kept as ``floorplan.first.log`` in the results folder). The check passed (31 of 31 at the top, 16 of 16 in the slice), its self-test failed its planted fault as it should, and the summary, made again from the results folder, reads PASS. Both whole runs wrote their figures to ``runs/signoff.csv`` without comparing them, and ``signoff run --release`` then judged both levels of the same build and compared them.

=========== ===================================== ===========================================
Level       make signoff                          signoff run --release
=========== ===================================== ===========================================
lutx_slice  SIGNOFF PASS, 27 passed               SIGNOFF PASS, 28 passed
lutx_top    SIGNOFF PASS, 28 passed               SIGNOFF PASS, 29 passed
=========== ===================================== ===========================================

The release runs add the record check, which compared every figure with those that the whole runs had written (22 of 22 at the top). The slice's release run shared the machine with the top's whole run, and the top's started 13 minutes after the top's whole run and ended after it. ``lock`` is not applicable in a clean checkout, where the locked limits that it compares with are not present. The limits in ``signoff/`` are the locked ones, copied unchanged (commit d3b3ec8).

Figures
-------

======================================== ======================== ================================
Figure                                   Limit                    Release run
======================================== ======================== ================================
setup slack at SS, slice                 0                        +10.5 ps
hold slack at FF, slice                  0                        +10.5 ps
setup slack at SS, top                   0                        +24.2 ps, ``sq_op_valid`` to ``u_issue.ops_held[2]``
hold slack at FF, top                    0                        +13.0 ps
setup slack at SS, shift, top            0                        +217.8 ps
port register skew, slice and top        37 ps                    14.0 ps and 25.2 ps
clock skew, top's registers              (reported)               50.7 ps
slew, load and fanout                    Liberty's, 320 ps at SS  met at both levels
DRC, LVS                                 no class beyond stock    pass at both levels
router violations                        0                        0 at both levels
cell area, top                                                    6,812.3 um2
die area                                 21,247.2 / 126,825.1     21,247.1 / 126,825.0 um2
wire length, top                                                  1,077,150 um
T1 to T2 hop wire on M2                  (plan: on M4 and M6)     0.2%
cuts of the strip over 70%               none (plan)              6 of 93, at banks 7 and 8
power at the workload, slice                                      56.05 mW
power at the workload, top and slices                             305.4 mW
static drop, slice                       1.0%                     0.575% VDD, 0.584% VSS
static drop, top                         2.0%                     1.538% VDD at ``u_slice_2``, 1.476% VSS at ``u_slice_1``
lines and branches covered               90%                      100%, 100% at both levels
mutants caught, all and control          85%, 70%                 slice 93.3%, 95.0%; top 96.7%, 85.0%
result bits per cycle                    4,096 (goal 2,048)       4,096
======================================== ======================== ================================

Against release 1.1 the top's setup slack at SS fell from +29.3 to +24.2 ps and its hold slack at FF rose from +12.8 to +13.0 ps. The routed wire grew by 4.5%, because the hop's nets no longer take M2 shortcuts, and the power by 1.0 mW. The hop's figures and the cut table are from ``make top-hop-layers`` on this build's DEF and ``make top-cuts`` on its placement (``top-layers-1``).

Own checks
----------

Flat timing of both routed levels at SS and FF in both modes, with the port table, gave a worst setup slack of +10.3 ps at SS (inside the slices) and +11.3 ps in the top, and a worst hold slack of +10.6 ps at FF, with no port group that passes alone and fails flat. The flat clock report gave a spread of 51.8 ps over all 37,832 registers at SS, every register within 33.4 ps of the mean (band 37 ps), and 35.4 ps at FF, within 21.4 ps. The SLVT share is 5.9% in the slice and 1.2% in the top. The summary after the floorplan check's second run::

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

CI
--

The test command of the README (``.ci/run``, which runs ``make ci``) passed from a clean clone of commit a6d5d93 with an empty ``HOME`` in 48.1 minutes, while the top's release run and the hand-off shared the machine. A first rehearsal, of commit 89aa9dd, was stopped once the floorplan check's fault was found, and one started with an emptied environment failed at once because ``FLOW_HOME`` was unset, which is a fault of that rehearsal, not of the project. Later commits change only documents, records and the picture.

Hand-off
--------

``make handoff`` ran on the release build from the checkout of a6d5d93 in 5 minutes, building the top's timing views, one corner a session, and the flat clock reports, and wrote 36 files. Since the whole runs had written their figures into that checkout's ``runs/signoff.csv``, its manifest named the commit as dirty, so the checkout was moved on to fd162e5, which takes that file in unchanged, and ``make handoff`` ran again in 17 seconds on the same views. Its ``MANIFEST.tsv`` lists the 36 files with their SHA-256 sums and commit fd162e5. The pin tables equal the freeze tables.

Open
----

Sign-off has no open item at either level, and ``signoff/pending`` holds none. The plan's 70% rule is missed at six cuts of the strip through banks 7 and 8, at worst 74% of the three layers' tracks at bank 7's east edge and 79% on M6 there, after three attempts (``top-restructure-1``, DR-22, ``top-layers-1``); at those cuts more wires cross than 70% of the three layers together, and a margin needs a change of the RTL or of the frozen pins. The register files and the overflow-queue SRAMs have typical-only views, so the timing through them and their power are estimates. The overflow-queue SRAMs' clocks in the slice still run free.
