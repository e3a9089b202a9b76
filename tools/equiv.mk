# Equivalence of the placed netlist with the RTL

EQUIVALENCE_BUDGET := 900
EQUIVALENCE_CLOCKS := $(shell python3 -c 'import json; print(" ".join(c["port"] for c in json.load(open("design.json"))["clocks"]))')

# Words: output folder, placed database, and for a bad input a register whose driving gate is changed.
# scan_en is held low, so the scan flops act as plain flops, and the scan outputs, which the RTL
# ties low, are taken off both designs.
equivalence = mkdir -p $(1) && printf '%s\n' $(RTL_FILES) > $(1)/files.txt && \
	tools/equiv_run --top $(TOP) --db $(2) --files $(1)/files.txt --stages $(FLOW_DIR)/synth/stages \
	--out $(1) $(foreach lib,$(SLOW_LIB) $(SRAM_LIBS),--liberty $(lib)) \
	$(foreach clock,$(EQUIVALENCE_CLOCKS),--clock $(clock)) --hold scan_en=0 --scan-out scan_out \
	--budget $(EQUIVALENCE_BUDGET) --threads $(THREADS) $(if $(3),--change-gate $(3) --expect-difference)
