# DESIGN
GRADE_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
include $(GRADE_ROOT)/flow/anc_core/config.mk

# The func constraints with the resets' test-mode budget for hold only; TOP_SDC follows SDC_FILE
export SDC_FILE = $(GRADE_ROOT)/grades/850m/anc_core.func.sdc

# SYNTHESIS

# FLOORPLAN

# PLACEMENT
# Release 1.0's pins, from its committed LEF, in place of the pin placer's
export PRE_IO_PLACEMENT_TCL = $(GRADE_ROOT)/flow/scripts/top_pins_kept.tcl
export TOP_KEPT_LEF = $(GRADE_ROOT)/designs/release-1.0/anc_core.lef

# CLOCK TREE
# The stream crossing's delay cells aim at more hold at this stage: release 1.0 aimed at 45 ps and
# routed to +0.8 ps at FF (run t8), so 44 ps were lost to routing and extraction
export TOP_STREAM_HOLD_MARGIN = 60

# ROUTING

# FINAL
