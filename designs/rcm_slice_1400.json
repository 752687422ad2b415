{
  "top": "rcm_slice",
  "files": [
    "build/eco/event_order/rtl/rcm_pkg.sv",
    "build/eco/event_order/rtl/common/rcm_sync.sv",
    "build/eco/event_order/rtl/common/rcm_clock_gate.sv",
    "build/eco/event_order/rtl/common/rcm_sram_ctx.sv",
    "build/eco/event_order/rtl/common/rcm_sram_desc.sv",
    "build/eco/event_order/rtl/common/rcm_mbist.sv",
    "build/eco/event_order/rtl/slice/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.714,
      "target_ns": 0.714
    }
  ],
  "reset": {
    "port": "rst",
    "active": "high",
    "sync": true
  },
  "bench": {
    "top": "rcm_tb",
    "files": [
      "build/eco/event_order/rtl/top/*.sv",
      "build/eco/event_order/tb/*.sv"
    ],
    "inc": [
      "build/eco/event_order/tb"
    ],
    "instance": "dut.u_slice0",
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=hits",
      "+test=swaps",
      "+test=latency",
      "+test=resets",
      "+test=power",
      "+test=ordering",
      "+test=bist",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=cfg",
      "+test=event_order"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/rcm_model.py",
  "macros": [
    "fakeram7_64x256",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/rcm_slice_1400/config.mk",
    "sdc": [
      "constraints/1400/rcm_slice_func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "DFT Scan Chain Design"
    ]
  }
}
