# lutx_top-eco2: the top of release 1.2 with the slices of ECO 1 and the top's ECO 2 (the readies
# at reset entry and the ring reset into the slices), judged by the top's locked limits, with the
# power target of ECO 1 as a goal
include = ["signoff/lutx_top.limits.toml", "signoff/lutx_top.bumps.toml", "signoff/lutx_top.common.toml"]
design = "designs/lutx_top-eco2.json"

[files]
synth = "build/eco2/lutx_top/synth.v"
def = "build/eco2/lutx_top/final.def"
gds = "build/eco2/lutx_top/final.gds"

# modes, with the ring reset's bound and the test-mode reset of ECO 2
[[mode]]
name = "func"
sdc = ["constraints/eco2/lutx_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/eco2/lutx_top.shift.sdc"]

[[macro]]
name = "lutx_slice"
lef = "build/eco1/lutx_slice/views/lutx_slice.lef"
gds = "build/eco1/lutx_slice/final.gds"
lib = { slow = "build/eco1/lutx_slice/views/lutx_slice_ss.lib", typical = "build/eco1/lutx_slice/views/lutx_slice_tt.lib", fast = "build/eco1/lutx_slice/views/lutx_slice_ff.lib" }
report = "build/signoff/lutx_slice-eco2/report.json"

# the routed top of release 1.2 as make rebuilds it
[frozen]
start = "build/lutx_top/final.def"
keep = ["ports", "placement", "clock_tree", "pins", "pin_order", "outline"]
reason = "a functional ECO on the signed-off top: its pins and outline are the chip's, no start cell moves and the clock tree stays as released"

# ECO 1: the top with its four gated slices at the workload, from the plan's estimate of 245.6 mW
[[goal]]
figure = "power_mw"
max = 250.0

# wrong mends of the readies at reset entry, each patch applied last to the ECO's sources
[[fault]]
name = "ready_reset_operand_ungated"
build = "make eco2-src ECO2_FAULT=eco/faults/ready_reset_operand_ungated.patch"
fails = "bench:run/test=reset_entry"

[[fault]]
name = "ready_reset_op_ungated"
build = "make eco2-src ECO2_FAULT=eco/faults/ready_reset_op_ungated.patch"
fails = "bench:run/test=reset_entry"

[[fault]]
name = "ready_reset_pin"
build = "make eco2-src ECO2_FAULT=eco/faults/ready_reset_pin.patch"
fails = "bench:run/test=reset_entry"

[[fault]]
name = "ready_reset_first_stage"
build = "make eco2-src ECO2_FAULT=eco/faults/ready_reset_first_stage.patch"
fails = "bench:run/test=reset_entry"

# only test_mode tells this one from the mend
[[fault]]
name = "ready_reset_synced_only"
build = "make eco2-src ECO2_FAULT=eco/faults/ready_reset_synced_only.patch"
fails = "bench:run/test=reset_entry"

# faults of the slices' overflow-queue clock gates (ECO 1), each patch applied last to the sources
[[fault]]
name = "ovq_gate_write_only"
build = "make eco2-src ECO2_FAULT=eco/faults/ovq_gate_write_only.patch"
fails = "bench:run/test=ovq"

[[fault]]
name = "ovq_gate_late"
build = "make eco2-src ECO2_FAULT=eco/faults/ovq_gate_late.patch"
fails = "bench:run/test=ovq"
