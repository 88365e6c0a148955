# ----------------------------------------------------------------------
# cts.tcl               Clock tree, then setup and hold repair
# ----------------------------------------------------------------------

source flow/lib/setup.tcl

load_previous_stage

set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

source flow/$block/clock.tcl
detailed_placement

# ----------------------------------------------------------------------
# Tree
# ----------------------------------------------------------------------

# A block's clock script may name the nets that get a tree, for example
# only the net behind a root clock gate.
set cts_net_options [expr {[info exists cts_nets] ? [list -clk_nets $cts_nets] : {}}]
if {[info exists cts_max_slew]} {
    lappend cts_net_options -max_slew $cts_max_slew
}
clock_tree_synthesis -buf_list $cts_buffers -root_buf $cts_root_buffer -max_skew $cts_max_skew {*}$cts_net_options
set_propagated_clock [all_clocks]

# The port budgets count from the mean clock arrival, which is known only
# now, so the constraints are read again with the tree in place.
set ::clock_tree_built 1
read_constraints

estimate_parasitics -placement
repair_clock_nets
detailed_placement

# A block may balance sinks that its tree leaves out, with the parasitics
# of the placed tree
if {[file exists flow/$block/clock_balance.tcl]} {
    estimate_parasitics -placement
    source flow/$block/clock_balance.tcl
    detailed_placement
}

# ----------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------

estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

estimate_parasitics -placement
save_stage
report_clock_skew > $build_dir/reports/cts.skew.rpt
report_stage
