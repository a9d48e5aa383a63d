include = "signoff/lutx_slice.limits.toml"
design = "designs/lutx_slice.json"

[files]
synth = "build/lutx_slice/synth.v"
def = "build/lutx_slice/final.def"
gds = "build/lutx_slice/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/lutx_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lutx_slice.shift.sdc"]

[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.v"]

# the bench is the top's, so the top's macros need their models here too
[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after placement"

# port budgets from the top floorplan, derived in Budgets of lutx_slice
[[timing.port]]
name = ["ix_*", "tw_*", "rs_grant"]
input_ns = [0.04, 0.35]

[[timing.port]]
name = ["rst_n"]
input_ns = [0.04, 0.45]

[[timing.port]]
name = ["rs_valid", "rs_data*"]
output_ns = [-0.012, 0.2]

[[timing.port]]
name = ["ring_in*", "ring_rst_n", "scan_in[16]"]
input_ns = [0.04, 4.0]

[[timing.port]]
name = ["ring_out*", "scan_out[16]"]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["scan_in*"]
modes = ["shift"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = ["scan_out*"]
modes = ["shift"]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["*"]
input_ns = [0.0, 0.3]
output_ns = [0.0, 0.3]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4
