{
  "top": "anc_core",
  "files": [
    "build/eco/source/rtl/anc_core.v",
    "build/eco/source/rtl/anc_acceptance_unit.v",
    "build/eco/source/rtl/anc_clock_gate.v",
    "build/eco/source/rtl/anc_clock_mux.v",
    "build/eco/source/rtl/anc_energy.v",
    "build/eco/source/rtl/anc_field_adder.v",
    "build/eco/source/rtl/anc_flip_pick.v",
    "build/eco/source/rtl/anc_forced_scan.v",
    "build/eco/source/rtl/anc_lane_group.v",
    "build/eco/source/rtl/anc_lane_pair.v",
    "build/eco/source/rtl/anc_load_engine.v",
    "build/eco/source/rtl/anc_memory_access.v",
    "build/eco/source/rtl/anc_partition.v",
    "build/eco/source/rtl/anc_priority_match.v",
    "build/eco/source/rtl/anc_priority_select.v",
    "build/eco/source/rtl/anc_priority_tree.v",
    "build/eco/source/rtl/anc_random_source.v",
    "build/eco/source/rtl/anc_register_crossing.v",
    "build/eco/source/rtl/anc_register_file.v",
    "build/eco/source/rtl/anc_register_port.v",
    "build/eco/source/rtl/anc_reset_sync.v",
    "build/eco/source/rtl/anc_run_counters.v",
    "build/eco/source/rtl/anc_run_sequencer.v",
    "build/eco/source/rtl/anc_shift_rotation.v",
    "build/eco/source/rtl/anc_sram_256x128.v",
    "build/eco/source/rtl/anc_sram_256x32.v",
    "build/eco/source/rtl/anc_stream_pipeline.v",
    "build/eco/source/rtl/anc_sync2.v",
    "build/eco/source/rtl/anc_threshold_table.v"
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
      "build/eco/source/tb/anc_core_tb.sv"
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
      "+test=scan",
      "+test=memory_write"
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
    "config": "grades/850m/anc_core.mk",
    "sdc": [
      "grades/850m/anc_core.func.sdc"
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
