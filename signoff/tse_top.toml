# ----------------------------------------------------------------------
# tse_top.toml          Sign-off of the top level
# ----------------------------------------------------------------------

# The supply feed points follow the floorplan and are generated with it
# (make power-sources).
include  = ["signoff/tse_top.limits.toml", "signoff/tse_top.power.toml"]
design   = "designs/tse_top.json"
# The prover gives each mutant 20 s of processor time whatever the patience,
# as its proof commands show at patience 3, 6 and 60, so a higher patience
# decides none of the top's five undecided mutants (signoff/pending).
patience = 3

# The top's build, the engine's views and the engine's own sign-off, as
# make signoff writes them; a trial run may name others
[vars]
top_build      = "build/tse_top"
engine_views   = "build/tse_engine/views"
engine_signoff = "build/signoff/tse_engine"

[files]
synth = "$top_build/synth/tse_top.v"
def   = "$top_build/8_finish.def"
gds   = "$top_build/8_finish.gds"

# ----------------------------------------------------------------------
# Goals of release 1.4
# ----------------------------------------------------------------------

# clk at 100 MHz in func and bist (design specification, section 10.9)
[[goal]]
figure = "period_ns"
max    = 10.0

# Link throughput without replays, 99% of the 1,600 MB/s of a 10 ns clk
[[goal]]
figure = "bench_link_mbytes_per_s"
min    = 1584

# Sign-off's power on the workload at least 10% below release 1.5's
# 156.1 mW, from the clock gates of release 1.6 (design specification,
# section 11)
[[goal]]
figure = "power_mw"
max    = 140.4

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

# The engine is hardened by its own flow and placed four times. Its own
# sign-off, in which drc and lvs passed on the same GDS, vouches for its
# inside.
[[macro]]
name   = "tse_engine"
lef    = "$engine_views/tse_engine.lef"
gds    = "$engine_views/tse_engine.gds"
lib    = { slow = "$engine_views/tse_engine_ss_100C_1v60.lib", typical = "$engine_views/tse_engine_tt_025C_1v80.lib", fast = "$engine_views/tse_engine_ff_n40C_1v95.lib" }
report = "$engine_signoff/report.json"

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
reason = "the SRAM Liberty limits these pins to 0.04 ns, the last index of its own tables, which no cell meets. Sign-off holds them to the SDC's 1.0 ns, and the project's SRAM slew check holds every SRAM input to the tighter bound that the SDC sets for them"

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

# Each domain's released reset reaches the other side of the handshake
# through a two-flop synchronizer on that side's clock, and clears its
# stages at an edge.
[[crossing]]
scheme = "synchroniser"
from   = ["u_reset_synchronizer.stage2_q", "u_register_block.u_host_reset_synchronizer.stage2_q"]
reason = "the handshake reset of the domain not in reset, asserted through that domain's own synchronizer"

# Address, write data and read data are held from the request until done
# returns, and are taken only after the synchronized strobe.
[[crossing]]
scheme = "qualified"
from   = ["u_register_block.host_write_q", "u_register_block.host_address_q", "u_register_block.host_data_q", "u_register_block.read_data_hold_q"]
reason = "register access held stable while its request or done crosses"

# ----------------------------------------------------------------------
# Benches
# ----------------------------------------------------------------------

# BIST mode left and entered again without reset. The locked bench leaves
# it only through rst_n, so the controller's own clear on leaving runs here
# alone.
[[extra_bench]]
top      = "bist_exit_tb"
files    = ["tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.sv", "tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.sv",
            "tests/bist_exit/bist_exit_tb.sv"]
plusargs = ["+test=exit"]

# The locked bench's second random seed, since the design's bench holds
# twelve runs at most and hit_bursts took the twelfth
[[extra_bench]]
top      = "tse_top_tb"
files    = ["tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.sv", "tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.sv",
            "tb/tse_reference_model.sv", "tb/tse_host_driver.sv", "tb/tse_link_driver.sv",
            "tb/tse_top_tb.sv"]
plusargs = ["+test=random +seed=2"]

# Up to 63 hits in a segment, early, late or spread, must leave every beat
# accepted at once and DONE at its stated latency. The run with 128 hits in
# a segment only prints its stall cycles.
[[extra_bench]]
top      = "hit_bound_tb"
files    = ["tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.sv", "tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.sv",
            "tb/tse_reference_model.sv", "tb/tse_host_driver.sv", "tb/tse_link_driver.sv",
            "tests/hit_bound/hit_bound_tb.sv"]
plusargs = ["+test=early", "+test=late", "+test=spread", "+test=done_latency", "+test=done_latency +host_locked",
            "+test=over_bound"]

# ----------------------------------------------------------------------
# Faults
# ----------------------------------------------------------------------

# A stuck bit in one macro's model must turn the passing BIST run to fail.
[[fault]]
patch = "tests/faults/sram_stuck_bit.patch"
fails = "bench"
