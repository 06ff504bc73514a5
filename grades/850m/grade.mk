# 850 MHZ GRADE
# Release 1.3: release 1.1's function with each bias and schedule macro given its own write data,
# at release 1.0's clock (1.176 ns), laid out again from synthesis. The RTL is the patched copy
# under build/eco (rtl/ and tb/, then every patch in eco/). The partition is release 1.0's (p8),
# built by the same rules and in the same folder as 1.0's; the top keeps 1.0's outline and pins.
GRADE_SOURCE := $(BUILD)/eco/source

TOP_CONFIG := grades/850m/anc_core.mk
TOP_BASE_CONFIG := flow/anc_core/config.mk
TOP_WORK := $(BUILD)/anc_core_850m
TOP_DESIGN := eco/anc_core.json
TOP_FUNC_SDC := grades/850m/anc_core.func.sdc
TOP_SIGNOFF := signoff/anc_core_850m.toml
TOP_SOURCE := eco-source
TOP_PLACE_SCRIPTS := flow/scripts/top_pins_kept.tcl designs/release-1.0/anc_core.lef
# After the flow's ECO, the cells listed in flat_hold_swaps.txt take their slower twins (runs/017)
TOP_FINAL_SCRIPTS := flow/scripts/partition_eco_apply.tcl grades/850m/flat_hold_swaps.txt
TOP_ECO_APPLY = grep -v -e '^\#' -e '^$$' grades/850m/flat_hold_swaps.txt \
		> $(TOP_WORK)/objects/asap7/anc_core/base/6_eco_swaps.txt && \
	$(TOP_ORFS) run RUN_SCRIPT=$(abspath flow/scripts/partition_eco_apply.tcl) RUN_LOG_NAME_STEM=6_eco_apply

# HAND-OFF
HANDOFF_OUT := $(BUILD)/handoff/anc_core_850m
HANDOFF_FUNC_SDC := $(TOP_FUNC_SDC)
