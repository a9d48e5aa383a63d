# lutx_top-eco1: the top of release 1.2 with the slice of ECO 1, judged by the top's locked
# limits, with the ECO's power target as a goal. The top's netlist, placement and routing are
# those of release 1.2; its layout merges the ECO slice's, and its timing reads the ECO slice's views.
include = ["signoff/lutx_top.limits.toml", "signoff/lutx_top.bumps.toml", "signoff/lutx_top.common.toml"]
design = "designs/lutx_top-eco1.json"

[files]
synth = "build/lutx_top/synth.v"
def = "build/eco1/lutx_top/final.def"
gds = "build/eco1/lutx_top/final.gds"

# modes, with the constraints of release 1.2
[[mode]]
name = "func"
sdc = ["constraints/lutx_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lutx_top.shift.sdc"]

[[macro]]
name = "lutx_slice"
lef = "build/eco1/lutx_slice/views/lutx_slice.lef"
gds = "build/eco1/lutx_slice/final.gds"
lib = { slow = "build/eco1/lutx_slice/views/lutx_slice_ss.lib", typical = "build/eco1/lutx_slice/views/lutx_slice_tt.lib", fast = "build/eco1/lutx_slice/views/lutx_slice_ff.lib" }
report = "build/signoff/lutx_slice-eco1/report.json"

# the routed top of release 1.2 as make rebuilds it
[frozen]
start = "build/lutx_top/final.def"
keep = ["ports", "netlist", "placement", "pins", "pin_order", "outline"]
reason = "the ECO changes only the slices: the top's netlist and placement stay as released"

# ECO 1: the top with its four gated slices at the workload, from the plan's estimate of 245.6 mW
[[goal]]
figure = "power_mw"
max = 250.0

# faults of the slices' overflow-queue clock gates, each patch applied last to the ECO's sources
[[fault]]
name = "ovq_gate_write_only"
build = "make eco1-src ECO1_FAULT=eco/faults/ovq_gate_write_only.patch"
fails = "bench:run/test=ovq"

[[fault]]
name = "ovq_gate_late"
build = "make eco1-src ECO1_FAULT=eco/faults/ovq_gate_late.patch"
fails = "bench:run/test=ovq"
