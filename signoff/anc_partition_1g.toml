include = ["signoff/anc_partition.limits.toml", "signoff/anc_partition.common.toml"]
design = "grades/1g/anc_partition.json"

[vars]
func_sdc = "grades/1g/anc_partition.func.sdc"
# An earlier database can be judged while working, for example -D stage=4_cts --only power,ir
stage = "6_final"

[files]
synth = "build/anc_partition_1g/results/asap7/anc_partition/base/1_2_yosys.v"
odb = "build/anc_partition_1g/results/asap7/anc_partition/base/$stage.odb"
gds = "build/anc_partition_1g/results/asap7/anc_partition/base/6_final.gds"

# Port budgets of the 1.0 GHz grade, section Port budgets of the specification
[[timing.port]]
name = ["flip_*", "ctl_*", "load_we", "load_re", "load_field", "load_addr*", "load_data*", "rst"]
modes = ["func"]
input_ns = [0.0, 0.47]

[[timing.port]]
name = ["cand_*"]
modes = ["func"]
output_ns = [0.0, 0.68]

[[timing.port]]
name = ["load_rdata*"]
modes = ["func"]
output_ns = [0.0, 0.47]

# GRADE GOALS
# Seven cycles an iteration at 1.0 ns
[[goal]]
figure = "iteration_ns"
value = "bench_iteration_cycles * period_ns"
max = 7.0
