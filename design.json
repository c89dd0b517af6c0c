{
  "top": "atu_top",
  "files": [
    "rtl/atu_pkg.sv",
    "rtl/atu_clock_gate.sv",
    "rtl/atu_reset_sync.sv",
    "rtl/atu_tile.sv",
    "rtl/atu_top.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.8333, "target_ns": 0.8333},
    {"port": "axil_clk", "period_ns": 1.6666, "target_ns": 1.6666}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "axil_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "atu_tb",
    "files": ["tb/atu_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": ["+test=sustained"]
  },
  "spec": "doc/specification.rst",
  "model": "model/atu_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {"config": "flow/atu_top/config.mk", "sdc": ["constraints/atu_top.func.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
