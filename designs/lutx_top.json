{
  "top": "lutx_top",
  "files": [
    "rtl/lutx_sync.sv",
    "rtl/lutx_reset_sync.sv",
    "rtl/lutx_clock_gate.sv",
    "rtl/lutx_ring_node.sv",
    "rtl/lutx_cfg_cdc.sv",
    "rtl/lutx_count_cdc.sv",
    "rtl/lutx_slice_ring.sv",
    "rtl/lutx_ovq_ctl.sv",
    "rtl/lutx_ovq_ram.sv",
    "rtl/lutx_slice_gated_register.sv",
    "rtl/lutx_lane.sv",
    "rtl/lutx_lane_group.sv",
    "rtl/lutx_slice.sv",
    "rtl/lutx_opq_ram.sv",
    "rtl/lutx_opq_bank.sv",
    "rtl/lutx_top_gated_register.sv",
    "rtl/lutx_top_ring.sv",
    "rtl/lutx_op_fifo.sv",
    "rtl/lutx_opq.sv",
    "rtl/lutx_top_decode.sv",
    "rtl/lutx_issue.sv",
    "rtl/lutx_unpack.sv",
    "rtl/lutx_top_tag_fifo.sv",
    "rtl/lutx_result.sv",
    "rtl/lutx_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.7407,
      "target_ns": 0.7407
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "spec": "doc/interface.rst",
  "model": "model/lutx_model.py",
  "platform": "asap7",
  "lineage": {
    "kind": "own",
    "documents": []
  },
  "bench": {
    "top": "lutx_tb",
    "files": [
      "tb/lutx_tb_pkg.sv",
      "tb/lutx_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=function",
      "+test=grants +seed=1",
      "+test=grants +seed=2",
      "+test=opq",
      "+test=ring",
      "+test=lanes",
      "+test=reset",
      "+test=ring_reset",
      "+test=random +seed=3"
    ]
  },
  "macros": [
    "fakeregfile_64x64",
    "fakeram7_64x256",
    "lutx_slice"
  ],
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/lutx_top.func.sdc",
      "constraints/lutx_top.shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_result_bits_per_cycle",
    "claimed": 4096
  }
}
