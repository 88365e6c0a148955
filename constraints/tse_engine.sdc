# ----------------------------------------------------------------------
# tse_engine.sdc        Engine partition constraints, func and shift
# ----------------------------------------------------------------------

source /opt/signoff/sdc.tcl

if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
} else {
    set mode func
}

# ----------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------

# The main period is one setting, CLK_PERIOD from the environment, which
# make takes from the design description, and 10 ns without it.
# Everything below that follows the period is derived from it.
# The flow also times a mode of its own, free, in which the test inputs
# are left free, so that repair sees the scan enable tree and the shift
# paths at the functional period.
if {[info exists ::env(CLK_PERIOD)]} {
    set main_period $::env(CLK_PERIOD)
} else {
    set main_period 10.0
}
set period [dict get [dict create func $main_period shift 40.0 free $main_period] $mode]

create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 0.30 [get_clocks clk]
set_clock_uncertainty -hold  0.05 [get_clocks clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late  1.05

# Every pin of the clock network is held to the limit that the design
# specification, section 8.5, derives for both levels, at every corner.
set clock_path_max_slew 0.22
set_max_transition -clock_path $clock_path_max_slew [all_clocks]

# ----------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------

if {$mode eq "shift"} {
    # Scan mode: the reset pin bypasses the engine's reset stage
    set_case_analysis 1 [get_ports test_mode]
    # Shift: every scan flop takes its chain input, the root gate is open
    set_case_analysis 1 [get_ports test_scan_enable]
} elseif {$mode eq "func"} {
    # Functional mode: the top holds test_mode low
    set_case_analysis 0 [get_ports test_mode]
    # Functional mode: the top holds test_scan_enable low
    set_case_analysis 0 [get_ports test_scan_enable]
}

# ----------------------------------------------------------------------
# Port environment
# ----------------------------------------------------------------------

set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# ----------------------------------------------------------------------
# Boundary budgets on clk
# ----------------------------------------------------------------------

# The outside has half the period at every port, counted from the mean
# clock arrival at the engine's registers, and at least the floor of the
# port's group below in the functional modes. Each floor is the time that
# the routed top of release 1.3 took outside the engine's ports at 12 ns
# (the Wapiti-TSE port budgets, section 1.1), which is wire and buffers
# and does not shrink with the period, plus about 0.6 ns (design
# specification, section 9.1).
set outside [at_mean_arrival clk]
set budget  [expr {$period * 0.5}]
set floors  [dict create data_inputs 5.8 data_outputs 4.9 control_inputs 4.3 test_inputs 5.2 test_outputs 5.8]
set budgets [dict create]
dict for {group floor} $floors {
    if {$mode eq "shift"} {
        dict set budgets $group $budget
    } else {
        dict set budgets $group [expr {max($budget, $floor)}]
    }
}

# Registered interfaces: sample, segment, config and hit
set data_inputs  [get_ports {sample_* segment_* config_* hit_ready}]
set data_outputs [get_ports {hit_valid hit_data[*] engine_pause engine_busy}]

set_input_delay  {*}$outside -max [dict get $budgets data_inputs] $data_inputs
set_input_delay  {*}$outside -min 0.0     $data_inputs
set_output_delay {*}$outside -max [dict get $budgets data_outputs] $data_outputs
set_output_delay {*}$outside -min 0.0     $data_outputs

# Root clock gate enable and the reset from the top's reset tree
set control_inputs [get_ports {engine_clock_enable rst_n}]

set_input_delay  {*}$outside -max [dict get $budgets control_inputs] $control_inputs
set_input_delay  {*}$outside -min 0.0     $control_inputs

# Test inputs and the scan chains
set test_inputs [get_ports {test_mode test_scan_enable test_scan_in[*]}]

set_input_delay  {*}$outside -max [dict get $budgets test_inputs] $test_inputs
set_input_delay  {*}$outside -min 0.0     $test_inputs
set_output_delay {*}$outside -max [dict get $budgets test_outputs] [get_ports {test_scan_out[*]}]
set_output_delay {*}$outside -min 0.0     [get_ports {test_scan_out[*]}]
