[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram7_256x32"

# The func constraints are each grade's own ($func_sdc); func stays the first, main mode
[[mode]]
name = "func"
sdc = ["$func_sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/anc_core.shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/anc_core.capture.sdc"]

[[macro]]
name = "anc_partition"
lef = "$partition/anc_partition.lef"
gds = "$partition/6_final.gds"
lib = { slow = "$partition/anc_partition_slow.lib", typical = "$partition/anc_partition_typ.lib", fast = "$partition/anc_partition_fast.lib" }

# STREAM PORT REGISTERS
# The stream's first and last stages take a clock branch of their own, at most 350 ps from clk at
# SS as the neighbouring cores' stream registers are; the rest of the top is balanced with the
# partitions' internal latency, about twice that (Clocks in the specification).
[[timing.offset]]
name = ["u_stream/stage1*", "u_stream/stage4*"]
reason = "the stream port registers are clocked apart from the top's other registers, on their own branch at most 350 ps from clk, to meet the neighbouring cores"

# UNREAD INPUTS
# The register map decodes word addresses in reg_addr[8:2]; the interface document (section
# Register port) has bits 1:0 ignored and addresses wrapping at 0x200.
[[allow]]
what = "unread_input"
names = ["reg_addr[0]", "reg_addr[1]", "reg_addr[9]", "reg_addr[10]", "reg_addr[11]", "reg_addr[12]", "reg_addr[13]", "reg_addr[14]", "reg_addr[15]", "reg_addr[16]", "reg_addr[17]", "reg_addr[18]", "reg_addr[19]", "reg_addr[20]", "reg_addr[21]", "reg_addr[22]", "reg_addr[23]", "reg_addr[24]", "reg_addr[25]", "reg_addr[26]", "reg_addr[27]", "reg_addr[28]", "reg_addr[29]", "reg_addr[30]", "reg_addr[31]"]
reason = "reg_addr bits 1:0 and 31:9 are ignored by the register port, as the interface document specifies"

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
# The segments end on the partitions' scan_in pins, which the RTL ties to the scan_in ports. A
# partition reads scan_in only at its first scan flops' scan inputs, which scan_en = 0 deselects,
# and its own RTL reads none; so functional mode compares the partitions' inputs with those pins
# held, and the registers that now drive them are compared as registers.
[[inserted]]
hold = { scan_en = 0, test_mode = 0, "u_part*/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's chain segments are stitched after global placement, between scan_in and the partitions, whose scan_in pins functional mode leaves unread"

# POWER
# Supply enters only through bumps on a 50 um grid over the block, VDD and VSS alternating. Each
# bump stands as feed points on the M9 straps under its 16 um pad. scripts/bump_sources.py writes
# the sources from the placed top; run it again whenever the outline or the grid changes.
[power]
workload = "test=workload"
from_ns = "anneal_start_ns"
to_ns = "anneal_end_ns"
sources.VDD = [
  ["M9", 31.896, 34.510], ["M9", 31.896, 40.510], ["M9", 31.896, 46.510], ["M9", 38.146, 34.510], ["M9", 38.146, 40.510], ["M9", 38.146, 46.510], ["M9", 44.396, 34.510], ["M9", 44.396, 40.510], ["M9", 44.396, 46.510],
  ["M9", 131.896, 34.510], ["M9", 131.896, 40.510], ["M9", 131.896, 46.510], ["M9", 138.146, 34.510], ["M9", 138.146, 40.510], ["M9", 138.146, 46.510], ["M9", 144.396, 34.510], ["M9", 144.396, 40.510], ["M9", 144.396, 46.510],
  ["M9", 231.896, 34.510], ["M9", 231.896, 40.510], ["M9", 231.896, 46.510], ["M9", 238.146, 34.510], ["M9", 238.146, 40.510], ["M9", 238.146, 46.510], ["M9", 244.396, 34.510], ["M9", 244.396, 40.510], ["M9", 244.396, 46.510],
  ["M9", 331.896, 34.510], ["M9", 331.896, 40.510], ["M9", 331.896, 46.510], ["M9", 338.146, 34.510], ["M9", 338.146, 40.510], ["M9", 338.146, 46.510], ["M9", 344.396, 34.510], ["M9", 344.396, 40.510], ["M9", 344.396, 46.510],
  ["M9", 431.896, 34.510], ["M9", 431.896, 40.510], ["M9", 431.896, 46.510], ["M9", 438.146, 34.510], ["M9", 438.146, 40.510], ["M9", 438.146, 46.510], ["M9", 444.396, 34.510], ["M9", 444.396, 40.510], ["M9", 444.396, 46.510],
  ["M9", 81.896, 84.510], ["M9", 81.896, 90.510], ["M9", 81.896, 96.510], ["M9", 88.146, 84.510], ["M9", 88.146, 90.510], ["M9", 88.146, 96.510], ["M9", 94.396, 84.510], ["M9", 94.396, 90.510], ["M9", 94.396, 96.510],
  ["M9", 181.896, 84.510], ["M9", 181.896, 90.510], ["M9", 181.896, 96.510], ["M9", 188.146, 84.510], ["M9", 188.146, 90.510], ["M9", 188.146, 96.510], ["M9", 194.396, 84.510], ["M9", 194.396, 90.510], ["M9", 194.396, 96.510],
  ["M9", 281.896, 84.510], ["M9", 281.896, 90.510], ["M9", 281.896, 96.510], ["M9", 288.146, 84.510], ["M9", 288.146, 90.510], ["M9", 288.146, 96.510], ["M9", 294.396, 84.510], ["M9", 294.396, 90.510], ["M9", 294.396, 96.510],
  ["M9", 381.896, 84.510], ["M9", 381.896, 90.510], ["M9", 381.896, 96.510], ["M9", 388.146, 84.510], ["M9", 388.146, 90.510], ["M9", 388.146, 96.510], ["M9", 394.396, 84.510], ["M9", 394.396, 90.510], ["M9", 394.396, 96.510],
  ["M9", 481.896, 84.510], ["M9", 481.896, 90.510], ["M9", 481.896, 96.510], ["M9", 488.146, 84.510], ["M9", 488.146, 90.510], ["M9", 488.146, 96.510], ["M9", 494.396, 84.510], ["M9", 494.396, 90.510], ["M9", 494.396, 96.510],
  ["M9", 31.896, 134.510], ["M9", 31.896, 140.510], ["M9", 31.896, 146.510], ["M9", 38.146, 134.510], ["M9", 38.146, 140.510], ["M9", 38.146, 146.510], ["M9", 44.396, 134.510], ["M9", 44.396, 140.510], ["M9", 44.396, 146.510],
  ["M9", 131.896, 134.510], ["M9", 131.896, 140.510], ["M9", 131.896, 146.510], ["M9", 138.146, 134.510], ["M9", 138.146, 140.510], ["M9", 138.146, 146.510], ["M9", 144.396, 134.510], ["M9", 144.396, 140.510], ["M9", 144.396, 146.510],
  ["M9", 231.896, 134.510], ["M9", 231.896, 140.510], ["M9", 231.896, 146.510], ["M9", 238.146, 134.510], ["M9", 238.146, 140.510], ["M9", 238.146, 146.510], ["M9", 244.396, 134.510], ["M9", 244.396, 140.510], ["M9", 244.396, 146.510],
  ["M9", 331.896, 134.510], ["M9", 331.896, 140.510], ["M9", 331.896, 146.510], ["M9", 338.146, 134.510], ["M9", 338.146, 140.510], ["M9", 338.146, 146.510], ["M9", 344.396, 134.510], ["M9", 344.396, 140.510], ["M9", 344.396, 146.510],
  ["M9", 431.896, 134.510], ["M9", 431.896, 140.510], ["M9", 431.896, 146.510], ["M9", 438.146, 134.510], ["M9", 438.146, 140.510], ["M9", 438.146, 146.510], ["M9", 444.396, 134.510], ["M9", 444.396, 140.510], ["M9", 444.396, 146.510],
  ["M9", 81.896, 184.510], ["M9", 81.896, 190.510], ["M9", 81.896, 196.510], ["M9", 88.146, 184.510], ["M9", 88.146, 190.510], ["M9", 88.146, 196.510], ["M9", 94.396, 184.510], ["M9", 94.396, 190.510], ["M9", 94.396, 196.510],
  ["M9", 181.896, 184.510], ["M9", 181.896, 190.510], ["M9", 181.896, 196.510], ["M9", 188.146, 184.510], ["M9", 188.146, 190.510], ["M9", 188.146, 196.510], ["M9", 194.396, 184.510], ["M9", 194.396, 190.510], ["M9", 194.396, 196.510],
  ["M9", 281.896, 184.510], ["M9", 281.896, 190.510], ["M9", 281.896, 196.510], ["M9", 288.146, 184.510], ["M9", 288.146, 190.510], ["M9", 288.146, 196.510], ["M9", 294.396, 184.510], ["M9", 294.396, 190.510], ["M9", 294.396, 196.510],
  ["M9", 381.896, 184.510], ["M9", 381.896, 190.510], ["M9", 381.896, 196.510], ["M9", 388.146, 184.510], ["M9", 388.146, 190.510], ["M9", 388.146, 196.510], ["M9", 394.396, 184.510], ["M9", 394.396, 190.510], ["M9", 394.396, 196.510],
  ["M9", 481.896, 184.510], ["M9", 481.896, 190.510], ["M9", 481.896, 196.510], ["M9", 488.146, 184.510], ["M9", 488.146, 190.510], ["M9", 488.146, 196.510], ["M9", 494.396, 184.510], ["M9", 494.396, 190.510], ["M9", 494.396, 196.510],
  ["M9", 31.896, 234.510], ["M9", 31.896, 240.510], ["M9", 31.896, 246.510], ["M9", 38.146, 234.510], ["M9", 38.146, 240.510], ["M9", 38.146, 246.510], ["M9", 44.396, 234.510], ["M9", 44.396, 240.510], ["M9", 44.396, 246.510],
  ["M9", 131.896, 234.510], ["M9", 131.896, 240.510], ["M9", 131.896, 246.510], ["M9", 138.146, 234.510], ["M9", 138.146, 240.510], ["M9", 138.146, 246.510], ["M9", 144.396, 234.510], ["M9", 144.396, 240.510], ["M9", 144.396, 246.510],
  ["M9", 231.896, 234.510], ["M9", 231.896, 240.510], ["M9", 231.896, 246.510], ["M9", 238.146, 234.510], ["M9", 238.146, 240.510], ["M9", 238.146, 246.510], ["M9", 244.396, 234.510], ["M9", 244.396, 240.510], ["M9", 244.396, 246.510],
  ["M9", 331.896, 234.510], ["M9", 331.896, 240.510], ["M9", 331.896, 246.510], ["M9", 338.146, 234.510], ["M9", 338.146, 240.510], ["M9", 338.146, 246.510], ["M9", 344.396, 234.510], ["M9", 344.396, 240.510], ["M9", 344.396, 246.510],
  ["M9", 431.896, 234.510], ["M9", 431.896, 240.510], ["M9", 431.896, 246.510], ["M9", 438.146, 234.510], ["M9", 438.146, 240.510], ["M9", 438.146, 246.510], ["M9", 444.396, 234.510], ["M9", 444.396, 240.510], ["M9", 444.396, 246.510],
  ["M9", 81.896, 284.510], ["M9", 81.896, 290.510], ["M9", 81.896, 296.510], ["M9", 88.146, 284.510], ["M9", 88.146, 290.510], ["M9", 88.146, 296.510], ["M9", 94.396, 284.510], ["M9", 94.396, 290.510], ["M9", 94.396, 296.510],
  ["M9", 181.896, 284.510], ["M9", 181.896, 290.510], ["M9", 181.896, 296.510], ["M9", 188.146, 284.510], ["M9", 188.146, 290.510], ["M9", 188.146, 296.510], ["M9", 194.396, 284.510], ["M9", 194.396, 290.510], ["M9", 194.396, 296.510],
  ["M9", 281.896, 284.510], ["M9", 281.896, 290.510], ["M9", 281.896, 296.510], ["M9", 288.146, 284.510], ["M9", 288.146, 290.510], ["M9", 288.146, 296.510], ["M9", 294.396, 284.510], ["M9", 294.396, 290.510], ["M9", 294.396, 296.510],
  ["M9", 381.896, 284.510], ["M9", 381.896, 290.510], ["M9", 381.896, 296.510], ["M9", 388.146, 284.510], ["M9", 388.146, 290.510], ["M9", 388.146, 296.510], ["M9", 394.396, 284.510], ["M9", 394.396, 290.510], ["M9", 394.396, 296.510],
  ["M9", 481.896, 284.510], ["M9", 481.896, 290.510], ["M9", 481.896, 296.510], ["M9", 488.146, 284.510], ["M9", 488.146, 290.510], ["M9", 488.146, 296.510], ["M9", 494.396, 284.510], ["M9", 494.396, 290.510], ["M9", 494.396, 296.510],
]
sources.VSS = [
  ["M9", 85.021, 34.510], ["M9", 85.021, 40.510], ["M9", 85.021, 46.510], ["M9", 91.271, 34.510], ["M9", 91.271, 40.510], ["M9", 91.271, 46.510], ["M9", 97.521, 34.510], ["M9", 97.521, 40.510], ["M9", 97.521, 46.510],
  ["M9", 185.021, 34.510], ["M9", 185.021, 40.510], ["M9", 185.021, 46.510], ["M9", 191.271, 34.510], ["M9", 191.271, 40.510], ["M9", 191.271, 46.510], ["M9", 197.521, 34.510], ["M9", 197.521, 40.510], ["M9", 197.521, 46.510],
  ["M9", 285.021, 34.510], ["M9", 285.021, 40.510], ["M9", 285.021, 46.510], ["M9", 291.271, 34.510], ["M9", 291.271, 40.510], ["M9", 291.271, 46.510], ["M9", 297.521, 34.510], ["M9", 297.521, 40.510], ["M9", 297.521, 46.510],
  ["M9", 385.021, 34.510], ["M9", 385.021, 40.510], ["M9", 385.021, 46.510], ["M9", 391.271, 34.510], ["M9", 391.271, 40.510], ["M9", 391.271, 46.510], ["M9", 397.521, 34.510], ["M9", 397.521, 40.510], ["M9", 397.521, 46.510],
  ["M9", 485.021, 34.510], ["M9", 485.021, 40.510], ["M9", 485.021, 46.510], ["M9", 491.271, 34.510], ["M9", 491.271, 40.510], ["M9", 491.271, 46.510], ["M9", 497.521, 34.510], ["M9", 497.521, 40.510], ["M9", 497.521, 46.510],
  ["M9", 35.021, 84.510], ["M9", 35.021, 90.510], ["M9", 35.021, 96.510], ["M9", 41.271, 84.510], ["M9", 41.271, 90.510], ["M9", 41.271, 96.510], ["M9", 47.521, 84.510], ["M9", 47.521, 90.510], ["M9", 47.521, 96.510],
  ["M9", 135.021, 84.510], ["M9", 135.021, 90.510], ["M9", 135.021, 96.510], ["M9", 141.271, 84.510], ["M9", 141.271, 90.510], ["M9", 141.271, 96.510], ["M9", 147.521, 84.510], ["M9", 147.521, 90.510], ["M9", 147.521, 96.510],
  ["M9", 235.021, 84.510], ["M9", 235.021, 90.510], ["M9", 235.021, 96.510], ["M9", 241.271, 84.510], ["M9", 241.271, 90.510], ["M9", 241.271, 96.510], ["M9", 247.521, 84.510], ["M9", 247.521, 90.510], ["M9", 247.521, 96.510],
  ["M9", 335.021, 84.510], ["M9", 335.021, 90.510], ["M9", 335.021, 96.510], ["M9", 341.271, 84.510], ["M9", 341.271, 90.510], ["M9", 341.271, 96.510], ["M9", 347.521, 84.510], ["M9", 347.521, 90.510], ["M9", 347.521, 96.510],
  ["M9", 435.021, 84.510], ["M9", 435.021, 90.510], ["M9", 435.021, 96.510], ["M9", 441.271, 84.510], ["M9", 441.271, 90.510], ["M9", 441.271, 96.510], ["M9", 447.521, 84.510], ["M9", 447.521, 90.510], ["M9", 447.521, 96.510],
  ["M9", 85.021, 134.510], ["M9", 85.021, 140.510], ["M9", 85.021, 146.510], ["M9", 91.271, 134.510], ["M9", 91.271, 140.510], ["M9", 91.271, 146.510], ["M9", 97.521, 134.510], ["M9", 97.521, 140.510], ["M9", 97.521, 146.510],
  ["M9", 185.021, 134.510], ["M9", 185.021, 140.510], ["M9", 185.021, 146.510], ["M9", 191.271, 134.510], ["M9", 191.271, 140.510], ["M9", 191.271, 146.510], ["M9", 197.521, 134.510], ["M9", 197.521, 140.510], ["M9", 197.521, 146.510],
  ["M9", 285.021, 134.510], ["M9", 285.021, 140.510], ["M9", 285.021, 146.510], ["M9", 291.271, 134.510], ["M9", 291.271, 140.510], ["M9", 291.271, 146.510], ["M9", 297.521, 134.510], ["M9", 297.521, 140.510], ["M9", 297.521, 146.510],
  ["M9", 385.021, 134.510], ["M9", 385.021, 140.510], ["M9", 385.021, 146.510], ["M9", 391.271, 134.510], ["M9", 391.271, 140.510], ["M9", 391.271, 146.510], ["M9", 397.521, 134.510], ["M9", 397.521, 140.510], ["M9", 397.521, 146.510],
  ["M9", 485.021, 134.510], ["M9", 485.021, 140.510], ["M9", 485.021, 146.510], ["M9", 491.271, 134.510], ["M9", 491.271, 140.510], ["M9", 491.271, 146.510], ["M9", 497.521, 134.510], ["M9", 497.521, 140.510], ["M9", 497.521, 146.510],
  ["M9", 35.021, 184.510], ["M9", 35.021, 190.510], ["M9", 35.021, 196.510], ["M9", 41.271, 184.510], ["M9", 41.271, 190.510], ["M9", 41.271, 196.510], ["M9", 47.521, 184.510], ["M9", 47.521, 190.510], ["M9", 47.521, 196.510],
  ["M9", 135.021, 184.510], ["M9", 135.021, 190.510], ["M9", 135.021, 196.510], ["M9", 141.271, 184.510], ["M9", 141.271, 190.510], ["M9", 141.271, 196.510], ["M9", 147.521, 184.510], ["M9", 147.521, 190.510], ["M9", 147.521, 196.510],
  ["M9", 235.021, 184.510], ["M9", 235.021, 190.510], ["M9", 235.021, 196.510], ["M9", 241.271, 184.510], ["M9", 241.271, 190.510], ["M9", 241.271, 196.510], ["M9", 247.521, 184.510], ["M9", 247.521, 190.510], ["M9", 247.521, 196.510],
  ["M9", 335.021, 184.510], ["M9", 335.021, 190.510], ["M9", 335.021, 196.510], ["M9", 341.271, 184.510], ["M9", 341.271, 190.510], ["M9", 341.271, 196.510], ["M9", 347.521, 184.510], ["M9", 347.521, 190.510], ["M9", 347.521, 196.510],
  ["M9", 435.021, 184.510], ["M9", 435.021, 190.510], ["M9", 435.021, 196.510], ["M9", 441.271, 184.510], ["M9", 441.271, 190.510], ["M9", 441.271, 196.510], ["M9", 447.521, 184.510], ["M9", 447.521, 190.510], ["M9", 447.521, 196.510],
  ["M9", 85.021, 234.510], ["M9", 85.021, 240.510], ["M9", 85.021, 246.510], ["M9", 91.271, 234.510], ["M9", 91.271, 240.510], ["M9", 91.271, 246.510], ["M9", 97.521, 234.510], ["M9", 97.521, 240.510], ["M9", 97.521, 246.510],
  ["M9", 185.021, 234.510], ["M9", 185.021, 240.510], ["M9", 185.021, 246.510], ["M9", 191.271, 234.510], ["M9", 191.271, 240.510], ["M9", 191.271, 246.510], ["M9", 197.521, 234.510], ["M9", 197.521, 240.510], ["M9", 197.521, 246.510],
  ["M9", 285.021, 234.510], ["M9", 285.021, 240.510], ["M9", 285.021, 246.510], ["M9", 291.271, 234.510], ["M9", 291.271, 240.510], ["M9", 291.271, 246.510], ["M9", 297.521, 234.510], ["M9", 297.521, 240.510], ["M9", 297.521, 246.510],
  ["M9", 385.021, 234.510], ["M9", 385.021, 240.510], ["M9", 385.021, 246.510], ["M9", 391.271, 234.510], ["M9", 391.271, 240.510], ["M9", 391.271, 246.510], ["M9", 397.521, 234.510], ["M9", 397.521, 240.510], ["M9", 397.521, 246.510],
  ["M9", 485.021, 234.510], ["M9", 485.021, 240.510], ["M9", 485.021, 246.510], ["M9", 491.271, 234.510], ["M9", 491.271, 240.510], ["M9", 491.271, 246.510], ["M9", 497.521, 234.510], ["M9", 497.521, 240.510], ["M9", 497.521, 246.510],
  ["M9", 35.021, 284.510], ["M9", 35.021, 290.510], ["M9", 35.021, 296.510], ["M9", 41.271, 284.510], ["M9", 41.271, 290.510], ["M9", 41.271, 296.510], ["M9", 47.521, 284.510], ["M9", 47.521, 290.510], ["M9", 47.521, 296.510],
  ["M9", 135.021, 284.510], ["M9", 135.021, 290.510], ["M9", 135.021, 296.510], ["M9", 141.271, 284.510], ["M9", 141.271, 290.510], ["M9", 141.271, 296.510], ["M9", 147.521, 284.510], ["M9", 147.521, 290.510], ["M9", 147.521, 296.510],
  ["M9", 235.021, 284.510], ["M9", 235.021, 290.510], ["M9", 235.021, 296.510], ["M9", 241.271, 284.510], ["M9", 241.271, 290.510], ["M9", 241.271, 296.510], ["M9", 247.521, 284.510], ["M9", 247.521, 290.510], ["M9", 247.521, 296.510],
  ["M9", 335.021, 284.510], ["M9", 335.021, 290.510], ["M9", 335.021, 296.510], ["M9", 341.271, 284.510], ["M9", 341.271, 290.510], ["M9", 341.271, 296.510], ["M9", 347.521, 284.510], ["M9", 347.521, 290.510], ["M9", 347.521, 296.510],
  ["M9", 435.021, 284.510], ["M9", 435.021, 290.510], ["M9", 435.021, 296.510], ["M9", 441.271, 284.510], ["M9", 441.271, 290.510], ["M9", 441.271, 296.510], ["M9", 447.521, 284.510], ["M9", 447.521, 290.510], ["M9", 447.521, 296.510],
]
