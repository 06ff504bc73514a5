PARTITION_CONFIG := flow/anc_partition/config.mk
PARTITION_WORK := $(BUILD)/anc_partition
PARTITION_RESULTS := $(PARTITION_WORK)/results/asap7/anc_partition/base
PARTITION_STAMPS := $(PARTITION_WORK)/stamps

# The RTL list is the design description's own; a scratch list can be given on the command line
PARTITION_RTL ?= $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("designs/anc_partition.json"))["files"]))')

PARTITION_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(abspath $(PARTITION_CONFIG)) \
	WORK_HOME=$(abspath $(PARTITION_WORK)) \
	NUM_CORES=$(NUM_CORES) \
	VERILOG_FILES="$(abspath $(PARTITION_RTL))"

PARTITION_SYNTH_INPUTS = $(PARTITION_RTL) constraints/anc_partition.func.sdc flow/common.mk

PARTITION_FLOORPLAN_INPUTS = $(PARTITION_STAMPS)/synth.sum \
	flow/scripts/partition_outline.tcl \
	flow/scripts/partition_macros.tcl \
	flow/scripts/partition_tapcell.tcl \
	flow/scripts/partition_pdn.tcl \
	flow/scripts/scan_replace.tcl

PARTITION_PLACE_INPUTS = $(PARTITION_STAMPS)/floorplan.sum \
	flow/scripts/partition_pins.tcl \
	flow/scripts/scan_stitch.tcl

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

$(PARTITION_STAMPS)/synth.sum: FORCE
	$(if $(strip $(PARTITION_RTL)),,$(error No partition RTL: designs/anc_partition.json lists no files))
	$(call partition_stamp,$(PARTITION_SYNTH_INPUTS),FLOORPLAN)

$(PARTITION_STAMPS)/floorplan.sum: $(PARTITION_STAMPS)/synth.sum FORCE
	$(call partition_stamp,$(PARTITION_FLOORPLAN_INPUTS),PLACEMENT)

$(PARTITION_STAMPS)/place.sum: $(PARTITION_STAMPS)/floorplan.sum FORCE
	$(call partition_stamp,$(PARTITION_PLACE_INPUTS),CLOCK TREE)

# STAGES
$(PARTITION_STAMPS)/synth.done: $(PARTITION_STAMPS)/synth.sum
	$(PARTITION_ORFS) clean_synth
	$(PARTITION_ORFS) PARTITION_STAGE=synth synth
	touch $@

$(PARTITION_STAMPS)/floorplan.done: $(PARTITION_STAMPS)/floorplan.sum $(PARTITION_STAMPS)/synth.done
	$(PARTITION_ORFS) do-floorplan
	touch $@

$(PARTITION_STAMPS)/place.done: $(PARTITION_STAMPS)/place.sum $(PARTITION_STAMPS)/floorplan.done
	$(PARTITION_ORFS) do-place
	touch $@

.PHONY: partition-synth partition-floorplan partition-place
partition-synth: $(PARTITION_STAMPS)/synth.done
partition-floorplan: $(PARTITION_STAMPS)/floorplan.done
partition-place: $(PARTITION_STAMPS)/place.done

# CHECKS
.PHONY: partition-check partition-early
partition-check: $(PARTITION_STAMPS)/place.done
	$(OPENROAD) -python -exit scripts/check_floorplan.py $(PARTITION_RESULTS)/3_place.odb \
		--settings $(PARTITION_CONFIG)

partition-early: $(PARTITION_STAMPS)/place.done
	$(SIGNOFF) run signoff/anc_partition.toml --early $(PARTITION_RESULTS)/3_place.odb \
		--out $(BUILD)/signoff-part-early

# REPORTS
.PHONY: partition-timing partition-picture
partition-timing: $(PARTITION_STAMPS)/place.done
	$(PARTITION_ORFS) run RUN_SCRIPT=$(abspath flow/scripts/partition_timing.tcl) \
		TIMING_STAGE=3_3_place_gp TIMING_SDC=2_floorplan.sdc RUN_LOG_NAME_STEM=timing_3_3_place_gp
	$(PARTITION_ORFS) run RUN_SCRIPT=$(abspath flow/scripts/partition_timing.tcl) \
		TIMING_STAGE=3_place TIMING_SDC=3_place.sdc TIMING_GLOBAL_ROUTE=1 RUN_LOG_NAME_STEM=timing_3_place

partition-picture: $(PARTITION_STAMPS)/place.done
	PICTURE_ODB=$(PARTITION_RESULTS)/3_place.odb PICTURE_PNG=$(abspath $(PARTITION_WORK)/anc_partition_place.png) \
		QT_QPA_PLATFORM=offscreen $(OPENROAD) -gui -exit -no_splash flow/scripts/partition_picture.tcl

.PHONY: FORCE
FORCE:
