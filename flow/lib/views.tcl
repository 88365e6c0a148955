# ----------------------------------------------------------------------
# views.tcl             Abstract, timing views, netlist, parasitics, SDC
# ----------------------------------------------------------------------

source flow/lib/setup.tcl

set view     $::env(VIEW)

set model_free_inputs {}
if {[file exists flow/$block/views.tcl]} {
    source flow/$block/views.tcl
}
set views    $build_dir/views
set finished [stage_path finish]

# ----------------------------------------------------------------------
# Timing view of one corner
# ----------------------------------------------------------------------

# One corner a session, so each view gets its own clock-to-output. The
# view is written from the functional constraints without the driving
# cells, which would count the port driver into every arc. That copy of
# the constraints is no hand-off view and stays in the build folder.
proc write_corner_view {corner} {
    global block views finished sdc_file build_dir
    read_libraries [list $corner]
    read_db $finished.odb

    set plain_sdc $build_dir/${block}_views.sdc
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

    # Inputs that the level's view hook leaves free, so that the one view
    # serves every mode that differs from func only in them
    foreach port $::model_free_inputs {
        unset_case_analysis [get_ports $port]
    }

    write_timing_model -library_name ${block}_$corner -cell_name $block $views/${block}_$corner.lib
}

# ----------------------------------------------------------------------
# Constraints of one mode
# ----------------------------------------------------------------------

# The level's SDC takes its mode from SIGNOFF_MODE and counts its port
# budgets from the mean clock arrival at this layout's registers, through
# a script of the sign-off installation that other tools can't source.
# Each mode is read here on the routed layout with the tree built and the
# slow corner's parasitics, and written out resolved, so that every budget
# counts from the register pin nearest the mean at that corner.
proc write_mode_view {mode} {
    global block views finished sdc_file build_dir slow_corner
    read_libraries [list $slow_corner]
    read_db $finished.odb
    read_spef $views/${block}_$slow_corner.spef

    set ::env(SIGNOFF_MODE) $mode
    set ::clock_tree_built  1
    read_sdc $sdc_file

    set written $build_dir/${block}_$mode.written.sdc
    write_sdc -no_timestamp $written
    set channel [open $written]
    set text    [read $channel]
    close $channel
    file delete $written

    # The writer names each library cell with the library that this
    # session read, which is the run-time copy of a macro view or one
    # corner's file. Any library is accepted instead, so the derates also
    # hold with the kit's own Liberty and at every corner.
    set renamed [regsub -all {get_lib_cells \{[^/\{\}\s]+/} $text "get_lib_cells \{*/" text]

    # The writer gives every value in the session's units without naming
    # them, so they are stated ahead of the constraints.
    with_output_to_variable units {report_units}
    if {![regexp {time\s+1(\S+)} $units -> time_unit] || ![regexp {capacitance\s+1(\S+)} $units -> load_unit]} {
        error "views: no time or capacitance unit in the report of units"
    }
    if {![regsub {\ncurrent_design } $text "\nset_units -time $time_unit -capacitance $load_unit&" text]} {
        error "views: the written constraints name no current design"
    }
    set channel [open $views/${block}_$mode.sdc w]
    puts -nonewline $channel $text
    close $channel
    puts "views: $mode constraints written, library of $renamed cell queries left open"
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

    # The plain netlist is for timing and leaves out the fill and tap
    # cells, which have no timing model. The powered netlist keeps every
    # cell for LVS.
    set physical {}
    foreach library [[ord::get_db] getLibs] {
        foreach master [$library getMasters] {
            if {[regexp {__(fill|tapvpwrvgnd)_[0-9]+$} [$master getName]]} {
                lappend physical [$master getName]
            }
        }
    }
    write_verilog -remove_cells $physical $views/$block.v
    write_verilog -include_pwr_gnd $views/${block}_powered.v
} elseif {[regexp {^sdc_(\w+)$} $view -> mode]} {
    write_mode_view $mode
} else {
    write_corner_view $view
}
