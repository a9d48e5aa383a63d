# Dziggetai-LUTX

Dziggetai-LUTX is the table-lookup vector expansion pipe of a server CPU's matrix unit, shared by two cores. It expands packed 2-bit and 4-bit indices into 8-, 16- or 32-bit elements through two 512-bit lookup tables, at a streaming vector length of 1,024 bits, and returns four result vectors per cycle. It is built in ASAP7 at 1.35 GHz as a top level, `lutx_top`, with four placed instances of one hardened partition, `lutx_slice`, sixteen operand-queue register files at the top and four overflow-queue SRAMs in each slice.

![Placement of lutx_top with its four slices](runs/lutx_top_place.png)

**The design is not signed off.** Both levels are routed with no router violation. The slice has had a whole sign-off run, which fails on the items listed in `signoff/pending`. The top's whole sign-off and flat timing across both levels have not run yet, and RTL freeze has not been declared.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| clk, setup at SS, slice | 740 ps, 25 ps uncertainty, 5% OCV | +11.4 ps, extracted | sign-off of the slice, e4229c3 |
| clk, hold at FF, slice | 8 ps uncertainty | +11.4 ps, extracted | sign-off of the slice, e4229c3 |
| clk, setup at SS, top | as above | +65.3 ps placed, +35.5 ps routed (the flow's own extraction) | clean checkout of 8f24810 |
| clk, hold at FF, top | 8 ps uncertainty | +7.5 ps routed (the flow's own extraction) | clean checkout of 8f24810 |
| router violations, top | none | 0 | clean checkout of 8f24810 |
| flat timing across both levels | SS and FF | not run | |
| throughput | 4,096 result bits per cycle (goal at least 2,048) | 4,096 | bench `workload`, c9ea3d2 |
| latency | 6 cycles, operand port to result port register | 6, checked on every uncontended beat | bench, c9ea3d2 |
| slice starting utilization | 58% | 58.3% | `slice-synth-1`, f169eca |
| SLVT share | at most 28% per level | slice 5.9%, top 0.4% | own check, 633a691 |
| static IR drop, slice | 1.0% of the 3% per rail | 0.58% | sign-off of the slice, e4229c3 |
| static IR drop, top | 2.0% of the 3% per rail | not run | |
| router violations, slice | none | 0 | sign-off of the slice, e4229c3 |
| DRC, slice | no class beyond a stock block's | 1 marker (V0.M1.AUX.3) | sign-off of the slice, e4229c3 |
| outline | about 2:1 | 477.36 x 265.68 um, 1.80:1 | `top_place_1`, cd2c73d |
| mutants | 85% and 70% | 90% and 90% | sign-off of the slice, e4229c3 |
| coverage | 90% of lines and branches | 100% and 98.8% | sign-off of the slice, e4229c3 |

The sign-off of the slice ran on the layout that commit e4229c3 builds; its figures are in `runs/README.rst`.

## Documents

- `doc/plan.rst`: the implementation plan, with sizes, floorplan and clocking.
- `doc/interface.rst`: the specification at the ports and registers.
- `doc/budgets.rst`: the slice outline, pins and port budgets.
- `doc/design_review.rst`: the review of the plan and the test or run that covers each finding.
- `doc/verification.rst`: the testbench, its runs and what they cover.
- `doc/checks.rst`: the project's own checks beside the sign-off.
- `runs/README.rst`: every run of the flow, with records of those that decided something.
- `tools/README.rst`: the tools that run each step, with their versions.

## Use

The flow needs the ASAP7 platform of OpenROAD-flow-scripts (`$FLOW_HOME`), OpenROAD, KLayout, Verilator, Python 3, and the synthesis, layout, simulation and equivalence tools that `tools/` names. The installed sign-off command, `signoff`, judges every level, and only its SIGNOFF PASS counts as signed off. Results repeat exactly at a fixed thread count, and every figure here was made with `THREADS=6`, the default.

    make slice slice-route slice-gds slice-views   # slice to GDS and timing views
    make top top-route top-gds                      # top to routed GDS
    make slice-signoff                              # whole sign-off of the slice, about an hour
    make ci                                         # the test command that CI runs

`make ci` runs the function checks of both levels (lock, design, bench, and mutants at the top) beside the flow through both routed levels and their GDS, the early checks of both levels, the layout checks of the routed slice, the floorplan, slack and router gates against `signoff/pending`, and the equivalence proofs of the routed slice and the placed top against the RTL (the routed top's proof is an open item).
