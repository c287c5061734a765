# ==============================================================================
# eco.mk
# Throttle ECO from the patched RTL to its signed-off database
# ==============================================================================

.PHONY: eco-synth eco-apply eco-route eco-signoff

ECO_BUILD     = build/$(DESIGN)_eco
ECO_FILE_LIST = $(ECO_DIR)/files.f

eco-apply: $(ECO_BUILD)/edit.odb
eco-route: $(ECO_BUILD)/final.gds

# ------------------------------------------------------------------------------
# Synthesis of the patched copy
# ------------------------------------------------------------------------------

# Synthesis reads the list of the patched files that eco-rtl writes
eco-synth: eco-rtl
	@mkdir -p $(ECO_BUILD)/logs $(ECO_BUILD)/reports
	BUILD_DIR=$(ECO_BUILD) VIEW_DIR=$(ECO_BUILD)/views \
	    $(RUN) views      python3 $(FLOW_DIR)/make_views.py
	BUILD_DIR=$(ECO_BUILD) VIEW_DIR=$(ECO_BUILD)/views RTL_FILE_LIST=$(ECO_FILE_LIST) \
	    $(RUN) synth      $(YOSYS) -c $(FLOW_DIR)/synth.tcl
	@grep -m1 -E '^ +[0-9]+ .* cells$$' $(ECO_BUILD)/reports/synth_stat.txt

# ------------------------------------------------------------------------------
# Edit, route and views of the base database
# ------------------------------------------------------------------------------

$(ECO_BUILD)/edit.odb: $(B)/final.gds eco/throttle_eco.py
	@mkdir -p $(ECO_BUILD)/logs $(ECO_BUILD)/reports
	BUILD_DIR=$(ECO_BUILD) ECO_BASE_DB=$(B)/final.odb ECO_EDIT_DB=$@ \
	    $(RUN) eco_apply  $(OPENROAD_PY) eco/throttle_eco.py
	@head -6 $(ECO_BUILD)/reports/eco_cells.txt

# The route step writes eco_routed.odb; the flow's diode step (reroute.py,
# diodes only) mends its antenna violations and writes closure.odb, so that
# the base flow's finish and stream steps make the final database, netlist,
# parasitics and GDS
$(ECO_BUILD)/final.gds: $(ECO_BUILD)/edit.odb eco/throttle_route.tcl $(FLOW_DIR)/reroute.py \
                        $(FLOW_DIR)/finish.tcl $(FLOW_DIR)/stream.py
	BUILD_DIR=$(ECO_BUILD) ECO_EDIT_DB=$< ECO_ROUTED_DB=$(ECO_BUILD)/eco_routed.odb \
	    $(RUN) eco_route  $(OPENROAD) eco/throttle_route.tcl
	@tail -3 $(ECO_BUILD)/reports/eco_timing.txt
	BUILD_DIR=$(ECO_BUILD) REROUTE_FROM=eco_routed REROUTE_TO=closure REROUTE_SELECT=0 \
	    REROUTE_REPORT=$(ECO_BUILD)/reports/eco_diodes.txt $(RUN) eco_diodes $(OPENROAD_PY) $(FLOW_DIR)/reroute.py
	@head -1 $(ECO_BUILD)/reports/eco_diodes.txt
	BUILD_DIR=$(ECO_BUILD) $(RUN) finish     $(OPENROAD) $(FLOW_DIR)/finish.tcl
	BUILD_DIR=$(ECO_BUILD) $(RUN) stream     klayout -b -r $(FLOW_DIR)/stream.py
	@head -14 $(ECO_BUILD)/reports/final.txt

# ------------------------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------------------------

eco-signoff:
	$(SIGNOFF) run signoff/osc_slice_eco.toml $(SIGNOFF_FLAGS) -j $(SIGNOFF_CORES) --out build/signoff_eco
