{
  "top": "cmm_slice",
  "files": [
    "rtl/cmm_clock_gate.v",
    "rtl/cmm_map_ram.v",
    "rtl/cmm_path_ram.v",
    "rtl/cmm_intake.v",
    "rtl/cmm_xaddr.v",
    "rtl/cmm_mapbuf.v",
    "rtl/cmm_window.v",
    "rtl/cmm_decide.v",
    "rtl/cmm_slice.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "sorell_cmm_tb",
    "files": [
      "rtl/cmm_rx_phy.v",
      "rtl/cmm_reset.v",
      "rtl/cmm_phy_if.v",
      "rtl/cmm_distrib.v",
      "rtl/cmm_cfg.v",
      "rtl/cmm_merge.v",
      "rtl/sorell_cmm.v",
      "tb/cmm_phy_feed_pkg.sv",
      "model/cmm_ref_pkg.sv",
      "tb/sorell_cmm_tb.sv"
    ],
    "instance": "dut.u_slice0",
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=reset",
      "+test=frames",
      "+test=packets",
      "+test=order",
      "+test=edges",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3",
      "+test=random +seed=4"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/cmm_ref_pkg.sv",
  "macros": [
    "fakeram7_128x64",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/cmm_slice/setup.tcl",
    "sdc": [
      "constraints/cmm_slice_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_results_per_cycle",
    "claimed": 1.0
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
