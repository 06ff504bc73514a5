{
  "top": "anc_core",
  "files": [
    "rtl/anc_core.v",
    "rtl/anc_acceptance_unit.v",
    "rtl/anc_clock_gate.v",
    "rtl/anc_clock_mux.v",
    "rtl/anc_energy.v",
    "rtl/anc_field_adder.v",
    "rtl/anc_flip_pick.v",
    "rtl/anc_forced_scan.v",
    "rtl/anc_lane_group.v",
    "rtl/anc_lane_pair.v",
    "rtl/anc_load_engine.v",
    "rtl/anc_memory_access.v",
    "rtl/anc_partition.v",
    "rtl/anc_priority_match.v",
    "rtl/anc_priority_select.v",
    "rtl/anc_priority_tree.v",
    "rtl/anc_random_source.v",
    "rtl/anc_register_crossing.v",
    "rtl/anc_register_file.v",
    "rtl/anc_register_port.v",
    "rtl/anc_reset_sync.v",
    "rtl/anc_run_counters.v",
    "rtl/anc_run_sequencer.v",
    "rtl/anc_shift_rotation.v",
    "rtl/anc_sram_256x128.v",
    "rtl/anc_sram_256x32.v",
    "rtl/anc_stream_pipeline.v",
    "rtl/anc_sync2.v",
    "rtl/anc_threshold_table.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "reg_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    },
    {
      "port": "scan_clk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "anc_core_tb",
    "files": [
      "tb/anc_core_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=anneal",
      "+test=anneal_other",
      "+test=forced",
      "+test=control",
      "+test=stream",
      "+test=scan"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/anc_model.py",
  "macros": [
    "anc_partition",
    "fakeram_256x128",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/anc_core/config.mk",
    "sdc": [
      "constraints/anc_core.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_iteration_cycles",
    "claimed": 7
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Differential Stochastic Simulated Annealing Processor for Fully Connected 2048-Spin Optimization"
    ]
  }
}