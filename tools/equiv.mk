# Equivalence of the placed and the final netlist with the RTL

EQUIVALENCE_BUDGET := 900
EQUIVALENCE_CLOCKS := $(shell python3 -c 'import json; print(" ".join(c["port"] for c in json.load(open("design.json"))["clocks"]))')

# Words: output folder, database, for a bad input a register whose driving gate is changed, an
# earlier database to prove through, and for a bad input a register whose data net's loads are
# moved onto a spare gate of the spare map in the sixth word, and in the seventh a word that
# asks for a difference from a netlist left as it is (one without a functional change). scan_en is held low, so the scan flops act as plain flops, and
# the scan outputs, which the RTL ties low, are taken off both designs. A routed netlist is proved
# in two jobs, the RTL against the placed netlist with the synthesis stages as hints, then the placed
# netlist against the routed one. One job from the RTL to run 12's routed netlist ran out of its
# 900 s with 576 correlator register bits, behind copies of their clock gate, undecided.
equivalence = mkdir -p $(1) && printf '%s\n' $(RTL_FILES) > $(1)/files.txt && \
	tools/equiv_run --top $(TOP) --db $(2) $(if $(4),--through $(4)) --files $(1)/files.txt --stages $(FLOW_DIR)/synth/stages \
	--out $(1) $(foreach lib,$(SLOW_LIB) $(SRAM_LIBS),--liberty $(lib)) \
	$(foreach clock,$(EQUIVALENCE_CLOCKS),--clock $(clock)) --hold scan_en=0 --scan-out scan_out \
	--budget $(EQUIVALENCE_BUDGET) --threads $(THREADS) $(if $(3),--change-gate $(3) --expect-difference) \
	$(if $(5),--move-loads $(5) --spares $(6) --expect-difference) $(if $(7),--expect-difference)
