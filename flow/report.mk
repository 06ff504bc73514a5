# PROJECT REPORTS
# The targets that sign-off does not measure, each on the newest database of its level. Limits
# and inputs can be named on the command line, for example SLVT_LIMIT=30 or REPORT_TOP_ODB=FILE.
REPORT_WORK := $(BUILD)/report
REPORT_OPENROAD = REPORT_WORK=$(REPORT_WORK) $(OPENROAD) -exit -no_splash -threads 2
STA ?= sta
REPORT_STA = REPORT_WORK=$(REPORT_WORK) $(STA) -exit -no_splash -threads 2

report_newest = $(if $(wildcard $(1)),$(firstword $(shell ls -t $(wildcard $(1)))))
report_stages = $(addprefix $(1)/,3_place.odb 4_cts.odb 5_route.odb 6_final.odb)

REPORT_PARTITION_ODB ?= $(call report_newest,$(call report_stages,$(PARTITION_RESULTS)))
REPORT_TOP_ODB ?= $(call report_newest,$(call report_stages,$(TOP_RESULTS)))
REPORT_CORNER ?= slow

.PHONY: report report-utilization report-slvt report-hold report-clock report-flat
report: report-utilization report-slvt report-hold report-clock report-flat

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
		REPORT_SDC=constraints/anc_core.func.sdc CLOCK_WIRE_LAYER=M5 \
		REPORT_VIEWS=$(PARTITION_RESULTS)/anc_partition_$(REPORT_CORNER).lib \
		$(REPORT_OPENROAD) scripts/report/clock_latency.tcl

# FLAT TIMING
# Both levels' final netlists and SPEF, one corner to a session. Until a level has its final
# netlist, one is written from its newest database and timed without parasitics.
REPORT_PARTITION_NETLIST ?= $(firstword $(wildcard $(PARTITION_RESULTS)/6_final.v) $(REPORT_WORK)/netlist/anc_partition.v)
REPORT_TOP_NETLIST ?= $(firstword $(wildcard $(TOP_RESULTS)/6_final.v) $(REPORT_WORK)/netlist/anc_core.v)
REPORT_PARTITION_SPEF ?= $(wildcard $(PARTITION_RESULTS)/6_final.spef)
REPORT_TOP_SPEF ?= $(wildcard $(TOP_RESULTS)/6_final.spef)

$(REPORT_WORK)/netlist/anc_partition.v: $(REPORT_PARTITION_ODB)
	NETLIST_ODB=$< NETLIST_FILE=$@ $(REPORT_OPENROAD) scripts/report/netlist.tcl

$(REPORT_WORK)/netlist/anc_core.v: $(REPORT_TOP_ODB)
	NETLIST_ODB=$< NETLIST_FILE=$@ $(REPORT_OPENROAD) scripts/report/netlist.tcl

report_flat = TOP_NETLIST=$(REPORT_TOP_NETLIST) PARTITION_NETLIST=$(REPORT_PARTITION_NETLIST) \
	$(if $(and $(REPORT_TOP_SPEF),$(REPORT_PARTITION_SPEF)),TOP_SPEF=$(REPORT_TOP_SPEF) PARTITION_SPEF=$(REPORT_PARTITION_SPEF)) \
	FLAT_SDC=constraints/anc_core.func.sdc FLAT_CORNER=$(1) $(REPORT_STA) scripts/report/flat_timing.tcl

.PHONY: report-flat-slow report-flat-fast
report-flat: report-flat-slow report-flat-fast

report-flat-slow: $(REPORT_TOP_NETLIST) $(REPORT_PARTITION_NETLIST)
	$(call report_flat,slow)

report-flat-fast: $(REPORT_TOP_NETLIST) $(REPORT_PARTITION_NETLIST)
	$(call report_flat,fast)

# Each report on a limit that it cannot meet, or on a bad input, must fail
.PHONY: report-fail
report-fail:
	! REPORT_ODB=$(REPORT_PARTITION_ODB) UTILIZATION_TARGET=90 $(REPORT_OPENROAD) scripts/report/utilization.tcl
	! PARTITION_ODB=$(REPORT_PARTITION_ODB) TOP_ODB=$(REPORT_TOP_ODB) SLVT_LIMIT=-1 $(REPORT_OPENROAD) scripts/report/slvt_share.tcl
	! REPORT_ODB=$(REPORT_PARTITION_ODB) HOLD_LIMIT=0 $(REPORT_OPENROAD) scripts/report/hold_share.tcl
	! REPORT_ODB=$(PARTITION_RESULTS)/3_place.odb REPORT_SDC=constraints/anc_partition.func.sdc \
		PORT_GROUPS="loop {flip_* cand_*}" LATENCY_GROUP=loop $(REPORT_OPENROAD) scripts/report/clock_latency.tcl
	! TOP_SPEF=$(REPORT_WORK)/missing.spef $(call report_flat,slow)
