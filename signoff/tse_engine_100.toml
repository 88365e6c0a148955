# ----------------------------------------------------------------------
# tse_engine_100.toml   Sign-off of the engine partition, 100 MHz grade
# ----------------------------------------------------------------------

# The speed grade of release 1.4: the engine's limits, clk at 10 ns in
# its design description and modes, and the grade's goals (design
# specification, section 10.9). make GRADE=100 builds it in build/grade100.
include = "signoff/tse_engine.limits.toml"
design  = "designs/tse_engine_100.json"

[files]
synth = "build/grade100/tse_engine/synth/tse_engine.v"
def   = "build/grade100/tse_engine/7_finish.def"
gds   = "build/grade100/tse_engine/7_finish.gds"

# ----------------------------------------------------------------------
# Goals of the grade
# ----------------------------------------------------------------------

# clk at 100 MHz, in func
[[goal]]
figure = "period_ns"
max    = 10.0

# ----------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------

# The constraints take the main period from CLK_PERIOD.
[[mode]]
name = "func"
sdc  = ["constraints/tse_engine.sdc"]
vars = { CLK_PERIOD = "10.0" }

[[mode]]
name = "shift"
sdc  = ["constraints/tse_engine.sdc"]
vars = { CLK_PERIOD = "10.0" }

# ----------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------

# At least half of each period is the outside's, counted from the mean
# clock arrival at the engine's registers; the constraints give some
# groups more in func (design specification, section 10.9).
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
# Scan
# ----------------------------------------------------------------------

[[inserted]]
hold   = { test_scan_enable = 0 }
ports  = ["test_scan_in", "test_scan_out"]
stage  = "layout"
reason = "the flops become scan flops after the floorplan and are stitched into eight chains after placement"
