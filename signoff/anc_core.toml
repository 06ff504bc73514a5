include = ["signoff/anc_core.limits.toml", "signoff/anc_core.common.toml"]
design = "designs/anc_core.json"

[vars]
func_sdc = "constraints/anc_core.func.sdc"
partition = "build/anc_partition/results/asap7/anc_partition/base"

[files]
synth = "build/anc_core/results/asap7/anc_core/base/1_2_yosys.v"
odb = "build/anc_core/results/asap7/anc_core/base/6_final.odb"
gds = "build/anc_core/results/asap7/anc_core/base/6_final.gds"
