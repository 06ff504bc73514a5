# A speed grade (GRADE=1g) names its own settings, folder, design description and constraints
PARTITION_CONFIG ?= flow/anc_partition/config.mk
PARTITION_WORK ?= $(BUILD)/anc_partition
PARTITION_DESIGN ?= designs/anc_partition.json
PARTITION_FUNC_SDC ?= constraints/anc_partition.func.sdc
PARTITION_SIGNOFF ?= signoff/anc_partition.toml
PARTITION_RESULTS := $(PARTITION_WORK)/results/asap7/anc_partition/base
PARTITION_LOGS := $(PARTITION_WORK)/logs/asap7/anc_partition/base
PARTITION_STAMPS := $(PARTITION_WORK)/stamps

# The RTL list is the design description's own; a scratch list can be given on the command line
PARTITION_RTL ?= $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(PARTITION_DESIGN)"))["files"]))')

PARTITION_ORFS = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(abspath $(PARTITION_CONFIG)) \
	WORK_HOME=$(abspath $(PARTITION_WORK)) \
	NUM_CORES=$(NUM_CORES) \
	VERILOG_FILES="$(abspath $(PARTITION_RTL))"

PARTITION_SYNTH_INPUTS = $(PARTITION_RTL) $(PARTITION_FUNC_SDC) flow/common.mk $(PARTITION_BASE_CONFIG)

PARTITION_FLOORPLAN_INPUTS = $(PARTITION_STAMPS)/synth.sum \
	flow/scripts/partition_outline.tcl \
	flow/scripts/partition_macros.tcl \
	flow/scripts/partition_tapcell.tcl \
	flow/scripts/partition_pdn.tcl \
	flow/scripts/scan_replace.tcl \
	$(PARTITION_FLOORPLAN_SCRIPTS)

PARTITION_PLACE_INPUTS = $(PARTITION_STAMPS)/floorplan.sum \
	flow/scripts/partition_pins.tcl \
	flow/scripts/scan_stitch.tcl

PARTITION_CTS_INPUTS = $(PARTITION_STAMPS)/place.sum \
	flow/scripts/partition_cts_prepare.tcl \
	flow/scripts/partition_cts_repair.tcl

PARTITION_GRT_INPUTS = $(PARTITION_STAMPS)/cts.sum

PARTITION_ROUTE_INPUTS = $(PARTITION_STAMPS)/grt.sum \
	flow/scripts/partition_decap.tcl

PARTITION_FINAL_INPUTS = $(PARTITION_STAMPS)/route.sum \
	flow/scripts/partition_eco.tcl \
	flow/scripts/partition_eco_apply.tcl \
	flow/scripts/partition_final_timing.tcl

# CONTENT STAMPS
# A stage's .sum changes only when the content of its inputs does: the files named above, and the
# settings of config.mk up to the heading of the next stage, comments aside. Settings must
# therefore sit under the first stage that reads them.
partition_section = sed -e '/^\# $(1)$$/,$$d' -e '/^\#/d' -e '/^$$/d' $(PARTITION_CONFIG) \
	| $(SHA256) | sed 's/-$$/config.mk to $(1)/'

define partition_stamp
	@mkdir -p $(@D)
	@{ $(SHA256) $(1); $(call partition_section,$(2)); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(@F): inputs changed"; fi
endef

$(PARTITION_STAMPS)/synth.sum: $(PARTITION_SOURCE) FORCE
	$(if $(strip $(PARTITION_RTL)),,$(error No partition RTL: $(PARTITION_DESIGN) lists no files))
	$(call partition_stamp,$(PARTITION_SYNTH_INPUTS),FLOORPLAN)

$(PARTITION_STAMPS)/floorplan.sum: $(PARTITION_STAMPS)/synth.sum FORCE
	$(call partition_stamp,$(PARTITION_FLOORPLAN_INPUTS),PLACEMENT)

$(PARTITION_STAMPS)/place.sum: $(PARTITION_STAMPS)/floorplan.sum FORCE
	$(call partition_stamp,$(PARTITION_PLACE_INPUTS),CLOCK TREE)

$(PARTITION_STAMPS)/cts.sum: $(PARTITION_STAMPS)/place.sum FORCE
	$(call partition_stamp,$(PARTITION_CTS_INPUTS),GLOBAL ROUTE)

$(PARTITION_STAMPS)/grt.sum: $(PARTITION_STAMPS)/cts.sum FORCE
	$(call partition_stamp,$(PARTITION_GRT_INPUTS),DETAILED ROUTE)

$(PARTITION_STAMPS)/route.sum: $(PARTITION_STAMPS)/grt.sum FORCE
	$(call partition_stamp,$(PARTITION_ROUTE_INPUTS),FINISHING)

$(PARTITION_STAMPS)/final.sum: $(PARTITION_STAMPS)/route.sum FORCE
	$(call partition_stamp,$(PARTITION_FINAL_INPUTS),ABSTRACT)

# STAGES
$(PARTITION_STAMPS)/synth.done: $(PARTITION_STAMPS)/synth.sum
	$(PARTITION_ORFS) clean_synth
	$(PARTITION_ORFS) PARTITION_STAGE=synth synth
	$(PARTITION_SYNTH_CHECK)
	touch $@

$(PARTITION_STAMPS)/floorplan.done: $(PARTITION_STAMPS)/floorplan.sum $(PARTITION_STAMPS)/synth.done
	$(PARTITION_ORFS) do-floorplan
	touch $@

$(PARTITION_STAMPS)/place.done: $(PARTITION_STAMPS)/place.sum $(PARTITION_STAMPS)/floorplan.done
	$(PARTITION_ORFS) do-place
	touch $@

$(PARTITION_STAMPS)/cts.done: $(PARTITION_STAMPS)/cts.sum $(PARTITION_STAMPS)/place.done
	$(PARTITION_ORFS) do-cts
	touch $@

# Detailed routing starts only from a global route without overflow, where the flow stops
# by itself, and with setup and hold at least PARTITION_GRT_FLOOR at the slow corner.
PARTITION_GRT_FLOOR ?= -20

$(PARTITION_STAMPS)/grt.done: $(PARTITION_STAMPS)/grt.sum $(PARTITION_STAMPS)/cts.done
	$(PARTITION_ORFS) do-5_1_grt
	$(PYTHON) scripts/check_global_route.py $(PARTITION_LOGS) --floor $(PARTITION_GRT_FLOOR)
	touch $@

$(PARTITION_STAMPS)/route.done: $(PARTITION_STAMPS)/route.sum $(PARTITION_STAMPS)/grt.done
	$(PARTITION_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	touch $@

# The flow's finishing steps with the ECO on the routed database between fill and final report
$(PARTITION_STAMPS)/final.done: $(PARTITION_STAMPS)/final.sum $(PARTITION_STAMPS)/route.done
	$(PARTITION_ORFS) do-6_1_fill do-6_1_fill.sdc
	$(PARTITION_ORFS) run RUN_SCRIPT=$(abspath flow/scripts/partition_eco.tcl) RUN_LOG_NAME_STEM=6_eco
	$(PARTITION_ORFS) run RUN_SCRIPT=$(abspath flow/scripts/partition_eco_apply.tcl) RUN_LOG_NAME_STEM=6_eco_apply
	$(PARTITION_ORFS) do-6_final.sdc do-6_report elapsed
	$(PARTITION_ORFS) do-gds
	touch $@

.PHONY: partition-synth partition-floorplan partition-place partition-cts partition-grt partition-route partition-final
partition-synth: $(PARTITION_STAMPS)/synth.done
partition-floorplan: $(PARTITION_STAMPS)/floorplan.done
partition-place: $(PARTITION_STAMPS)/place.done
partition-cts: $(PARTITION_STAMPS)/cts.done
partition-grt: $(PARTITION_STAMPS)/grt.done
partition-route: $(PARTITION_STAMPS)/route.done
partition-final: $(PARTITION_STAMPS)/final.done

# ABSTRACT
# Views for the top from the newest database (placed, with the tree, routed or final), each
# corner in an openroad session of its own. The constraints lose set_driving_cell, whose cell
# write_timing_model would count into every arc.
PARTITION_ABSTRACT_DIR = $(PARTITION_RESULTS)
PARTITION_ABSTRACT_SDC = $(PARTITION_WORK)/abstract/anc_partition.abstract.sdc
partition_latest = $(basename $(notdir $(shell ls -t $(wildcard $(addprefix $(PARTITION_RESULTS)/,3_place.odb 4_cts.odb 5_route.odb 6_final.odb)) | head -1)))

partition_abstract = $(PARTITION_ORFS) run RUN_SCRIPT=$(abspath flow/scripts/partition_abstract.tcl) \
	ABSTRACT_STAGE=$(1) ABSTRACT_CORNER=$(2) ABSTRACT_KIT_CORNER=$(3) ABSTRACT_LEF=$(4) \
	ABSTRACT_SDC=$(abspath $(PARTITION_ABSTRACT_SDC)) ABSTRACT_DIR=$(abspath $(PARTITION_ABSTRACT_DIR)) \
	RUN_LOG_NAME_STEM=abstract_$(2)

.PHONY: partition-abstract
partition-abstract: $(PARTITION_STAMPS)/place.done
	@mkdir -p $(dir $(PARTITION_ABSTRACT_SDC))
	sed -e '/set_driving_cell/d' $(PARTITION_FUNC_SDC) > $(PARTITION_ABSTRACT_SDC)
	$(call partition_abstract,$(partition_latest),slow,WC,1)
	$(call partition_abstract,$(partition_latest),fast,BC,0)
	$(call partition_abstract,$(partition_latest),typ,TC,0)

# The final views, written again only when the final layout, the abstract script or the
# constraints change, so that a resumed make signoff does not redo them
PARTITION_VIEWS_INPUTS = $(PARTITION_STAMPS)/final.sum flow/scripts/partition_abstract.tcl \
	$(PARTITION_FUNC_SDC)

$(PARTITION_STAMPS)/views.sum: $(PARTITION_STAMPS)/final.sum FORCE
	$(call partition_stamp,$(PARTITION_VIEWS_INPUTS),END)

$(PARTITION_STAMPS)/views.done: $(PARTITION_STAMPS)/views.sum $(PARTITION_STAMPS)/final.done
	$(MAKE) --no-print-directory partition-abstract
	touch $@

.PHONY: partition-views
partition-views: $(PARTITION_STAMPS)/views.done

# CHECKS
.PHONY: partition-check partition-early
partition-check: $(PARTITION_STAMPS)/place.done
	$(OPENROAD) -python -exit scripts/check_floorplan.py $(PARTITION_RESULTS)/3_place.odb \
		--settings $(PARTITION_CONFIG)

partition-early: $(PARTITION_STAMPS)/place.done
	$(SIGNOFF) run $(PARTITION_SIGNOFF) --early $(PARTITION_RESULTS)/3_place.odb \
		--out $(BUILD)/signoff-part-early$(GRADE_SUFFIX)

# REPORTS
.PHONY: partition-timing partition-picture
partition-timing: $(PARTITION_STAMPS)/place.done
	$(PARTITION_ORFS) run RUN_SCRIPT=$(abspath flow/scripts/partition_timing.tcl) \
		TIMING_STAGE=3_3_place_gp TIMING_SDC=2_floorplan.sdc RUN_LOG_NAME_STEM=timing_3_3_place_gp
	$(PARTITION_ORFS) run RUN_SCRIPT=$(abspath flow/scripts/partition_timing.tcl) \
		TIMING_STAGE=3_place TIMING_SDC=3_place.sdc TIMING_GLOBAL_ROUTE=1 RUN_LOG_NAME_STEM=timing_3_place

# Endpoints within PARTITION_CLASS_SLACK ps of failing setup after placement, by path class
PARTITION_CLASS_SLACK ?= 50

.PHONY: partition-path-classes
partition-path-classes: $(PARTITION_STAMPS)/place.done
	$(PARTITION_ORFS) run RUN_SCRIPT=$(abspath flow/scripts/partition_path_classes.tcl) \
		TIMING_STAGE=3_place TIMING_SDC=3_place.sdc TIMING_SLACK_LIMIT=$(PARTITION_CLASS_SLACK) \
		RUN_LOG_NAME_STEM=path_classes_3_place

# The newest database, the placed one as anc_partition_3_place.png
partition-picture: $(PARTITION_STAMPS)/place.done
	PICTURE_ODB=$(PARTITION_RESULTS)/$(partition_latest).odb \
		PICTURE_PNG=$(abspath $(PARTITION_WORK)/anc_partition_$(partition_latest).png) \
		QT_QPA_PLATFORM=offscreen $(OPENROAD) -gui -exit -no_splash flow/scripts/partition_picture.tcl

.PHONY: FORCE
FORCE:
