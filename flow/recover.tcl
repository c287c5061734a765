# ==============================================================================
# recover.tcl
# Clock power recovery on the routed database
# ==============================================================================

# The top trees are built of one large inverter (TREE_CELL) at every level,
# and most of the lower ones drive a few taps over short wires. With every
# input idle these trees are most of the block's power. Each top-tree
# inverter takes the smallest master of RECOVER_MASTERS under which every
# pin that it drives stays within RECOVER_SLEW at the slow corner, the
# lowest level first, so that a level is judged on the loads that the level
# below it leaves. The nets of the resized cells are routed again, and the
# closure pass that follows (closure.tcl) mends what the new delays cost.

set_thread_count $::env(THREADS)

set from $::env(RECOVER_FROM)
set to   $::env(RECOVER_TO)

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

# Parasitics of the last closure pass, whose routes the diode step left as
# they were but for a few diodes
read_spef $::env(BUILD_DIR)/$::env(RECOVER_SPEF)_slow.spef
set ::env(OSC_MODE) func
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

set report [open $::env(BUILD_DIR)/reports/$to.txt w]

# ------------------------------------------------------------------------------
# Top-tree inverters by level
# ------------------------------------------------------------------------------

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

# The port cells start the trees and stay as they are
set tree {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::env(TREE_CELL)} continue
    if {[string match *_port_buffer [$inst getName]]} continue
    set net [output_net $inst]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
    dict set tree [$inst getName] $inst
}

# Level 1 drives no top-tree inverter, level n the highest of its loads
# plus one
set level [dict create]
set pending [dict keys $tree]
while {[llength $pending] > 0} {
    set next {}
    foreach name $pending {
        set highest 0
        set ready 1
        foreach iterm [[output_net [dict get $tree $name]] getITerms] {
            if {![$iterm isInputSignal]} continue
            set load [[$iterm getInst] getName]
            if {![dict exists $tree $load]} continue
            if {![dict exists $level $load]} {
                set ready 0
                break
            }
            set highest [expr {max($highest, [dict get $level $load])}]
        }
        if {$ready} {
            dict set level $name [expr {$highest + 1}]
        } else {
            lappend next $name
        }
    }
    if {[llength $next] == [llength $pending]} {
        error "recover: top-tree levels do not resolve ([llength $next] cells left)"
    }
    set pending $next
}

# ------------------------------------------------------------------------------
# Smallest master within the slew limit
# ------------------------------------------------------------------------------

proc worst_load_slew {inst} {
    set output [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"]
    set worst 0.0
    foreach pin [get_pins -of_objects [get_nets -of_objects $output] -filter "direction == input"] {
        set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
    return $worst
}

global_route -start_incremental

set resized [dict create]
set order [lsort -integer -index 1 [lmap name [dict keys $level] { list $name [dict get $level $name] }]]
foreach entry $order {
    lassign $entry name cell_level
    set inst [dict get $tree $name]
    set original [$inst getMaster]
    set before [worst_load_slew $inst]
    set chosen ""
    foreach master $::env(RECOVER_MASTERS) {
        $inst swapMaster [[ord::get_db] findMaster $master]
        set slew [worst_load_slew $inst]
        if {$slew <= $::env(RECOVER_SLEW)} {
            set chosen $master
            break
        }
    }
    if {$chosen eq ""} {
        $inst swapMaster $original
        puts $report [format "%-40s level %d  %-28s kept       slew %.3f" $name $cell_level [$original getName] $before]
        continue
    }
    dict set resized $name $chosen
    puts $report [format "%-40s level %d  %-28s -> %-24s slew %.3f -> %.3f" \
        $name $cell_level [$original getName] $chosen $before $slew]
}

# ------------------------------------------------------------------------------
# Routes of the resized cells' nets
# ------------------------------------------------------------------------------

# A narrower master stands at the same origin inside the old outline, so
# nothing moves; the check stops the stage if it did
check_placement -verbose

set reroute [dict create]
foreach name [dict keys $resized] {
    foreach iterm [[dict get $tree $name] getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set reroute [$net getName] 1
        }
    }
}
foreach name [dict keys $reroute] {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental \
    -congestion_report_file $::env(BUILD_DIR)/reports/${to}_congestion.rpt
global_connect

detailed_route \
    -output_drc      $::env(BUILD_DIR)/reports/${to}_drc.rpt \
    -droute_end_iter 64 \
    -verbose         1

set open {}
foreach name [dict keys $reroute] {
    set net [$block findNet $name]
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
        lappend open $name
    }
}
if {$open ne {}} {
    error "recover: nets not routed: $open"
}

set counts [dict create]
dict for {name master} $resized {
    dict incr counts $master
}
puts $report ""
puts $report [format "%-24s %10d" "tree_cells" [dict size $tree]]
dict for {master count} $counts {
    puts $report [format "%-24s %10d" "resized_to_$master" $count]
}
puts $report [format "%-24s %10d" "rerouted_nets" [dict size $reroute]]
close $report

write_db $::env(BUILD_DIR)/$to.odb
