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
SLOW_RC := $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre
FAST_RC := $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.min.calibre

# Sources and constraints: the RTL is rtl/ with the patches of eco/series, in a
# copy in the build folder (eco/sources.mk)
include eco/sources.mk
DESIGN_FILE ?= eco/design.json
RTL_FILES ?= $(ECO_RTL_FILES)
SDC := constraints/flow.sdc
SDC_FILES := $(sort $(wildcard constraints/*.sdc))
LONG_LIFE := $(SETUP_DIR)/long_life.tcl

export SETUP_DIR FLOW_DIR TECH_LEF CELL_LEF SLOW_LIB FAST_LIB SLOW_RC FAST_RC SDC

.PHONY: all setup synth floorplan global_place place cts repair global_route route balance final gds pictures layout eco ci-flow check-floorplan early \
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

# The flow's stages, which a run of the project checks on the changed layout
# of a change in metal alone (ECO_CHECKS set) leaves out, so that it reads that
# layout as it stands
ifndef ECO_CHECKS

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
		flow/settings.tcl flow/setup.tcl flow/floorplan.tcl flow/power.tcl flow/pins.tcl flow/scan_swap.tcl flow/regions.tcl
$(FLOW_DIR)/floorplan/floorplan.odb: $(FLOW_DIR)/floorplan/inputs.sha
	$(call stage,floorplan,STAGE_DIR=$(@D) NETLIST=$(FLOW_DIR)/synth/$(TOP).v $(call route,flow/floorplan.tcl))

# Global placement and scan stitch, held to the flow's checks
global_place: $(FLOW_DIR)/global_place/global_place.odb
$(FLOW_DIR)/global_place/inputs.sha: FORCE $(FLOW_DIR)/floorplan/floorplan.odb
	@scripts/content_stamp $@ -- $(FLOW_DIR)/floorplan/floorplan.odb $(SDC_FILES) \
		flow/settings.tcl flow/setup.tcl flow/global_place.tcl flow/spares.tcl flow/scan_stitch.tcl flow/checks.tcl flow/spare_map.tcl
$(FLOW_DIR)/global_place/global_place.odb: $(FLOW_DIR)/global_place/inputs.sha
	$(call stage,global_place,STAGE_DIR=$(@D) $(call route,flow/global_place.tcl))

# Repair, legal placement and placed timing
place: $(FLOW_DIR)/place/place.odb
$(FLOW_DIR)/place/inputs.sha: FORCE $(FLOW_DIR)/global_place/global_place.odb
	@scripts/content_stamp $@ -- $(FLOW_DIR)/global_place/global_place.odb $(SDC_FILES) \
		flow/settings.tcl flow/setup.tcl flow/place.tcl flow/report.tcl
$(FLOW_DIR)/place/place.odb: $(FLOW_DIR)/place/inputs.sha
	$(call stage,place,STAGE_DIR=$(@D) $(call route,flow/place.tcl))

# Clock tree, built by script, with a head buffer against every clock gate and the SRAMs on the register tree
cts: $(FLOW_DIR)/cts/cts.odb
$(FLOW_DIR)/cts/inputs.sha: FORCE $(FLOW_DIR)/place/place.odb
	@scripts/content_stamp $@ -- $(FLOW_DIR)/place/place.odb $(SDC_FILES) $(FAST_LIB) \
		flow/settings.tcl flow/setup.tcl flow/clock.tcl flow/clock_network.tcl flow/clock_tree.tcl flow/report.tcl
$(FLOW_DIR)/cts/cts.odb: $(FLOW_DIR)/cts/inputs.sha
	$(call stage,cts,STAGE_DIR=$(@D) $(call route,flow/clock.tcl))

# Setup and hold repair behind the tree, both corners
repair: $(FLOW_DIR)/repair/repair.odb
$(FLOW_DIR)/repair/inputs.sha: FORCE $(FLOW_DIR)/cts/cts.odb
	@scripts/content_stamp $@ -- $(FLOW_DIR)/cts/cts.odb $(SDC_FILES) \
		flow/settings.tcl flow/setup.tcl flow/repair.tcl flow/clock_network.tcl flow/report.tcl
$(FLOW_DIR)/repair/repair.odb: $(FLOW_DIR)/repair/inputs.sha
	$(call stage,repair,STAGE_DIR=$(@D) $(call route,flow/repair.tcl))

# Global routes, timing on them and antenna diodes
global_route: $(FLOW_DIR)/global_route/global_route.odb
$(FLOW_DIR)/global_route/inputs.sha: FORCE $(FLOW_DIR)/repair/repair.odb
	@scripts/content_stamp $@ -- $(FLOW_DIR)/repair/repair.odb $(SDC_FILES) \
		flow/settings.tcl flow/setup.tcl flow/global_route.tcl flow/clock_network.tcl flow/clock_tree.tcl flow/report.tcl $(ROUTER_STEPS)
$(FLOW_DIR)/global_route/global_route.odb: $(FLOW_DIR)/global_route/inputs.sha
	$(call stage,global_route,STAGE_DIR=$(@D) $(call route,flow/global_route.tcl))

# Detailed routes, only from a global route without overflow
route: $(FLOW_DIR)/route/route.odb
$(FLOW_DIR)/route/inputs.sha: FORCE $(FLOW_DIR)/global_route/global_route.odb
	@scripts/content_stamp $@ -- $(FLOW_DIR)/global_route/global_route.odb $(FLOW_DIR)/global_route/summary.txt \
		$(SDC_FILES) flow/settings.tcl flow/setup.tcl flow/route.tcl flow/clock_network.tcl flow/clock_first.tcl \
		flow/clock_metal.tcl flow/report.tcl $(ROUTER_STEPS) $(ROUTER_WARNINGS)
$(FLOW_DIR)/route/route.odb: $(FLOW_DIR)/route/inputs.sha
	$(call stage,route,STAGE_DIR=$(@D) $(call route,flow/route.tcl))
	@$(ROUTER_WARNINGS) $(@D)/log.txt $(@D)/summary.txt | tee $(@D)/router_warnings.txt; \
		status=$${PIPESTATUS[0]}; if [ $$status -ne 0 ]; then mv $@ $(@D)/route_failed.odb; exit $$status; fi

# Clock branches balanced on the detailed routes, and their nets routed again
balance: $(FLOW_DIR)/balance/balance.odb
$(FLOW_DIR)/balance/inputs.sha: FORCE $(FLOW_DIR)/route/route.odb
	@scripts/content_stamp $@ -- $(FLOW_DIR)/route/route.odb $(FLOW_DIR)/route/slow.spef $(FLOW_DIR)/route/fast.spef \
		$(SDC_FILES) flow/settings.tcl flow/setup.tcl flow/balance.tcl flow/clock_network.tcl flow/clock_first.tcl \
		flow/clock_metal.tcl flow/report.tcl $(ROUTER_STEPS) $(ROUTER_WARNINGS)
$(FLOW_DIR)/balance/balance.odb: $(FLOW_DIR)/balance/inputs.sha
	$(call stage,balance,STAGE_DIR=$(@D) $(call route,flow/balance.tcl))
	@$(ROUTER_WARNINGS) --without-signal-route $(@D)/log.txt $(@D)/summary.txt | tee $(@D)/router_warnings.txt; \
		status=$${PIPESTATUS[0]}; if [ $$status -ne 0 ]; then mv $@ $(@D)/balance_failed.odb; exit $$status; fi

# Fill, and the final database, DEF, netlist and parasitics
final: $(FLOW_DIR)/final/$(TOP).odb
$(FLOW_DIR)/final/inputs.sha: FORCE $(FLOW_DIR)/balance/balance.odb
	@scripts/content_stamp $@ -- $(FLOW_DIR)/balance/balance.odb $(SDC_FILES) \
		flow/settings.tcl flow/setup.tcl flow/finish.tcl flow/clock_network.tcl flow/report.tcl
$(FLOW_DIR)/final/$(TOP).odb: $(FLOW_DIR)/final/inputs.sha
	$(call stage,final,STAGE_DIR=$(@D) $(call route,flow/finish.tcl))

# GDS: the final DEF with the kit's layouts of the cells and SRAMs
CELL_GDS := $(KIT)/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds
SRAM_GDS := $(foreach sram,$(SRAMS),$(KIT)/sky130_sram_macros/gds/$(sram).gds)
LAYER_TECH := $(FLOW_HOME)/platforms/sky130hd/sky130hd.lyt
gds: $(FLOW_DIR)/gds/$(TOP).gds
$(FLOW_DIR)/gds/inputs.sha: FORCE $(FLOW_DIR)/final/$(TOP).odb
	@scripts/content_stamp $@ -- $(FLOW_DIR)/final/$(TOP).def scripts/merge_gds.py \
		$(LAYER_TECH) $(TECH_LEF) $(CELL_LEF) $(SRAM_LEFS) $(CELL_GDS) $(SRAM_GDS)
$(FLOW_DIR)/gds/$(TOP).gds: $(FLOW_DIR)/gds/inputs.sha
	$(call stage,gds,$(call stream,scripts/merge_gds.py) -rd def_file=$(FLOW_DIR)/final/$(TOP).def -rd out=$@ \
		-rd tech=$(LAYER_TECH) -rd lefs="$(abspath $(TECH_LEF) $(CELL_LEF) $(SRAM_LEFS))" \
		-rd layouts="$(CELL_GDS) $(SRAM_GDS)")

# Pictures of the final layout and of the congestion of its global routes
pictures: $(FLOW_DIR)/pictures/layout.png
$(FLOW_DIR)/pictures/inputs.sha: FORCE $(FLOW_DIR)/final/$(TOP).odb
	@scripts/content_stamp $@ -- $(FLOW_DIR)/final/$(TOP).def $(FLOW_DIR)/global_route/global_route.def \
		flow/settings.tcl flow/pictures.tcl
$(FLOW_DIR)/pictures/layout.png: $(FLOW_DIR)/pictures/inputs.sha
	$(call stage,pictures,STAGE_DIR=$(@D) PICTURE=congestion PICTURE_DEF=$(FLOW_DIR)/global_route/global_route.def \
		$(call draw,flow/pictures.tcl) && STAGE_DIR=$(@D) PICTURE=layout PICTURE_DEF=$(FLOW_DIR)/final/$(TOP).def \
		$(call draw,flow/pictures.tcl))

# The whole layout, from synthesis to GDS and pictures
layout: gds pictures

endif

# Hand-off views: abstract, netlists, parasitics, constraints and GDS, then one
# timing model a corner, each in a session of its own. The final stage keeps
# the slow and fast extractions only, so the typical model is timed on an
# extraction with the kit's nominal rules, which joins the views
HANDOFF_DIR := $(FLOW_DIR)/handoff
TYPICAL_LIB := $(KIT)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
TYPICAL_RC := $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.nom.calibre
HANDOFF_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
HANDOFF_VIEWS := $(addprefix $(HANDOFF_DIR)/$(TOP),.gds .lef .v _pg.v _slow.spef _typical.spef _fast.spef \
	_func.sdc _shift.sdc $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib) _spares.csv)
handoff: $(HANDOFF_VIEWS)
$(HANDOFF_DIR)/inputs.sha: FORCE $(FLOW_DIR)/gds/$(TOP).gds
	@mkdir -p $(@D)
	@scripts/content_stamp $@ -- $(FLOW_DIR)/final/$(TOP).def $(FLOW_DIR)/final/slow.spef $(FLOW_DIR)/final/fast.spef \
		$(FLOW_DIR)/gds/$(TOP).gds $(SDC_FILES) $(LONG_LIFE) $(SRAM_LIBS) $(SLOW_LIB) $(TYPICAL_LIB) $(FAST_LIB) $(TYPICAL_RC) \
		flow/settings.tcl flow/handoff.tcl flow/spare_map.tcl
$(HANDOFF_VIEWS) &: $(HANDOFF_DIR)/inputs.sha
	$(call stage,handoff,STAGE_DIR=$(@D) $(call route,flow/handoff.tcl) && \
		STAGE_DIR=$(@D) HANDOFF_CORNER=ss_100C_1v60 HANDOFF_LIB=$(SLOW_LIB) HANDOFF_RC=slow $(call route,flow/handoff.tcl) && \
		STAGE_DIR=$(@D) HANDOFF_CORNER=tt_025C_1v80 HANDOFF_LIB=$(TYPICAL_LIB) HANDOFF_RC=typical \
			HANDOFF_RC_RULES=$(TYPICAL_RC) $(call route,flow/handoff.tcl) && \
		STAGE_DIR=$(@D) HANDOFF_CORNER=ff_n40C_1v95 HANDOFF_LIB=$(FAST_LIB) HANDOFF_RC=fast $(call route,flow/handoff.tcl) && \
		STAGE_DIR=$(@D) HANDOFF_MODE=func $(call route,flow/handoff.tcl) && \
		STAGE_DIR=$(@D) HANDOFF_MODE=shift $(call route,flow/handoff.tcl) && \
		SPARE_DB=$(FLOW_DIR)/final/$(TOP).odb SPARE_MAP=$(@D)/$(TOP)_spares.csv $(call route,flow/spare_map.tcl) && \
		cp $(FLOW_DIR)/gds/$(TOP).gds $(@D)/$(TOP).gds)

# ---------------------------------------------------------------------------
# Hand-off check: every view present, the abstract against the final DEF and
# the GDS, and each corner's timing model against the block's own timing of
# the same arcs; run it after make handoff

HANDOFF_CHECK_DIR = $(CHECKS_DIR)/handoff
HANDOFF_REPORT = $(REPORTS_DIR)/handoff_check.rst
HANDOFF_PYTHON := $(or $(PYTHON_EXE),python3)
.PHONY: handoff-check handoff-check-bad-input

# Check the views in folder $(1), with the block timing in $(2) and the table in $(3); $(4) adds options
check_handoff = $(HANDOFF_PYTHON) scripts/check_handoff --views $(1) --top $(TOP) \
	--def $(FLOW_DIR)/final/$(TOP).def --stage-db $(FLOW_DIR)/final/$(TOP).odb \
	--corner ss_100C_1v60=slow=$(SLOW_LIB) --corner tt_025C_1v80=typical=$(TYPICAL_LIB) \
	--corner ff_n40C_1v95=fast=$(FAST_LIB) --mode func --mode shift \
	--timer '$(call route,)' --out $(2) --report $(3) $(4)

handoff-check:
	@mkdir -p $(HANDOFF_CHECK_DIR)
	$(call check_handoff,$(HANDOFF_DIR),$(HANDOFF_CHECK_DIR),$(HANDOFF_REPORT)) | tee $(HANDOFF_CHECK_DIR).log

# Show the check failing on a copy of the abstract without the pin dec_ready, and
# on views whose typical model was timed on the slow parasitics
HANDOFF_DOCTORED = $(HANDOFF_CHECK_DIR)/doctored
handoff-check-bad-input:
	@mkdir -p $(HANDOFF_DOCTORED)
	@echo "== hand-off check with a LEF that lacks the pin dec_ready"
	@awk '/^  PIN dec_ready$$/ { skip = 1 } !skip { print } /^  END dec_ready$$/ { skip = 0 }' \
		$(HANDOFF_DIR)/$(TOP).lef > $(HANDOFF_DOCTORED)/lost_pin.lef
	@if $(call check_handoff,$(HANDOFF_DIR),$(HANDOFF_DOCTORED)/lost_pin,$(HANDOFF_DOCTORED)/lost_pin.rst,\
		--lef $(HANDOFF_DOCTORED)/lost_pin.lef) | tee $(HANDOFF_DOCTORED)/lost_pin.log; then \
		echo "handoff-check-bad-input: FAIL, the check passed a LEF without dec_ready"; exit 1; \
	elif ! grep -q 'pins of the DEF are not in the LEF: dec_ready' $(HANDOFF_DOCTORED)/lost_pin.log; then \
		echo "handoff-check-bad-input: FAIL, the check failed for another reason"; exit 1; fi
	@echo "== hand-off check with the typical model timed on the slow parasitics"
	@rm -rf $(HANDOFF_DOCTORED)/views && mkdir -p $(HANDOFF_DOCTORED)/views
	@$(foreach view,$(filter-out %_tt_025C_1v80.lib,$(HANDOFF_VIEWS)),ln -s $(abspath $(view)) $(HANDOFF_DOCTORED)/views/ &&) true
	@STAGE_DIR=$(HANDOFF_DOCTORED)/views HANDOFF_CORNER=tt_025C_1v80 HANDOFF_LIB=$(TYPICAL_LIB) HANDOFF_RC=slow \
		$(call route,flow/handoff.tcl) > $(HANDOFF_DOCTORED)/slow_typical_model.log 2>&1
	@if $(call check_handoff,$(HANDOFF_DOCTORED)/views,$(HANDOFF_DOCTORED)/slow_typical,\
		$(HANDOFF_DOCTORED)/slow_typical.rst) | tee $(HANDOFF_DOCTORED)/slow_typical.log; then \
		echo "handoff-check-bad-input: FAIL, the check passed a typical model on slow parasitics"; exit 1; \
	elif ! grep -q 'FAULT tt_025C_1v80 .*the model is .* from the block' $(HANDOFF_DOCTORED)/slow_typical.log; then \
		echo "handoff-check-bad-input: FAIL, the check failed for another reason"; exit 1; fi
	@echo "handoff-check-bad-input: PASS, the check failed on the lost pin and on the typical model on slow parasitics"

# ---------------------------------------------------------------------------
# Spare map: the hand-off map held to the final layout, and the spares' reach
# over the synthesized cells, on the final and on the placed layout

SPARE_CHECK_DIR = $(CHECKS_DIR)/spare_map
SPARE_CELL_REACH := 150
SPARE_FLOP_REACH := 300
SPARE_COUNT := 400:600
SPARE_MAP := $(HANDOFF_DIR)/$(TOP)_spares.csv
.PHONY: spare-map-check spare-map-check-bad-input spare-reach-check spare-picture

# Write a layout's own spare map and cells: database, map, cells, log
spare_layout = mkdir -p $(SPARE_CHECK_DIR) && SPARE_DB=$(1) SPARE_MAP=$(2) SPARE_CELLS=$(3) $(if $(5),SPARE_MACROS=$(5)) \
	$(call route,flow/spare_map.tcl) > $(4) 2>&1 || { tail -20 $(4); exit 1; }

# Check map $(1) with the cells in $(2); $(3) adds options
spare_map_check = scripts/spare_map_check --map $(1) --cells $(2) --synth $(FLOW_DIR)/synth/$(TOP).v \
	--cell-reach $(SPARE_CELL_REACH) --flop-reach $(SPARE_FLOP_REACH) --clock clk_core --clock clk_fabric \
	--count $(SPARE_COUNT) $(3)

spare-map-check: $(SPARE_MAP) $(FLOW_DIR)/final/$(TOP).odb
	@$(call spare_layout,$(FLOW_DIR)/final/$(TOP).odb,$(SPARE_CHECK_DIR)/final_map.csv,$(SPARE_CHECK_DIR)/final_cells.csv,$(SPARE_CHECK_DIR)/final.log)
	$(call spare_map_check,$(SPARE_MAP),$(SPARE_CHECK_DIR)/final_cells.csv,--layout-map $(SPARE_CHECK_DIR)/final_map.csv) \
		| tee $(SPARE_CHECK_DIR)/final_check.log

# Show the check failing on a copy of the map without the first cluster that has spare flops
spare-map-check-bad-input: $(SPARE_MAP) $(FLOW_DIR)/final/$(TOP).odb
	@$(call spare_layout,$(FLOW_DIR)/final/$(TOP).odb,$(SPARE_CHECK_DIR)/final_map.csv,$(SPARE_CHECK_DIR)/final_cells.csv,$(SPARE_CHECK_DIR)/final.log)
	@cluster=$$(awk -F, '$$3 == "flop" { print $$4; exit }' $(SPARE_MAP)); \
	echo "== spare map check on a map without cluster $$cluster"; \
	awk -F, -v cluster=$$cluster '$$4 != cluster' $(SPARE_MAP) > $(SPARE_CHECK_DIR)/lost_cluster.csv; \
	if $(call spare_map_check,$(SPARE_CHECK_DIR)/lost_cluster.csv,$(SPARE_CHECK_DIR)/final_cells.csv,\
		--layout-map $(SPARE_CHECK_DIR)/final_map.csv) | tee $(SPARE_CHECK_DIR)/lost_cluster.log; then \
		echo "spare-map-check-bad-input: FAIL, the check passed a map without $$cluster"; exit 1; \
	elif ! grep -q "FAULT $${cluster}_.*missing from the map" $(SPARE_CHECK_DIR)/lost_cluster.log; then \
		echo "spare-map-check-bad-input: FAIL, the check failed for another reason"; exit 1; \
	else echo "spare-map-check-bad-input: PASS, the check named the spares of $$cluster missing from the map"; fi

# Draw the clusters over the synthesized cells of the final layout
spare-picture: $(SPARE_MAP) $(FLOW_DIR)/final/$(TOP).odb
	@$(call spare_layout,$(FLOW_DIR)/final/$(TOP).odb,$(SPARE_CHECK_DIR)/final_map.csv,$(SPARE_CHECK_DIR)/final_cells.csv,\
		$(SPARE_CHECK_DIR)/final.log,$(SPARE_CHECK_DIR)/final_macros.csv)
	@mkdir -p $(FLOW_DIR)/pictures
	scripts/spare_picture --map $(SPARE_MAP) --cells $(SPARE_CHECK_DIR)/final_cells.csv \
		--macros $(SPARE_CHECK_DIR)/final_macros.csv --synth $(FLOW_DIR)/synth/$(TOP).v \
		--reach $(SPARE_CELL_REACH) --out $(FLOW_DIR)/pictures/spares.png

# Check the global placement stage's map and the reach on the placed design
spare-reach-check: $(FLOW_DIR)/global_place/global_place.odb
	@$(call spare_layout,$<,$(SPARE_CHECK_DIR)/placed_map.csv,$(SPARE_CHECK_DIR)/placed_cells.csv,$(SPARE_CHECK_DIR)/placed.log)
	$(call spare_map_check,$(FLOW_DIR)/global_place/spare_map.csv,$(SPARE_CHECK_DIR)/placed_cells.csv,\
		--layout-map $(SPARE_CHECK_DIR)/placed_map.csv) | tee $(SPARE_CHECK_DIR)/placed_check.log

# Mend the last violations on the final layout, by the edits in ECO_EDITS when given
eco: $(FLOW_DIR)/eco/eco.odb
$(FLOW_DIR)/eco/inputs.sha: FORCE $(FLOW_DIR)/final/$(TOP).odb
	@scripts/content_stamp $@ ECO_EDITS=$(ECO_EDITS) -- $(FLOW_DIR)/final/$(TOP).odb $(SDC_FILES) $(ECO_EDITS) \
		flow/settings.tcl flow/setup.tcl flow/eco.tcl flow/clock_network.tcl flow/report.tcl
$(FLOW_DIR)/eco/eco.odb: $(FLOW_DIR)/eco/inputs.sha
	$(call stage,eco,STAGE_DIR=$(@D) ECO_EDITS=$(ECO_EDITS) $(call route,flow/eco.tcl))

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

# Checks of every landing: model, sign-off function checks, flow to global placement,
# equivalence and early sign-off
.PHONY: ci
ci:
	THREADS=$(THREADS) scripts/ci

# ---------------------------------------------------------------------------
# Project checks beside sign-off: scan shift, clock insertion and skew, clock
# wire rule, the route stage's clock diode step and the timing summary, each on
# the latest stage of the flow (the diode step on the global route stage), and
# each shown failing once on a doctored input

CHECKS_DIR := $(BUILD)/checks
REPORTS_DIR := $(BUILD)/reports
CHECK_STAGES := final balance route global_route repair cts place
stage_file = $(firstword $(wildcard $(FLOW_DIR)/$(1)/$(1).$(2) $(FLOW_DIR)/$(1)/$(TOP).$(2)))
CHECK_STAGE := $(firstword $(foreach stage,$(CHECK_STAGES),$(if $(call stage_file,$(stage),odb),$(stage))) place)
CHECK_DB := $(or $(call stage_file,$(CHECK_STAGE),odb),$(FLOW_DIR)/$(CHECK_STAGE)/$(CHECK_STAGE).odb)
CHECK_DEF := $(or $(call stage_file,$(CHECK_STAGE),def),$(FLOW_DIR)/$(CHECK_STAGE)/$(CHECK_STAGE).def)
SCAN_LISTING := $(FLOW_DIR)/global_place/scan_chains.txt
SCAN_NETLIST := $(or $(call stage_file,$(CHECK_STAGE),v),$(CHECKS_DIR)/scan_shift/$(CHECK_STAGE).v)
SRAM_MODELS := $(sort $(wildcard tb/models/*.sv))
RC_RULES := $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A
TIMING_MODES := func shift
TIMING_CORNERS := slow typical fast
TIMING_LIB_slow := $(SLOW_LIB)
TIMING_LIB_typical := $(KIT)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
TIMING_LIB_fast := $(FAST_LIB)
TIMING_RC_slow := $(RC_RULES).max.calibre
TIMING_RC_typical := $(RC_RULES).nom.calibre
TIMING_RC_fast := $(RC_RULES).min.calibre
TIMING_RESULTS := $(CHECKS_DIR)/timing/$(CHECK_STAGE)
TIMING_REPORT := $(REPORTS_DIR)/timing_summary.rst
TIMING_SPEF_DIR :=

.PHONY: project-checks scan-shift-check clock-tree-check clock-rule-check clock-diode-check timing-summary \
	scan-shift-check-bad-input clock-tree-check-bad-input clock-rule-check-bad-input clock-diode-check-bad-input \
	timing-summary-bad-input
project-checks: scan-shift-check clock-tree-check clock-rule-check clock-diode-check timing-summary

# Write the stitched netlist of a stage that has none
$(CHECKS_DIR)/scan_shift/$(CHECK_STAGE).v: $(CHECK_DB)
	@mkdir -p $(@D)
	printf 'read_db %s\nwrite_verilog %s\n' $< $@ | $(call route,/dev/stdin)

# Shift a pattern through every chain of the netlist
scan-shift-check: $(SCAN_NETLIST) $(CHECK_DB)
	@mkdir -p $(CHECKS_DIR)/scan_shift
	scripts/scan_shift_check --netlist $(SCAN_NETLIST) --stitch $(SCAN_LISTING) --macro-models $(SRAM_MODELS) \
		--out $(CHECKS_DIR)/scan_shift/$(CHECK_STAGE) --jobs $(THREADS) | tee $(CHECKS_DIR)/scan_shift/$(CHECK_STAGE).log

# Show the scan check failing on a copy of the netlist with chain 3 cut at its 500th flop
scan-shift-check-bad-input: $(SCAN_NETLIST) $(CHECK_DB)
	@mkdir -p $(CHECKS_DIR)/scan_shift/doctored
	@flop=$$(awk '$$1 == 3' $(SCAN_LISTING) | sed -n 500p | cut -d' ' -f2- | tr -d '\\'); \
	echo "== scan shift check on a netlist with the scan input of $$flop tied low"; \
	awk -v flop="$$flop" -v tied="1'b0" 'index($$0, " \\" flop " ") { inside = 1 } \
		inside && /\.SCD\(/ { sub(/\.SCD\([^)]*\)/, ".SCD(" tied ")"); inside = 0 } { print }' \
		$(SCAN_NETLIST) > $(CHECKS_DIR)/scan_shift/doctored/cut.v
	@if scripts/scan_shift_check --netlist $(CHECKS_DIR)/scan_shift/doctored/cut.v --stitch $(SCAN_LISTING) \
		--macro-models $(SRAM_MODELS) --out $(CHECKS_DIR)/scan_shift/doctored --jobs $(THREADS) \
		| tee $(CHECKS_DIR)/scan_shift/doctored.log; then \
		echo "scan-shift-check-bad-input: FAIL, the check passed a cut chain"; exit 1; \
	elif grep -q 'chain 3 does not reach scan_out' $(CHECKS_DIR)/scan_shift/doctored.log \
		&& grep -q 'the shift simulation failed' $(CHECKS_DIR)/scan_shift/doctored.log; then \
		echo "scan-shift-check-bad-input: PASS, the trace and the simulation both failed on chain 3"; \
	else echo "scan-shift-check-bad-input: FAIL, the check failed for another reason"; exit 1; fi

# Insertion and skew of clk_core at the slow corner
clock-tree-check: $(CHECK_DB)
	@mkdir -p $(CHECKS_DIR)/clock_tree
	STAGE_DB=$(CHECK_DB) SLOW_RC=$(TIMING_RC_slow) $(call route,scripts/clock_tree_check.tcl) \
		| tee $(CHECKS_DIR)/clock_tree/$(CHECK_STAGE).log

# Show the clock check failing at limits of 1.0 ns insertion and 0.05 ns skew
clock-tree-check-bad-input: $(CHECK_DB)
	@mkdir -p $(CHECKS_DIR)/clock_tree
	@echo "== clock tree check with limits of 1.0 ns insertion and 0.05 ns skew"
	@if STAGE_DB=$(CHECK_DB) SLOW_RC=$(TIMING_RC_slow) INSERTION_LIMIT_NS=1.0 SKEW_LIMIT_NS=0.05 \
		$(call route,scripts/clock_tree_check.tcl) | tee $(CHECKS_DIR)/clock_tree/doctored.log; then \
		echo "clock-tree-check-bad-input: FAIL, the check passed"; exit 1; \
	elif grep -q 'FAIL insertion .* limit 1.00 ns' $(CHECKS_DIR)/clock_tree/doctored.log \
		&& grep -q 'FAIL skew .* limit 0.05 ns' $(CHECKS_DIR)/clock_tree/doctored.log; then \
		echo "clock-tree-check-bad-input: PASS, the check failed on both limits"; \
	else echo "clock-tree-check-bad-input: FAIL, the check failed for another reason"; exit 1; fi

# Layers, width, rule and spacing from other metal of every clock net above
# the leaves, by the shared clock metal measure
CLOCK_SPACING_LIST := $(REPORTS_DIR)/clock_spacing.txt
clock_metal_measure = $(call route,scripts/clock_spacing.tcl)
clock_rule_check = scripts/clock_rule_check --def $(1) --long-life $(LONG_LIFE) --measure '$(clock_metal_measure)' --places $(2)
clock-rule-check: $(CHECK_DB) $(LONG_LIFE)
	@mkdir -p $(CHECKS_DIR)/clock_rule $(REPORTS_DIR)
	$(call clock_rule_check,$(CHECK_DEF),$(CLOCK_SPACING_LIST)) --report $(CLOCK_RULE_REPORT) \
		| tee $(CHECKS_DIR)/clock_rule/$(CHECK_STAGE).log

# Show the rule check failing on a copy without the root net's rule and with
# a long trunk wire on met2, and on a copy with a signal wire, a supply strap
# and an SRAM's metal 0.45 um beside clock wires far from their pins
clock-rule-check-bad-input: $(CHECK_DB) $(LONG_LIFE)
	@mkdir -p $(CHECKS_DIR)/clock_rule
	@echo "== clock rule check on a DEF without the rule on clk_core and with a 20 um met3 wire of clk_core_root_clock on met2"
	@awk '/^    - clk_core / { inside = 1 } inside { sub(/ \+ NONDEFAULTRULE [^ ;]+/, "") } inside && /;$$/ { inside = 0 } \
		/^    - clk_core_root_clock / { trunk = 1 } \
		trunk && !moved && $$1 == "NEW" && $$2 == "met3" && $$3 == "(" && $$7 == "(" \
		&& (($$8 != "*" && ($$8 - $$4 > 20000 || $$4 - $$8 > 20000)) || ($$9 != "*" && ($$9 - $$5 > 20000 || $$5 - $$9 > 20000))) \
		{ sub(/NEW met3/, "NEW met2"); moved = 1 } \
		trunk && /;$$/ { trunk = 0 } { print }' $(CHECK_DEF) > $(CHECKS_DIR)/clock_rule/doctored.def
	@if $(call clock_rule_check,$(CHECKS_DIR)/clock_rule/doctored.def,$(CHECKS_DIR)/clock_rule/doctored_places.txt) \
		--report $(CHECKS_DIR)/clock_rule/doctored.rst | tee $(CHECKS_DIR)/clock_rule/doctored.log; then \
		echo "clock-rule-check-bad-input: FAIL, the check passed"; exit 1; \
	elif grep -q 'FAULT clk_core .*no rule' $(CHECKS_DIR)/clock_rule/doctored.log \
		&& grep -q 'FAULT clk_core_root_clock .*met2 wire' $(CHECKS_DIR)/clock_rule/doctored.log; then \
		echo "clock-rule-check-bad-input: PASS, the check failed on both doctored nets"; \
	elif grep -q 'is not a routed stage' $(CHECKS_DIR)/clock_rule/doctored.log; then \
		echo "clock-rule-check-bad-input: PASS, the check failed, on an unrouted stage before the doctored nets"; \
	else echo "clock-rule-check-bad-input: FAIL, the check failed for another reason"; exit 1; fi
	@echo "== clock rule check on a DEF with a signal wire, a supply strap and an SRAM's metal 0.45 um beside clock wires"
	@DOCTOR_DEF=$(CHECK_DEF) DOCTOR_OUT=$(CHECKS_DIR)/clock_rule/spacing.def $(call route,scripts/clock_spacing_doctor.tcl) \
		| grep '^clock_spacing_doctor' | tee $(CHECKS_DIR)/clock_rule/spacing_doctor.log
	@if $(call clock_rule_check,$(CHECKS_DIR)/clock_rule/spacing.def,$(CHECKS_DIR)/clock_rule/spacing_places.txt) \
		| tee $(CHECKS_DIR)/clock_rule/spacing.log; then \
		echo "clock-rule-check-bad-input: FAIL, the check passed the doctored spacing"; exit 1; \
	elif scripts/clock_spacing_bad_input $(CHECKS_DIR)/clock_rule/spacing.def.nets $(CHECKS_DIR)/clock_rule/spacing.log \
		$(CHECKS_DIR)/clock_rule/spacing_places.txt; then \
		echo "clock-rule-check-bad-input: PASS, the check failed on each doctored place"; \
	else echo "clock-rule-check-bad-input: FAIL, the check failed for another reason"; exit 1; fi

# Show the route stage's reading of the router's warnings failing on a copy
# of its log with metal inside the rule's spacing after its last routing call
.PHONY: router-warnings-bad-input
router-warnings-bad-input: $(FLOW_DIR)/route/route.odb
	@mkdir -p $(CHECKS_DIR)/router_warnings
	@$(ROUTER_WARNINGS) --doctor $(FLOW_DIR)/route/log.txt $(CHECKS_DIR)/router_warnings/log.txt
	@if $(ROUTER_WARNINGS) $(CHECKS_DIR)/router_warnings/log.txt $(CHECKS_DIR)/router_warnings/summary.txt \
		| tee $(CHECKS_DIR)/router_warnings/check.log; then \
		echo "router-warnings-bad-input: FAIL, the reading passed"; exit 1; \
	elif grep -q "FAIL, the router left metal inside a non-default rule's spacing at 3 places" \
		$(CHECKS_DIR)/router_warnings/check.log; then \
		echo "router-warnings-bad-input: PASS, the reading failed on the 3 places after the last routing call"; \
	else echo "router-warnings-bad-input: FAIL, the reading failed for another reason"; exit 1; fi

# Diodes beside the clock pins that the clock's own wires leave over the
# antenna ratio: the global route stage's clock routed alone as the route
# stage routes it, under ratios for gates without diffusion divided by
# CLOCK_DIODE_FACTOR, then the route stage's diode step. On release 1.5's
# layout a factor of 10 left no clock pin over the ratio, so the step was not
# exercised; at 15 three pins are over it and the step cures them, and at 20
# the step left four pins over it (run record 27)
CLOCK_DIODE_DIR := $(CHECKS_DIR)/clock_diodes
CLOCK_DIODE_FACTOR := 15
clock_diode_check = STAGE_DIR=$(CLOCK_DIODE_DIR)/$(1) ANTENNA_FACTOR=$(CLOCK_DIODE_FACTOR) $(2) \
	$(call route,scripts/clock_diode_check.tcl) | tee $(CLOCK_DIODE_DIR)/$(1).log

clock-diode-check: $(FLOW_DIR)/global_route/global_route.odb
	@mkdir -p $(CLOCK_DIODE_DIR)
	$(call clock_diode_check,step,)

# Show the check failing with the diode step turned into one that does nothing
clock-diode-check-bad-input: $(FLOW_DIR)/global_route/global_route.odb
	@mkdir -p $(CLOCK_DIODE_DIR)
	@echo "== clock diode check with the diode step turned off"
	@if $(call clock_diode_check,no_step,CLOCK_DIODE_STEP=off); then \
		echo "clock-diode-check-bad-input: FAIL, the check passed without the step"; exit 1; \
	elif grep -q 'FAULT .* has no diode within' $(CLOCK_DIODE_DIR)/no_step.log \
		&& grep -q 'FAULT .* is still over the ratio' $(CLOCK_DIODE_DIR)/no_step.log; then \
		echo "clock-diode-check-bad-input: PASS, the check found pins without a diode and still over the ratio"; \
	else echo "clock-diode-check-bad-input: FAIL, the check failed for another reason"; exit 1; fi

# Delay of each clock level along the latest path of clk_core, on the flow's extraction
.PHONY: clock-levels
clock-levels: $(CHECK_DB)
	@mkdir -p $(CHECKS_DIR)/clock_levels $(REPORTS_DIR)
	STAGE_DIR=$(CHECKS_DIR)/clock_levels STAGE_DB=$(CHECK_DB) RESULT=$(REPORTS_DIR)/clock_levels.txt \
		$(call route,scripts/clock_levels.tcl) > $(CHECKS_DIR)/clock_levels/log.txt 2>&1 \
		|| { tail -5 $(CHECKS_DIR)/clock_levels/log.txt; exit 1; }
	@grep '^clock_levels' $(CHECKS_DIR)/clock_levels/log.txt && cat $(REPORTS_DIR)/clock_levels.txt

# Sort the clock nets that break the wire rule by cause, from the latest stage
# and the global router's guides; before detailed routing, judge the guides alone
CLOCK_GUIDES := $(FLOW_DIR)/global_route/route.guide
CLOCK_CAUSES_REPORT := $(REPORTS_DIR)/clock_rule_causes.rst
clock_rule_causes = scripts/clock_rule_causes --def $(1) --guides $(2) --long-life $(LONG_LIFE) \
	--lef $(TECH_LEF) $(CELL_LEF) $(SRAM_LEFS) --report $(3) --measure '$(clock_metal_measure)' --places $(4)
.PHONY: clock-rule-causes clock-rule-causes-bad-input
clock-rule-causes: $(CHECK_DB) $(LONG_LIFE)
	@mkdir -p $(REPORTS_DIR) $(CHECKS_DIR)/clock_rule
	$(call clock_rule_causes,$(CHECK_DEF),$(CLOCK_GUIDES),$(CLOCK_CAUSES_REPORT),$(CHECKS_DIR)/clock_rule/causes_places.txt)

# Show the cause table stopping on a guide file with a cut line, and the
# table of guides alone, on the global route stage's layout, listing the core
# clock's port net at the distance of a met1 guide added at a far die corner
CLOCK_GUIDES_DEF := $(FLOW_DIR)/global_route/global_route.def
clock-rule-causes-bad-input: $(CHECK_DB) $(FLOW_DIR)/global_route/global_route.odb $(LONG_LIFE)
	@mkdir -p $(CHECKS_DIR)/clock_rule
	@echo "== cause table on a guide file with a cut line"
	@awk 'NR == 5 { print $$1, $$2; next } { print }' $(CLOCK_GUIDES) > $(CHECKS_DIR)/clock_rule/cut.guide
	@if $(call clock_rule_causes,$(CHECK_DEF),$(CHECKS_DIR)/clock_rule/cut.guide,$(CHECKS_DIR)/clock_rule/cut.rst,$(CHECKS_DIR)/clock_rule/cut_places.txt) \
		| tee $(CHECKS_DIR)/clock_rule/cut.log; then \
		echo "clock-rule-causes-bad-input: FAIL, the table was written"; exit 1; \
	elif grep -q 'unparsed guide line' $(CHECKS_DIR)/clock_rule/cut.log; then \
		echo "clock-rule-causes-bad-input: PASS, the table stopped on the cut line"; \
	else echo "clock-rule-causes-bad-input: FAIL, the table stopped for another reason"; exit 1; fi
	@echo "== table of guides alone with a met1 guide at a far corner of the die"
	@DOCTOR_DEF=$(CLOCK_GUIDES_DEF) DOCTOR_GUIDES=$(CLOCK_GUIDES) DOCTOR_OUT=$(CHECKS_DIR)/clock_rule/far.guide \
		$(call route,scripts/clock_guides_doctor.tcl) | grep '^clock_guides_doctor' | tee $(CHECKS_DIR)/clock_rule/far_doctor.log
	@read net distance < $(CHECKS_DIR)/clock_rule/far.guide.net || exit 1; \
	if ! $(call clock_rule_causes,$(CLOCK_GUIDES_DEF),$(CHECKS_DIR)/clock_rule/far.guide,$(CHECKS_DIR)/clock_rule/far.rst,$(CHECKS_DIR)/clock_rule/far_places.txt) \
		| tee $(CHECKS_DIR)/clock_rule/far.log; then \
		echo "clock-rule-causes-bad-input: FAIL, the table of guides alone was not written"; exit 1; \
	fi; \
	listed=$$(awk -v net="\`\`$$net\`\`" '$$1 == net { print $$NF }' $(CHECKS_DIR)/clock_rule/far.rst); \
	if [ -z "$$listed" ]; then \
		echo "clock-rule-causes-bad-input: FAIL, the table of guides alone does not list $$net"; exit 1; \
	elif awk -v listed="$$listed" -v distance="$$distance" 'BEGIN { exit !(listed - distance < 0.1 && distance - listed < 0.1) }'; then \
		echo "clock-rule-causes-bad-input: PASS, the table of guides alone lists $$net with a met1 guide $$listed um from its nearest pin"; \
	else echo "clock-rule-causes-bad-input: FAIL, the table lists $$net at $$listed um, not at the doctored guide's $$distance um"; exit 1; fi

# Measure setup and hold of modes $(1) at corners $(2) into folder $(3), and lay out
# the table in $(4); $(5) is an optional folder of SPEF files named by corner
timing_summary = rm -rf $(3); mkdir -p $(3); status=0; \
	$(foreach mode,$(1),$(foreach corner,$(2), \
		STAGE_DB=$(CHECK_DB) STAGE_NAME=$(CHECK_STAGE) TIMING_MODE=$(mode) TIMING_SDC=constraints/$(mode).sdc TIMING_CORNER=$(corner) \
		TIMING_LIB=$(TIMING_LIB_$(corner)) TIMING_RC=$(TIMING_RC_$(corner)) RESULT=$(3)/$(mode)_$(corner).txt \
		SPEF=$(if $(5),$(5)/$(corner).spef) $(call route,scripts/timing_summary.tcl) > $(3)/$(mode)_$(corner).log 2>&1 \
		|| status=1; grep '^timing_summary' $(3)/$(mode)_$(corner).log;)) \
	tclsh scripts/timing_summary.tcl table $(3) $(4) "$(1)" "$(2)" && exit $$status

# Setup and hold in each mode at each corner, and the table of them
timing-summary: $(CHECK_DB)
	@$(call timing_summary,$(TIMING_MODES),$(TIMING_CORNERS),$(TIMING_RESULTS),$(TIMING_REPORT),$(TIMING_SPEF_DIR))

# Show the summary failing on a missing SPEF and on a missing mode file
timing-summary-bad-input: $(CHECK_DB)
	@mkdir -p $(CHECKS_DIR)/timing_doctored
	@echo "== timing summary with SPEF files that do not exist"
	@if ( $(call timing_summary,func,slow,$(CHECKS_DIR)/timing_doctored/spef,$(CHECKS_DIR)/timing_doctored/spef.rst,$(CHECKS_DIR)/timing_doctored/no_spef) ) \
		| tee $(CHECKS_DIR)/timing_doctored/spef.log; then \
		echo "timing-summary-bad-input: FAIL, the summary passed without its SPEF"; exit 1; \
	elif ! grep -q 'FAIL, .*no_spef/slow.spef is missing' $(CHECKS_DIR)/timing_doctored/spef.log; then \
		echo "timing-summary-bad-input: FAIL, the summary failed for another reason"; exit 1; fi
	@echo "== timing summary with a capture mode whose constraints do not exist"
	@if ( $(call timing_summary,func capture,slow,$(CHECKS_DIR)/timing_doctored/mode,$(CHECKS_DIR)/timing_doctored/mode.rst,) ) \
		| tee $(CHECKS_DIR)/timing_doctored/mode.log; then \
		echo "timing-summary-bad-input: FAIL, the summary passed without a mode file"; exit 1; \
	elif ! grep -q 'FAIL, constraints/capture.sdc is missing' $(CHECKS_DIR)/timing_doctored/mode.log; then \
		echo "timing-summary-bad-input: FAIL, the summary failed for another reason"; exit 1; fi
	@echo "== timing summary under constraints that tighten the clock transition limit to 0.05 ns"
	@rm -rf $(CHECKS_DIR)/timing_doctored/slew; mkdir -p $(CHECKS_DIR)/timing_doctored/slew
	@printf '%s\n' 'source constraints/func.sdc' 'set_max_transition -clock_path 0.05 [all_clocks]' \
		> $(CHECKS_DIR)/timing_doctored/tight_clock_slew.sdc
	@STAGE_DB=$(CHECK_DB) STAGE_NAME=$(CHECK_STAGE) TIMING_MODE=func TIMING_SDC=$(CHECKS_DIR)/timing_doctored/tight_clock_slew.sdc \
		TIMING_CORNER=slow TIMING_LIB=$(TIMING_LIB_slow) TIMING_RC=$(TIMING_RC_slow) RESULT=$(CHECKS_DIR)/timing_doctored/slew/func_slow.txt \
		$(call route,scripts/timing_summary.tcl) > $(CHECKS_DIR)/timing_doctored/slew/func_slow.log 2>&1 \
		|| { tail -5 $(CHECKS_DIR)/timing_doctored/slew/func_slow.log; echo "timing-summary-bad-input: FAIL, the doctored run did not finish"; exit 1; }
	@if tclsh scripts/timing_summary.tcl table $(CHECKS_DIR)/timing_doctored/slew $(CHECKS_DIR)/timing_doctored/slew.rst func slow \
		> $(CHECKS_DIR)/timing_doctored/slew.log 2>&1; then \
		echo "timing-summary-bad-input: FAIL, the summary passed under a clock transition limit of 0.05 ns"; exit 1; \
	elif ! grep -q 'FAIL, 0 violating endpoints and [1-9][0-9]* pins over a slew' $(CHECKS_DIR)/timing_doctored/slew.log; then \
		grep '^timing_summary' $(CHECKS_DIR)/timing_doctored/slew.log; \
		echo "timing-summary-bad-input: FAIL, the summary failed for another reason"; exit 1; \
	else grep '^timing_summary: FAIL' $(CHECKS_DIR)/timing_doctored/slew.log; fi
	@echo "timing-summary-bad-input: PASS, the summary failed on the missing SPEF, on the missing mode file and on clock pins over a tightened transition limit"

# ---------------------------------------------------------------------------
# Report excerpts for the hand-off: the timing summary and the per-net clock
# rule report, copied into runs/ as the last run of their checks wrote them

EXCERPT_DIR := runs
CLOCK_RULE_REPORT := $(REPORTS_DIR)/clock_rule.rst
.PHONY: timing-excerpt clock-rule-excerpt clock-causes-excerpt

# Copy report $(1), written by target $(2) from $(3), once it is known to cover $(3) and to be newer
excerpt = if [ ! -f $(1) ]; then echo "$@: FAIL, $(1) is missing: run make $(2) first"; exit 1; \
	elif ! grep -qF '$(3)' $(1); then echo "$@: FAIL, $(1) does not cover $(3): run make $(2) again"; exit 1; \
	elif [ $(1) -ot $(3) ]; then echo "$@: FAIL, $(1) is older than $(3): run make $(2) again"; exit 1; fi; \
	mkdir -p $(EXCERPT_DIR) && cp $(1) $(EXCERPT_DIR)/$(notdir $(1)) && echo "$@: copied $(1) to $(EXCERPT_DIR)/$(notdir $(1))"

timing-excerpt:
	@$(call excerpt,$(TIMING_REPORT),timing-summary,$(CHECK_DB))

clock-rule-excerpt:
	@$(call excerpt,$(CLOCK_RULE_REPORT),clock-rule-check,$(CHECK_DEF))

clock-causes-excerpt:
	@$(call excerpt,$(CLOCK_CAUSES_REPORT),clock-rule-causes,$(CHECK_DEF))

# ---------------------------------------------------------------------------
# Netlist checks: equivalence of the placed and the final netlist with the RTL,
# and the four-state reset check of the RTL and the synthesized netlist

LOGIC_DIR := $(BUILD)/logic
.PHONY: equiv equiv-bad-input equiv-final equiv-final-bad-input reset-x-check reset-x-check-bad-input \
	equiv-spare-bad-input equiv-final-spare-bad-input

# Prove the netlist of the flow's global placement, with scan, equal to the RTL
equiv: $(FLOW_DIR)/global_place/global_place.odb
	$(call equivalence,$(LOGIC_DIR)/equiv/placed,$<)

# Show the proof failing once a gate in front of the bus response register is changed
equiv-bad-input: $(FLOW_DIR)/global_place/global_place.odb
	$(call equivalence,$(LOGIC_DIR)/equiv/changed,$<,u_ahb_bridge.hresp)

# Prove the final routed netlist equal to the RTL through the placed netlist, since its
# clock tree, repairs, hold buffers, diodes and physical cells come after global placement
equiv-final: $(FLOW_DIR)/final/$(TOP).odb $(FLOW_DIR)/global_place/global_place.odb
	$(call equivalence,$(LOGIC_DIR)/equiv/final,$<,,$(word 2,$^))

# Show the placed proof failing once the loads of the bus response register's data net are
# moved onto a spare gate of the placed design's spare map
equiv-spare-bad-input: $(FLOW_DIR)/global_place/global_place.odb
	$(call equivalence,$(LOGIC_DIR)/equiv/moved,$<,,,u_ahb_bridge.hresp,$(FLOW_DIR)/global_place/spare_map.csv)

# Show the final proof failing on the same move in the routed netlist, with the hand-off spare map
equiv-final-spare-bad-input: $(FLOW_DIR)/final/$(TOP).odb $(FLOW_DIR)/global_place/global_place.odb $(SPARE_MAP)
	$(call equivalence,$(LOGIC_DIR)/equiv/final_moved,$<,,$(word 2,$^),u_ahb_bridge.hresp,$(SPARE_MAP))

# Show that proof failing once the same gate is changed in the routed netlist
equiv-final-bad-input: $(FLOW_DIR)/final/$(TOP).odb $(FLOW_DIR)/global_place/global_place.odb
	$(call equivalence,$(LOGIC_DIR)/equiv/final_changed,$<,u_ahb_bridge.hresp,$(word 2,$^))

# Check that no control output is unknown after reset, on the RTL and the synthesized netlist
reset-x-check: $(FLOW_DIR)/synth/$(TOP).v
	SIMULATION='$(call four_state_simulation,reset_x_tb)' scripts/reset_x_check --out $(LOGIC_DIR)/reset_x \
		--design $(DESIGN_FILE) --rtl --netlist synthesized=$<

# Show the reset check failing on a netlist copy whose dec_first register lost its reset
reset-x-check-bad-input: $(FLOW_DIR)/synth/$(TOP).v
	@mkdir -p $(LOGIC_DIR)/reset_x_doctored
	@awk '/u_decoder[.]u_packer[.]dec_first[$$]/ { sub(/dfrtp_1/, "dfxtp_1"); inside = 1 } \
		inside && /RESET_B/ { inside = 0; next } \
		inside && /[)];/ { inside = 0 } { print }' $< > $(LOGIC_DIR)/reset_x_doctored/lost_reset.v
	@if SIMULATION='$(call four_state_simulation,reset_x_tb)' scripts/reset_x_check --out $(LOGIC_DIR)/reset_x_doctored \
		--netlist lost_reset=$(LOGIC_DIR)/reset_x_doctored/lost_reset.v --expect-unknown; then \
		echo "reset-x-check-bad-input: PASS, the check reported the unknown output"; \
	else echo "reset-x-check-bad-input: FAIL, the check missed a register without reset"; exit 1; fi

# ---------------------------------------------------------------------------
# Bench check of the RTL: the saturation run on copies of rtl/ with the
# patches of tests/faults, which make DROPS wrap or saturate too late

.PHONY: saturation-bench-bad-input

# Show test=saturation failing on release 1.2's DROPS, which wraps, and on one
# that saturates only from 0xFFFF, and passing on rtl/
saturation-bench-bad-input:
	scripts/saturation_bench_bad_input --jobs $(THREADS)

# ---------------------------------------------------------------------------
# Sign-off: the layout and its hand-off views from the sources, the whole
# sign-off command, then the project's own checks on the routed design
.PHONY: signoff handoff check-floorplan-final
check-floorplan-final: $(FLOW_DIR)/final/$(TOP).odb
	DEF=$(FLOW_DIR)/final/$(TOP).def $(call route,scripts/check_floorplan)

signoff: layout handoff
	@verdict=0; signoff run signoff/$(TOP).toml --out $(BUILD)/signoff/$(TOP) -j $(THREADS) $(SIGNOFF_FLAGS) || verdict=$$?; \
	checks=0; $(MAKE) -k project-checks reset-x-check equiv-final equiv-final-bad-input equiv-final-spare-bad-input \
		check-floorplan-final handoff-check spare-map-check spare-map-check-bad-input \
		saturation-bench-bad-input eco-bench-bad-input cut-request-sweep router-warnings-bad-input clock-rule-check-bad-input \
		timing-summary-bad-input \
		THREADS=$(THREADS) || checks=$$?; \
	echo "make signoff: $(TOP): sign-off command exit $$verdict, project checks exit $$checks"; \
	exit $$(( verdict || checks ))

# ---------------------------------------------------------------------------
# Clock wire spacing: the other nets' metal beside the clock wires above the leaves

# Survey a layout's other metal within the clock wire rule's spacing, by class
# and by distance from a clock pin, with the shared clock metal measure
SURVEY_DEF ?= $(CHECK_DEF)
.PHONY: clock-spacing-survey
clock-spacing-survey:
	@mkdir -p $(REPORTS_DIR)
	SPACING_DEF=$(SURVEY_DEF) SPACING_REPORT=$(REPORTS_DIR)/clock_spacing_survey.txt $(clock_metal_measure)

# ---------------------------------------------------------------------------
# Cell census: the cells that each layout stage adds to the synthesized
# netlist, by kind, read from every stage's database

CENSUS_STAGES := synth floorplan global_place place cts repair global_route route final
CENSUS_REPORT := $(REPORTS_DIR)/cell_census.rst
CENSUS_DIR := $(CHECKS_DIR)/cell_census
CENSUS_HOLD_RENAME := s/\bhold\([0-9]\)/delay\1/g
.PHONY: cell-census cell-census-bad-input

# Count the cells of the stages in folder $(1) into table $(2)
census = scripts/cell_census --flow $(1) --top $(TOP) --lef $(CELL_LEF) $(SRAM_LEFS) \
	--settings flow/settings.tcl $(LONG_LIFE) --names $(or $(3),$(INSTANCE_NAMES)) --spares $(1)/global_place/spare_map.csv --out $(2)

# Lay out folder $(1) with links to every stage, and a copy of stage $(2) whose DEF passes through sed script $(3)
census_copy = rm -rf $(1) && mkdir -p $(1) && \
	for stage in $(filter-out $(2),$(CENSUS_STAGES)); do ln -s $(abspath $(FLOW_DIR))/$$stage $(1)/$$stage; done && \
	$(if $(3),cp -rs $(abspath $(FLOW_DIR))/$(2) $(1)/$(2) && rm $(1)/$(2)/$(2).def && \
		sed -e '$(3)' $(FLOW_DIR)/$(2)/$(2).def > $(1)/$(2)/$(2).def,true)

cell-census:
	@mkdir -p $(REPORTS_DIR)
	$(call census,$(FLOW_DIR),$(CENSUS_REPORT))

# Run the census on folder $(1) and expect it to fail with message $(2); $(3) names another names file
census_fails = if $(call census,$(1),$(1).rst,$(3)) | tee $(1).log; then \
		echo "cell-census-bad-input: FAIL, the census passed on $(1)"; exit 1; \
	elif ! grep -q '$(2)' $(1).log; then \
		echo "cell-census-bad-input: FAIL, the census failed on $(1) for another reason"; exit 1; fi

# Show the census failing without the clock tree stage, on taps renamed in the
# floorplan, on hold buffers renamed in the repair stage, without the router's
# names file and on a names file with a line cut short
cell-census-bad-input:
	@mkdir -p $(CENSUS_DIR)
	@echo "== cell census without the clock tree stage"
	@$(call census_copy,$(CENSUS_DIR)/no_cts,cts,)
	@$(call census_fails,$(CENSUS_DIR)/no_cts,stage cts has no database)
	@echo "== cell census with the floorplan's taps renamed"
	@$(call census_copy,$(CENSUS_DIR)/renamed_taps,floorplan,s/TAP_TAPCELL_ROW_/WELL_TAP_ROW_/)
	@$(call census_fails,$(CENSUS_DIR)/renamed_taps,expected names matched nothing: TAP_TAPCELL_ROW_)
	@echo "== cell census with the repair stage's hold buffers renamed"
	@$(call census_copy,$(CENSUS_DIR)/renamed_holds,repair,$(CENSUS_HOLD_RENAME))
	@$(call census_fails,$(CENSUS_DIR)/renamed_holds,cells match no kind)
	@echo "== cell census without the router's names file"
	@$(call census_copy,$(CENSUS_DIR)/no_names,,)
	@$(call census_fails,$(CENSUS_DIR)/no_names,no_names/instance_names.txt is missing,$(CENSUS_DIR)/no_names/instance_names.txt)
	@echo "== cell census with a names line cut short"
	@$(call census_copy,$(CENSUS_DIR)/cut_names,,)
	@sed -e '5s/ .*$$//' $(INSTANCE_NAMES) > $(CENSUS_DIR)/cut_names.txt
	@$(call census_fails,$(CENSUS_DIR)/cut_names,cut_names.txt line 5 does not parse,$(CENSUS_DIR)/cut_names.txt)
	@echo "cell-census-bad-input: PASS, the census failed on the missing stage, on both renamed kinds and on both names files"

# ---------------------------------------------------------------------------
# Setup repair trace: the endpoints under the setup margin on global routes
# before repair, by cause and by start and end, and the setup buffers that the
# global route stage added, each called by its worst path. TRACE_FLOW and
# TRACE_SETUP name another build's stages and set-up, TRACE_NAME its report

TRACE_FLOW := $(FLOW_DIR)
TRACE_SETUP := $(SETUP_DIR)
TRACE_NAME := $(TOP)
TRACE_DIR := $(CHECKS_DIR)/setup_repair_trace/$(TRACE_NAME)
TRACE_REPORT := $(REPORTS_DIR)/setup_repair_trace_$(TRACE_NAME).rst
.PHONY: setup-repair-trace setup-repair-trace-bad-input

# Run phase $(1) on flow $(2) and set-up $(3), with lists in $(4) and the table in $(5); $(6) names another names file
trace_phase = FLOW_DIR=$(2) SETUP_DIR=$(3) TRACE_DIR=$(4) REPORT=$(5) TRACE_PHASE=$(1) \
	INSTANCE_NAMES=$(or $(6),$(INSTANCE_NAMES)) $(call route,scripts/setup_repair_trace.tcl)

setup-repair-trace:
	@mkdir -p $(TRACE_DIR)
	$(call trace_phase,routes,$(TRACE_FLOW),$(TRACE_SETUP),$(TRACE_DIR),$(TRACE_REPORT)) | tee $(TRACE_DIR)/routes.log
	$(call trace_phase,buffers,$(TRACE_FLOW),$(TRACE_SETUP),$(TRACE_DIR),$(TRACE_REPORT)) | tee $(TRACE_DIR)/buffers.log

# Show the trace failing on a flow folder without the repair stage, on an
# endpoint list with a line cut short, without the router's names file and on
# a names file with a line cut short; run make setup-repair-trace first
TRACE_DOCTORED := $(CHECKS_DIR)/setup_repair_trace/doctored
TRACE_NO_NAMES := $(TRACE_DOCTORED)/instance_names.txt
TRACE_CUT_NAMES := $(TRACE_DOCTORED)/cut_names.txt
setup-repair-trace-bad-input:
	@rm -rf $(TRACE_DOCTORED) && mkdir -p $(TRACE_DOCTORED)/flow $(TRACE_DOCTORED)/lists
	@echo "== setup repair trace on a flow folder without the repair stage"
	@if $(call trace_phase,routes,$(TRACE_DOCTORED)/flow,$(TRACE_SETUP),$(TRACE_DOCTORED)/lists,$(TRACE_DOCTORED)/missing.rst) \
		| tee $(TRACE_DOCTORED)/missing.log; then \
		echo "setup-repair-trace-bad-input: FAIL, the trace ran without the repair stage"; exit 1; \
	elif ! grep -q 'FAIL, .*repair/repair.odb is missing' $(TRACE_DOCTORED)/missing.log; then \
		echo "setup-repair-trace-bad-input: FAIL, the trace failed for another reason"; exit 1; fi
	@echo "== setup repair trace with an endpoint line cut short"
	@cp $(TRACE_DIR)/instances.txt $(TRACE_DIR)/figures.txt $(TRACE_DOCTORED)/lists/
	@sed -e '3s/ [^ ]*$$//' $(TRACE_DIR)/endpoints.txt > $(TRACE_DOCTORED)/lists/endpoints.txt
	@if $(call trace_phase,buffers,$(TRACE_FLOW),$(TRACE_SETUP),$(TRACE_DOCTORED)/lists,$(TRACE_DOCTORED)/cut.rst) \
		| tee $(TRACE_DOCTORED)/cut.log; then \
		echo "setup-repair-trace-bad-input: FAIL, the trace passed a cut line"; exit 1; \
	elif ! grep -q 'FAIL, .*endpoints.txt line 3 does not parse' $(TRACE_DOCTORED)/cut.log; then \
		echo "setup-repair-trace-bad-input: FAIL, the trace failed for another reason"; exit 1; fi
	@echo "== setup repair trace without the router's names file"
	@if $(call trace_phase,routes,$(TRACE_FLOW),$(TRACE_SETUP),$(TRACE_DOCTORED)/lists,$(TRACE_DOCTORED)/no_names.rst,$(TRACE_NO_NAMES)) \
		| tee $(TRACE_DOCTORED)/no_names.log; then \
		echo "setup-repair-trace-bad-input: FAIL, the trace ran without the names file"; exit 1; \
	elif ! grep -q 'FAIL, .*doctored/instance_names.txt is missing' $(TRACE_DOCTORED)/no_names.log; then \
		echo "setup-repair-trace-bad-input: FAIL, the trace failed for another reason"; exit 1; fi
	@echo "== setup repair trace with a names line cut short"
	@sed -e '5s/ .*$$//' $(INSTANCE_NAMES) > $(TRACE_CUT_NAMES)
	@if $(call trace_phase,buffers,$(TRACE_FLOW),$(TRACE_SETUP),$(TRACE_DIR),$(TRACE_DOCTORED)/cut_names.rst,$(TRACE_CUT_NAMES)) \
		| tee $(TRACE_DOCTORED)/cut_names.log; then \
		echo "setup-repair-trace-bad-input: FAIL, the trace passed a cut names line"; exit 1; \
	elif ! grep -q 'FAIL, .*cut_names.txt line 5 does not parse' $(TRACE_DOCTORED)/cut_names.log; then \
		echo "setup-repair-trace-bad-input: FAIL, the trace failed for another reason"; exit 1; fi
	@echo "setup-repair-trace-bad-input: PASS, the trace failed on the missing stage, on the cut line and on both names files"

# ---------------------------------------------------------------------------
# Placement buffer trace: the buffers that global placement added and that
# survive in a database, by cause, root net and unit. PLACEMENT_FLOW names
# another build's stages, PLACEMENT_DB another database, PLACEMENT_NAME its report

PLACEMENT_FLOW := $(FLOW_DIR)
PLACEMENT_DB := $(PLACEMENT_FLOW)/final/$(TOP).odb
PLACEMENT_NAME := $(TOP)
PLACEMENT_REPORT := $(REPORTS_DIR)/placement_buffers_$(PLACEMENT_NAME).rst
PLACEMENT_DOCTORED := $(CHECKS_DIR)/placement_buffer_trace/doctored
INSTANCE_NAMES := tools/instance_names.txt
.PHONY: placement-buffer-trace placement-buffer-trace-bad-input

# Trace database $(1) with synthesized netlist $(2) and placed netlist $(3) into table $(4)
placement_trace = TRACE_DB=$(1) SYNTH_NETLIST=$(2) PLACE_NETLIST=$(3) INSTANCE_NAMES=$(INSTANCE_NAMES) REPORT=$(4) \
	$(call route,scripts/placement_buffer_trace.tcl)

placement-buffer-trace:
	@mkdir -p $(REPORTS_DIR)
	$(call placement_trace,$(PLACEMENT_DB),$(PLACEMENT_FLOW)/synth/$(TOP).v,$(PLACEMENT_FLOW)/global_place/global_place.v,$(PLACEMENT_REPORT))

# Run the trace on netlist $(1) and expect it to fail with message $(2), log in $(3)
placement_trace_fails = if $(call placement_trace,$(PLACEMENT_DB),$(PLACEMENT_FLOW)/synth/$(TOP).v,$(1),$(3).rst) \
		| tee $(3).log; then \
		echo "placement-buffer-trace-bad-input: FAIL, the trace passed on $(1)"; exit 1; \
	elif ! grep -q '$(2)' $(3).log; then \
		echo "placement-buffer-trace-bad-input: FAIL, the trace failed on $(1) for another reason"; exit 1; fi

# Show the trace failing without the global place netlist and on one whose
# repair buffers were renamed
placement-buffer-trace-bad-input:
	@rm -rf $(PLACEMENT_DOCTORED) && mkdir -p $(PLACEMENT_DOCTORED)
	@echo "== placement buffer trace without the global place netlist"
	@$(call placement_trace_fails,$(PLACEMENT_DOCTORED)/global_place.v,global_place.v is missing,$(PLACEMENT_DOCTORED)/missing)
	@echo "== placement buffer trace with the repair buffers renamed"
	@sed -e 's/\brebuffer\([0-9]\)/buffer\1/g' $(PLACEMENT_FLOW)/global_place/global_place.v > $(PLACEMENT_DOCTORED)/renamed.v
	@$(call placement_trace_fails,$(PLACEMENT_DOCTORED)/renamed.v,no name in .* matches,$(PLACEMENT_DOCTORED)/renamed)
	@echo "placement-buffer-trace-bad-input: PASS, the trace failed on the missing and on the renamed netlist"

# ---------------------------------------------------------------------------
# Power by group: the sign-off's power of each instance summed by group of
# cells, held to its total. POWER_FLOW and POWER_SIGNOFF name another build's
# stages and sign-off folder, POWER_NAME its report, POWER_AGAINST the groups
# file of a run to compare with

POWER_FLOW := $(FLOW_DIR)
POWER_SIGNOFF := $(BUILD)/signoff/$(TOP)
POWER_LIMITS := signoff/$(TOP).limits.toml
POWER_NAME := $(TOP)
POWER_AGAINST :=
POWER_DIR := $(CHECKS_DIR)/power_groups/$(POWER_NAME)
POWER_REPORT := $(REPORTS_DIR)/power_groups_$(POWER_NAME).rst
POWER_DOCTORED := $(CHECKS_DIR)/power_groups/doctored
.PHONY: power-groups power-groups-bad-input

# List the clock network of the final database
$(POWER_DIR)/clock_instances.txt: $(POWER_FLOW)/final/$(TOP).odb
	@mkdir -p $(@D)
	TRACE_DB=$< OUT=$@ $(call route,scripts/clock_instances.tcl)

# Sum power table $(1) into table $(2)
power_groups = scripts/power_groups --power $(1) --figures $(POWER_SIGNOFF)/report.json --limits $(POWER_LIMITS) \
	--clock $(POWER_DIR)/clock_instances.txt --names $(INSTANCE_NAMES) --flow $(POWER_FLOW) --top $(TOP) \
	--name "$(POWER_NAME)" $(if $(POWER_AGAINST),--against $(POWER_AGAINST)) --out $(2)

power-groups: $(POWER_DIR)/clock_instances.txt
	@mkdir -p $(REPORTS_DIR)
	$(call power_groups,$(POWER_SIGNOFF)/power/instances.tsv,$(POWER_REPORT))

# Run the sums on power table $(1) and expect them to fail with message $(2)
power_groups_fails = if $(call power_groups,$(1),$(basename $(1)).rst) | tee $(basename $(1)).log; then \
		echo "power-groups-bad-input: FAIL, the sums passed on $(1)"; exit 1; \
	elif ! grep -q '$(2)' $(basename $(1)).log; then \
		echo "power-groups-bad-input: FAIL, the sums failed on $(1) for another reason"; exit 1; fi

# Show the sums failing on a power table whose largest register draws a tenth
# of a milliwatt more, and on one with a line cut short
power-groups-bad-input: $(POWER_DIR)/clock_instances.txt
	@rm -rf $(POWER_DOCTORED) && mkdir -p $(POWER_DOCTORED)
	@echo "== power by group with one register's switching power raised by 0.1 mW"
	@awk -F '\t' -v OFS='\t' 'NR > 1 && !done && $$2 ~ /__s?df/ { $$4 = sprintf("%.17g", $$4 + 1e-4); $$6 = sprintf("%.17g", $$6 + 1e-4); done = 1 } { print }' \
		$(POWER_SIGNOFF)/power/instances.tsv > $(POWER_DOCTORED)/raised.tsv
	@$(call power_groups_fails,$(POWER_DOCTORED)/raised.tsv,the groups add up to .* apart)
	@echo "== power by group with a line cut short"
	@sed -e '3s/\t[^\t]*$$//' $(POWER_SIGNOFF)/power/instances.tsv > $(POWER_DOCTORED)/cut.tsv
	@$(call power_groups_fails,$(POWER_DOCTORED)/cut.tsv,cut.tsv line 3 does not parse)
	@echo "power-groups-bad-input: PASS, the sums failed on the raised total and on the cut line"

# ---------------------------------------------------------------------------
# Power estimate of a stage at the typical corner, on the workload's activity
# of a sign-off folder carried over by name to the nets of this layout; the
# flow's slow wire values, so that stages and layouts compare, not the
# sign-off's figure. ESTIMATE_STAGE names the stage, ESTIMATE_ACTIVITY the
# activity, ESTIMATE_NAME the report
TYPICAL_LIB := $(KIT)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
ESTIMATE_STAGE := global_route
ESTIMATE_DB := $(FLOW_DIR)/$(ESTIMATE_STAGE)/$(ESTIMATE_STAGE).odb
ESTIMATE_WIRES := $(if $(filter global_route route final,$(ESTIMATE_STAGE)),global_routing,placement)
ESTIMATE_ACTIVITY := $(BUILD)/signoff/$(TOP)/activity/activity.tcl
ESTIMATE_NAME := $(TOP)_$(ESTIMATE_STAGE)
ESTIMATE_DIR := $(CHECKS_DIR)/power_estimate
.PHONY: power-estimate power-estimate-bad-input

# Estimate database $(1) on activity $(2) into report $(3)
power_estimate = STAGE_DB=$(1) ACTIVITY=$(2) REPORT=$(3) WIRES=$(ESTIMATE_WIRES) TYPICAL_LIB=$(TYPICAL_LIB) \
	INSTANCE_NAMES=$(INSTANCE_NAMES) $(call route,scripts/power_estimate.tcl)

power-estimate:
	@mkdir -p $(ESTIMATE_DIR) $(REPORTS_DIR)
	$(call power_estimate,$(ESTIMATE_DB),$(ESTIMATE_ACTIVITY),$(REPORTS_DIR)/power_estimate_$(ESTIMATE_NAME).txt) \
		| tee $(ESTIMATE_DIR)/$(ESTIMATE_NAME).log | grep '^power_estimate'

# Show the estimate failing on an activity file without register pins and on one with a broken line
power-estimate-bad-input:
	@mkdir -p $(ESTIMATE_DIR)
	@echo "== power estimate on activity without any pin of the layout"
	@grep -v '^set "::so::activity(u_\|^set "::so::activity(_' $(ESTIMATE_ACTIVITY) > $(ESTIMATE_DIR)/ports_only.tcl
	@if $(call power_estimate,$(ESTIMATE_DB),$(ESTIMATE_DIR)/ports_only.tcl,$(ESTIMATE_DIR)/ports_only.txt) \
		> $(ESTIMATE_DIR)/ports_only.log 2>&1; then \
		echo "power-estimate-bad-input: FAIL, the estimate ran on ports alone"; exit 1; \
	elif ! grep -q 'FAIL, .*nets named in the workload' $(ESTIMATE_DIR)/ports_only.log; then \
		tail -3 $(ESTIMATE_DIR)/ports_only.log; echo "power-estimate-bad-input: FAIL, the estimate failed for another reason"; exit 1; fi
	@echo "== power estimate on activity with a broken line"
	@sed -e '5s/ {.*$$/ {1.0/' $(ESTIMATE_ACTIVITY) > $(ESTIMATE_DIR)/broken.tcl
	@if $(call power_estimate,$(ESTIMATE_DB),$(ESTIMATE_DIR)/broken.tcl,$(ESTIMATE_DIR)/broken.txt) \
		> $(ESTIMATE_DIR)/broken.log 2>&1; then \
		echo "power-estimate-bad-input: FAIL, the estimate passed a broken line"; exit 1; \
	elif ! grep -q 'FAIL, .*does not parse' $(ESTIMATE_DIR)/broken.log; then \
		tail -3 $(ESTIMATE_DIR)/broken.log; echo "power-estimate-bad-input: FAIL, the estimate failed for another reason"; exit 1; fi
	@echo "power-estimate-bad-input: PASS, the estimate failed on both"
# Clock arrivals and clock nets on the flow's slow extraction against the
# sign-off's, on a build that holds a sign-off folder
TIMER := sta
SIGNOFF_SPEF := $(BUILD)/signoff/$(TOP)/parasitics/ss_100C_1v60.spef
FLOW_SPEF := $(FLOW_DIR)/final/slow.spef
FLOW_NETLIST := $(FLOW_DIR)/final/$(TOP).v
EXTRACTION_DIR := $(CHECKS_DIR)/clock_extraction
# The latest clk_core sink of the layout that both extractions read, as its final stage's clock report names it
EXTRACTION_PIN = $(shell sed -n 's/^clk_core: .*, latest \([^,]*\), .*/\1/p' $(FLOW_DIR)/final/clock_branches.txt 2>/dev/null | tr -d '\\')
EXTRACTION_REPORT := $(REPORTS_DIR)/clock_extraction.rst
EXTRACTION_RESULTS := $(foreach spef,flow signoff,$(foreach drivers,constraints none,$(EXTRACTION_DIR)/$(spef)_$(drivers).tsv))
extraction_spef = $(if $(filter flow,$(1)),$(FLOW_SPEF),$(SIGNOFF_SPEF))
compare_extractions = scripts/clock_extraction_compare --flow $(EXTRACTION_DIR)/flow_constraints.tsv \
	--signoff $(EXTRACTION_DIR)/signoff_constraints.tsv --flow-sharp $(EXTRACTION_DIR)/flow_none.tsv \
	--signoff-sharp $(EXTRACTION_DIR)/signoff_none.tsv --flow-spef $(FLOW_SPEF) --signoff-spef $(1) \
	--path-pin '$(EXTRACTION_PIN)' --report $(2)
.PHONY: clock-extraction-compare clock-extraction-compare-bad-input
$(EXTRACTION_DIR)/%.tsv: $(FLOW_NETLIST) $(FLOW_SPEF) $(SIGNOFF_SPEF) scripts/clock_extraction.tcl
	@mkdir -p $(@D)
	@if [ -z '$(EXTRACTION_PIN)' ]; then echo "clock extraction: FAIL, $(FLOW_DIR)/final/clock_branches.txt names no latest clk_core sink"; exit 1; fi
	@echo 'clock extraction: latest clk_core sink $(EXTRACTION_PIN)'
	NETLIST=$(FLOW_NETLIST) SPEF=$(call extraction_spef,$(firstword $(subst _, ,$*))) SETUP_DIR=$(SETUP_DIR) \
		LABEL=$(firstword $(subst _, ,$*)) PORT_DRIVERS=$(lastword $(subst _, ,$*)) PATH_PIN='$(EXTRACTION_PIN)' \
		RESULT=$@.part $(TIMER) -no_splash -exit scripts/clock_extraction.tcl > $(@D)/$*.log 2>&1 \
		|| { tail -3 $(@D)/$*.log; exit 1; }
	@grep '^clock_extraction' $(@D)/$*.log && mv $@.part $@
clock-extraction-compare: $(EXTRACTION_RESULTS)
	@mkdir -p $(REPORTS_DIR)
	$(call compare_extractions,$(SIGNOFF_SPEF),$(EXTRACTION_REPORT))

# Show the comparison stopping on a sign-off SPEF cut inside the root net
clock-extraction-compare-bad-input: $(EXTRACTION_RESULTS)
	@echo "== clock extraction comparison on a sign-off SPEF cut inside clk_core_root_half111_clock"
	@awk '$$2 == "clk_core_root_half111_clock" { id = $$1 } /^\*D_NET / { inside = ($$2 == id || $$2 == "clk_core_root_half111_clock") } \
		inside && /^\*RES/ { exit } { print }' \
		$(SIGNOFF_SPEF) > $(EXTRACTION_DIR)/cut.spef
	@if $(call compare_extractions,$(EXTRACTION_DIR)/cut.spef,$(EXTRACTION_DIR)/cut.rst) | tee $(EXTRACTION_DIR)/cut.log; then \
		echo "clock-extraction-compare-bad-input: FAIL, the comparison was written"; exit 1; \
	elif grep -q 'without \*END' $(EXTRACTION_DIR)/cut.log; then \
		echo "clock-extraction-compare-bad-input: PASS, the comparison stopped on the cut net"; \
	else echo "clock-extraction-compare-bad-input: FAIL, the comparison stopped for another reason"; exit 1; fi
