{
  "top": "maloja_pce",
  "files": [
    "rtl/maloja_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/sample_ram.sv",
    "rtl/ephemeris_ram.sv",
    "rtl/maloja_pce.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 0.904225, "target_ns": 0.904225},
    {"port": "clk_rf", "period_ns": 4.06901, "target_ns": 4.06901},
    {"port": "clk_gnss", "period_ns": 6.10948, "target_ns": 6.10948}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "rf_rst_n", "active": "low", "sync": false},
    {"port": "gnss_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "maloja_pce_tb",
    "files": ["tb/maloja_pce_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": ["+test=workload"]
  },
  "spec": "doc/interface.rst",
  "model": "model/maloja_model.py",
  "macros": ["fakeregfile_128x64", "fakeram_256x64"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
