include = ["signoff/anc_partition.limits.toml", "signoff/anc_partition.common.toml"]
design = "designs/anc_partition.json"

[vars]
func_sdc = "constraints/anc_partition.func.sdc"

[files]
synth = "build/anc_partition/results/asap7/anc_partition/base/1_2_yosys.v"
odb = "build/anc_partition/results/asap7/anc_partition/base/6_final.odb"
gds = "build/anc_partition/results/asap7/anc_partition/base/6_final.gds"

# Port budgets of the specification, section Port budgets. The synchronous reset is registered
# in the top like flip_*, so it takes their budget.
[[timing.port]]
name = ["flip_*", "ctl_*", "load_we", "load_re", "load_field", "load_addr*", "load_data*", "rst"]
modes = ["func"]
input_ns = [0.0, 0.55]

[[timing.port]]
name = ["cand_*"]
modes = ["func"]
output_ns = [0.0, 0.80]

[[timing.port]]
name = ["load_rdata*"]
modes = ["func"]
output_ns = [0.0, 0.55]
