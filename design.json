{
  "top": "lanesboro",
  "files": [
    "rtl/*.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.547,
      "target_ns": 8.547
    },
    {
      "port": "host_rx_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "lanesboro_tb",
    "files": [
      "tb/lanesboro_tb.sv",
      "tb/front_end_model.sv",
      "tb/host_link_model.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=chirp_both",
      "+test=fsk_sf9",
      "+test=frames",
      "+test=boot",
      "+test=host_link",
      "+test=lqe",
      "+test=reset_core",
      "+test=reset_link",
      "+test=review",
      "+test=bist",
      "+test=bist_fault +sram_fault=u_work1 +sram_fault_address=300 +sram_fault_bit=17 +sram_fault_value=1"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/lanesboro_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/lanesboro_func.sdc",
      "constraints/lanesboro_at_speed.sdc",
      "constraints/lanesboro_common.sdc"
    ]
  },
  "goal": {
    "figure": "bench_engine_busy_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
