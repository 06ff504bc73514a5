# DESIGN
GRADE_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
include $(GRADE_ROOT)/flow/anc_core/config.mk

# The partition views come from rules.mk, which names the grade's partition folder, and
# TOP_SDC follows SDC_FILE
export SDC_FILE = $(GRADE_ROOT)/grades/1g/anc_core.func.sdc

# SYNTHESIS

# FLOORPLAN

# PLACEMENT

# CLOCK TREE

# ROUTING

# FINAL
