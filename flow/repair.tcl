# ==============================================================================
# repair.tcl
# Timing and electrical repair on the routed database, routed incrementally
# ==============================================================================

# Trial stage of run 14, not in the flow: the final database of run 10 is
# better at sign-off (runs/14_route_repair.rst). Run by hand with the flow's
# environment and a build folder that holds route.odb and views/:
#   openroad -no_init -no_splash -threads 8 -exit flow/repair.tcl
# It needs REPAIR_SLEW_MARGIN (10), REPAIR_SETUP_MARGIN (0.03),
# REPAIR_HOLD_MARGIN (0.03) and REPAIR_PASSES (10) in the environment.

# Repair runs on the parasitics extracted from the routed wires. Only the
# nets whose pins change or move lose their wires and are routed again, so
# the clock wires that the clock stage balanced stay as they were.

# Extraction rewrites the order of the routed wires in the database, and the
# detailed router of this version then misreads some of the rewritten wires
# of nets that no repair touched (DRT-1010, non-orthogonal wire). Parasitics
# are therefore extracted in a session of their own (this script, with
# REPAIR_EXTRACT set), and this session only reads them.
proc extract_corners {tag} {
    define_process_corner -ext_model_index 0 X
    foreach {corner rules} [list slow $::env(RCX_SLOW_RULES) fast $::env(RCX_FAST_RULES)] {
        extract_parasitics -ext_model_file $rules
        write_spef $::env(BUILD_DIR)/${tag}_$corner.spef
    }
}
proc read_corners {tag} {
    read_spef -corner slow $::env(BUILD_DIR)/${tag}_slow.spef
    read_spef -corner fast $::env(BUILD_DIR)/${tag}_fast.spef
}

set database $::env(BUILD_DIR)/route.odb
source $::env(FLOW_DIR)/open.tcl
if {[info exists ::env(REPAIR_EXTRACT)]} {
    extract_corners repair_initial
    exit
}

source $::env(FLOW_DIR)/backend_report.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_placement_padding -masters $::env(TIE_CELL) -left 1 -right 1
set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Extracted parasitics
# ------------------------------------------------------------------------------

# The slow corner takes the maximum and the fast corner the minimum
# interconnect rules, as sign-off does
set ::env(REPAIR_EXTRACT) 1
exec openroad -no_init -no_splash -threads $::env(THREADS) -exit [info script] \
    > $::env(BUILD_DIR)/logs/repair_extract.log 2>@1
unset ::env(REPAIR_EXTRACT)
read_corners repair_initial
stage_report repair_initial

# ------------------------------------------------------------------------------
# Snapshot of cells and connections
# ------------------------------------------------------------------------------

# Cell: master, origin and orientation. Net: its sorted pin list.
proc cell_state {inst} {
    return [list [[$inst getMaster] getName] {*}[$inst getOrigin] [$inst getOrient]]
}
proc net_state {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    return [lsort $pins]
}

set cells_before [dict create]
foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [cell_state $inst]
}
set nets_before [dict create]
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    dict set nets_before [$net getName] [net_state $net]
}

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

global_route -start_incremental

# Buffering needs wire estimates that a routed database lacks, so setup
# repair rests on sizing and pin swaps. Gate cloning stays off, since on
# these parasitics it once copied an SRAM, and buffer removal stays off, so
# that no routed net is merged with another.
repair_design -slew_margin $::env(REPAIR_SLEW_MARGIN) -cap_margin $::env(REPAIR_SLEW_MARGIN)
repair_timing -setup -setup_margin $::env(REPAIR_SETUP_MARGIN) -repair_tns 100 \
    -max_passes $::env(REPAIR_PASSES) -skip_gate_cloning -skip_buffer_removal
repair_timing -hold -hold_margin $::env(REPAIR_HOLD_MARGIN) -setup_margin 0.0 \
    -max_buffer_percent 2 -skip_buffer_removal

# Only new and resized cells move while legalizing
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq [cell_state $inst]
        && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# Locked neighbours do not count their padding: a second pass moves the few
# cells that stand too close to a tie cell, and their nets are routed again
# like the others
if {[catch {check_placement}]} {
    detailed_placement
}
check_placement -verbose

# ------------------------------------------------------------------------------
# Nets to route again
# ------------------------------------------------------------------------------

# A net is routed again when it is new, when its pin list changed, or when
# one of its cells is new, resized, moved or turned
set changed_cells 0
set reroute [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq [cell_state $inst]} {
        continue
    }
    incr changed_cells
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set reroute [$net getName] 1
        }
    }
}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [net_state $net]} {
        dict set reroute $name 1
    }
}

set clock_nets 0
foreach name [dict keys $reroute] {
    set net [$block findNet $name]
    if {[$net getSigType] eq "CLOCK"} {
        incr clock_nets
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
set rerouted [dict size $reroute]
puts "repair: $changed_cells cells changed, $rerouted nets to route again, $clock_nets of them clock nets"

global_route -end_incremental \
    -congestion_report_file $::env(BUILD_DIR)/reports/repair_congestion.rpt
global_connect

# ------------------------------------------------------------------------------
# Detailed route and antennas
# ------------------------------------------------------------------------------

set drc_report $::env(BUILD_DIR)/reports/repair_drc.rpt
detailed_route \
    -output_drc           $drc_report \
    -droute_end_iter      64 \
    -verbose              1

set antenna_report $::env(BUILD_DIR)/reports/repair_antennas.txt
set violations [check_antennas -report_file $antenna_report]
for {set round 0} {$violations > 0 && $round < 3} {incr round} {
    repair_antennas $::env(DIODE_CELL) -iterations 1 -ratio_margin $::env(ANTENNA_MARGIN)
    detailed_placement
    global_connect
    detailed_route \
        -output_drc           $drc_report \
        -droute_end_iter      64 \
        -verbose              1
    set violations [check_antennas -report_file $antenna_report]
}

write_db $::env(BUILD_DIR)/repair.odb

# The database is written: extraction may now reorder the wires
extract_corners repair
read_corners repair
stage_report repair
set handle [open $::env(BUILD_DIR)/reports/repair.txt a]
puts $handle [format "\n%-24s %10d" "changed_cells" $changed_cells]
puts $handle [format "%-24s %10d" "rerouted_nets" $rerouted]
puts $handle [format "%-24s %10d" "rerouted_clock_nets" $clock_nets]
puts $handle [format "%-24s %10d" "antenna_violations" $violations]
close $handle
