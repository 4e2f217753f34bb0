{
  "top": "rdo_lane",
  "files": [
    "rtl/rdo_pkg.sv",
    "rtl/rdo_sram_2p128x64.sv",
    "rtl/rdo_sram_1p256x64.sv",
    "rtl/rdo_sram_1p64x28.sv",
    "rtl/rdo_cost.sv",
    "rtl/rdo_fwd_xform.sv",
    "rtl/rdo_inv_xform.sv",
    "rtl/rdo_level_buf.sv",
    "rtl/rdo_quant.sv",
    "rtl/rdo_quant_cost.sv",
    "rtl/rdo_quant_ctx.sv",
    "rtl/rdo_quant_decide.sv",
    "rtl/rdo_quant_dequant.sv",
    "rtl/rdo_quant_pick.sv",
    "rtl/rdo_quant_scan.sv",
    "rtl/rdo_xform_butterfly.sv",
    "rtl/rdo_xform_core.sv",
    "rtl/rdo_xform_mac.sv",
    "rtl/rdo_xform_queue.sv",
    "rtl/rdo_xform_schedule.sv",
    "rtl/rdo_lane.sv"
  ],
  "inc": [
    "rtl"
  ],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "rdo_tb",
    "files": [
      "rtl/rdo_decide.sv",
      "rtl/rdo_dispatch.sv",
      "rtl/rdo_event_count.sv",
      "rtl/rdo_rate_load.sv",
      "rtl/rdo_regs.sv",
      "rtl/rdo_regs_axi.sv",
      "rtl/rdo_reset_tree.sv",
      "rtl/rdo_winner_buf.sv",
      "rtl/rdo_slot_queue.sv",
      "rtl/rdo_top.sv",
      "models/fakeregfile_128x64.v",
      "models/fakeram_256x64.v",
      "models/fakeram7_64x28.v",
      "tb/rdo_tb.sv"
    ],
    "data": [
      "tests/cases/*.hex"
    ],
    "instance": "dut.u_lane0",
    "plusargs": [
      "+test=sizes +seed=1",
      "+test=ties +seed=2",
      "+test=groups +seed=3",
      "+test=settings +seed=4",
      "+test=workload +seed=5",
      "+test=kept4x4 +seed=6",
      "+test=refresh +seed=7",
      "+test=aresetn +seed=8",
      "+test=backpressure +seed=9",
      "+test=axi +seed=10",
      "+test=counters +seed=11",
      "+test=rst_n +seed=12"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/rdo_model/__init__.py",
  "macros": [
    "fakeregfile_128x64",
    "fakeram_256x64",
    "fakeram7_64x28"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/rdo_lane/config.mk",
    "sdc": [
      "constraints/rdo_lane.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_8x8",
    "claimed": 96
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Transform Coding in the HEVC Test Model"
    ]
  }
}
