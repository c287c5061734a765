# ==============================================================================
# check_views_netlist.tcl
# Netlist and parasitics against sign-off's slow setup slack
# ==============================================================================

# Environment: NETLIST, SPEF and SDC (the hand-off views), CORNER_LIB and
# SRAM_LIBS (slow corner), SIGNOFF_REPORT, SIGNOFF_FIGURE, TOLERANCE (ns)
# and REPORT

set faults {}
set lines  {}

proc fault {text} {
    lappend ::faults $text
    lappend ::lines "FAULT $text"
}

proc finish {} {
    set verdict [expr {[llength $::faults] ? "FAIL" : "PASS"}]
    lappend ::lines "VIEWS NETLIST $verdict: $::env(NETLIST), [llength $::faults] faults"
    set file [open $::env(REPORT) w]
    puts $file [join $::lines \n]
    close $file
    puts [join $::lines \n]
    exit [expr {$verdict eq "PASS" ? 0 : 1}]
}

# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------

foreach name {NETLIST SPEF SDC CORNER_LIB SRAM_LIBS SIGNOFF_REPORT SIGNOFF_FIGURE TOLERANCE REPORT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "VIEWS NETLIST FAIL: $name is not set"
        exit 1
    }
}
foreach path [concat $::env(NETLIST) $::env(SPEF) $::env(SDC) $::env(CORNER_LIB) $::env(SRAM_LIBS) \
                     $::env(SIGNOFF_REPORT)] {
    if {![file readable $path]} {
        fault "missing $path"
    }
}
set tolerance $::env(TOLERANCE)
if {![string is double -strict $tolerance] || $tolerance < 0} {
    fault "tolerance $tolerance is not a figure"
}
if {[llength $faults]} {
    finish
}

# ------------------------------------------------------------------------------
# Sign-off figure
# ------------------------------------------------------------------------------

# The first "figures" table of report.json is the run's, one number a name
set file [open $::env(SIGNOFF_REPORT)]
set report [read $file]
close $file
set figure $::env(SIGNOFF_FIGURE)
set pattern "\"figures\"\\s*:\\s*\\{\[^\}\]*\"$figure\"\\s*:\\s*(\[^,\}\\s\]+)"
if {![regexp $pattern $report -> signoff_slack] || ![string is double -strict $signoff_slack]} {
    fault "no figure $figure in $::env(SIGNOFF_REPORT)"
    finish
}

# ------------------------------------------------------------------------------
# Netlist, parasitics, then constraints
# ------------------------------------------------------------------------------

read_liberty $::env(CORNER_LIB)
foreach lib $::env(SRAM_LIBS) {
    read_liberty $lib
}
read_verilog $::env(NETLIST)
if {[catch {link_design osc_slice} message]} {
    fault "netlist does not link: $message"
    finish
}

read_spef $::env(SPEF)
# A constraint that matches nothing only warns, so warnings fail the check
if {[catch {with_output_to_variable messages {read_sdc $::env(SDC)}} message]} {
    fault "constraints do not read: $message"
    finish
}
foreach line [split $messages \n] {
    if {[string match -nocase *warning* $line]} {
        fault "constraints: $line"
    }
}

# ------------------------------------------------------------------------------
# Setup at the slow corner
# ------------------------------------------------------------------------------

set slack [worst_slack -max]
set ends  [find_timing_paths -path_delay max -group_path_count 1]
set worst [lindex [lsort -real -index 0 [lmap end $ends {
    list [get_property $end slack] [get_full_name [get_property $end endpoint]]
}]] 0]

lappend lines [format "netlist setup slack %10.6f ns at %s" $slack [lindex $worst 1]]
lappend lines [format "sign-off %-20s %10.6f ns" $figure $signoff_slack]
set difference [expr {$slack - $signoff_slack}]
lappend lines [format "difference %.6f ns, tolerance %.3f ns" $difference $tolerance]
if {abs($difference) > $tolerance} {
    fault [format "setup slack %.6f ns differs from sign-off's %.6f ns by %.6f ns" $slack $signoff_slack $difference]
}

finish
