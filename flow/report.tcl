# ==============================================================================
# report.tcl
# Timing and area of one stage's database
# ==============================================================================

set stage    $::env(STAGE)
set database $::env(BUILD_DIR)/$stage.odb
source $::env(FLOW_DIR)/open.tcl
estimate_parasitics -placement

# The SDC is read again after the parasitics, as at sign-off
read_sdc $::env(SDC_FILE)

set report $::env(BUILD_DIR)/reports/$stage.txt
set gates  [get_cells -filter "ref_name =~ sky130_fd_sc_hd__sdlclkp*"]
set srams  [get_cells -filter "ref_name =~ sky130_sram_*"]
set fields {slew capacitance fanout}

# ------------------------------------------------------------------------------
# Summary
# ------------------------------------------------------------------------------

# Utilization counts cells, taps and macros over the core
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set used  0.0
set cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set used   [expr {$used + double([$master getWidth]) * [$master getHeight]}]
    incr cells
}
set utilization [expr {100.0 * $used / (double([$core dx]) * [$core dy])}]

# OpenSTA returns seconds
set setup_wns [expr {[sta::worst_slack_cmd max] * 1e9}]
set setup_tns [expr {[sta::total_negative_slack_cmd max] * 1e9}]
set hold_wns  [expr {[sta::worst_slack_cmd min] * 1e9}]
set hold_tns  [expr {[sta::total_negative_slack_cmd min] * 1e9}]

set summary [open $report w]
puts $summary [format "%-24s %10.3f ns" "setup_wns (slow)"       $setup_wns]
puts $summary [format "%-24s %10.3f ns" "setup_tns (slow)"       $setup_tns]
puts $summary [format "%-24s %10.3f ns" "hold_wns (fast)"        $hold_wns]
puts $summary [format "%-24s %10.3f ns" "hold_tns (fast)"        $hold_tns]
puts $summary [format "%-24s %10.1f %%"  "utilization"            $utilization]
puts $summary [format "%-24s %10d"      "instances"              $cells]
puts $summary [format "%-24s %10d"      "slew_violations"        [sta::max_slew_violation_count]]
puts $summary [format "%-24s %10d"      "capacitance_violations" [sta::max_capacitance_violation_count]]
puts $summary [format "%-24s %10d"      "advance_trunk_cells"    [llength [get_cells -quiet advance_trunk_*]]]
close $summary

report_check_types -max_slew -max_capacitance -max_fanout -violators \
    > $::env(BUILD_DIR)/reports/${stage}_electrical.txt

# ------------------------------------------------------------------------------
# Worst paths
# ------------------------------------------------------------------------------

proc title {report text} {
    set handle [open $report a]
    puts $handle "\n$text"
    close $handle
}

title $report "Clock gate enables"
report_checks -path_delay max -scenes slow -fields $fields -digits 3 \
    -to [get_pins -of_objects $gates -filter "lib_pin_name == GATE"] >> $report

title $report "SRAM chip selects"
report_checks -path_delay max -scenes slow -fields $fields -digits 3 \
    -to [get_pins -of_objects $srams -filter "lib_pin_name =~ csb*"] >> $report

title $report "Setup, slow corner"
report_checks -path_delay max -scenes slow -fields $fields -digits 3 >> $report

title $report "Hold, fast corner"
report_checks -path_delay min -scenes fast -fields $fields -digits 3 >> $report

source $::env(FLOW_DIR)/backend_report.tcl
advance_cone_report $report
