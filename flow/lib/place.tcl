# ----------------------------------------------------------------------
# place.tcl             Global placement, scan chains, repair
# ----------------------------------------------------------------------

source flow/lib/setup.tcl
source flow/lib/scan.tcl

load_previous_stage

# Tie cells beside some cells break npc.2, so they keep a site clear.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# ----------------------------------------------------------------------
# First placement, spare cells and scan chains
# ----------------------------------------------------------------------

global_placement -density $place_density -pad_left 1 -pad_right 1

# Spare flops are placed ahead of the chains, so they are stitched by
# location with the other flops.
source flow/lib/spares.tcl

scan_stitch $scan_chain_domains test_scan_in test_scan_out $scan_max_length $scan_not_last \
    sky130_fd_sc_hd__buf_2

# ----------------------------------------------------------------------
# Timing-driven placement with the chains in place
# ----------------------------------------------------------------------

global_placement -timing_driven -density $place_density -pad_left 1 -pad_right 1

# The placer and the legalizer take a region only as a guide, so a member
# left outside its region moves to the region's nearest point, after the
# placement and again before the legalization.
proc region_snap {} {
    set moved 0
    foreach region [[ord::get_db_block] getRegions] {
        set box [lindex [$region getBoundaries] 0]
        foreach group [$region getGroups] {
            foreach inst [$group getInsts] {
                lassign [$inst getLocation] x y
                set master [$inst getMaster]
                set new_x  [expr {min(max($x, [$box xMin]), [$box xMax] - [$master getWidth])}]
                set new_y  [expr {min(max($y, [$box yMin]), [$box yMax] - [$master getHeight])}]
                if {$new_x != $x || $new_y != $y} {
                    $inst setLocation $new_x $new_y
                    incr moved
                }
            }
        }
    }
    puts "place: $moved region members moved into their regions"
}
region_snap

# Registers move far in this placement. Those of the dense region now
# beyond the spacing, and regions whose centroid moved beyond the reach,
# get further clusters, which carry no flops since the chains are
# stitched, and the spare flops are settled again.
if {$spare_dense_region ne ""} {
    spare_cover $spare_dense_region [dict get $spare_regions $spare_dense_region] 0 0
}
spare_regions_again
global_connect
spare_settle_flops

# A level may ask for one tie cell beside each of its constant loads. A
# constant net has no timing, so repair never buffers it for slew, and one
# tie cell's net can otherwise run across the die. The SRAM pin buffers,
# which are fixed, get their own ties too.
if {[info exists tie_ports]} {
    foreach port $tie_ports {
        repair_tie_fanout -dont_touch_loads $port
    }
}
estimate_parasitics -placement

# Ports under case analysis, scan enable among them, are buffered too,
# so each gets a tree like any other net.
buffer_ports
repair_design -slew_margin 20 -cap_margin 20 {*}$::repair_design_options
repair_timing -setup -setup_margin $setup_margin -skip_last_gasp

region_snap
detailed_placement
optimize_mirroring
check_placement -verbose

# ----------------------------------------------------------------------
# Checks and results
# ----------------------------------------------------------------------

estimate_parasitics -placement
check_constrained
check_supplies

save_stage
write_verilog [stage_path $stage].v
report_stage
