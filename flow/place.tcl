# ==============================================================================
# place.tcl
# Electrical and timing repair, detailed placement
# ==============================================================================

# PLACE_FROM is global, or trunk for the scripted advance trunk
set database $::env(BUILD_DIR)/$::env(PLACE_FROM).odb
source $::env(FLOW_DIR)/open.tcl
set_placement_padding -masters $::env(TIE_CELL) -left 1 -right 1

set build $::env(BUILD_DIR)

# ------------------------------------------------------------------------------
# Electrical repair
# ------------------------------------------------------------------------------

estimate_parasitics -placement
buffer_ports -inputs -outputs -buffer_cell $::env(PORT_BUFFER)
repair_tie_fanout $::env(TIE_CELL)/HI
repair_tie_fanout $::env(TIE_CELL)/LO
repair_design -slew_margin $::env(PLACE_SLEW_MARGIN) -cap_margin $::env(PLACE_CAP_MARGIN) \
    -max_utilization $::env(PLACE_MAX_UTILIZATION)
detailed_placement
write_db $build/place_design.odb

# ------------------------------------------------------------------------------
# Timing repair
# ------------------------------------------------------------------------------

# Setup is repaired at the slow corner with a margin for the clock tree, and
# hold at the fast corner with both corners loaded, so that a hold buffer
# never breaks a slow-corner setup path
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(PLACE_SETUP_MARGIN) -max_utilization $::env(PLACE_MAX_UTILIZATION)
write_db $build/place_setup.odb

repair_timing -hold -hold_margin $::env(PLACE_HOLD_MARGIN) -max_utilization $::env(PLACE_MAX_UTILIZATION)
write_db $build/place_hold.odb

# ------------------------------------------------------------------------------
# Detailed placement
# ------------------------------------------------------------------------------

detailed_placement

# Legalizing and mirroring stretch some nets, so both repairs keep a margin
# below the slew and capacitance limits, and the cells that the second one
# adds are legalized in turn
estimate_parasitics -placement
repair_design -slew_margin $::env(PLACE_SLEW_MARGIN) -cap_margin $::env(PLACE_CAP_MARGIN) \
    -max_utilization $::env(PLACE_MAX_UTILIZATION)
detailed_placement
optimize_mirroring
check_placement -verbose

# Buffers from the placer and the repair join the supplies
global_connect

write_db $build/place.odb
