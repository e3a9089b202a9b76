# Spare map of the changed layout
# Make no longer includes this file: release 1.7 is a new layout of the
# patched sources, and release 1.6's change in metal alone runs at commit a0d2403.

ECO_DIR ?= $(BUILD)/$(TOP)_eco
ECO_SPARE_MAP := $(ECO_DIR)/spares/spare_map.csv
ECO_SPARE_CHECK_DIR := $(CHECKS_DIR)/eco_spare_map
# Bins of rows this near logic count in the free spares' reach, as the flow settings' spare_logic_spread
SPARE_LOGIC_SPREAD := 100
.PHONY: eco-spare-map eco-spare-map-check eco-spare-map-check-bad-input

# Write the changed layout's map
eco-spare-map: $(ECO_SPARE_MAP)
$(ECO_SPARE_MAP): $(ECO_DIR)/final/$(TOP).odb flow/spare_map.tcl flow/settings.tcl
	@mkdir -p $(@D)
	@SPARE_DB=$< SPARE_MAP=$@ $(call route,flow/spare_map.tcl) > $(@D)/spare_map.log 2>&1 || { tail -20 $(@D)/spare_map.log; exit 1; }
	@tail -1 $(@D)/spare_map.log

# Write a changed layout's own map, cells and bins of rows: database, name
eco_spare_layout = mkdir -p $(ECO_SPARE_CHECK_DIR) && SPARE_DB=$(1) SPARE_MAP=$(ECO_SPARE_CHECK_DIR)/$(2)_map.csv \
	SPARE_CELLS=$(ECO_SPARE_CHECK_DIR)/$(2)_cells.csv SPARE_BINS=$(ECO_SPARE_CHECK_DIR)/$(2)_bins.csv \
	$(call route,flow/spare_map.tcl) > $(ECO_SPARE_CHECK_DIR)/$(2).log 2>&1 || { tail -20 $(ECO_SPARE_CHECK_DIR)/$(2).log; exit 1; }

# Check a changed map against a layout's map and release 1.5's map: map, layout map
eco_spare_map_check = scripts/spare_map_check --changed --map $(1) --layout-map $(2) --base-map $(SPARE_MAP) \
	--cells $(ECO_SPARE_CHECK_DIR)/final_cells.csv --bins $(ECO_SPARE_CHECK_DIR)/final_bins.csv \
	--logic-spread $(SPARE_LOGIC_SPREAD) --synth $(FLOW_DIR)/synth/$(TOP).v --clock clk_core --clock clk_fabric

eco-spare-map-check: $(ECO_SPARE_MAP) $(SPARE_MAP)
	@$(call eco_spare_layout,$(ECO_DIR)/final/$(TOP).odb,final)
	$(call eco_spare_map_check,$(ECO_SPARE_MAP),$(ECO_SPARE_CHECK_DIR)/final_map.csv) | tee $(ECO_SPARE_CHECK_DIR)/final_check.log

# Show the check failing on a copy of the map with the first used spare marked
# free, and on a layout whose first used spare has one input back on its tie
eco-spare-map-check-bad-input: $(ECO_SPARE_MAP) $(SPARE_MAP)
	@$(call eco_spare_layout,$(ECO_DIR)/final/$(TOP).odb,final)
	@line=$$(awk '!/^#/ && !/^instance,/ && !/,$$/ { print NR; exit }' $(ECO_SPARE_MAP)); \
	spare=$$(sed -n "$${line}p" $(ECO_SPARE_MAP) | cut -d, -f1); \
	if [ -z "$$spare" ]; then echo "eco-spare-map-check-bad-input: FAIL, $(ECO_SPARE_MAP) has no used spare"; exit 1; fi; \
	echo "== changed spare map check on a map with $$spare marked free"; \
	sed -E "$${line}s/,(\"([^\"]|\"\")*\"|[^,\"]*)$$/,/" $(ECO_SPARE_MAP) > $(ECO_SPARE_CHECK_DIR)/marked_free.csv; \
	if $(call eco_spare_map_check,$(ECO_SPARE_CHECK_DIR)/marked_free.csv,$(ECO_SPARE_CHECK_DIR)/final_map.csv) \
		| tee $(ECO_SPARE_CHECK_DIR)/marked_free.log; then \
		echo "eco-spare-map-check-bad-input: FAIL, the check passed a map with $$spare marked free"; exit 1; \
	elif ! grep -qF "FAULT $$spare: use is '' in the map" $(ECO_SPARE_CHECK_DIR)/marked_free.log || \
		! grep -qF "FAULT $$spare/" $(ECO_SPARE_CHECK_DIR)/marked_free.log; then \
		echo "eco-spare-map-check-bad-input: FAIL, the check failed for another reason"; exit 1; \
	else echo "eco-spare-map-check-bad-input: the check named $$spare free in the map, used in the layout, and off its ties"; fi
	@DOCTOR_DB=$(ECO_DIR)/final/$(TOP).odb DOCTOR_MAP=$(ECO_SPARE_CHECK_DIR)/tied_map.csv $(call route,scripts/spare_tie_doctor.tcl) \
		> $(ECO_SPARE_CHECK_DIR)/tied.log 2>&1 || { tail -20 $(ECO_SPARE_CHECK_DIR)/tied.log; exit 1; }
	@tied=$$(sed -n 's/^spare_tie_doctor: tied \([^ ]*\) to .*/\1/p' $(ECO_SPARE_CHECK_DIR)/tied.log); \
	if [ -z "$$tied" ]; then echo "eco-spare-map-check-bad-input: FAIL, the doctor tied no input"; exit 1; fi; \
	echo "== changed spare map check on a layout with $$tied back on its tie"; \
	if $(call eco_spare_map_check,$(ECO_SPARE_CHECK_DIR)/tied_map.csv,$(ECO_SPARE_CHECK_DIR)/tied_map.csv) \
		| tee $(ECO_SPARE_CHECK_DIR)/tied_check.log; then \
		echo "eco-spare-map-check-bad-input: FAIL, the check passed a used spare on a tie"; exit 1; \
	elif ! grep -qF "FAULT $$tied: a used spare's input stays on the tie" $(ECO_SPARE_CHECK_DIR)/tied_check.log; then \
		echo "eco-spare-map-check-bad-input: FAIL, the check failed for another reason"; exit 1; \
	else echo "eco-spare-map-check-bad-input: PASS, the check named the used spare marked free above, and $$tied on its tie"; fi
