# ==============================================================================
# repair.tcl
# Timing and electrical repair on the routed database, routed incrementally
# ==============================================================================

# Repair runs on the parasitics extracted from the routed wires. Only the
# nets whose pins change or move lose their wires and are routed again, so
# the clock wires that the clock stage balanced stay as they were.

set database $::env(BUILD_DIR)/route.odb
source $::env(FLOW_DIR)/open.tcl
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
proc read_extraction {tag} {
    define_process_corner -ext_model_index 0 X
    foreach {corner rules} [list slow $::env(RCX_SLOW_RULES) fast $::env(RCX_FAST_RULES)] {
        extract_parasitics -ext_model_file $rules
        write_spef $::env(BUILD_DIR)/${tag}_$corner.spef
    }
    read_spef -corner slow $::env(BUILD_DIR)/${tag}_slow.spef
    read_spef -corner fast $::env(BUILD_DIR)/${tag}_fast.spef
}
read_extraction repair_initial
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

# The detailed router of this version misreads some routed wires that it
# wrote itself (DRT-1010, non-orthogonal wire, on nets that no repair
# touched): a two-point path that carries a wire extension and meets another
# path of the same layer at a turn is merged with it into one diagonal
# segment. Such nets lose their wires too and are routed again from their
# guides.
proc wire_paths {wire} {
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set paths {}
    set path {}
    while {1} {
        set op [$decoder next]
        if {$op == $::WIRE_END} break
        if {$op <= $::WIRE_LAST_PATH_OP} {
            if {$path ne {}} {
                lappend paths $path
            }
            set path [dict create layer [[$decoder getLayer] getName] points {} extension 0]
        } elseif {$op == $::WIRE_POINT || $op == $::WIRE_POINT_EXT} {
            lassign [$decoder getPoint] x y
            dict lappend path points [list $x $y]
            if {$op == $::WIRE_POINT_EXT} {
                dict set path extension 1
            }
        }
    }
    if {$path ne {}} {
        lappend paths $path
    }
    return $paths
}
# Opcodes of odb::dbWireDecoder: PATH, JUNCTION, SHORT and VWIRE are 0 to 3
set ::WIRE_LAST_PATH_OP 3
set ::WIRE_POINT        4
set ::WIRE_POINT_EXT    5
set ::WIRE_END          12

proc misread_wire {wire} {
    set paths [wire_paths $wire]
    foreach path $paths {
        set points [dict get $path points]
        if {![dict get $path extension] || [llength $points] < 2} continue
        set ends [list [lindex $points 0] [lindex $points end]]
        set upright [expr {[lindex $points 0 0] == [lindex $points end 0]}]
        foreach other $paths {
            set others [dict get $other points]
            if {$other eq $path || [dict get $other layer] ne [dict get $path layer]
                || [llength $others] < 2} continue
            if {([lindex $others 0 0] == [lindex $others end 0]) == $upright} continue
            foreach end [list [lindex $others 0] [lindex $others end]] {
                if {[lsearch -exact $ends $end] >= 0} {
                    return 1
                }
            }
        }
    }
    return 0
}

set misread 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $reroute [$net getName]]} continue
    set wire [$net getWire]
    if {$wire ne "NULL" && [misread_wire $wire]} {
        dict set reroute [$net getName] 1
        incr misread
    }
}
puts "repair: $misread nets routed again for the wire reader"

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

read_extraction repair
stage_report repair
set handle [open $::env(BUILD_DIR)/reports/repair.txt a]
puts $handle [format "\n%-24s %10d" "changed_cells" $changed_cells]
puts $handle [format "%-24s %10d" "rerouted_nets" $rerouted]
puts $handle [format "%-24s %10d" "rerouted_clock_nets" $clock_nets]
puts $handle [format "%-24s %10d" "rerouted_for_reader" $misread]
puts $handle [format "%-24s %10d" "antenna_violations" $violations]
close $handle
