# ==============================================================================
# backend.mk
# Stages from scan stitching to the final database and GDS
# ==============================================================================

.PHONY: stitch cts groute route closure finish backend

# The detailed placement that the back end starts from
PLACED_DB ?= $(B)/place.odb
export PLACED_DB

stitch: $(B)/stitch.odb
cts:    $(B)/cts.odb
groute: $(B)/groute.odb
route:  $(B)/route.odb
closure: $(B)/closure.odb
finish: $(B)/final.gds
backend: finish

# ------------------------------------------------------------------------------
# Settings by stage
# ------------------------------------------------------------------------------

# Clock tree: leaves, trunks, top trees and tap balancing
export LEAF_SIZE            = 24
export LEAF_SPAN            = 160
# A gate drives at most GATE_LEAVES leaf buffers within GATE_SPAN um: at
# four in 300 um, sdlclkp_4 reached 0.56 ns of slew at ss_100C_1v60
export GATE_LEAVES          = 3
export GATE_SPAN            = 200
# Leaf buffers stand this fraction of the way from their group to the gate
export LEAF_PULL            = 0.7
export TRUNK_STEP           = 2500
export PORT_CELL_clk        = sky130_fd_sc_hd__clkinv_16
export PORT_CELL_clk_reg    = sky130_fd_sc_hd__clkbuf_16
# Top trees of clock inverters, cut by geometry: halvings of the region at
# each level from the root down, then one inverter for each group of at
# most TAP_FANOUT taps of a region (with the port cell, an even count of
# inverters to a tap)
export TREE_CELL            = sky130_fd_sc_hd__clkinv_16
export TOP_TREE_SPLITS_clk     = 1 1 1
export TOP_TREE_SPLITS_clk_reg = 1 1
export TAP_FANOUT           = 5
# A tree cell whose net reaches further than TREE_SPLIT_SPAN um gets a copy
# for each cluster of loads within TREE_CLUSTER_SPAN um, and one with more
# than TREE_FANOUT tree cells as loads a copy for each part of them
export TREE_FANOUT          = 4
export TREE_SPLIT_SPAN      = 900
export TREE_CLUSTER_SPAN    = 200
export CLOCK_GATE           = sky130_fd_sc_hd__sdlclkp_4
# With TREE_COPIES = 1, a top-tree cell whose output slew on the global
# routes exceeds TREE_ROUTED_SLEW ns is copied before the global-route stage
# (tree_copies.tcl). On run 33's clock stage it copied 31 cells and brought
# the latest register from 3.558 to 3.513 ns at global route, with setup
# at -0.097 ns against -0.001 ns (runs/34_signoff.rst), so it is off
export TREE_COPIES         ?= 0
export TREE_ROUTED_SLEW     = 0.25
export BALANCE_ROUNDS       = 4
export BALANCE_STEP         = 0.25
export DELAY_CELL           = sky130_fd_sc_hd__clkbuf_2

# Timing repair
export SETUP_MARGIN         = 0.05
export HOLD_MARGIN          = 0.05
export REPAIR_PASSES        = 10

# Slew and capacitance margin of repair on global-route parasitics, in
# percent, for nets that the detailed router makes longer
export ROUTE_SLEW_MARGIN    = 20

# Global route, capacity left to each layer
export LAYER_ADJUST_MET1    = 0.20
export LAYER_ADJUST_MET2    = 0.20
export LAYER_ADJUST_MET3    = 0.05
export LAYER_ADJUST_MET4    = 0.05

# Top-tree nets with more guide length than this on met1 and met2 (um) get
# guides on met3 and met4 after the global-route stage
export GROUTE_TREE_LOW_GUIDE = 200

# Antennas and detailed route
export DIODE_CELL           = sky130_fd_sc_hd__diode_2
export ANTENNA_ITERATIONS   = 5
export ANTENNA_MARGIN       = 30
export RCX_SLOW_RULES       = $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre
export RCX_FAST_RULES       = $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.min.calibre
export RCX_TYP_RULES        = $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.nom.calibre
export FILL_CELLS           = sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 \
                              sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1
export GDS_LAYER_MAP        = $(PLATFORM_DIR)/sky130hd.lyt

# ------------------------------------------------------------------------------
# Inputs by stage
# ------------------------------------------------------------------------------

BACKEND_COMMON = $(COMMON) $(FLOW_DIR)/backend.mk $(FLOW_DIR)/open.tcl \
                 $(FLOW_DIR)/backend_report.tcl $(SDC_FILE)
STITCH_IN      = $(BACKEND_COMMON) $(PLACED_DB) $(FLOW_DIR)/scan_stitch.py
CTS_IN         = $(BACKEND_COMMON) $(B)/stitch.key $(FLOW_DIR)/clock_leaves.py $(FLOW_DIR)/cts.tcl \
                 $(FLOW_DIR)/balance.tcl
GROUTE_IN      = $(BACKEND_COMMON) $(B)/cts.key $(FLOW_DIR)/tree_copies.tcl $(FLOW_DIR)/groute.tcl \
                 $(FLOW_DIR)/balance.tcl $(FLOW_DIR)/reroute.py
ROUTE_IN       = $(BACKEND_COMMON) $(B)/groute.key $(FLOW_DIR)/route.tcl
FINISH_IN      = $(BACKEND_COMMON) $(B)/closure.key $(FLOW_DIR)/finish.tcl $(FLOW_DIR)/stream.py

# ------------------------------------------------------------------------------
# Stage keys
# ------------------------------------------------------------------------------

$(B)/stitch.key: $(PLACED_DB) FORCE
	@mkdir -p $(B)/logs $(B)/reports
	@$(KEY) $@ PLACED_DB=$(PLACED_DB) -- $(STITCH_IN)

$(B)/cts.key: $(B)/stitch.odb FORCE
	@$(KEY) $@ -- $(CTS_IN)

$(B)/groute.key: $(B)/cts.odb FORCE
	@$(KEY) $@ TREE_COPIES=$(TREE_COPIES) -- $(GROUTE_IN)

$(B)/route.key: $(B)/groute.odb FORCE
	@$(KEY) $@ -- $(ROUTE_IN)

$(B)/finish.key: $(B)/closure.odb FORCE
	@$(KEY) $@ -- $(FINISH_IN)

# ------------------------------------------------------------------------------
# Stages
# ------------------------------------------------------------------------------

$(B)/stitch.odb: $(B)/stitch.key
	$(RUN) stitch     $(OPENROAD_PY) $(FLOW_DIR)/scan_stitch.py
	@head -9 $(B)/reports/scan_chains.txt

$(B)/cts.odb: $(B)/cts.key
	$(RUN) leaves     $(OPENROAD_PY) $(FLOW_DIR)/clock_leaves.py
	$(RUN) cts        $(OPENROAD) $(FLOW_DIR)/cts.tcl
	@head -14 $(B)/reports/cts.txt

# The global router of this version drops the clock layer range (met3 and
# met4) when it routes a net again incrementally, after repair, legalization
# and antenna repair. Top-tree nets with more than GROUTE_TREE_LOW_GUIDE um
# of guides on met1 and met2 then get guides on met3 and met4 from
# reroute.py's own path search (run 26 left clk_tree_1 on met1 and met2).
$(B)/groute.odb: $(B)/groute.key
	if [ "$(TREE_COPIES)" = 1 ]; then \
	    $(RUN) tree_copies $(OPENROAD) $(FLOW_DIR)/tree_copies.tcl && head -1 $(B)/reports/tree_copies.txt; \
	fi
	$(RUN) groute     $(OPENROAD) $(FLOW_DIR)/groute.tcl
	@head -14 $(B)/reports/groute.txt
	$(RUN) tree_guides env REROUTE_MODE=guides REROUTE_FROM=groute_grt REROUTE_TO=groute \
	    REROUTE_LOW_WIRE=$(GROUTE_TREE_LOW_GUIDE) REROUTE_REPORT=$(B)/reports/groute_tree_guides.txt \
	    $(OPENROAD_PY) $(FLOW_DIR)/reroute.py
	@head -1 $(B)/reports/groute_tree_guides.txt

$(B)/route.odb: $(B)/route.key
	$(RUN) route      $(OPENROAD) $(FLOW_DIR)/route.tcl
	@head -14 $(B)/reports/route.txt

# The closure passes on the routed database have their own keys and
# databases (closure.mk)
$(B)/final.gds: $(B)/finish.key
	$(RUN) finish     $(OPENROAD) $(FLOW_DIR)/finish.tcl
	$(RUN) stream     klayout -b -r $(FLOW_DIR)/stream.py
	@head -14 $(B)/reports/final.txt
