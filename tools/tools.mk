# Tools of the flow

SYNTHESIS := gatesyn
ROUTER := laypnr
SIMULATOR := poppy
EQUIVALENCE := eqcheck

# Synthesis by script; the constraints read the sign-off helper and the long-life set-up
SYNTH_SCRIPT := tools/synth.tcl
synthesize = $(SYNTHESIS) $(SYNTH_SCRIPT) top $(TOP) out $(1) files $(2) sdc $(3) \
	slow_lib $(SLOW_LIB) macro_libs "$(SRAM_LIBS)" tech_lef $(TECH_LEF) setup_dir $(SETUP_DIR) \
	threads $(THREADS)

# Layout scripts run in the router's Tcl
route = $(ROUTER) -threads $(THREADS) -no_splash -exit $(1)
