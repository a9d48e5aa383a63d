# lutx_slice-eco1: the slice of release 1.2 with its overflow-queue macros' clocks gated (ECO 1),
# judged by the slice's locked limits, with the ECO's power target as a goal
include = ["signoff/lutx_slice.limits.toml", "signoff/lutx_slice.common.toml"]
design = "designs/lutx_slice-eco1.json"

[files]
synth = "build/eco1/lutx_slice/synth.v"
def = "build/eco1/lutx_slice/final.def"
gds = "build/eco1/lutx_slice/final.gds"

# modes, with the constraints of release 1.2
[[mode]]
name = "func"
sdc = ["constraints/lutx_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lutx_slice.shift.sdc"]

# ring reset, with the ring ports' budget of release 1.2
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
files = ["build/eco1/src/tb/lutx_tb_pkg.sv", "build/eco1/src/tb/lutx_slice_tb.sv"]
plusargs = ["+test=stream", "+test=grants +seed=1", "+test=grants +seed=2", "+test=ring", "+test=ovq"]

# the routed slice of release 1.2 as make rebuilds it
[frozen]
start = "build/lutx_slice/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
reason = "a functional ECO on the signed-off slice: its pins and outline are the top's, and no start cell moves"

# ECO 1: the four gated macros at the workload, from the plan's estimate of 41.1 mW
[[goal]]
figure = "power_mw"
max = 43.0

# faults of the overflow-queue clock gates, each patch applied last to the ECO's sources
[[fault]]
name = "ovq_gate_write_only"
build = "make eco1-src ECO1_FAULT=eco/faults/ovq_gate_write_only.patch"
fails = "bench:run/test=ovq"

[[fault]]
name = "ovq_gate_late"
build = "make eco1-src ECO1_FAULT=eco/faults/ovq_gate_late.patch"
fails = "bench:run/test=ovq"

# The macro's ce_in is the gate's own enable, so an edge that the test pin adds finds ce_in low and
# changes nothing, and the macro is in no scan chain. No run of either bench, and no scan shift,
# can see the pin tied low, so this check holds the pin of every clock gate of the slice to scan_en.
[[fault]]
name = "ovq_gate_test_pin_low"
build = "make eco1-src ECO1_FAULT=eco/faults/ovq_gate_test_pin_low.patch"
command = "yosys -q -p 'read_verilog -lib build/eco1/src/models/ICGx1_ASAP7_75t_L.v build/eco1/src/models/fakeram7_64x256.v; read_verilog -sv build/eco1/src/rtl/lutx_sync.sv build/eco1/src/rtl/lutx_reset_sync.sv build/eco1/src/rtl/lutx_clock_gate.sv build/eco1/src/rtl/lutx_ring_node.sv build/eco1/src/rtl/lutx_cfg_cdc.sv build/eco1/src/rtl/lutx_count_cdc.sv build/eco1/src/rtl/lutx_slice_ring.sv build/eco1/src/rtl/lutx_ovq_ctl.sv build/eco1/src/rtl/lutx_ovq_ram.sv build/eco1/src/rtl/lutx_slice_gated_register.sv build/eco1/src/rtl/lutx_lane.sv build/eco1/src/rtl/lutx_lane_group.sv build/eco1/src/rtl/lutx_slice.sv; hierarchy -top lutx_slice; proc; flatten; opt_clean; select -assert-min 1 t:ICGx1_ASAP7_75t_L; select -assert-none t:ICGx1_ASAP7_75t_L w:scan_en %co1:+[SE] %d'"
says = "g_queue[0].u_ram.u_gate.u_icg"
