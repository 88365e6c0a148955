# ----------------------------------------------------------------------
# route.tcl             Global route with antenna repair, detailed route
# ----------------------------------------------------------------------

source flow/lib/setup.tcl

load_previous_stage

set_routing_layers -signal $min_route_layer-$max_route_layer -clock $::clock_min_layer-$max_route_layer
keep_trunk_routes
foreach {layer adjustment} $route_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
}
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# ----------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------

if {$stage eq "groute"} {
    global_route -congestion_report_file $build_dir/reports/groute.congestion.rpt

    # Diodes on nets that break the antenna rules, with a margin, since
    # the detailed routes differ from the global ones
    repair_antennas sky130_fd_sc_hd__diode_2 -ratio_margin 30

    # Timing on the global routes, with the routes updated after repair
    estimate_parasitics -global_routing
    global_route -start_incremental
    repair_design -slew_margin 10 -cap_margin 10 {*}$::repair_design_options
    repair_timing -setup -setup_margin $setup_margin
    repair_timing -hold -hold_margin $hold_margin
    detailed_placement
    global_route -end_incremental -congestion_report_file $build_dir/reports/groute.congestion.rpt

    estimate_parasitics -global_routing
    check_placement -verbose
}

# ----------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------

if {$stage eq "droute"} {
    detailed_route -output_drc $build_dir/reports/droute.drc.rpt \
        -bottom_routing_layer $min_route_layer -top_routing_layer $max_route_layer -verbose 1

    # A net that still breaks an antenna rule gets a diode and is routed again
    if {[check_antennas -report_file $build_dir/reports/droute.antenna.rpt] > 0} {
        repair_antennas sky130_fd_sc_hd__diode_2 -ratio_margin 10
        detailed_route -output_drc $build_dir/reports/droute.drc.rpt \
            -bottom_routing_layer $min_route_layer -top_routing_layer $max_route_layer -verbose 1
    }
    set antennas [check_antennas -report_file $build_dir/reports/droute.antenna.rpt]
    if {$antennas > 0} {
        error "route: $antennas antenna violations left"
    }

    # The stage is reported on extracted parasitics
    extract_corners [list $slow_corner $fast_corner] $build_dir/reports/droute
}

save_stage
report_stage
