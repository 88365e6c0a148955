# ----------------------------------------------------------------------
# tse_top.limits.toml         Top level limits from the specification
# ----------------------------------------------------------------------

kind = "block"
kit  = "sky130hd"

# Planned cells of the top level; sign-off allows 1.5 times this
cells = 12000

[limits]
# Top share of the 3% static drop per rail
ir_drop_pct = 1.5

[routing]
top_layer        = "met5"
top_supply_layer = "met5"

# Active SRAM power for the drop analysis
[power.macro_mw]
sky130_sram_2kbyte_1rw1r_32x512_8 = 4.0
sky130_sram_1kbyte_1rw1r_32x256_8 = 3.0

# Main clock, 83.33 MHz
[[timing.clock]]
name           = "clk"
modes          = ["func", "bist"]
period_ns      = 12.0
uncertainty_ns = [0.05, 0.3]

# Host clock, 50 MHz, asynchronous to clk
[[timing.clock]]
name           = "host_clk"
modes          = ["func", "bist"]
period_ns      = 20.0
uncertainty_ns = [0.05, 0.5]

# Scan shift, 25 MHz on both clock ports
[[timing.clock]]
name           = "clk"
modes          = ["shift"]
period_ns      = 40.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name           = "host_clk"
modes          = ["shift"]
period_ns      = 40.0
uncertainty_ns = [0.05, 0.5]

# Trace link and read request, west edge
[[timing.port]]
name      = "trace_*"
modes     = ["func", "bist"]
input_ns  = [0.0, 5.0]
output_ns = [0.0, 5.4]
driver    = "sky130_fd_sc_hd__buf_2"
load_ff   = 20

# Register port and interrupt, south edge, on host_clk
[[timing.port]]
name      = "reg_*"
modes     = ["func", "bist"]
input_ns  = [0.0, 8.0]
output_ns = [0.0, 8.0]
driver    = "sky130_fd_sc_hd__buf_2"
load_ff   = 20

# Every other port, clocks included
[[timing.port]]
name    = "*"
driver  = "sky130_fd_sc_hd__buf_2"
load_ff = 20

# Link throughput without replays, 99% of 1333 MB/s
[[goal]]
figure = "bench_link_mbytes_per_s"
min    = 1320

# March over all seven macros at speed
[[goal]]
figure = "bench_bist_cycles"
max    = 20000

# Outline at the 45% starting utilization of the frozen RTL: 0.416 mm2 of
# rows for 0.187 mm2 of top cells, with the seven SRAMs (1.898 mm2), four
# engines (1.769 mm2), their halos (0.206 mm2) and the core margin (0.093 mm2)
[[goal]]
figure = "die_area_um2"
max    = 4400000
