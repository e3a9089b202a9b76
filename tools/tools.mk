# Tools of the flow

SYNTHESIS := gatesyn
ROUTER := laypnr
SIMULATOR := poppy
EQUIVALENCE := eqcheck

# Synthesis by script; the constraints read the sign-off helper and the long-life set-up
# Keep a run record, since without one gatesyn only warns on a failing
# constraint (SDC-002) and writes a netlist without it
SYNTH_SCRIPT := tools/synth.tcl
synthesize = $(SYNTHESIS) --run-record $(1)/run.json $(SYNTH_SCRIPT) top $(TOP) out $(1) files $(2) sdc $(3) \
	slow_lib $(SLOW_LIB) macro_libs "$(SRAM_LIBS)" tech_lef $(TECH_LEF) setup_dir $(SETUP_DIR) \
	threads $(THREADS)

# Layout scripts run in the router's Tcl
route = $(ROUTER) -threads $(THREADS) -no_splash -exit $(1)

# Equivalence of the placed netlist with the RTL
include tools/equiv.mk

# Four-state simulation of a top module, with netlists' cells untimed; a file list follows
four_state_simulation = $(SIMULATOR) sim -nospecify --threads 1 --timescale 1ns/1ps --top $(1) -f

# Pictures of a layout, read as DEF, and the GDS merge
VIEWER := openroad
draw = QT_QPA_PLATFORM=offscreen $(VIEWER) -threads $(THREADS) -no_splash -exit $(1)
STREAMER := klayout
stream = $(STREAMER) -zz -r $(1)

# Steps of the router beyond OpenROAD's commands, which the layout scripts run
# where the router offers them
ROUTER_STEPS := tools/router_steps.tcl
export ROUTER_STEPS

# Warnings of each routing call in a route stage's log, added to its summary;
# fails on metal inside a non-default rule's spacing
ROUTER_WARNINGS := tools/router_warnings

# Names that the router gives the cells it adds, by kind, for the cell census
# and the setup repair trace
INSTANCE_NAMES := tools/instance_names.txt
