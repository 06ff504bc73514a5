include = "signoff/anc_core.limits.toml"
design = "designs/anc_core.json"

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram7_256x32"

[vars]
partition = "build/anc_partition/results/asap7/anc_partition/base"

[[mode]]
name = "func"
sdc = ["constraints/anc_core.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/anc_core.shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/anc_core.capture.sdc"]

[files]
synth = "build/anc_core/results/asap7/anc_core/base/1_2_yosys.v"
odb = "build/anc_core/results/asap7/anc_core/base/6_final.odb"
gds = "build/anc_core/results/asap7/anc_core/base/6_final.gds"

[[macro]]
name = "anc_partition"
lef = "$partition/anc_partition.lef"
gds = "$partition/6_final.gds"
lib = { slow = "$partition/anc_partition_slow.lib", typical = "$partition/anc_partition_typ.lib", fast = "$partition/anc_partition_fast.lib" }

# REGISTER PORT CROSSING
[[crossing]]
scheme = "synchroniser"
from = ["u_register_port/request$*"]
reason = "reg_req, registered on reg_clk, enters the core clock through anc_sync2"

[[crossing]]
scheme = "synchroniser"
from = ["u_register_crossing/acknowledge$*"]
reason = "the acknowledge returns to reg_clk through anc_sync2"

[[crossing]]
scheme = "qualified"
from = ["u_register_port/request_write$*", "u_register_port/request_address*", "u_register_port/request_wdata*"]
reason = "the request fields are held while the request is open and taken on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_register_crossing/read_hold*"]
reason = "the read data is held while the acknowledge is high and taken on the synchronized acknowledge"

# RESETS
[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
modes = ["func"]
reason = "each reset enters a two-flop anc_reset_sync in every domain that it clears"

[[crossing]]
scheme = "other"
from = ["rst_n", "reg_rst_n"]
modes = ["shift", "capture"]
reason = "test_mode bypasses the reset synchronizers, and the resets are timed as scan_clk inputs"

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's chain segments are stitched after global placement, between scan_in and the partitions"
