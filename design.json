{
  "top": "macroom_ecf",
  "files": [
    "rtl/macroom_pkg.sv",
    "rtl/sync_cell.sv",
    "rtl/reset_sync.sv",
    "rtl/sync_reset.sv",
    "rtl/clock_gate.sv",
    "rtl/config_register.sv",
    "rtl/gain_ram.sv",
    "rtl/atten_ram.sv",
    "rtl/cfg_frontend.sv",
    "rtl/metal_revision.sv",
    "rtl/cfg_regs.sv",
    "rtl/bist_if.sv",
    "rtl/strip_input.sv",
    "rtl/gain_lane.sv",
    "rtl/centroid_divider.sv",
    "rtl/peak_insert.sv",
    "rtl/peak_finder.sv",
    "rtl/triplet_array.sv",
    "rtl/cluster_select.sv",
    "rtl/split_divider.sv",
    "rtl/energy_split.sv",
    "rtl/atten_view.sv",
    "rtl/cluster_output.sv",
    "rtl/macroom_ecf.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_trig",
      "period_ns": 8.0,
      "target_ns": 8.0
    },
    {
      "port": "clk_cfg",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_trig_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_cfg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "macroom_ecf_tb",
    "files": [
      "tb/macroom_ecf_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=regs",
      "+test=reset_trig +seed=2",
      "+test=reset_cfg +seed=3",
      "+test=reset_min +seed=4",
      "+test=handshake +seed=5",
      "+test=protocol",
      "+test=bist",
      "+test=bist_table",
      "+test=corners",
      "+test=split"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/macroom_model.py",
  "macros": [
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_latency_max_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
