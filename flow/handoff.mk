# HAND-OFF
# The core's views for chip integration, from the final results of the top and the partition,
# into build/handoff/anc_core. Another level is named by its settings below, for example
# HANDOFF_DESIGN=anc_partition with the partition's config, results and macro view and no block.
# Another top database with the same partition, such as the ECO's, is named by HANDOFF_TOP_RESULTS
# and given its own HANDOFF_OUT, for example build/handoff/anc_core_eco.
HANDOFF_DESIGN ?= anc_core
HANDOFF_CONFIG ?= $(TOP_CONFIG)
HANDOFF_TOP_RESULTS ?= $(TOP_RESULTS)
HANDOFF_RESULTS ?= $(HANDOFF_TOP_RESULTS)
HANDOFF_STAGE ?= 6_final
HANDOFF_ODB ?= $(HANDOFF_RESULTS)/$(HANDOFF_STAGE).odb
HANDOFF_GDS ?= $(HANDOFF_RESULTS)/$(HANDOFF_STAGE).gds
HANDOFF_NETLIST ?= $(HANDOFF_RESULTS)/$(HANDOFF_STAGE).v
HANDOFF_SPEF ?= $(HANDOFF_RESULTS)/$(HANDOFF_STAGE).spef
HANDOFF_CONSTRAINTS ?= constraints/$(HANDOFF_DESIGN)
# A speed grade has its own func constraints, and shares the test modes' with release 1.0
HANDOFF_FUNC_SDC ?= $(HANDOFF_CONSTRAINTS).func.sdc
handoff_mode_sdc = $(if $(filter func,$(1)),$(HANDOFF_FUNC_SDC),$(HANDOFF_CONSTRAINTS).$(1).sdc)
HANDOFF_MACRO_LIBS ?= $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram7_256x32.lib

# The hardened block, whose final results and Liberty views (BLOCK_slow.lib and so on) share a folder
HANDOFF_BLOCK ?= anc_partition
HANDOFF_BLOCK_CONFIG ?= $(PARTITION_CONFIG)
HANDOFF_BLOCK_RESULTS ?= $(PARTITION_RESULTS)
HANDOFF_BLOCK_ODB ?= $(HANDOFF_BLOCK_RESULTS)/6_final.odb
HANDOFF_BLOCK_NETLIST ?= $(HANDOFF_BLOCK_RESULTS)/6_final.v
HANDOFF_BLOCK_SPEF ?= $(HANDOFF_BLOCK_RESULTS)/6_final.spef

HANDOFF_OUT ?= $(BUILD)/handoff/$(HANDOFF_DESIGN)
HANDOFF_WORK ?= $(BUILD)/handoff/work/$(notdir $(HANDOFF_OUT))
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

.PHONY: handoff handoff-views handoff-gds handoff-physical handoff-spef handoff-liberty handoff-netlist handoff-sdc \
	handoff-sdc-check handoff-chain handoff-build-time
handoff:
	$(if $(filter $(BUILD)/handoff/%,$(HANDOFF_OUT)),,$(error HANDOFF_OUT must lie under $(BUILD)/handoff))
	rm -rf $(HANDOFF_OUT)
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) handoff-views
	cd $(HANDOFF_OUT) && find . -type f ! -name 'manifest.sha256*' -printf '%P\n' | sort | xargs $(SHA256) > manifest.sha256.new
	mv $(HANDOFF_OUT)/manifest.sha256.new $(HANDOFF_OUT)/manifest.sha256
	@echo "HANDOFF PASS: $(HANDOFF_OUT), $$(wc -l < $(HANDOFF_OUT)/manifest.sha256) files in manifest.sha256"

# BUILD TIMES
# The GDS and SPEF writers stamp the time of writing, so the views are copied with a fixed time
# (scripts/handoff/build_time.py) to keep the manifest the same for every build from the same
# databases. The check reads every view.
handoff_fixed_time = $(PYTHON) scripts/handoff/build_time.py fix $(1) $(2)

handoff-build-time:
	$(PYTHON) scripts/handoff/build_time.py check $(HANDOFF_OUT)

# One openroad session at a time, within HANDOFF_THREADS
.NOTPARALLEL: handoff-views
handoff-views: handoff-gds handoff-physical handoff-spef handoff-liberty handoff-netlist handoff-sdc \
	handoff-sdc-check $(if $(filter anc_core,$(HANDOFF_DESIGN)),handoff-chain) handoff-build-time

# GDS
# ORFS merges the block's GDS into the top's; without it the block stays an empty cell
handoff-gds:
	$(call handoff_need,$(HANDOFF_GDS))
	$(PYTHON) scripts/handoff/check_gds.py $(HANDOFF_GDS) --top $(HANDOFF_DESIGN) $(addprefix --block ,$(HANDOFF_BLOCK))
	mkdir -p $(HANDOFF_OUT)/gds
	$(call handoff_fixed_time,$(HANDOFF_GDS),$(HANDOFF_OUT)/gds/$(HANDOFF_DESIGN).gds)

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
handoff_spef = $(if $(wildcard $(2)),$(call handoff_fixed_time,$(2),$(HANDOFF_OUT)/spef/$(1).spef), \
	$(call handoff_run,$(4),handoff_extract.tcl,extract_$(1), \
		VIEW_ODB=$(abspath $(3)) VIEW_SPEF=$(abspath $(HANDOFF_WORK)/spef/$(1).spef)) && \
	$(call handoff_fixed_time,$(HANDOFF_WORK)/spef/$(1).spef,$(HANDOFF_OUT)/spef/$(1).spef))

handoff-spef:
	$(call handoff_need,$(firstword $(wildcard $(HANDOFF_SPEF)) $(HANDOFF_ODB)))
	$(if $(HANDOFF_BLOCK),$(call handoff_need,$(firstword $(wildcard $(HANDOFF_BLOCK_SPEF)) $(HANDOFF_BLOCK_ODB))))
	mkdir -p $(HANDOFF_OUT)/spef $(HANDOFF_WORK)/spef
	$(call handoff_spef,$(HANDOFF_DESIGN),$(HANDOFF_SPEF),$(HANDOFF_ODB),$(HANDOFF_CONFIG))
	$(if $(HANDOFF_BLOCK),$(call handoff_spef,$(HANDOFF_BLOCK),$(HANDOFF_BLOCK_SPEF),$(HANDOFF_BLOCK_ODB),$(HANDOFF_BLOCK_CONFIG)))

# LIBERTY
# One corner to a session, each with the kit's libraries of that corner, the macros' views and
# the block's view of the same corner, reading the func constraints as the flow reads them, with
# the test pins free. The constraints lose set_driving_cell, whose cell write_timing_model would
# count into every arc. With the test pins held by case analysis the writer leaves out nearly
# every arc, so each mode's view is then written from that view of all modes by
# scripts/handoff/mode_view.py: the func view without the timing groups against the scan clock,
# the test view (shift and capture) without those against the functional clocks.
HANDOFF_TIMING_SDC = $(HANDOFF_WORK)/$(HANDOFF_DESIGN).timing.sdc
HANDOFF_FUNC_CLOCKS ?= clk reg_clk
HANDOFF_TEST_CLOCKS ?= scan_clk
handoff_view_mode = $(if $(filter func,$(1)),func,test)
handoff_view = $(HANDOFF_OUT)/lib/$(HANDOFF_DESIGN)_$(2).$(call handoff_view_mode,$(1)).lib
handoff_full_view = $(HANDOFF_WORK)/lib/$(HANDOFF_DESIGN)_$(1).lib
handoff_block_lib = $(if $(HANDOFF_BLOCK),$(HANDOFF_BLOCK_RESULTS)/$(HANDOFF_BLOCK)_$(1).lib)

# The block's abstract is written from its newest database, which must be the final one here
handoff_newer = @for file in $(1); do test $$file -nt $(2) || { echo "HANDOFF FAIL: $$file is older than $(2)" >&2; exit 1; }; done

handoff_liberty = $(call handoff_run,$(HANDOFF_CONFIG),handoff_timing.tcl,timing_$(1), \
	VIEW_DESIGN=$(HANDOFF_DESIGN) VIEW_MODE=all VIEW_CORNER=$(1) VIEW_KIT_CORNER=$(2) \
	VIEW_ODB=$(abspath $(HANDOFF_ODB)) \
	VIEW_SDC=$(abspath $(HANDOFF_TIMING_SDC)) \
	VIEW_SPEF=$(abspath $(HANDOFF_OUT)/spef/$(HANDOFF_DESIGN).spef) \
	VIEW_LIBRARIES="$(abspath $(HANDOFF_MACRO_LIBS) $(call handoff_block_lib,$(1)))" \
	VIEW_LIB=$(abspath $(call handoff_full_view,$(1))))

# Arguments: corner, the mode's view (func or test), the mode's clocks, the other clocks
handoff_mode_view = $(PYTHON) scripts/handoff/mode_view.py $(call handoff_full_view,$(1)) \
	$(HANDOFF_OUT)/lib/$(HANDOFF_DESIGN)_$(1).$(2).lib --library $(HANDOFF_DESIGN)_$(1)_$(2) \
	$(addprefix --keep ,$(3)) $(addprefix --drop ,$(filter-out $(3),$(4)))

define handoff_liberty_corner
	$(call handoff_liberty,$(1),$(call handoff_kit_corner,$(1)))
	$(call handoff_mode_view,$(1),func,$(HANDOFF_FUNC_CLOCKS),$(HANDOFF_TEST_CLOCKS))
	$(call handoff_mode_view,$(1),test,$(HANDOFF_TEST_CLOCKS),$(HANDOFF_FUNC_CLOCKS))

endef

handoff-liberty: handoff-spef
	$(call handoff_need,$(HANDOFF_ODB) $(HANDOFF_FUNC_SDC) $(HANDOFF_MACRO_LIBS) \
		$(foreach corner,slow fast typ,$(call handoff_block_lib,$(corner))))
	$(if $(HANDOFF_BLOCK),$(call handoff_newer,$(foreach corner,slow fast typ,$(call handoff_block_lib,$(corner))),$(HANDOFF_BLOCK_ODB)))
	mkdir -p $(HANDOFF_OUT)/lib $(HANDOFF_WORK)/lib
	sed -e '/set_driving_cell/d' $(HANDOFF_FUNC_SDC) > $(HANDOFF_TIMING_SDC)
	$(foreach corner,slow fast typ,$(call handoff_liberty_corner,$(corner)))

# NETLISTS
handoff_netlist = grep -q '^module $(1)\b' $(2) || { echo "HANDOFF FAIL: $(2) defines no module $(1)" >&2; exit 1; }; \
	cp $(2) $(HANDOFF_OUT)/netlist/$(1).v

handoff-netlist:
	$(call handoff_need,$(HANDOFF_NETLIST) $(if $(HANDOFF_BLOCK),$(HANDOFF_BLOCK_NETLIST)))
	mkdir -p $(HANDOFF_OUT)/netlist
	$(call handoff_netlist,$(HANDOFF_DESIGN),$(HANDOFF_NETLIST))
	$(if $(HANDOFF_BLOCK),$(call handoff_netlist,$(HANDOFF_BLOCK),$(HANDOFF_BLOCK_NETLIST)))

# CONSTRAINTS
# Each mode's constraints with sign-off's mean clock arrivals written in as numbers, so that they
# read without the sign-off command. The arrival differs at every corner, so there is one file
# per mode and corner, each written in a session of its own and then compared, port by port,
# with its source in another.
HANDOFF_CORNERS = slow fast typ
HANDOFF_SDC_WORK = $(HANDOFF_WORK)/sdc
handoff_kit_corner = $(if $(filter slow,$(1)),WC,$(if $(filter fast,$(1)),BC,TC))
handoff_sdc_file = $(HANDOFF_OUT)/sdc/$(HANDOFF_DESIGN)_$(2).$(1).sdc

# Arguments: mode, corner, database, slack table
handoff_sdc_settings = VIEW_DESIGN=$(HANDOFF_DESIGN) VIEW_MODE=$(1) VIEW_CORNER=$(2) \
	VIEW_KIT_CORNER=$(call handoff_kit_corner,$(2)) \
	VIEW_ODB=$(abspath $(3)) \
	VIEW_SPEF=$(abspath $(HANDOFF_OUT)/spef/$(HANDOFF_DESIGN).spef) \
	VIEW_LIBRARIES="$(abspath $(HANDOFF_MACRO_LIBS) $(call handoff_block_lib,$(2)))" \
	VIEW_WORK=$(abspath $(HANDOFF_SDC_WORK)) \
	VIEW_SLACKS=$(abspath $(4))
handoff_slacks = $(HANDOFF_SDC_WORK)/$(1)_$(2).slacks

# A mode's constraints as sign-off reads them: the flow's file, then the one that only sign-off
# reads where the level has it (signoff/LEVEL.toml, section mode)
handoff_sources = $(call handoff_mode_sdc,$(1)) $(wildcard $(HANDOFF_CONSTRAINTS).$(1)_signoff.sdc)

# Arguments: mode, corner, generated file, database, slack table, log stem
handoff_sdc_generate = $(call handoff_run,$(HANDOFF_CONFIG),handoff_sdc.tcl,$(6), \
	$(call handoff_sdc_settings,$(1),$(2),$(4),$(5)) \
	VIEW_SOURCE_SDC="$(call handoff_sources,$(1))" VIEW_SDC=$(abspath $(3)))

# Arguments: mode, corner, generated file, log stem
handoff_sdc_compare = $(call handoff_run,$(HANDOFF_CONFIG),handoff_sdc_compare.tcl,$(4), \
	$(call handoff_sdc_settings,$(1),$(2),$(HANDOFF_ODB),$(call handoff_slacks,$(1),$(2))) VIEW_SDC=$(abspath $(3)))

define handoff_sdc_mode
	$(call handoff_sdc_generate,$(1),$(2),$(call handoff_sdc_file,$(1),$(2)),$(HANDOFF_ODB),$(call handoff_slacks,$(1),$(2)),sdc_$(1)_$(2))
	$(call handoff_sdc_compare,$(1),$(2),$(call handoff_sdc_file,$(1),$(2)),sdc_compare_$(1)_$(2))

endef

handoff-sdc: handoff-spef
	$(call handoff_need,$(HANDOFF_ODB) $(foreach mode,$(HANDOFF_MODES),$(call handoff_mode_sdc,$(mode))) \
		$(HANDOFF_MACRO_LIBS) $(foreach corner,$(HANDOFF_CORNERS),$(call handoff_block_lib,$(corner))))
	mkdir -p $(HANDOFF_OUT)/sdc $(HANDOFF_SDC_WORK)
	$(foreach corner,$(HANDOFF_CORNERS),$(foreach mode,$(HANDOFF_MODES),$(call handoff_sdc_mode,$(mode),$(corner))))

# CHIP-LEVEL CHECKS
# Both run in sta on the core's Liberty view, as a chip session sees the core. The constraints of
# every mode must read against the view of one corner with no warning and no port unconstrained.
HANDOFF_STA ?= sta
HANDOFF_SUPPLIES ?= VDD VSS
HANDOFF_CHECK_CORNER ?= slow
HANDOFF_CHECK_WORK = $(HANDOFF_WORK)/check

# The log keeps each session's lines, and the session's own status stands. Arguments: script,
# settings, log.
handoff_sta = $(2) $(HANDOFF_STA) -exit -no_splash -threads $(HANDOFF_THREADS) flow/scripts/$(1) > $(3).log; \
	status=$$?; cat $(3).log; exit $$status

# The slow corner's view judges setup and the fast corner's hold, so both are read; the bad
# inputs are read at HANDOFF_CHECK_CORNER. A port's slack against the view must lie within
# HANDOFF_AGREEMENT ps of its slack on the layout: the views read up to about 70 ps away from
# the layout in the run of record (doc/handoff.rst, section Limits of the views), while a view
# written or read with the wrong clocks or mode is hundreds of ps away.
HANDOFF_CHECK_CORNERS ?= slow fast
HANDOFF_AGREEMENT ?= 100
# Ports compared for being timed only. rst_n and reg_rst_n carry a maximum delay that ignores
# the clock latency in func, to their first synchronizer stage; the view's check arcs hold the
# latency, so it reads them 280 to 390 ps better than the layout (run of record, FF and SS).
HANDOFF_AGREEMENT_EXCEPT ?= rst_n reg_rst_n

# Arguments: mode, SDC file, log, corner (HANDOFF_CHECK_CORNER when empty)
handoff_check_corner = $(or $(1),$(HANDOFF_CHECK_CORNER))
handoff_sdc_check = $(call handoff_sta,handoff_sdc_check.tcl,CHECK_DESIGN=$(HANDOFF_DESIGN) \
	CHECK_CORNER=$(call handoff_check_corner,$(4)) CHECK_MODE=$(1) CHECK_SDC=$(2) CHECK_WORK=$(HANDOFF_CHECK_WORK) \
	CHECK_SUPPLIES="$(HANDOFF_SUPPLIES)" CHECK_SLACKS=$(call handoff_slacks,$(1),$(call handoff_check_corner,$(4))) \
	CHECK_LIB=$(call handoff_view,$(1),$(call handoff_check_corner,$(4))) CHECK_AGREEMENT=$(HANDOFF_AGREEMENT) \
	CHECK_AGREEMENT_EXCEPT="$(HANDOFF_AGREEMENT_EXCEPT)",$(3))

# Arguments: mode, corner
define handoff_sdc_check_mode
	$(call handoff_sdc_check,$(1),$(call handoff_sdc_file,$(1),$(2)),$(HANDOFF_CHECK_WORK)/$(1)_$(2),$(2))

endef

handoff-sdc-check:
	$(call handoff_need,$(foreach corner,$(HANDOFF_CHECK_CORNERS),$(foreach mode,$(HANDOFF_MODES),\
		$(call handoff_view,$(mode),$(corner)) $(call handoff_sdc_file,$(mode),$(corner)))))
	mkdir -p $(HANDOFF_CHECK_WORK)
	$(foreach corner,$(HANDOFF_CHECK_CORNERS),$(foreach mode,$(HANDOFF_MODES),$(call handoff_sdc_check_mode,$(mode),$(corner))))

# Two copies on the problem chain, one's stream_out_* wired to the next one's stream_in_*, at the
# pitch that the integration notes give (section Placing copies): setup at the slow corner, hold
# at the fast corner. The links run on the stream pins' layer.
HANDOFF_CHAIN_PITCH ?= 550
HANDOFF_CHAIN_LAYER ?= M4
HANDOFF_CHAIN_CLOCK ?= clk
HANDOFF_CHAIN_WORK = $(HANDOFF_WORK)/chain

# Arguments: corner, log
handoff_chain = $(call handoff_sta,handoff_chain.tcl,CHAIN_DESIGN=$(HANDOFF_DESIGN) CHAIN_CORNER=$(1) \
	CHAIN_LIB=$(call handoff_view,func,$(1)) CHAIN_SDC=$(call handoff_sdc_file,func,$(1)) \
	CHAIN_PINS=$(HANDOFF_OUT)/$(HANDOFF_DESIGN).pins.rst CHAIN_PITCH=$(HANDOFF_CHAIN_PITCH) \
	CHAIN_LAYER=$(HANDOFF_CHAIN_LAYER) CHAIN_SUPPLIES="$(HANDOFF_SUPPLIES)" \
	CHAIN_CLOCK=$(HANDOFF_CHAIN_CLOCK) CHAIN_WORK=$(HANDOFF_CHAIN_WORK)/$(1),$(2))

handoff-chain:
	$(call handoff_need,$(HANDOFF_OUT)/$(HANDOFF_DESIGN).pins.rst \
		$(foreach corner,slow fast,$(call handoff_view,func,$(corner)) $(call handoff_sdc_file,func,$(corner))))
	mkdir -p $(HANDOFF_CHAIN_WORK)
	$(call handoff_chain,slow,$(HANDOFF_CHAIN_WORK)/slow)
	$(call handoff_chain,fast,$(HANDOFF_CHAIN_WORK)/fast)

# RELEASE COMPARISON
# The LEF and pin table of HANDOFF_OUT must equal those of HANDOFF_BASE, and the Liberty views'
# differences are tabulated, for example build/handoff/anc_core_eco against build/handoff/anc_core
HANDOFF_BASE ?= $(BUILD)/handoff/$(HANDOFF_DESIGN)

.PHONY: handoff-compare
handoff-compare:
	$(call handoff_need,$(HANDOFF_BASE)/manifest.sha256 $(HANDOFF_OUT)/manifest.sha256)
	$(PYTHON) scripts/handoff/compare_views.py $(HANDOFF_BASE) $(HANDOFF_OUT) --design $(HANDOFF_DESIGN)

# BAD INPUTS
# The GDS check must fail on the merged GDS with the block's cell emptied, extraction on a
# database without detailed routing, the mode view on a view that is already the func view, and
# the build time check on the top's GDS and SPEF as ORFS wrote them
.PHONY: handoff-fail
handoff-fail:
	$(call handoff_need,$(HANDOFF_GDS) $(HANDOFF_SPEF) $(PARTITION_RESULTS)/3_place.odb)
	mkdir -p $(HANDOFF_WORK)
	! $(PYTHON) scripts/handoff/build_time.py check $(HANDOFF_GDS) $(HANDOFF_SPEF) > $(HANDOFF_WORK)/build_time.log
	grep -m1 '^FAIL build time .*\.gds: BGNLIB' $(HANDOFF_WORK)/build_time.log
	grep -m1 '^FAIL build time .*\.spef: \*DATE "[^"]' $(HANDOFF_WORK)/build_time.log
	$(PYTHON) tests/cases/handoff/empty_block.py $(HANDOFF_GDS) $(HANDOFF_WORK)/empty_block.gds --cell $(HANDOFF_BLOCK)
	! $(PYTHON) scripts/handoff/check_gds.py $(HANDOFF_WORK)/empty_block.gds --top $(HANDOFF_DESIGN) \
		--block $(HANDOFF_BLOCK) > $(HANDOFF_WORK)/empty_block.log
	grep '^FAIL gds block $(HANDOFF_BLOCK)' $(HANDOFF_WORK)/empty_block.log
	! $(call handoff_run,$(PARTITION_CONFIG),handoff_extract.tcl,extract_unrouted, \
		VIEW_ODB=$(abspath $(PARTITION_RESULTS)/3_place.odb) VIEW_SPEF=$(abspath $(HANDOFF_WORK)/unrouted.spef))
	grep 'has no detailed routing' $(HANDOFF_WORK)/logs/asap7/anc_partition/base/extract_unrouted.log
	! $(PYTHON) scripts/handoff/mode_view.py $(call handoff_view,func,$(HANDOFF_CHECK_CORNER)) $(HANDOFF_WORK)/func_again.lib \
		--library again $(addprefix --keep ,$(HANDOFF_FUNC_CLOCKS)) $(addprefix --drop ,$(filter-out $(HANDOFF_FUNC_CLOCKS),$(HANDOFF_TEST_CLOCKS))) \
		> $(HANDOFF_WORK)/func_again.log
	grep -m1 'MODE VIEW FAIL' $(HANDOFF_WORK)/func_again.log
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) handoff-fail-sdc

# The constraint generator must fail on the top's placed database read with the final SPEF, the
# comparison on a generated file with one delay moved, the Liberty check on each fault that
# tests/cases/handoff/bad_sdc.py writes (with ideal clocks, through the agreement bound), and the
# chain check at a pitch 1 mm too wide
HANDOFF_BAD = $(HANDOFF_WORK)/bad
HANDOFF_LOGS = $(HANDOFF_WORK)/logs/asap7/$(HANDOFF_DESIGN)/base

.PHONY: handoff-fail-sdc
handoff-fail-sdc:
	$(call handoff_need,$(HANDOFF_RESULTS)/3_place.odb $(call handoff_sdc_file,func,$(HANDOFF_CHECK_CORNER)) \
		$(call handoff_slacks,func,$(HANDOFF_CHECK_CORNER)))
	mkdir -p $(HANDOFF_BAD) $(HANDOFF_CHECK_WORK)
	! $(call handoff_sdc_generate,func,$(HANDOFF_CHECK_CORNER),$(HANDOFF_BAD)/placed.sdc,$(HANDOFF_RESULTS)/3_place.odb, \
		$(HANDOFF_BAD)/placed.slacks,sdc_placed)
	grep -m1 'are not in 3_place.odb' $(HANDOFF_LOGS)/sdc_placed.log
	$(PYTHON) tests/cases/handoff/bad_sdc.py $(call handoff_sdc_file,func,$(HANDOFF_CHECK_CORNER)) $(HANDOFF_BAD)
	! $(call handoff_sdc_compare,func,$(HANDOFF_CHECK_CORNER),$(HANDOFF_BAD)/shifted_input.sdc,sdc_compare_shifted)
	grep -m1 'differs from its source' $(HANDOFF_LOGS)/sdc_compare_shifted.log
	! ($(call handoff_sdc_check,func,$(HANDOFF_BAD)/sign_off_call.sdc,$(HANDOFF_BAD)/sign_off_call))
	grep -m1 'invalid command name "at_mean_arrival"' $(HANDOFF_BAD)/sign_off_call.log
	! ($(call handoff_sdc_check,func,$(HANDOFF_BAD)/sram_derate.sdc,$(HANDOFF_BAD)/sram_derate))
	grep -m1 "Warning.*not found" $(HANDOFF_BAD)/sram_derate.log
	! ($(call handoff_sdc_check,func,$(HANDOFF_BAD)/unconstrained_output.sdc,$(HANDOFF_BAD)/unconstrained_output))
	grep -m1 'output stream_out_data.* is an unconstrained endpoint' $(HANDOFF_BAD)/unconstrained_output.log
	! ($(call handoff_sdc_check,func,$(HANDOFF_BAD)/ideal_clock.sdc,$(HANDOFF_BAD)/ideal_clock))
	grep -m1 'ps apart' $(HANDOFF_BAD)/ideal_clock.log
	! $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -f tests/cases/handoff/chain_far.mk handoff-chain
	grep -m1 "FAIL copy-to-copy setup" $(HANDOFF_BAD)/chain/slow.log

# RELEASE 1.0'S PHYSICAL VIEWS
# The core's LEF and pin table from the run of record's final top, committed under
# designs/release-1.0, against which a speed grade's own views are held. Run without GRADE.
HANDOFF_RELEASE_VIEWS := designs/release-1.0

.PHONY: handoff-release-views
handoff-release-views:
	$(if $(GRADE),$(error handoff-release-views reads release 1.0's top: run it without GRADE))
	$(MAKE) --no-print-directory handoff-physical HANDOFF_OUT=$(BUILD)/handoff/anc_core_release
	mkdir -p $(HANDOFF_RELEASE_VIEWS)
	cp $(BUILD)/handoff/anc_core_release/lef/anc_core.lef $(BUILD)/handoff/anc_core_release/anc_core.pins.rst \
		$(HANDOFF_RELEASE_VIEWS)/
