# ==============================================================================
# finish.tcl
# Filler, final database, DEF and netlist
# ==============================================================================

# The base finishes the recovered database (recover.mk), the ECO its own
# closure.odb
set from closure
if {[info exists ::env(FINISH_FROM)]} {
    set from $::env(FINISH_FROM)
}
set database $::env(BUILD_DIR)/$from.odb
source $::env(FLOW_DIR)/open.tcl
source $::env(FLOW_DIR)/backend_report.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

# ------------------------------------------------------------------------------
# Filler
# ------------------------------------------------------------------------------

# Plain filler only: its cells carry nothing but the rails, so they cannot
# break spacing to the routed wires
filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect

# ------------------------------------------------------------------------------
# Views
# ------------------------------------------------------------------------------

# The database and the DEF are written before parasitics are extracted
write_db      $::env(BUILD_DIR)/final.odb
write_def     $::env(BUILD_DIR)/final.def
write_verilog $::env(BUILD_DIR)/final.v
write_sdc     $::env(BUILD_DIR)/final.sdc

define_process_corner -ext_model_index 0 X
foreach {corner rules} [list slow $::env(RCX_SLOW_RULES) fast $::env(RCX_FAST_RULES)] {
    extract_parasitics -ext_model_file $rules
    write_spef $::env(BUILD_DIR)/final_$corner.spef
}
read_spef -corner slow $::env(BUILD_DIR)/final_slow.spef
read_spef -corner fast $::env(BUILD_DIR)/final_fast.spef
stage_report final
