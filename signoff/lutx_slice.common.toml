# lutx_slice: macro models, inserted scan, port budgets and crossings, shared by the
# released configuration and its ECO variants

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
modes = ["func"]
input_ns = [0.04, 0.35]

# the slice's constraints give these ports the functional figures in both modes
[[timing.port]]
name = ["ix_*", "tw_*", "rs_grant"]
modes = ["shift"]
input_ns = [0.04, 0.35]

[[timing.port]]
name = ["rst_n"]
input_ns = [0.04, 0.45]

[[timing.port]]
name = ["rs_valid", "rs_data*"]
modes = ["func"]
output_ns = [-0.012, 0.2]

[[timing.port]]
name = ["rs_valid", "rs_data*"]
modes = ["shift"]
output_ns = [-0.012, 0.2]

[[timing.port]]
name = ["ring_in*", "scan_in[16]"]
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

# clock-domain crossings of the control ring
[[crossing]]
scheme = "synchroniser"
from = ["u_ring.u_disabled_hits.acknowledge", "u_ring.u_disabled_hits.request", "u_ring.u_lane_mask_high.toggle", "u_ring.u_lane_mask_low.toggle"]
reason = "update toggles of the lane-mask copies and the request and acknowledge of the counter loop, each into a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_ring.u_disabled_hits.u_ring_rst_sync.stage1", "u_ring.u_ring_reset_sync.u_sync.stage1"]
modes = ["func"]
reason = "the ring reset is carried into clk through two-flop synchronizers"

[[crossing]]
scheme = "reset"
from = ["reset_n"]
modes = ["func"]
reason = "the slice's clk reset reaches the counter loop's ring side through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ring.u_lane_mask_low.ring_value", "u_ring.u_lane_mask_high.ring_value"]
to = ["u_ring.u_lane_mask_low.clk_value", "u_ring.u_lane_mask_high.clk_value"]
reason = "the ring register is held while the clk copy loads on the synchronized update toggle"

[[crossing]]
scheme = "qualified"
from = ["u_ring.u_disabled_hits.snapshot"]
to = ["u_ring.u_disabled_hits.ring_copy"]
reason = "the clk snapshot is held from the acknowledge until the next request, and the ring copy loads on the synchronized acknowledge"
