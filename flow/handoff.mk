# HAND-OFF
# The core's views for chip integration, from the final results of the top and the partition,
# into build/handoff/anc_core. Another level is named by its settings below, for example
# HANDOFF_DESIGN=anc_partition with the partition's config, results and macro view and no block.
HANDOFF_DESIGN ?= anc_core
HANDOFF_CONFIG ?= $(TOP_CONFIG)
HANDOFF_RESULTS ?= $(TOP_RESULTS)
HANDOFF_STAGE ?= 6_final
HANDOFF_ODB ?= $(HANDOFF_RESULTS)/$(HANDOFF_STAGE).odb
HANDOFF_GDS ?= $(HANDOFF_RESULTS)/$(HANDOFF_STAGE).gds
HANDOFF_NETLIST ?= $(HANDOFF_RESULTS)/$(HANDOFF_STAGE).v
HANDOFF_SPEF ?= $(HANDOFF_RESULTS)/$(HANDOFF_STAGE).spef
HANDOFF_CONSTRAINTS ?= constraints/$(HANDOFF_DESIGN)
HANDOFF_MACRO_LIBS ?= $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram7_256x32.lib

# The hardened block, whose final results and Liberty views (BLOCK_slow.lib and so on) share a folder
HANDOFF_BLOCK ?= anc_partition
HANDOFF_BLOCK_CONFIG ?= $(PARTITION_CONFIG)
HANDOFF_BLOCK_RESULTS ?= $(PARTITION_RESULTS)
HANDOFF_BLOCK_ODB ?= $(HANDOFF_BLOCK_RESULTS)/6_final.odb
HANDOFF_BLOCK_NETLIST ?= $(HANDOFF_BLOCK_RESULTS)/6_final.v
HANDOFF_BLOCK_SPEF ?= $(HANDOFF_BLOCK_RESULTS)/6_final.spef

HANDOFF_OUT ?= $(BUILD)/handoff/$(HANDOFF_DESIGN)
HANDOFF_WORK ?= $(BUILD)/handoff/work/$(HANDOFF_DESIGN)
HANDOFF_THREADS ?= 3
HANDOFF_MODES = func shift capture

# Every step names its inputs first and stops on the first one missing
handoff_need = @for file in $(1); do test -s $$file || { echo "HANDOFF FAIL: $$file is missing or empty" >&2; exit 1; }; done

# Each openroad session runs in the platform's settings of its level, with its log under HANDOFF_WORK
handoff_run = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(abspath $(1)) \
	WORK_HOME=$(abspath $(HANDOFF_WORK)) \
	NUM_CORES=$(HANDOFF_THREADS) \
	run RUN_SCRIPT=$(abspath flow/scripts/$(2)) RUN_LOG_NAME_STEM=$(3) $(4)

.PHONY: handoff handoff-views handoff-gds handoff-physical handoff-spef handoff-liberty handoff-netlist handoff-sdc
handoff:
	$(if $(filter $(BUILD)/handoff/%,$(HANDOFF_OUT)),,$(error HANDOFF_OUT must lie under $(BUILD)/handoff))
	rm -rf $(HANDOFF_OUT)
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) handoff-views
	cd $(HANDOFF_OUT) && find . -type f ! -name 'manifest.sha256*' -printf '%P\n' | sort | xargs $(SHA256) > manifest.sha256.new
	mv $(HANDOFF_OUT)/manifest.sha256.new $(HANDOFF_OUT)/manifest.sha256
	@echo "HANDOFF PASS: $(HANDOFF_OUT), $$(wc -l < $(HANDOFF_OUT)/manifest.sha256) files in manifest.sha256"

# One openroad session at a time, within HANDOFF_THREADS
.NOTPARALLEL: handoff-views
handoff-views: handoff-gds handoff-physical handoff-spef handoff-liberty handoff-netlist handoff-sdc

# GDS
# ORFS merges the block's GDS into the top's; without it the block stays an empty cell
handoff-gds:
	$(call handoff_need,$(HANDOFF_GDS))
	$(PYTHON) scripts/handoff/check_gds.py $(HANDOFF_GDS) --top $(HANDOFF_DESIGN) $(addprefix --block ,$(HANDOFF_BLOCK))
	mkdir -p $(HANDOFF_OUT)/gds
	cp $(HANDOFF_GDS) $(HANDOFF_OUT)/gds/$(HANDOFF_DESIGN).gds

# LEF AND PIN ORDER
handoff-physical:
	$(call handoff_need,$(HANDOFF_ODB))
	mkdir -p $(HANDOFF_OUT)/lef
	$(call handoff_run,$(HANDOFF_CONFIG),handoff_physical.tcl,physical, \
		VIEW_ODB=$(abspath $(HANDOFF_ODB)) \
		VIEW_LEF=$(abspath $(HANDOFF_OUT)/lef/$(HANDOFF_DESIGN).lef) \
		VIEW_PINS=$(abspath $(HANDOFF_OUT)/$(HANDOFF_DESIGN).pins.rst))

# SPEF
# ORFS writes a routed level's SPEF. Where it did not, the kit's rules extract one from the
# database, which must be routed. Arguments: design, ORFS SPEF, database, config.
handoff_spef = $(if $(wildcard $(2)),cp $(2) $(HANDOFF_OUT)/spef/$(1).spef, \
	$(call handoff_run,$(4),handoff_extract.tcl,extract_$(1), \
		VIEW_ODB=$(abspath $(3)) VIEW_SPEF=$(abspath $(HANDOFF_OUT)/spef/$(1).spef)))

handoff-spef:
	$(call handoff_need,$(firstword $(wildcard $(HANDOFF_SPEF)) $(HANDOFF_ODB)))
	$(if $(HANDOFF_BLOCK),$(call handoff_need,$(firstword $(wildcard $(HANDOFF_BLOCK_SPEF)) $(HANDOFF_BLOCK_ODB))))
	mkdir -p $(HANDOFF_OUT)/spef
	$(call handoff_spef,$(HANDOFF_DESIGN),$(HANDOFF_SPEF),$(HANDOFF_ODB),$(HANDOFF_CONFIG))
	$(if $(HANDOFF_BLOCK),$(call handoff_spef,$(HANDOFF_BLOCK),$(HANDOFF_BLOCK_SPEF),$(HANDOFF_BLOCK_ODB),$(HANDOFF_BLOCK_CONFIG)))

# LIBERTY
# One corner to a session, each with the kit's libraries of that corner, the macros' views and
# the block's view of the same corner. The constraints lose set_driving_cell, whose cell
# write_timing_model would count into every arc.
HANDOFF_TIMING_SDC = $(HANDOFF_WORK)/$(HANDOFF_DESIGN).timing.sdc
handoff_block_lib = $(if $(HANDOFF_BLOCK),$(HANDOFF_BLOCK_RESULTS)/$(HANDOFF_BLOCK)_$(1).lib)

# The block's abstract is written from its newest database, which must be the final one here
handoff_newer = @for file in $(1); do test $$file -nt $(2) || { echo "HANDOFF FAIL: $$file is older than $(2)" >&2; exit 1; }; done

handoff_liberty = $(call handoff_run,$(HANDOFF_CONFIG),handoff_timing.tcl,timing_$(1), \
	VIEW_DESIGN=$(HANDOFF_DESIGN) VIEW_CORNER=$(1) VIEW_KIT_CORNER=$(2) \
	VIEW_ODB=$(abspath $(HANDOFF_ODB)) \
	VIEW_SDC=$(abspath $(HANDOFF_TIMING_SDC)) \
	VIEW_SPEF=$(abspath $(HANDOFF_OUT)/spef/$(HANDOFF_DESIGN).spef) \
	VIEW_LIBRARIES="$(abspath $(HANDOFF_MACRO_LIBS) $(call handoff_block_lib,$(1)))" \
	VIEW_LIB=$(abspath $(HANDOFF_OUT)/lib/$(HANDOFF_DESIGN)_$(1).lib))

handoff-liberty: handoff-spef
	$(call handoff_need,$(HANDOFF_ODB) $(HANDOFF_CONSTRAINTS).func.sdc $(HANDOFF_MACRO_LIBS) \
		$(foreach corner,slow fast typ,$(call handoff_block_lib,$(corner))))
	$(if $(HANDOFF_BLOCK),$(call handoff_newer,$(foreach corner,slow fast typ,$(call handoff_block_lib,$(corner))),$(HANDOFF_BLOCK_ODB)))
	mkdir -p $(HANDOFF_OUT)/lib $(HANDOFF_WORK)
	sed -e '/set_driving_cell/d' $(HANDOFF_CONSTRAINTS).func.sdc > $(HANDOFF_TIMING_SDC)
	$(call handoff_liberty,slow,WC)
	$(call handoff_liberty,fast,BC)
	$(call handoff_liberty,typ,TC)

# NETLISTS
handoff_netlist = grep -q '^module $(1)\b' $(2) || { echo "HANDOFF FAIL: $(2) defines no module $(1)" >&2; exit 1; }; \
	cp $(2) $(HANDOFF_OUT)/netlist/$(1).v

handoff-netlist:
	$(call handoff_need,$(HANDOFF_NETLIST) $(if $(HANDOFF_BLOCK),$(HANDOFF_BLOCK_NETLIST)))
	mkdir -p $(HANDOFF_OUT)/netlist
	$(call handoff_netlist,$(HANDOFF_DESIGN),$(HANDOFF_NETLIST))
	$(if $(HANDOFF_BLOCK),$(call handoff_netlist,$(HANDOFF_BLOCK),$(HANDOFF_BLOCK_NETLIST)))

# CONSTRAINTS
handoff-sdc:
	$(call handoff_need,$(foreach mode,$(HANDOFF_MODES),$(HANDOFF_CONSTRAINTS).$(mode).sdc))
	mkdir -p $(HANDOFF_OUT)/sdc
	cp $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_CONSTRAINTS).$(mode).sdc) $(HANDOFF_OUT)/sdc/

# BAD INPUTS
# The GDS check must fail on the merged GDS with the block's cell emptied, and extraction on a
# database without detailed routing
.PHONY: handoff-fail
handoff-fail:
	$(call handoff_need,$(HANDOFF_GDS) $(PARTITION_RESULTS)/3_place.odb)
	mkdir -p $(HANDOFF_WORK)
	$(PYTHON) tests/cases/handoff/empty_block.py $(HANDOFF_GDS) $(HANDOFF_WORK)/empty_block.gds --cell $(HANDOFF_BLOCK)
	! $(PYTHON) scripts/handoff/check_gds.py $(HANDOFF_WORK)/empty_block.gds --top $(HANDOFF_DESIGN) \
		--block $(HANDOFF_BLOCK) > $(HANDOFF_WORK)/empty_block.log
	grep '^FAIL gds block $(HANDOFF_BLOCK)' $(HANDOFF_WORK)/empty_block.log
	! $(call handoff_run,$(PARTITION_CONFIG),handoff_extract.tcl,extract_unrouted, \
		VIEW_ODB=$(abspath $(PARTITION_RESULTS)/3_place.odb) VIEW_SPEF=$(abspath $(HANDOFF_WORK)/unrouted.spef))
	grep 'has no detailed routing' $(HANDOFF_WORK)/logs/asap7/anc_partition/base/extract_unrouted.log
