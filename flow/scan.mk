# Each check takes the final netlist of its level once the flow has written one, else the placed
# database. Name other files on the command line, the top's first.
SCAN_PARTITION_DESIGN ?= $(firstword $(wildcard $(PARTITION_RESULTS)/6_final.v) $(PARTITION_RESULTS)/3_place.odb)
SCAN_CORE_DESIGN ?= $(firstword $(wildcard $(TOP_RESULTS)/6_final.v) $(TOP_RESULTS)/3_place.odb) $(SCAN_PARTITION_DESIGN)
SCAN_WORK := $(BUILD)/scan$(GRADE_SUFFIX)

# FOUR-STATE RESET SIMULATION
.PHONY: xcheck xcheck-netlist
xcheck:
	$(PYTHON) scripts/xcheck/xcheck.py --work $(BUILD)/xcheck/rtl

# A grade's netlists take its patched bench, which expects its ID
xcheck-netlist: $(if $(GRADE),$(TOP_SOURCE))
	$(PYTHON) scripts/xcheck/xcheck.py --work $(BUILD)/xcheck/netlist$(GRADE_SUFFIX) \
		$(if $(GRADE),--bench $(GRADE_SOURCE)/tb/anc_core_xcheck_tb.v) $(SCAN_CORE_DESIGN)

# CHAIN BALANCE
.PHONY: scan-balance-partition scan-balance-core
scan-balance-partition:
	$(PYTHON) scripts/scan/chain_balance.py --work $(SCAN_WORK)/balance-partition $(SCAN_PARTITION_DESIGN)

scan-balance-core:
	$(PYTHON) scripts/scan/chain_balance.py --work $(SCAN_WORK)/balance-core $(SCAN_CORE_DESIGN)

# SHIFT SIMULATION
.PHONY: scan-shift-partition scan-shift-core
scan-shift-partition:
	$(PYTHON) scripts/scan/shift_sim.py --work $(SCAN_WORK)/shift-partition $(SCAN_PARTITION_DESIGN)

# SCAN_VCD=FILE dumps the random phase for shift power; at the top that file takes gigabytes
scan-shift-core:
	$(PYTHON) scripts/scan/shift_sim.py --work $(SCAN_WORK)/shift-core $(if $(SCAN_VCD),--vcd $(SCAN_VCD)) $(SCAN_CORE_DESIGN)

.PHONY: scan-checks
scan-checks: xcheck scan-balance-partition scan-shift-partition scan-balance-core scan-shift-core
