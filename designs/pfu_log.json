{
  "top": "pfu_log",
  "files": [
    "rtl/pfu_log.v",
    "rtl/log_*.v",
    "rtl/sram_1p_256x64.v",
    "rtl/sram_1p_64x256.v",
    "rtl/clock_gate.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "pfu_tb",
    "files": [
      "rtl/pfu_top.v",
      "rtl/top_*.v",
      "rtl/reset_sync.v",
      "rtl/sync_cell.v",
      "rtl/droop_thermal_sensor.v",
      "rtl/pfu_slice.v",
      "rtl/slice_*.v",
      "rtl/sram_2p_128x64.v",
      "model/pfu_ref.sv",
      "tb/*.sv"
    ],
    "instance": "dut.u_log",
    "plusargs": [
      "+test=workload",
      "+test=replay",
      "+test=command",
      "+test=full",
      "+test=axi_error",
      "+test=ahb",
      "+test=reset_clk",
      "+test=reset_bridge",
      "+test=filter",
      "+test=sensor",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/pfu_ref.sv",
  "macros": [
    "fakeram_256x64",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/pfu_log/setup.tcl",
    "sdc": [
      "constraints/pfu_log/func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
