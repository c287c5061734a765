# ==============================================================================
# settle.tcl
# Slew ECO on the recovered database: drivers of slow-corner slew misses
# ==============================================================================

# The setup step of the last closure pass (closure.tcl, step 4) sizes cells
# after the pass's slew step and judges a size by setup alone, so a load
# that it makes larger can leave its driver over the slew limit. In run 40
# it took wire51044 from buf_1 to buf_12, and its driver wire51045 (buf_1)
# then drove 0.54 ns into it at the slow corner against the constraints'
# 0.5 ns. This step sizes the driver of each signal net with a pin over the
# limit, on parasitics extracted from the routed wires: it takes the
# smallest larger master of the driver's family that clears the most pins
# and leaves the worst setup slack no lower. Only the sized cells and the
# cells that legalization moves lose their wires and are routed again, as
# in the closure passes; no register moves, and clock cells are left alone.
#
# Parasitics are extracted in a child session of closure.tcl (its
# CLOSURE_EXTRACT mode), since extraction rewrites the wires that this
# session routes again. The stage report comes from closure.tcl's
# CLOSURE_REPORT mode after the diode step (settle.mk).

set_thread_count $::env(THREADS)
set from $::env(SETTLE_FROM)
set to   $::env(SETTLE_TO)

set ::env(CLOSURE_FROM) $from
set ::env(CLOSURE_TO) $to
set ::env(CLOSURE_EXTRACT) 1
exec openroad -no_init -no_splash -threads $::env(THREADS) -exit $::env(FLOW_DIR)/closure.tcl \
    > $::env(BUILD_DIR)/logs/${to}_extract.log 2>@1
unset ::env(CLOSURE_EXTRACT)
foreach corner {slow fast typ} {
    if {![file exists $::env(BUILD_DIR)/${from}_$corner.spef]} {
        error "settle: no $corner parasitics of $from"
    }
}

# ------------------------------------------------------------------------------
# Session: slow corner alone, functional mode, as the closure passes time it
# ------------------------------------------------------------------------------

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

read_spef $::env(BUILD_DIR)/${from}_slow.spef
set ::env(OSC_MODE) func
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

set edits [open $::env(BUILD_DIR)/reports/${to}_edits.txt w]
proc note {text} {
    puts $::edits $text
    flush $::edits
    puts "$::to: $text"
}

# ------------------------------------------------------------------------------
# Helpers, as in closure.tcl
# ------------------------------------------------------------------------------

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

proc resize {inst master} {
    $inst swapMaster [[ord::get_db] findMaster $master]
}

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

proc on_clock {inst} {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
            return 1
        }
    }
    return 0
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

# Pins named in the violator lines of a check report; a line that names
# VIOLATED but does not parse stops the step
proc violating_pins {} {
    set file $::env(BUILD_DIR)/reports/${::to}_check.rpt
    report_check_types -max_slew -violators -max_count 1000000 -no_line_splits > $file
    set handle [open $file]
    set report [read $handle]
    close $handle
    set pins {}
    foreach line [split $report "\n"] {
        if {[regexp {^\s*(\S+)\s+[-0-9.e]+\s+[-0-9.e]+\s+[-0-9.e]+\s+\(VIOLATED\)} $line -> pin]} {
            lappend pins $pin
        } elseif {[string match *VIOLATED* $line]} {
            error "settle: unparsed violator line: $line"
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
# Drivers of signal nets over the slew limit at the slow corner
# ------------------------------------------------------------------------------

set slew_pins [violating_pins]
note "slew: [llength $slew_pins] pins over their limit at the slow corner: $slew_pins"
set drivers [dict create]
foreach pin_name $slew_pins {
    set driver [driver_inst $pin_name]
    if {$driver eq "NULL"} {
        note "slew: $pin_name has no driver cell"
        continue
    }
    if {![resizable $driver] || [on_clock $driver]} {
        note "slew: $pin_name is driven by [$driver getName], which this step leaves alone"
        continue
    }
    dict set drivers [$driver getName] $driver
}
set before_count [sta::max_slew_violation_count]
foreach name [lsort [dict keys $drivers]] {
    set inst [dict get $drivers $name]
    set old [[$inst getMaster] getName]
    set wns [sta::worst_slack_cmd max]
    set best $old
    set best_count [sta::max_slew_violation_count]
    foreach master [larger_masters $old] {
        resize $inst $master
        set count [sta::max_slew_violation_count]
        if {$count < $best_count && [sta::worst_slack_cmd max] >= $wns - 1e-12} {
            set best $master
            set best_count $count
        }
    }
    resize $inst $best
    note [format "slew: %s %s -> %s, %d violations left, wns %.3f ns" $name $old $best \
              [sta::max_slew_violation_count] [expr {[sta::worst_slack_cmd max] * 1e9}]]
}
note "slew: [sta::max_slew_violation_count] slow-corner slew violations left of $before_count on the extracted wires"

# ------------------------------------------------------------------------------
# Legalization and the incremental route, as in closure.tcl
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
if {[catch {check_placement}]} {
    detailed_placement
}
check_placement -verbose

set changed_cells 0
set reroute [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq [cell_state $inst]} {
        continue
    }
    incr changed_cells
    note "changed: $name [cell_state $inst]"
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

set drc_report $::env(BUILD_DIR)/reports/${to}_drc.rpt
detailed_route \
    -output_drc           $drc_report \
    -droute_end_iter      64 \
    -verbose              1

set drc_count 0
if {[file exists $drc_report]} {
    set handle [open $drc_report]
    set drc_count [regexp -all -line {^\s*violation type:} [read $handle]]
    close $handle
}
note "$drc_count detailed-route violations"

# Antennas of the new routes are left to the diode step that follows
set violations [check_antennas -report_file $::env(BUILD_DIR)/reports/${to}_antennas.txt]
note "$violations antenna violations left to the diode step"
close $edits

write_db $::env(BUILD_DIR)/$to.odb
