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
# Antenna diodes on the top trees
# ------------------------------------------------------------------------------

# The global router keeps clock nets on met3 and met4 only where it routes
# them in full: a net that the antenna repair routed again came back on
# met2 (run 21: clk_tree_1, 878 um of met2 guides, 0.77 ns of slew at ss).
# Every input on a net of the top trees gets its diode now, beside the pin,
# so that the antenna repair has nothing to mend there.
set diode_count 0
foreach net [$block getNets] {
    if {![regexp {^clk(_reg)?_tree(_|$)} [$net getName]]} continue
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        lassign [[$iterm getInst] getLocation] x y
        set diode [odb::dbInst_create $block [[ord::get_db] findMaster $::env(DIODE_CELL)] \
                       "clock_diode_$diode_count"]
        $diode setLocation $x $y
        $diode setPlacementStatus PLACED
        [$diode findITerm DIODE] connect $net
        incr diode_count
    }
}
puts "antenna diodes on the top trees: $diode_count"
detailed_placement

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
