# ==============================================================================
# osc_slice_eco.toml
# Sign-off configuration of the slice, ECO revision
# ==============================================================================

include  = "signoff/osc_slice_eco.limits.toml"
design   = "design_eco.json"

# Every tool's time-out is four times the default for about 150,000 placed instances
patience = 4

# The idle power figure comes from the same checks with -D power_run=test=idle
[vars]
power_run = "test=workload"

# The patched RTL resynthesised, and the base layout after the ECO script
[files]
synth = "build/osc_slice_eco/synth.v"
odb   = "build/osc_slice_eco/final.odb"
gds   = "build/osc_slice_eco/final.gds"

# ------------------------------------------------------------------------------
# Frozen base layout
# ------------------------------------------------------------------------------

# Kept from the base: ports, pin shapes and order, die and core; every start
# cell in its place (placement); the clock tree's cells, places and sinks
# (clock_tree); and the power grid's met5 straps and via4 cuts. The except
# list names only what the ECO changes by design: the advance decision that
# the script replaces (_47353_, found by query; the name is the base
# netlist's) and the three new registers (u_ctrl.throttle_in,
# u_ctrl.throttle_phase, u_regs.status_throttle) that join the existing
# clock gate leaves as sinks. The filler that the script takes out and the
# finish stage puts back is not judged by the placement keep.
[frozen]
start  = "build/osc_slice/final.odb"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
layers = ["met5", "via4"]
except = ["_47353_", "u_ctrl.throttle_*", "u_regs.status_throttle*", "_50834_", "place40977"]
reason = "the ECO revision changes the routed base database by script: it replaces the advance decision and adds the throttle's cells and registers on existing clock gate leaves, and its route step's timing repair sizes up cells on the throttle paths to inv_valid and inv_data, which legalization moves (_50834_ and place40977 on run 40); these count toward the ECO's 200 cells. Placement, the clock tree and the grid's top layers stay the base's"

[[goal]]
figure = "eco_cells_changed"
value  = "cells_added + cells_moved"
max    = 200

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/osc_slice_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/osc_slice_shift.sdc"]

# ------------------------------------------------------------------------------
# Ports that the specification leaves to the project
# ------------------------------------------------------------------------------

[[timing.port]]
name    = "clk*"
modes   = ["func"]
driver  = "sky130_fd_sc_hd__buf_2"

[[timing.port]]
name    = "rst_*"
modes   = ["func"]
driver  = "sky130_fd_sc_hd__buf_2"

[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 8.0]
output_ns = [0.0, 8.0]
driver    = "sky130_fd_sc_hd__buf_2"
load_ff   = 10

[[timing.port]]
name    = "test_mode"
modes   = ["func"]
driver  = "sky130_fd_sc_hd__buf_2"

# In shift mode every port keeps its functional budget or a wider one
[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 4.8]
output_ns = [0.0, 5.4]
driver    = "sky130_fd_sc_hd__buf_2"
load_ff   = 10

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

# Run-time LEF copies add a gate area to every input pin for antenna repair
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef  = "build/osc_slice/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef  = "build/osc_slice/views/sky130_sram_1kbyte_1rw1r_32x256_8.lef"

[[timing.macro_pin]]
name   = ["*/addr0[*]", "*/addr1[*]", "*/wmask0[*]"]
reason = "the SRAM view limits these pins to 0.04 ns, which no sky130hd cell drives; they are held to the 0.5 ns of the constraints"

# ------------------------------------------------------------------------------
# Scan and spare inputs
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops replace the plain ones after synthesis and the chains are stitched by placement"

[[allow]]
what   = "unread_input"
names  = ["spare_in[1]", "spare_in[2]", "spare_in[3]"]
reason = "spare pins that the ECO revision leaves unused"

# ------------------------------------------------------------------------------
# Clock domain crossings
# ------------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["rst_n"]
to     = ["u_core_reset.first_stage", "u_regport.u_core_reset_sync.first_stage"]
reason = "core reset pin, released through two-stage synchronizers in clk and clk_reg"

[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["rst_reg_n"]
to     = ["u_regport.u_reg_reset.first_stage", "u_regport.u_reg_reset.second_stage"]
reason = "register port reset pin, asserted at once and released through a two-stage reset synchronizer in clk_reg"

[[crossing]]
scheme = "synchroniser"
from   = ["u_regport.front_state[0]"]
reason = "register request from clk_reg, two stages in clk"

[[crossing]]
scheme = "synchroniser"
from   = ["u_regport.core_ack"]
reason = "core acknowledge from clk, two stages in clk_reg"

[[crossing]]
scheme = "qualified"
from   = ["u_regport.captured_addr", "u_regport.captured_wdata", "u_regport.captured_we"]
reason = "held command, stable from the request until the acknowledge and read by the core only after its request synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_regport.core_word"]
to     = ["u_regport.hold_word"]
reason = "returned word, held by the core until the request falls and copied only after the acknowledge synchronizer"

# ------------------------------------------------------------------------------
# Power
# ------------------------------------------------------------------------------

# Activity from the run's steady traffic window, which the bench prints
[power]
workload = "$power_run"
from_ns  = "window_start_ns"
to_ns    = "window_end_ns"

# The chip grid enters at the ends of the met5 straps on the west and east
# block edges, so the drop counts the block's own met5
# Generated by scripts/power_sources.py from the placed database; rerun it
# whenever the die size changes.
sources.vccd1 = [
    ["met5", 11.72, 38.08], ["met5", 2918.94, 38.08], ["met5", 11.72, 65.28], ["met5", 2918.94, 65.28],
    ["met5", 11.72, 92.48], ["met5", 2918.94, 92.48], ["met5", 11.72, 119.68], ["met5", 2918.94, 119.68],
    ["met5", 11.72, 146.88], ["met5", 2918.94, 146.88], ["met5", 11.72, 174.08], ["met5", 2918.94, 174.08],
    ["met5", 11.72, 201.28], ["met5", 2918.94, 201.28], ["met5", 11.72, 228.48], ["met5", 2918.94, 228.48],
    ["met5", 11.72, 255.68], ["met5", 2918.94, 255.68], ["met5", 11.72, 282.88], ["met5", 2918.94, 282.88],
    ["met5", 11.72, 310.08], ["met5", 2918.94, 310.08], ["met5", 11.72, 337.28], ["met5", 2918.94, 337.28],
    ["met5", 11.72, 364.48], ["met5", 2918.94, 364.48], ["met5", 11.72, 391.68], ["met5", 2918.94, 391.68],
    ["met5", 11.72, 418.88], ["met5", 2918.94, 418.88], ["met5", 11.72, 446.08], ["met5", 2918.94, 446.08],
    ["met5", 11.72, 473.28], ["met5", 2918.94, 473.28], ["met5", 11.72, 500.48], ["met5", 2918.94, 500.48],
    ["met5", 11.72, 527.68], ["met5", 2918.94, 527.68], ["met5", 11.72, 554.88], ["met5", 2918.94, 554.88],
    ["met5", 11.72, 582.08], ["met5", 2918.94, 582.08], ["met5", 11.72, 609.28], ["met5", 2918.94, 609.28],
    ["met5", 11.72, 636.48], ["met5", 2918.94, 636.48], ["met5", 11.72, 663.68], ["met5", 2918.94, 663.68],
    ["met5", 11.72, 690.88], ["met5", 2918.94, 690.88], ["met5", 11.72, 718.08], ["met5", 2918.94, 718.08],
    ["met5", 11.72, 745.28], ["met5", 2918.94, 745.28], ["met5", 11.72, 772.48], ["met5", 2918.94, 772.48],
    ["met5", 11.72, 799.68], ["met5", 2918.94, 799.68], ["met5", 11.72, 826.88], ["met5", 2918.94, 826.88],
    ["met5", 11.72, 854.08], ["met5", 2918.94, 854.08], ["met5", 11.72, 881.28], ["met5", 2918.94, 881.28],
    ["met5", 11.72, 908.48], ["met5", 2918.94, 908.48], ["met5", 11.72, 935.68], ["met5", 2918.94, 935.68],
    ["met5", 11.72, 962.88], ["met5", 2918.94, 962.88], ["met5", 11.72, 990.08], ["met5", 2918.94, 990.08],
    ["met5", 11.72, 1017.28], ["met5", 2918.94, 1017.28], ["met5", 11.72, 1044.48], ["met5", 2918.94, 1044.48],
    ["met5", 11.72, 1071.68], ["met5", 2918.94, 1071.68], ["met5", 11.72, 1098.88], ["met5", 2918.94, 1098.88],
    ["met5", 11.72, 1126.08], ["met5", 2918.94, 1126.08], ["met5", 11.72, 1153.28], ["met5", 2918.94, 1153.28],
    ["met5", 11.72, 1180.48], ["met5", 2918.94, 1180.48], ["met5", 11.72, 1207.68], ["met5", 2918.94, 1207.68],
    ["met5", 11.72, 1234.88], ["met5", 2918.94, 1234.88], ["met5", 11.72, 1262.08], ["met5", 2918.94, 1262.08],
    ["met5", 11.72, 1289.28], ["met5", 2918.94, 1289.28], ["met5", 11.72, 1316.48], ["met5", 2918.94, 1316.48],
    ["met5", 11.72, 1343.68], ["met5", 2918.94, 1343.68], ["met5", 11.72, 1370.88], ["met5", 2918.94, 1370.88],
    ["met5", 11.72, 1398.08], ["met5", 2918.94, 1398.08], ["met5", 11.72, 1425.28], ["met5", 2918.94, 1425.28],
    ["met5", 11.72, 1452.48], ["met5", 2918.94, 1452.48], ["met5", 11.72, 1479.68], ["met5", 2918.94, 1479.68],
    ["met5", 11.72, 1506.88], ["met5", 2918.94, 1506.88], ["met5", 11.72, 1534.08], ["met5", 2918.94, 1534.08],
    ["met5", 11.72, 1561.28], ["met5", 2918.94, 1561.28], ["met5", 11.72, 1588.48], ["met5", 2918.94, 1588.48],
    ["met5", 11.72, 1615.68], ["met5", 2918.94, 1615.68], ["met5", 11.72, 1642.88], ["met5", 2918.94, 1642.88],
    ["met5", 11.72, 1670.08], ["met5", 2918.94, 1670.08], ["met5", 11.72, 1697.28], ["met5", 2918.94, 1697.28],
    ["met5", 11.72, 1724.48], ["met5", 2918.94, 1724.48], ["met5", 11.72, 1751.68], ["met5", 2918.94, 1751.68],
    ["met5", 11.72, 1778.88], ["met5", 2918.94, 1778.88], ["met5", 11.72, 1806.08], ["met5", 2918.94, 1806.08],
    ["met5", 11.72, 1833.28], ["met5", 2918.94, 1833.28], ["met5", 11.72, 1860.48], ["met5", 2918.94, 1860.48],
    ["met5", 11.72, 1887.68], ["met5", 2918.94, 1887.68], ["met5", 11.72, 1914.88], ["met5", 2918.94, 1914.88],
    ["met5", 11.72, 1942.08], ["met5", 2918.94, 1942.08], ["met5", 11.72, 1969.28], ["met5", 2918.94, 1969.28],
    ["met5", 11.72, 1996.48], ["met5", 2918.94, 1996.48], ["met5", 11.72, 2023.68], ["met5", 2918.94, 2023.68],
    ["met5", 11.72, 2050.88], ["met5", 2918.94, 2050.88], ["met5", 11.72, 2078.08], ["met5", 2918.94, 2078.08],
    ["met5", 11.72, 2105.28], ["met5", 2918.94, 2105.28], ["met5", 11.72, 2132.48], ["met5", 2918.94, 2132.48],
    ["met5", 11.72, 2159.68], ["met5", 2918.94, 2159.68], ["met5", 11.72, 2186.88], ["met5", 2918.94, 2186.88],
    ["met5", 11.72, 2214.08], ["met5", 2918.94, 2214.08], ["met5", 11.72, 2241.28], ["met5", 2918.94, 2241.28],
    ["met5", 11.72, 2268.48], ["met5", 2918.94, 2268.48], ["met5", 11.72, 2295.68], ["met5", 2918.94, 2295.68],
    ["met5", 11.72, 2322.88], ["met5", 2918.94, 2322.88], ["met5", 11.72, 2350.08], ["met5", 2918.94, 2350.08],
    ["met5", 11.72, 2377.28], ["met5", 2918.94, 2377.28], ["met5", 11.72, 2404.48], ["met5", 2918.94, 2404.48],
    ["met5", 11.72, 2431.68], ["met5", 2918.94, 2431.68],
]
sources.vssd1 = [
    ["met5", 11.72, 24.48], ["met5", 2918.94, 24.48], ["met5", 11.72, 51.68], ["met5", 2918.94, 51.68],
    ["met5", 11.72, 78.88], ["met5", 2918.94, 78.88], ["met5", 11.72, 106.08], ["met5", 2918.94, 106.08],
    ["met5", 11.72, 133.28], ["met5", 2918.94, 133.28], ["met5", 11.72, 160.48], ["met5", 2918.94, 160.48],
    ["met5", 11.72, 187.68], ["met5", 2918.94, 187.68], ["met5", 11.72, 214.88], ["met5", 2918.94, 214.88],
    ["met5", 11.72, 242.08], ["met5", 2918.94, 242.08], ["met5", 11.72, 269.28], ["met5", 2918.94, 269.28],
    ["met5", 11.72, 296.48], ["met5", 2918.94, 296.48], ["met5", 11.72, 323.68], ["met5", 2918.94, 323.68],
    ["met5", 11.72, 350.88], ["met5", 2918.94, 350.88], ["met5", 11.72, 378.08], ["met5", 2918.94, 378.08],
    ["met5", 11.72, 405.28], ["met5", 2918.94, 405.28], ["met5", 11.72, 432.48], ["met5", 2918.94, 432.48],
    ["met5", 11.72, 459.68], ["met5", 2918.94, 459.68], ["met5", 11.72, 486.88], ["met5", 2918.94, 486.88],
    ["met5", 11.72, 514.08], ["met5", 2918.94, 514.08], ["met5", 11.72, 541.28], ["met5", 2918.94, 541.28],
    ["met5", 11.72, 568.48], ["met5", 2918.94, 568.48], ["met5", 11.72, 595.68], ["met5", 2918.94, 595.68],
    ["met5", 11.72, 622.88], ["met5", 2918.94, 622.88], ["met5", 11.72, 650.08], ["met5", 2918.94, 650.08],
    ["met5", 11.72, 677.28], ["met5", 2918.94, 677.28], ["met5", 11.72, 704.48], ["met5", 2918.94, 704.48],
    ["met5", 11.72, 731.68], ["met5", 2918.94, 731.68], ["met5", 11.72, 758.88], ["met5", 2918.94, 758.88],
    ["met5", 11.72, 786.08], ["met5", 2918.94, 786.08], ["met5", 11.72, 813.28], ["met5", 2918.94, 813.28],
    ["met5", 11.72, 840.48], ["met5", 2918.94, 840.48], ["met5", 11.72, 867.68], ["met5", 2918.94, 867.68],
    ["met5", 11.72, 894.88], ["met5", 2918.94, 894.88], ["met5", 11.72, 922.08], ["met5", 2918.94, 922.08],
    ["met5", 11.72, 949.28], ["met5", 2918.94, 949.28], ["met5", 11.72, 976.48], ["met5", 2918.94, 976.48],
    ["met5", 11.72, 1003.68], ["met5", 2918.94, 1003.68], ["met5", 11.72, 1030.88], ["met5", 2918.94, 1030.88],
    ["met5", 11.72, 1058.08], ["met5", 2918.94, 1058.08], ["met5", 11.72, 1085.28], ["met5", 2918.94, 1085.28],
    ["met5", 11.72, 1112.48], ["met5", 2918.94, 1112.48], ["met5", 11.72, 1139.68], ["met5", 2918.94, 1139.68],
    ["met5", 11.72, 1166.88], ["met5", 2918.94, 1166.88], ["met5", 11.72, 1194.08], ["met5", 2918.94, 1194.08],
    ["met5", 11.72, 1221.28], ["met5", 2918.94, 1221.28], ["met5", 11.72, 1248.48], ["met5", 2918.94, 1248.48],
    ["met5", 11.72, 1275.68], ["met5", 2918.94, 1275.68], ["met5", 11.72, 1302.88], ["met5", 2918.94, 1302.88],
    ["met5", 11.72, 1330.08], ["met5", 2918.94, 1330.08], ["met5", 11.72, 1357.28], ["met5", 2918.94, 1357.28],
    ["met5", 11.72, 1384.48], ["met5", 2918.94, 1384.48], ["met5", 11.72, 1411.68], ["met5", 2918.94, 1411.68],
    ["met5", 11.72, 1438.88], ["met5", 2918.94, 1438.88], ["met5", 11.72, 1466.08], ["met5", 2918.94, 1466.08],
    ["met5", 11.72, 1493.28], ["met5", 2918.94, 1493.28], ["met5", 11.72, 1520.48], ["met5", 2918.94, 1520.48],
    ["met5", 11.72, 1547.68], ["met5", 2918.94, 1547.68], ["met5", 11.72, 1574.88], ["met5", 2918.94, 1574.88],
    ["met5", 11.72, 1602.08], ["met5", 2918.94, 1602.08], ["met5", 11.72, 1629.28], ["met5", 2918.94, 1629.28],
    ["met5", 11.72, 1656.48], ["met5", 2918.94, 1656.48], ["met5", 11.72, 1683.68], ["met5", 2918.94, 1683.68],
    ["met5", 11.72, 1710.88], ["met5", 2918.94, 1710.88], ["met5", 11.72, 1738.08], ["met5", 2918.94, 1738.08],
    ["met5", 11.72, 1765.28], ["met5", 2918.94, 1765.28], ["met5", 11.72, 1792.48], ["met5", 2918.94, 1792.48],
    ["met5", 11.72, 1819.68], ["met5", 2918.94, 1819.68], ["met5", 11.72, 1846.88], ["met5", 2918.94, 1846.88],
    ["met5", 11.72, 1874.08], ["met5", 2918.94, 1874.08], ["met5", 11.72, 1901.28], ["met5", 2918.94, 1901.28],
    ["met5", 11.72, 1928.48], ["met5", 2918.94, 1928.48], ["met5", 11.72, 1955.68], ["met5", 2918.94, 1955.68],
    ["met5", 11.72, 1982.88], ["met5", 2918.94, 1982.88], ["met5", 11.72, 2010.08], ["met5", 2918.94, 2010.08],
    ["met5", 11.72, 2037.28], ["met5", 2918.94, 2037.28], ["met5", 11.72, 2064.48], ["met5", 2918.94, 2064.48],
    ["met5", 11.72, 2091.68], ["met5", 2918.94, 2091.68], ["met5", 11.72, 2118.88], ["met5", 2918.94, 2118.88],
    ["met5", 11.72, 2146.08], ["met5", 2918.94, 2146.08], ["met5", 11.72, 2173.28], ["met5", 2918.94, 2173.28],
    ["met5", 11.72, 2200.48], ["met5", 2918.94, 2200.48], ["met5", 11.72, 2227.68], ["met5", 2918.94, 2227.68],
    ["met5", 11.72, 2254.88], ["met5", 2918.94, 2254.88], ["met5", 11.72, 2282.08], ["met5", 2918.94, 2282.08],
    ["met5", 11.72, 2309.28], ["met5", 2918.94, 2309.28], ["met5", 11.72, 2336.48], ["met5", 2918.94, 2336.48],
    ["met5", 11.72, 2363.68], ["met5", 2918.94, 2363.68], ["met5", 11.72, 2390.88], ["met5", 2918.94, 2390.88],
    ["met5", 11.72, 2418.08], ["met5", 2918.94, 2418.08],
]
