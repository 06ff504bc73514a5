{
  "top": "anc_core",
  "files": [],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.176, "target_ns": 1.176},
    {"port": "reg_clk", "period_ns": 5.0, "target_ns": 5.0},
    {"port": "scan_clk", "period_ns": 2.5, "target_ns": 2.5}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "reg_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "anc_core_tb",
    "files": ["tb/anc_core_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": ["+test=workload"]
  },
  "spec": "doc/specification.rst",
  "model": "model/anc_model.py",
  "macros": ["fakeram_256x128", "fakeram7_256x32"],
  "platform": "asap7",
  "flow": {"config": "flow/anc_core/config.mk", "sdc": ["constraints/anc_core.func.sdc"]},
  "goal": {"figure": "bench_iteration_cycles", "claimed": 7},
  "lineage": {"kind": "own", "documents": ["Differential Stochastic Simulated Annealing Processor for Fully Connected 2048-Spin Optimization"]}
}
