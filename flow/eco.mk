# PATCHED SOURCES
# The frozen RTL and bench stay as they are. Every change since the freeze is a patch in eco/,
# applied in file-name order to a copy under build/eco: release 1.1's BEST_ITER register and its
# bench, then the bias and schedule macros' own write data and its bench. The patched design
# description (eco/anc_core.json) reads the copy; release 1.3 (make GRADE=850m) lays it out at
# 850 MHz, and the 1.0 GHz grade copies it under build/1g with its own patches added.
# Release 1.1's gate-level ECO on run t8 (flow/scripts/eco_*, eco/free_nets.txt, eco/hold_fixes.txt,
# eco/rounds) is no longer built: make eco runs it at commit 3a2401b.
ECO_WORK := $(BUILD)/eco
ECO_SOURCE := $(ECO_WORK)/source
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_CONFIG := signoff/anc_core_850m.toml

.PHONY: eco-source eco-function
# Each make builds its copy in a folder of its own, so that two makes side by side do not collide
eco-source:
	@mkdir -p $(ECO_WORK)
	new=$$(mktemp -d $(ECO_SOURCE).new.XXXXXX) && cp -r rtl tb $$new/ && \
	$(foreach patch,$(ECO_PATCHES),patch -s -p1 -d $$new < $(patch) &&) \
	if [ -d $(ECO_SOURCE) ] && diff -r -q $(ECO_SOURCE) $$new > /dev/null; then \
		rm -rf $$new; else rm -rf $(ECO_SOURCE) && mv $$new $(ECO_SOURCE); fi

# The patched copy's bench, coverage and mutants, on release 1.3's sign-off configuration
eco-function: eco-source
	$(SIGNOFF) run -j $(CI_FUNCTION_JOBS) $(ECO_CONFIG) --only lock,design,bench,coverage,mutants \
		--out $(CI_OUT)/anc_core_850m-function
