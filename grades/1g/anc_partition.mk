# DESIGN
GRADE_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
include $(GRADE_ROOT)/flow/anc_partition/config.mk

export SDC_FILE = $(GRADE_ROOT)/grades/1g/anc_partition.func.sdc

# SYNTHESIS
# The lane control copies stay one instance each, or synthesis merges them into one register
export SYNTH_KEEP_MODULES = anc_lane_control

# FLOORPLAN
# Release 1.0's outline, die width and height in um
export PRE_FLOORPLAN_TCL = $(GRADE_ROOT)/flow/scripts/partition_outline_kept.tcl
export PARTITION_KEPT_DIE = 258.714 139.860

# PLACEMENT

# CLOCK TREE
export PARTITION_SDC = $(GRADE_ROOT)/grades/1g/anc_partition.func.sdc

# GLOBAL ROUTE

# DETAILED ROUTE

# FINISHING

# ABSTRACT
