# ==============================================================================
# closure.tcl
# Timing and electrical closure on the routed database, routed incrementally
# ==============================================================================

# The last setup, slew and capacitance misses of the routed database are
# mended by a few named edits, each found by query on the parasitics
# extracted from the routed wires:
#   1. an output pin of an SRAM whose net comes near the pin's capacitance
#      limit gets a buffer beside the macro that drives the net's loads;
#   2. a clock buffer whose clock pins exceed the clock slew limit at the
#      typical corner is sized up within its family;
#   3. the driver of a signal net whose pins exceed the slew limit at the
#      slow corner is sized up within its family;
#   4. cells on the paths that miss setup in the functional mode are sized
#      within their family, one cell at a time, kept only where the worst and
#      the total negative slack improve;
#   5. an endpoint under the hold margin at the fast corner, in either
#      mode, gets a delay cell beside its pin where its setup slack allows;
#   6. a net on a path that still misses setup, whose wire alone takes more
#      than CLOSURE_WIRE_DELAY to the path's load, gets a repeater halfway
#      between its driver and that load;
#   7. an SRAM input over the slew limit gets a buffer beside the pin, and
#      the antenna diodes near the pin are removed;
#   8. a long signal net whose far pins still exceed the slew limit, and
#      whose setup slack can spare a cell delay, gets a repeater halfway.
#   9. a clock tap whose registers see the clock after the insertion limit
#      loses the delay cell just ahead of it;
#  10. a clock driver over the slew limit with no larger master gets a copy
#      beside it that takes half its loads (in step 2);
#  11. a clock gate whose enable misses setup gets a delay cell ahead of its
#      clock pin where its registers can take it (step 9b).
# Every edit keeps the netlist's logic, and no register moves. Only the nets
# whose pins change or move lose their wires and are routed again, so the
# rest of the routed design stays as it was. The stage runs three times,
# each pass on the result of the one before, where it sees the new routes.
# The second pass sizes no drivers (step 3) and gives repeaters instead. The
# third sizes drivers again and places no repeaters, so that a driver left
# weak in front of a second-pass repeater is judged once more.

# Extraction rewrites the order of the routed wires in the database, and the
# detailed router of this version then misreads some of the rewritten wires
# of nets that no edit touched (DRT-1010, non-orthogonal wire). Parasitics
# are therefore extracted in a session of their own (this script, with
# CLOSURE_EXTRACT set), and this session only reads them.

set corner_rules [list \
    slow $::env(RCX_SLOW_RULES) \
    fast $::env(RCX_FAST_RULES) \
    typ  $::env(RCX_TYP_RULES)]

proc extract_corners {tag} {
    define_process_corner -ext_model_index 0 X
    foreach {corner rules} $::corner_rules {
        extract_parasitics -ext_model_file $rules
        write_spef $::env(BUILD_DIR)/${tag}_$corner.spef
    }
}

set_thread_count $::env(THREADS)

# The stage runs in passes: each reads the database CLOSURE_FROM and writes
# CLOSURE_TO, so that a second pass sees the routes of the first
set from $::env(CLOSURE_FROM)
set to   $::env(CLOSURE_TO)

# The clock slew limit binds at the typical corner, which this child session
# times alone: it lists each clock driver whose clock pins exceed the limit
proc list_clock_drivers {tag} {
    read_spef $::env(BUILD_DIR)/${tag}_typ.spef
    set ::env(OSC_MODE) func
    set ::clock_tree_built 1
    read_sdc $::env(SDC_FILE)
    set drivers [dict create]
    foreach pin [get_pins -hierarchical */CLK*] {
        if {[get_property $pin slew_max] <= $::env(CLOSURE_CLOCK_SLEW)} continue
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq {}} continue
        foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
            dict incr drivers [[sta::sta_to_db_inst [get_cells -of_objects $driver]] getName]
        }
    }
    set handle [open $::env(BUILD_DIR)/reports/${::to}_clock_drivers.txt w]
    dict for {name count} $drivers {
        puts $handle "$name $count"
    }
    close $handle
}

# First child: parasitics of the routed database and the clock drivers
if {[info exists ::env(CLOSURE_EXTRACT)]} {
    read_liberty $::env(TYP_LIB)
    foreach sram $::env(SRAM_MASTERS) {
        read_liberty $::env(VIEW_DIR)/$sram.lib
    }
    read_db $::env(BUILD_DIR)/$from.odb
    extract_corners $from
    list_clock_drivers $from
    exit
}

# Hold child: the fast corner alone in one mode, as sign-off times hold; it
# lists the endpoints whose hold slack is under CLOSURE_HOLD_MARGIN
if {[info exists ::env(CLOSURE_HOLD)]} {
    read_liberty $::env(FAST_LIB)
    foreach sram $::env(SRAM_MASTERS) {
        read_liberty $::env(VIEW_DIR)/${sram}_fast.lib
    }
    read_db $::env(BUILD_DIR)/$from.odb
    read_spef $::env(BUILD_DIR)/${from}_fast.spef
    set ::env(OSC_MODE) $::env(CLOSURE_HOLD)
    set ::clock_tree_built 1
    read_sdc $::env(SDC_FILE)
    set handle [open $::env(BUILD_DIR)/reports/${to}_hold_$::env(CLOSURE_HOLD).txt w]
    foreach end [find_timing_paths -path_delay min -group_path_count 100000 \
                     -endpoint_path_count 1 -slack_max $::env(CLOSURE_HOLD_MARGIN)] {
        puts $handle "[get_full_name [$end pin]] [$end slack]"
    }
    close $handle
    exit
}

# Second child: the stage report of the result, in the flow's two-corner
# session like every other stage
if {[info exists ::env(CLOSURE_REPORT)]} {
    set database $::env(BUILD_DIR)/$to.odb
    source $::env(FLOW_DIR)/open.tcl
    source $::env(FLOW_DIR)/backend_report.tcl
    set ::clock_tree_built 1
    read_sdc $::env(SDC_FILE)
    extract_corners $to
    read_spef -corner slow $::env(BUILD_DIR)/${to}_slow.spef
    read_spef -corner fast $::env(BUILD_DIR)/${to}_fast.spef
    read_sdc $::env(SDC_FILE)
    stage_report $to
    exit
}

# ------------------------------------------------------------------------------
# Session: slow corner alone, functional mode
# ------------------------------------------------------------------------------

# Setup is mended as sign-off times it: the functional mode, one corner in
# the session, since the port budgets follow the mean clock arrival of the
# corner that is loaded
read_liberty $::env(SLOW_LIB)
foreach sram $::env(SRAM_MASTERS) {
    read_liberty $::env(VIEW_DIR)/$sram.lib
}
read_db $::env(BUILD_DIR)/$from.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock  met3-$::env(MAX_ROUTING_LAYER)
set_dont_use $::env(DONT_USE_CELLS)
set_placement_padding -masters $::env(TIE_CELL) -left 1 -right 1
set block [ord::get_db_block]

set ::env(CLOSURE_EXTRACT) 1
exec openroad -no_init -no_splash -threads $::env(THREADS) -exit [info script] \
    > $::env(BUILD_DIR)/logs/${to}_extract.log 2>@1
unset ::env(CLOSURE_EXTRACT)

foreach mode {func shift} {
    set ::env(CLOSURE_HOLD) $mode
    exec openroad -no_init -no_splash -threads $::env(THREADS) -exit [info script] \
        > $::env(BUILD_DIR)/logs/${to}_hold_$mode.log 2>@1
}
unset ::env(CLOSURE_HOLD)

# The port budgets take the register whose clock arrives nearest the mean as
# their reference, so the constraints are read after the parasitics, as
# sign-off reads them
read_spef $::env(BUILD_DIR)/${from}_slow.spef
set ::env(OSC_MODE) func
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

# ------------------------------------------------------------------------------
# Helpers
# ------------------------------------------------------------------------------

set edits [open $::env(BUILD_DIR)/reports/${to}_edits.txt w]
proc note {text} {
    puts $::edits $text
    flush $::edits
    puts "$::to: $text"
}

# A cell family is the master name without its drive suffix
proc family_of {master} {
    if {[regexp {^(.*)_([0-9]+)$} $master -> base drive]} {
        return [list $base $drive]
    }
    return {}
}

proc usable {name} {
    foreach pattern $::env(DONT_USE_CELLS) {
        if {[string match $pattern $name]} {
            return 0
        }
    }
    return 1
}

# A cell takes another master in place; the timer follows the database
proc resize {inst master} {
    $inst swapMaster [[ord::get_db] findMaster $master]
}

# Masters of the same family with a larger drive, smallest first
proc larger_masters {master} {
    set family [family_of $master]
    if {$family eq {}} {
        return {}
    }
    lassign $family base drive
    set found {}
    foreach cell [get_lib_cells -quiet */${base}_*] {
        set name [get_name $cell]
        set other [family_of $name]
        if {$other eq {} || [lindex $other 0] ne $base} continue
        if {[lindex $other 1] <= $drive || ![usable $name]} continue
        lappend found [list [lindex $other 1] $name]
    }
    return [lsort -unique [lmap entry [lsort -integer -index 0 $found] { lindex $entry 1 }]]
}

# A cell that touches a clock net is left alone by the data edits
proc on_clock {inst} {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
            return 1
        }
    }
    return 0
}

# A clock driver: a cell whose output drives a clock net. A register has
# its clock pin on a clock net but drives signal nets, so on_clock alone
# does not make it one.
proc drives_clock {inst} {
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
            return 1
        }
    }
    return 0
}

proc pin_centre {pin} {
    set box [[sta::sta_to_db_pin $pin] getBBox]
    return [list [expr {0.5 * ([$box xMin] + [$box xMax])}] [expr {0.5 * ([$box yMin] + [$box yMax])}]]
}

proc resizable {inst} {
    set master [$inst getMaster]
    if {[$master isBlock] || [$inst isDoNotTouch]} {
        return 0
    }
    if {[$inst getPlacementStatus] ni {PLACED LOCKED}} {
        return 0
    }
    set name [$master getName]
    if {[string match *diode* $name] || [string match *fill* $name] || [string match *tap* $name]} {
        return 0
    }
    return 1
}

proc setup_score {} {
    return [list [sta::worst_slack_cmd max] [sta::total_negative_slack_cmd max]]
}

# Pins named in the violator lines of a check report
proc violating_pins {command} {
    set file $::env(BUILD_DIR)/reports/${::to}_check.rpt
    {*}$command > $file
    set handle [open $file]
    set report [read $handle]
    close $handle
    set pins {}
    foreach line [split $report "\n"] {
        if {[regexp {^\s*(\S+)\s+[-0-9.e]+\s+[-0-9.e]+\s+[-0-9.e]+\s+\(VIOLATED\)} $line -> pin]} {
            lappend pins $pin
        }
    }
    return [lsort -unique $pins]
}

proc driver_inst {pin_name} {
    set pin [get_pins -quiet $pin_name]
    if {$pin eq {}} {
        return NULL
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq {}} {
        return NULL
    }
    foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
        return [sta::sta_to_db_inst [get_cells -of_objects $driver]]
    }
    return NULL
}

# A buffer leaves the netlist: its loads join its input net and both its
# pins are disconnected. The cell and its empty output net are destroyed
# only after detailed routing: destroyed during the incremental global
# route, such cells stopped it with a segmentation fault (run 33, and a
# trial pass on run 34 that took out 74 delay cells)
set loose_cells {}
proc bypass_buffer {cell} {
    set input_net [[$cell findITerm A] getNet]
    set output_net [[$cell findITerm X] getNet]
    foreach iterm [$output_net getITerms] {
        if {[$iterm getInst] eq $cell} continue
        $iterm disconnect
        $iterm connect $input_net
    }
    [$cell findITerm A] disconnect
    [$cell findITerm X] disconnect
    lappend ::loose_cells [list [$cell getName] [$output_net getName]]
}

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

global_route -start_incremental

# ------------------------------------------------------------------------------
# 1. SRAM outputs over their capacitance limit
# ------------------------------------------------------------------------------

# A session limit below the SRAM outputs' own finds the pins near it too,
# since the diodes and wires of the incremental route add load; the limit
# is then lifted above every cell's own, so that the cells' limits rule again
set_max_capacitance $::env(CLOSURE_SRAM_LOAD) [current_design]
set over_pins [violating_pins {report_check_types -max_capacitance -violators -max_count 1000000 -no_line_splits}]
set_max_capacitance 10.0 [current_design]
set sram_pins {}
foreach pin_name $over_pins {
    set pin [get_pins -quiet $pin_name]
    if {$pin eq {} || [get_property $pin direction] ne "output"} continue
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {[[$inst getMaster] isBlock]} {
        lappend sram_pins $pin_name
    }
}
note "capacitance: [llength $sram_pins] SRAM outputs over $::env(CLOSURE_SRAM_LOAD) pF at the slow corner"
set buffer_count 0
foreach pin_name $sram_pins {
    set pin [get_pins $pin_name]
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    set net [get_nets -of_objects $pin]
    set loads [get_pins -of_objects $net -filter "direction == input"]
    set loads [lmap load $loads { get_full_name $load }]
    if {$loads eq {}} continue
    set iterm [$inst findITerm [lindex [split $pin_name /] end]]
    set box [$iterm getBBox]
    set dbu [$block getDbUnitsPerMicron]
    set x [expr {0.5 * ([$box xMin] + [$box xMax]) / $dbu}]
    set y [expr {0.5 * ([$box yMin] + [$box yMax]) / $dbu}]
    set name "${to}_sram_buffer_$buffer_count"
    insert_buffer -buffer_cell $::env(CLOSURE_SRAM_BUFFER) -net [get_full_name $net] \
        -load_pins $loads -location [list $x $y] -buffer_name $name \
        -net_name "${name}_net"
    note "sram output: $pin_name drives $name ($::env(CLOSURE_SRAM_BUFFER)) for [llength $loads] loads"
    incr buffer_count
}

# ------------------------------------------------------------------------------
# 2. Clock buffers over the clock slew limit at the typical corner
# ------------------------------------------------------------------------------

set clock_drivers [dict create]
set handle [open $::env(BUILD_DIR)/reports/${to}_clock_drivers.txt]
foreach line [split [string trim [read $handle]] "\n"] {
    if {$line eq ""} continue
    # Database names keep their escapes: split at the last space only
    set cut [string last " " $line]
    dict set clock_drivers [string range $line 0 [expr {$cut - 1}]] [string range $line [expr {$cut + 1}] end]
}
close $handle
note "clock slew: [dict size $clock_drivers] clock drivers with pins over $::env(CLOSURE_CLOCK_SLEW) ns at the typical corner"
# A clock driver over the slow corner's slew limit with no larger master
# gets a copy beside it on its own input net, and the copy takes the half
# of the loads beyond the middle of their extent along the longer side, so
# that each drives half the routed wire. The count of cells to every sink
# stays the same. Run 34's clk_tree_buffer_011, a clkinv_16, drove 0.59 pF
# of a route round a macro and left five pins at 0.62 ns at the slow
# corner, over the 0.5 ns limit. The typical corner's list above only sizes.
proc split_clock_driver {inst} {
    global block to clock_copies
    set output_net [[$inst findITerm Y] getNet]
    if {$output_net eq "NULL"} {
        set output_net [[$inst findITerm X] getNet]
    }
    set loads {}
    set xs {}
    set ys {}
    foreach iterm [$output_net getITerms] {
        if {![$iterm isInputSignal]} continue
        lassign [$iterm getAvgXY] ok x y
        if {!$ok} {
            error "clock split: no position for a load of [$inst getName]"
        }
        lappend loads $iterm
        lappend xs $x
        lappend ys $y
    }
    if {[llength $loads] < 2} {
        return 0
    }
    set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set values [expr {$dx >= $dy ? $xs : $ys}]
    set middle [expr {([tcl::mathfunc::max {*}$values] + [tcl::mathfunc::min {*}$values]) / 2.0}]
    set moved {}
    foreach iterm $loads value $values {
        if {$value > $middle} {
            lappend moved $iterm
        }
    }
    if {![llength $moved] || [llength $moved] == [llength $loads]} {
        return 0
    }
    set name "${to}_clock_copy_$clock_copies"
    incr clock_copies
    set copy [odb::dbInst_create $block [$inst getMaster] $name]
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            [$copy findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
        }
    }
    set net [odb::dbNet_create $block "${name}_net"]
    $net setSigType CLOCK
    foreach iterm [$copy getITerms] {
        if {[$iterm isOutputSignal]} {
            $iterm connect $net
        }
    }
    foreach iterm $moved {
        $iterm disconnect
        $iterm connect $net
    }
    $copy setLocation {*}[$inst getLocation]
    $copy setPlacementStatus PLACED
    note "clock split: $name beside [$inst getName] ([[$inst getMaster] getName]) takes [llength $moved] of its [llength $loads] loads"
    return 1
}
set clock_copies 0

foreach name [lsort [dict keys $clock_drivers]] {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || ![resizable $inst]} continue
    set larger [larger_masters [[$inst getMaster] getName]]
    if {$larger eq {}} {
        note "clock slew: $name ([[$inst getMaster] getName]) has no larger master, [dict get $clock_drivers $name] pins over"
        continue
    }
    set master [lindex $larger end]
    note "clock slew: $name [[$inst getMaster] getName] -> $master, [dict get $clock_drivers $name] pins over"
    resize $inst $master
}

# The same at the slow corner's slew limit, which the typical corner's
# list above need not hold: a clock driver over it is sized up within its
# family, or split where it has no larger master
set split_done [dict create]
foreach pin_name [violating_pins {report_check_types -max_slew -violators -max_count 1000000 -no_line_splits}] {
    set driver [driver_inst $pin_name]
    if {$driver eq "NULL" || ![resizable $driver] || ![drives_clock $driver]} continue
    if {[dict exists $split_done [$driver getName]]} continue
    dict set split_done [$driver getName] 1
    set larger [larger_masters [[$driver getMaster] getName]]
    if {$larger ne {}} {
        note "clock slew, slow corner: [$driver getName] [[$driver getMaster] getName] -> [lindex $larger end], $pin_name over"
        resize $driver [lindex $larger end]
    } else {
        note "clock slew, slow corner: [$driver getName] ([[$driver getMaster] getName]) has no larger master, $pin_name over"
        split_clock_driver $driver
    }
}

# ------------------------------------------------------------------------------
# 3. Signal nets over the slew limit at the slow corner
# ------------------------------------------------------------------------------

set slew_pins [violating_pins {report_check_types -max_slew -violators -max_count 1000000 -no_line_splits}]
note "signal slew: [llength $slew_pins] pins over their limit at the slow corner"
set slew_drivers [dict create]
foreach pin_name $slew_pins {
    set driver [driver_inst $pin_name]
    if {$driver eq "NULL" || ![resizable $driver] || [on_clock $driver]} continue
    dict set slew_drivers [$driver getName] $driver
}
# Sizing moves the larger cell and routes its nets again, and a new route
# can come out slower than the one that the sizing was judged on, so a
# later pass leaves drivers alone and gives such nets repeaters instead
if {!$::env(CLOSURE_SIZE_DRIVERS)} {
    set slew_drivers [dict create]
    note "signal slew: drivers are not sized in this pass"
}
set before_count [sta::max_slew_violation_count]
foreach name [lsort [dict keys $slew_drivers]] {
    set inst [dict get $slew_drivers $name]
    set old [[$inst getMaster] getName]
    set best $old
    set best_count [sta::max_slew_violation_count]
    set best_score [setup_score]
    foreach master [larger_masters $old] {
        resize $inst $master
        set count [sta::max_slew_violation_count]
        set score [setup_score]
        if {$count < $best_count && [lindex $score 0] >= [lindex $best_score 0] - 1e-12} {
            set best $master
            set best_count $count
            set best_score $score
        }
    }
    resize $inst $best
    if {$best ne $old} {
        note "signal slew: $name $old -> $best"
    }
}
note "signal slew: [sta::max_slew_violation_count] slow-corner slew violations left of $before_count"

# ------------------------------------------------------------------------------
# 4. Setup by sizing on the failing paths
# ------------------------------------------------------------------------------

set margin $::env(CLOSURE_SETUP_MARGIN)
for {set pass 1} {$pass <= $::env(CLOSURE_PASSES)} {incr pass} {
    # The cells of the paths are listed first: a cell change frees the paths
    set ends [find_timing_paths -path_delay max -group_path_count 100 \
                  -endpoint_path_count 1 -slack_max $margin -sort_by_slack]
    if {$ends eq {}} break
    set candidates {}
    foreach end $ends {
        foreach pin [[$end path] pins] {
            if {[get_property $pin direction] ne "output"} continue
            set cell [get_cells -quiet -of_objects $pin]
            if {$cell eq {}} continue
            set inst [sta::sta_to_db_inst $cell]
            if {$inst ni $candidates} {
                lappend candidates $inst
            }
        }
    }
    set changed 0
    foreach inst $candidates {
        set name [$inst getName]
        if {![resizable $inst] || [on_clock $inst]} continue
        if {[[$inst getMaster] isSequential]} continue
        set old [[$inst getMaster] getName]
        set best $old
        set best_score [setup_score]
        foreach master [larger_masters $old] {
            resize $inst $master
            set score [setup_score]
            if {[lindex $score 0] > [lindex $best_score 0] + 1e-13
                || ([lindex $score 0] >= [lindex $best_score 0] - 1e-13
                    && [lindex $score 1] > [lindex $best_score 1] + 1e-12)} {
                set best $master
                set best_score $score
            }
        }
        resize $inst $best
        if {$best ne $old} {
            incr changed
            note [format "setup pass %d: %s %s -> %s, wns %.3f ns" $pass $name $old $best \
                      [expr {[lindex $best_score 0] * 1e9}]]
        }
    }
    if {$changed == 0} break
}
note [format "setup: wns %.3f ns, tns %.3f ns" \
          [expr {[sta::worst_slack_cmd max] * 1e9}] [expr {[sta::total_negative_slack_cmd max] * 1e9}]]

# ------------------------------------------------------------------------------
# 5. Hold at the fast corner
# ------------------------------------------------------------------------------

# Endpoints under CLOSURE_HOLD_MARGIN at ff_n40C_1v95, in either mode, get a
# delay cell beside the endpoint pin where their setup slack at the slow
# corner can spare CLOSURE_HOLD_SETUP_ROOM. The cell delays only the one
# endpoint, so no other path loses setup slack.
set hold_slacks [dict create]
foreach mode {func shift} {
    set handle [open $::env(BUILD_DIR)/reports/${to}_hold_$mode.txt]
    foreach line [split [string trim [read $handle]] "\n"] {
        if {$line eq ""} continue
        set cut [string last " " $line]
        set pin_name [string range $line 0 [expr {$cut - 1}]]
        set slack [string range $line [expr {$cut + 1}] end]
        if {![dict exists $hold_slacks $pin_name] || $slack < [dict get $hold_slacks $pin_name]} {
            dict set hold_slacks $pin_name $slack
        }
    }
    close $handle
}
note "hold: [dict size $hold_slacks] endpoints under $::env(CLOSURE_HOLD_MARGIN) ns at the fast corner"
set hold_count 0
foreach pin_name [lsort [dict keys $hold_slacks]] {
    set pin [get_pins -quiet $pin_name]
    if {$pin eq {}} {
        note "hold: $pin_name left, not an instance pin"
        continue
    }
    set setup [get_property $pin slack_max]
    if {![string is double -strict $setup] || $setup < $::env(CLOSURE_HOLD_SETUP_ROOM)} {
        note "hold: $pin_name left, setup slack $setup"
        continue
    }
    set net [get_nets -of_objects $pin]
    lassign [pin_centre $pin] px py
    set dbu [$block getDbUnitsPerMicron]
    set name "${to}_hold_cell_$hold_count"
    insert_buffer -buffer_cell $::env(CLOSURE_HOLD_CELL) -net [get_full_name $net] \
        -load_pins [list $pin_name] -location [list [expr {$px / $dbu}] [expr {$py / $dbu}]] \
        -buffer_name $name -net_name "${name}_net"
    note [format "hold: %s before %s, hold slack %.4f ns, setup slack %.3f ns" \
              $name $pin_name [expr {[dict get $hold_slacks $pin_name] * 1e9}] $setup]
    incr hold_count
}

# ------------------------------------------------------------------------------
# 6. Repeaters on failing setup paths whose wires are slow
# ------------------------------------------------------------------------------

# Where a path that still misses setup crosses a net whose wire alone takes
# more than CLOSURE_WIRE_DELAY from its driver to the path's load, the wire
# is long and resistive, and a repeater halfway between the driver and that
# load saves more than its own delay. It takes the path's load and every
# load near it. The wire delay is the load's latest arrival less the
# driver's, for the worse of the rising and falling edges.
proc wire_delay {driver load} {
    set worst -1.0
    foreach edge {rise fall} {
        set from [get_property $driver arrival_max_$edge]
        set to [get_property $load arrival_max_$edge]
        if {![string is double -strict $from] || ![string is double -strict $to]} continue
        if {$to - $from > $worst} {
            set worst [expr {$to - $from}]
        }
    }
    return $worst
}

proc slow_wires {margin limit} {
    set found [dict create]
    set pairs [dict create]
    set ends [find_timing_paths -path_delay max -group_path_count 100 \
                  -endpoint_path_count 1 -slack_max $margin -sort_by_slack]
    foreach end $ends {
        # The path's pins run from the endpoint back to the clock source:
        # the data ends at the launching register's or macro's clock pin
        set index 0
        foreach pin [[$end path] pins] {
            incr index
            set cell [get_cells -quiet -of_objects $pin]
            if {$cell eq {}} continue
            if {[get_property $pin direction] ne "input"} continue
            set master [[sta::sta_to_db_inst $cell] getMaster]
            if {$index > 1 && ([$master isSequential] || [$master isBlock])} break
            set net [get_nets -quiet -of_objects $pin]
            if {$net eq {} || $net eq "NULL" || [dict exists $pairs [get_full_name $net]]} continue
            if {[[sta::sta_to_db_net $net] getSigType] ne "SIGNAL"} continue
            set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
            if {[llength $driver] != 1} continue
            dict set pairs [get_full_name $net] [list [get_full_name $driver] [get_full_name $pin]]
        }
    }
    # Arrivals are read only once every path is listed: reading them can
    # search the timing graph again and free the paths found above
    dict for {net pair} $pairs {
        lassign $pair driver load
        set delay [wire_delay [get_pins $driver] [get_pins $load]]
        if {$delay > $limit} {
            dict set found $net [list $load $delay]
        }
    }
    return $found
}

set wire_nets [slow_wires $margin $::env(CLOSURE_WIRE_DELAY)]
note "wire repeaters: [dict size $wire_nets] nets on failing setup paths with a wire over $::env(CLOSURE_WIRE_DELAY) ns"
set dbu [$block getDbUnitsPerMicron]
set reach [expr {$::env(CLOSURE_REPEATER_REACH) * $dbu}]
set wire_count 0
foreach net_name [lsort [dict keys $wire_nets]] {
    lassign [dict get $wire_nets $net_name] load_name delay
    set net [get_nets $net_name]
    set driver [get_pins -of_objects $net -filter "direction == output"]
    lassign [pin_centre [get_pins $load_name]] lx ly
    set far {}
    foreach load [get_pins -of_objects $net -filter "direction == input"] {
        lassign [pin_centre $load] x y
        if {abs($x - $lx) + abs($y - $ly) <= $reach} {
            lappend far [get_full_name $load]
        }
    }
    lassign [pin_centre $driver] dx dy
    set x [expr {0.5 * ($dx + $lx) / $dbu}]
    set y [expr {0.5 * ($dy + $ly) / $dbu}]
    set name "${to}_wire_repeater_$wire_count"
    insert_buffer -buffer_cell $::env(CLOSURE_REPEATER) -net $net_name \
        -load_pins $far -location [list $x $y] -buffer_name $name \
        -net_name "${name}_net"
    note [format "wire repeaters: %s takes %d of the loads of %s at (%.1f, %.1f), wire %.3f ns to %s" \
              $name [llength $far] $net_name $x $y $delay $load_name]
    incr wire_count
}

# ------------------------------------------------------------------------------
# 7. SRAM inputs and 8. long signal nets whose far pins exceed the slew limit
# ------------------------------------------------------------------------------

# Where the driver is already the largest of its family, the wire itself
# slows the far pins. A repeater halfway between the driver and the far pins
# takes those pins and every pin near them (their antenna diodes). The
# parasitics of a split net are unknown until it is routed again, so only
# nets with setup slack to spare get a repeater, and this step comes last.
set slew_pins [violating_pins {report_check_types -max_slew -violators -max_count 1000000 -no_line_splits}]
set far_nets [dict create]
foreach pin_name $slew_pins {
    set pin [get_pins -quiet $pin_name]
    if {$pin eq {} || [get_property $pin direction] ne "input"} continue
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq {}} continue
    if {[[sta::sta_to_db_net $net] getSigType] ne "SIGNAL"} continue
    dict lappend far_nets [get_full_name $net] $pin
}
note "repeaters: [dict size $far_nets] signal nets with pins over the slew limit"

# An SRAM input with its antenna diodes on a long net: the diodes that the
# antenna repair gave the macro's small gate area load the whole net (83 on
# one chip select in run 18). A buffer beside the pin takes the pin alone,
# so that the long net ends on a cell's gate and the diodes near the pin
# can go. The net before the buffer keeps its route, so the slack that it
# needs is only the buffer's own delay. The diodes are disconnected here and
# removed only after the last antenna repair, which crashed on diodes
# removed while the incremental global route was open.
proc sram_input {pin} {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    return [[$inst getMaster] isBlock]
}
proc is_diode {pin} {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    return [string match *diode* [[$inst getMaster] getName]]
}

set sram_pin_count 0
set loose_diodes {}
foreach net_name [lsort [dict keys $far_nets]] {
    set slow_pins [dict get $far_nets $net_name]
    set sram_pins {}
    set other_pins 0
    foreach pin $slow_pins {
        if {[sram_input $pin]} {
            lappend sram_pins $pin
        } elseif {![is_diode $pin]} {
            incr other_pins
        }
    }
    if {$sram_pins eq {} || $other_pins > 0} continue
    dict unset far_nets $net_name
    set net [get_nets -of_objects [lindex $slow_pins 0]]
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} continue
    set slack [get_property $driver slack_max]
    if {$slack < $::env(CLOSURE_SRAM_PIN_SLACK)} {
        note [format "sram inputs: %s left, setup slack %.3f ns" $net_name $slack]
        continue
    }
    foreach pin $sram_pins {
        lassign [pin_centre $pin] px py
        set diodes {}
        foreach load [get_pins -of_objects $net -filter "direction == input"] {
            if {![is_diode $load]} continue
            lassign [pin_centre $load] x y
            if {abs($x - $px) + abs($y - $py) <= $reach} {
                lappend diodes [sta::sta_to_db_inst [get_cells -of_objects $load]]
            }
        }
        foreach inst $diodes {
            [$inst findITerm DIODE] disconnect
            lappend loose_diodes [$inst getName]
        }
        set name "${to}_sram_input_buffer_$sram_pin_count"
        insert_buffer -buffer_cell $::env(CLOSURE_SRAM_INPUT_BUFFER) -net $net_name \
            -load_pins [list [get_full_name $pin]] -location [list [expr {$px / $dbu}] [expr {$py / $dbu}]] \
            -buffer_name $name -net_name "${name}_net"
        note [format "sram inputs: %s drives %s, %d diodes removed, setup slack %.3f ns" \
                  $name [get_full_name $pin] [llength $diodes] $slack]
        incr sram_pin_count
    }
}

set repeater_count 0
foreach net_name [lsort [dict keys $far_nets]] {
    set slow_pins [dict get $far_nets $net_name]
    set net [get_nets -of_objects [lindex $slow_pins 0]]
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} continue
    set slack [get_property $driver slack_max]
    if {$slack < $::env(CLOSURE_REPEATER_SLACK)} {
        note [format "repeaters: %s left, setup slack %.3f ns" $net_name $slack]
        continue
    }
    # The far pins: the slow ones and every load near one of them
    set centres [lmap pin $slow_pins { pin_centre $pin }]
    set far {}
    set sum_x 0.0
    set sum_y 0.0
    foreach load [get_pins -of_objects $net -filter "direction == input"] {
        lassign [pin_centre $load] x y
        foreach centre $centres {
            lassign $centre cx cy
            if {abs($x - $cx) + abs($y - $cy) <= $reach} {
                lappend far [get_full_name $load]
                set sum_x [expr {$sum_x + $x}]
                set sum_y [expr {$sum_y + $y}]
                break
            }
        }
    }
    if {$far eq {}} continue
    lassign [pin_centre $driver] dx dy
    set x [expr {0.5 * ($dx + $sum_x / [llength $far]) / $dbu}]
    set y [expr {0.5 * ($dy + $sum_y / [llength $far]) / $dbu}]
    set name "${to}_repeater_$repeater_count"
    insert_buffer -buffer_cell $::env(CLOSURE_REPEATER) -net $net_name \
        -load_pins $far -location [list $x $y] -buffer_name $name \
        -net_name "${name}_net"
    note [format "repeaters: %s takes %d of the loads of %s at (%.1f, %.1f), setup slack %.3f ns" \
              $name [llength $far] $net_name $x $y $slack]
    incr repeater_count
}

# ------------------------------------------------------------------------------
# 9. Clock taps over the insertion limit
# ------------------------------------------------------------------------------

# The taps were balanced on the global routes, and a few of those with delay
# cells come out of detailed routing later than the latest tap without
# one. Such a tap loses the delay cell just ahead of it where the setup
# slack at its sinks covers that cell's delay.
# Taking a delay cell out lowers the insertion delay only where its tap
# comes later than the latest tap without one. Run 33's whole tree came out
# of detailed routing over the limit, and the rule took a delay cell from
# every tap with setup slack: 485 clock nets changed at once, the
# incremental global route stopped with a segmentation fault, and the
# latest tap, which has no delay cell, would not have moved. The limit is
# therefore the latest arrival below a tap without a delay cell, where that
# is above CLOSURE_INSERTION_LIMIT.
# A pass that split a clock driver judges no tap: the new nets have no
# parasitics yet, so every arrival below them reads early. In a trial pass
# on run 34 the split lowered the latest undelayed tap to 3.725 ns on that
# estimate, 74 delay cells came out, and the routed result had 0.98 ns of
# sink spread. The next pass judges the taps on the new routes.
set judge_taps [expr {$clock_copies == 0}]
if {!$judge_taps} {
    note "insertion: $clock_copies clock drivers split in this pass, taps not judged"
}
source $::env(FLOW_DIR)/balance.tcl
balance_setup
set tap_latest {}
set tap_cell {}
set floor 0.0
set floor_tap ""
foreach tap $balance_taps_list sinks $balance_sinks {
    set latest 0.0
    foreach sink $sinks {
        set latest [expr {max($latest, [get_property $sink arrival_max_rise])}]
    }
    set input [get_pins -of_objects $tap -filter "lib_pin_name == CLK || lib_pin_name == A"]
    set driver [get_pins -of_objects [get_nets -of_objects $input] -filter "direction == output"]
    set cell [sta::sta_to_db_inst [get_cells -of_objects $driver]]
    lappend tap_latest $latest
    lappend tap_cell $cell
    if {![string match clock_balance* [$cell getName]] && $latest > $floor} {
        set floor $latest
        set floor_tap [get_full_name $tap]
    }
}
set limit [expr {max($::env(CLOSURE_INSERTION_LIMIT), $floor)}]
note [format "insertion: latest tap without a delay cell %s at %.3f ns, limit %.3f ns" \
          $floor_tap $floor $limit]
set trimmed 0
set tap_after {}
foreach tap $balance_taps_list sinks $balance_sinks latest $tap_latest cell $tap_cell {
    lappend tap_after $latest
    if {!$judge_taps || $latest <= $limit} continue
    set input [get_pins -of_objects $tap -filter "lib_pin_name == CLK || lib_pin_name == A"]
    set driver [get_pins -of_objects [get_nets -of_objects $input] -filter "direction == output"]
    if {![string match clock_balance* [$cell getName]]} {
        note [format "insertion: %s at %.3f ns has no delay cell ahead" [get_full_name $tap] $latest]
        continue
    }
    set cell_input [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction == input"]
    set delay [expr {[get_property $driver arrival_max_rise] - [get_property $cell_input arrival_max_rise]}]
    # The cell delays the tap's own enable check as much as its registers:
    # a clock gate's GATE pin counts with the sinks' inputs
    set slack 1e30
    set pins [get_pins -quiet -of_objects $tap -filter "lib_pin_name == GATE"]
    foreach sink $sinks {
        lappend pins {*}[get_pins -of_objects [get_cells -of_objects $sink] -filter "direction == input"]
    }
    foreach pin $pins {
        set pin_slack [get_property $pin slack_max]
        if {[string is double -strict $pin_slack]} {
            set slack [expr {min($slack, $pin_slack)}]
        }
    }
    if {$slack < $delay + $::env(CLOSURE_SETUP_MARGIN)} {
        note [format "insertion: %s at %.3f ns kept, setup slack %.3f ns at the tap and its sinks" [get_full_name $tap] $latest $slack]
        continue
    }
    note [format "insertion: %s at %.3f ns loses %s (%.3f ns), setup slack %.3f ns at the tap and its sinks" \
              [get_full_name $tap] $latest [$cell getName] $delay $slack]
    bypass_buffer $cell
    lset tap_after end [expr {$latest - $delay}]
    incr trimmed
}
note "insertion: $trimmed delay cells removed"

# A tap whose registers' mean arrival trails the latest tap of its tree by
# more than CLOSURE_BALANCE_DEFICIT gets a delay cell for each BALANCE_STEP
# of its deficit, rounded down. A split driver's taps come early after it:
# in run 35 the split of clk_tree_buffer_011 brought its taps, balanced
# with delay cells before, 0.36 ns ahead, and the sink spread went from
# 0.58 to 0.93 ns. Balancing every tap afresh, as the global-route stage
# does, would have put 336 delay cells on the tree, whose clock power the
# idle power limit does not leave room for. Only the passes in
# CLOSURE_BALANCE_PASSES take this step: after the gate step the latest
# taps are the skewed gates, and in run 35's third pass the step, measured
# against them, asked for 922 delay cells.
if {$judge_taps && $to in $::env(CLOSURE_BALANCE_PASSES)} {
    set means {}
    set target [dict create]
    foreach sinks $balance_sinks tree $balance_trees {
        set mean [mean_arrival $sinks]
        lappend means $mean
        if {![dict exists $target $tree] || [dict get $target $tree] < $mean} {
            dict set target $tree $mean
        }
    }
    set dbu [$block getDbUnitsPerMicron]
    set balanced 0
    foreach tap $balance_taps_list mean $means tree $balance_trees {
        set deficit [expr {[dict get $target $tree] - $mean}]
        if {$deficit <= $::env(CLOSURE_BALANCE_DEFICIT)} continue
        set count [expr {int(floor($deficit / $::env(BALANCE_STEP)))}]
        set input [get_pins -of_objects $tap -filter "lib_pin_name == CLK || lib_pin_name == A"]
        set box [[sta::sta_to_db_inst $tap] getBBox]
        set x [expr {double([$box xMin]) / $dbu}]
        set y [expr {double([$box yMin]) / $dbu}]
        for {set cell 0} {$cell < $count} {incr cell} {
            insert_buffer -buffer_cell $::env(DELAY_CELL) -load_pins [list $input] \
                -location [list $x $y] -buffer_name clock_balance -net_name clock_balance_net
        }
        note [format "balance: %s trails by %.3f ns, %d delay cells" [get_full_name $tap] $deficit $count]
        incr balanced $count
    }
    note "balance: $balanced delay cells ahead of early taps"
}

# ------------------------------------------------------------------------------
# 9b. Clock gates whose enable has too little setup slack
# ------------------------------------------------------------------------------

# A clock gate is a tap of the top tree, about 1 ns ahead of the registers
# that the port budgets count from, and the enables formed from inv_ready
# end at such gates (run 34: eight gate enables 38 ps short at most). A
# gate whose enable has less than CLOSURE_GATE_SKEW_SLACK of setup slack
# gets up to CLOSURE_GATE_SKEW_COUNT delay cells ahead of its clock pin,
# until it has that slack, where its registers can take them: their latest
# arrival plus the cells stays within CLOSURE_GATE_SKEW_OVER of the latest
# tap without a delay cell, and the setup slack of the paths that they
# launch covers the cells with the margin. On a trial pass the worst gate's
# registers were 0.144 ns below that tap, less than one cell; the allowance
# lets the insertion delay, already over its target, and the spread grow
# by at most that much.
# The slack is kept for the throttle ECO, which adds a gate and its diodes
# to the decision (on run 34 it took 0.13 ns from the accumulator's map
# gate). Hold into those registers is mended by the next pass's hold step,
# so only the passes in CLOSURE_GATE_SKEW_PASSES take this step.
set skewed 0
if {$judge_taps && $to in $::env(CLOSURE_GATE_SKEW_PASSES)} {
    # A tap that lost its delay cell above counts with its new arrival
    set tap_index [dict create]
    foreach tap $balance_taps_list sinks $balance_sinks latest $tap_after {
        dict set tap_index [get_full_name $tap] [list $sinks $latest]
    }
    # The path ends are read out before the first edit: an edit leaves
    # them stale (a trial stopped in the second gate with an index fault)
    set failing {}
    foreach end [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
                     -slack_max $::env(CLOSURE_GATE_SKEW_SLACK)] {
        lappend failing [get_full_name [$end pin]]
    }
    foreach pin_name $failing {
        # Ports end paths too, and have no pin of a cell
        set pin [get_pins -quiet $pin_name]
        if {$pin eq {} || [get_property $pin lib_pin_name] ne "GATE"} continue
        set slack [get_property $pin slack_max]
        set gate [get_cells -of_objects $pin]
        set gate_name [get_full_name $gate]
        if {![dict exists $tap_index $gate_name]} continue
        lassign [dict get $tap_index $gate_name] sinks latest
        set clock_pin [get_pins -of_objects $gate -filter "lib_pin_name == CLK"]
        set launch 1e30
        foreach sink $sinks {
            foreach output [get_pins -of_objects [get_cells -of_objects $sink] -filter "direction == output"] {
                set output_slack [get_property $output slack_max]
                if {[string is double -strict $output_slack]} {
                    set launch [expr {min($launch, $output_slack)}]
                }
            }
        }
        set dbu [$block getDbUnitsPerMicron]
        set box [[sta::sta_to_db_inst $gate] getBBox]
        set x [expr {double([$box xMin]) / $dbu}]
        set y [expr {double([$box yMin]) / $dbu}]
        set total 0.0
        set kept {}
        set reason [format "at most %d cells" $::env(CLOSURE_GATE_SKEW_COUNT)]
        for {set count 0} {$count < $::env(CLOSURE_GATE_SKEW_COUNT)} {incr count} {
            if {$slack + $total >= $::env(CLOSURE_GATE_SKEW_SLACK)} {
                set reason "slack reached"
                break
            }
            set before [get_property $clock_pin arrival_max_rise]
            insert_buffer -buffer_cell $::env(DELAY_CELL) -load_pins [list $clock_pin] \
                -location [list $x $y] -buffer_name ${to}_gate_skew -net_name ${to}_gate_skew_net
            set delay [expr {[get_property $clock_pin arrival_max_rise] - $before}]
            set cell [sta::sta_to_db_inst [get_cells -of_objects [get_pins -of_objects \
                [get_nets -of_objects $clock_pin] -filter "direction == output"]]]
            if {$latest + $total + $delay > $limit + $::env(CLOSURE_GATE_SKEW_OVER)
                || $launch < $total + $delay + $::env(CLOSURE_SETUP_MARGIN)} {
                bypass_buffer $cell
                set reason [format "registers latest %.3f ns, launch slack %.3f ns" $latest $launch]
                break
            }
            set total [expr {$total + $delay}]
            lappend kept [$cell getName]
            incr skewed
        }
        note [format "gate skew: %s (enable slack %.3f ns) gets %d cells, %.3f ns (%s; limit %.3f ns)" \
                  $gate_name $slack [llength $kept] $total $reason $limit]
    }
}
note "gate skew: $skewed delay cells ahead of gates"

# ------------------------------------------------------------------------------
# Legalize: only new and resized cells move
# ------------------------------------------------------------------------------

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
foreach name [lsort [dict keys $reroute]] {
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
note "$changed_cells cells changed, $rerouted nets to route again, $clock_nets of them clock nets"

global_route -end_incremental \
    -congestion_report_file $::env(BUILD_DIR)/reports/${to}_congestion.rpt
global_connect

# ------------------------------------------------------------------------------
# Detailed route and antennas
# ------------------------------------------------------------------------------

set drc_report $::env(BUILD_DIR)/reports/${to}_drc.rpt
detailed_route \
    -output_drc           $drc_report \
    -droute_end_iter      64 \
    -verbose              1

set antenna_report $::env(BUILD_DIR)/reports/${to}_antennas.txt
set violations [check_antennas -report_file $antenna_report]
for {set round 0} {$violations > 0 && $round < $::env(CLOSURE_ANTENNA_ROUNDS)} {incr round} {
    repair_antennas $::env(DIODE_CELL) -iterations 1 -ratio_margin $::env(ANTENNA_MARGIN)
    detailed_placement
    global_connect
    detailed_route \
        -output_drc           $drc_report \
        -droute_end_iter      64 \
        -verbose              1
    set violations [check_antennas -report_file $antenna_report]
}
foreach name $loose_diodes {
    odb::dbInst_destroy [$block findInst $name]
}
note "[llength $loose_diodes] disconnected diodes removed"
foreach entry $loose_cells {
    lassign $entry name net_name
    odb::dbInst_destroy [$block findInst $name]
    odb::dbNet_destroy [$block findNet $net_name]
}
note "[llength $loose_cells] bypassed buffers removed"
close $edits

write_db $::env(BUILD_DIR)/$to.odb

set ::env(CLOSURE_REPORT) 1
exec openroad -no_init -no_splash -threads $::env(THREADS) -exit [info script] \
    > $::env(BUILD_DIR)/logs/${to}_report.log 2>@1
set handle [open $::env(BUILD_DIR)/reports/$to.txt a]
puts $handle [format "\n%-24s %10d" "changed_cells" $changed_cells]
puts $handle [format "%-24s %10d" "rerouted_nets" $rerouted]
puts $handle [format "%-24s %10d" "rerouted_clock_nets" $clock_nets]
puts $handle [format "%-24s %10d" "antenna_violations" $violations]
close $handle
