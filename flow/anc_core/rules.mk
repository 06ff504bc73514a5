# A speed grade (GRADE=1g) names its own settings, folder, design description and constraints
TOP_CONFIG ?= flow/anc_core/config.mk
TOP_WORK ?= $(BUILD)/anc_core
TOP_DESIGN ?= designs/anc_core.json
TOP_FUNC_SDC ?= constraints/anc_core.func.sdc
TOP_SIGNOFF ?= signoff/anc_core.toml
TOP_ECO_SCRIPT ?= flow/scripts/top_eco.tcl
TOP_RESULTS := $(TOP_WORK)/results/asap7/anc_core/base
TOP_LOGS := $(TOP_WORK)/logs/asap7/anc_core/base
TOP_STAMPS := $(TOP_WORK)/stamps

# The top's runs take the same pinned thread count as the partition's
TOP_CORES := $(NUM_CORES)

# The top's own RTL from the design description. The partition comes from its Liberty view as a
# black box, so its own source is left out. A scratch list can be given on the command line.
TOP_RTL ?= $(filter-out %/anc_partition.v,$(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(TOP_DESIGN)"))["files"]))'))

# The partition abstract: by default the views that the partition flow writes. Another folder
# with anc_partition.lef, anc_partition_slow.lib and anc_partition_fast.lib can be named instead.
TOP_PARTITION_VIEWS ?= $(PARTITION_RESULTS)
TOP_VIEWS = $(addprefix $(TOP_PARTITION_VIEWS)/,anc_partition.lef anc_partition_slow.lib anc_partition_fast.lib)

TOP_ORFS = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(abspath $(TOP_CONFIG)) \
	WORK_HOME=$(abspath $(TOP_WORK)) \
	NUM_CORES=$(TOP_CORES) \
	TOP_PARTITION_VIEWS=$(abspath $(TOP_PARTITION_VIEWS)) \
	VERILOG_FILES="$(abspath $(TOP_RTL))"

TOP_SYNTH_INPUTS = $(TOP_RTL) $(TOP_VIEWS) $(TOP_FUNC_SDC) flow/common.mk $(TOP_BASE_CONFIG)

TOP_FLOORPLAN_INPUTS = $(TOP_STAMPS)/synth.sum \
	flow/scripts/top_outline.tcl \
	flow/scripts/top_scan_replace.tcl \
	flow/scripts/top_macros.tcl \
	flow/scripts/top_pdn.tcl

TOP_PLACE_INPUTS = $(TOP_STAMPS)/floorplan.sum \
	flow/scripts/top_stream.tcl \
	flow/scripts/top_pins.tcl \
	flow/scripts/top_scan_stitch.tcl \
	$(TOP_PLACE_SCRIPTS)

TOP_CLOCK_INPUTS = $(TOP_STAMPS)/place.sum \
	flow/scripts/top_clock_prepare.tcl \
	flow/scripts/top_clock_repair.tcl

TOP_GLOBAL_ROUTE_INPUTS = $(TOP_STAMPS)/cts.sum \
	flow/scripts/top_route_layers.tcl

TOP_ROUTE_INPUTS = $(TOP_STAMPS)/grt.sum

TOP_FINAL_INPUTS = $(TOP_STAMPS)/route.sum \
	flow/scripts/top_final_rc.tcl \
	flow/scripts/top_eco_extract.tcl \
	flow/scripts/top_eco.tcl \
	$(TOP_FINAL_SCRIPTS)

# CONTENT STAMPS
# A stage's .sum changes only when the content of its inputs does: the files named above, the
# partition views in use, and the settings of config.mk up to the heading of the next stage.
top_section = sed '/^\# $(1)$$/,$$d' $(TOP_CONFIG) | $(SHA256) | sed 's/-$$/config.mk to $(1)/'

define top_stamp
	@mkdir -p $(@D)
	@{ $(SHA256) $(1); $(call top_section,$(2)); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(@F): inputs changed"; fi
endef

$(TOP_STAMPS)/synth.sum: $(TOP_SOURCE) FORCE
	$(if $(strip $(TOP_RTL)),,$(error No top RTL: $(TOP_DESIGN) lists no files))
	$(foreach view,$(TOP_VIEWS),$(if $(wildcard $(view)),,$(error No partition view $(view): run the partition flow or name TOP_PARTITION_VIEWS)))
	$(call top_stamp,$(TOP_SYNTH_INPUTS),FLOORPLAN)

$(TOP_STAMPS)/floorplan.sum: $(TOP_STAMPS)/synth.sum FORCE
	$(call top_stamp,$(TOP_FLOORPLAN_INPUTS),PLACEMENT)

$(TOP_STAMPS)/place.sum: $(TOP_STAMPS)/floorplan.sum FORCE
	$(call top_stamp,$(TOP_PLACE_INPUTS),CLOCK TREE)

$(TOP_STAMPS)/cts.sum: $(TOP_STAMPS)/place.sum FORCE
	$(call top_stamp,$(TOP_CLOCK_INPUTS),ROUTING)

# Global and detailed routing share the settings under ROUTING
$(TOP_STAMPS)/grt.sum: $(TOP_STAMPS)/cts.sum FORCE
	$(call top_stamp,$(TOP_GLOBAL_ROUTE_INPUTS),FINAL)

$(TOP_STAMPS)/route.sum: $(TOP_STAMPS)/grt.sum FORCE
	$(call top_stamp,$(TOP_ROUTE_INPUTS),FINAL)

# The whole of config.mk
$(TOP_STAMPS)/final.sum: $(TOP_STAMPS)/route.sum FORCE
	$(call top_stamp,$(TOP_FINAL_INPUTS),END)

# STAGES
$(TOP_STAMPS)/synth.done: $(TOP_STAMPS)/synth.sum
	$(TOP_ORFS) clean_synth
	$(TOP_ORFS) synth
	touch $@

$(TOP_STAMPS)/floorplan.done: $(TOP_STAMPS)/floorplan.sum $(TOP_STAMPS)/synth.done
	$(TOP_ORFS) do-floorplan
	touch $@

$(TOP_STAMPS)/place.done: $(TOP_STAMPS)/place.sum $(TOP_STAMPS)/floorplan.done
	$(TOP_ORFS) do-place
	touch $@

$(TOP_STAMPS)/cts.done: $(TOP_STAMPS)/cts.sum $(TOP_STAMPS)/place.done
	$(TOP_ORFS) do-cts
	touch $@

$(TOP_STAMPS)/grt.done: $(TOP_STAMPS)/grt.sum $(TOP_STAMPS)/cts.done
	$(TOP_ORFS) do-grt
	touch $@

$(TOP_STAMPS)/route.done: $(TOP_STAMPS)/route.sum $(TOP_STAMPS)/grt.done
	$(TOP_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	touch $@

# The flow's finishing steps with the ECO on the routed database between fill and final report
$(TOP_STAMPS)/final.done: $(TOP_STAMPS)/final.sum $(TOP_STAMPS)/route.done
	$(TOP_ORFS) do-6_1_fill do-6_1_fill.sdc
	$(TOP_ORFS) run RUN_SCRIPT=$(abspath flow/scripts/top_eco_extract.tcl) RUN_LOG_NAME_STEM=6_eco_extract
	$(TOP_ORFS) run RUN_SCRIPT=$(abspath $(TOP_ECO_SCRIPT)) RUN_LOG_NAME_STEM=6_eco
	$(TOP_ECO_APPLY)
	$(TOP_ORFS) do-6_final.sdc do-6_report elapsed
	$(TOP_ORFS) do-gds
	touch $@

.PHONY: top-synth top-floorplan top-place top-cts top-grt top-route top-final
top-synth: $(TOP_STAMPS)/synth.done
top-floorplan: $(TOP_STAMPS)/floorplan.done
top-place: $(TOP_STAMPS)/place.done
top-cts: $(TOP_STAMPS)/cts.done
top-grt: $(TOP_STAMPS)/grt.done
top-route: $(TOP_STAMPS)/route.done
top-final: $(TOP_STAMPS)/final.done

# CHECKS
.PHONY: top-early top-check top-check-fail top-check-standin top-picture
top-early: $(TOP_STAMPS)/place.done
	$(SIGNOFF) run $(TOP_SIGNOFF) --early $(TOP_RESULTS)/3_place.odb \
		--out $(BUILD)/signoff-top-early$(GRADE_SUFFIX)

# The floorplan check on the placed top, then on copies of it with one fault each (or on settings
# with one), where it must fail with exit status 1 and name the rule that the fault breaks
TOP_CHECK_OUT = $(BUILD)/top-check
TOP_CHECK_CASES = tests/cases/floorplan_check

top_check = $(OPENROAD) -python -exit scripts/check_floorplan.py $(1) --settings $(2)

define top_check_fails
	$(call top_check,$(1),$(2)) > $(TOP_CHECK_OUT)/$(3).check; test $$? -eq 1
	grep '^FAIL $(4):' $(TOP_CHECK_OUT)/$(3).check
endef

define top_bad_case
	PLACED_ODB=$(1) BAD_ODB=$(TOP_CHECK_OUT)/$(2).odb BAD_CASE=$(2) \
		$(OPENROAD) -exit -no_splash $(TOP_CHECK_CASES)/top_cases.tcl > $(TOP_CHECK_OUT)/$(2).log
	$(call top_check_fails,$(TOP_CHECK_OUT)/$(2).odb,$(TOP_CONFIG),$(2),$(3))
endef

define top_check_cases
	mkdir -p $(TOP_CHECK_OUT)
	$(call top_bad_case,$(1),wide_channel,column channel)
	$(call top_bad_case,$(1),tall_die,die aspect)
	$(call top_bad_case,$(1),moved_partition,partition corners)
	$(call top_bad_case,$(1),flipped_partition,partition orientation)
	$(call top_bad_case,$(1),low_north_row,spine)
	$(call top_bad_case,$(1),pin_side,pin sides)
	$(call top_bad_case,$(1),pin_m8,routing layers)
	$(call top_bad_case,$(1),cell_in_keepout,macro keep-outs)
	$(call top_bad_case,$(1),flipped_sram,macro orientation)
	$(call top_bad_case,$(1),swapped_chain,scan chains)
	$(call top_check_fails,$(1),$(TOP_CHECK_CASES)/top_routing_m8.mk,top_routing_m8,routing layers)
	$(call top_check_fails,$(1),$(TOP_CHECK_CASES)/top_density.mk,top_density,utilization)
endef

top-check: $(TOP_STAMPS)/place.done
	$(call top_check,$(TOP_RESULTS)/3_place.odb,$(TOP_CONFIG))

top-check-fail: $(TOP_STAMPS)/place.done
	$(call top_check_cases,$(TOP_RESULTS)/3_place.odb)

# The same on a generated stand-in for the placed top, which needs no flow run
TOP_STANDIN = $(TOP_CHECK_OUT)/standin

top-check-standin:
	mkdir -p $(TOP_STANDIN)
	STANDIN_DIR=$(abspath $(TOP_STANDIN)) $(OPENROAD) -exit -no_splash $(TOP_CHECK_CASES)/top_standin.tcl \
		> $(TOP_CHECK_OUT)/standin.log
	$(call top_check,$(TOP_STANDIN)/anc_core_standin.odb,$(TOP_CONFIG))
	$(call top_check_cases,$(TOP_STANDIN)/anc_core_standin.odb)

top-picture: $(TOP_STAMPS)/place.done
	PICTURE_ODB=$(TOP_RESULTS)/3_place.odb PICTURE_PNG=$(abspath $(TOP_WORK)/anc_core_place.png) \
		QT_QPA_PLATFORM=offscreen $(OPENROAD) -gui -exit -no_splash flow/scripts/top_picture.tcl

# The whole core: the top with the partition's layout drawn into each copy, both levels at one
# stage (CORE_PICTURE_STAGE=3_place or 5_route for earlier ones). Either database can be named.
CORE_PICTURE_STAGE ?= 6_final
CORE_PICTURE_TOP_ODB ?= $(TOP_RESULTS)/$(CORE_PICTURE_STAGE).odb
CORE_PICTURE_PARTITION_ODB ?= $(PARTITION_RESULTS)/$(CORE_PICTURE_STAGE).odb
CORE_PICTURE_PNG ?= $(TOP_WORK)/anc_core_whole.png

.PHONY: core-picture
core-picture:
	mkdir -p $(dir $(CORE_PICTURE_PNG))
	$(OPENROAD) -python -exit flow/scripts/core_picture.py $(CORE_PICTURE_TOP_ODB) \
		$(CORE_PICTURE_PARTITION_ODB) --png $(CORE_PICTURE_PNG)

.PHONY: FORCE
FORCE:
