# RELEASE 1.1 ECO
# The frozen RTL and bench stay as they are. The patches in eco/ apply to a copy under build/eco,
# which the ECO's design description (eco/anc_core.json) and its sign-off configuration read.
ECO_WORK := $(BUILD)/eco
ECO_SOURCE := $(ECO_WORK)/source
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_CONFIG := signoff/anc_core_eco.toml

.PHONY: eco-source eco-function
# Each make builds its copy in a folder of its own, so that two makes side by side do not collide
eco-source:
	@mkdir -p $(ECO_WORK)
	new=$$(mktemp -d $(ECO_SOURCE).new.XXXXXX) && cp -r rtl tb $$new/ && \
	$(foreach patch,$(ECO_PATCHES),patch -s -p1 -d $$new < $(patch) &&) \
	if [ -d $(ECO_SOURCE) ] && diff -r -q $(ECO_SOURCE) $$new > /dev/null; then \
		rm -rf $$new; else rm -rf $(ECO_SOURCE) && mv $$new $(ECO_SOURCE); fi

eco-function: eco-source
	$(SIGNOFF) run -j $(CI_FUNCTION_JOBS) $(ECO_CONFIG) --only lock,design,bench,coverage,mutants \
		--out $(CI_OUT)/anc_core_eco-function

# PATCHED SYNTHESIS
# The patched top, synthesized as the top flow synthesizes 1.0, is files.synth of the ECO's
# sign-off and gives the size of the patch
ECO_TOP_WORK := $(BUILD)/anc_core_eco
ECO_TOP_RESULTS := $(ECO_TOP_WORK)/results/asap7/anc_core/base
ECO_TOP_LOGS := $(ECO_TOP_WORK)/logs/asap7/anc_core/base
ECO_TOP_REPORTS := $(ECO_TOP_WORK)/reports/asap7/anc_core/base
ECO_STAMPS := $(ECO_WORK)/stamps
ECO_RTL = $(addprefix $(ECO_SOURCE)/,$(filter-out rtl/anc_partition.v,$(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("designs/anc_core.json"))["files"]))')))

ECO_ORFS = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(abspath $(TOP_CONFIG)) \
	WORK_HOME=$(abspath $(ECO_TOP_WORK)) \
	NUM_CORES=$(TOP_CORES) \
	TOP_PARTITION_VIEWS=$(abspath $(TOP_PARTITION_VIEWS)) \
	VERILOG_FILES="$(abspath $(ECO_RTL))"

define eco_stamp
	@mkdir -p $(@D)
	@$(SHA256) $(1) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(@F): inputs changed"; fi
endef

$(ECO_STAMPS)/synth.sum: eco-source FORCE
	$(call eco_stamp,$(ECO_RTL) $(TOP_VIEWS) $(TOP_STAMPS)/synth.sum)

$(ECO_STAMPS)/synth.done: $(ECO_STAMPS)/synth.sum
	$(ECO_ORFS) clean_synth
	$(ECO_ORFS) synth
	touch $@

.PHONY: eco-synth
eco-synth: $(ECO_STAMPS)/synth.done

# GATE-LEVEL ECO
# Three stages on a copy of release 1.0's final top (make signoff's own stages build it if it is
# missing), each redone when its inputs change in content:
#  place: flow/scripts/eco_best_iteration.tcl adds the patch, places it among 1.0's locked cells,
#         routes it globally and writes the placed database, the patch's nets and guides, and the
#         held DEF, in which every other routed net is special with its wires as special wires;
#  route: flow/scripts/eco_route_patch.tcl routes the patch's nets in a scratch session read from
#         the held DEF;
#  splice: flow/scripts/eco_splice.tcl appends those wires to the placed database, then fill;
#  rounds: local rounds, below, each from a committed list; the flow's final report and GDS
#         follow on the ECO's folder.
# The flow's own ECO stage (top_eco.tcl) is not run: it repairs the whole top with margins.
# 1.0 nets that the patch route may move, each with its reason
ECO_FREE_NETS := eco/free_nets.txt
# Hold cells ahead of 1.0 pins, from flat timing of the routed ECO, each with its reason
ECO_HOLD_FIXES := eco/hold_fixes.txt
ECO_PLACE_INPUTS = flow/scripts/eco_best_iteration.tcl flow/scripts/eco_held.tcl flow/scripts/top_final_rc.tcl \
	flow/scripts/top_route_layers.tcl $(ECO_FREE_NETS) $(ECO_HOLD_FIXES) $(TOP_STAMPS)/final.sum \
	$(ECO_STAMPS)/synth.sum
ECO_START_FILES = $(TOP_RESULTS)/6_final.odb $(TOP_RESULTS)/6_final.sdc $(TOP_RESULTS)/6_final.spef
# Hold margin (ps) of the repair on the patch's endpoints, judged on placement estimates
ECO_HOLD_MARGIN := 10

$(ECO_STAMPS)/place.sum: $(TOP_STAMPS)/final.done $(ECO_STAMPS)/synth.done FORCE
	@mkdir -p $(@D)
	@{ $(SHA256) $(ECO_PLACE_INPUTS) $(ECO_START_FILES); echo "ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(@F): inputs changed"; fi

$(ECO_STAMPS)/place.done: $(ECO_STAMPS)/place.sum
	mkdir -p $(ECO_TOP_RESULTS) $(ECO_TOP_LOGS) $(ECO_TOP_REPORTS)
	rm -f $(ECO_TOP_RESULTS)/6_eco_* $(ECO_TOP_RESULTS)/6_1_fill.odb $(ECO_TOP_RESULTS)/6_final.* \
		$(ECO_TOP_RESULTS)/6_1_merged.gds
	cp $(TOP_RESULTS)/6_final.odb $(ECO_TOP_RESULTS)/6_eco_start.odb
	cp $(TOP_RESULTS)/6_final.sdc $(ECO_TOP_RESULTS)/6_eco_start.sdc
	cp $(TOP_RESULTS)/6_final.sdc $(ECO_TOP_RESULTS)/5_route.sdc
	cp $(TOP_RESULTS)/6_final.sdc $(ECO_TOP_RESULTS)/6_1_fill.sdc
	$(ECO_ORFS) run RUN_SCRIPT=$(abspath flow/scripts/eco_best_iteration.tcl) \
		RUN_LOG_NAME_STEM=6_eco_best_iteration ECO_VT=L ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) \
		ECO_START_SPEF=$(abspath $(TOP_RESULTS)/6_final.spef) ECO_FREE_NETS=$(abspath $(ECO_FREE_NETS)) \
		ECO_HOLD_FIXES=$(abspath $(ECO_HOLD_FIXES))
	touch $@

$(ECO_STAMPS)/route.sum: $(ECO_STAMPS)/place.done FORCE
	$(call eco_stamp,flow/scripts/eco_route_patch.tcl flow/scripts/top_route_layers.tcl $(ECO_STAMPS)/place.sum)

$(ECO_STAMPS)/route.done: $(ECO_STAMPS)/route.sum
	rm -f $(ECO_TOP_RESULTS)/6_eco_patch_routed.odb $(ECO_TOP_RESULTS)/6_eco_splice.odb
	$(ECO_ORFS) run RUN_SCRIPT=$(abspath flow/scripts/eco_route_patch.tcl) \
		RUN_LOG_NAME_STEM=6_eco_route_patch ECO_ROUTE_DEF=6_eco_held.def ECO_ROUTE_GUIDE=6_eco_patch.guide \
		ECO_ROUTE_NETS="6_eco_patch_nets.txt 6_eco_free_nets.txt" ECO_ROUTE_OUT=6_eco_patch_routed.odb
	touch $@

$(ECO_STAMPS)/splice.sum: $(ECO_STAMPS)/route.done FORCE
	$(call eco_stamp,flow/scripts/eco_splice.tcl flow/scripts/eco_held.tcl $(ECO_STAMPS)/route.sum)

$(ECO_STAMPS)/splice.done: $(ECO_STAMPS)/splice.sum
	rm -f $(ECO_TOP_RESULTS)/6_eco_splice.odb
	$(ECO_ORFS) run RUN_SCRIPT=$(abspath flow/scripts/eco_splice.tcl) RUN_LOG_NAME_STEM=6_eco_splice \
		ECO_SPLICE_PLACED=6_eco_placed.odb ECO_SPLICE_ROUTED=6_eco_patch_routed.odb \
		ECO_SPLICE_NETS=6_eco_patch_nets.txt ECO_SPLICE_FREE_NETS=6_eco_free_nets.txt \
		ECO_SPLICE_OUT=6_eco_splice.odb
	touch $@

# LOCAL ROUNDS
# Each list in eco/rounds, in order, names the nets that the routing check of the round before
# found in a violation. Only they are routed again, against every other wire as the stage before
# left it (eco_round_prepare.tcl, then the route and splice scripts).
ECO_ROUNDS := $(basename $(notdir $(sort $(wildcard eco/rounds/*.txt))))
ECO_ROUND_SCRIPTS = flow/scripts/eco_round_prepare.tcl flow/scripts/eco_held.tcl \
	flow/scripts/eco_route_patch.tcl flow/scripts/eco_splice.tcl flow/scripts/top_route_layers.tcl

define eco_round
$(ECO_STAMPS)/round-$(1).sum: $(ECO_STAMPS)/$(2).done FORCE
	$$(call eco_stamp,eco/rounds/$(1).txt $(ECO_ROUND_SCRIPTS) $(ECO_STAMPS)/$(2).sum)

$(ECO_STAMPS)/round-$(1).done: $(ECO_STAMPS)/round-$(1).sum
	rm -f $(ECO_TOP_RESULTS)/6_eco_round-$(1)*
	$$(ECO_ORFS) run RUN_SCRIPT=$(abspath flow/scripts/eco_round_prepare.tcl) \
		RUN_LOG_NAME_STEM=6_eco_round-$(1)_prepare ECO_ROUND=round-$(1) ECO_ROUND_FROM=6_eco_$(2).odb \
		ECO_ROUND_NETS=$(abspath eco/rounds/$(1).txt)
	$$(ECO_ORFS) run RUN_SCRIPT=$(abspath flow/scripts/eco_route_patch.tcl) \
		RUN_LOG_NAME_STEM=6_eco_round-$(1)_route ECO_ROUTE_DEF=6_eco_round-$(1)_held.def \
		ECO_ROUTE_GUIDE=6_eco_round-$(1).guide ECO_ROUTE_NETS=6_eco_round-$(1)_nets.txt \
		ECO_ROUTE_OUT=6_eco_round-$(1)_routed.odb
	$$(ECO_ORFS) run RUN_SCRIPT=$(abspath flow/scripts/eco_splice.tcl) \
		RUN_LOG_NAME_STEM=6_eco_round-$(1)_splice ECO_SPLICE_PLACED=6_eco_round-$(1)_placed.odb \
		ECO_SPLICE_ROUTED=6_eco_round-$(1)_routed.odb ECO_SPLICE_NETS=6_eco_round-$(1)_nets.txt \
		ECO_SPLICE_OUT=6_eco_round-$(1).odb
	touch $$@
endef

ECO_STAGES := splice $(addprefix round-,$(ECO_ROUNDS))
$(foreach index,$(shell seq 1 $(words $(ECO_ROUNDS))),\
	$(eval $(call eco_round,$(word $(index),$(ECO_ROUNDS)),$(word $(index),$(ECO_STAGES)))))
ECO_LAST_STAGE := $(lastword $(ECO_STAGES))

$(ECO_STAMPS)/layout.sum: $(ECO_STAMPS)/$(ECO_LAST_STAGE).done FORCE
	$(call eco_stamp,$(ECO_STAMPS)/$(ECO_LAST_STAGE).sum)

$(ECO_STAMPS)/layout.done: $(ECO_STAMPS)/layout.sum
	rm -f $(ECO_TOP_RESULTS)/6_1_fill.odb $(ECO_TOP_RESULTS)/6_final.* $(ECO_TOP_RESULTS)/6_1_merged.gds
	cp $(ECO_TOP_RESULTS)/6_eco_$(ECO_LAST_STAGE).odb $(ECO_TOP_RESULTS)/6_1_fill.odb
	$(ECO_ORFS) do-6_final.sdc do-6_report elapsed
	$(ECO_ORFS) do-gds
	touch $@

.PHONY: eco-place eco-route eco-splice eco-layout
eco-place: $(ECO_STAMPS)/place.done
eco-route: $(ECO_STAMPS)/route.done
eco-splice: $(ECO_STAMPS)/splice.done
eco-layout: $(ECO_STAMPS)/layout.done

# OWN CHECKS ON THE ECO DATABASE
# The project's own scripts, as make signoff runs them on 1.0, on the ECO's final top with p8's
# final partition, each in a work folder of its own. The four-state reset simulation takes the
# patched bench, which expects ID 0x414E4302.
ECO_FINAL = $(ECO_TOP_RESULTS)/6_final
ECO_CHECK_SETTINGS = \
	SCAN_CORE_DESIGN="$(ECO_FINAL).v $(PARTITION_RESULTS)/6_final.v" \
	SCAN_WORK=$(BUILD)/scan-eco \
	REPORT_WORK=$(BUILD)/report-eco \
	SHIFT_IR_SIMULATION=$(BUILD)/scan-ir-eco \
	REPORT_TOP_ODB=$(ECO_FINAL).odb \
	REPORT_CLOCK_ODB=$(ECO_FINAL).odb \
	REPORT_CLOCK_SPEF=$(ECO_FINAL).spef \
	REPORT_TOP_NETLIST=$(ECO_FINAL).v \
	REPORT_TOP_SPEF=$(ECO_FINAL).spef \
	SHIFT_IR_TOP_ODB=$(ECO_FINAL).odb

# The checks, sign-off, picture and hand-off read the ECO's final files as they stand and start
# no flow stage: makes side by side that each walked the stages' content stamps collided on them
# and restarted 1.0's synthesis. A missing file stops them.
.PHONY: eco-final
eco-final:
	@for file in $(ECO_FINAL).odb $(ECO_FINAL).v $(ECO_FINAL).spef $(ECO_FINAL).gds; do \
		test -s $$file || { echo "$$file is missing: run make eco-layout" >&2; exit 1; }; done

.PHONY: eco-checks eco-xcheck eco-scan eco-report eco-top-check
eco-checks: eco-top-check eco-scan eco-xcheck eco-report

eco-top-check: eco-final
	$(call top_check,$(ECO_FINAL).odb,$(TOP_CONFIG))

eco-xcheck: eco-final eco-source
	$(PYTHON) scripts/xcheck/xcheck.py --work $(BUILD)/xcheck/netlist-eco \
		--bench $(ECO_SOURCE)/tb/anc_core_xcheck_tb.v $(ECO_FINAL).v $(PARTITION_RESULTS)/6_final.v

eco-scan: eco-final
	$(MAKE) --no-print-directory scan-balance-core scan-shift-core $(ECO_CHECK_SETTINGS)

eco-report: eco-final
	$(MAKE) --no-print-directory report-slvt report-hold report-clock report-flat report-shift-ir-core \
		$(ECO_CHECK_SETTINGS)

# SIGN-OFF, HAND-OFF AND THE WHOLE RELEASE
# The record run appends its figures to runs/signoff.csv as 1.0's did; the release run has a
# folder of its own. 1.1's views are compared with 1.0's, built first where they are missing.
ECO_SIGNOFF_OUT := $(BUILD)/signoff/anc_core_eco
ECO_HANDOFF_OUT := $(BUILD)/handoff/anc_core_eco

.PHONY: eco eco-signoff eco-release eco-handoff
eco-signoff: eco-final eco-source
	$(SIGNOFF) run $(ECO_CONFIG) $(SIGNOFF_RECORD) --out $(ECO_SIGNOFF_OUT)

eco-release: eco-final eco-source
	$(SIGNOFF) run $(ECO_CONFIG) --release --out $(ECO_SIGNOFF_OUT)-release

eco-handoff: eco-final
	test -s $(BUILD)/handoff/anc_core/manifest.sha256 || $(MAKE) --no-print-directory handoff
	$(MAKE) --no-print-directory handoff HANDOFF_TOP_RESULTS=$(ECO_TOP_RESULTS) HANDOFF_OUT=$(ECO_HANDOFF_OUT)
	$(MAKE) --no-print-directory handoff-compare HANDOFF_OUT=$(ECO_HANDOFF_OUT) \
		HANDOFF_BASE=$(BUILD)/handoff/anc_core

# Release 1.1 from a clean checkout: 1.0's top and partition by make signoff's own stages, then
# the ECO, its sign-off, the own checks and the views
eco:
	$(MAKE) eco-function
	$(MAKE) eco-layout
	$(MAKE) eco-signoff
	$(MAKE) eco-checks
	$(MAKE) eco-handoff

# The patch's cells highlighted on the ECO's final top, near and on the whole die, and its wires
.PHONY: eco-picture
eco-picture: eco-final
	PICTURE_ODB=$(ECO_FINAL).odb PICTURE_CELLS=$(ECO_TOP_REPORTS)/6_eco_cells.txt \
		PICTURE_PNG=$(abspath $(ECO_TOP_WORK)/anc_core_eco_cells.png) \
		PICTURE_DIE_PNG=$(abspath $(ECO_TOP_WORK)/anc_core_eco_die.png) \
		PICTURE_NETS=$(ECO_TOP_RESULTS)/6_eco_patch_nets.txt \
		PICTURE_FREE_NETS=$(ECO_TOP_RESULTS)/6_eco_free_nets.txt \
		PICTURE_WIRES_PNG=$(abspath $(ECO_TOP_WORK)/anc_core_eco_wires.png) \
		PICTURE_ZOOM_CELL=eco_bi_read_7 PICTURE_ZOOM_PNG=$(abspath $(ECO_TOP_WORK)/anc_core_eco_zoom.png) \
		QT_QPA_PLATFORM=offscreen $(OPENROAD) -gui -exit -no_splash flow/scripts/eco_picture.tcl
