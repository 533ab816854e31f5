{
  "top": "pfu_slice",
  "files": [
    "rtl/pfu_slice.v",
    "rtl/slice_*.v",
    "rtl/sram_2p_128x64.v",
    "rtl/sram_1p_256x64.v",
    "rtl/clock_gate.v",
    "rtl/sync_cell.v"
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
      "rtl/droop_thermal_sensor.v",
      "rtl/pfu_log.v",
      "rtl/log_*.v",
      "rtl/sram_1p_64x256.v",
      "model/pfu_ref.sv",
      "tb/*.sv"
    ],
    "instance": "dut.u_slice0",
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
    "fakeregfile_128x64",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/pfu_slice/setup.tcl",
    "sdc": [
      "constraints/pfu_slice/func.sdc"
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
