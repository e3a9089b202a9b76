# Release 1.6: STATUS.DROPPED as a change in metal alone on release 1.5's layout

# Patched sources: the patches in eco/ applied to a copy of the RTL and testbench
ECO_SRC := $(BUILD)/eco/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("eco/design.json"))["files"]))')
.PHONY: eco-sources
eco-sources: $(ECO_SRC)/patched.txt
$(ECO_SRC)/inputs.sha: FORCE
	@scripts/content_stamp $@ -- $(sort $(wildcard rtl/*.sv tb/*.sv tb/models/*.sv)) $(ECO_PATCHES)
$(ECO_SRC)/patched.txt: $(ECO_SRC)/inputs.sha
	@rm -rf $(ECO_SRC)/rtl $(ECO_SRC)/tb && mkdir -p $(ECO_SRC) && cp -r rtl tb $(ECO_SRC)/
	@$(foreach patch,$(ECO_PATCHES),patch -p1 --no-backup-if-mismatch -s -d $(ECO_SRC) < $(patch) &&) true
	@$(foreach patch,$(ECO_PATCHES),echo "$(patch) $$(sha256sum < $(patch) | cut -c1-16)" &&) true > $@
	@echo "eco-sources: $(ECO_SRC) holds rtl/ and tb/ with $(ECO_PATCHES) applied"

# Show the DROPPED runs failing on the unpatched register file, on a STATUS read
# that wins over a drop in its cycle, and on a clear while core_ready is low,
# and passing on the patched sources
.PHONY: eco-bench-bad-input
eco-bench-bad-input:
	scripts/eco_bench_bad_input --jobs $(THREADS)
