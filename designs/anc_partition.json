{
  "top": "anc_partition",
  "files": [],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.176, "target_ns": 1.176}
  ],
  "reset": {"port": "rst", "active": "high", "sync": true},
  "bench": {
    "top": "anc_core_tb",
    "files": ["tb/anc_core_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "instance": "dut.u_part0",
    "plusargs": ["+test=workload"]
  },
  "spec": "doc/specification.rst",
  "model": "model/anc_model.py",
  "macros": ["fakeram_256x128"],
  "platform": "asap7",
  "flow": {"config": "flow/anc_partition/config.mk", "sdc": ["constraints/anc_partition.func.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": ["Differential Stochastic Simulated Annealing Processor for Fully Connected 2048-Spin Optimization"]}
}
