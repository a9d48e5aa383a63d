include = ["signoff/lutx_top.limits.toml", "signoff/lutx_top.bumps.toml", "signoff/lutx_top.common.toml"]
design = "designs/lutx_top.json"

[files]
synth = "build/lutx_top/synth.v"
def = "build/lutx_top/final.def"
gds = "build/lutx_top/final.gds"

# modes
[[mode]]
name = "func"
sdc = ["constraints/lutx_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lutx_top.shift.sdc"]

[[macro]]
name = "lutx_slice"
lef = "build/lutx_slice/views/lutx_slice.lef"
gds = "build/lutx_slice/final.gds"
lib = { slow = "build/lutx_slice/views/lutx_slice_ss.lib", typical = "build/lutx_slice/views/lutx_slice_tt.lib", fast = "build/lutx_slice/views/lutx_slice_ff.lib" }
