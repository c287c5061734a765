# ==============================================================================
# balance.tcl
# Delay cells ahead of early clock taps
# ==============================================================================

# Registers and macro pins below one tap
proc tap_sinks {tap} {
    set sinks {}
    set output [get_pins -of_objects $tap -filter "direction == output"]
    foreach leaf [get_pins -of_objects [get_nets -of_objects $output] -filter "direction == input"] {
        set leaf_output [get_pins -of_objects [get_cells -of_objects $leaf] -filter "direction == output"]
        lappend sinks {*}[get_pins -of_objects [get_nets -of_objects $leaf_output] -filter "direction == input"]
    }
    return $sinks
}

proc mean_arrival {pins} {
    set total 0.0
    foreach pin $pins {
        set total [expr {$total + [get_property $pin arrival_max_rise]}]
    }
    return [expr {$total / [llength $pins]}]
}

# Each tap belongs to the clock that reaches it. Net names do not tell:
# the builder splits the top trees into nets of its own naming, and a
# clk_reg tap balanced to the clk target got twenty delay cells.
proc tap_tree {tap} {
    set input [get_pins -of_objects $tap -filter "lib_pin_name == CLK || lib_pin_name == A"]
    set clocks [get_property $input clocks]
    if {[llength $clocks] != 1} {
        error "tap [get_full_name $tap] is reached by [llength $clocks] clocks"
    }
    return [get_name [lindex $clocks 0]]
}

# Taps and the tree that reaches each, found once per stage
proc balance_setup {} {
    global balance_taps_list balance_sinks balance_trees
    set balance_taps_list [concat \
        [get_cells -filter "ref_name =~ sky130_fd_sc_hd__sdlclkp*"] \
        [get_cells *_stand_in_buffer]]
    set balance_sinks {}
    set balance_trees {}
    foreach tap $balance_taps_list {
        lappend balance_sinks [tap_sinks $tap]
        lappend balance_trees [tap_tree $tap]
    }
}

# One round on the present parasitics: taps whose registers see the clock
# early get delay cells ahead of them, a cell for each step of their
# deficit to the latest tap of their tree, the count rounded to the nearest
# step or, with round_down, down. Returns the number of cells.
proc balance_round {label {round_down 0}} {
    global balance_taps_list balance_sinks balance_trees
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set means {}
    set target {}
    foreach sinks $balance_sinks tree $balance_trees {
        set mean [mean_arrival $sinks]
        lappend means $mean
        if {![dict exists $target $tree] || [dict get $target $tree] < $mean} {
            dict set target $tree $mean
        }
    }
    set added 0
    foreach tap $balance_taps_list mean $means tree $balance_trees {
        set deficit [expr {[dict get $target $tree] - $mean}]
        set count [expr {int(floor($deficit / $::env(BALANCE_STEP) + ($round_down ? 0.0 : 0.5)))}]
        set input [get_pins -of_objects $tap -filter "lib_pin_name == CLK || lib_pin_name == A"]
        set box [[sta::sta_to_db_inst $tap] getBBox]
        set x [expr {double([$box xMin]) / $dbu}]
        set y [expr {double([$box yMin]) / $dbu}]
        for {set cell 0} {$cell < $count} {incr cell} {
            insert_buffer -buffer_cell $::env(DELAY_CELL) -load_pins [list $input] \
                -location [list $x $y] -buffer_name clock_balance -net_name clock_balance_net
            incr added
        }
    }
    puts [format "balance %s: targets %s, %d delay cells" $label $target $added]
    return $added
}

# Takes every delay cell of an earlier balancing out again, each cell's
# loads joining its input net. Returns the number of cells removed.
proc remove_balance_cells {} {
    set block [ord::get_db_block]
    set removed 0
    foreach inst [$block getInsts] {
        if {![string match clock_balance* [$inst getName]]} continue
        set input_net [[$inst findITerm A] getNet]
        set output_net [[$inst findITerm X] getNet]
        foreach iterm [$output_net getITerms] {
            if {[$iterm getInst] eq $inst} continue
            $iterm disconnect
            $iterm connect $input_net
        }
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $output_net
        incr removed
    }
    return $removed
}

# Parasitics: the estimate of the calling stage, such as -placement
proc balance_taps {parasitics} {
    # The tree builder does not see what hangs below a gate, and the gated
    # groups differ widely
    balance_setup
    set inserted 0
    for {set round 0} {$round < $::env(BALANCE_ROUNDS)} {incr round} {
        set added [balance_round "round $round"]
        incr inserted $added
        if {$added == 0} break
        estimate_parasitics $parasitics
    }
    puts "balance: $inserted delay cells"
}
