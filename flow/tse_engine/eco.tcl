# ----------------------------------------------------------------------
# eco.tcl               Engine repair on extracted parasitics
# ----------------------------------------------------------------------

source flow/lib/setup.tcl

load_previous_stage

# The routed engine is timed on extracted parasitics at both corners.
# Where a path misses or a net breaks a slew or load limit, it is
# repaired and the touched nets are routed again.
extract_corners [list $slow_corner $fast_corner] $build_dir/reports/eco

set setup_slack [worst_slack -max]
set hold_slack  [worst_slack -min]
set limits      $build_dir/reports/eco.limits.rpt
report_check_types -max_slew -max_capacitance -violators > $limits
set limit_misses [regexp -all -line {VIOLATED} [read [set channel [open $limits]]]]
close $channel
puts [format "eco: extracted setup %.3f ns, hold %.3f ns, %d slew or load misses" \
    $setup_slack $hold_slack $limit_misses]

if {$setup_slack < 0 || $hold_slack < 0 || $limit_misses > 0} {
    set_routing_layers -signal $min_route_layer-$max_route_layer -clock $::clock_min_layer-$max_route_layer
    set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
    global_route -start_incremental
    repair_design -slew_margin 5 -cap_margin 5 {*}$::repair_design_options
    repair_timing -setup -setup_margin 0.0
    repair_timing -hold -hold_margin 0.02
    detailed_placement
    global_route -end_incremental
    detailed_route -output_drc $build_dir/reports/eco.drc.rpt \
        -bottom_routing_layer $min_route_layer -top_routing_layer $max_route_layer -verbose 1
    extract_corners [list $slow_corner $fast_corner] $build_dir/reports/eco
}

save_stage
report_stage
