Release 1.3
===========

Release 1.3 is release 1.2 with ECO 1 on its routed slice and ECO 2 on its routed top. The release run was one ``make -j3 signoff THREADS=6`` from a clean clone of commit 68249cf, with ``build`` an empty folder, started at 02:53 and sharing the machine with a CI rehearsal of the same commit. It rebuilt release 1.2 to GDS, applied both ECOs and ran every own check; the whole sign-off runs then needed the two corrections below.

- Both slice configurations failed one check, ``sdc``, on ``ring_rst_n``: sign-off joins a named port entry that follows a catch-all entry into it, and the configurations' own ring reset entry followed the common file's catch-all, so the budget came out as [0, 4] ns and [0, 0.38] ns against the constraints' 0.04 ns minimum. Every other check of both runs passed. Commit 6a1ddb9 moves the catch-all behind the ring reset's entry in each configuration, and the two slice runs were made again on the same build with ``--record``.
- Four whole runs side by side, with the CI rehearsal, took the machine's 47 GB, and the memory killer stopped ``lutx_top-eco2``. ``lutx_top`` (release 1.2, signed off in ``release-3``) was then stopped to make room, and ``lutx_top-eco2`` was run again alone on the same build with ``--record``. ``lutx_top`` was not judged in this run.

The own checks all passed in the release run itself: scan shift, four states, flat timing with the port table, SLVT share, floorplan, clock bands and freeze tables on the layouts of release 1.2, and the same on the final layouts of the ECOs (29 items, of which the four whole runs failed as above). ``build/signoff_results/summary.txt`` was written again after the runs made again.

====================================== =================== =================== ====================
Figure                                 ``lutx_slice``      ``lutx_slice-eco2`` ``lutx_top-eco2``
====================================== =================== =================== ====================
verdict                                SIGNOFF PASS (27)   SIGNOFF PASS (29)   FAIL (26 passed)
setup at SS                            +10.5 ps            +4.1 ps             +24.2 ps
hold at FF                             +10.5 ps            +10.5 ps            +13.0 ps
port skew                              14.0 ps             15.0 ps             25.2 ps
static drop, VDD / VSS                 0.575% / 0.584%     0.575% / 0.584%     1.285% / 1.206% (*)
power at the workload                  56.05 mW            41.58 mW            247.53 mW (*)
mutants, all / control                 93.3% / 95%         93.3% / 95%         93.3% / 85%
coverage, lines / branches             100% / 100%         100% / 100%         100% / 100%
``[frozen]``                           (none)              6 added, 2 resized, 10 added, none
                                                           0 moved or removed  moved or removed
====================================== =================== =================== ====================

The whole run of ``lutx_top-eco2`` failed power, drop, levels and goals with the error "there is no file build/signoff/lutx_slice-eco2/report.json": those checks read the slice's report while the slice's run was being made again. The figures marked (*) come from ``signoff run signoff/lutx_top-eco2.toml --only power,ir,levels,goals`` on the same build afterwards, which passed power, drop and levels, and the power goal (247.53 mW, at most 250). Its other goals need the bench and the area, which that run does not measure; they passed in the whole run. No single run of the top of release 1.3 has therefore given SIGNOFF PASS. The whole run also caught all seven planted faults and found the top's ``[frozen]`` placement and clock tree unchanged, with 10 cells added and 508 nets routed again.

Own checks on the final layouts of the ECOs, from the same build:

- Flat timing of the top of ECO 2 with the slice of ECO 1 in every instance passes: worst setup +7.5 ps at SS in the top and +10.3 ps in each slice, hold +10.6 ps at FF, and the ring reset into the slices' ``clk`` synchronizers +78.7 ps against one ``clk`` period. In the shift mode that crossing has 5,391 ps against its period of 10 ns.
- SLVT share on the final DEFs: slice 13.1%, top 5.1% (limit 28%), the ECO layouts alike.
- Flat clock bands pass: the spread of ``clk`` over all 37,832 registers is 35.4 ps at FF against 37 ps.
- Scan shift through every chain of the ECO top with the ECO slice, four states after reset on both ECO netlists, and the freeze tables of both ECO layouts pass.

CI
--

The rehearsal of ``.ci/run`` from a clean clone of 68249cf with an empty ``HOME`` ran 5,154 s while the release run shared the machine. Every function run (all four configurations with coverage and mutants), both levels' flow and ECO stages with their gates, and all four equivalence proofs passed; the slice's early check failed on the same port-entry order, and passed on 6a1ddb9 in the same clone (``sdc`` 21 of 21).
