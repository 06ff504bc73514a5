include = "signoff/anc_partition.limits.toml"
design = "designs/anc_partition.json"

[[macro]]
name = "fakeram_256x128"

# The partition is tested where it stands, by the top's bench, which needs the top's SRAMs too
[[macro]]
name = "fakeram7_256x32"

[[mode]]
name = "func"
sdc = ["constraints/anc_partition.func.sdc", "constraints/anc_partition.func_signoff.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/anc_partition.shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/anc_partition.capture.sdc"]

[files]
synth = "build/anc_partition/results/asap7/anc_partition/base/1_2_yosys.v"
odb = "build/anc_partition/results/asap7/anc_partition/base/6_final.odb"
gds = "build/anc_partition/results/asap7/anc_partition/base/6_final.gds"

# Activity of the sustained anneal, between the bench's own marks of its start and end
[power]
workload = "test=workload"
from_ns = "anneal_start_ns"
to_ns = "anneal_end_ns"

# offset_term is the negated sum of the 12-bit offset and 4104, so its bits 14 and 15 are 1 from
# the first clock on, and synthesis ties them off. Only their power-up value differs.
[[retimed]]
registers = ["g_group[0].u_lanes.g_pair[0].u_pair.offset_term[14]", "g_group[0].u_lanes.g_pair[0].u_pair.offset_term[15]"]
reason = "bits 14 and 15 of offset_term are constant 1 after the first clock, and synthesis replaces the two registers by ties"

[[inserted]]
ports = ["scan_in*", "scan_out*"]
hold = { scan_en = 0 }
stage = "layout"
reason = "flops become scan flops after the floorplan and are stitched into eight chains after global placement; the RTL ties scan_out low"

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

# Chain inputs drive no timed path in functional mode and keep the scan budget there
[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.0, 1.25]

[[timing.port]]
name = ["*"]
modes = ["shift", "capture"]
input_ns = [0.0, 1.25]
output_ns = [0.0, 1.25]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0
