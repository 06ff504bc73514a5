include = ["signoff/anc_core.limits.toml", "signoff/anc_core.common.toml"]
design = "grades/1g/anc_core.json"

[vars]
func_sdc = "grades/1g/anc_core.func.sdc"
partition = "build/anc_partition_1g/results/asap7/anc_partition/base"

[files]
synth = "build/anc_core_1g/results/asap7/anc_core/base/1_2_yosys.v"
odb = "build/anc_core_1g/results/asap7/anc_core/base/6_final.odb"
gds = "build/anc_core_1g/results/asap7/anc_core/base/6_final.gds"

# RELEASE 1.0'S OUTLINE AND PINS
# The grade drops into the chip's floorplan in place of release 1.0, so its LEF and pin table,
# written by make handoff-physical before sign-off, equal release 1.0's
[[rebuilt]]
committed = "designs/release-1.0/anc_core.lef"
built = "build/handoff/anc_core_1g/lef/anc_core.lef"

[[rebuilt]]
committed = "designs/release-1.0/anc_core.pins.rst"
built = "build/handoff/anc_core_1g/anc_core.pins.rst"

# GRADE GOALS
# Seven cycles an iteration at 1.0 ns
[[goal]]
figure = "iteration_ns"
value = "bench_iteration_cycles * period_ns"
max = 7.0
