{
  "top": "mcdi",
  "files": ["rtl/mcdi_pkg.sv"],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 0.909, "target_ns": 0.909},
    {"port": "axil_clk", "period_ns": 1.818, "target_ns": 1.818}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "axil_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "mcdi_tb",
    "files": ["tb/models/fakeram7_128x64.sv", "tb/models/fakeram_256x64.sv", "tb/mcdi_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": ["+test=workload"]
  },
  "spec": "doc/spec.rst",
  "model": "model/mcdi_model.py",
  "macros": ["fakeram7_128x64", "fakeram_256x64"],
  "platform": "asap7",
  "flow": {"config": "Makefile", "sdc": ["constraints/mcdi_func.sdc"]},
  "goal": {"figure": "bench_cycles_per_block", "claimed": null},
  "lineage": {"kind": "own", "documents": ["Sensor-aided block matching algorithm for translational motion estimation through a depth map"]}
}
