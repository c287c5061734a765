# ==============================================================================
# tree_copies.tcl
# Copies of top-tree cells overloaded on the global routes
# ==============================================================================

set database $::env(BUILD_DIR)/cts.odb
source $::env(FLOW_DIR)/open.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

# The leaves stage copies a top-tree cell by the half-perimeter of its
# loads, on the placement. That does not see a route that goes round a
# macro: in run 33 a clkinv_16 with four close loads drove 0.586 pF on the
# global routes and took 0.485 ns, on the path to the latest register. This
# step routes the clock stage's database globally, and every top-tree cell
# whose output slew there exceeds TREE_ROUTED_SLEW gets a copy on its own
# input net; the copy takes the half of the loads beyond the middle of their
# extent along the longer side and stands beside the original, so that the
# parent's net keeps its reach and each half of the routed wire has a driver
# of its own. The count of cells to every tap stays the same. Copies at
# their loads' centroid lengthened the parents' nets instead: on run 33's
# clock stage the latest register then came at 4.42 ns on the first global
# routes, against 3.55 ns without copies. The copies are made in a session of
# their own and the global-route stage routes afresh: made in the session
# that holds the global routes' parasitics, the next incremental route
# stopped with EST-0104.

# The clock stage's delay cells come out as in the global-route stage, so
# that the slews are judged on the tree that that stage balances
source $::env(FLOW_DIR)/balance.tcl
puts "tree copies: [remove_balance_cells] delay cells of the clock stage removed"

set_global_routing_layer_adjustment met1 $::env(LAYER_ADJUST_MET1)
set_global_routing_layer_adjustment met2 $::env(LAYER_ADJUST_MET2)
set_global_routing_layer_adjustment met3 $::env(LAYER_ADJUST_MET3)
set_global_routing_layer_adjustment met4 $::env(LAYER_ADJUST_MET4)
global_route -congestion_iterations 50
estimate_parasitics -global_routing

set block [ord::get_db_block]
set lines {}
set copies 0
set patterns {clk_tree_root_buffer* clk_tree_buffer_* clk_reg_tree_root_buffer* clk_reg_tree_buffer_*}
foreach inst [get_cells -quiet $patterns] {
    set output [get_pins -of_objects $inst -filter "direction == output"]
    set slew [get_property $output slew_max]
    if {![string is double -strict $slew]} {
        error "tree copies: no slew at [get_full_name $output]"
    }
    if {$slew <= $::env(TREE_ROUTED_SLEW)} continue
    set db_inst [sta::sta_to_db_inst $inst]
    set output_net [[$db_inst findITerm Y] getNet]
    set loads {}
    foreach iterm [$output_net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    if {[llength $loads] < 2} {
        lappend lines [format "%-48s %6.3f ns  one load, left as it is" [$db_inst getName] $slew]
        continue
    }

    # Halves at the middle of the loads' extent along the longer side
    set xs {}
    set ys {}
    foreach iterm $loads {
        lassign [$iterm getAvgXY] ok x y
        if {!$ok} {
            error "tree copies: no position for a load of [$db_inst getName]"
        }
        lappend xs $x
        lappend ys $y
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
        lappend lines [format "%-48s %6.3f ns  loads at one point, left as it is" [$db_inst getName] $slew]
        continue
    }

    set name "[$db_inst getName]_routed_copy"
    set copy [odb::dbInst_create $block [$db_inst getMaster] $name]
    [$copy findITerm A] connect [[$db_inst findITerm A] getNet]
    set net [odb::dbNet_create $block "${name}_net"]
    $net setSigType CLOCK
    [$copy findITerm Y] connect $net
    foreach iterm $moved {
        $iterm disconnect
        $iterm connect $net
    }
    $copy setLocation {*}[$db_inst getLocation]
    $copy setPlacementStatus PLACED
    lappend lines [format "%-48s %6.3f ns  %d of %d loads to %s" \
                       [$db_inst getName] $slew [llength $moved] [llength $loads] $name]
    incr copies
}

set handle [open $::env(BUILD_DIR)/reports/tree_copies.txt w]
puts $handle [format "%d top-tree cells over %.3f ns of slew on the global routes copied" \
                  $copies $::env(TREE_ROUTED_SLEW)]
puts $handle ""
puts $handle [join $lines "\n"]
close $handle
puts "tree copies: $copies cells copied"

# The copies stand on their originals and are legalized by the global-route stage, which reads this
# database in a session without global routes
write_db $::env(BUILD_DIR)/cts_routed.odb
