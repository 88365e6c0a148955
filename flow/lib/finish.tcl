# ----------------------------------------------------------------------
# finish.tcl            Fill, final database, netlist and GDS
# ----------------------------------------------------------------------

source flow/lib/setup.tcl

load_previous_stage

# Fill cells only: decap cells placed after routing can break spacing
# to the wires.
filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
global_connect
check_placement -verbose

save_stage
write_verilog [stage_path $stage].v

# ----------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------

# KLayout merges the cells' and macros' GDS into the routed DEF, and the
# pins gain drawing shapes that the level above can connect to.
set lefs [list $platform_dir/lef/sky130_fd_sc_hd.tlef $platform_dir/lef/sky130_fd_sc_hd_merged.lef]
set gds  [list $platform_dir/gds/sky130_fd_sc_hd.gds]
foreach {name views} $macros {
    lappend lefs [dict get $views lef]
    lappend gds  [dict get $views gds]
}
exec klayout -zz -r flow/lib/stream.py \
    -rd tech=$platform_dir/sky130hd.lyt -rd def_file=[stage_path $stage].def -rd top=$block \
    -rd lefs=[join $lefs ,] -rd gds=[join $gds ,] -rd out=[stage_path $stage].gds \
    >@ stdout 2>@ stderr

extract_corners [list $slow_corner $fast_corner] $build_dir/reports/finish
report_stage
