# ----------------------------------------------------------------------
# tse_engine.toml       Sign-off of the engine partition
# ----------------------------------------------------------------------

include = "signoff/tse_engine.limits.toml"
design  = "designs/tse_engine.json"

[files]
synth = "build/tse_engine/synth/tse_engine.v"
def   = "build/tse_engine/8_finish.def"
gds   = "build/tse_engine/8_finish.gds"

# clk at 100 MHz in func, the period of release 1.4 (design specification,
# section 10.9)
[[goal]]
figure = "period_ns"
max    = 10.0

# Sign-off's power on the workload at least 20% below release 1.5's
# 20.895 mW, from the configuration gates of release 1.6 (design
# specification, section 11)
[[goal]]
figure = "power_mw"
max    = 16.7

# ----------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/tse_engine.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/tse_engine.sdc"]

# ----------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------

# At least half of each period is the outside's, counted from the mean
# clock arrival at the engine's registers. The constraints give some
# groups more in func (design specification, section 9.1).
[[timing.port]]
name      = "*"
modes     = ["func"]
input_ns  = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver    = "sky130_fd_sc_hd__buf_2"
load_ff   = 20
against   = "mean"

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 20.0]
output_ns = [0.0, 20.0]
driver    = "sky130_fd_sc_hd__buf_2"
load_ff   = 20
against   = "mean"

# ----------------------------------------------------------------------
# Benches
# ----------------------------------------------------------------------

# Configuration writes and replay starts beside samples at the engine's own
# pins, which the top never lets meet, so its bench cannot time them
[[extra_bench]]
top      = "engine_timing_tb"
files    = ["tests/engine_timing/engine_timing_tb.sv"]
plusargs = ["+test=timing"]

# ----------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------

[[inserted]]
hold   = { test_scan_enable = 0 }
ports  = ["test_scan_in", "test_scan_out"]
stage  = "layout"
reason = "the flops become scan flops after the floorplan and are stitched into eight chains after placement"
