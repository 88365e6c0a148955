# ----------------------------------------------------------------------
# views.tcl             Abstract, timing views, netlist and parasitics
# ----------------------------------------------------------------------

source flow/lib/setup.tcl

set view     $::env(VIEW)
set views    $build_dir/views
set finished [stage_path finish]

# ----------------------------------------------------------------------
# Timing view of one corner
# ----------------------------------------------------------------------

# One corner a session, so each view gets its own clock-to-output. The
# view is written from the functional constraints without the driving
# cells, which would count the port driver into every arc.
proc write_corner_view {corner} {
    global block views finished sdc_file
    read_libraries [list $corner]
    read_db $finished.odb

    set plain_sdc $views/${block}_views.sdc
    set lines {}
    foreach line [split [read [set channel [open $sdc_file]]] "\n"] {
        if {![string match "*set_driving_cell*" $line]} {
            lappend lines $line
        }
    }
    close $channel
    set channel [open $plain_sdc w]
    puts $channel [join $lines "\n"]
    close $channel

    set ::env(SIGNOFF_MODE) func
    set ::clock_tree_built  1
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file [corner_rules $corner]
    write_spef $views/${block}_$corner.spef
    read_spef $views/${block}_$corner.spef
    read_sdc $plain_sdc

    write_timing_model -library_name ${block}_$corner -cell_name $block $views/${block}_$corner.lib
}

# ----------------------------------------------------------------------
# Abstract and netlist
# ----------------------------------------------------------------------

if {$view eq "abstract"} {
    read_libraries [list $slow_corner]
    read_db $finished.odb
    write_abstract_lef -bloat_occupied_layers $views/$block.lef

    # The abstract states an input's gate area from the layer on which the
    # block's own wire reaches the gate, and the level above repairs only
    # nets that break the rule there. Sign-off counts the gate on every
    # layer, so the layer is dropped and the top repairs the same nets.
    set channel [open $views/$block.lef]
    set lef     [read $channel]
    close $channel
    set moved [regsub -all {ANTENNAGATEAREA (\S+) LAYER \S+ ;} $lef {ANTENNAGATEAREA \1 ;} lef]
    set channel [open $views/$block.lef w]
    puts -nonewline $channel $lef
    close $channel
    puts "views: gate area of $moved pins stated for every layer"

    write_verilog $views/$block.v
    write_verilog -include_pwr_gnd $views/${block}_powered.v
    file copy -force $sdc_file $views/$block.sdc
} else {
    write_corner_view $view
}
