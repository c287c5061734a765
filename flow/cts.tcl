# ==============================================================================
# cts.tcl
# Top clock trees, tap balancing, timing repair
# ==============================================================================

set database $::env(BUILD_DIR)/leaves.odb
source $::env(FLOW_DIR)/open.tcl
source $::env(FLOW_DIR)/backend_report.tcl
set_placement_padding -masters $::env(TIE_CELL) -left 1 -right 1

# ------------------------------------------------------------------------------
# Scan nets, leaves and trunks
# ------------------------------------------------------------------------------

# The stitched chains bring new long nets from the south-edge ports, and the
# leaf buffers and trunk repeaters stand where their sinks put them
estimate_parasitics -placement
repair_design
detailed_placement

# The port buffers stay at their pins: legalization must not pull them
# towards the root of their tree
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {[regexp {_(port|trunk)_buffer} [$inst getName]]} {
        $inst setPlacementStatus FIRM
    }
}

# ------------------------------------------------------------------------------
# Top trees
# ------------------------------------------------------------------------------

# The top trees are built by the leaves stage (clock_leaves.py) and only
# legalized here
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Tap balancing
# ------------------------------------------------------------------------------

source $::env(FLOW_DIR)/balance.tcl
balance_taps -placement

detailed_placement
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Constraints with the built tree
# ------------------------------------------------------------------------------

# Port budgets count from the mean sink arrival, known only now
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement
stage_report cts_tree
write_db $::env(BUILD_DIR)/cts_tree.odb

# ------------------------------------------------------------------------------
# Timing repair
# ------------------------------------------------------------------------------

# Both corners are loaded: setup is judged at slow and hold at fast
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100 \
    -max_passes $::env(REPAIR_PASSES)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -setup_margin 0.0 \
    -max_buffer_percent 10

detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

estimate_parasitics -placement
stage_report cts

write_db $::env(BUILD_DIR)/cts.odb
