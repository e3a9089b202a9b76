# Release 1.6: STATUS.DROPPED as a change in metal alone on release 1.5's layout
# Make no longer includes this file: release 1.7 is a new layout of the
# patched sources, and release 1.6's change in metal alone runs at commit a0d2403.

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

# The change is made on release 1.5's final database, whose DEF checksum is
# recorded, and is also made on its placed database for the equivalence chain
BASE_DIR := $(BUILD)/$(TOP)
ECO_DIR := $(BUILD)/$(TOP)_eco
ECO_LOGIC_DIR := $(BUILD)/logic_eco
ECO_CHANGE := eco/dropped.tcl
ECO_BASE_SUM := eco/base_def.sha256
ECO_STAGE_FILES := flow/settings.tcl flow/setup.tcl flow/clock_network.tcl
.PHONY: eco-synth eco-edit eco-route eco-final eco-gds eco-pictures eco-layout eco-logic eco-base-check

ifndef ECO_CHECKS

# Synthesis of the patched RTL, which the sign-off compares with the changed layout
eco-synth: $(ECO_DIR)/synth/$(TOP).v
$(ECO_DIR)/synth/inputs.sha: FORCE $(ECO_SRC)/patched.txt $(LONG_LIFE)
	@scripts/content_stamp $@ -- $(ECO_RTL_FILES) $(SDC_FILES) $(SYNTH_SCRIPT) tools/tools.mk $(LONG_LIFE) $(SRAM_LIBS) \
		$(SLOW_LIB) $(TECH_LEF)
$(ECO_DIR)/synth/$(TOP).v: $(ECO_DIR)/synth/inputs.sha
	@mkdir -p $(@D)
	@printf '%s\n' $(ECO_RTL_FILES) > $(@D)/files.txt
	$(call stage,eco_synth,$(call synthesize,$(@D),$(@D)/files.txt,$(SDC)))

# The patch mapped onto free spares of the final database, with the nets to route again
eco-edit: $(ECO_DIR)/edit/eco_edit.odb
$(ECO_DIR)/edit/inputs.sha: FORCE $(BASE_DIR)/final/$(TOP).odb
	@scripts/content_stamp $@ -- $(BASE_DIR)/final/$(TOP).odb $(BASE_DIR)/final/slow.spef $(BASE_DIR)/final/fast.spef \
		$(SDC_FILES) $(ECO_CHANGE) flow/eco_spares.tcl $(ECO_STAGE_FILES)
$(ECO_DIR)/edit/eco_edit.odb: $(ECO_DIR)/edit/inputs.sha
	$(call stage,eco_edit,STAGE_DIR=$(@D) ECO_DB=$(BASE_DIR)/final/$(TOP).odb ECO_CHANGE=$(ECO_CHANGE) \
		ECO_BEFORE_SPEF=$(BASE_DIR)/final \
		$(call route,flow/eco_spares.tcl))

# Those nets routed alone, every other wire held
eco-route: $(ECO_DIR)/route/eco_route.def
$(ECO_DIR)/route/inputs.sha: FORCE $(ECO_DIR)/edit/eco_edit.odb
	@scripts/content_stamp $@ -- $(ECO_DIR)/edit/eco_edit.def $(ECO_DIR)/edit/changes.txt flow/eco_route.tcl \
		$(ECO_STAGE_FILES) $(LONG_LIFE)
$(ECO_DIR)/route/eco_route.def: $(ECO_DIR)/route/inputs.sha
	$(call stage,eco_route,STAGE_DIR=$(@D) ECO_EDIT_DEF=$(ECO_DIR)/edit/eco_edit.def ECO_NETS=$(ECO_DIR)/edit/changes.txt \
		$(call route,flow/eco_route.tcl))

# Their wires spliced into the changed DEF, then checked, saved and timed on a fresh extraction
eco-final: $(ECO_DIR)/final/$(TOP).odb
$(ECO_DIR)/final/inputs.sha: FORCE $(ECO_DIR)/route/eco_route.def
	@scripts/content_stamp $@ -- $(ECO_DIR)/edit/eco_edit.def $(ECO_DIR)/route/eco_route.def $(ECO_DIR)/edit/changes.txt \
		$(ECO_DIR)/edit/endpoints.txt $(ECO_DIR)/edit/spares.txt $(SDC_FILES) scripts/eco_splice flow/eco_finish.tcl \
		flow/report.tcl $(ECO_STAGE_FILES)
$(ECO_DIR)/final/$(TOP).odb: $(ECO_DIR)/final/inputs.sha
	$(call stage,eco_final,scripts/eco_splice --placed $(ECO_DIR)/edit/eco_edit.def --routed $(ECO_DIR)/route/eco_route.def \
		--changes $(ECO_DIR)/edit/changes.txt --out $(@D)/spliced.def && \
		STAGE_DIR=$(@D) ECO_SPLICED_DEF=$(@D)/spliced.def ECO_ENDPOINTS=$(ECO_DIR)/edit/endpoints.txt \
		ECO_SPARES=$(ECO_DIR)/edit/spares.txt $(call route,flow/eco_finish.tcl))

# GDS of the changed DEF, as the base's
eco-gds: $(ECO_DIR)/gds/$(TOP).gds
$(ECO_DIR)/gds/inputs.sha: FORCE $(ECO_DIR)/final/$(TOP).odb
	@scripts/content_stamp $@ -- $(ECO_DIR)/final/$(TOP).def scripts/merge_gds.py \
		$(LAYER_TECH) $(TECH_LEF) $(CELL_LEF) $(SRAM_LEFS) $(CELL_GDS) $(SRAM_GDS)
$(ECO_DIR)/gds/$(TOP).gds: $(ECO_DIR)/gds/inputs.sha
	$(call stage,eco_gds,$(call stream,scripts/merge_gds.py) -rd def_file=$(ECO_DIR)/final/$(TOP).def -rd out=$@ \
		-rd tech=$(LAYER_TECH) -rd lefs="$(abspath $(TECH_LEF) $(CELL_LEF) $(SRAM_LEFS))" \
		-rd layouts="$(CELL_GDS) $(SRAM_GDS)")

# Picture of the changed layout
eco-pictures: $(ECO_DIR)/pictures/layout.png
$(ECO_DIR)/pictures/inputs.sha: FORCE $(ECO_DIR)/final/$(TOP).odb
	@scripts/content_stamp $@ -- $(ECO_DIR)/final/$(TOP).def flow/settings.tcl flow/pictures.tcl
$(ECO_DIR)/pictures/layout.png: $(ECO_DIR)/pictures/inputs.sha
	$(call stage,eco_pictures,STAGE_DIR=$(@D) PICTURE=layout PICTURE_DEF=$(ECO_DIR)/final/$(TOP).def \
		$(call draw,flow/pictures.tcl))

eco-layout: eco-gds eco-pictures

# The same change on the placed database, the equivalence chain's middle step
eco-logic: $(ECO_DIR)/logic/eco_edit.odb
$(ECO_DIR)/logic/inputs.sha: FORCE $(BASE_DIR)/global_place/global_place.odb
	@scripts/content_stamp $@ -- $(BASE_DIR)/global_place/global_place.odb $(ECO_CHANGE) flow/eco_spares.tcl \
		$(ECO_STAGE_FILES)
$(ECO_DIR)/logic/eco_edit.odb: $(ECO_DIR)/logic/inputs.sha
	$(call stage,eco_logic,STAGE_DIR=$(@D) ECO_DB=$(BASE_DIR)/global_place/global_place.odb ECO_CHANGE=$(ECO_CHANGE) \
		$(call route,flow/eco_spares.tcl))

endif

# Hold the rebuilt base to the final DEF that the change was developed on
eco-base-check: $(BASE_DIR)/final/$(TOP).def
	@recorded=$$(cut -d' ' -f1 $(ECO_BASE_SUM)); built=$$(sha256sum < $< | cut -d' ' -f1); \
	if [ -z "$$recorded" ]; then echo "eco-base-check: FAIL, $(ECO_BASE_SUM) holds no checksum"; exit 1; \
	elif [ "$$recorded" != "$$built" ]; then echo "eco-base-check: FAIL, $< is $$built, the change was developed on $$recorded"; exit 1; \
	else echo "eco-base-check: PASS, $< is $$built, the base the change was developed on"; fi

# Equivalence: the patched RTL against the changed placed netlist, with the
# base's synthesis as hints, then that netlist against the changed routed one
.PHONY: eco-equiv eco-equiv-final eco-equiv-bad-input
eco-equiv: private RTL_FILES = $(ECO_RTL_FILES)
eco-equiv: $(ECO_DIR)/logic/eco_edit.odb eco-sources
	$(call equivalence,$(ECO_LOGIC_DIR)/equiv/placed,$<)

eco-equiv-final: private RTL_FILES = $(ECO_RTL_FILES)
eco-equiv-final: $(ECO_DIR)/final/$(TOP).odb $(ECO_DIR)/logic/eco_edit.odb eco-sources
	$(call equivalence,$(ECO_LOGIC_DIR)/equiv/final,$<,,$(word 2,$^))

# Show the chain's first step failing on the base's unpatched placed netlist
eco-equiv-bad-input: private RTL_FILES = $(ECO_RTL_FILES)
eco-equiv-bad-input: $(BASE_DIR)/global_place/global_place.odb eco-sources
	$(call equivalence,$(ECO_LOGIC_DIR)/equiv/unpatched,$<,,,,,expect)

# The project checks on the changed layout: the same targets with the change's
# folders, its patched RTL and design description, and the base's scan listing
ECO_CHECK_VARIABLES = ECO_CHECKS=1 FLOW_DIR=$(ECO_DIR) CHECKS_DIR=$(BUILD)/checks_eco REPORTS_DIR=$(BUILD)/reports_eco \
	LOGIC_DIR=$(ECO_LOGIC_DIR) SCAN_LISTING=$(BASE_DIR)/global_place/scan_chains.txt DESIGN_FILE=eco/design.json \
	RTL_FILES="$(ECO_RTL_FILES)" THREADS=$(THREADS)
.PHONY: eco-project-checks
eco-project-checks: eco-sources
	$(MAKE) -k $(ECO_CHECK_VARIABLES) scan-shift-check clock-tree-check clock-rule-check timing-summary reset-x-check \
		check-floorplan-final handoff handoff-check

# Show the DROPPED runs failing on the unpatched register file, on a STATUS read
# that wins over a drop in its cycle, and on a clear while core_ready is low,
# and passing on the patched sources
.PHONY: eco-bench-bad-input
eco-bench-bad-input:
	scripts/eco_bench_bad_input --jobs $(THREADS)

# The route stage's markers: the scratch session's report holds markers among
# the held wires (clock wires held wider than their shapes), which the finish
# stage's check of the spliced layout judges again. None may name a routed net.
ECO_MARKERS := $(BUILD)/reports_eco/route_markers.txt
ECO_MARKER_CHECKS := $(BUILD)/checks_eco/route_markers
.PHONY: eco-route-marker-check eco-route-marker-check-bad-input
eco-route-marker-check: $(ECO_DIR)/route/eco_route.def
	@mkdir -p $(dir $(ECO_MARKERS))
	scripts/route_marker_check --report $(ECO_DIR)/route/route_drc.rpt --nets $(ECO_DIR)/edit/changes.txt \
		--out $(ECO_MARKERS)

# Show the check failing on copies of the report with a routed net added to
# the first marker's sources, with a line it cannot read, and with no report
eco-route-marker-check-bad-input: $(ECO_DIR)/route/eco_route.def
	scripts/route_marker_check_bad_input $(ECO_DIR)/route/route_drc.rpt $(ECO_DIR)/edit/changes.txt $(ECO_MARKER_CHECKS)
