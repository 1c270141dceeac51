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
      "+test=workload +sram_fault=u_work0 +sram_fault_bist +sram_fault_address=0 +sram_fault_bit=0 +sram_fault_value=1",
      "+test=chirp_both +sram_fault=u_cond_a.u_capture +sram_fault_bist +sram_fault_address=511 +sram_fault_bit=31 +sram_fault_value=0",
      "+test=fsk_sf9 +sram_fault=u_cond_b.u_capture +sram_fault_bist +sram_fault_address=256 +sram_fault_bit=16 +sram_fault_value=1",
      "+test=frames +sram_fault=u_work2 +sram_fault_bist +sram_fault_address=85 +sram_fault_bit=7 +sram_fault_value=0",
      "+test=boot +sram_fault=u_sine_chirp +sram_fault_bist +sram_fault_address=255 +sram_fault_bit=15 +sram_fault_value=1",
      "+test=host_link +sram_fault=u_packet_buffer +sram_fault_bist +sram_fault_address=128 +sram_fault_bit=24 +sram_fault_value=0",
      "+test=lqe +sram_fault=u_work3 +sram_fault_bist +sram_fault_address=170 +sram_fault_bit=9 +sram_fault_value=1",
      "+test=reset_core +sram_fault=u_sine_twiddle +sram_fault_bist +sram_fault_address=1 +sram_fault_bit=30 +sram_fault_value=0",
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
