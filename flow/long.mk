# LONG BEST_ITER RUNS
# Release 1.1's BEST_ITER on runs far longer than the bench's, outside CI and sign-off. The
# patched RTL is copied and built under build/long, once as it is and once for each of
# best_iteration[21], [22] and [23] held at 0, on which the 2^21, 2^22 and 2^23 cases must fail.
# Each run takes one thread. The 2^21 case takes about a quarter of an hour, and the 2^22 and
# 2^23 cases about 21 and 42 minutes, so they have targets of their own (runs/014). The case
# past the 2^24 wrap takes about an hour and a half, and its mutant's iteration counter
# saturates at 0xFFFFFF.
LONG_WORK := $(BUILD)/long
LONG_CASES := tests/cases/best_iter_long
LONG_PATCHES := $(sort $(wildcard eco/*.patch))
LONG_RUNNER := $(PYTHON) tests/long/run_best_iter_long.py
VERILATOR ?= verilator
LONG_VERILATOR = $(VERILATOR) --binary --timing --threads 1 -j 1 --timescale 1ns/1ps \
	-Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD \
	--top-module best_iter_long_tb

# Patched copy in folder $(1), edited by command $(2), and its testbench in $(1)/obj
define long_build
	rm -rf $(1) && mkdir -p $(1)/source
	cp -r rtl tb $(1)/source/
	$(foreach patch,$(LONG_PATCHES),patch -s -p1 -d $(1)/source < $(patch) &&) true
	$(2)
	$(LONG_VERILATOR) --Mdir $(1)/obj -o best_iter_long tests/long/clock_gate_cell.sv \
		$(1)/source/tb/models/fakeram_256x128.v $(1)/source/tb/models/fakeram7_256x32.v \
		$(1)/source/rtl/*.v tests/long/best_iter_long_tb.sv > $(1)/build.log 2>&1 \
		|| { tail -20 $(1)/build.log; exit 1; }
endef

# Bit $(1) of the capture cleared by mask $(2), so that the flop's Q stays 0 as in sign-off's
# mutant. The edit must hit exactly one line.
long_mutant_file = $(LONG_WORK)/mutant$(1)/source/rtl/anc_energy.v
long_mutant_edit = sed -i "s/best_iteration <= iteration_count;/best_iteration <= iteration_count \& 24'h$(2);/" \
	$(call long_mutant_file,$(1)) && test "$$(grep -c "iteration_count & 24'h$(2);" $(call long_mutant_file,$(1)))" = 1

.PHONY: eco-long-best-iteration eco-long-best-iteration-mutant
.PHONY: eco-long-best-iteration-high eco-long-best-iteration-high-mutant
eco-long-best-iteration:
	$(call long_build,$(LONG_WORK)/patched,true)
	$(LONG_RUNNER) $(LONG_WORK)/patched/obj/best_iter_long $(LONG_CASES)/short --timeout 300
	$(LONG_RUNNER) $(LONG_WORK)/patched/obj/best_iter_long $(LONG_CASES)/bit21 --timeout 3600

eco-long-best-iteration-mutant:
	$(call long_build,$(LONG_WORK)/mutant21,$(call long_mutant_edit,21,DFFFFF))
	$(LONG_RUNNER) $(LONG_WORK)/mutant21/obj/best_iter_long $(LONG_CASES)/bit21 --timeout 3600 \
		--expect-mismatch BEST_ITER

# BEST_ITER bits 22 and 23
eco-long-best-iteration-high:
	$(call long_build,$(LONG_WORK)/patched-high,true)
	$(LONG_RUNNER) $(LONG_WORK)/patched-high/obj/best_iter_long $(LONG_CASES)/bit22 --timeout 3600
	$(LONG_RUNNER) $(LONG_WORK)/patched-high/obj/best_iter_long $(LONG_CASES)/bit23 --timeout 7200

eco-long-best-iteration-high-mutant:
	$(call long_build,$(LONG_WORK)/mutant22,$(call long_mutant_edit,22,BFFFFF))
	$(LONG_RUNNER) $(LONG_WORK)/mutant22/obj/best_iter_long $(LONG_CASES)/bit22 --timeout 3600 \
		--expect-mismatch BEST_ITER
	$(call long_build,$(LONG_WORK)/mutant23,$(call long_mutant_edit,23,7FFFFF))
	$(LONG_RUNNER) $(LONG_WORK)/mutant23/obj/best_iter_long $(LONG_CASES)/bit23 --timeout 7200 \
		--expect-mismatch BEST_ITER

# ITER_COUNT and BEST_ITER past the 2^24 wrap
long_saturate_file = $(LONG_WORK)/mutant-wrap/source/rtl/anc_run_counters.v
long_saturate_edit = sed -i "s/iteration_count <= iteration_count + 24'h000001;/iteration_count <= iteration_count + {23'h000000, ~\&iteration_count};/" \
	$(long_saturate_file) && test "$$(grep -c "{23'h000000, ~&iteration_count};" $(long_saturate_file))" = 1

.PHONY: eco-long-wrap eco-long-wrap-mutant
eco-long-wrap:
	$(call long_build,$(LONG_WORK)/wrap,true)
	$(LONG_RUNNER) $(LONG_WORK)/wrap/obj/best_iter_long $(LONG_CASES)/short --timeout 300
	$(LONG_RUNNER) $(LONG_WORK)/wrap/obj/best_iter_long $(LONG_CASES)/wrap24 --timeout 10800

eco-long-wrap-mutant:
	$(call long_build,$(LONG_WORK)/mutant-wrap,$(long_saturate_edit))
	$(LONG_RUNNER) $(LONG_WORK)/mutant-wrap/obj/best_iter_long $(LONG_CASES)/wrap24 --timeout 10800 \
		--expect-mismatch ITER_COUNT BEST_ITER
