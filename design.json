{
  "top": "atu_top",
  "files": [
    "rtl/atu_pkg.sv",
    "rtl/atu_clock_gate.sv",
    "rtl/atu_activity_window.sv",
    "rtl/atu_reset_sync.sv",
    "rtl/atu_csa.sv",
    "rtl/atu_subset_table.sv",
    "rtl/atu_key_lane.sv",
    "rtl/atu_score_scale.sv",
    "rtl/atu_pow2_table.sv",
    "rtl/atu_softmax.sv",
    "rtl/atu_value_accum.sv",
    "rtl/atu_tile_io.sv",
    "rtl/atu_tile.sv",
    "rtl/atu_kv_ingress.sv",
    "rtl/atu_tile_spine.sv",
    "rtl/atu_query_quant.sv",
    "rtl/atu_table_build.sv",
    "rtl/atu_sequencer.sv",
    "rtl/atu_readout_chain.sv",
    "rtl/atu_normalize.sv",
    "rtl/atu_status.sv",
    "rtl/atu_axil_regs.sv",
    "rtl/atu_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8333,
      "target_ns": 0.8333
    },
    {
      "port": "axil_clk",
      "period_ns": 1.6666,
      "target_ns": 1.6666
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "axil_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "atu_tb",
    "files": [
      "tb/atu_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "timescale": "1ns/1ps",
    "seconds": 10,
    "plusargs": [
      "+test=sustained",
      "+test=power_virus",
      "+test=reset_core",
      "+test=reset_axil",
      "+test=reset_both",
      "+test=reset_both +verilator+rand+reset+2 +verilator+seed+7",
      "+test=stream_errors",
      "+test=stalls +seed=3",
      "+test=key_end_late",
      "+test=axil",
      "+test=random",
      "+test=value_scale"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/atu_model.py",
  "macros": [
    "atu_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/atu_top/config.mk",
    "sdc": [
      "constraints/atu_top.func.sdc"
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
