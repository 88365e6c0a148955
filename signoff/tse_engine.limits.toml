# ----------------------------------------------------------------------
# tse_engine.limits.toml      Engine partition limits from the specification
# ----------------------------------------------------------------------

kind = "block"
kit  = "sky130hd"

# Ceiling at twice the planned 16,000 cells
cells = 32000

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
