# PROJECT REPORTS
# The targets that sign-off does not measure, each on the newest database of its level. Limits
# and inputs can be named on the command line, for example SLVT_LIMIT=30 or REPORT_TOP_ODB=FILE.
REPORT_WORK := $(BUILD)/report$(GRADE_SUFFIX)
REPORT_OPENROAD = REPORT_WORK=$(REPORT_WORK) $(OPENROAD) -exit -no_splash -threads 2
STA ?= sta
REPORT_STA = REPORT_WORK=$(REPORT_WORK) $(STA) -exit -no_splash -threads 2

report_newest = $(if $(wildcard $(1)),$(firstword $(shell ls -t $(wildcard $(1)))))
report_stages = $(addprefix $(1)/,3_place.odb 4_cts.odb 5_route.odb 6_final.odb)

REPORT_PARTITION_ODB ?= $(call report_newest,$(call report_stages,$(PARTITION_RESULTS)))
REPORT_TOP_ODB ?= $(call report_newest,$(call report_stages,$(TOP_RESULTS)))
REPORT_CORNER ?= slow

.PHONY: report report-utilization report-slvt report-hold report-clock report-flat
report: report-utilization report-slvt report-hold report-clock report-flat report-shift-ir-partition report-shift-ir-core

report-utilization:
	REPORT_ODB=$(REPORT_PARTITION_ODB) $(REPORT_OPENROAD) scripts/report/utilization.tcl

report-slvt:
	PARTITION_ODB=$(REPORT_PARTITION_ODB) TOP_ODB=$(REPORT_TOP_ODB) $(REPORT_OPENROAD) scripts/report/slvt_share.tcl

report-hold:
	REPORT_ODB=$(REPORT_PARTITION_ODB) $(REPORT_OPENROAD) scripts/report/hold_share.tcl
	REPORT_ODB=$(REPORT_TOP_ODB) REPORT_VIEWS=$(PARTITION_RESULTS)/anc_partition_slow.lib \
		$(REPORT_OPENROAD) scripts/report/hold_share.tcl

# INSERTION DELAY AND PORT REGISTER SPREAD
# Needs the top's clock tree. The final database is timed with its own SPEF; any earlier one with
# parasitics estimated from placement, clock wires on M5 as the top's flow estimates its tree.
REPORT_CLOCK_ODB ?= $(call report_newest,$(addprefix $(TOP_RESULTS)/,4_cts.odb 5_route.odb 6_final.odb))
REPORT_CLOCK_SPEF ?= $(if $(filter %/6_final.odb,$(REPORT_CLOCK_ODB)),$(wildcard $(TOP_RESULTS)/6_final.spef))

report-clock:
	REPORT_ODB=$(REPORT_CLOCK_ODB) REPORT_SPEF=$(REPORT_CLOCK_SPEF) REPORT_CORNER=$(REPORT_CORNER) \
		REPORT_SDC=$(TOP_FUNC_SDC) CLOCK_WIRE_LAYER=M5 \
		REPORT_VIEWS=$(PARTITION_RESULTS)/anc_partition_$(REPORT_CORNER).lib \
		$(REPORT_OPENROAD) scripts/report/clock_latency.tcl

# FLAT TIMING
# Both levels' final netlists and SPEF, one corner to a session, with the hand-off SDC of the
# mode and corner from HANDOFF_OUT, whose SPEF must be the same: make the hand-off first. Until a
# level has its final netlist, one is written from its newest database and timed without
# parasitics against the source constraints.
REPORT_PARTITION_NETLIST ?= $(firstword $(wildcard $(PARTITION_RESULTS)/6_final.v) $(REPORT_WORK)/netlist/anc_partition.v)
REPORT_TOP_NETLIST ?= $(firstword $(wildcard $(TOP_RESULTS)/6_final.v) $(REPORT_WORK)/netlist/anc_core.v)
REPORT_PARTITION_SPEF ?= $(wildcard $(PARTITION_RESULTS)/6_final.spef)
REPORT_TOP_SPEF ?= $(wildcard $(TOP_RESULTS)/6_final.spef)

$(REPORT_WORK)/netlist/anc_partition.v: $(REPORT_PARTITION_ODB)
	NETLIST_ODB=$< NETLIST_FILE=$@ $(REPORT_OPENROAD) scripts/report/netlist.tcl

$(REPORT_WORK)/netlist/anc_core.v: $(REPORT_TOP_ODB)
	NETLIST_ODB=$< NETLIST_FILE=$@ $(REPORT_OPENROAD) scripts/report/netlist.tcl

# Arguments: corner, mode (func when empty), settings that replace the ones before them. Every
# mode at every corner, one session each.
REPORT_FLAT_MODES := func shift capture
REPORT_FLAT_CORNERS := slow fast typ
report_flat = TOP_NETLIST=$(REPORT_TOP_NETLIST) PARTITION_NETLIST=$(REPORT_PARTITION_NETLIST) \
	$(if $(and $(REPORT_TOP_SPEF),$(REPORT_PARTITION_SPEF)),TOP_SPEF=$(REPORT_TOP_SPEF) PARTITION_SPEF=$(REPORT_PARTITION_SPEF)) \
	FLAT_SDC=$(if $(filter-out func,$(or $(2),func)),constraints/anc_core.$(2).sdc,$(TOP_FUNC_SDC)) FLAT_MODE=$(or $(2),func) FLAT_CORNER=$(1) \
	FLAT_HANDOFF=$(HANDOFF_OUT) $(3) \
	$(REPORT_STA) scripts/report/flat_timing.tcl

REPORT_FLAT_TARGETS := $(foreach mode,$(REPORT_FLAT_MODES),$(foreach corner,$(REPORT_FLAT_CORNERS),report-flat-$(mode)-$(corner)))
.PHONY: report-flat-slow report-flat-fast $(REPORT_FLAT_TARGETS)
report-flat: $(REPORT_FLAT_TARGETS)

# The func sessions under their earlier names
report-flat-slow: report-flat-func-slow
report-flat-fast: report-flat-func-fast

$(REPORT_FLAT_TARGETS): report-flat-%: $(REPORT_TOP_NETLIST) $(REPORT_PARTITION_NETLIST)
	$(call report_flat,$(lastword $(subst -, ,$*)),$(firstword $(subst -, ,$*)))

# SHIFT IR
# Static drop with the activity of the staggered shift simulation, run on the very database that
# is analyzed. Only the steps after the longest chain has filled are kept, so that every flop
# shifts random data. The final database is read with its own SPEF, an earlier one with
# parasitics estimated from placement. At the top, each partition takes the power of its own cells
# in the top's simulation, worked out in a session of its own. The top's simulation takes about
# half an hour and dumps about 2 GB; 900 random steps leave over 300 after its chains have filled.
SHIFT_IR_WORK := $(REPORT_WORK)/shift_ir
SHIFT_IR_SIMULATION := $(BUILD)/scan-ir$(GRADE_SUFFIX)
SHIFT_IR_STEPS ?= 900
SHIFT_IR_PARTITIONS := u_part0 u_part1 u_part2 u_part3

shift_ir_database = $(firstword $(wildcard $(1)/6_final.odb) $(call report_newest,$(addprefix $(1)/,3_place.odb 4_cts.odb 5_route.odb)))
shift_ir_spef = $(if $(filter %/6_final.odb,$(1)),$(wildcard $(1:.odb=.spef)))
SHIFT_IR_PARTITION_ODB ?= $(call shift_ir_database,$(PARTITION_RESULTS))
SHIFT_IR_TOP_ODB ?= $(call shift_ir_database,$(TOP_RESULTS))
SHIFT_IR_PARTITION_VCD := $(SHIFT_IR_SIMULATION)/partition/window.vcd
SHIFT_IR_CORE_VCD := $(SHIFT_IR_SIMULATION)/core/window.vcd
SHIFT_IR_POWER := $(addprefix $(SHIFT_IR_WORK)/core/,$(addsuffix .power,$(SHIFT_IR_PARTITIONS)))

# The simulation's own verdict stands first; the window must then hold at least 100 steps
define shift_ir_simulate
	$(if $(1),,$(error No placed database for the shift simulation))
	@mkdir -p $(@D)
	$(PYTHON) scripts/scan/shift_sim.py --work $(@D) --random-steps $(SHIFT_IR_STEPS) --vcd $(@D)/shift.vcd $(1) \
		> $(@D)/shift.log; status=$$?; cat $(@D)/shift.log; exit $$status
	$(PYTHON) scripts/report/vcd_window.py $(@D)/shift.vcd $@.partial --log $(@D)/shift.log
	rm $(@D)/shift.vcd
	mv $@.partial $@
endef

shift_ir_partition = SHIFT_IR_ODB=$(SHIFT_IR_PARTITION_ODB) SHIFT_IR_SPEF=$(call shift_ir_spef,$(SHIFT_IR_PARTITION_ODB)) \
	SHIFT_IR_SDC=constraints/anc_partition.shift.sdc SHIFT_IR_LIMITS=signoff/anc_partition.limits.toml

$(SHIFT_IR_PARTITION_VCD): $(SHIFT_IR_PARTITION_ODB)
	$(call shift_ir_simulate,$^)

$(SHIFT_IR_CORE_VCD): $(SHIFT_IR_TOP_ODB) $(SHIFT_IR_PARTITION_ODB)
	$(call shift_ir_simulate,$(SHIFT_IR_TOP_ODB) $(SHIFT_IR_PARTITION_ODB))

$(SHIFT_IR_WORK)/core/%.power: $(SHIFT_IR_CORE_VCD) $(SHIFT_IR_PARTITION_ODB)
	@mkdir -p $(@D)
	$(shift_ir_partition) SHIFT_IR_VCD=$< SHIFT_IR_SCOPE=scan_shift_tb/core/dut/$* SHIFT_IR_POWER_FILE=$@ \
		$(REPORT_OPENROAD) scripts/report/shift_ir.tcl

.PHONY: report-shift-ir-partition report-shift-ir-core
report-shift-ir-partition: $(SHIFT_IR_PARTITION_VCD)
	$(shift_ir_partition) SHIFT_IR_VCD=$< SHIFT_IR_SCOPE=scan_shift_tb/partition/dut \
		$(REPORT_OPENROAD) scripts/report/shift_ir.tcl

report-shift-ir-core: $(SHIFT_IR_CORE_VCD) $(SHIFT_IR_POWER)
	SHIFT_IR_ODB=$(SHIFT_IR_TOP_ODB) SHIFT_IR_SPEF=$(call shift_ir_spef,$(SHIFT_IR_TOP_ODB)) \
		SHIFT_IR_SDC=constraints/anc_core.shift.sdc SHIFT_IR_LIMITS=signoff/anc_core.limits.toml \
		SHIFT_IR_CONFIG=signoff/anc_core.common.toml SHIFT_IR_VCD=$< SHIFT_IR_SCOPE=scan_shift_tb/core/dut \
		SHIFT_IR_PARTITION_POWER=$(SHIFT_IR_WORK)/core REPORT_VIEWS=$(TOP_PARTITION_VIEWS)/anc_partition_slow.lib \
		$(REPORT_OPENROAD) scripts/report/shift_ir.tcl

# Each report on a limit that it cannot meet, or on a bad input, must fail
.PHONY: report-fail
report-fail: $(SHIFT_IR_PARTITION_VCD)
	! REPORT_ODB=$(REPORT_PARTITION_ODB) UTILIZATION_TARGET=90 $(REPORT_OPENROAD) scripts/report/utilization.tcl
	! PARTITION_ODB=$(REPORT_PARTITION_ODB) TOP_ODB=$(REPORT_TOP_ODB) SLVT_LIMIT=-1 $(REPORT_OPENROAD) scripts/report/slvt_share.tcl
	! REPORT_ODB=$(REPORT_PARTITION_ODB) HOLD_LIMIT=0 $(REPORT_OPENROAD) scripts/report/hold_share.tcl
	! REPORT_ODB=$(PARTITION_RESULTS)/3_place.odb REPORT_SDC=constraints/anc_partition.func.sdc \
		PORT_GROUPS="loop {flip_* cand_*}" LATENCY_GROUP=loop $(REPORT_OPENROAD) scripts/report/clock_latency.tcl
	! $(call report_flat,slow,,TOP_SPEF=$(REPORT_WORK)/missing.spef)
	mkdir -p $(SHIFT_IR_WORK)
	cp tests/cases/shift_ir/idle.vcd $(SHIFT_IR_WORK)/idle.vcd
	! $(shift_ir_partition) SHIFT_IR_VCD=$(SHIFT_IR_WORK)/idle.vcd SHIFT_IR_SCOPE=scan_shift_tb/partition/dut \
		$(REPORT_OPENROAD) scripts/report/shift_ir.tcl
	! $(shift_ir_partition) SHIFT_IR_LIMITS=tests/cases/shift_ir/tight.limits.toml SHIFT_IR_VCD=$(SHIFT_IR_PARTITION_VCD) \
		SHIFT_IR_SCOPE=scan_shift_tb/partition/dut $(REPORT_OPENROAD) scripts/report/shift_ir.tcl

# The flat check's hand-off inputs, with both final SPEF files: a missing hand-off, a func file under
# the shift file's name, a fast file under the slow one's, and a hand-off whose top SPEF is not the
# one timed (one comment line added)
REPORT_FLAT_BAD := $(REPORT_WORK)/flat_bad
.PHONY: report-fail-flat
report-fail-flat:
	test -s "$(REPORT_TOP_SPEF)" && test -s "$(REPORT_PARTITION_SPEF)"
	rm -rf $(REPORT_FLAT_BAD)
	mkdir -p $(REPORT_FLAT_BAD)/mode/sdc $(REPORT_FLAT_BAD)/layout
	ln -s $(abspath $(HANDOFF_OUT)/spef) $(REPORT_FLAT_BAD)/mode/spef
	cp $(HANDOFF_OUT)/sdc/anc_core_fast.func.sdc $(REPORT_FLAT_BAD)/mode/sdc/anc_core_fast.shift.sdc
	cp $(HANDOFF_OUT)/sdc/anc_core_fast.shift.sdc $(REPORT_FLAT_BAD)/mode/sdc/anc_core_slow.shift.sdc
	ln -s $(abspath $(HANDOFF_OUT)/sdc) $(REPORT_FLAT_BAD)/layout/sdc
	mkdir -p $(REPORT_FLAT_BAD)/layout/spef
	ln -s $(abspath $(HANDOFF_OUT)/spef/anc_partition.spef) $(REPORT_FLAT_BAD)/layout/spef/anc_partition.spef
	{ cat $(HANDOFF_OUT)/spef/anc_core.spef && echo "// another layout"; } > $(REPORT_FLAT_BAD)/layout/spef/anc_core.spef
	! $(call report_flat,fast,shift,FLAT_HANDOFF=$(REPORT_FLAT_BAD)/missing)
	! $(call report_flat,fast,shift,FLAT_HANDOFF=$(REPORT_FLAT_BAD)/mode)
	! $(call report_flat,slow,shift,FLAT_HANDOFF=$(REPORT_FLAT_BAD)/mode)
	! $(call report_flat,fast,shift,FLAT_HANDOFF=$(REPORT_FLAT_BAD)/layout)

# VIEW DERATES
# Whether the partition's fast view changes with the constraints' OCV derates (see the script).
# Needs the partition's final layout and the SPEF that make partition-views leaves.
VIEW_DERATE_DIR := $(REPORT_WORK)/view_derate
.PHONY: report-view-derate
report-view-derate:
	mkdir -p $(VIEW_DERATE_DIR)
	$(PARTITION_ORFS) run RUN_SCRIPT=$(abspath scripts/report/view_derate.tcl) \
		ABSTRACT_CORNER=fast ABSTRACT_KIT_CORNER=BC ABSTRACT_SDC=$(abspath $(PARTITION_ABSTRACT_SDC)) \
		VIEW_DERATE_DIR=$(abspath $(VIEW_DERATE_DIR)) RUN_LOG_NAME_STEM=view_derate

# ANNEAL IR BEFORE ROUTING
# The partition's static drop with the anneal workload's activity on an unrouted database (a
# grade's clock-tree stage by default, make GRADE=1g report-anneal-ir-partition). Sign-off's power
# check simulates the workload on that database's netlist and writes the rates before it extracts,
# and on an unrouted database it then stops, so its verdict is not read here. The own analysis
# reads the rates and fails unless they are newer than the database and cover its pins.
ANNEAL_IR_STAGE ?= 4_cts
ANNEAL_IR_ACTIVITY := $(BUILD)/signoff/anneal-activity$(GRADE_SUFFIX)

.PHONY: report-anneal-ir-partition
report-anneal-ir-partition:
	rm -rf $(ANNEAL_IR_ACTIVITY)
	-$(SIGNOFF) run -j 2 $(PARTITION_SIGNOFF) -D stage=$(ANNEAL_IR_STAGE) --only power --out $(ANNEAL_IR_ACTIVITY)
	SHIFT_IR_ODB=$(PARTITION_RESULTS)/$(ANNEAL_IR_STAGE).odb SHIFT_IR_SDC=$(PARTITION_FUNC_SDC) \
		SHIFT_IR_LIMITS=signoff/anc_partition.limits.toml IR_ACTIVITY_TCL=$(ANNEAL_IR_ACTIVITY)/activity/activity.tcl \
		$(REPORT_OPENROAD) scripts/report/shift_ir.tcl
