# RELEASE 1.1 ECO
# The frozen RTL and bench stay as they are. The patches in eco/ apply to a copy under build/eco,
# which the ECO's design description (eco/anc_core.json) and its sign-off configuration read.
ECO_WORK := $(BUILD)/eco
ECO_SOURCE := $(ECO_WORK)/source
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_CONFIG := signoff/anc_core_eco.toml

.PHONY: eco-source eco-function
eco-source:
	rm -rf $(ECO_SOURCE).new
	mkdir -p $(ECO_SOURCE).new
	cp -r rtl tb $(ECO_SOURCE).new/
	$(foreach patch,$(ECO_PATCHES),patch -s -p1 -d $(ECO_SOURCE).new < $(patch) &&) true
	if [ -d $(ECO_SOURCE) ] && diff -r -q $(ECO_SOURCE) $(ECO_SOURCE).new > /dev/null; then \
		rm -rf $(ECO_SOURCE).new; else rm -rf $(ECO_SOURCE); mv $(ECO_SOURCE).new $(ECO_SOURCE); fi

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
