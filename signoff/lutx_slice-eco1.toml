# lutx_slice-eco1: the slice of release 1.2 with its overflow-queue macros' clocks gated (ECO 1),
# judged by the slice's locked limits, with the ECO's power target as a goal
include = ["signoff/lutx_slice.limits.toml", "signoff/lutx_slice.common.toml"]
design = "designs/lutx_slice-eco1.json"

[files]
synth = "build/eco1/lutx_slice/synth.v"
def = "build/eco1/lutx_slice/final.def"
gds = "build/eco1/lutx_slice/final.gds"

# the slice at its own pins, where rs_valid is judged, because the top does not read it
[[extra_bench]]
top = "lutx_slice_tb"
files = ["build/eco1/src/tb/lutx_tb_pkg.sv", "build/eco1/src/tb/lutx_slice_tb.sv"]
plusargs = ["+test=stream", "+test=grants +seed=1", "+test=grants +seed=2", "+test=ring"]

# the routed slice of release 1.2 as make rebuilds it
[frozen]
start = "build/lutx_slice/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
reason = "a functional ECO on the signed-off slice: its pins and outline are the top's, and no start cell moves"

# ECO 1: the four gated macros at the workload, from the plan's estimate of 41.1 mW
[[goal]]
figure = "power_mw"
max = 43.0
