# ----------------------------------------------------------------------
# tse_top.toml          Sign-off of the top level
# ----------------------------------------------------------------------

include  = "signoff/tse_top.limits.toml"
design   = "designs/tse_top.json"
patience = 3

# The top's build and the engine's views, from their flows; a trial run
# may name others
[vars]
top_build    = "build/tse_top"
engine_views = "build/tse_engine/views"

[files]
synth = "$top_build/synth/tse_top.v"
def   = "$top_build/7_finish.def"
gds   = "$top_build/7_finish.gds"

# ----------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/tse_top.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/tse_top.sdc"]

[[mode]]
name = "bist"
sdc  = ["constraints/tse_top.sdc"]

# ----------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------

# The SRAMs are read through the run-time copies of their views, with
# antenna values on the inputs and without the 0.04 ns pin limit. Only a
# typical view exists, so it stands in at every corner.
[[macro]]
name  = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef   = "build/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
gds   = "$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/gds/sky130_sram_2kbyte_1rw1r_32x512_8.gds"
lib   = { slow = "build/views/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib", typical = "build/views/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib", fast = "build/views/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib" }
model = ["tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.sv"]

[[macro]]
name  = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef   = "build/views/sky130_sram_1kbyte_1rw1r_32x256_8.lef"
gds   = "$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/gds/sky130_sram_1kbyte_1rw1r_32x256_8.gds"
lib   = { slow = "build/views/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib", typical = "build/views/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib", fast = "build/views/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib" }
model = ["tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.sv"]

# The engine is hardened by its own flow and placed four times.
[[macro]]
name = "tse_engine"
lef  = "$engine_views/tse_engine.lef"
gds  = "$engine_views/tse_engine.gds"
lib  = { slow = "$engine_views/tse_engine_ss_100C_1v60.lib", typical = "$engine_views/tse_engine_tt_025C_1v80.lib", fast = "$engine_views/tse_engine_ff_n40C_1v95.lib" }

# ----------------------------------------------------------------------
# Timing
# ----------------------------------------------------------------------

# Scan and BIST ports: the tester's timing, a sixth of the main clock,
# since their registers lie anywhere on the die
[[timing.port]]
name      = "test_*"
input_ns  = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver    = "sky130_fd_sc_hd__buf_2"
load_ff   = 20

# In scan shift the link and the register port keep their functional
# budgets, now against the 40 ns shift clocks.
[[timing.port]]
name      = "trace_*"
modes     = ["shift"]
input_ns  = [0.0, 5.0]
output_ns = [0.0, 5.4]
driver    = "sky130_fd_sc_hd__buf_2"
load_ff   = 20

[[timing.port]]
name      = "reg_*"
modes     = ["shift"]
input_ns  = [0.0, 8.0]
output_ns = [0.0, 8.0]
driver    = "sky130_fd_sc_hd__buf_2"
load_ff   = 20

[[timing.macro_pin]]
name   = ["u_*.u_macro/addr0*", "u_*.u_macro/addr1*", "u_*.u_macro/wmask0*"]
reason = "the SRAM Liberty limits these pins to 0.04 ns, beyond its own tables and met by no cell; they are held to the SDC's 1.0 ns"

# ----------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------

[[inserted]]
hold   = { test_scan_enable = 0 }
ports  = ["test_scan_in", "test_scan_out"]
stage  = "layout"
reason = "the flops become scan flops after the floorplan and are stitched into eight top chains after placement"

# ----------------------------------------------------------------------
# Clock crossings
# ----------------------------------------------------------------------

# Both reset pins are asserted asynchronously and released through a
# two-stage synchronizer in each domain they clear. In test mode the
# synchronizers pass the pin, which the shift mode's entry below covers.
[[crossing]]
scheme = "reset"
from   = ["rst_n", "host_rst_n"]
modes  = ["func", "bist"]
reason = "reset pins, released through the synchronizers of each domain"

[[crossing]]
scheme = "other"
from   = ["rst_n", "host_rst_n"]
modes  = ["shift"]
reason = "in scan shift every synchronizer output and engine reset leaf selects the reset pin, which the tester holds high"

# The register request crosses from host_clk to clk, and done and the
# interrupt back, each through a two-flop synchronizer.
[[crossing]]
scheme = "synchroniser"
from   = ["u_register_block.host_request_q", "u_register_block.done_q", "u_register_block.interrupt_q"]
reason = "four-phase register handshake and level interrupt, one bit each"

# Address, write data and read data are held from the request until done
# returns, and are taken only after the synchronized strobe.
[[crossing]]
scheme = "qualified"
from   = ["u_register_block.host_write_q", "u_register_block.host_address_q", "u_register_block.host_data_q", "u_register_block.read_data_hold_q"]
reason = "register access held stable while its request or done crosses"

# ----------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------

# The supply is fed at both ends of every met5 strap. The table below is
# written by flow/tse_top/floorplan.tcl into the build's
# reports/power_sources.toml, and is copied here whenever the outline moves.
[power]
sources.VPWR = [
    ["met5", 1.00, 2064.48],
    ["met5", 3148.62, 2064.48],
    ["met5", 1.00, 2037.28],
    ["met5", 3148.62, 2037.28],
    ["met5", 1.00, 2010.08],
    ["met5", 3148.62, 2010.08],
    ["met5", 1.00, 1982.88],
    ["met5", 3148.62, 1982.88],
    ["met5", 1.00, 1955.68],
    ["met5", 3148.62, 1955.68],
    ["met5", 1.00, 1928.48],
    ["met5", 3148.62, 1928.48],
    ["met5", 1.00, 1901.28],
    ["met5", 3148.62, 1901.28],
    ["met5", 1.00, 1874.08],
    ["met5", 3148.62, 1874.08],
    ["met5", 1.00, 1846.88],
    ["met5", 3148.62, 1846.88],
    ["met5", 1.00, 1819.68],
    ["met5", 3148.62, 1819.68],
    ["met5", 1.00, 1792.48],
    ["met5", 3148.62, 1792.48],
    ["met5", 1.00, 1765.28],
    ["met5", 3148.62, 1765.28],
    ["met5", 1.00, 1738.08],
    ["met5", 3148.62, 1738.08],
    ["met5", 1.00, 1710.88],
    ["met5", 3148.62, 1710.88],
    ["met5", 1.00, 1683.68],
    ["met5", 3148.62, 1683.68],
    ["met5", 1.00, 1656.48],
    ["met5", 3148.62, 1656.48],
    ["met5", 1.00, 1629.28],
    ["met5", 3148.62, 1629.28],
    ["met5", 1.00, 1602.08],
    ["met5", 3148.62, 1602.08],
    ["met5", 1.00, 1574.88],
    ["met5", 3148.62, 1574.88],
    ["met5", 1.00, 1547.68],
    ["met5", 3148.62, 1547.68],
    ["met5", 1.00, 1520.48],
    ["met5", 3148.62, 1520.48],
    ["met5", 1.00, 1493.28],
    ["met5", 3148.62, 1493.28],
    ["met5", 1.00, 1466.08],
    ["met5", 3148.62, 1466.08],
    ["met5", 1.00, 1438.88],
    ["met5", 3148.62, 1438.88],
    ["met5", 1.00, 1411.68],
    ["met5", 3148.62, 1411.68],
    ["met5", 1.00, 1384.48],
    ["met5", 3148.62, 1384.48],
    ["met5", 1.00, 1357.28],
    ["met5", 3148.62, 1357.28],
    ["met5", 1.00, 1330.08],
    ["met5", 3148.62, 1330.08],
    ["met5", 1.00, 1302.88],
    ["met5", 3148.62, 1302.88],
    ["met5", 1.00, 1275.68],
    ["met5", 3148.62, 1275.68],
    ["met5", 1.00, 1248.48],
    ["met5", 3148.62, 1248.48],
    ["met5", 1.00, 1221.28],
    ["met5", 3148.62, 1221.28],
    ["met5", 1.00, 1194.08],
    ["met5", 3148.62, 1194.08],
    ["met5", 1.00, 1166.88],
    ["met5", 3148.62, 1166.88],
    ["met5", 1.00, 1139.68],
    ["met5", 3148.62, 1139.68],
    ["met5", 1.00, 1112.48],
    ["met5", 3148.62, 1112.48],
    ["met5", 1.00, 1085.28],
    ["met5", 3148.62, 1085.28],
    ["met5", 1.00, 1058.08],
    ["met5", 3148.62, 1058.08],
    ["met5", 1.00, 1030.88],
    ["met5", 3148.62, 1030.88],
    ["met5", 1.00, 1003.68],
    ["met5", 3148.62, 1003.68],
    ["met5", 1.00, 976.48],
    ["met5", 3148.62, 976.48],
    ["met5", 1.00, 949.28],
    ["met5", 3148.62, 949.28],
    ["met5", 1.00, 922.08],
    ["met5", 3148.62, 922.08],
    ["met5", 1.00, 894.88],
    ["met5", 3148.62, 894.88],
    ["met5", 1.00, 867.68],
    ["met5", 3148.62, 867.68],
    ["met5", 1.00, 840.48],
    ["met5", 3148.62, 840.48],
    ["met5", 1.00, 813.28],
    ["met5", 3148.62, 813.28],
    ["met5", 1.00, 786.08],
    ["met5", 3148.62, 786.08],
    ["met5", 1.00, 758.88],
    ["met5", 3148.62, 758.88],
    ["met5", 1.00, 731.68],
    ["met5", 3148.62, 731.68],
    ["met5", 1.00, 704.48],
    ["met5", 3148.62, 704.48],
    ["met5", 1.00, 677.28],
    ["met5", 3148.62, 677.28],
    ["met5", 1.00, 650.08],
    ["met5", 3148.62, 650.08],
    ["met5", 1.00, 622.88],
    ["met5", 3148.62, 622.88],
    ["met5", 1.00, 595.68],
    ["met5", 3148.62, 595.68],
    ["met5", 1.00, 568.48],
    ["met5", 3148.62, 568.48],
    ["met5", 1.00, 541.28],
    ["met5", 3148.62, 541.28],
    ["met5", 1.00, 514.08],
    ["met5", 3148.62, 514.08],
    ["met5", 1.00, 486.88],
    ["met5", 3148.62, 486.88],
    ["met5", 1.00, 459.68],
    ["met5", 3148.62, 459.68],
    ["met5", 1.00, 432.48],
    ["met5", 3148.62, 432.48],
    ["met5", 1.00, 405.28],
    ["met5", 3148.62, 405.28],
    ["met5", 1.00, 378.08],
    ["met5", 3148.62, 378.08],
    ["met5", 1.00, 350.88],
    ["met5", 3148.62, 350.88],
    ["met5", 1.00, 323.68],
    ["met5", 3148.62, 323.68],
    ["met5", 1.00, 296.48],
    ["met5", 3148.62, 296.48],
    ["met5", 1.00, 269.28],
    ["met5", 3148.62, 269.28],
    ["met5", 1.00, 242.08],
    ["met5", 3148.62, 242.08],
    ["met5", 1.00, 214.88],
    ["met5", 3148.62, 214.88],
    ["met5", 1.00, 187.68],
    ["met5", 3148.62, 187.68],
    ["met5", 1.00, 160.48],
    ["met5", 3148.62, 160.48],
    ["met5", 1.00, 133.28],
    ["met5", 3148.62, 133.28],
    ["met5", 1.00, 106.08],
    ["met5", 3148.62, 106.08],
    ["met5", 1.00, 78.88],
    ["met5", 3148.62, 78.88],
    ["met5", 1.00, 51.68],
    ["met5", 3148.62, 51.68],
    ["met5", 1.00, 24.48],
    ["met5", 3148.62, 24.48]
]
sources.VGND = [
    ["met5", 1.00, 2078.08],
    ["met5", 3148.62, 2078.08],
    ["met5", 1.00, 2050.88],
    ["met5", 3148.62, 2050.88],
    ["met5", 1.00, 2023.68],
    ["met5", 3148.62, 2023.68],
    ["met5", 1.00, 1996.48],
    ["met5", 3148.62, 1996.48],
    ["met5", 1.00, 1969.28],
    ["met5", 3148.62, 1969.28],
    ["met5", 1.00, 1942.08],
    ["met5", 3148.62, 1942.08],
    ["met5", 1.00, 1914.88],
    ["met5", 3148.62, 1914.88],
    ["met5", 1.00, 1887.68],
    ["met5", 3148.62, 1887.68],
    ["met5", 1.00, 1860.48],
    ["met5", 3148.62, 1860.48],
    ["met5", 1.00, 1833.28],
    ["met5", 3148.62, 1833.28],
    ["met5", 1.00, 1806.08],
    ["met5", 3148.62, 1806.08],
    ["met5", 1.00, 1778.88],
    ["met5", 3148.62, 1778.88],
    ["met5", 1.00, 1751.68],
    ["met5", 3148.62, 1751.68],
    ["met5", 1.00, 1724.48],
    ["met5", 3148.62, 1724.48],
    ["met5", 1.00, 1697.28],
    ["met5", 3148.62, 1697.28],
    ["met5", 1.00, 1670.08],
    ["met5", 3148.62, 1670.08],
    ["met5", 1.00, 1642.88],
    ["met5", 3148.62, 1642.88],
    ["met5", 1.00, 1615.68],
    ["met5", 3148.62, 1615.68],
    ["met5", 1.00, 1588.48],
    ["met5", 3148.62, 1588.48],
    ["met5", 1.00, 1561.28],
    ["met5", 3148.62, 1561.28],
    ["met5", 1.00, 1534.08],
    ["met5", 3148.62, 1534.08],
    ["met5", 1.00, 1506.88],
    ["met5", 3148.62, 1506.88],
    ["met5", 1.00, 1479.68],
    ["met5", 3148.62, 1479.68],
    ["met5", 1.00, 1452.48],
    ["met5", 3148.62, 1452.48],
    ["met5", 1.00, 1425.28],
    ["met5", 3148.62, 1425.28],
    ["met5", 1.00, 1398.08],
    ["met5", 3148.62, 1398.08],
    ["met5", 1.00, 1370.88],
    ["met5", 3148.62, 1370.88],
    ["met5", 1.00, 1343.68],
    ["met5", 3148.62, 1343.68],
    ["met5", 1.00, 1316.48],
    ["met5", 3148.62, 1316.48],
    ["met5", 1.00, 1289.28],
    ["met5", 3148.62, 1289.28],
    ["met5", 1.00, 1262.08],
    ["met5", 3148.62, 1262.08],
    ["met5", 1.00, 1234.88],
    ["met5", 3148.62, 1234.88],
    ["met5", 1.00, 1207.68],
    ["met5", 3148.62, 1207.68],
    ["met5", 1.00, 1180.48],
    ["met5", 3148.62, 1180.48],
    ["met5", 1.00, 1153.28],
    ["met5", 3148.62, 1153.28],
    ["met5", 1.00, 1126.08],
    ["met5", 3148.62, 1126.08],
    ["met5", 1.00, 1098.88],
    ["met5", 3148.62, 1098.88],
    ["met5", 1.00, 1071.68],
    ["met5", 3148.62, 1071.68],
    ["met5", 1.00, 1044.48],
    ["met5", 3148.62, 1044.48],
    ["met5", 1.00, 1017.28],
    ["met5", 3148.62, 1017.28],
    ["met5", 1.00, 990.08],
    ["met5", 3148.62, 990.08],
    ["met5", 1.00, 962.88],
    ["met5", 3148.62, 962.88],
    ["met5", 1.00, 935.68],
    ["met5", 3148.62, 935.68],
    ["met5", 1.00, 908.48],
    ["met5", 3148.62, 908.48],
    ["met5", 1.00, 881.28],
    ["met5", 3148.62, 881.28],
    ["met5", 1.00, 854.08],
    ["met5", 3148.62, 854.08],
    ["met5", 1.00, 826.88],
    ["met5", 3148.62, 826.88],
    ["met5", 1.00, 799.68],
    ["met5", 3148.62, 799.68],
    ["met5", 1.00, 772.48],
    ["met5", 3148.62, 772.48],
    ["met5", 1.00, 745.28],
    ["met5", 3148.62, 745.28],
    ["met5", 1.00, 718.08],
    ["met5", 3148.62, 718.08],
    ["met5", 1.00, 690.88],
    ["met5", 3148.62, 690.88],
    ["met5", 1.00, 663.68],
    ["met5", 3148.62, 663.68],
    ["met5", 1.00, 636.48],
    ["met5", 3148.62, 636.48],
    ["met5", 1.00, 609.28],
    ["met5", 3148.62, 609.28],
    ["met5", 1.00, 582.08],
    ["met5", 3148.62, 582.08],
    ["met5", 1.00, 554.88],
    ["met5", 3148.62, 554.88],
    ["met5", 1.00, 527.68],
    ["met5", 3148.62, 527.68],
    ["met5", 1.00, 500.48],
    ["met5", 3148.62, 500.48],
    ["met5", 1.00, 473.28],
    ["met5", 3148.62, 473.28],
    ["met5", 1.00, 446.08],
    ["met5", 3148.62, 446.08],
    ["met5", 1.00, 418.88],
    ["met5", 3148.62, 418.88],
    ["met5", 1.00, 391.68],
    ["met5", 3148.62, 391.68],
    ["met5", 1.00, 364.48],
    ["met5", 3148.62, 364.48],
    ["met5", 1.00, 337.28],
    ["met5", 3148.62, 337.28],
    ["met5", 1.00, 310.08],
    ["met5", 3148.62, 310.08],
    ["met5", 1.00, 282.88],
    ["met5", 3148.62, 282.88],
    ["met5", 1.00, 255.68],
    ["met5", 3148.62, 255.68],
    ["met5", 1.00, 228.48],
    ["met5", 3148.62, 228.48],
    ["met5", 1.00, 201.28],
    ["met5", 3148.62, 201.28],
    ["met5", 1.00, 174.08],
    ["met5", 3148.62, 174.08],
    ["met5", 1.00, 146.88],
    ["met5", 3148.62, 146.88],
    ["met5", 1.00, 119.68],
    ["met5", 3148.62, 119.68],
    ["met5", 1.00, 92.48],
    ["met5", 3148.62, 92.48],
    ["met5", 1.00, 65.28],
    ["met5", 3148.62, 65.28],
    ["met5", 1.00, 38.08],
    ["met5", 3148.62, 38.08]
]
