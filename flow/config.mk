# ==============================================================================
# config.mk
# Flow settings of the slice, by stage
# ==============================================================================

export DESIGN           = osc_slice
export BUILD_DIR        = build/$(DESIGN)
export THREADS          = 8

# ------------------------------------------------------------------------------
# Kit views
# ------------------------------------------------------------------------------

export PLATFORM_DIR     = $(FLOW_HOME)/platforms/sky130hd
export TECH_LEF         = $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef
export CELL_LEF         = $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef
export CELL_LIB_DIR     = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
export SLOW_LIB         = $(CELL_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib
export FAST_LIB         = $(CELL_LIB_DIR)/sky130_fd_sc_hd__ff_n40C_1v95.lib
export SRAM_DIR         = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
export SRAM_MASTERS     = sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8
export VIEW_DIR         = $(BUILD_DIR)/views

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

export RTL_FILE_LIST   ?= rtl/files.f
export SYNTH_PERIOD_PS  = 12000
export SYNTH_ARGS      ?= -booth
export ABC_SCRIPT      ?= $(FLOW_DIR)/abc.script
export DONT_USE_CELLS   = sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_* \
                          sky130_fd_sc_hd__lpflow_* sky130_fd_sc_hd__edf* sky130_fd_sc_hd__sedf*
export TIE_CELL         = sky130_fd_sc_hd__conb_1
export SCAN_ENABLE_BUFFER = sky130_fd_sc_hd__buf_4
export SCAN_ENABLE_LEAF   = 64
export SCAN_ENABLE_BRANCH = 16
export FEED_BUFFER      = sky130_fd_sc_hd__buf_2

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

export CORE_UTILIZATION = 46
export CORE_ASPECT      = 1.2
export CORE_MARGIN      = 10
export MACRO_CHANNEL    = 60
export ACCUM_CHANNEL    = 230
export MACRO_EDGE_WEST  = 120
export MACRO_EDGE_NORTH = 100
export MACRO_EDGE_EAST  = 450
export MACRO_EDGE_SOUTH = 100
export MACRO_HALO       = 10
export TAP_CELL         = sky130_fd_sc_hd__tapvpwrvgnd_1
export TAP_DISTANCE     = 14
export POWER_NET        = vccd1
export GROUND_NET       = vssd1

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

export MIN_ROUTING_LAYER     = met1
export MAX_ROUTING_LAYER     = met4
export PLACE_DENSITY         = 0.55
# The scripted advance trunk (flow/advance_trunk.tcl, plan 11.2): a cone net
# whose sink group lies more than TRUNK_DRIVE um from its driver gets a
# TRUNK_BUFFER beside the driver, and one more every TRUNK_SEGMENT um. With
# TRUNK_DRIVE at TRUNK_SEGMENT (run 27), timing repair strung seven small
# wire buffers on an 850 um net from an a21oi_4 to a macro chip select;
# at 400 um the chip selects gained 0.5 to 1.4 ns at placement.
export ADVANCE_TRUNK        ?= 1
export TRUNK_PORT            = inv_ready
export TRUNK_BUFFER          = sky130_fd_sc_hd__buf_16
export TRUNK_SEGMENT         = 1200
export TRUNK_DRIVE           = 400
export TRUNK_GROUP_RADIUS    = 200
export PORT_BUFFER           = sky130_fd_sc_hd__buf_4
export PLACE_SLEW_MARGIN     = 20
export PLACE_CAP_MARGIN      = 20
export PLACE_SETUP_MARGIN    = 0.2
export PLACE_HOLD_MARGIN     = 0.05
export PLACE_MAX_UTILIZATION = 55
export OSC_MODE              = flow
