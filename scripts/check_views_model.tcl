# ==============================================================================
# check_views_model.tcl
# Abstract and timing model against pin edges and port budgets
# ==============================================================================

# Environment: TECH_LEF, CELL_LEF, SRAM_LEFS, BLOCK_LEF, BLOCK_LIB (the model
# of one corner), CORNER_LIB and SRAM_LIBS (that corner's cell views, for the
# constraints' driver and derates), SDC_FILE, WORK_DIR and REPORT

set faults {}
set lines  {}

proc fault {text} {
    lappend ::faults $text
    lappend ::lines "FAULT $text"
}

proc note {text} {
    lappend ::lines $text
}

proc finish {} {
    set verdict [expr {[llength $::faults] ? "FAIL" : "PASS"}]
    lappend ::lines "VIEWS MODEL $verdict: $::env(BLOCK_LIB), [llength $::faults] faults"
    set file [open $::env(REPORT) w]
    puts $file [join $::lines \n]
    close $file
    puts [join $::lines \n]
    exit [expr {$verdict eq "PASS" ? 0 : 1}]
}

# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------

foreach name {TECH_LEF CELL_LEF SRAM_LEFS BLOCK_LEF BLOCK_LIB CORNER_LIB SRAM_LIBS SDC_FILE WORK_DIR REPORT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "VIEWS MODEL FAIL: $name is not set"
        exit 1
    }
}
foreach path [concat $::env(TECH_LEF) $::env(CELL_LEF) $::env(SRAM_LEFS) $::env(BLOCK_LEF) \
                     $::env(BLOCK_LIB) $::env(CORNER_LIB) $::env(SRAM_LIBS) $::env(SDC_FILE)] {
    if {![file readable $path]} {
        fault "missing $path"
    }
}
if {[llength $faults]} {
    finish
}

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(SRAM_LEFS) {
    read_lef $lef
}
read_lef $::env(BLOCK_LEF)

read_liberty $::env(CORNER_LIB)
foreach lib $::env(SRAM_LIBS) {
    read_liberty $lib
}
read_liberty $::env(BLOCK_LIB)

set design   osc_slice
set database [ord::get_db]
set master   [$database findMaster $design]
if {$master eq "NULL"} {
    fault "$::env(BLOCK_LEF) holds no macro $design"
    finish
}

# ------------------------------------------------------------------------------
# Abstract: pin edges, supply pins and blockages
# ------------------------------------------------------------------------------

# Edges of the interface specification and of the floorplan's pin plan
set edges {
    {^up_}                                        west
    {^fwd_}                                       north
    {^inv_}                                       east
    {^(reg_|spare_in|clk|rst_|scan_|test_mode)}   south
}
set signal_layers {met1 met2 met3 met4}
set width  [$master getWidth]
set height [$master getHeight]

set pin_count   0
set edge_faults 0
foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    set type [$mterm getSigType]
    set boxes {}
    foreach mpin [$mterm getMPins] {
        lappend boxes {*}[$mpin getGeometry]
    }
    if {![llength $boxes]} {
        fault "pin $name has no shape"
        continue
    }

    # Supply straps
    if {$type in {POWER GROUND}} {
        set layers [lsort -unique [lmap box $boxes { [$box getTechLayer] getName }]]
        note [format "supply %-8s %-6s %4d shapes on %s" $name $type [llength $boxes] [join $layers ,]]
        if {$layers ne "met5"} {
            fault "supply pin $name on [join $layers ,], planned met5 only"
        }
        continue
    }

    # Signal pins
    incr pin_count
    set planned ""
    foreach {pattern edge} $edges {
        if {[regexp $pattern $name]} {
            set planned $edge
            break
        }
    }
    foreach box $boxes {
        set layer [[$box getTechLayer] getName]
        if {$layer ni $signal_layers} {
            fault "pin $name on $layer"
        }
        set side [expr {[$box xMin] <= 0 ? "west" : [$box xMax] >= $width ? "east"
                        : [$box yMin] <= 0 ? "south" : [$box yMax] >= $height ? "north" : "inside"}]
        if {$side ne $planned} {
            fault "pin $name on the $side edge, planned [expr {$planned eq {} ? {none} : $planned}]"
            incr edge_faults
        }
    }
}
note "signal pins $pin_count, on a wrong edge $edge_faults"

# Blockages: met1 to met4 over the whole outline, none on met5
set blocked {}
foreach obstruction [$master getObstructions] {
    set layer [[$obstruction getTechLayer] getName]
    if {$layer eq "met5"} {
        fault "met5 blockage at [$obstruction xMin] [$obstruction yMin] [$obstruction xMax] [$obstruction yMax]"
    }
    if {[$obstruction xMin] <= 0 && [$obstruction yMin] <= 0 &&
        [$obstruction xMax] >= $width && [$obstruction yMax] >= $height} {
        lappend blocked $layer
    }
}
foreach layer $signal_layers {
    if {$layer ni $blocked} {
        fault "$layer is not blocked over the whole outline"
    }
}
note "blocked over the outline: [join [lsort -unique $blocked] ,]"

# ------------------------------------------------------------------------------
# Wrapper: one instance of the model, every pin on a port of its own name
# ------------------------------------------------------------------------------

# Bus widths from the abstract's bit names; the wrapper also proves that the
# abstract and the model have the same pins, or linking fails
set widths     [dict create]
set directions [dict create]
foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$mterm getName]
    set bus  $name
    set bit  -1
    regexp {^(.*)\[([0-9]+)\]$} $name -> bus bit
    dict set directions $bus [string tolower [$mterm getIoType]]
    if {![dict exists $widths $bus] || $bit + 1 > [dict get $widths $bus]} {
        dict set widths $bus [expr {$bit + 1}]
    }
}

set declarations {}
set connections  {}
dict for {bus width} $widths {
    set range [expr {$width > 0 ? "\[[expr {$width - 1}]:0\] " : ""}]
    lappend declarations "    [dict get $directions $bus] ${range}${bus}"
    lappend connections  "        .${bus}(${bus})"
}
set wrapper $::env(WORK_DIR)/${design}_wrapper.v
file mkdir $::env(WORK_DIR)
set file [open $wrapper w]
puts $file "module ${design}_wrapper ("
puts $file "[join $declarations ",\n"]"
puts $file ");"
puts $file "    $design u_block ("
puts $file "[join $connections ",\n"]"
puts $file "    );"
puts $file "endmodule"
close $file

if {[catch {read_verilog $wrapper; link_design ${design}_wrapper} message]} {
    fault "wrapper does not link: $message"
    finish
}

# ------------------------------------------------------------------------------
# Port budgets of the functional mode
# ------------------------------------------------------------------------------

# The clocks stay ideal, so the budgets count from the ideal edge, which
# OpenSTA takes as the clock at the model's registers: it moves the model's
# clock pin back by the model's insertion delay. The model holds no on-chip
# variation, and the derates reach its delay arcs but not its checks.
set osc_mode func
if {[catch {with_output_to_variable messages {source $::env(SDC_FILE)}} message]} {
    fault "constraints do not read: $message"
    finish
}
foreach line [split $messages \n] {
    if {[string match -nocase *warning* $line]} {
        fault "constraints: $line"
    }
}

# ------------------------------------------------------------------------------
# Worst slack by port group
# ------------------------------------------------------------------------------

# Groups of the interface tables. Spare inputs are unread in the base
# revision, and the functional mode times the chain ends only where the scan
# multiplexers leave a path.
set groups {
    uplink    {^up_}            required
    forward   {^fwd_}           required
    inverse   {^inv_}           required
    register  {^reg_}           required
    spare     {^spare_in}       optional
    scan      {^scan_(in|out)}  optional
}

proc worst_path {port direction side} {
    set key [expr {$direction eq "input" ? "-from" : "-to"}]
    set ends [find_timing_paths $key $port -path_delay $side -group_path_count 1]
    set worst {}
    foreach end $ends {
        set slack [get_property $end slack]
        if {$slack eq "" || ![string is double -strict $slack]} {
            continue
        }
        if {$worst eq "" || $slack < [lindex $worst 0]} {
            set worst [list $slack [get_full_name [get_property $end endpoint]] \
                           [get_full_name [get_property $end startpoint]]]
        }
    }
    return $worst
}

note [format "%-9s %-6s %-6s %5s %10s  %s" group dir check ports slack_ns worst]
foreach {group pattern need} $groups {
    set ports [lmap port [get_ports *] {
        set name [get_full_name $port]
        if {![regexp $pattern $name]} continue
        set port
    }]
    if {![llength $ports]} {
        fault "group $group has no port"
        continue
    }
    foreach direction {input output} {
        set members [lmap port $ports {
            if {[get_property $port direction] ne $direction} continue
            set port
        }]
        if {![llength $members]} {
            continue
        }
        foreach {side check} {max setup min hold} {
            set worst {}
            set timed 0
            foreach port $members {
                set found [worst_path $port $direction $side]
                if {$found eq ""} {
                    continue
                }
                incr timed
                if {$worst eq "" || [lindex $found 0] < [lindex $worst 0]} {
                    set worst [concat $found [list [get_full_name $port]]]
                }
            }
            if {$worst eq ""} {
                note [format "%-9s %-6s %-6s %5d %10s" $group $direction $check [llength $members] "no path"]
                if {$need eq "required"} {
                    fault "group $group, $direction $check: no timed path"
                }
                continue
            }
            set slack [lindex $worst 0]
            note [format "%-9s %-6s %-6s %5d %10.4f  %s (%d timed)" $group $direction $check \
                      [llength $members] $slack [lindex $worst 3] $timed]
            if {$slack < 0} {
                fault "group $group, $direction $check slack $slack at [lindex $worst 3]"
            }
        }
    }
}

finish
