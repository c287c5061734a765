# ==============================================================================
# advance_trunk.tcl
# The advance decision on the shortest paths from its port to its loads,
# and its fan-out as a placed, buffered trunk
# ==============================================================================
#
# The decision cone is every combinational cell that inv_ready reaches before
# a register, a clock gate or a macro pin. Synthesis merges the RTL signal
# advance into that cone, so the script finds the decision by its fan-out:
# the cone net that reaches the most endpoints.
#
#   1. The buffers that timing-driven global placement put inside the cone
#      are removed, so that the cone is the synthesized logic.
#   2. The decision cell, and the cone cells that feed only it, move to the
#      port's position brought into the box of the decision's endpoint pins,
#      where every path from the port through the decision to an endpoint
#      is as short, in Manhattan distance, as the direct one.
#   3. Every other cone cell that lies off the shortest paths from its cone
#      input to its endpoints by TRUNK_GROUP_RADIUS or more moves to the
#      nearest point on them.
#   4. Each cone net with a sink more than TRUNK_DRIVE from its driver is
#      buffered: its far sinks are grouped, and each group is reached by a
#      chain of TRUNK_BUFFER cells, the first beside the driving cell and
#      the others at equal steps along an L-shaped path, west or east first,
#      so that no step is longer than TRUNK_SEGMENT. A step that would fall
#      on a macro moves back along the path to the macro's halo. A group
#      between TRUNK_DRIVE and TRUNK_SEGMENT gets only the buffer beside the
#      driving cell, so that no cone gate drives a long wire itself (left
#      to it, timing repair strings small wire buffers along the net).
#
# Nothing is dont_touch: OpenROAD's repairs stop with ODB-0372 or RSZ-3006
# at a dont_touch net or buffer, and global_connect skips a dont_touch cell.
# Later stages report which trunk buffers remain.
#
# The script stops with an error when the cone, the decision or a legal
# buffer site cannot be found. It writes reports/advance_trunk.txt.
# TRUNK_DB, TRUNK_OUT and TRUNK_REPORT take other paths, for the test cases.

set database $::env(BUILD_DIR)/global.odb
if {[info exists ::env(TRUNK_DB)]} {
    set database $::env(TRUNK_DB)
}
source $::env(FLOW_DIR)/open.tcl

set block     [ord::get_db_block]
set dbu       [$block getDbUnitsPerMicron]
set port_name $::env(TRUNK_PORT)
set segment   [expr {round($::env(TRUNK_SEGMENT) * $dbu)}]
set drive     [expr {round($::env(TRUNK_DRIVE) * $dbu)}]
set group_r   [expr {round($::env(TRUNK_GROUP_RADIUS) * $dbu)}]
set buffer    $::env(TRUNK_BUFFER)
set halo      [expr {round($::env(MACRO_HALO) * $dbu)}]
set out       $::env(BUILD_DIR)/trunk.odb
if {[info exists ::env(TRUNK_OUT)]} {
    set out $::env(TRUNK_OUT)
}

set report_path $::env(BUILD_DIR)/reports/advance_trunk.txt
if {[info exists ::env(TRUNK_REPORT)]} {
    set report_path $::env(TRUNK_REPORT)
}
set report [open $report_path w]
proc say {text} {
    global report
    puts $report $text
    puts $text
}
proc fail {text} {
    global report
    puts $report "FAIL: $text"
    close $report
    puts stderr "advance_trunk: $text"
    exit 1
}
proc um {value} {
    global dbu
    return [format %.1f [expr {double($value) / $dbu}]]
}

# ------------------------------------------------------------------------------
# Cells
# ------------------------------------------------------------------------------

# Registers, latches, clock gates and macros end the cone
proc is_endpoint {inst} {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        return 1
    }
    return [regexp {__(s?dfx|s?dfr|s?dfs|s?dfb|dlx|dlr|s?dlclkp)} [$master getName]]
}

proc is_buffer {inst} {
    return [regexp {__(clk)?buf_[0-9]+$} [[$inst getMaster] getName]]
}

proc output_nets {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            lappend nets [$iterm getNet]
        }
    }
    return $nets
}

proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc sinks {net} {
    set result {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend result $iterm
        }
    }
    return $result
}

proc pin_xy {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc inst_xy {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Breadth-first from the port: the cone's nets in order, its cells and depth
proc trace_cone {port_name} {
    global block
    set bterm [$block findBTerm $port_name]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        fail "port $port_name has no net"
    }
    set order {}
    set depth [dict create]
    set queue [list [list [$bterm getNet] 0]]
    while {[llength $queue] > 0} {
        lassign [lindex $queue 0] net level
        set queue [lrange $queue 1 end]
        set name [$net getName]
        if {[dict exists $depth $name]} {
            continue
        }
        dict set depth $name $level
        lappend order $net
        foreach iterm [sinks $net] {
            set inst [$iterm getInst]
            if {[is_endpoint $inst]} {
                continue
            }
            foreach next [output_nets $inst] {
                lappend queue [list $next [expr {$level + 1}]]
            }
        }
    }
    return [list $order $depth]
}

# ------------------------------------------------------------------------------
# 1. The cone without the placer's buffers
# ------------------------------------------------------------------------------

lassign [trace_cone $port_name] cone depth
set placed_buffers {}
foreach net $cone {
    foreach iterm [sinks $net] {
        set inst [$iterm getInst]
        if {![is_endpoint $inst] && [is_buffer $inst]} {
            lappend placed_buffers [$inst getName]
        }
    }
}
set placed_buffers [lsort -unique $placed_buffers]
# remove_buffers with no argument would take every buffer of the design
if {[llength $placed_buffers] > 0} {
    remove_buffers {*}$placed_buffers
}
say "removed [llength $placed_buffers] placement buffers from the cone of $port_name"

lassign [trace_cone $port_name] cone depth
if {[llength $cone] < 2} {
    fail "the cone of $port_name has no cells"
}

# Macro outlines with their halo: no buffer goes there
set macro_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend macro_boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                                  [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
}
set core [$block getCoreArea]

proc blocked {xy} {
    global macro_boxes core
    lassign $xy x y
    if {$x < [$core xMin] || $x > [$core xMax] || $y < [$core yMin] || $y > [$core yMax]} {
        return 1
    }
    foreach box $macro_boxes {
        lassign $box x0 y0 x1 y1
        if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
            return 1
        }
    }
    return 0
}

# The nearest free point to xy, searched on growing squares
proc nearest_free {xy} {
    global dbu
    lassign $xy x y
    set step [expr {round(5 * $dbu)}]
    for {set r 0} {$r < 400} {incr r} {
        set d [expr {$r * $step}]
        foreach {dx dy} [list 0 0 -$d 0 $d 0 0 -$d 0 $d -$d -$d $d -$d -$d $d $d $d] {
            set point [list [expr {$x + $dx}] [expr {$y + $dy}]]
            if {![blocked $point]} {
                return $point
            }
        }
    }
    fail "no free site near ([um $x], [um $y]) um"
}

# ------------------------------------------------------------------------------
# 2. Decision and its place
# ------------------------------------------------------------------------------

# Endpoint pins reached from each cone net, depth first with a memo, so that
# reconvergent paths count every endpoint once
set reach [dict create]
proc reach_of {net} {
    global reach
    set name [$net getName]
    if {[dict exists $reach $name]} {
        return [dict get $reach $name]
    }
    dict set reach $name {}
    set pins {}
    foreach iterm [sinks $net] {
        set inst [$iterm getInst]
        if {[is_endpoint $inst]} {
            lappend pins "[$inst getName]/[[$iterm getMTerm] getName]"
        } else {
            foreach next [output_nets $inst] {
                lappend pins {*}[reach_of $next]
            }
        }
    }
    set pins [lsort -unique $pins]
    dict set reach $name $pins
    return $pins
}
foreach net $cone {
    reach_of $net
}

# The decision is the cone net that reaches the most endpoints among those
# driven by a cell that also reads state from outside the cone; of equal
# nets, the last before the fan-out
proc reads_outside {inst} {
    global depth
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"
            && ![dict exists $depth [[$iterm getNet] getName]]} {
            return 1
        }
    }
    return 0
}
set all_ends [llength [dict get $reach [[lindex $cone 0] getName]]]
set decision ""
set best     -1
foreach net [lrange $cone 1 end] {
    set drv [driver $net]
    if {$drv eq "" || ![reads_outside [$drv getInst]]} {
        continue
    }
    set count [llength [dict get $reach [$net getName]]]
    if {$count >= $best} {
        set best     $count
        set decision $net
    }
}
if {$decision eq "" || $best < 2} {
    fail "no decision net in the cone of $port_name"
}
set decision_cell [[driver $decision] getInst]
say "cone: [llength $cone] nets, $all_ends endpoints"
say "decision: net [$decision getName], driven by [$decision_cell getName],\
     reaches $best endpoints"

# The endpoint pins in x and in y
set xs {}
set ys {}
foreach pin [dict get $reach [$decision getName]] {
    set cut        [string last / $pin]
    set inst_name  [string range $pin 0 [expr {$cut - 1}]]
    set mterm_name [string range $pin [expr {$cut + 1}] end]
    set iterm [[$block findInst $inst_name] findITerm $mterm_name]
    lassign [pin_xy $iterm] x y
    lappend xs $x
    lappend ys $y
}
set xs     [lsort -integer $xs]
set ys     [lsort -integer $ys]
# The decision's place: the port's position brought into the box of the
# endpoints. That point lies inside the box spanned by the port and any one
# endpoint, so each path from the port through the decision to an endpoint
# is no longer than the direct one. (The endpoints' median gives the least
# wire from the decision, but the port's wire to it comes on top, and the
# endpoints nearest the port then reach it the long way round.)
set pbox   [[$block findBTerm $port_name] getBBox]
set px     [expr {([$pbox xMin] + [$pbox xMax]) / 2}]
set py     [expr {([$pbox yMin] + [$pbox yMax]) / 2}]
set centre [list [expr {min(max($px, [lindex $xs 0]), [lindex $xs end])}] \
                 [expr {min(max($py, [lindex $ys 0]), [lindex $ys end])}]]
say "port $port_name at ([um $px], [um $py]) um; endpoints from\
     ([um [lindex $xs 0]], [um [lindex $ys 0]]) to ([um [lindex $xs end]], [um [lindex $ys end]]) um"
say "decision place, the port in the endpoints' box: ([um [lindex $centre 0]], [um [lindex $centre 1]]) um"
set centre [nearest_free $centre]
say "nearest free site: ([um [lindex $centre 0]], [um [lindex $centre 1]]) um"

# The decision cell and the cone cells that feed only it go to that place
proc move_to {inst xy} {
    global block
    set master [$inst getMaster]
    set x [expr {[lindex $xy 0] - [$master getWidth] / 2}]
    set y [expr {[lindex $xy 1] - [$master getHeight] / 2}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

set moved  [list $decision_cell]
set ahead  [list $decision_cell]
while {[llength $ahead] > 0} {
    set inst  [lindex $ahead 0]
    set ahead [lrange $ahead 1 end]
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
            continue
        }
        set net [$iterm getNet]
        if {![dict exists $depth [$net getName]] || [driver $net] eq ""} {
            continue
        }
        set feeder [[driver $net] getInst]
        if {[llength [sinks $net]] == 1 && [llength [output_nets $feeder]] == 1
            && [lsearch -exact $moved $feeder] < 0} {
            lappend moved $feeder
            lappend ahead $feeder
        }
    }
}
foreach inst $moved {
    set from [inst_xy $inst]
    move_to $inst $centre
    say "moved [$inst getName] ([[$inst getMaster] getName]) from\
         ([um [lindex $from 0]], [um [lindex $from 1]]) to the decision's place"
}

# ------------------------------------------------------------------------------
# 3. Cone cells after the decision
# ------------------------------------------------------------------------------

# A cone cell that combines the decision with other state feeds endpoints on
# several sides, and where global placement left it away from the way from
# its cone input to them, every path through it takes a detour. The points
# on a shortest path from the input to every endpoint form the box between
# the input's position and that position brought into the endpoints' box;
# a cell outside it moves to its nearest point. Cells are taken in
# topological order from the port, so each input stands where it ends up.
# Moves shorter than TRUNK_GROUP_RADIUS are left to the placer.
# Where a cell has several cone inputs, the one with the longest path from
# the port counts.
set cone_cells [dict create]
foreach net $cone {
    foreach iterm [sinks $net] {
        set inst [$iterm getInst]
        if {![is_endpoint $inst] && [lsearch -exact $moved $inst] < 0} {
            dict set cone_cells [$inst getName] $inst
        }
    }
}

# Longest path from the port, in cells, by relaxation over the cone's
# nets in breadth-first order until nothing changes
set level [dict create]
foreach net $cone {
    dict set level [$net getName] 0
}
set changed 1
while {$changed} {
    set changed 0
    foreach net $cone {
        set next [expr {[dict get $level [$net getName]] + 1}]
        foreach iterm [sinks $net] {
            set inst [$iterm getInst]
            if {[is_endpoint $inst]} continue
            foreach output_net [output_nets $inst] {
                set name [$output_net getName]
                if {[dict exists $level $name] && [dict get $level $name] < $next} {
                    dict set level $name $next
                    set changed 1
                }
            }
        }
    }
}

proc cone_input {inst} {
    global level
    set best ""
    set best_level -1
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
        set name [[$iterm getNet] getName]
        if {[dict exists $level $name] && [dict get $level $name] > $best_level} {
            set best_level [dict get $level $name]
            set best [$iterm getNet]
        }
    }
    return $best
}

proc cell_level {inst} {
    global level
    set result 0
    foreach output_net [output_nets $inst] {
        if {[dict exists $level [$output_net getName]]} {
            set result [expr {max($result, [dict get $level [$output_net getName]])}]
        }
    }
    return $result
}

proc clamp {value low high} {
    return [expr {min(max($value, $low), $high)}]
}

set order {}
dict for {name inst} $cone_cells {
    lappend order [list [cell_level $inst] $name $inst]
}
set order [lsort -integer -index 0 [lsort -index 1 $order]]

set placed_cells 0
set displacement 0
foreach entry $order {
    set inst [lindex $entry 2]
    set input [cone_input $inst]
    if {$input eq ""} continue
    set drv [driver $input]
    if {$drv ne ""} {
        set from [inst_xy [$drv getInst]]
    } else {
        set box  [[lindex [$input getBTerms] 0] getBBox]
        set from [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    set ends {}
    foreach output_net [output_nets $inst] {
        if {[dict exists $reach [$output_net getName]]} {
            lappend ends {*}[dict get $reach [$output_net getName]]
        }
    }
    if {[llength $ends] == 0} continue
    set xs {}
    set ys {}
    foreach pin [lsort -unique $ends] {
        set cut [string last / $pin]
        set iterm [[$block findInst [string range $pin 0 [expr {$cut - 1}]]] \
                       findITerm [string range $pin [expr {$cut + 1}] end]]
        lassign [pin_xy $iterm] x y
        lappend xs $x
        lappend ys $y
    }
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    lassign $from fx fy
    set cx [clamp $fx [lindex $xs 0] [lindex $xs end]]
    set cy [clamp $fy [lindex $ys 0] [lindex $ys end]]
    lassign [inst_xy $inst] qx qy
    set tx [clamp $qx [expr {min($fx, $cx)}] [expr {max($fx, $cx)}]]
    set ty [clamp $qy [expr {min($fy, $cy)}] [expr {max($fy, $cy)}]]
    set step [expr {abs($tx - $qx) + abs($ty - $qy)}]
    if {$step < $group_r} continue
    set target [nearest_free [list $tx $ty]]
    move_to $inst $target
    incr placed_cells
    incr displacement $step
    say "moved [$inst getName] ([[$inst getMaster] getName]) [um $step] um, from\
         ([um $qx], [um $qy]) to ([um [lindex $target 0]], [um [lindex $target 1]])"
}
say "cone cells after the decision: $placed_cells moved onto the shortest paths, [um $displacement] um in all"

# ------------------------------------------------------------------------------
# 4. Buffered trunk
# ------------------------------------------------------------------------------

# The point at distance d along the L from a to b, x first
proc along {a b d} {
    lassign $a ax ay
    lassign $b bx by
    set dx [expr {abs($bx - $ax)}]
    if {$d <= $dx} {
        set sign [expr {$bx >= $ax ? 1 : -1}]
        return [list [expr {$ax + $sign * $d}] $ay]
    }
    set sign [expr {$by >= $ay ? 1 : -1}]
    return [list $bx [expr {$ay + $sign * ($d - $dx)}]]
}

# Groups of sinks: the farthest sink not yet grouped takes every free sink
# within the radius of it
proc group_sinks {from iterms} {
    global group_r
    set free {}
    foreach iterm $iterms {
        lappend free [list [distance $from [pin_xy $iterm]] $iterm]
    }
    set free   [lsort -integer -decreasing -index 0 $free]
    set groups {}
    while {[llength $free] > 0} {
        set seed  [pin_xy [lindex $free 0 1]]
        set group {}
        set rest  {}
        foreach entry $free {
            if {[distance $seed [pin_xy [lindex $entry 1]]] <= $group_r} {
                lappend group [lindex $entry 1]
            } else {
                lappend rest $entry
            }
        }
        lappend groups $group
        set free $rest
    }
    return $groups
}

set trunk_cells 0
set trunk_insts {}
set index       0
foreach net $cone {
    set drv [driver $net]
    if {$drv ne ""} {
        set from  [pin_xy $drv]
        set start [[$drv getInst] getName]
    } else {
        set box   [[lindex [$net getBTerms] 0] getBBox]
        set from  [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        set start "port $port_name"
    }
    foreach group [group_sinks $from [sinks $net]] {
        # The group's centre: mean of its pins
        set gx 0
        set gy 0
        foreach iterm $group {
            lassign [pin_xy $iterm] x y
            incr gx $x
            incr gy $y
        }
        set to     [list [expr {$gx / [llength $group]}] [expr {$gy / [llength $group]}]]
        set length [distance $from $to]
        if {$length <= $drive} {
            continue
        }
        # Steps from the far end back to the driver, each no longer than a
        # segment; each buffer drives the group through the ones after it.
        # The first buffer sits at a driving cell, so that a weak gate drives
        # no long wire; at the port, the placement stage's port buffer does
        set steps [expr {int(ceil(double($length) / $segment)) - 1}]
        set pitch [expr {double($length) / ($steps + 1)}]
        set first [expr {$drv ne "" ? 0 : 1}]
        set loads {}
        foreach iterm $group {
            lappend loads [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        }
        set chain {}
        for {set step $steps} {$step >= $first} {incr step -1} {
            set d  [expr {round($step * $pitch)}]
            set xy [along $from $to $d]
            while {[blocked $xy] && $d > 0} {
                set d  [expr {$d - round(2 * $dbu)}]
                set xy [along $from $to $d]
            }
            if {[blocked $xy]} {
                fail "no free site for a trunk buffer on net [$net getName]"
            }
            # insert_buffer appends a number to both names
            set location [list [um [lindex $xy 0]] [um [lindex $xy 1]]]
            if {[llength $loads] > 1} {
                set new [insert_buffer -buffer_cell $buffer -net [sta::find_net [$net getName]] \
                    -load_pins $loads -location $location \
                    -buffer_name advance_trunk_ -net_name advance_trunk_net_]
            } else {
                set new [insert_buffer -buffer_cell $buffer -load_pins $loads -location $location \
                    -buffer_name advance_trunk_ -net_name advance_trunk_net_]
            }
            set new_db [sta::sta_to_db_inst $new]
            if {$new_db eq "NULL" || [[$new_db getMaster] getName] ne $buffer} {
                fail "insert_buffer made no buffer on net [$net getName]"
            }
            lappend trunk_insts $new_db
            set loads [list [$new find_pin A]]
            lappend chain "[$new_db getName] ([lindex $location 0], [lindex $location 1])"
            incr trunk_cells
        }
        say "net [$net getName]: [llength $group] sinks [um $length] um from\
             $start, [llength $chain] buffers: [join [lreverse $chain] {, }]"
    }
}

say "trunk: $trunk_cells buffers ($buffer)"
close $report

global_connect
write_db $out
