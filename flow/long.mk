# LONG BEST_ITER RUNS
# Release 1.1's BEST_ITER on runs far longer than the bench's, outside CI and sign-off. The
# patched RTL is copied and built under build/long, once as it is and once with
# best_iteration[21] held at 0, on which the 2^21 case must fail. Each run takes one thread and
# the 2^21 case about a quarter of an hour (runs/014).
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

# Bit 21 of the capture masked, so that the flop's Q stays 0 as in sign-off's mutant. The edit
# must hit exactly one line.
LONG_MUTANT_FILE = $(LONG_WORK)/mutant/source/rtl/anc_energy.v
LONG_MUTANT_EDIT = sed -i "s/best_iteration <= iteration_count;/best_iteration <= iteration_count \& 24'hDFFFFF;/" \
	$(LONG_MUTANT_FILE) && test "$$(grep -c "iteration_count & 24'hDFFFFF;" $(LONG_MUTANT_FILE))" = 1

.PHONY: eco-long-best-iteration eco-long-best-iteration-mutant
eco-long-best-iteration:
	$(call long_build,$(LONG_WORK)/patched,true)
	$(LONG_RUNNER) $(LONG_WORK)/patched/obj/best_iter_long $(LONG_CASES)/short --timeout 300
	$(LONG_RUNNER) $(LONG_WORK)/patched/obj/best_iter_long $(LONG_CASES)/bit21 --timeout 3600

eco-long-best-iteration-mutant:
	$(call long_build,$(LONG_WORK)/mutant,$(LONG_MUTANT_EDIT))
	$(LONG_RUNNER) $(LONG_WORK)/mutant/obj/best_iter_long $(LONG_CASES)/bit21 --timeout 3600 \
		--expect-mismatch BEST_ITER
