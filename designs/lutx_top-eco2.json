{
  "top": "lutx_top",
  "files": [
    "build/eco2/src/rtl/lutx_sync.sv",
    "build/eco2/src/rtl/lutx_reset_sync.sv",
    "build/eco2/src/rtl/lutx_clock_gate.sv",
    "build/eco2/src/rtl/lutx_ring_node.sv",
    "build/eco2/src/rtl/lutx_cfg_cdc.sv",
    "build/eco2/src/rtl/lutx_count_cdc.sv",
    "build/eco2/src/rtl/lutx_slice_ring.sv",
    "build/eco2/src/rtl/lutx_ovq_ctl.sv",
    "build/eco2/src/rtl/lutx_ovq_ram.sv",
    "build/eco2/src/rtl/lutx_slice_gated_register.sv",
    "build/eco2/src/rtl/lutx_lane.sv",
    "build/eco2/src/rtl/lutx_lane_group.sv",
    "build/eco2/src/rtl/lutx_slice.sv",
    "build/eco2/src/rtl/lutx_opq_ram.sv",
    "build/eco2/src/rtl/lutx_opq_bank.sv",
    "build/eco2/src/rtl/lutx_top_gated_register.sv",
    "build/eco2/src/rtl/lutx_top_ring.sv",
    "build/eco2/src/rtl/lutx_op_fifo.sv",
    "build/eco2/src/rtl/lutx_opq.sv",
    "build/eco2/src/rtl/lutx_top_decode.sv",
    "build/eco2/src/rtl/lutx_issue.sv",
    "build/eco2/src/rtl/lutx_unpack.sv",
    "build/eco2/src/rtl/lutx_top_tag_fifo.sv",
    "build/eco2/src/rtl/lutx_result.sv",
    "build/eco2/src/rtl/lutx_top.sv"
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
      "build/eco2/src/tb/lutx_tb_pkg.sv",
      "build/eco2/src/tb/lutx_tb.sv"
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
      "+test=random +seed=3",
      "+test=ovq",
      "+test=reset_entry"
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
      "constraints/eco2/lutx_top.func.sdc",
      "constraints/eco2/lutx_top.shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_result_bits_per_cycle",
    "claimed": 4096
  }
}
