Release 1.3, single release run
===============================

The release run of release 1.3 in one piece: one ``make -j3 signoff THREADS=6`` from a clean clone of commit 8e89f67, with ``build`` an empty folder, alone on the machine, started at 09:19 and ended at 13:10 (3 h 51 min). It rebuilt release 1.2 to GDS (build 58 minutes), applied ECO 1 to the slice and ECO 2 to the top, ran the whole sign-off of ``lutx_slice`` and ``lutx_slice-eco2`` side by side (49 and 67 minutes), then of ``lutx_top`` and ``lutx_top-eco2`` side by side (76 and 94 minutes; 24 GB of memory in use when looked at), then every own check and self-test (12 minutes). No run was made again and nothing was mended between the runs; the commit holds the code of ``release-4`` with the port-entry order mend of 6a1ddb9 that its record gives.

The run's summary, ``build/signoff_results/summary.txt``, ends with "sign-off summary: 33 passed, 0 open, 0 failed: PASS, signed off". Its four sign-off lines:

.. code-block:: text

   SIGNOFF PASS lutx_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS lutx_slice-eco2: 29 passed; not applicable: lock, antenna, rebuilt, levels, record
   SIGNOFF PASS lutx_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS lutx_top-eco2: 30 passed; not applicable: lock, antenna, rebuilt, record

``lock`` is not applicable because a clean clone holds no locked limits beside it; ``antenna`` because the kit has no antenna rules; ``rebuilt`` because no view is listed as rebuilt; ``record`` because each run wrote its figures to ``runs/signoff.csv`` with ``--record``. The figures equal those of ``release-4`` in every row; the file gained one row, ``lutx_top-eco2,power_mw,247.528``, which the whole run of ``release-4`` had not written.

====================================== =================== =================== =================== ====================
Figure                                 ``lutx_slice``      ``lutx_slice-eco2`` ``lutx_top``        ``lutx_top-eco2``
====================================== =================== =================== =================== ====================
verdict                                SIGNOFF PASS (27)   SIGNOFF PASS (29)   SIGNOFF PASS (28)   SIGNOFF PASS (30)
setup at SS                            +10.5 ps            +4.1 ps             +24.2 ps            +24.2 ps
hold at FF                             +10.5 ps            +10.5 ps            +13.0 ps            +13.0 ps
port skew                              14.0 ps             15.0 ps             25.2 ps             25.2 ps
static drop, worst rail                0.584%              0.584%              1.538%              1.285%
power at the workload                  56.05 mW            41.58 mW            305.41 mW           247.53 mW
of which macros (top)                                                          250.28 mW           192.40 mW
mutants, all / control                 93.3% / 95%         93.3% / 95%         96.7% / 85%         93.3% / 85%
coverage, lines / branches             100% / 100%         100% / 100%         100% / 100%         100% / 100%
planted faults caught                  (none listed)       3 of 3              (none listed)       7 of 7
``[frozen]``                           (none)              5 of 5 pass         (none)              6 of 6 pass
====================================== =================== =================== =================== ====================

The power goals of release 1.3 hold in the same run: 41.58 mW for the slice (at most 43.0) and 247.53 mW for the top with its slices (at most 250). The top of ECO 2 passed ``levels`` against the whole run of ``lutx_slice-eco2`` made earlier in the same run.

Own checks on the final layouts, from the same build:

- Flat timing of the top of ECO 2 with the slice of ECO 1 in every instance: worst setup +7.5 ps at SS (top), +10.3 ps in each slice, hold +10.6 ps at FF; the ring reset into the slices' ``clk`` synchronizers +78.7 ps against one ``clk`` period in the functional mode and 5,391 ps in the shift mode. Release 1.2's flat timing passes as well.
- SLVT share on the final DEFs: slice 13.1% (5,712 of 43,604 cells), top 5.1% (2,515 of 49,743); ECO 1 slice 13.1%, ECO 2 top 5.1%; limit 28%.
- Scan shift through every chain, four states after reset (RTL, synthesized, final, and the ECO top's final netlist), floorplan (31 items), clock bands of the slice and of the flat top at both releases, and the freeze tables of release 1.2 and of both ECO layouts pass, each with its self-test.

Short excerpts of the reports stand in ``runs/release-5-excerpts.txt``.
