# ==============================================================================
# osc_slice_func.sdc
# Slice timing constraints, functional mode and common parts
# ==============================================================================

# The shift mode's file sets osc_mode before it reads this one. The flow
# runs in mode flow: functional clocks with the test controls left free, so
# that their nets are buffered and the shift paths get hold repair.
if {![info exists osc_mode]} {
    set osc_mode func
    if {[info exists ::env(SIGNOFF_MODE)]} {
        set osc_mode $::env(SIGNOFF_MODE)
    } elseif {[info exists ::env(OSC_MODE)]} {
        set osc_mode $::env(OSC_MODE)
    }
}

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

if {$osc_mode eq "shift"} {
    set clk_period     40.0
    set clk_reg_period 40.0
} else {
    set clk_period     12.0
    set clk_reg_period 50.0
}

create_clock -name clk     -period $clk_period     [get_ports clk]
create_clock -name clk_reg -period $clk_reg_period [get_ports clk_reg]

set_clock_uncertainty -setup 0.36 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

# ------------------------------------------------------------------------------
# Test controls
# ------------------------------------------------------------------------------

# The tester holds both controls for a whole mode: shift runs with scan_en and
# test_mode at 1, the functional mode with both at 0.
if {$osc_mode eq "shift"} {
    set_case_analysis 1 [get_ports scan_en]
    set_case_analysis 1 [get_ports test_mode]
} elseif {$osc_mode eq "func"} {
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports test_mode]
}

# ------------------------------------------------------------------------------
# Drivers, loads and slew
# ------------------------------------------------------------------------------

set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# The SRAM address and mask pins carry a 0.04 ns limit that no cell meets.
# Every net is held to 0.5 ns, the SRAM view's own default limit, instead.
set_max_transition 0.5 [current_design]

# ------------------------------------------------------------------------------
# OCV derates
# ------------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAMs have a typical view only, so they take twice the cell derate, on
# their delays and on their timing checks: setup checks grow by 10%, and the
# early derate scales the hold checks by 0.90. Every SRAM input's hold check
# is negative (-0.056 ns), so 0.90 makes it -0.0504 ns, 5.6 ps stricter.
foreach sram {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8} {
    set sram_cells [get_lib_cells */$sram]
    set_timing_derate -early 0.90 -cell_delay $sram_cells
    set_timing_derate -late  1.10 -cell_delay $sram_cells
    set_timing_derate -early 0.90 -cell_check $sram_cells
    set_timing_derate -late  1.10 -cell_check $sram_cells
}

# ------------------------------------------------------------------------------
# Port budgets, from the mean clock arrival at the registers
# ------------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set core     [at_mean_arrival clk]
set register [at_mean_arrival clk_reg]

# Uplink inputs
set up_inputs [get_ports {up_valid[*] up_data[*]}]
set_input_delay {*}$core -max 4.8 $up_inputs
set_input_delay {*}$core -min 0.0 $up_inputs

# Forward send and return links
set fwd_inputs  [get_ports {fwd_tx_ready fwd_rx_valid fwd_rx_data[*] fwd_rx_input[*] fwd_rx_bin[*]}]
set fwd_outputs [get_ports {fwd_tx_valid fwd_tx_data[*] fwd_tx_first fwd_rx_ready}]
set_input_delay  {*}$core -max 5.4 $fwd_inputs
set_input_delay  {*}$core -min 0.0 $fwd_inputs
set_output_delay {*}$core -max 5.4 $fwd_outputs
set_output_delay {*}$core -min 0.0 $fwd_outputs

# Inverse send link
set inv_inputs  [get_ports inv_ready]
set inv_outputs [get_ports {inv_valid inv_data[*] inv_last}]
set_input_delay  {*}$core -max 5.4 $inv_inputs
set_input_delay  {*}$core -min 0.0 $inv_inputs
set_output_delay {*}$core -max 5.4 $inv_outputs
set_output_delay {*}$core -min 0.0 $inv_outputs

# Spare inputs
set spare_inputs [get_ports {spare_in[*]}]
set_input_delay {*}$core -max 4.8 $spare_inputs
set_input_delay {*}$core -min 0.0 $spare_inputs

# Register port
set reg_inputs  [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set reg_outputs [get_ports {reg_ack reg_rdata[*]}]
set_input_delay  {*}$register -max 25.0 $reg_inputs
set_input_delay  {*}$register -min 0.0  $reg_inputs
set_output_delay {*}$register -max 25.0 $reg_outputs
set_output_delay {*}$register -min 0.0  $reg_outputs

# Scan chains: 0 to 6 on clk, 7 on clk_reg
# The tester drives and samples the chains at 25 MHz, so each end keeps 8 ns
# of the 40 ns shift period and the chain's first and last hop get the rest.
set core_scan_in      [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_out     [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set register_scan_in  [get_ports {scan_in[7]}]
set register_scan_out [get_ports {scan_out[7]}]
set_input_delay  {*}$core     -max 8.0 $core_scan_in
set_input_delay  {*}$core     -min 0.0 $core_scan_in
set_output_delay {*}$core     -max 8.0 $core_scan_out
set_output_delay {*}$core     -min 0.0 $core_scan_out
set_input_delay  {*}$register -max 8.0 $register_scan_in
set_input_delay  {*}$register -min 0.0 $register_scan_in
set_output_delay {*}$register -max 8.0 $register_scan_out
set_output_delay {*}$register -min 0.0 $register_scan_out


# ------------------------------------------------------------------------------
# Clock domain crossings and asynchronous inputs
# ------------------------------------------------------------------------------

set crossing_bound 12.0

# clk and clk_reg are asynchronous. Requests and acknowledges cross through
# two-stage synchronizers and the words they qualify are held until the
# handshake ends, so each crossing is bounded to one core period and has no
# hold check.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk]     -to [get_clocks clk_reg]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk_reg] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk]     -to [get_clocks clk_reg]
set_false_path -hold -from [get_clocks clk_reg] -to [get_clocks clk]

# Both resets assert asynchronously and are released through reset
# synchronizers in every domain that they reach, so the inputs are bounded to
# one core period and have no hold check.
set reset_inputs [get_ports {rst_n rst_reg_n}]
set_max_delay $crossing_bound -ignore_clock_latency -from $reset_inputs
set_false_path -hold -from $reset_inputs

# Test controls in the flow. They change only between shift and capture, and
# the tester waits a 40 ns shift period after each change, so their paths are
# bounded to three core periods. Sign-off holds both constant in every mode.
if {$osc_mode eq "flow"} {
    set test_inputs [get_ports {scan_en test_mode}]
    set_input_delay {*}$core -max 2.0 $test_inputs
    set_input_delay {*}$core -min 0.0 $test_inputs
    set_max_delay 36.0 -from $test_inputs
}
