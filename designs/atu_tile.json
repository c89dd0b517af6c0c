{
  "top": "atu_tile",
  "files": [
    "rtl/atu_pkg.sv",
    "rtl/atu_clock_gate.sv",
    "rtl/atu_csa.sv",
    "rtl/atu_pow2_table.sv",
    "rtl/atu_subset_table.sv",
    "rtl/atu_key_lane.sv",
    "rtl/atu_score_scale.sv",
    "rtl/atu_softmax.sv",
    "rtl/atu_value_accum.sv",
    "rtl/atu_tile_io.sv",
    "rtl/atu_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8333,
      "target_ns": 0.8333
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "atu_tb",
    "files": [
      "rtl/atu_reset_sync.sv",
      "rtl/atu_kv_ingress.sv",
      "rtl/atu_tile_spine.sv",
      "rtl/atu_query_quant.sv",
      "rtl/atu_table_build.sv",
      "rtl/atu_sequencer.sv",
      "rtl/atu_readout_chain.sv",
      "rtl/atu_normalize.sv",
      "rtl/atu_status.sv",
      "rtl/atu_axil_regs.sv",
      "rtl/atu_top.sv",
      "tb/atu_tb.sv"
    ],
    "instance": "dut.u_tile_0",
    "inc": [],
    "data": [
      "tests/cases"
    ],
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
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/atu_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/atu_tile/config.mk",
    "sdc": [
      "constraints/atu_tile.func.sdc"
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
