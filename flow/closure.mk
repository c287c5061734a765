# ==============================================================================
# closure.mk
# Settings and passes of the closure stage on the routed database
# ==============================================================================

# Only the keys of the closure passes and of the recovery stage read this
# file, so that a change here runs the closure stage again and leaves the
# stages before it as they are.

# Closure on the routed database: the buffer for SRAM outputs whose load
# passes 24 fF (their limit is 27.56 fF), the clock slew limit at the
# typical corner with 10 ps kept in hand, the setup margin that sizing aims
# for (ns), and its passes
export TYP_LIB              = $(CELL_LIB_DIR)/sky130_fd_sc_hd__tt_025C_1v80.lib
export CLOSURE_SRAM_BUFFER  = sky130_fd_sc_hd__buf_8
export CLOSURE_SRAM_LOAD    = 0.024
export CLOSURE_CLOCK_SLEW   = 0.14
# Clock insertion bar at the slow corner, with the constraints' derate: the
# specification's 3.5 ns less the difference between the flow's extraction
# and sign-off's
export CLOSURE_INSERTION_LIMIT = 3.45
# A clock gate whose enable misses setup gets a delay cell ahead of its
# clock pin where its registers can take it (closure.tcl, step 9b), in the
# passes named here; the last pass leaves it out, since only a later pass
# mends the hold that it costs
export CLOSURE_GATE_SKEW_PASSES = closure_1 closure_2
# The enable slack that the step gives a gate, and its most delay cells;
# the throttle ECO took up to 0.13 ns from the inv_ready cone (run 34)
export CLOSURE_GATE_SKEW_SLACK = 0.2
export CLOSURE_GATE_SKEW_COUNT = 2
# How far a gate's registers may come after the latest undelayed tap
export CLOSURE_GATE_SKEW_OVER  = 0.05
# A tap that trails the latest tap of its tree by more than this gets
# delay cells in a pass that judges the taps
export CLOSURE_BALANCE_DEFICIT = 0.4
export CLOSURE_BALANCE_PASSES  = closure_2
export CLOSURE_SETUP_MARGIN = 0.05
export CLOSURE_PASSES       = 4

# Repeaters on long signal nets: the cell, how near a load must stand to a
# slow pin to move with it (um), and the setup slack that a net needs (ns)
# in the first and in the second pass. A split net is judged on an estimate
# until it is routed; in run 17 a second-pass repeater on a net with 0.63 ns
# of estimated slack left it 0.02 ns short once routed, so the second pass,
# which only sees nets whose first judgement was wrong, keeps more in hand.
export CLOSURE_REPEATER            = sky130_fd_sc_hd__buf_16
export CLOSURE_REPEATER_REACH      = 60
export CLOSURE_REPEATER_SLACK      = 0.5
export CLOSURE_LATE_REPEATER_SLACK = 1.0

# Repeaters on paths that still miss setup: a net whose wire alone takes
# more than this (ns) from its driver to the path's load. In run 18 a
# first-pass repeater's input wire took 1.26 ns once routed and left its
# path 0.10 ns short.
export CLOSURE_WIRE_DELAY = 0.4

# SRAM inputs over the slew limit: the buffer beside the pin, and the setup
# slack that the net needs (ns)
export CLOSURE_SRAM_INPUT_BUFFER = sky130_fd_sc_hd__buf_4
export CLOSURE_SRAM_PIN_SLACK    = 0.3

# Hold at the fast corner: the slack that every endpoint keeps (ns), the
# delay cell beside a pin under it, and the setup slack at the slow corner
# that the pin must have to take the cell (ns)
export CLOSURE_HOLD_MARGIN     = 0.04
export CLOSURE_HOLD_CELL       = sky130_fd_sc_hd__dlygate4sd1_1
export CLOSURE_HOLD_SETUP_ROOM = 1.0

# The third pass sizes drivers and places no repeaters: its repeater slack
# is out of reach
export CLOSURE_NO_REPEATER_SLACK = 1000.0

# Nets routed again on met3 and met4 between the second and the third
# pass: nets with a pin over REROUTE_SLEW at the slow corner (ns, the
# constraints' 0.5 ns less 5%) that trails the driver's own slew by more
# than REROUTE_WIRE_SLEW (ns) or exceeds REROUTE_MAX_SLEW (ns), and
# top-tree nets with more wire than REROUTE_LOW_WIRE on met1 and met2 (um).
# A signal net whose route to its nearest load is longer than
# REROUTE_SPLIT_LENGTH (um) gets a repeater halfway along it. Antennas of
# the new routes get diodes in up to REROUTE_ANTENNA_ROUNDS rounds.
export REROUTE_SLEW           = 0.475
export REROUTE_WIRE_SLEW      = 0.15
export REROUTE_MAX_SLEW       = 0.5
export REROUTE_LOW_WIRE       = 200
export REROUTE_SPLIT_LENGTH   = 1200
export REROUTE_ANTENNA_ROUNDS = 4

# Antenna rounds after the incremental route (one diode and one route each)
export CLOSURE_ANTENNA_ROUNDS = 6

# ------------------------------------------------------------------------------
# Passes
# ------------------------------------------------------------------------------

# Between the second and the third closure pass, slow nets and top-tree nets
# that the incremental routes took down to met1 and met2 are routed again
# on met3 and met4 (reroute.py). repair_antennas of this OpenROAD version
# stops with a segmentation fault (in setDiodeLoc) on some databases: in
# the third pass, on nets that the reroute step had routed again (run 23),
# and in the second pass (run 26). The second and
# third passes therefore leave antennas alone, and reroute.py mends them
# with diodes after each (a diode beside each pin over the ratio, the net
# routed again on its own guides).
#
# The first pass's own incremental route can take a net a long way round
# (runs 28 and 29: nets of 0.86 and 0.58 pF behind a buf_16), and the
# second pass then placed a repeater on it that stayed on the path once the
# net was short again (run 29: scan_out[5] 0.18 ns short). The reroute step
# therefore runs after the first pass too, so that the second pass judges
# such nets on met3 and met4 routes.
#
# Each step writes its own database and has its own key, made of the step
# before it and of the closure settings and scripts, so that a stopped run
# starts again at the step that it had not finished. The last step's key is
# closure.key, which the stages after it read.
CLOSURE_STEP_IN = $(BACKEND_COMMON) $(FLOW_DIR)/closure.mk $(FLOW_DIR)/closure.tcl $(FLOW_DIR)/reroute.py

$(B)/closure_1.key: $(B)/route.odb FORCE
	@$(KEY) $@ -- $(CLOSURE_STEP_IN) $(B)/route.key
$(B)/closure_1.odb: $(B)/closure_1.key
	$(RUN) closure_1  env CLOSURE_FROM=route CLOSURE_TO=closure_1 CLOSURE_SIZE_DRIVERS=1 \
	    $(OPENROAD) $(FLOW_DIR)/closure.tcl
	@head -9 $(B)/reports/closure_1.txt

$(B)/reroute_1.key: $(B)/closure_1.odb FORCE
	@$(KEY) $@ -- $(CLOSURE_STEP_IN) $(B)/closure_1.key
$(B)/reroute_1.odb: $(B)/reroute_1.key
	$(RUN) reroute_1  env REROUTE_FROM=closure_1 REROUTE_TO=reroute_1 $(OPENROAD_PY) $(FLOW_DIR)/reroute.py
	@head -4 $(B)/reports/reroute_1.txt

$(B)/closure_2.key: $(B)/reroute_1.odb FORCE
	@$(KEY) $@ -- $(CLOSURE_STEP_IN) $(B)/reroute_1.key
$(B)/closure_2.odb: $(B)/closure_2.key
	$(RUN) closure_2  env CLOSURE_FROM=reroute_1 CLOSURE_TO=closure_2 CLOSURE_SIZE_DRIVERS=0 \
	    CLOSURE_REPEATER_SLACK=$(CLOSURE_LATE_REPEATER_SLACK) CLOSURE_ANTENNA_ROUNDS=0 \
	    $(OPENROAD) $(FLOW_DIR)/closure.tcl
	@head -9 $(B)/reports/closure_2.txt

$(B)/reroute.key: $(B)/closure_2.odb FORCE
	@$(KEY) $@ -- $(CLOSURE_STEP_IN) $(B)/closure_2.key
$(B)/reroute.odb: $(B)/reroute.key
	$(RUN) reroute    env REROUTE_FROM=closure_2 REROUTE_TO=reroute $(OPENROAD_PY) $(FLOW_DIR)/reroute.py
	@head -4 $(B)/reports/reroute.txt

$(B)/closure_3.key: $(B)/reroute.odb FORCE
	@$(KEY) $@ -- $(CLOSURE_STEP_IN) $(B)/reroute.key
$(B)/closure_3.odb: $(B)/closure_3.key
	$(RUN) closure_3  env CLOSURE_FROM=reroute CLOSURE_TO=closure_3 CLOSURE_SIZE_DRIVERS=1 \
	    CLOSURE_REPEATER_SLACK=$(CLOSURE_NO_REPEATER_SLACK) CLOSURE_ANTENNA_ROUNDS=0 \
	    $(OPENROAD) $(FLOW_DIR)/closure.tcl
	@head -14 $(B)/reports/closure_3.txt

$(B)/closure.key: $(B)/closure_3.odb FORCE
	@$(KEY) $@ -- $(CLOSURE_STEP_IN) $(B)/closure_3.key
$(B)/closure.odb: $(B)/closure.key
	$(RUN) closure    env REROUTE_FROM=closure_3 REROUTE_TO=closure REROUTE_SELECT=0 \
	    REROUTE_REPORT=$(B)/reports/closure_diodes.txt $(OPENROAD_PY) $(FLOW_DIR)/reroute.py
	@head -1 $(B)/reports/closure_diodes.txt
