# Dziggetai-LUTX

Dziggetai-LUTX is the table-lookup vector expansion pipe of a server CPU's matrix unit, shared by two cores. It expands packed 2-bit and 4-bit indices into 8-, 16- or 32-bit elements through two 512-bit lookup tables, at a streaming vector length of 1,024 bits, and returns four result vectors per cycle. It is built in ASAP7 at 1.35 GHz as a top level, `lutx_top`, with four placed instances of one hardened partition, `lutx_slice`, sixteen operand-queue register files at the top and four overflow-queue SRAMs in each slice.

![Routed lutx_top, whole die: the strip's wires on M2, M4 and M6 over the four slices, which show as their abstracts, with the sixteen register files along the north edge](runs/lutx_top_routed.png)

**Release 1.3 is signed off.** One `make signoff` from a clean checkout of commit 8e89f67 (`runs/release-5.rst`) rebuilt release 1.2, applied both ECOs and gave SIGNOFF PASS for all four configurations in the same run: `lutx_slice-eco2` and `lutx_top-eco2`, the slice and top of release 1.3 (29 and 30 checks, the seven planted faults of the top and three of the slice caught, `[frozen]` passed), and `lutx_slice` and `lutx_top`, release 1.2 (27 and 28 checks). Every own check and self-test passed in the same run (29 items; summary: 33 passed, 0 open, 0 failed). `signoff/pending` is empty. The run took 3 h 51 min at `THREADS=6`.

| Target | Limit | Release 1.3 | Release 1.2 | Run |
|---|---|---|---|---|
| clk, setup at SS, slice | 740 ps, 25 ps uncertainty, 5% OCV | +4.1 ps | +10.5 ps | `release-5` |
| clk, hold at FF, slice | 8 ps uncertainty | +10.5 ps | +10.5 ps | `release-5` |
| clk, setup at SS, top | as above | +24.2 ps | +24.2 ps | `release-5` |
| clk, hold at FF, top | 8 ps uncertainty | +13.0 ps | +13.0 ps | `release-5` |
| flat timing across both levels | SS and FF, both modes | passes, worst +7.5 ps setup at SS (top), +10.6 ps hold at FF | passes, worst +10.3 ps setup | `release-5` |
| ring reset into the slices' clk synchronizers | one clk period from the ring clock edge, flat (four-cycle reset of the copies) | +78.7 ps of 740 ps, every instance; the far slice's pin 374 ps after the edge (release 1.2: 452 ps) | bounded only at 4,740 ps | `release-5` |
| readies at reset entry | low at every edge in reset | low from the cycle after edge n0+1, bench `reset_entry` | high at edge n0+2 | `release-5` |
| clock skew at the port registers | 37 ps | slice 15.0 ps, top 25.2 ps | slice 14.0 ps, top 25.2 ps | `release-5` |
| slew, load, fanout | Liberty's limits, 320 ps at SS | met at both levels | met | `release-5` |
| static drop, slice | 1.0% of the 3% per rail | 0.575% on VDD, 0.584% on VSS | 0.575% and 0.584% | `release-5` |
| static drop, top | 2.0% of the 3% per rail | 1.285% on VDD, 1.206% on VSS | 1.538% and 1.476% | `release-5` |
| power at the workload, slice | at most 43.0 mW (ECO 1) | 41.58 mW | 56.05 mW | `release-5` |
| power at the workload, top with its slices | at most 250 mW (ECO 1) | 247.53 mW | 305.4 mW | `release-5` |
| throughput | 4,096 result bits per cycle (goal at least 2,048) | 4,096 | 4,096 | bench `workload`, `release-5` |
| latency | 6 cycles, operand port to result port register | 6, checked on every uncontended beat | 6 | bench, `release-5` |
| die area | at most 21,247.2 um2 (slice), 126,825.1 um2 (top) | 21,247.1 and 126,825 um2 | the same | `release-5` |
| outline, pins | about 2:1; as frozen at RTL freeze | 477.36 x 265.68 um, 1.80:1; pins and outlines unchanged (`[frozen]`, freeze tables) | the same | frozen at d54da6f |
| ECO changes | `[frozen]` against release 1.2 | slice: 6 cells added, 2 resized; top: 10 cells added; no start cell moved or removed, clock tree, ports, pins and outlines unchanged | | `release-5` |
| wires at the strip's cuts | at most 70% of the tracks left, each layer | 6 of 93 cuts over, worst 74% (unchanged layout) | the same | `top-layers-1`, open |
| SLVT share | at most 28% per level | slice 13.1%, top 5.1% on the final DEFs | slice 5.9%, top 1.2% (placed DEFs) | own check, `release-5` |
| DRC and LVS | no class beyond a stock block's | both levels clean | clean | `release-5` |
| router violations | none | 0 at both levels and in both ECO stages | 0 | `release-5` |
| mutants | 85% and 70% | slice 93.3% and 95%, top 93.3% and 85% | slice 93.3% and 95%, top 96.7% and 85% | `release-5` |
| coverage | 90% of lines and branches | 100% and 100% at both levels | 100% and 100% | `release-5` |

Release 1.3 is release 1.2 with ECO 1 and ECO 2 applied to its routed databases: the slice of ECO 1 (`lutx_slice-eco2`, judged with the ring reset's budget of release 1.3) and the top of ECO 2 (`lutx_top-eco2`). Every release 1.3 figure comes from the release run (`runs/release-5.rst`): one `make signoff` from a clean checkout of commit 8e89f67, which rebuilt release 1.2, applied both ECOs and judged all four configurations. The release 1.2 column is `runs/release-3.rst`; the same run gave release 1.2 the same figures. The cut shares come from `make top-cuts` on the layout of release 1.2, which the ECOs keep (`runs/top-layers-1.rst`). `runs/README.rst` lists every run with its commit.

## Release 1.3

ECO 1 gates the clocks of the slice's four overflow-queue SRAMs, which run free in release 1.2 (`doc/plan.rst`, section ECO 1, and `runs/eco1-1.rst`). ECO 2 mends two faults of release 1.2 at the top (`doc/plan.rst`, section ECO 2, and `runs/eco2-1.rst`). The ready ports took an operation and an operand at the first edge at which the `clk` domain is in reset, because they are registers that the reset clears only at that edge; each is now ANDed with the domain's reset, and the testbench's `+test=reset_entry` fails on release 1.2 and passes on release 1.3. The ring reset entered each slice with the ring ports' budget of 4,000 ps and a bound of 4,740 ps into `clk`, which does not hold the Interface's four-cycle reset of the `clk` copies; the slice's `ring_rst_n` now has a budget of its own (380 ps), the path is bounded by one `clk` period through every instance in flat timing, and a new inverter at the top drives the far slices' chain on M6 and M7. The Interface states the new edges and closes nine cases that a reader had to guess.

The released RTL, testbench, constraints, scripts, pins and outlines stay as they are, and make rebuilds release 1.2 exactly. The RTL and testbench changes are patches in `eco/` that make applies to copies (`make eco1`, `make eco2`), the constraints of release 1.3 are in `constraints/eco2`, and the stages are `flow/lutx_slice/eco1.tcl` and `flow/lutx_top/eco2.tcl`. `make signoff`, CI and `make handoff` use the configurations of ECO 2. `lutx_slice-eco1` and `lutx_top-eco1`, which judge ECO 1 alone with the constraints of release 1.2, stay in `signoff/` and still run after `make eco1`, outside `make signoff` and CI; they were last part of `make signoff` at commit 6e2fa81.

Open, and left as found: the 70% rule at 6 of the strip's 93 cuts, which the ECOs do not touch; typical-only views of the register files and the overflow-queue SRAMs; `nets_rerouted` of 1,034 in the slice and 508 in the top, where the router also moved neighbours of the nets whose pins changed; `model/lutx_model.py`, which does not model the readies at reset. The Interface's power-up rule asks both resets to be held low across three `ring_clk` edges, more than one edge of each clock, because the counters' ring copies are cleared only while both domains are in reset. CI runs 86 minutes against the aim of 30.

## Release 1.2

Release 1.2 is commit dc3cbfd with the commits after it, signed off at both levels (`runs/release-3.rst`). It keeps the slice and the top's placement of release 1.1 and routes the top anew, with the T1 to T2 hop on M4 to M7 (0.2% of its wire on M2). At 6 of the 93 cuts of the strip, all through register files 7 and 8, the wires take more than 70% of the tracks left on some layer, at worst 74% of all three layers. No layer assignment meets the rule there, and after three attempts it stays open; a margin needs a change of the RTL or of the frozen pins, such as a table-write register for each slice. The register files and the overflow-queue SRAMs have typical-only views, so timing through them and their power are estimates.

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
    make eco2                                       # ECO 2 on top of ECO 1: patched sources, the top's synthesis and stage, GDS and views
    make signoff                                    # release 1.2 rebuilt, both ECOs applied, whole sign-off of four configurations, every own check
    make handoff                                    # views for chip integration in build/handoff
    make ci                                         # the test command that CI runs

`make signoff` rebuilds both levels of release 1.2 to GDS, applies ECO 1 to the slice and ECO 2 to the top, runs the whole sign-off of `lutx_slice` and `lutx_slice-eco2` side by side and then of `lutx_top` and `lutx_top-eco2`, each recording its figures in `runs/signoff.csv`, runs every own check and self-test (scan shift through every chain, four-state runs, flat timing with the port table, SLVT share, floorplan, clock spread and freeze tables, on the final layouts of release 1.2 and of the ECOs), and ends with one table of verdicts in `build/signoff_results/summary.txt`; from a clean checkout of commit 8e89f67 it took 3 h 51 min at `THREADS=6` with `-j3` (`runs/release-5.rst`). `make ci` runs, in one make graph at `-j 8`, the function checks of all four configurations with coverage and mutants, the flow through both routed levels and both ECO stages, the early and layout checks, the floorplan, freeze, bump, chain, slack and router gates against `signoff/pending`, and the equivalence proofs of the routed slice and top and of both ECO netlists. It takes longer than the 30 minutes aimed at: from a clean clone of commit 68249cf with an empty `HOME` it ran 86 minutes (5,154 s) while the release run shared the machine, most of it in the mutants of the four function runs beside the top's route and ECO stage. That run failed one check, the slice's early constraints, on the port-budget order that commit 6a1ddb9 mends (`runs/release-4.rst`).
