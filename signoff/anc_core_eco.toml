include = ["signoff/anc_core.limits.toml", "signoff/anc_core.common.toml"]
design = "eco/anc_core.json"

[vars]
func_sdc = "constraints/anc_core.func.sdc"
partition = "build/anc_partition/results/asap7/anc_partition/base"

[files]
synth = "build/anc_core_eco/results/asap7/anc_core/base/1_2_yosys.v"
odb = "build/anc_core_eco/results/asap7/anc_core/base/6_final.odb"
gds = "build/anc_core_eco/results/asap7/anc_core/base/6_final.gds"

# FROZEN
# Release 1.0's final top (run t8) is the start. The patch removes no cell and moves none;
# spacer and decap cells are taken out and put back around the new cells, and sign-off counts
# no spacer as a cell.
[frozen]
start = "build/anc_core/results/asap7/anc_core/base/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
reason = "release 1.1 is a functional ECO on release 1.0's routed top; the partitions, ports and placement stay as released"

# ECO SIZE
# Set before the first ECO run from the patched RTL's synthesis, which is 198 cells larger than
# 1.0's (15,894 to 16,092 cells). The rerouted nets are held to two a synthesized cell.
[[goal]]
figure = "cells_added"
max = 198

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 396
