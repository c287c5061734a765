# ==============================================================================
# recover.mk
# Clock power recovery between the closure stage and the finish stage
# ==============================================================================

.PHONY: recover

recover: $(B)/recover.odb

# Top-tree inverters take the smallest of these masters under which every
# pin that they drive stays within RECOVER_SLEW (ns) at the slow corner.
# At 0.22 ns the typical corner's slew at a clock gate stays near 0.13 ns,
# under the closure stage's clock slew limit.
export RECOVER_MASTERS = sky130_fd_sc_hd__clkinv_4 sky130_fd_sc_hd__clkinv_8
export RECOVER_SLEW    = 0.22

RECOVER_IN = $(BACKEND_COMMON) $(FLOW_DIR)/closure.mk $(FLOW_DIR)/recover.mk $(B)/closure.key \
             $(FLOW_DIR)/recover.tcl $(FLOW_DIR)/closure.tcl $(FLOW_DIR)/reroute.py

$(B)/recover.key: $(B)/closure.odb FORCE
	@$(KEY) $@ -- $(RECOVER_IN)

# The resized cells' nets are routed again, a closure pass with the third
# pass's settings mends the timing on the new routes, and the diode step
# mends their antennas
$(B)/recover.odb: $(B)/recover.key
	$(RUN) recover    env RECOVER_FROM=closure RECOVER_TO=recover_route RECOVER_SPEF=closure_3 \
	    $(OPENROAD) $(FLOW_DIR)/recover.tcl
	@tail -5 $(B)/reports/recover_route.txt
	$(RUN) closure_4  env CLOSURE_FROM=recover_route CLOSURE_TO=closure_4 CLOSURE_SIZE_DRIVERS=1 \
	    CLOSURE_REPEATER_SLACK=$(CLOSURE_NO_REPEATER_SLACK) CLOSURE_ANTENNA_ROUNDS=0 \
	    $(OPENROAD) $(FLOW_DIR)/closure.tcl
	@head -14 $(B)/reports/closure_4.txt
	$(RUN) recover_diodes env REROUTE_FROM=closure_4 REROUTE_TO=recover REROUTE_SELECT=0 \
	    REROUTE_REPORT=$(B)/reports/recover_diodes.txt $(OPENROAD_PY) $(FLOW_DIR)/reroute.py
	@head -1 $(B)/reports/recover_diodes.txt

# The finish stage of the base starts from the recovered database. The ECO
# revision's finish reads its own closure.odb (eco.mk).
FINISH_IN += $(B)/recover.key $(FLOW_DIR)/recover.mk
$(B)/finish.key: $(B)/recover.odb
$(B)/final.gds: export FINISH_FROM = recover
