# 1.0 GHZ GRADE
# Release 1.1's function, pins and outline with clk at 1.0 ns. The grade's RTL is a copy under
# build/1g: the frozen rtl/ and tb/, then release 1.1's patches in eco/, then the grade's own
# patches here, in that order. rtl/, eco/ and the freeze table stay as they are.
GRADE_WORK := $(BUILD)/1g
GRADE_SOURCE := $(GRADE_WORK)/source
GRADE_PATCHES := $(sort $(wildcard eco/*.patch)) $(sort $(wildcard grades/1g/*.patch))

PARTITION_CONFIG := grades/1g/anc_partition.mk
PARTITION_BASE_CONFIG := flow/anc_partition/config.mk
PARTITION_WORK := $(BUILD)/anc_partition_1g
PARTITION_DESIGN := grades/1g/anc_partition.json
PARTITION_FUNC_SDC := grades/1g/anc_partition.func.sdc
PARTITION_SIGNOFF := signoff/anc_partition_1g.toml
PARTITION_SOURCE := grade-source
PARTITION_FLOORPLAN_SCRIPTS := flow/scripts/partition_outline_kept.tcl
# The lane control copies, one kept instance of five flops in each of the eight lane groups
PARTITION_SYNTH_CHECK = $(PYTHON) scripts/count_copies.py $(PARTITION_RESULTS)/1_2_yosys.v anc_lane_control \
	--instances 8 --flops 5

TOP_CONFIG := grades/1g/anc_core.mk
TOP_BASE_CONFIG := flow/anc_core/config.mk
TOP_WORK := $(BUILD)/anc_core_1g
TOP_DESIGN := grades/1g/anc_core.json
TOP_FUNC_SDC := grades/1g/anc_core.func.sdc
TOP_SIGNOFF := signoff/anc_core_1g.toml
TOP_SOURCE := grade-source
TOP_PLACE_SCRIPTS := flow/scripts/top_pins_kept.tcl designs/release-1.0/anc_core.lef
# The routed top's ECO swaps threshold voltages for setup and changes no wire (runs/016)
TOP_ECO_SCRIPT := flow/scripts/top_eco_vt.tcl
# The cells listed in flat_hold_swaps.txt take their slower twins with the ECO's swaps (runs/016)
TOP_FINAL_SCRIPTS := flow/scripts/top_eco_vt.tcl flow/scripts/partition_eco_apply.tcl grades/1g/flat_hold_swaps.txt
TOP_ECO_APPLY = grep -v -e '^\#' -e '^$$' grades/1g/flat_hold_swaps.txt \
		>> $(TOP_WORK)/objects/asap7/anc_core/base/6_eco_swaps.txt && \
	$(TOP_ORFS) run RUN_SCRIPT=$(abspath flow/scripts/partition_eco_apply.tcl) RUN_LOG_NAME_STEM=6_eco_apply

.PHONY: grade-source
# A new copy replaces the old one only when its content differs, so that the stamps see no change
grade-source:
	@mkdir -p $(GRADE_WORK)
	new=$$(mktemp -d $(GRADE_SOURCE).new.XXXXXX) && cp -r rtl tb $$new/ && \
	$(foreach patch,$(GRADE_PATCHES),patch -s -p1 -d $$new < $(patch) &&) \
	if [ -d $(GRADE_SOURCE) ] && diff -r -q $(GRADE_SOURCE) $$new > /dev/null; then \
		rm -rf $$new; else rm -rf $(GRADE_SOURCE) && mv $$new $(GRADE_SOURCE); fi

# HAND-OFF
HANDOFF_OUT := $(BUILD)/handoff/anc_core_1g
HANDOFF_FUNC_SDC := $(TOP_FUNC_SDC)
