Sign-off of lutx_slice, second layout
=====================================

The slice of commit 6b53480 was built from a clean checkout with ``make slice slice-route slice-gds slice-views`` at six threads, and ``signoff run signoff/lutx_slice.toml --record`` judged it whole. The DEF equals the one of the second whole run in the first record bit for bit, so the layout routed from M2 up is reproduced. The verdict is SIGNOFF PASS, with 27 checks passed and none open, in 42 minutes.

Two changes since the first record made the difference. Detailed routing starts on M2, which removed the V0.M1.AUX.3 marker, and the testbench judges beats only from the first reset entry on, which the gate-level runs from a random start needed. A gate-level run alone passed 20 of 20 items before the whole run.

================================ ===================== ==============================
Figure                           Limit                 Sign-off
================================ ===================== ==============================
setup slack at SS, both modes    0                     +10.5 ps
hold slack at FF, both modes     0                     +10.5 ps
clock skew                       (reported)            21.9 ps
clock slew at the registers      60 ps                 36.9 ps
static drop                      1.0% (slice share)    0.58%, 4.1 mV
power at TT on the workload                            56.1 mW, 27.0 mW of it macros
DRC markers beyond a stock block 0                     0
router violations                0                     0
cells at synthesis               120,000 planned       33,813
================================ ===================== ==============================

From the run's log::

    PASS  gatesim      20 of 20 items passed, 1584 s
    PASS  drc          3 of 3 items passed, 1668 s
    PASS  ir           2 of 2 items passed, 2162 s
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS lutx_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The figures of ``runs/signoff.csv`` for ``lutx_slice`` come from this run. The drop is an estimate, because the overflow-queue macros have only the power that Liberty and the configuration give them.
