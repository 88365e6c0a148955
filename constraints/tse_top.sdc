# ----------------------------------------------------------------------
# tse_top.sdc         Top level constraints for every mode
# ----------------------------------------------------------------------
# The mode is SIGNOFF_MODE, which the flow and sign-off set for each mode they
# time: func, shift or bist. The flow also times the mode flow, which is func
# with the test inputs left free, so that repair buffers their nets too.

if {[info exists ::env(SIGNOFF_MODE)]} {
    set tse_mode $::env(SIGNOFF_MODE)
} else {
    set tse_mode func
}
if {$tse_mode ni {func shift bist flow}} {
    error "tse_top.sdc: unknown mode $tse_mode"
}

# ----------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------

# The main period is one setting, CLK_PERIOD from the environment, which
# make takes from the design description, and 10 ns without it. The
# crossing and reset-pin bounds below follow it.
if {[info exists ::env(CLK_PERIOD)]} {
    set main_clk_period $::env(CLK_PERIOD)
} else {
    set main_clk_period 10.0
}
if {$tse_mode eq "shift"} {
    set clk_period      40.0
    set host_clk_period 40.0
} else {
    set clk_period      $main_clk_period
    set host_clk_period 20.0
}

create_clock -name clk      -period $clk_period      [get_ports clk]
create_clock -name host_clk -period $host_clk_period [get_ports host_clk]

# Once the tree is built the clocks are timed through it.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

set_clock_uncertainty -setup 0.30 [get_clocks clk]
set_clock_uncertainty -setup 0.50 [get_clocks host_clk]
set_clock_uncertainty -hold  0.05 [get_clocks {clk host_clk}]

# ----------------------------------------------------------------------
# Drivers, loads and derates
# ----------------------------------------------------------------------

set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [all_inputs]
set_load 0.020 [all_outputs]

set_timing_derate -early 0.95
set_timing_derate -late  1.05

# The SRAMs have a typical view only, so their delays get 10% each way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */sky130_sram_*]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */sky130_sram_*]

# The SRAM Liberty limits address and mask pins to 0.04 ns, which no cell
# meets. The flow reads a copy without that limit, and every pin, those
# included, is held to this bound instead.
set_max_transition 1.0 [current_design]

# Every pin of the clock network is held to this limit at every corner:
# trunk, trees, gates, and the register and SRAM clock pins. It is
# derived from the cells' Liberty in the design specification, section
# 8.5, and the top's trunk is built to it at ss.
set clock_path_max_slew 0.22
set_max_transition -clock_path $clock_path_max_slew [all_clocks]

# Every SRAM input other than the clocks is driven by a pin buffer and is
# held to this tighter bound. The timer takes no slew limit on a pin, so
# make sram-slew checks it on the routed design. The routed pins reach
# 0.30 ns at ss where a buffer stands 100 um from its pin, and 0.17 ns
# elsewhere. The bound leaves 0.05 ns over that, and stays under the
# 0.4 ns that a typical net ahead of a pin buffer has.
set sram_input_max_slew 0.35

# ----------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------

# The test inputs are static in each mode and held there by case analysis.
switch $tse_mode {
    func {
        # Functional mode with the test logic idle
        set_case_analysis 0 [get_ports {test_mode test_scan_enable test_bist_mode}]
    }
    shift {
        # Scan shift with the reset bypass and the scan enable on
        set_case_analysis 1 [get_ports {test_mode test_scan_enable}]
        # No BIST during scan shift
        set_case_analysis 0 [get_ports test_bist_mode]
    }
    bist {
        # Memory BIST at speed with scan idle
        set_case_analysis 0 [get_ports {test_mode test_scan_enable}]
        # The BIST multiplexers select the controller
        set_case_analysis 1 [get_ports test_bist_mode]
    }
}

# ----------------------------------------------------------------------
# Trace link and read request, clk
# ----------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]

set trace_inputs  [get_ports {trace_valid trace_data[*] trace_request_ready trace_cancel_ready}]
set trace_outputs [get_ports {trace_ready trace_request_valid trace_request_beat[*] trace_request_count[*] trace_cancel_valid}]

set_input_delay  {*}$clk_outside -max 5.0 $trace_inputs
set_input_delay  {*}$clk_outside -min 0.0 $trace_inputs
set_output_delay {*}$clk_outside -max 5.4 $trace_outputs
set_output_delay {*}$clk_outside -min 0.0 $trace_outputs

# ----------------------------------------------------------------------
# Register port and interrupt, host_clk
# ----------------------------------------------------------------------

set host_outside [at_mean_arrival host_clk]

set reg_inputs  [get_ports {reg_request reg_write reg_address[*] reg_write_data[*]}]
set reg_outputs [get_ports {reg_acknowledge reg_read_data[*] reg_interrupt}]

set_input_delay  {*}$host_outside -max 8.0 $reg_inputs
set_input_delay  {*}$host_outside -min 0.0 $reg_inputs
set_output_delay {*}$host_outside -max 8.0 $reg_outputs
set_output_delay {*}$host_outside -min 0.0 $reg_outputs

# ----------------------------------------------------------------------
# Test ports
# ----------------------------------------------------------------------

# Chain 7 runs on host_clk and every other chain on clk.
set scan_in_clk  {}
set scan_out_clk {}
for {set chain 0} {$chain < 40} {incr chain} {
    if {$chain == 7} continue
    lappend scan_in_clk  [get_ports "test_scan_in\[$chain\]"]
    lappend scan_out_clk [get_ports "test_scan_out\[$chain\]"]
}
lappend scan_out_clk {*}[get_ports {test_bist_done test_bist_fail}]
set scan_in_host  [get_ports {test_scan_in[7]}]
set scan_out_host [get_ports {test_scan_out[7]}]

set_input_delay  {*}$clk_outside  -max 2.0 $scan_in_clk
set_input_delay  {*}$clk_outside  -min 0.0 $scan_in_clk
set_output_delay {*}$clk_outside  -max 2.0 $scan_out_clk
set_output_delay {*}$clk_outside  -min 0.0 $scan_out_clk
set_input_delay  {*}$host_outside -max 2.0 $scan_in_host
set_input_delay  {*}$host_outside -min 0.0 $scan_in_host
set_output_delay {*}$host_outside -max 2.0 $scan_out_host
set_output_delay {*}$host_outside -min 0.0 $scan_out_host

if {$tse_mode eq "flow"} {
    set static_inputs [get_ports {test_mode test_scan_enable test_bist_mode}]
    set_input_delay {*}$clk_outside -max 2.0 $static_inputs
    set_input_delay {*}$clk_outside -min 0.0 $static_inputs
    # The test inputs change only between test steps, never within a cycle,
    # so their nets are repaired for load and slew but not padded for hold.
    set_false_path -hold -from $static_inputs
    # For the same reason no setup is timed from test_mode. Timed, it
    # reached the clock gates' enables and the host registers through the
    # reset bypass, with misses that no repair can mend, and held the repair
    # of the real paths. The sign-off modes hold it by case analysis.
    set_false_path -setup -from [get_ports test_mode]
}

# ----------------------------------------------------------------------
# Clock crossings and asynchronous resets
# ----------------------------------------------------------------------

# The register handshake crosses through two-flop synchronizers, with
# address, data and read data held while they cross. Each crossing path is
# bounded by one functional clk period, so held data is in place before the synchronized
# strobe that samples it. The host domain's reset, which the clk side of the
# handshake samples, crosses here too.
set_max_delay $main_clk_period -ignore_clock_latency -from [get_clocks host_clk] -to [get_clocks clk]
# Hold between asynchronous clocks has no meaning.
set_false_path -hold -from [get_clocks host_clk] -to [get_clocks clk]
# Read data, done, interrupt and the clk domain's reset back to host_clk,
# bounded as above.
set_max_delay $main_clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks host_clk]
# Hold between asynchronous clocks has no meaning.
set_false_path -hold -from [get_clocks clk] -to [get_clocks host_clk]

# Both resets are asserted asynchronously and released through synchronizers.
# The delays only tie each pin to its domain, and the bound below replaces the
# cycle check.
set_input_delay -clock clk      0.0 [get_ports rst_n]
set_input_delay -clock host_clk 0.0 [get_ports host_rst_n]
# Each pin reaches the first synchronizer stages, and in test mode every flop,
# within one clk period.
set_max_delay $main_clk_period -ignore_clock_latency -from [get_ports {rst_n host_rst_n}]
# Hold means nothing for an asynchronous pin.
set_false_path -hold -from [get_ports {rst_n host_rst_n}]
