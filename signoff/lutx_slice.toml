include = ["signoff/lutx_slice.limits.toml", "signoff/lutx_slice.common.toml"]
design = "designs/lutx_slice.json"

[files]
synth = "build/lutx_slice/synth.v"
def = "build/lutx_slice/final.def"
gds = "build/lutx_slice/final.gds"

# modes
[[mode]]
name = "func"
sdc = ["constraints/lutx_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lutx_slice.shift.sdc"]

# ring reset, with the ring ports' budget
[[timing.port]]
name = ["ring_rst_n"]
input_ns = [0.04, 4.0]

# every other port: the neighbouring blocks' drivers and loads. The entry comes after the ring
# reset's, because sign-off joins a named entry that follows a catch-all into it.
[[timing.port]]
name = ["*"]
input_ns = [0.0, 0.3]
output_ns = [0.0, 0.3]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

# the slice at its own pins, where rs_valid is judged, because the top does not read it
[[extra_bench]]
top = "lutx_slice_tb"
files = ["tb/lutx_tb_pkg.sv", "tb/lutx_slice_tb.sv"]
plusargs = ["+test=stream", "+test=grants +seed=1", "+test=grants +seed=2", "+test=ring"]
