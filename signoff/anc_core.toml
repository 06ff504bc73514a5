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

# POWER
# Supply enters only through bumps on a 50 um grid over the block, VDD and VSS alternating. Each
# bump stands as feed points on the M9 straps under its 16 um pad. scripts/bump_sources.py writes
# the sources from the placed top; run it again whenever the outline or the grid changes.
[power]
workload = "test=workload"
from_ns = "anneal_start_ns"
to_ns = "anneal_end_ns"
sources.VDD = [
  ["M9", 37.000, 34.510], ["M9", 37.000, 40.510], ["M9", 37.000, 46.510], ["M9", 45.000, 34.510], ["M9", 45.000, 40.510], ["M9", 45.000, 46.510],
  ["M9", 133.000, 34.510], ["M9", 133.000, 40.510], ["M9", 133.000, 46.510], ["M9", 141.000, 34.510], ["M9", 141.000, 40.510], ["M9", 141.000, 46.510],
  ["M9", 237.000, 34.510], ["M9", 237.000, 40.510], ["M9", 237.000, 46.510], ["M9", 245.000, 34.510], ["M9", 245.000, 40.510], ["M9", 245.000, 46.510],
  ["M9", 333.000, 34.510], ["M9", 333.000, 40.510], ["M9", 333.000, 46.510], ["M9", 341.000, 34.510], ["M9", 341.000, 40.510], ["M9", 341.000, 46.510],
  ["M9", 437.000, 34.510], ["M9", 437.000, 40.510], ["M9", 437.000, 46.510], ["M9", 445.000, 34.510], ["M9", 445.000, 40.510], ["M9", 445.000, 46.510],
  ["M9", 85.000, 84.510], ["M9", 85.000, 90.510], ["M9", 85.000, 96.510], ["M9", 93.000, 84.510], ["M9", 93.000, 90.510], ["M9", 93.000, 96.510],
  ["M9", 189.000, 84.510], ["M9", 189.000, 90.510], ["M9", 189.000, 96.510], ["M9", 197.000, 84.510], ["M9", 197.000, 90.510], ["M9", 197.000, 96.510],
  ["M9", 285.000, 84.510], ["M9", 285.000, 90.510], ["M9", 285.000, 96.510], ["M9", 293.000, 84.510], ["M9", 293.000, 90.510], ["M9", 293.000, 96.510],
  ["M9", 389.000, 84.510], ["M9", 389.000, 90.510], ["M9", 389.000, 96.510], ["M9", 397.000, 84.510], ["M9", 397.000, 90.510], ["M9", 397.000, 96.510],
  ["M9", 485.000, 84.510], ["M9", 485.000, 90.510], ["M9", 485.000, 96.510], ["M9", 493.000, 84.510], ["M9", 493.000, 90.510], ["M9", 493.000, 96.510],
  ["M9", 37.000, 134.510], ["M9", 37.000, 140.510], ["M9", 37.000, 146.510], ["M9", 45.000, 134.510], ["M9", 45.000, 140.510], ["M9", 45.000, 146.510],
  ["M9", 133.000, 134.510], ["M9", 133.000, 140.510], ["M9", 133.000, 146.510], ["M9", 141.000, 134.510], ["M9", 141.000, 140.510], ["M9", 141.000, 146.510],
  ["M9", 237.000, 134.510], ["M9", 237.000, 140.510], ["M9", 237.000, 146.510], ["M9", 245.000, 134.510], ["M9", 245.000, 140.510], ["M9", 245.000, 146.510],
  ["M9", 333.000, 134.510], ["M9", 333.000, 140.510], ["M9", 333.000, 146.510], ["M9", 341.000, 134.510], ["M9", 341.000, 140.510], ["M9", 341.000, 146.510],
  ["M9", 437.000, 134.510], ["M9", 437.000, 140.510], ["M9", 437.000, 146.510], ["M9", 445.000, 134.510], ["M9", 445.000, 140.510], ["M9", 445.000, 146.510],
  ["M9", 85.000, 184.510], ["M9", 85.000, 190.510], ["M9", 85.000, 196.510], ["M9", 93.000, 184.510], ["M9", 93.000, 190.510], ["M9", 93.000, 196.510],
  ["M9", 189.000, 184.510], ["M9", 189.000, 190.510], ["M9", 189.000, 196.510], ["M9", 197.000, 184.510], ["M9", 197.000, 190.510], ["M9", 197.000, 196.510],
  ["M9", 285.000, 184.510], ["M9", 285.000, 190.510], ["M9", 285.000, 196.510], ["M9", 293.000, 184.510], ["M9", 293.000, 190.510], ["M9", 293.000, 196.510],
  ["M9", 389.000, 184.510], ["M9", 389.000, 190.510], ["M9", 389.000, 196.510], ["M9", 397.000, 184.510], ["M9", 397.000, 190.510], ["M9", 397.000, 196.510],
  ["M9", 485.000, 184.510], ["M9", 485.000, 190.510], ["M9", 485.000, 196.510], ["M9", 493.000, 184.510], ["M9", 493.000, 190.510], ["M9", 493.000, 196.510],
  ["M9", 37.000, 234.510], ["M9", 37.000, 240.510], ["M9", 37.000, 246.510], ["M9", 45.000, 234.510], ["M9", 45.000, 240.510], ["M9", 45.000, 246.510],
  ["M9", 133.000, 234.510], ["M9", 133.000, 240.510], ["M9", 133.000, 246.510], ["M9", 141.000, 234.510], ["M9", 141.000, 240.510], ["M9", 141.000, 246.510],
  ["M9", 237.000, 234.510], ["M9", 237.000, 240.510], ["M9", 237.000, 246.510], ["M9", 245.000, 234.510], ["M9", 245.000, 240.510], ["M9", 245.000, 246.510],
  ["M9", 333.000, 234.510], ["M9", 333.000, 240.510], ["M9", 333.000, 246.510], ["M9", 341.000, 234.510], ["M9", 341.000, 240.510], ["M9", 341.000, 246.510],
  ["M9", 437.000, 234.510], ["M9", 437.000, 240.510], ["M9", 437.000, 246.510], ["M9", 445.000, 234.510], ["M9", 445.000, 240.510], ["M9", 445.000, 246.510],
  ["M9", 85.000, 284.510], ["M9", 85.000, 290.510], ["M9", 85.000, 296.510], ["M9", 93.000, 284.510], ["M9", 93.000, 290.510], ["M9", 93.000, 296.510],
  ["M9", 189.000, 284.510], ["M9", 189.000, 290.510], ["M9", 189.000, 296.510], ["M9", 197.000, 284.510], ["M9", 197.000, 290.510], ["M9", 197.000, 296.510],
  ["M9", 285.000, 284.510], ["M9", 285.000, 290.510], ["M9", 285.000, 296.510], ["M9", 293.000, 284.510], ["M9", 293.000, 290.510], ["M9", 293.000, 296.510],
  ["M9", 389.000, 284.510], ["M9", 389.000, 290.510], ["M9", 389.000, 296.510], ["M9", 397.000, 284.510], ["M9", 397.000, 290.510], ["M9", 397.000, 296.510],
  ["M9", 485.000, 284.510], ["M9", 485.000, 290.510], ["M9", 485.000, 296.510], ["M9", 493.000, 284.510], ["M9", 493.000, 290.510], ["M9", 493.000, 296.510],
]
sources.VSS = [
  ["M9", 89.000, 34.510], ["M9", 89.000, 40.510], ["M9", 89.000, 46.510], ["M9", 97.000, 34.510], ["M9", 97.000, 40.510], ["M9", 97.000, 46.510],
  ["M9", 185.000, 34.510], ["M9", 185.000, 40.510], ["M9", 185.000, 46.510], ["M9", 193.000, 34.510], ["M9", 193.000, 40.510], ["M9", 193.000, 46.510],
  ["M9", 289.000, 34.510], ["M9", 289.000, 40.510], ["M9", 289.000, 46.510], ["M9", 297.000, 34.510], ["M9", 297.000, 40.510], ["M9", 297.000, 46.510],
  ["M9", 385.000, 34.510], ["M9", 385.000, 40.510], ["M9", 385.000, 46.510], ["M9", 393.000, 34.510], ["M9", 393.000, 40.510], ["M9", 393.000, 46.510],
  ["M9", 489.000, 34.510], ["M9", 489.000, 40.510], ["M9", 489.000, 46.510], ["M9", 497.000, 34.510], ["M9", 497.000, 40.510], ["M9", 497.000, 46.510],
  ["M9", 33.000, 84.510], ["M9", 33.000, 90.510], ["M9", 33.000, 96.510], ["M9", 41.000, 84.510], ["M9", 41.000, 90.510], ["M9", 41.000, 96.510],
  ["M9", 137.000, 84.510], ["M9", 137.000, 90.510], ["M9", 137.000, 96.510], ["M9", 145.000, 84.510], ["M9", 145.000, 90.510], ["M9", 145.000, 96.510],
  ["M9", 233.000, 84.510], ["M9", 233.000, 90.510], ["M9", 233.000, 96.510], ["M9", 241.000, 84.510], ["M9", 241.000, 90.510], ["M9", 241.000, 96.510],
  ["M9", 337.000, 84.510], ["M9", 337.000, 90.510], ["M9", 337.000, 96.510], ["M9", 345.000, 84.510], ["M9", 345.000, 90.510], ["M9", 345.000, 96.510],
  ["M9", 433.000, 84.510], ["M9", 433.000, 90.510], ["M9", 433.000, 96.510], ["M9", 441.000, 84.510], ["M9", 441.000, 90.510], ["M9", 441.000, 96.510],
  ["M9", 89.000, 134.510], ["M9", 89.000, 140.510], ["M9", 89.000, 146.510], ["M9", 97.000, 134.510], ["M9", 97.000, 140.510], ["M9", 97.000, 146.510],
  ["M9", 185.000, 134.510], ["M9", 185.000, 140.510], ["M9", 185.000, 146.510], ["M9", 193.000, 134.510], ["M9", 193.000, 140.510], ["M9", 193.000, 146.510],
  ["M9", 289.000, 134.510], ["M9", 289.000, 140.510], ["M9", 289.000, 146.510], ["M9", 297.000, 134.510], ["M9", 297.000, 140.510], ["M9", 297.000, 146.510],
  ["M9", 385.000, 134.510], ["M9", 385.000, 140.510], ["M9", 385.000, 146.510], ["M9", 393.000, 134.510], ["M9", 393.000, 140.510], ["M9", 393.000, 146.510],
  ["M9", 489.000, 134.510], ["M9", 489.000, 140.510], ["M9", 489.000, 146.510], ["M9", 497.000, 134.510], ["M9", 497.000, 140.510], ["M9", 497.000, 146.510],
  ["M9", 33.000, 184.510], ["M9", 33.000, 190.510], ["M9", 33.000, 196.510], ["M9", 41.000, 184.510], ["M9", 41.000, 190.510], ["M9", 41.000, 196.510],
  ["M9", 137.000, 184.510], ["M9", 137.000, 190.510], ["M9", 137.000, 196.510], ["M9", 145.000, 184.510], ["M9", 145.000, 190.510], ["M9", 145.000, 196.510],
  ["M9", 233.000, 184.510], ["M9", 233.000, 190.510], ["M9", 233.000, 196.510], ["M9", 241.000, 184.510], ["M9", 241.000, 190.510], ["M9", 241.000, 196.510],
  ["M9", 337.000, 184.510], ["M9", 337.000, 190.510], ["M9", 337.000, 196.510], ["M9", 345.000, 184.510], ["M9", 345.000, 190.510], ["M9", 345.000, 196.510],
  ["M9", 433.000, 184.510], ["M9", 433.000, 190.510], ["M9", 433.000, 196.510], ["M9", 441.000, 184.510], ["M9", 441.000, 190.510], ["M9", 441.000, 196.510],
  ["M9", 89.000, 234.510], ["M9", 89.000, 240.510], ["M9", 89.000, 246.510], ["M9", 97.000, 234.510], ["M9", 97.000, 240.510], ["M9", 97.000, 246.510],
  ["M9", 185.000, 234.510], ["M9", 185.000, 240.510], ["M9", 185.000, 246.510], ["M9", 193.000, 234.510], ["M9", 193.000, 240.510], ["M9", 193.000, 246.510],
  ["M9", 289.000, 234.510], ["M9", 289.000, 240.510], ["M9", 289.000, 246.510], ["M9", 297.000, 234.510], ["M9", 297.000, 240.510], ["M9", 297.000, 246.510],
  ["M9", 385.000, 234.510], ["M9", 385.000, 240.510], ["M9", 385.000, 246.510], ["M9", 393.000, 234.510], ["M9", 393.000, 240.510], ["M9", 393.000, 246.510],
  ["M9", 489.000, 234.510], ["M9", 489.000, 240.510], ["M9", 489.000, 246.510], ["M9", 497.000, 234.510], ["M9", 497.000, 240.510], ["M9", 497.000, 246.510],
  ["M9", 33.000, 284.510], ["M9", 33.000, 290.510], ["M9", 33.000, 296.510], ["M9", 41.000, 284.510], ["M9", 41.000, 290.510], ["M9", 41.000, 296.510],
  ["M9", 137.000, 284.510], ["M9", 137.000, 290.510], ["M9", 137.000, 296.510], ["M9", 145.000, 284.510], ["M9", 145.000, 290.510], ["M9", 145.000, 296.510],
  ["M9", 233.000, 284.510], ["M9", 233.000, 290.510], ["M9", 233.000, 296.510], ["M9", 241.000, 284.510], ["M9", 241.000, 290.510], ["M9", 241.000, 296.510],
  ["M9", 337.000, 284.510], ["M9", 337.000, 290.510], ["M9", 337.000, 296.510], ["M9", 345.000, 284.510], ["M9", 345.000, 290.510], ["M9", 345.000, 296.510],
  ["M9", 433.000, 284.510], ["M9", 433.000, 290.510], ["M9", 433.000, 296.510], ["M9", 441.000, 284.510], ["M9", 441.000, 290.510], ["M9", 441.000, 296.510],
]
