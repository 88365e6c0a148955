# ----------------------------------------------------------------------
# eco.tcl               Top repair on extracted parasitics
# ----------------------------------------------------------------------

source flow/lib/setup.tcl

load_previous_stage

# The routed top is timed on extracted parasitics at both corners, with
# the engines by their views. Where a path, a slew or a load misses, the
# design is repaired and the touched nets are routed again.
extract_corners [list $slow_corner $fast_corner] $build_dir/reports/eco

set setup_slack [worst_slack -max]
set hold_slack  [worst_slack -min]
set limits      $build_dir/reports/eco.limits.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $limits
set limit_misses [regexp -all -line {VIOLATED} [read [set channel [open $limits]]]]
close $channel
puts [format "eco: extracted setup %.3f ns, hold %.3f ns, %d slew, load or fanout misses" \
    $setup_slack $hold_slack $limit_misses]

if {$setup_slack < 0 || $hold_slack < 0 || $limit_misses > 0} {
    set_routing_layers -signal $min_route_layer-$max_route_layer -clock met2-$max_route_layer
    foreach {layer adjustment} $route_adjustment {
        set_global_routing_layer_adjustment $layer $adjustment
    }
    set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
    global_route -start_incremental
    repair_design -slew_margin 5 -cap_margin 5 {*}$::repair_design_options
    repair_timing -setup -setup_margin 0.0
    repair_timing -hold -hold_margin 0.02
    detailed_placement
    global_route -end_incremental
    detailed_route -output_drc $build_dir/reports/eco.drc.rpt \
        -bottom_routing_layer $min_route_layer -top_routing_layer $max_route_layer -verbose 1

    # Long rerouted nets can break the antenna rules again
    if {[check_antennas -report_file $build_dir/reports/eco.antenna.rpt] > 0} {
        repair_antennas sky130_fd_sc_hd__diode_2 -ratio_margin 10
        detailed_route -output_drc $build_dir/reports/eco.drc.rpt \
            -bottom_routing_layer $min_route_layer -top_routing_layer $max_route_layer -verbose 1
    }
    extract_corners [list $slow_corner $fast_corner] $build_dir/reports/eco
}

set antennas [check_antennas -report_file $build_dir/reports/eco.antenna.rpt]
if {$antennas > 0} {
    error "eco: $antennas antenna violations left"
}

save_stage
report_stage
