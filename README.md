# Dziggetai-LUTX

Dziggetai-LUTX is the table-lookup vector expansion pipe of a server CPU's matrix unit, shared by two cores. It expands packed 2-bit and 4-bit indices into 8-, 16- or 32-bit elements through two 512-bit lookup tables, at a streaming vector length of 1,024 bits, and returns four result vectors per cycle. It is built in ASAP7 at 1.35 GHz as a top level, `lutx_top`, with four placed instances of one hardened partition, `lutx_slice`, sixteen operand-queue register files at the top and four overflow-queue SRAMs in each slice.

![Routed lutx_top: the top's wires in the strip above the four slices, which are drawn as their abstracts](runs/lutx_top_routed.png)

**The design is not signed off.** The slice's recorded whole run ends SIGNOFF OPEN, with only sign-off's power and drop checks open: they can't run on the locked macro figures, a fault of the command, and the own drop check stands in and passes. The top's whole run has five open items: the same two checks, the slices' 66 scan inputs in the equivalence and RTL comparison, and one timing exception, each of the last two open after three attempts that failed. The top's run also fails its record check, because `runs/signoff.csv` still holds the top's figures of commit f46d5a1 (a recorded run of this layout was stopped at landing), and its levels check followed the slice's verdict of the clean run, which failed on the same record. Every open item stands in `signoff/pending` with its figure and cause.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| clk, setup at SS, slice | 740 ps, 25 ps uncertainty, 5% OCV | +10.5 ps | `release-1`, ce96637 |
| clk, hold at FF, slice | 8 ps uncertainty | +10.5 ps | `release-1`, ce96637 |
| clk, setup at SS, top | as above | +19.6 ps | `release-1`, ce96637 |
| clk, hold at FF, top | 8 ps uncertainty | +11.4 ps | `release-1`, ce96637 |
| flat timing across both levels | SS and FF, both modes | passes, worst +10.3 ps setup at SS and +10.6 ps hold at FF | `release-1`, ce96637 |
| port groups, flat against alone | no group passes alone and fails flat | none; every row timed flat passes | `release-1`, ce96637 |
| clock spread, all registers flat | 37 ps about the mean (own band) | 42.1 ps spread at SS, every register within 24.3 ps of the mean | `release-1`, ce96637 |
| slew, load, fanout | Liberty's limits, 320 ps at SS | met at both levels | `release-1`, ce96637 |
| static drop, slice | 1.0% of the 3% per rail | 0.575% on VDD, 0.584% on VSS (sign-off) | slice's recorded run, ce96637 layout |
| static drop, top | 2.0% of the 3% per rail | 1.54% on VDD, 1.47% on VSS (sign-off, restructured top) | `top-restructure-1`, 09bf272 |
| throughput | 4,096 result bits per cycle (goal at least 2,048) | 4,096 | bench `workload`, `release-1` |
| latency | 6 cycles, operand port to result port register | 6, checked on every uncontended beat | bench, `release-1` |
| die area | at most 21,247.2 um2 (slice), 126,825.1 um2 (top) | 21,247.1 and 126,825 um2 | `release-1`, ce96637 |
| outline | about 2:1 | 477.36 x 265.68 um, 1.80:1 (plan, section Floorplan) | frozen at d54da6f |
| SLVT share | at most 28% per level | slice 5.9%, top 1.1% | own check, `release-1` |
| DRC and LVS | no class beyond a stock block's | both levels clean | `release-1`, ce96637 |
| router violations | none | 0 at both levels | `release-1`, ce96637 |
| mutants | 85% and 70% | 93.3% and 85% (top) | `release-1`, ce96637 |
| coverage | 90% of lines and branches | 100% and 100% | `release-1`, ce96637 |

Every figure comes from the release run (`runs/release-1.rst`): one `make signoff` from a clean checkout of commit ce96637, whose layout later commits leave unchanged, with the slice's whole run repeated with `--record` on the same layout. `runs/README.rst` lists every run with its commit, and `runs/top-closure-1.rst` records how each open class of the top was closed or why it stays open.

## Release 1.0

Release 1.0 is commit ce96637 with the documents and records of the commits after it. Its views for chip integration come from `make handoff` (`doc/integration.rst`). It is not signed off: `signoff run --release` fails at both levels on the open items above, and besides them only on the record of figures (written since for the slice, not yet for the top) and, at the top, on the slice's verdict. Signed off are setup, hold, slew and load at both levels, equivalence and RTL comparison of the slice, crossings, DRC, LVS, routing, the bench with its coverage and mutants, and the goals. Open are the power and drop checks of both levels (a fault of the command, with the own drop check passing), and at the top the slices' scan inputs (equivalence and RTL comparison) and one timing exception.

## Documents

- `doc/plan.rst`: the implementation plan, with sizes, floorplan and clocking.
- `doc/interface.rst`: the specification at the ports and registers.
- `doc/budgets.rst`: the slice outline, pins and port budgets.
- `doc/design_review.rst`: the review of the plan and the test or run that covers each finding.
- `doc/verification.rst`: the testbench, its runs and what they cover.
- `doc/checks.rst`: the project's own checks beside the sign-off.
- `doc/integration.rst`: integration notes, with the hand-off files, pins, power, clocks, test modes and port budgets.
- `runs/README.rst`: every run of the flow, with records of those that decided something.
- `tools/README.rst`: the tools that run each step, with their versions.

## Use

The flow needs the ASAP7 platform of OpenROAD-flow-scripts (`$FLOW_HOME`), OpenROAD, KLayout, Python 3, and the synthesis, layout, simulation and equivalence tools that `tools/` names, with their versions and the step that each runs in `tools/README.rst`. The installed sign-off command, `signoff`, judges every level, and only its SIGNOFF PASS counts as signed off. Where the command can't judge an item, the project's own check stands in and `signoff/pending` says so. Results repeat exactly at a fixed thread count, and every figure here was made with `THREADS=6`, the default.

    make slice slice-route slice-gds slice-views   # slice to GDS and timing views
    make top top-route top-gds top-views            # top to routed and repaired GDS and its views
    make signoff                                    # both levels rebuilt, whole sign-off of each, every own check, one summary
    make handoff                                    # views for chip integration in build/handoff
    make ci                                         # the test command that CI runs

`make signoff` rebuilds both levels to GDS, runs the whole sign-off of the slice and then of the top, each recording its figures in `runs/signoff.csv`, runs every own check and self-test (scan shift through every chain, four-state runs, flat timing with the port table, SLVT share, floorplan, clock spread and freeze tables), and ends with one table of verdicts in `build/signoff_results/summary.txt`. It takes about two and a half hours at six threads. `make ci` runs the function checks of both levels beside the flow through both routed levels, the early and layout checks, the floorplan, freeze, bump, chain, slack and router gates against `signoff/pending`, and the equivalence proofs of both routed levels, in one make graph at `-j 8`, in about 35 minutes.
