# ==============================================================================
# views.tcl
# Hand-off views of a final database, one session each
# ==============================================================================

# Environment: DATABASE, CORNER (slow, typical or fast), MODE (func or shift),
# MODE_SDC, HANDOFF_DIR, the corner's Liberty and extraction rules. Each corner
# runs alone, since with several corners loaded the fast view takes the slow
# clock-to-output. A shift session reads the slow parasitics and writes only
# its constraints.

set corner   $::env(CORNER)
set mode     $::env(MODE)
set view_dir $::env(HANDOFF_DIR)
set design   $::env(DESIGN)
set spef     $view_dir/${design}_${corner}.spef

read_liberty $::env(CORNER_LIB)
foreach sram_lib $::env(SRAM_CORNER_LIBS) {
    read_liberty $sram_lib
}
read_db $::env(DATABASE)

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------

# The tech LEF gives the cut layers no resistance, so the kit's figure per
# cut is set before extraction, as the sign-off extraction does
set cut_ohms [dict create mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38]
dict for {layer ohms} $cut_ohms {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

if {$mode eq "func"} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $spef
}

# Extraction alone does not annotate the timer, so the file is read back
read_spef $spef

# ------------------------------------------------------------------------------
# Constraints with the built tree
# ------------------------------------------------------------------------------

# As in sign-off: parasitics first, then the mode's file with the tree built,
# so that the port budgets take the reference register nearest the mean
# clock arrival of the routed tree
set osc_mode           $mode
set ::clock_tree_built 1
source $::env(MODE_SDC)
set_propagated_clock [all_clocks]

# ------------------------------------------------------------------------------
# Shift constraints
# ------------------------------------------------------------------------------

if {$mode eq "shift"} {
    write_sdc -no_timestamp $view_dir/${design}_shift.sdc
    exit
}

# ------------------------------------------------------------------------------
# Timing model
# ------------------------------------------------------------------------------

write_timing_model -library_name ${design}_${corner} -cell_name $design $view_dir/${design}_${corner}.lib

if {$corner ne "slow"} {
    exit
}

# ------------------------------------------------------------------------------
# Corner-free views and func constraints
# ------------------------------------------------------------------------------

write_sdc -no_timestamp $view_dir/${design}_func.sdc
write_verilog -remove_cells [list sky130_fd_sc_hd__tapvpwrvgnd_1 sky130_fd_sc_hd__fill_* sky130_fd_sc_hd__decap_*] \
    $view_dir/${design}.v

# ------------------------------------------------------------------------------
# Abstract
# ------------------------------------------------------------------------------

# With bloated layers the abstract also blocks met5 over the whole outline,
# although met5 holds only the supply straps, which are the block's pins. The
# met5 blockage is removed so that the chip grid can join the straps.
set abstract $view_dir/${design}.lef
write_abstract_lef -bloat_occupied_layers $abstract

set file [open $abstract]
set text [read $file]
close $file
set removed [regsub {\n    LAYER met5 ;\n(     RECT [^\n]*\n)+} $text "\n" text]
if {$removed != 1} {
    error "expected one met5 blockage in $abstract, found $removed"
}
set file [open $abstract w]
puts -nonewline $file $text
close $file
