# Dziggetai-LUTX

Dziggetai-LUTX is the table-lookup vector expansion pipe of a server CPU's matrix unit, shared by two cores. It expands packed 2-bit and 4-bit indices into 8-, 16- or 32-bit elements through two 512-bit lookup tables, at a streaming vector length of 1,024 bits, and returns four result vectors per cycle. It is built in ASAP7 at 1.35 GHz as a top level, `lutx_top`, with four placed instances of one hardened partition, `lutx_slice`, and sixteen operand-queue register files at the top and four overflow-queue SRAMs in each slice.

![Placement of lutx_slice](runs/lutx_slice_place.png)

The design is **not signed off**. The table below gives each target against the latest measured figure, with the run that made it.

| Target | Limit | Measured | Run |
|---|---|---|---|
| clk at SS, setup | 740 ps, 25 ps uncertainty, 5% OCV | slice placed +32 ps | `slice-place-1` |
| throughput | 4,096 result bits per cycle | see runs | |
| latency | 6 cycles, operand port register to result port register | checked by the testbench | |
| slice starting utilization | 58% | 58.3% | `slice-synth-1` |

## Documents

- `doc/plan.rst`: the implementation plan, with floorplan, clocking and sizes.
- `doc/interface.rst`: the specification at the ports and registers.
- `doc/budgets.rst`: the slice outline, pins and port budgets.
- `doc/design_review.rst`: the review of the plan and the test or run that covers each finding.
- `runs/README.rst`: every run of the flow, with records of those that decided something.
- `tools/README.rst`: the tools that run each step, with their versions.

## Use

The flow needs the ASAP7 platform of OpenROAD-flow-scripts (`$FLOW_HOME`), OpenROAD, KLayout, Verilator, Python 3, and the synthesis, layout, simulation and equivalence tools named in `tools/`. The sign-off command `signoff` judges every level; only its SIGNOFF PASS counts as signed off.

    make slice             # slice to placement
    make top               # top to placement
    make ci                # the test command that CI runs
