# Mask layer check of release 1.6 against release 1.5
# Make no longer includes this file: release 1.7 is a new layout of the
# patched sources, and release 1.6's change in metal alone runs at commit a0d2403.

BASE_GDS ?= $(BUILD)/$(TOP)/gds/$(TOP).gds
ECO_GDS ?= $(BUILD)/$(TOP)_eco/gds/$(TOP).gds
MASK_PYTHON := $(or $(PYTHON_EXE),python3)
MASK_REPORT := $(BUILD)/reports/mask_check.txt
MASK_CHECKS := $(BUILD)/checks/mask_check
MASK_THREADS := 4
export MASK_TIMEOUT := 600

# Compare every layer of the changed GDS with the base. Either GDS is taken as
# it stands, since a missing file fails the check and rebuilding it here would
# run the whole flow.
.PHONY: mask-check mask-check-bad-input
mask-check:
	@mkdir -p $(dir $(MASK_REPORT))
	@echo "== mask check of $(ECO_GDS) against $(BASE_GDS)"
	@timeout $(MASK_TIMEOUT) $(MASK_PYTHON) scripts/mask_check $(BASE_GDS) $(ECO_GDS) --top $(TOP) \
		--threads $(MASK_THREADS) --report $(MASK_REPORT); status=$$?; \
	if [ $$status -ne 0 ]; then echo "mask-check: FAIL, exit status $$status, report in $(MASK_REPORT)"; exit 1; fi; \
	echo "mask-check: PASS, report in $(MASK_REPORT)"

# Show the check failing on copies of the changed GDS with one shape added on
# li1, with one standard cell moved by a site and with a layer the kit lacks
mask-check-bad-input:
	@echo "== mask check on doctored copies of $(ECO_GDS)"
	@scripts/mask_check_bad_input $(MASK_PYTHON) $(ECO_GDS) $(TOP) $(MASK_CHECKS)
