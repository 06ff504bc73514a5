include = ["signoff/anc_core.limits.toml", "signoff/anc_core.common.toml"]
design = "eco/anc_core.json"

# RELEASE 1.3
# Release 1.1's function with the bias and schedule write data mended, laid out again from
# synthesis at 850 MHz (make GRADE=850m) with release 1.0's partition

[vars]
func_sdc = "grades/850m/anc_core.func.sdc"
partition = "build/anc_partition/results/asap7/anc_partition/base"

[files]
synth = "build/anc_core_850m/results/asap7/anc_core/base/1_2_yosys.v"
odb = "build/anc_core_850m/results/asap7/anc_core/base/6_final.odb"
gds = "build/anc_core_850m/results/asap7/anc_core/base/6_final.gds"

# RELEASE 1.0'S OUTLINE AND PINS
# The release drops into the chip's floorplan in place of release 1.0, so its LEF and pin table,
# written by make handoff-physical before sign-off, equal release 1.0's
[[rebuilt]]
committed = "designs/release-1.0/anc_core.lef"
built = "build/handoff/anc_core_850m/lef/anc_core.lef"

[[rebuilt]]
committed = "designs/release-1.0/anc_core.pins.rst"
built = "build/handoff/anc_core_850m/anc_core.pins.rst"
