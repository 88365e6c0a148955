# ----------------------------------------------------------------------
# floorplan.tcl         Outline, rows, pins and grid helpers
# ----------------------------------------------------------------------

set site_width  0.46
set row_height  2.72

proc snap {value step} {
    expr {round(ceil($value / $step - 1e-6)) * $step}
}

# ----------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------

# A core of the given height whose width gives the utilization for the
# cell area, on whole sites and rows, with a margin all round.
proc core_outline {area utilization height margin} {
    global site_width row_height
    set core_height [expr {floor(($height - 2 * $margin) / $row_height) * $row_height}]
    set core_width  [snap [expr {$area / $utilization / $core_height}] $site_width]
    set left        [snap $margin $site_width]
    set bottom      [snap $margin $row_height]
    list $left $bottom [expr {$left + $core_width}] [expr {$bottom + $core_height}]
}

# A core of a given width and height, on whole sites and rows, with a
# margin all round
proc core_of_size {width height margin} {
    global site_width row_height
    set core_height [expr {floor(($height - 2 * $margin) / $row_height) * $row_height}]
    set core_width  [snap $width $site_width]
    set left        [snap $margin $site_width]
    set bottom      [snap $margin $row_height]
    list $left $bottom [expr {$left + $core_width}] [expr {$bottom + $core_height}]
}

proc make_rows {core margin} {
    global site_width
    lassign $core left bottom right top
    set die [list 0 0 [snap [expr {$right + $margin}] $site_width] [snap [expr {$top + $margin}] $site_width]]
    initialize_floorplan -die_area $die -core_area $core -site unithd
    return $die
}

proc make_tracks_and_taps {} {
    global platform_dir min_route_layer max_route_layer
    source $platform_dir/make_tracks.tcl
    set_routing_layers -signal $min_route_layer-$max_route_layer -clock $::clock_min_layer-$max_route_layer
    tapcell -distance 14 -tapcell_master sky130_fd_sc_hd__tapvpwrvgnd_1
}

# ----------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------

# Ports whose names match the patterns, in the order of the patterns
proc ports_matching {patterns} {
    set names {}
    foreach pattern $patterns {
        foreach port [lsort -dictionary [lmap port [get_ports $pattern] {get_full_name $port}]] {
            if {$port ni $names} {
                lappend names $port
            }
        }
    }
    return $names
}

# One group of ports on one edge, kept together in bit order
proc pin_group {edge patterns {span *}} {
    set_io_pin_constraint -region $edge:$span -pin_names [ports_matching $patterns]
    set_io_pin_constraint -group -order -pin_names [ports_matching $patterns]
}

# ----------------------------------------------------------------------
# Power grid of a partition
# ----------------------------------------------------------------------

# Rails on met1 along the rows and straps on met4, which are also the
# supply pins, so the level above joins the grid from met5.
proc partition_grid {strap_width strap_pitch} {
    add_global_connection -net VPWR -pin_pattern {^VPWR$} -power
    add_global_connection -net VPWR -pin_pattern {^VPB$}
    add_global_connection -net VGND -pin_pattern {^VGND$} -ground
    add_global_connection -net VGND -pin_pattern {^VNB$}
    global_connect

    set_voltage_domain -name CORE -power VPWR -ground VGND
    define_pdn_grid -name core -pins met4 -starts_with POWER
    add_pdn_stripe -grid core -layer met1 -width 0.48 -followpins
    add_pdn_stripe -grid core -layer met4 -width $strap_width -pitch $strap_pitch \
        -offset [expr {$strap_pitch / 2}] -extend_to_boundary
    add_pdn_connect -grid core -layers {met1 met4}
    pdngen
}
