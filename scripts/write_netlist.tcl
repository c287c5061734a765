# =============================================================================
# write_netlist.tcl
# Netlist without taps, fill and decap for simulation
# =============================================================================

read_db $::env(DB)

# A routed netlist's clock tree races in a zero-delay simulation, since each
# buffer level is a delta cycle. With IDEAL_CLOCKS set, every register and
# SRAM clock pin is tied to its clock port, and the tree is left unloaded.
# The gates are open in shift mode, so the chains see the same edges. The
# walk goes through buffers, delay cells, gates and the tree's inverters,
# and counts the inverters: a pin that the port reaches inverted cannot be
# tied to it, and stops the script.
proc tree_sinks {net inversions} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        # An antenna diode on a tree net is no sink
        if {[string match *__diode_* $master]} continue
        if {[regexp {__(clkbuf|buf|dlygate|dlymetal|clkdlybuf|sdlclkp|clkinv)_} $master -> kind]} {
            set below [expr {$kind eq "clkinv" ? $inversions + 1 : $inversions}]
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend sinks {*}[tree_sinks [$output getNet] $below]
                }
            }
        } else {
            lappend sinks [list $iterm $inversions]
        }
    }
    return $sinks
}

if {[info exists ::env(IDEAL_CLOCKS)] && $::env(IDEAL_CLOCKS) eq "1"} {
    set block [ord::get_db_block]
    foreach port {clk clk_reg} {
        set port_net [[$block findBTerm $port] getNet]
        set moved 0
        foreach entry [tree_sinks $port_net 0] {
            lassign $entry sink inversions
            if {$inversions % 2} {
                puts "FAIL: [[$sink getInst] getName]/[[$sink getMTerm] getName] is reached through $inversions inverters"
                exit 1
            }
            if {[$sink getNet] eq $port_net} continue
            $sink disconnect
            $sink connect $port_net
            incr moved
        }
        puts "$port: $moved clock pins tied to the port"
    }
}

write_verilog -remove_cells [list sky130_fd_sc_hd__tapvpwrvgnd_1 sky130_fd_sc_hd__fill_* sky130_fd_sc_hd__decap_*] $::env(OUT)
