# Nueces-ANC build: each level's flow rules live beside its flow settings.

include flow/common.mk

# A speed grade's make runs with GRADE set (make GRADE=1g partition-place): its settings, folders
# and sign-off configurations replace release 1.0's
GRADE ?=
GRADE_SUFFIX := $(if $(GRADE),_$(GRADE))
ifneq ($(GRADE),)
include grades/$(GRADE)/grade.mk
endif
include flow/anc_partition/rules.mk
include flow/anc_core/rules.mk
include flow/scan.mk
include flow/handoff.mk
include flow/eco.mk
include flow/long.mk

# CONTINUOUS INTEGRATION
# The partition's synthesis and placement are the longest chain, and the rest runs beside it.
# The thread shares stay within CI's 15 cores: 8 for the placement and 3 for each function run,
# and 9 for each early sign-off near the end. CI reads none of the flow's metrics reports, and
# skipping them leaves every database as it is.
CI_OUT := $(BUILD)/ci
CI_JOBS ?= 12
CI_FLOW_CORES ?= 8
CI_FUNCTION_JOBS ?= 3
CI_EARLY_JOBS ?= 9
PARTITION_PLACED := $(PARTITION_RESULTS)/3_place.odb

.PHONY: ci ci-model ci-function ci-function-eco ci-function-core ci-function-partition ci-global-place ci-flow
.PHONY: ci-views-slow ci-views-fast ci-views-typ ci-top-synth ci-early ci-early-partition ci-early-core
.PHONY: ci-checks ci-check-placed ci-check-placed-case ci-check-floorplan ci-check-top-floorplan
ci:
	$(MAKE) -j$(CI_JOBS) --output-sync=target --no-print-directory \
		ci-model ci-function ci-function-eco ci-flow ci-early ci-checks NUM_CORES=$(CI_FLOW_CORES) SKIP_REPORT_METRICS=1
	@echo "CI PASS"

ci-model:
	$(PYTHON) -m pytest -q model scripts/handoff

ci-function: ci-function-core ci-function-partition

# The patched copy's bench, coverage and mutants (release 1.3's configuration)
ci-function-eco: eco-function

ci-function-core:
	$(SIGNOFF) run -j $(CI_FUNCTION_JOBS) signoff/anc_core.toml --only lock,design,bench,coverage,mutants --out $(CI_OUT)/anc_core-function

ci-function-partition:
	$(SIGNOFF) run -j $(CI_FUNCTION_JOBS) signoff/anc_partition.toml --only lock,design,bench,coverage,mutants --out $(CI_OUT)/anc_partition-function

# The steps of partition-place in two parts, so that the top's views can be written from the
# globally placed and stitched partition while its repair and detailed placement go on. Both
# are skipped while the placement is current.
ci_placed = test $(PARTITION_STAMPS)/place.done -nt $(PARTITION_STAMPS)/place.sum \
	-a $(PARTITION_STAMPS)/place.done -nt $(PARTITION_STAMPS)/floorplan.done

ci-global-place: $(PARTITION_STAMPS)/place.sum $(PARTITION_STAMPS)/floorplan.done
	$(ci_placed) || $(PARTITION_ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

ci-flow: ci-global-place
	$(ci_placed) || { $(PARTITION_ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc \
		&& touch $(PARTITION_STAMPS)/place.done; }

# TOP FROM THE PARTITION'S VIEWS
# Views as partition-abstract writes them, one corner to a job, from global placement into a
# folder of CI's own. Scan is stitched by then, so the ports and arcs are those of the placed
# database, and the top's synthesized netlist from either is the same. The top's synthesis reads
# the LEF and the slow and fast Liberty, its early sign-off the typical Liberty too.
CI_VIEWS := $(CI_OUT)/partition-views
CI_VIEWS_STAGE := 3_3_place_gp

$(PARTITION_ABSTRACT_SDC): constraints/anc_partition.func.sdc
	@mkdir -p $(@D)
	sed -e '/set_driving_cell/d' $< > $@

ci-views-slow ci-views-fast ci-views-typ: private PARTITION_ABSTRACT_DIR = $(CI_VIEWS)

ci-views-slow: ci-global-place $(PARTITION_ABSTRACT_SDC)
	@mkdir -p $(CI_VIEWS)
	$(call partition_abstract,$(CI_VIEWS_STAGE),slow,WC,1)

ci-views-fast: ci-global-place $(PARTITION_ABSTRACT_SDC)
	@mkdir -p $(CI_VIEWS)
	$(call partition_abstract,$(CI_VIEWS_STAGE),fast,BC,0)

ci-views-typ: ci-global-place $(PARTITION_ABSTRACT_SDC)
	@mkdir -p $(CI_VIEWS)
	$(call partition_abstract,$(CI_VIEWS_STAGE),typ,TC,0)

ci-top-synth: ci-views-slow ci-views-fast
	$(MAKE) top-synth TOP_PARTITION_VIEWS=$(CI_VIEWS)

# EARLY SIGN-OFF
ci-early: ci-early-partition ci-early-core

ci-early-partition: ci-flow
	$(SIGNOFF) run -j $(CI_EARLY_JOBS) signoff/anc_partition.toml --early $(PARTITION_PLACED) --out $(CI_OUT)/anc_partition-early

ci-early-core: ci-top-synth ci-views-typ
	$(SIGNOFF) run -j $(CI_EARLY_JOBS) signoff/anc_core.toml -D partition=$(CI_VIEWS) \
		--early $(TOP_RESULTS)/1_2_yosys.v --out $(CI_OUT)/anc_core-early

# OWN CHECKS
# Each own check runs on the placed partition, then on a bad input on which it must fail
ci-checks: ci-check-placed ci-check-placed-case ci-check-floorplan ci-check-top-floorplan xcheck rtl-freeze-check

ci-check-placed: ci-flow
	PLACED_ODB=$(PARTITION_PLACED) $(OPENROAD) -exit -no_splash scripts/check_placed.tcl

ci-check-placed-case: ci-flow
	mkdir -p $(CI_OUT)
	PLACED_ODB=$(PARTITION_PLACED) BAD_ODB=$(CI_OUT)/overlap_macro.odb \
		$(OPENROAD) -exit -no_splash tests/cases/placed_check/overlap_macro.tcl
	! PLACED_ODB=$(CI_OUT)/overlap_macro.odb $(OPENROAD) -exit -no_splash scripts/check_placed.tcl

ci-check-floorplan: ci-flow
	$(OPENROAD) -python -exit scripts/check_floorplan.py $(PARTITION_PLACED) --settings $(PARTITION_CONFIG)
	! $(OPENROAD) -python -exit scripts/check_floorplan.py $(PARTITION_PLACED) \
		--settings tests/cases/floorplan_check/routing_m7.mk

# The top's floorplan check on its generated stand-in, and on each bad case, since CI places no top
ci-check-top-floorplan:
	$(MAKE) --no-print-directory top-check-standin

include flow/report.mk

# SIGN-OFF
# Every level from its sources to GDS, the partition first, whose views the top reads; the
# partition's sign-off runs beside the top's flow. Then the top's sign-off, the hand-off, whose SDC
# files the flat timing check reads, and the project's own checks. Each sign-off run writes its
# figures to runs/signoff.csv. Hours long; not part of CI.
SIGNOFF_RECORD ?= --record
SIGNOFF_PARTITION_JOBS := -j 4

.PHONY: signoff signoff-partition signoff-core
signoff:
	$(MAKE) partition-final
	$(MAKE) partition-views
	$(MAKE) -j2 signoff-partition top-final
	$(MAKE) signoff-core
	$(MAKE) handoff handoff-fail
	$(MAKE) partition-check top-check scan-checks xcheck-netlist report

signoff-partition: $(PARTITION_STAMPS)/final.done
	$(SIGNOFF) run $(SIGNOFF_PARTITION_JOBS) $(PARTITION_SIGNOFF) $(SIGNOFF_RECORD) \
		--out $(BUILD)/signoff/anc_partition$(GRADE_SUFFIX)

signoff-core: $(TOP_STAMPS)/final.done
	$(SIGNOFF) run $(TOP_SIGNOFF) $(SIGNOFF_RECORD) --out $(BUILD)/signoff/anc_core$(GRADE_SUFFIX)

# RELEASE 1.3
# Release 1.0's partition from a clean checkout, its sign-off (which the top's levels check reads),
# then the patched top at 850 MHz, its LEF and pin table, which its sign-off holds to release
# 1.0's, its sign-off, its views and the own checks
.PHONY: signoff-850m handoff-850m
signoff-850m:
	$(MAKE) partition-final
	$(MAKE) partition-views
	$(MAKE) signoff-partition & partition=$$!; $(MAKE) GRADE=850m top-final && wait $$partition
	$(MAKE) GRADE=850m handoff-physical
	$(MAKE) GRADE=850m signoff-core
	$(MAKE) handoff-850m
	$(MAKE) GRADE=850m top-check scan-checks xcheck-netlist report

handoff-850m:
	$(MAKE) GRADE=850m handoff handoff-fail

# 1.0 GHZ GRADE
# Both levels of the grade from a clean checkout, as make signoff builds release 1.0. The core's
# LEF and pin table are written before the top's sign-off, which holds them to release 1.0's; the
# views before the own checks, whose flat timing reads their SDC files.
.PHONY: signoff-1g handoff-1g
signoff-1g:
	$(MAKE) GRADE=1g partition-final
	$(MAKE) GRADE=1g partition-views
	$(MAKE) GRADE=1g -j2 signoff-partition top-final
	$(MAKE) GRADE=1g handoff-physical
	$(MAKE) GRADE=1g signoff-core
	$(MAKE) handoff-1g
	$(MAKE) GRADE=1g partition-check top-check scan-checks xcheck-netlist report report-anneal-ir-partition

handoff-1g:
	$(MAKE) GRADE=1g handoff handoff-fail

# RTL FREEZE
# The frozen RTL's digests, written by rtl-freeze. After the freeze a change to the design goes in
# as an ECO patch, and rtl-freeze-check fails on any edit of a frozen file.
RTL_FREEZE := signoff/rtl_freeze.sha256
RTL_FILES = $(shell $(PYTHON) -c 'import json; print(" ".join(sorted(json.load(open("designs/anc_core.json"))["files"])))')

.PHONY: rtl-freeze rtl-freeze-check
rtl-freeze:
	{ echo "# Generated by make rtl-freeze"; $(SHA256) $(RTL_FILES); } > $(RTL_FREEZE)

rtl-freeze-check:
	$(SHA256) --check --quiet $(RTL_FREEZE)
	mkdir -p $(CI_OUT)
	sed '2s/^./0/' $(RTL_FREEZE) > $(CI_OUT)/rtl_freeze_bad.sha256
	! $(SHA256) --check --quiet $(CI_OUT)/rtl_freeze_bad.sha256 2>/dev/null
