# ----------------------------------------------------------------------
# finish.tcl            Final database and GDS of the metal-only ECO
# ----------------------------------------------------------------------

source flow/lib/setup.tcl

# The spliced DEF holds every cell of the release top in its place, fill
# included, so nothing is placed or filled here.
read_libraries [list $slow_corner $fast_corner]
read_def $::env(ECO_DEF)
set ::clock_tree_built 1
set_wire_values
read_constraints
check_placement -verbose

save_stage
write_verilog [stage_path $stage].v

# ----------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------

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
