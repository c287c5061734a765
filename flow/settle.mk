# ==============================================================================
# settle.mk
# Slew ECO on the recovered database, between recovery and the finish stage
# ==============================================================================

.PHONY: settle

settle: $(B)/settle.odb

# The step reads the closure settings and the extraction and report modes
# of closure.tcl, and the diode step of reroute.py; none of them changes
# here, so the closure and recovery stages keep their keys.
SETTLE_IN = $(BACKEND_COMMON) $(FLOW_DIR)/closure.mk $(FLOW_DIR)/settle.mk $(B)/recover.key \
            $(FLOW_DIR)/settle.tcl $(FLOW_DIR)/closure.tcl $(FLOW_DIR)/reroute.py

$(B)/settle.key: $(B)/recover.odb FORCE
	@$(KEY) $@ -- $(SETTLE_IN)

# Drivers sized and their nets routed again (settle.tcl), antennas of the
# new routes mended with diodes (reroute.py, diodes only), then the stage
# report on parasitics extracted from the result. The stage fails when a
# slow-corner slew violation is left.
$(B)/settle.odb: $(B)/settle.key
	$(RUN) settle_route env SETTLE_FROM=recover SETTLE_TO=settle_route $(OPENROAD) $(FLOW_DIR)/settle.tcl
	@cat $(B)/reports/settle_route_edits.txt
	$(RUN) settle_diodes env REROUTE_FROM=settle_route REROUTE_TO=settle REROUTE_SELECT=0 \
	    REROUTE_REPORT=$(B)/reports/settle_diodes.txt $(OPENROAD_PY) $(FLOW_DIR)/reroute.py
	@head -1 $(B)/reports/settle_diodes.txt
	$(RUN) settle_report env CLOSURE_REPORT=1 CLOSURE_FROM=settle CLOSURE_TO=settle \
	    $(OPENROAD) $(FLOW_DIR)/closure.tcl
	@head -9 $(B)/reports/settle.txt
	@awk '$$1 == "slew_violations" { found = 1; if ($$2 != 0) bad = $$2 } \
	    END { if (!found) { print "settle: no slew_violations line in the stage report"; exit 1 } \
	          if (bad) { print "settle: " bad " slew violations left"; exit 1 } }' \
	    $(B)/reports/settle.txt

# The finish stage of the base starts from this database
FINISH_IN += $(B)/settle.key $(FLOW_DIR)/settle.mk
$(B)/finish.key: $(B)/settle.odb
$(B)/final.gds: export FINISH_FROM = settle
