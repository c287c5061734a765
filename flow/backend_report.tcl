# ==============================================================================
# backend_report.tcl
# Timing, clock tree and advance reports of back-end stages
# ==============================================================================

source /opt/signoff/sdc.tcl

# Arrival spread and latest arrival of each clock's sinks, in ns
proc clock_figures {clock corner} {
    set times {}
    dict for {name pins} [::clock_arrival::latencies] {
        if {$name ne $clock} continue
        dict for {pin corners} $pins {
            if {[dict exists $corners $corner]} {
                lappend times [expr {[dict get $corners $corner] * 1e9}]
            }
        }
    }
    if {$times eq {}} {
        return [list 0 0.0 0.0 0.0]
    }
    set low  [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    return [list [llength $times] $low $high [expr {$high - $low}]]
}

proc title {report text} {
    set handle [open $report a]
    puts $handle "\n$text"
    close $handle
}

# Worst setup slack from inv_ready to each unit's endpoints, at the slow
# corner. The cone reaches every lane clock gate and macro select.
proc advance_cone_report {report} {
    set paths [find_timing_paths -from [get_ports inv_ready] -path_delay max -scenes slow \
                   -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint]
    set units [dict create]
    foreach path $paths {
        set name [get_full_name [get_property $path endpoint]]
        if {![regexp {^(g_lane\\?\[[0-9]\\?\]\.u_lane|u_[a-z_]+[0-9]*)} $name unit]} {
            set unit other
        }
        regsub -all {\\} $unit {} unit
        regsub {^u_(frm|w|acc)[0-9]+$} $unit {u_\1} unit
        dict lappend units $unit [list [get_property $path slack] $name]
    }
    set handle [open $report a]
    puts $handle "\nAdvance cone from inv_ready by unit, slow corner"
    puts $handle [format "%-18s %9s %10s  %s" unit endpoints slack_ns worst_endpoint]
    foreach unit [lsort [dict keys $units]] {
        set ranked [lsort -real -index 0 [dict get $units $unit]]
        lassign [lindex $ranked 0] slack name
        puts $handle [format "%-18s %9d %10.3f  %s" $unit [llength $ranked] $slack $name]
    }
    close $handle
}

proc stage_report {stage} {
    # The SDC is read again after the caller's parasitics, as at sign-off,
    # so that the port budgets take the same clock arrival as reference
    read_sdc $::env(SDC_FILE)

    set report $::env(BUILD_DIR)/reports/$stage.txt
    set fields {slew capacitance fanout}
    set gates  [get_cells -filter "ref_name =~ sky130_fd_sc_hd__sdlclkp*"]
    set srams  [get_cells -filter "ref_name =~ sky130_sram_*"]

    # Utilization counts cells, taps and macros over the core
    set block [ord::get_db_block]
    set core  [$block getCoreArea]
    set used  0.0
    set cells 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] eq "CORE_SPACER"} continue
        set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
        incr cells
    }
    set utilization [expr {100.0 * $used / (double([$core dx]) * [$core dy])}]

    set summary [open $report w]
    puts $summary [format "%-24s %10.3f ns" "setup_wns (slow)" [expr {[sta::worst_slack_cmd max] * 1e9}]]
    puts $summary [format "%-24s %10.3f ns" "setup_tns (slow)" [expr {[sta::total_negative_slack_cmd max] * 1e9}]]
    puts $summary [format "%-24s %10.3f ns" "hold_wns (fast)"  [expr {[sta::worst_slack_cmd min] * 1e9}]]
    puts $summary [format "%-24s %10.3f ns" "hold_tns (fast)"  [expr {[sta::total_negative_slack_cmd min] * 1e9}]]
    puts $summary [format "%-24s %10.1f %%" "utilization"       $utilization]
    puts $summary [format "%-24s %10d"      "instances"         $cells]
    puts $summary [format "%-24s %10d"      "slew_violations"   [sta::max_slew_violation_count]]
    puts $summary [format "%-24s %10d"      "capacitance_violations" [sta::max_capacitance_violation_count]]
    puts $summary [format "%-24s %10d"      "advance_trunk_cells"    [llength [get_cells -quiet advance_trunk_*]]]

    # Sink arrivals, registers and macros, at each corner
    if {[info exists ::clock_tree_built] && $::clock_tree_built} {
        puts $summary ""
        puts $summary [format "%-8s %-6s %6s %10s %10s %10s" clock corner sinks earliest latest spread]
        foreach clock {clk clk_reg} {
            foreach corner {slow fast} {
                lassign [clock_figures $clock $corner] count low high spread
                puts $summary [format "%-8s %-6s %6d %10.3f %10.3f %10.3f" $clock $corner $count $low $high $spread]
            }
        }
    }
    close $summary

    if {[info exists ::clock_tree_built] && $::clock_tree_built} {
        title $report "Clock skew, slow corner"
        report_clock_skew -setup -scenes slow -digits 3 >> $report
        title $report "Clock skew, fast corner"
        report_clock_skew -hold -scenes fast -digits 3 >> $report
    }

    report_check_types -max_slew -max_capacitance -max_fanout -violators \
        > $::env(BUILD_DIR)/reports/${stage}_electrical.txt

    title $report "Clock gate enables"
    report_checks -path_delay max -scenes slow -fields $fields -digits 3 -group_path_count 3 \
        -to [get_pins -of_objects $gates -filter "lib_pin_name == GATE"] >> $report

    title $report "SRAM chip selects"
    report_checks -path_delay max -scenes slow -fields $fields -digits 3 -group_path_count 3 \
        -to [get_pins -of_objects $srams -filter "lib_pin_name =~ csb*"] >> $report

    title $report "Setup, slow corner"
    report_checks -path_delay max -scenes slow -fields $fields -digits 3 -group_path_count 3 >> $report

    title $report "Hold, fast corner"
    report_checks -path_delay min -scenes fast -fields $fields -digits 3 -group_path_count 3 >> $report

    advance_cone_report $report
}
