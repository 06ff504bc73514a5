# Nueces-ANC build: each level's flow rules live beside its flow settings.

include flow/common.mk
include flow/anc_partition/rules.mk
include flow/anc_core/rules.mk
include flow/scan.mk
include flow/handoff.mk

# CONTINUOUS INTEGRATION
CI_OUT := $(BUILD)/ci
SIGNOFF_JOBS ?=
PARTITION_PLACED := $(PARTITION_RESULTS)/3_place.odb

.PHONY: ci ci-model ci-function ci-flow ci-early ci-checks
ci: ci-model ci-function ci-flow ci-early ci-checks
	@echo "CI PASS"

ci-model:
	$(PYTHON) -m pytest -q model

ci-function:
	$(SIGNOFF) run $(SIGNOFF_JOBS) signoff/anc_core.toml --only lock,design,bench,coverage,mutants --out $(CI_OUT)/anc_core-function
	$(SIGNOFF) run $(SIGNOFF_JOBS) signoff/anc_partition.toml --only lock,design,bench,coverage,mutants --out $(CI_OUT)/anc_partition-function

ci-flow: partition-place

ci-early: ci-flow partition-abstract top-synth
	$(SIGNOFF) run signoff/anc_partition.toml --early $(PARTITION_PLACED) --out $(CI_OUT)/anc_partition-early
	$(SIGNOFF) run signoff/anc_core.toml --early $(TOP_RESULTS)/1_2_yosys.v --out $(CI_OUT)/anc_core-early

# Each own check runs on the placed partition, then on a bad input on which it must fail
ci-checks: ci-flow xcheck
	PLACED_ODB=$(PARTITION_PLACED) $(OPENROAD) -exit -no_splash scripts/check_placed.tcl
	mkdir -p $(CI_OUT)
	PLACED_ODB=$(PARTITION_PLACED) BAD_ODB=$(CI_OUT)/overlap_macro.odb \
		$(OPENROAD) -exit -no_splash tests/cases/placed_check/overlap_macro.tcl
	! PLACED_ODB=$(CI_OUT)/overlap_macro.odb $(OPENROAD) -exit -no_splash scripts/check_placed.tcl
	$(OPENROAD) -python -exit scripts/check_floorplan.py $(PARTITION_PLACED) --settings $(PARTITION_CONFIG)
	! $(OPENROAD) -python -exit scripts/check_floorplan.py $(PARTITION_PLACED) \
		--settings tests/cases/floorplan_check/routing_m7.mk
include flow/report.mk

# SIGN-OFF
# Every level from its sources to GDS, the partition first, whose views the top reads, then
# signoff at each level and the project's own checks. Hours long; not part of CI.
.PHONY: signoff
signoff:
	$(MAKE) partition-final
	$(MAKE) partition-abstract
	$(MAKE) top-final
	$(SIGNOFF) run signoff/anc_partition.toml --out $(BUILD)/signoff/anc_partition
	$(SIGNOFF) run signoff/anc_core.toml --out $(BUILD)/signoff/anc_core
	$(MAKE) scan-checks xcheck-netlist report
	$(MAKE) handoff handoff-fail
