[[macro]]
name = "fakeram_256x128"

# The partition is tested where it stands, by the top's bench, which needs the top's SRAMs too
[[macro]]
name = "fakeram7_256x32"

# The func constraints are each grade's own ($func_sdc); func stays the first, main mode
[[mode]]
name = "func"
sdc = ["$func_sdc", "constraints/anc_partition.func_signoff.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/anc_partition.shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/anc_partition.capture.sdc"]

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
