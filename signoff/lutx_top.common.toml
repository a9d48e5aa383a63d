# lutx_top: macro models, allowances, inserted scan, crossings and scan-port budgets,
# shared by the released configuration and its ECO variants
patience = 3

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.v"]

[[allow]]
what = "constant_output"
names = ["rf_res_vmask[0]", "rf_res_vmask[1]"]
reason = "every beat carries result vectors 0 and 1, so the mask's low bits are 1 on every lookup (Interface of lutx_top, section Result port)"

[[allow]]
what = "unread_input"
names = ["sq_op_data[8]", "sq_op_data[9]", "sq_op_data[10]", "sq_op_data[11]", "sq_op_data[12]", "sq_op_data[13]", "sq_op_data[14]", "sq_op_data[15]", "sq_op_data[16]", "sq_op_data[17]", "sq_op_data[18]", "sq_op_data[19]", "sq_op_data[20]", "sq_op_data[21]", "sq_op_data[22]"]
reason = "bits 22 to 8 of the operation are ignored by every opcode (Interface of lutx_top, section Operation format)"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after placement"

# clock-domain crossings of the control ring and the resets
[[crossing]]
scheme = "synchroniser"
from = ["u_ring.u_illegal_ops.acknowledge", "u_ring.u_illegal_ops.request", "u_ring.u_opq_full_cycles.acknowledge", "u_ring.u_opq_full_cycles.request", "u_ring.u_opq_threshold.toggle", "u_ring.u_ovq_issue_limit.toggle"]
reason = "update toggles of the queue threshold and issue limit copies and the request and acknowledge of the two counter loops, each into a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ring.u_opq_threshold.ring_value", "u_ring.u_ovq_issue_limit.ring_value"]
to = ["u_ring.u_opq_threshold.clk_value", "u_ring.u_ovq_issue_limit.clk_value"]
reason = "the ring register is held while the clk copy loads on the synchronized update toggle"

[[crossing]]
scheme = "qualified"
from = ["u_ring.u_illegal_ops.snapshot", "u_ring.u_opq_full_cycles.snapshot"]
to = ["u_ring.u_illegal_ops.ring_copy", "u_ring.u_opq_full_cycles.ring_copy"]
reason = "the clk snapshot is held from the acknowledge until the next request, and the ring copy loads on the synchronized acknowledge"

[[crossing]]
scheme = "reset"
from = ["u_ring_reset.u_sync.stage2"]
to = ["u_ring.u_illegal_ops.u_ring_rst_sync.stage1", "u_ring.u_opq_full_cycles.u_ring_rst_sync.stage1", "u_ring.u_ring_reset_sync.u_sync.stage1"]
modes = ["func"]
reason = "the ring reset is carried into clk through two-flop synchronizers"

[[crossing]]
scheme = "other"
from = ["u_ring_reset.u_sync.stage2"]
to = ["u_slice_*.ring_rst_n"]
modes = ["func"]
reason = "each slice carries the ring reset into clk through two-flop synchronizers of its own, which the slice's sign-off verifies, while the top sees the slice as a box"

[[crossing]]
scheme = "reset"
from = ["u_reset.u_sync.stage2"]
modes = ["func"]
reason = "the clk reset reaches the counter loops' ring side through two-flop synchronizers"

[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "both reset pins are asynchronous and enter two-flop synchronizers of their own clocks (u_reset, u_ring_reset); the pins reach the registers directly only through the test-mode bypass behind each synchronizer, which test_mode holds off in functional operation, and the structure check sees that bypass as a raw path"

# scan ports: data in the functional mode, with scan_en held at 0, and 10 ns in shift
[[timing.port]]
name = ["scan_in[16]"]
modes = ["func"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = ["scan_out[16]"]
modes = ["func"]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["scan_in*"]
input_ns = [0.0, 0.3]
modes = ["func"]

[[timing.port]]
name = ["scan_out*"]
output_ns = [0.0, 0.3]
modes = ["func"]

[[timing.port]]
name = ["scan_in*"]
modes = ["shift"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = ["scan_out*"]
modes = ["shift"]
output_ns = [0.0, 4.0]

# functional ports keep their budgets in the shift mode, where clk runs at 10 ns
[[timing.port]]
name = ["rf_*"]
modes = ["shift"]
input_ns = [0.0, 0.3]
output_ns = [0.0, 0.3]

[[timing.port]]
name = ["sq_*"]
modes = ["shift"]
input_ns = [0.0, 0.37]
output_ns = [0.0, 0.37]
