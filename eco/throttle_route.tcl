# ==============================================================================
# throttle_route.tcl
# Routes the throttle ECO's nets and mends their timing
# ==============================================================================

set reports     $::env(BUILD_DIR)/reports
set first_route $::env(BUILD_DIR)/eco_route.odb

# Child session: parasitics of the routed ECO at both corners. Extraction
# rewrites the order of the routed wires, and the detailed router then
# misreads wires that no edit touched, so it runs apart from routing.
if {[info exists ::env(ECO_EXTRACT)]} {
    read_db $first_route
    define_process_corner -ext_model_index 0 X
    foreach {corner rules} [list slow $::env(RCX_SLOW_RULES) fast $::env(RCX_FAST_RULES)] {
        extract_parasitics -ext_model_file $rules
        write_spef $::env(BUILD_DIR)/eco_route_$corner.spef
    }
    exit
}

set database $::env(ECO_EDIT_DB)
source $::env(FLOW_DIR)/open.tcl
source $::env(FLOW_DIR)/backend_report.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set block [ord::get_db_block]
set_placement_padding -masters $::env(TIE_CELL) -left 1 -right 1

# ------------------------------------------------------------------------------
# Helpers
# ------------------------------------------------------------------------------

proc cell_state {inst} {
    return [list [[$inst getMaster] getName] {*}[$inst getOrigin] [$inst getOrient]]
}

proc net_state {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    return [lsort $pins]
}

proc cell_states {} {
    set states [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set states [$inst getName] [cell_state $inst]
    }
    return $states
}

proc destroy_wires {names} {
    foreach name $names {
        set wire [[[ord::get_db_block] findNet $name] getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
}

# Only cells that are new or changed since states move; the rest stay locked
proc legalize_changes {states} {
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[dict exists $states $name] && [dict get $states $name] eq [cell_state $inst]
            && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_changes $states
}

# The base may carry placement faults of its own (a tie cell's padding), so
# only faults that name a cell that is new or changed since states stop here
proc check_changes {states} {
    set report $::env(BUILD_DIR)/reports/eco_placement.rpt
    file delete $report
    if {![catch {check_placement -verbose -report_file $report}]} return
    set handle [open $report]
    set faults [read $handle]
    close $handle
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[dict exists $states $name] && [dict get $states $name] eq [cell_state $inst]} continue
        if {[string first "\"$name\"" $faults] >= 0} {
            error "$name is placed illegally"
        }
    }
}

# Antenna violations on the named nets
proc antenna_violations {names} {
    set count 0
    foreach name $names {
        incr count [check_antennas -net $name]
    }
    return $count
}

# Detailed route; the antenna violations of the named nets are counted and
# mended afterwards by the flow's diode step (reroute.py), since
# repair_antennas of this OpenROAD version stopped with a segmentation fault
# in setDiodeLoc on run 34's ECO (nine violations)
proc route_and_mend {names} {
    set drc_report $::env(BUILD_DIR)/reports/eco_route_drc.rpt
    detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1
    set ::violations [antenna_violations $names]
}

# Worst setup and hold paths through the ECO's cells; returns both slacks
proc throttle_paths {report title} {
    set cells [get_cells {throttle_* u_ctrl.throttle_* u_ctrl.advance_logic* u_readout.throttle_*
        u_readout.inv_valid_stop_logic u_regs.status_throttle* u_regs.status_enable_logic u_regport.core_word_3_logic}]
    set outputs [get_pins -of_objects $cells -filter "direction == output"]
    set handle [open $report a]
    puts $handle "\n$title"
    close $handle
    report_checks -path_delay max -scenes slow -through $outputs -group_path_count 8 \
        -endpoint_path_count 1 -fields {slew cap} -digits 3 >> $report
    report_checks -path_delay min -scenes fast -through $outputs -group_path_count 8 \
        -endpoint_path_count 1 -digits 3 >> $report
    report_checks -path_delay max -scenes slow -from [get_ports {spare_in[0]}] -digits 3 >> $report
    advance_cone_report $report
    set slacks {}
    foreach {delay scene} {max slow min fast} {
        set worst 1e30
        foreach end [find_timing_paths -path_delay $delay -scenes $scene -through $outputs] {
            set worst [expr {min($worst, [get_property $end slack])}]
        }
        lappend slacks $worst
    }
    return $slacks
}

set cells_start [cell_states]

# ------------------------------------------------------------------------------
# Routes of the touched nets
# ------------------------------------------------------------------------------

set handle [open $reports/eco_nets.txt]
set touched [split [string trim [read $handle]] "\n"]
close $handle

# A session that starts from the database has no global routes, and its
# incremental router then leaves the new nets without guides (the detailed
# router left spare_in[0] open). A plain global route first gives every net
# guides and starts the router that the incremental steps use. The routed
# base leaves a few global cells over capacity, which stop the router
# (GRT-0116) unless congestion is allowed.
set_global_routing_layer_adjustment met1 $::env(LAYER_ADJUST_MET1)
set_global_routing_layer_adjustment met2 $::env(LAYER_ADJUST_MET2)
set_global_routing_layer_adjustment met3 $::env(LAYER_ADJUST_MET3)
set_global_routing_layer_adjustment met4 $::env(LAYER_ADJUST_MET4)
global_route -allow_congestion

global_route -start_incremental
destroy_wires $touched
global_route -end_incremental -allow_congestion
global_connect
route_and_mend $touched
write_db $first_route

# Every touched net with a driver and a load must have come out routed
set open {}
foreach name $touched {
    set net [$block findNet $name]
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
        lappend open $name
    }
}
if {$open ne {}} {
    error "nets not routed: $open"
}

# ------------------------------------------------------------------------------
# Timing of the throttle paths
# ------------------------------------------------------------------------------

set ::env(ECO_EXTRACT) 1
exec openroad -no_init -no_splash -threads $::env(THREADS) -exit [info script] \
    > $::env(BUILD_DIR)/logs/eco_extract.log 2>@1
unset ::env(ECO_EXTRACT)
read_spef -corner slow $::env(BUILD_DIR)/eco_route_slow.spef
read_spef -corner fast $::env(BUILD_DIR)/eco_route_fast.spef
read_sdc $::env(SDC_FILE)

set report $reports/eco_timing.txt
file delete $report
lassign [throttle_paths $report "Throttle paths, routed and extracted"] setup_slack hold_slack

# ------------------------------------------------------------------------------
# Timing repair as ECO edits
# ------------------------------------------------------------------------------

# Only where a throttle path misses. Repairs keep the clock tree and the
# macros, and every cell that they leave alone stays locked in place.
set repaired 0
if {$setup_slack < $::env(SETUP_MARGIN) || $hold_slack < $::env(HOLD_MARGIN)} {
    set cells_before [cell_states]
    set nets_before [dict create]
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        dict set nets_before [$net getName] [net_state $net]
    }

    # Setup by sizing alone: buffering builds trees from the global routes,
    # which stops with RSZ-0074 on nets of the routed base
    global_route -start_incremental
    if {$setup_slack < $::env(SETUP_MARGIN)} {
        repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -skip_buffering -skip_pin_swap \
            -skip_gate_cloning -skip_buffer_removal
    }
    if {$hold_slack < $::env(HOLD_MARGIN)} {
        repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
    }

    legalize_changes $cells_before

    # Nets of new, changed or moved cells, and nets whose pins changed
    set reroute [dict create]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq [cell_state $inst]} continue
        incr repaired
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
    destroy_wires [dict keys $reroute]
    global_route -end_incremental -allow_congestion
    global_connect
    route_and_mend [dict keys $reroute]
    throttle_paths $report "Throttle paths after repair, parasitics of the first route"
}

# ------------------------------------------------------------------------------
# Database
# ------------------------------------------------------------------------------

# Filler goes in after the diode step, in the flow's finish stage
check_changes $cells_start
global_connect
write_db $::env(ECO_ROUTED_DB)

# Cells that the repairs and antenna rounds changed after the ECO script
set changed 0
dict for {name state} [cell_states] {
    if {[string match "FILLER*" $name]} continue
    if {![dict exists $cells_start $name] || [dict get $cells_start $name] ne $state} {
        incr changed
    }
}
set handle [open $report a]
puts $handle [format "\n%-24s %10d" "route_cells_changed" $changed]
puts $handle [format "%-24s %10d" "repair_cells_changed" $repaired]
puts $handle [format "%-24s %10d" "antenna_violations" $::violations]
close $handle
