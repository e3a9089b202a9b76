# demod_slice build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

TOP := demod_slice
THREADS := 8
BUILD := build
SETUP_DIR := $(BUILD)/setup
FLOW_DIR := $(BUILD)/$(TOP)

include tools/tools.mk

# Kit views
KIT := $(PDK_ROOT)/sky130A/libs.ref
SLOW_LIB := $(KIT)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
FAST_LIB := $(KIT)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib
TECH_LEF := $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef
CELL_LEF := $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef
SRAMS := sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_1kbyte_1rw1r_8x1024_8
KIT_SRAM_LIBS := $(foreach sram,$(SRAMS),$(KIT)/sky130_sram_macros/lib/$(sram)_TT_1p8V_25C.lib)
KIT_SRAM_LEFS := $(foreach sram,$(SRAMS),$(KIT)/sky130_sram_macros/lef/$(sram).lef)
SRAM_LIBS := $(foreach sram,$(SRAMS),$(SETUP_DIR)/sram/$(sram)_TT_1p8V_25C.lib)
SRAM_LEFS := $(foreach sram,$(SRAMS),$(SETUP_DIR)/sram/$(sram).lef)

# Sources and constraints
RTL_FILES ?= $(if $(wildcard design.json),$(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'),$(sort $(wildcard rtl/*.sv)))
SDC := constraints/flow.sdc
SDC_FILES := $(sort $(wildcard constraints/*.sdc))
LONG_LIFE := $(SETUP_DIR)/long_life.tcl

export SETUP_DIR FLOW_DIR TECH_LEF CELL_LEF SLOW_LIB SDC

.PHONY: all setup synth floorplan global_place place ci-flow check-floorplan early \
	long-life-bad-input check-floorplan-bad-input flow-checks-bad-input clean FORCE
all: place

# Run a stage, keep its log and time it
define stage
	@mkdir -p $(@D)
	@echo "== $(1)"
	@start=$$(date +%s); { $(2); } 2>&1 | tee $(@D)/log.txt; status=$$?; \
	echo "$(1) $$(( $$(date +%s) - start )) s" | tee $(@D)/runtime.txt; exit $$status
endef

# Long-life set-up from the kit
setup: $(LONG_LIFE)
$(SETUP_DIR)/inputs.sha: FORCE
	@scripts/content_stamp $@ -- scripts/long_life_setup.tcl $(SLOW_LIB) $(FAST_LIB) $(TECH_LEF) $(KIT_SRAM_LIBS) $(KIT_SRAM_LEFS)
$(LONG_LIFE) $(SRAM_LIBS) $(SRAM_LEFS) &: $(SETUP_DIR)/inputs.sha
	$(call stage,setup,tclsh scripts/long_life_setup.tcl -out $(SETUP_DIR) -slow $(SLOW_LIB) -fast $(FAST_LIB) \
		-tech $(TECH_LEF) $(foreach lib,$(KIT_SRAM_LIBS),-sram_lib $(lib)) $(foreach lef,$(KIT_SRAM_LEFS),-sram_lef $(lef)))

# Show the set-up script stopping on a kit value that would loosen a limit
long-life-bad-input: $(LONG_LIFE)
	@mkdir -p $(SETUP_DIR)/doctored
	@sed -n '1,/^    cell ("sky130_fd_sc_hd__a2111o_2")/p' $(SLOW_LIB) | sed 's/default_max_transition : 1.5/default_max_transition : 0.5/' \
		> $(SETUP_DIR)/doctored/slow.lib
	@echo "== long-life set-up on a slow view with a 0.5 ns transition limit"
	@if tclsh scripts/long_life_setup.tcl -out $(SETUP_DIR)/doctored -slow $(SETUP_DIR)/doctored/slow.lib \
		-fast $(FAST_LIB) -tech $(TECH_LEF) 2>&1; then \
		echo "long-life-bad-input: FAIL, the set-up accepted a looser limit"; exit 1; \
	else echo "long-life-bad-input: PASS, the set-up stopped"; fi

# Synthesis
synth: $(FLOW_DIR)/synth/$(TOP).v
$(FLOW_DIR)/synth/inputs.sha: FORCE $(LONG_LIFE)
	@scripts/content_stamp $@ -- $(RTL_FILES) $(SDC_FILES) $(SYNTH_SCRIPT) tools/tools.mk $(LONG_LIFE) $(SRAM_LIBS) $(SLOW_LIB) $(TECH_LEF)
$(FLOW_DIR)/synth/$(TOP).v: $(FLOW_DIR)/synth/inputs.sha
	@mkdir -p $(@D)
	@printf '%s\n' $(RTL_FILES) > $(@D)/files.txt
	$(call stage,synth,$(call synthesize,$(@D),$(@D)/files.txt,$(SDC)))

# Floorplan: outline, macros, taps, grid, pins and scan flops
floorplan: $(FLOW_DIR)/floorplan/floorplan.odb
$(FLOW_DIR)/floorplan/inputs.sha: FORCE $(FLOW_DIR)/synth/$(TOP).v
	@scripts/content_stamp $@ -- $(FLOW_DIR)/synth/$(TOP).v $(SDC_FILES) $(LONG_LIFE) $(SRAM_LIBS) $(SRAM_LEFS) \
		flow/settings.tcl flow/setup.tcl flow/floorplan.tcl flow/power.tcl flow/pins.tcl flow/scan_swap.tcl
$(FLOW_DIR)/floorplan/floorplan.odb: $(FLOW_DIR)/floorplan/inputs.sha
	$(call stage,floorplan,STAGE_DIR=$(@D) NETLIST=$(FLOW_DIR)/synth/$(TOP).v $(call route,flow/floorplan.tcl))

# Global placement and scan stitch, held to the flow's checks
global_place: $(FLOW_DIR)/global_place/global_place.odb
$(FLOW_DIR)/global_place/inputs.sha: FORCE $(FLOW_DIR)/floorplan/floorplan.odb
	@scripts/content_stamp $@ -- $(FLOW_DIR)/floorplan/floorplan.odb $(SDC_FILES) \
		flow/settings.tcl flow/setup.tcl flow/global_place.tcl flow/scan_stitch.tcl flow/checks.tcl
$(FLOW_DIR)/global_place/global_place.odb: $(FLOW_DIR)/global_place/inputs.sha
	$(call stage,global_place,STAGE_DIR=$(@D) $(call route,flow/global_place.tcl))

# Repair, legal placement and placed timing
place: $(FLOW_DIR)/place/place.odb
$(FLOW_DIR)/place/inputs.sha: FORCE $(FLOW_DIR)/global_place/global_place.odb
	@scripts/content_stamp $@ -- $(FLOW_DIR)/global_place/global_place.odb $(SDC_FILES) \
		flow/settings.tcl flow/setup.tcl flow/place.tcl flow/report.tcl
$(FLOW_DIR)/place/place.odb: $(FLOW_DIR)/place/inputs.sha
	$(call stage,place,STAGE_DIR=$(@D) $(call route,flow/place.tcl))

# Floorplan and scan targets on the placed design
check-floorplan: $(FLOW_DIR)/global_place/global_place.odb
	DEF=$(FLOW_DIR)/global_place/global_place.def $(call route,scripts/check_floorplan)

# Show the floorplan check failing on a copy with the lower LLR bank turned
check-floorplan-bad-input: $(FLOW_DIR)/global_place/global_place.odb
	@mkdir -p $(FLOW_DIR)/doctored
	@sed -e 's/^\(    - u_llr_ram0[.]u_sram .*\) N ;$$/\1 S ;/' $(FLOW_DIR)/global_place/global_place.def \
		> $(FLOW_DIR)/doctored/turned.def
	@if DEF=$(FLOW_DIR)/doctored/turned.def $(call route,scripts/check_floorplan); then \
		echo "check-floorplan-bad-input: FAIL, the check passed a turned macro"; exit 1; \
	else echo "check-floorplan-bad-input: PASS, the check failed"; fi

# Show the flow's checks failing on constraints that name a missing port and leave an output untimed
flow-checks-bad-input: $(FLOW_DIR)/global_place/global_place.odb
	@mkdir -p $(FLOW_DIR)/doctored
	@sed -e 's/{dec_valid dec_data/{dec_void dec_data/' constraints/ports.sdc > $(FLOW_DIR)/doctored/ports.sdc
	@sed -e 's|constraints/ports.sdc|$(FLOW_DIR)/doctored/ports.sdc|' constraints/flow.sdc > $(FLOW_DIR)/doctored/flow.sdc
	@if STAGE_DB=$< STAGE_DIR=$(FLOW_DIR)/doctored SDC=$(FLOW_DIR)/doctored/flow.sdc \
		$(call route,flow/check_stage.tcl); then \
		echo "flow-checks-bad-input: FAIL, the checks passed"; exit 1; \
	else echo "flow-checks-bad-input: PASS, the checks failed"; fi

# The flow in CI: through global placement, then the floorplan check
ci-flow: check-floorplan

# Constraints and taps before routing
early: $(FLOW_DIR)/place/place.odb
	signoff run signoff/$(TOP).toml --early $(FLOW_DIR)/place/place.def --out $(FLOW_DIR)/early -j $(THREADS)

clean:
	rm -rf $(FLOW_DIR) $(SETUP_DIR)

FORCE:
