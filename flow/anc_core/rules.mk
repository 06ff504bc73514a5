TOP_CONFIG := flow/anc_core/config.mk
TOP_WORK := $(BUILD)/anc_core
TOP_RESULTS := $(TOP_WORK)/results/asap7/anc_core/base
TOP_LOGS := $(TOP_WORK)/logs/asap7/anc_core/base
TOP_STAMPS := $(TOP_WORK)/stamps

# The top's runs take the same pinned thread count as the partition's
TOP_CORES := $(NUM_CORES)

# The top's own RTL from the design description. The partition comes from its Liberty view as a
# black box, so its own source is left out. A scratch list can be given on the command line.
TOP_RTL ?= $(filter-out rtl/anc_partition.v,$(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("designs/anc_core.json"))["files"]))'))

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

TOP_SYNTH_INPUTS = $(TOP_RTL) $(TOP_VIEWS) constraints/anc_core.func.sdc flow/common.mk

TOP_FLOORPLAN_INPUTS = $(TOP_STAMPS)/synth.sum \
	flow/scripts/top_outline.tcl \
	flow/scripts/top_scan_replace.tcl \
	flow/scripts/top_macros.tcl \
	flow/scripts/top_pdn.tcl

TOP_PLACE_INPUTS = $(TOP_STAMPS)/floorplan.sum \
	flow/scripts/top_stream.tcl \
	flow/scripts/top_pins.tcl \
	flow/scripts/top_scan_stitch.tcl

TOP_CLOCK_INPUTS = $(TOP_STAMPS)/place.sum \
	flow/scripts/top_clock_prepare.tcl \
	flow/scripts/top_clock_repair.tcl

TOP_GLOBAL_ROUTE_INPUTS = $(TOP_STAMPS)/cts.sum \
	flow/scripts/top_route_layers.tcl

TOP_ROUTE_INPUTS = $(TOP_STAMPS)/grt.sum

TOP_FINAL_INPUTS = $(TOP_STAMPS)/route.sum \
	flow/scripts/top_final_rc.tcl \
	flow/scripts/top_eco_extract.tcl \
	flow/scripts/top_eco.tcl

# CONTENT STAMPS
# A stage's .sum changes only when the content of its inputs does: the files named above, the
# partition views in use, and the settings of config.mk up to the heading of the next stage.
top_section = sed '/^\# $(1)$$/,$$d' $(TOP_CONFIG) | $(SHA256) | sed 's/-$$/config.mk to $(1)/'

define top_stamp
	@mkdir -p $(@D)
	@{ $(SHA256) $(1); $(call top_section,$(2)); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(@F): inputs changed"; fi
endef

$(TOP_STAMPS)/synth.sum: FORCE
	$(if $(strip $(TOP_RTL)),,$(error No top RTL: designs/anc_core.json lists no files))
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
	$(TOP_ORFS) run RUN_SCRIPT=$(abspath flow/scripts/top_eco.tcl) RUN_LOG_NAME_STEM=6_eco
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
.PHONY: top-early top-picture
top-early: $(TOP_STAMPS)/place.done
	$(SIGNOFF) run signoff/anc_core.toml --early $(TOP_RESULTS)/3_place.odb \
		--out $(BUILD)/signoff-top-early

top-picture: $(TOP_STAMPS)/place.done
	PICTURE_ODB=$(TOP_RESULTS)/3_place.odb PICTURE_PNG=$(abspath $(TOP_WORK)/anc_core_place.png) \
		QT_QPA_PLATFORM=offscreen $(OPENROAD) -gui -exit -no_splash flow/scripts/top_picture.tcl

.PHONY: FORCE
FORCE:
