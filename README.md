# Dziggetai-LUTX

Dziggetai-LUTX is the table-lookup vector expansion pipe of a server CPU's matrix unit, shared by two cores. It expands packed 2-bit and 4-bit indices into 8-, 16- or 32-bit elements through two 512-bit lookup tables, at a streaming vector length of 1,024 bits, and returns four result vectors per cycle. It is built in ASAP7 at 1.35 GHz as a top level, `lutx_top`, with four placed instances of one hardened partition, `lutx_slice`, sixteen operand-queue register files at the top and four overflow-queue SRAMs in each slice.

![Placement of lutx_top with its four slices](runs/lutx_top_place.png)

**The design is not signed off.** The slice passes its whole sign-off (SIGNOFF PASS). The top's whole sign-off ends SIGNOFF OPEN, with 24 checks passed and five open (equivalence and RTL comparison at the slices' scan inputs, slew on one net, one timing exception, static IR drop), each listed in `signoff/pending` with its figure. Flat timing across both levels passes at SS and FF in both modes. The RTL is frozen at commit d54da6f, with the outlines, pins and macro places of both levels saved in `freeze/` (see the plan, section RTL freeze).

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| clk, setup at SS, slice | 740 ps, 25 ps uncertainty, 5% OCV | +10.5 ps | `slice-signoff-2`, 6b53480 |
| clk, hold at FF, slice | 8 ps uncertainty | +10.5 ps | `slice-signoff-2`, 6b53480 |
| clk, setup at SS, top | as above | +20.5 ps | `top-signoff-1`, f46d5a1 |
| clk, hold at FF, top | 8 ps uncertainty | +11.4 ps | `top-signoff-1`, f46d5a1 |
| flat timing across both levels | SS and FF, both modes | passes, worst +10.3 ps setup at SS and +10.6 ps hold at FF | `flat-timing-1`, f46d5a1 |
| port groups, flat against alone | no group passes alone and fails flat | none; all 56 rows timed flat pass | `flat-timing-1`, f46d5a1 |
| throughput | 4,096 result bits per cycle (goal at least 2,048) | 4,096 | bench `workload`, sign-off of both levels |
| latency | 6 cycles, operand port to result port register | 6, checked on every uncontended beat | bench, sign-off of both levels |
| slice starting utilization | 58% | 58.3% | `slice-synth-1`, f169eca |
| SLVT share | at most 28% per level | slice 5.9%, top 1.1% | own check, f46d5a1 |
| static IR drop, slice | 1.0% of the 3% per rail | 0.58% | `slice-signoff-2`, 6b53480 |
| static IR drop, top | 2.0% of the 3% per rail | 5.34% on VDD, 4.96% on VSS (open) | `top-signoff-1`, f46d5a1 |
| DRC and LVS | no class beyond a stock block's | slice clean; top clean | `slice-signoff-2`; `top-signoff-1`, f46d5a1 |
| router violations | none | slice 0; top 0 | `slice-signoff-2`; `top-signoff-1`, f46d5a1 |
| clock skew, registers of one level | (reported) | slice 21.9 ps, top 33.2 ps | sign-off of each level |
| clock spread, all registers flat | 37 ps about the mean (own band) | 78.5 ps spread, 49.6 ps past the band (open) | own check, f46d5a1 |
| outline | about 2:1 | 477.36 x 265.68 um, 1.80:1 | `top_place_1`, cd2c73d |
| mutants | 85% and 70% | 90% and 80% or more | sign-off of both levels |
| coverage | 90% of lines and branches | 100% and 98.8% | sign-off of both levels |

The slice's figures come from its whole sign-off run (`runs/slice-signoff-2.rst`), the top's from `runs/top-signoff-1.rst`, and flat timing from `runs/flat-timing-1.rst`. `runs/README.rst` lists every run with its commit.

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

The flow needs the ASAP7 platform of OpenROAD-flow-scripts (`$FLOW_HOME`), OpenROAD, KLayout, Python 3, and the synthesis, layout, simulation and equivalence tools that `tools/` names, with their versions and the step that each runs in `tools/README.rst`. The installed sign-off command, `signoff`, judges every level, and only its SIGNOFF PASS counts as signed off. Results repeat exactly at a fixed thread count, and every figure here was made with `THREADS=6`, the default.

    make slice slice-route slice-gds slice-views   # slice to GDS and timing views
    make top top-route top-gds top-views            # top to routed and repaired GDS and its views
    make handoff                                    # views for chip integration in build/handoff
    make slice-signoff                              # whole sign-off of the slice, about 45 minutes
    make checks-routed checks-routed-self-test      # scan shift, four states and flat timing on both routed levels
    make ci                                         # the test command that CI runs

`make ci` runs the function checks of both levels (lock, design, bench, and coverage and mutants at the top) beside the flow through both routed levels, their GDS and the slice's views, the early checks of both levels, the layout checks of the routed slice, the floorplan, freeze, bump, chain, slack and router gates against `signoff/pending`, and the equivalence proofs of both routed levels against the RTL, each with its self-test.
