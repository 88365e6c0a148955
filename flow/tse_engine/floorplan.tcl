# ----------------------------------------------------------------------
# floorplan.tcl         Engine outline, pins, grid and scan swap
# ----------------------------------------------------------------------

source flow/lib/setup.tcl
source flow/lib/floorplan.tcl
source flow/lib/scan.tcl

read_libraries [list $slow_corner $fast_corner]
read_verilog $build_dir/synth/$block.v
link_design $block
read_constraints
set_wire_values

# ----------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------

# The engines stand in one row between the SRAM rows of the top. The top's
# die is as wide as that row, with its west column and the gaps between
# engines, and as tall as the stack of SRAM rows, channels and engine row.
# At 696 um both give a 1.5:1 die, the smallest for the top's channels. A
# taller engine raises the die and with it the width, and a lower one
# makes the engine row wider than the die. The width of release 1.0 stands,
# which the cell area gave at the target utilization, counting the scan
# flops that replace the plain ones below. The top's channels of 29.90 um
# are built on it, so the outline no longer follows the cell area, and
# the floorplan check holds the utilization that it gives.
set die_height 696.0
set core_width 626.06
set margin     4.6
set area       [expr {[lindex [placed_area] 1] + [scan_area_increase]}]
set core       [core_of_size $core_width $die_height $margin]
set die        [make_rows $core $margin]

puts [format "floorplan: cells %.0f um2, core %.2f x %.2f um, die %.2f x %.2f um, %.1f%% of the core" $area \
    [expr {[lindex $core 2] - [lindex $core 0]}] [expr {[lindex $core 3] - [lindex $core 1]}] \
    [lindex $die 2] [lindex $die 3] \
    [expr {100.0 * $area / (([lindex $core 2] - [lindex $core 0]) * ([lindex $core 3] - [lindex $core 1]))}]]

make_tracks_and_taps

# ----------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------

# Samples come from the crossbar on the north side. Segment context,
# configuration, hits and handshakes face the dispatcher and the register
# block on the south side, so no bus crosses the engine row. Clock and
# reset enter at the middle of the south edge, next to the root clock gate.
# The pin placer put them so for the netlist of release 1.5, and the top's
# floorplan is drawn around those places, so later netlists keep them from
# a table generated from that floorplan.
source flow/tse_engine/pin_places.tcl

set placed {}
foreach {name layer x y width height} $pin_places {
    place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $width $height] -force_to_die_boundary
    lappend placed $name
}
foreach bterm [[ord::get_db_block] getBTerms] {
    if {[[$bterm getNet] getSigType] ni {POWER GROUND} && [$bterm getName] ni $placed} {
        error "floorplan: pin [$bterm getName] has no place in the pin table"
    }
}

# ----------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------

partition_grid 1.6 50.0

# ----------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------

scan_swap test_scan_enable

save_stage
report_stage
