{
  "top": "store_lane",
  "files": [
    "rtl/store_lane.v",
    "rtl/lane_*.v",
    "rtl/staging_ram.v",
    "rtl/clock_gate.v",
    "rtl/reset_sync.v",
    "rtl/sync_2ff.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.952,
      "target_ns": 0.952
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "store_engine_tb",
    "files": [
      "rtl/store_engine.v",
      "rtl/engine_*.v",
      "model/store_engine_ref.sv",
      "tb/store_engine_bench.sv",
      "tb/sm_agent.sv",
      "tb/smem_agent.sv",
      "tb/l2_agent.sv",
      "tb/ahb_master.sv",
      "tb/store_engine_tb.sv"
    ],
    "inc": [
      "tb",
      "model"
    ],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_lane0",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=credit",
      "+test=core_reset",
      "+test=fab_reset",
      "+test=framing",
      "+test=completion",
      "+test=swizzle",
      "+test=reuse",
      "+test=descriptor",
      "+test=smem_latency",
      "+test=ahb"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/store_engine_ref.sv",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/store_lane/config.mk",
    "sdc": [
      "constraints/store_lane.sdc"
    ]
  },
  "goal": {
    "figure": "bench_sectors_per_lane_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
