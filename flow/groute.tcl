# ==============================================================================
# groute.tcl
# Global route on met1 to met4, repair and antennas
# ==============================================================================

# With TREE_COPIES, the copies of overloaded top-tree cells
# (tree_copies.tcl) stand on their originals and are legalized here
set database $::env(BUILD_DIR)/[expr {$::env(TREE_COPIES) ? "cts_routed" : "cts"}].odb
source $::env(FLOW_DIR)/open.tcl
source $::env(FLOW_DIR)/backend_report.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_placement_padding -masters $::env(TIE_CELL) -left 1 -right 1
if {$::env(TREE_COPIES)} {
    detailed_placement
}

# The clock stage's delay cells served its own timing repair; the taps are
# balanced afresh on the global routes below
source $::env(FLOW_DIR)/balance.tcl
puts "balance: [remove_balance_cells] delay cells of the clock stage removed"

# ------------------------------------------------------------------------------
# Global route
# ------------------------------------------------------------------------------

# met5 carries only the supply straps. The lower layers keep part of their
# capacity for the pin access and via stacks of the detailed router.
set_global_routing_layer_adjustment met1 $::env(LAYER_ADJUST_MET1)
set_global_routing_layer_adjustment met2 $::env(LAYER_ADJUST_MET2)
set_global_routing_layer_adjustment met3 $::env(LAYER_ADJUST_MET3)
set_global_routing_layer_adjustment met4 $::env(LAYER_ADJUST_MET4)

global_route \
    -congestion_iterations 50 \
    -congestion_report_file $::env(BUILD_DIR)/reports/groute_congestion.rpt \
    -verbose

estimate_parasitics -global_routing
stage_report groute_initial

# ------------------------------------------------------------------------------
# Tap balancing on routed parasitics
# ------------------------------------------------------------------------------

# The clock stage balanced the taps on the placement estimate, which does
# not see the detours of the top-tree nets round the macros; its delay
# cells were taken out above, since cells added to them left every tap at
# least one cell late. The taps are balanced afresh on the global routes,
# in rounds whose nets are routed again before the next round is judged.
# Counts are rounded down: a cell placed and routed here adds more than the
# step, and rounding to the nearest step overshot and raised the target
# every round.
# The placer's grid must exist before the first inserted cell is legalized
detailed_placement
balance_setup
for {set round 0} {$round < $::env(BALANCE_ROUNDS)} {incr round} {
    global_route -start_incremental
    set added [balance_round "global route round $round" 1]
    detailed_placement
    global_route -end_incremental
    estimate_parasitics -global_routing
    if {$added == 0} break
}
stage_report groute_balanced

# ------------------------------------------------------------------------------
# Timing repair on routed parasitics
# ------------------------------------------------------------------------------

global_route -start_incremental
repair_design -slew_margin $::env(ROUTE_SLEW_MARGIN) -cap_margin $::env(ROUTE_SLEW_MARGIN)
# Setup is repaired by sizing and pin swaps only. A new buffer's nets have
# no route in the incremental global route (GRT-0304, EST-0026), so the
# repair judges a rebuffered path without its new wires and can keep
# buffers that make it slower once routed. Removing a buffer joins the
# routes of its two nets, which stopped the run on some trees (GRT-0703).
# The closure stage buffers on the detailed routes.
if {[catch {repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100 \
                -max_passes $::env(REPAIR_PASSES) -skip_buffer_removal -skip_buffering \
                -skip_gate_cloning} message]} {
    puts "groute: setup repair stopped: $message"
}
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -setup_margin 0.0 \
    -max_buffer_percent 10
detailed_placement
global_route -end_incremental -congestion_report_file $::env(BUILD_DIR)/reports/groute_repair_congestion.rpt

# ------------------------------------------------------------------------------
# Antennas
# ------------------------------------------------------------------------------

# The SRAM views carry a gate area on every input pin, so nets into the
# macros are repaired too
repair_antennas $::env(DIODE_CELL) -iterations $::env(ANTENNA_ITERATIONS) \
    -ratio_margin $::env(ANTENNA_MARGIN)
check_placement -verbose
global_connect

estimate_parasitics -global_routing
stage_report groute

# The top-tree nets that the incremental routes took down to met1 and met2
# get guides on met3 and met4 in the next step (reroute.py, guides mode),
# which writes groute.odb
write_db $::env(BUILD_DIR)/groute_grt.odb
