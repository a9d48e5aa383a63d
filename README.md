# Dziggetai-LUTX

Dziggetai-LUTX is the table-lookup vector expansion pipe of a server CPU's matrix unit, shared by two cores. It expands packed 2-bit and 4-bit indices into 8-, 16- or 32-bit elements through two 512-bit lookup tables, at a streaming vector length of 1,024 bits, and returns four result vectors per cycle. It is built in ASAP7 at 1.35 GHz as a top level, `lutx_top`, with four placed instances of one hardened partition, `lutx_slice`, sixteen operand-queue register files at the top and four overflow-queue SRAMs in each slice.

![Routed lutx_top, whole die: the strip's wires on M2, M4 and M6 over the four slices, which show as their abstracts, with the sixteen register files along the north edge](runs/lutx_top_routed.png)

**Signed off at both levels.** One `make signoff` from a clean checkout gave SIGNOFF PASS for the slice (27 checks) and for the top (28 checks), and every own check and self-test passed (24 items, summary PASS, after the floorplan check was mended for the moved routing settings and run again on the same build; `runs/release-3.rst`). `signoff run --release` on the same build then gave SIGNOFF PASS for the slice (28 checks) and for the top (29 checks, record 22 of 22). `signoff/pending` is empty. Pins and outlines are as frozen at RTL freeze.

| Target | Limit | Measured | Run |
|---|---|---|---|
| clk, setup at SS, slice | 740 ps, 25 ps uncertainty, 5% OCV | +10.5 ps | `release-3` |
| clk, hold at FF, slice | 8 ps uncertainty | +10.5 ps | `release-3` |
| clk, setup at SS, top | as above | +24.2 ps | `release-3` |
| clk, hold at FF, top | 8 ps uncertainty | +13.0 ps | `release-3` |
| flat timing across both levels | SS and FF, both modes | passes, worst +10.3 ps setup at SS and +10.6 ps hold at FF | `release-3` |
| clock skew at the port registers | 37 ps | slice 14.0 ps, top 25.2 ps | `release-3` |
| slew, load, fanout | Liberty's limits, 320 ps at SS | met at both levels | `release-3` |
| static drop, slice | 1.0% of the 3% per rail | 0.575% on VDD, 0.584% on VSS | `release-3` |
| static drop, top | 2.0% of the 3% per rail | 1.538% on VDD, 1.476% on VSS, worst at the slices' supply pins | `release-3` |
| power at the workload | counted, with the specification's macro figures added | slice 56.05 mW, top with its slices 305.4 mW | `release-3` |
| throughput | 4,096 result bits per cycle (goal at least 2,048) | 4,096 | bench `workload`, `release-3` |
| latency | 6 cycles, operand port to result port register | 6, checked on every uncontended beat | bench, `release-3` |
| die area | at most 21,247.2 um2 (slice), 126,825.1 um2 (top) | 21,247.1 and 126,825 um2 | `release-3` |
| outline | about 2:1 | 477.36 x 265.68 um, 1.80:1 (plan, section Floorplan) | frozen at d54da6f |
| T1 to T2 hop on M4 and M6 | plan, section Floorplan | 0.2% of its wire on M2 | `top-layers-1`, `release-3` |
| wires at the strip's cuts | at most 70% of the tracks left, each layer | 6 of 93 cuts over, at banks 7 and 8, worst 74% in all | `top-layers-1`, open |
| SLVT share | at most 28% per level | slice 5.9%, top 1.2% on the placed DEFs; the check now counts the final DEFs | own check, `release-3` |
| DRC and LVS | no class beyond a stock block's | both levels clean | `release-3` |
| router violations | none | 0 at both levels | `release-3` |
| mutants | 85% and 70% | slice 93.3% and 95%, top 96.7% and 85% | `release-3` |
| coverage | 90% of lines and branches | 100% and 100% at both levels | `release-3` |

Every figure comes from the release run (`runs/release-3.rst`): one `make signoff` from a clean checkout of commit dc3cbfd, followed by `signoff run --release` at both levels on the same build, except the hop's wire and the cut shares, which come from `make top-hop-layers` and `make top-cuts` on the same layout (`runs/top-layers-1.rst`). Later commits mend the own floorplan check and change documents, records and pictures, and leave the layout as it is. `runs/README.rst` lists every run with its commit, `runs/top-restructure-1.rst` records the restructured top and its gated register files, `runs/top-scan-2.rst` the scan chains through the slices, and `runs/top-layers-1.rst` the hop's layers and the strip's routing capacities.

## Release 1.2

Release 1.2 is commit dc3cbfd with the commits after it. It keeps the slice and the top's placement of release 1.1 (`runs/release-2.rst`) bit for bit and routes the top anew: the T1 to T2 hop keeps to M4 to M7 by a layer range of its own, so 0.2% of its wire lies on M2 against 22.5% in release 1.1, and the global router's M2 capacity over the row of register files is cut by the share that the cells' shapes and pin access take there. The layout tool's own commands, which the top's flow scripts had named, now stand behind procedures in `tools/layout.tcl`. Pins and outlines are as frozen. Its views for chip integration come from `make handoff` (`doc/integration.rst`), rebuilt from the release build.

One rule of the plan is not met, and it is not a sign-off item. At 6 of the 93 cuts of the strip, all through register files 7 and 8, the wires take more than 70% of the tracks left on some layer, at worst 74% of all three layers and 79% of M6 at file 7's east edge. There more wires cross than 70% of the three layers' tracks together, so no layer assignment meets the rule, and holding the T2 registers over their slices' pins moved the excess east without lowering it. After three attempts (the queue's restructure, the table-write registers over their slices' boundary, and the routing capacities with the placements of `runs/top-layers-1.rst`) the rule stays open; a margin there needs a change of the RTL or of the frozen pins, such as a table-write register for each slice. Every route closed with no marker. The register files and the overflow-queue SRAMs have typical-only views, so timing through them and their power are estimates, and the overflow-queue SRAMs' clocks in the slice still run free.

## ECO 1 (under way)

ECO 1 gates the clocks of the slice's four overflow-queue SRAMs, which run free in release 1.2 (`doc/plan.rst`, section ECO 1). The released RTL, testbench, scripts, pins and outlines stay as they are, and make rebuilds release 1.2 exactly; the RTL change and the testbench cases are patches in `eco/`, which make applies to a copy (`make eco1`), and `flow/lutx_slice/eco1.tcl` is the scripted stage on the routed slice. Each level has a sign-off configuration of its own, `lutx_slice-eco1` and `lutx_top-eco1`, with the level's locked limits, a `[frozen]` table against the release 1.2 database and the power target as a goal.

**ECO 1 is not signed off yet.** No `make signoff` of all four configurations from a clean checkout has run. In the session's working build, the whole sign-off of `lutx_slice-eco1` passed every layout, timing, power and equivalence check: setup +4.1 ps at SS (release 1.2: +10.5 ps), hold +10.5 ps at FF, power 41.58 mW at the workload against the target of 43.0 mW (release 1.2: 56.05 mW), drop 0.575% and 0.584%, and `frozen` with 6 cells added, 2 resized and none moved or removed. That run failed `coverage`, because it started before the testbench patch existed, and `record`, because `runs/signoff.csv` has no row for it yet. The function checks of both ECO configurations then passed with the patch (mutants 28 of 30 and 19 of 20 for the slice, 28 of 30 and 17 of 20 for the top, coverage 100%), and the three planted gate faults were caught. The top with the ECO slices has not had a whole passing run: its whole sign-off passed 26 checks, timing among them at +24.2 ps setup and +13.0 ps hold as in release 1.2, and failed power, drop, levels and goals for want of the slice's run, record, and frozen (since mended). Its power is expected near 247 mW against the target of 250 mW. The figures are in `runs/eco1-1.rst`. `make handoff` now builds from the ECO's layouts.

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

The flow needs the ASAP7 platform of OpenROAD-flow-scripts (`$FLOW_HOME`), OpenROAD, KLayout, Python 3, and the synthesis, layout, simulation and equivalence tools that `tools/` names, with their versions and the step that each runs in `tools/README.rst`. The installed sign-off command, `signoff`, judges every level, and only its SIGNOFF PASS counts as signed off. An item that is open stands in `signoff/pending` with its figure and cause. Results repeat exactly at a fixed thread count, and every figure here was made with `THREADS=6`, the default.

    make slice slice-route slice-gds slice-views   # slice to GDS and timing views
    make top top-route top-gds top-views            # top to routed and repaired GDS and its views
    make eco1                                       # ECO 1: patched sources, its synthesis, the stage on the routed slice, GDS and views
    make signoff                                    # release 1.2 and ECO 1 rebuilt, whole sign-off of all four configurations, every own check
    make handoff                                    # views for chip integration in build/handoff
    make ci                                         # the test command that CI runs

`make signoff` rebuilds both levels to GDS and applies ECO 1, runs the whole sign-off of the two slice configurations side by side and then of the two top configurations, each recording its figures in `runs/signoff.csv`, runs every own check and self-test (scan shift through every chain, four-state runs, flat timing with the port table, SLVT share, floorplan, clock spread and freeze tables), and ends with one table of verdicts in `build/signoff_results/summary.txt`. It took 169 minutes at six threads in the release run of release 1.2, while other runs shared the machine, and writes each whole run's figures without comparing them, so its record checks are not applicable and `signoff run --release` compares them afterwards. `make ci` runs the function checks of both levels beside the flow through both routed levels, the early and layout checks, the floorplan, freeze, bump, chain, slack and router gates against `signoff/pending`, and the equivalence proofs of both routed levels, in one make graph at `-j 8`. It passed from a clean clone of commit a6d5d93 with an empty `HOME` in 48 minutes while a release run shared the machine. It now also runs the ECO configurations' function checks (mutants of the patched slice), the ECO stage through its route against `signoff/pending` and the equivalence proof of the ECO's netlist; the time of that graph is given in `runs/eco1-1.rst` once measured.
