# ----------------------------------------------------------------------
# tse_engine.limits.toml      Engine partition limits from the specification
# ----------------------------------------------------------------------

kind = "block"
kit  = "sky130hd"

# Planned cells of one engine; sign-off allows 1.5 times this
cells = 16000

[limits]
# Engine share of the 3% static drop per rail
ir_drop_pct = 1.5

[routing]
top_layer        = "met4"
top_supply_layer = "met4"

# Main clock, 83.33 MHz
[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 12.0
uncertainty_ns = [0.05, 0.3]

# Scan shift, 25 MHz
[[timing.clock]]
name           = "clk"
modes          = ["shift"]
period_ns      = 40.0
uncertainty_ns = [0.05, 0.3]

# Outline at the 50% starting utilization of the frozen RTL: 214,750 um2
# of cells with scan flops over 0.5, plus the core margin
[[goal]]
figure = "die_area_um2"
max    = 445000
