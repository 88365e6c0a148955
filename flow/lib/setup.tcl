# ----------------------------------------------------------------------
# setup.tcl             Libraries, corners, modes and stage files
# ----------------------------------------------------------------------

set block     $::env(BLOCK)
set stage     $::env(STAGE)
set build_dir $::env(BLOCK_BUILD)

source flow/$block/setup.tcl
source tools/pnr_options.tcl

set platform_dir $::env(FLOW_HOME)/platforms/sky130hd
set cell_dir     $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd
set rcx_dir      $::env(PDK_ROOT)/sky130A/libs.tech/openlane

# ----------------------------------------------------------------------
# Corners
# ----------------------------------------------------------------------

# Setup is met at the slow corner with maximum RC, hold at the fast one
# with minimum RC. The typical corner serves views and power.
set corner_rc {
    ss_100C_1v60    max
    tt_025C_1v80    nom
    ff_n40C_1v95    min
}
set slow_corner ss_100C_1v60
set fast_corner ff_n40C_1v95

proc corner_rules {corner} {
    global corner_rc rcx_dir
    return $rcx_dir/rules.openrcx.sky130A.[dict get $corner_rc $corner].calibre
}

# Liberty of the cells and macros. The SRAMs have a typical view only,
# which then stands in at every corner.
proc macro_liberty {views corner} {
    set libs [dict get $views lib]
    if {[dict exists $libs $corner]} {
        return [dict get $libs $corner]
    }
    return [dict get $libs tt_025C_1v80]
}

proc read_libraries {corners} {
    global cell_dir platform_dir macros
    set files {}
    foreach corner $corners {
        set wanted [list $cell_dir/lib/sky130_fd_sc_hd__$corner.lib]
        foreach {name views} $macros {
            lappend wanted [macro_liberty $views $corner]
        }
        foreach file $wanted {
            if {$file ni $files} {
                lappend files $file
                read_liberty $file
            }
        }
    }
    read_lef $platform_dir/lef/sky130_fd_sc_hd.tlef
    read_lef $platform_dir/lef/sky130_fd_sc_hd_merged.lef
    foreach {name views} $macros {
        read_lef [dict get $views lef]
    }
}

# ----------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------

# Each mode reads the block's SDC with its own SIGNOFF_MODE, as sign-off
# does, and is timed at the slow and the fast corner. A query in the SDC
# that matches nothing stops the flow.
set object_queries {get_ports get_pins get_cells get_nets get_clocks}

# Scenes are defined at the first reading of the constraints only, since
# the clock tree stage reads them a second time in its session.
set defined_scenes {}

proc read_constraints {{corners {}}} {
    global modes sdc_file slow_corner fast_corner object_queries
    if {$corners eq {}} {
        set corners [list $slow_corner $fast_corner]
    }
    # The queries are OpenSTA's, which the SDC may reach from either
    # namespace, so both names get the counting wrapper.
    set ::unmatched {}
    foreach query $object_queries {
        foreach space {{} ::sta} {
            rename ${space}::$query ${space}::flow_$query
            proc ${space}::$query {args} [string map [list QUERY $query] {
                set found [::sta::flow_QUERY {*}$args]
                if {[llength $args] && "-quiet" ni $args && "-of_objects" ni $args} {
                    foreach pattern [lindex $args end] {
                        if {[::sta::flow_QUERY -quiet {*}[lrange $args 0 end-1] [list $pattern]] eq {}} {
                            lappend ::unmatched "QUERY $pattern"
                        }
                    }
                }
                return $found
            }]
        }
    }
    foreach mode $modes {
        set ::env(SIGNOFF_MODE) $mode
        read_sdc -mode $mode $sdc_file
    }
    foreach query $object_queries {
        foreach space {{} ::sta} {
            rename ${space}::$query {}
            rename ${space}::flow_$query ${space}::$query
        }
    }
    set unmatched [lsort -unique $::unmatched]
    if {[llength $unmatched]} {
        error "constraints: [llength $unmatched] queries match nothing: [join $unmatched {; }]"
    }
    foreach mode $modes {
        foreach corner $corners {
            if {"${mode}_$corner" ni $::defined_scenes} {
                define_scene ${mode}_$corner -mode $mode -liberty [scene_libraries $corner]
                lappend ::defined_scenes ${mode}_$corner
            }
        }
    }
    set_mode [lindex $modes 0]
}

proc scene_libraries {corner} {
    global macros
    set names [list sky130_fd_sc_hd__$corner]
    foreach {name views} $macros {
        lappend names [file rootname [file tail [macro_liberty $views $corner]]]
    }
    return $names
}

# Wire estimates before extraction
proc set_wire_values {} {
    global platform_dir
    source $platform_dir/setRC.tcl
}

# Extracted parasitics of the routed layout, one set of rules for each
# corner, written as SPEF and timed in every mode of that corner
proc extract_corners {corners spef_prefix} {
    global modes
    foreach corner $corners {
        define_process_corner -ext_model_index 0 X
        extract_parasitics -ext_model_file [corner_rules $corner]
        write_spef $spef_prefix.$corner.spef
        foreach mode $modes {
            read_spef -corner ${mode}_$corner $spef_prefix.$corner.spef
        }
    }
}

# ----------------------------------------------------------------------
# Stage files
# ----------------------------------------------------------------------

set stage_order {floorplan place cts groute droute downsize eco finish}

# A level that builds its own clock trunk names its nets (trunk_nets), and
# every routing stage holds them to the clock layers and to a length
# near the rectilinear spanning tree of their pins. Its own estimate of
# each net's load counts that tree, and the router had taken trunk nets
# through the channels 55% longer.
proc keep_trunk_routes {} {
    global trunk_nets trunk_detour max_route_layer
    if {![info exists trunk_nets]} {
        return
    }
    set block [ord::get_db_block]
    set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
    set count 0
    foreach net [$block getNets] {
        if {![string match $trunk_nets [$net getName]]} {
            continue
        }
        set points [lmap iterm [$net getITerms] {
            lassign [$iterm getAvgXY] found x y
            list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]
        }]
        set span [spanning_length $points]
        ::keep_route [get_nets [$net getName]] $::clock_min_layer-$max_route_layer \
            [expr {[lindex $trunk_detour 0] * $span + [lindex $trunk_detour 1]}]
        incr count
    }
    if {!$count} {
        error "route: no net matches $trunk_nets"
    }
    puts "route: $count trunk nets held to $::clock_min_layer-$max_route_layer and [lindex $trunk_detour 0] times their span plus [lindex $trunk_detour 1] um"
}

proc spanning_length {points} {
    set inside  [lrange $points 0 0]
    set outside [lrange $points 1 end]
    set length  0.0
    while {[llength $outside]} {
        set best {}
        foreach point $outside {
            foreach other $inside {
                set distance [expr {abs([lindex $point 0] - [lindex $other 0]) + abs([lindex $point 1] - [lindex $other 1])}]
                if {$best eq {} || $distance < [lindex $best 0]} {
                    set best [list $distance $point]
                }
            }
        }
        set length [expr {$length + [lindex $best 0]}]
        lappend inside [lindex $best 1]
        set index [lsearch -exact $outside [lindex $best 1]]
        set outside [lreplace $outside $index $index]
    }
    return $length
}

proc stage_path {name} {
    global build_dir stage_order
    return $build_dir/[expr {[lsearch -exact $stage_order $name] + 1}]_$name
}

proc previous_stage {} {
    global stage stage_order
    return [lindex $stage_order [expr {[lsearch -exact $stage_order $stage] - 1}]]
}

# Every stage starts from the database of the one before it. Behind the
# clock tree the constraints are read with the tree built, so clocks are
# propagated and port budgets count from the registers' mean arrival.
proc load_previous_stage {} {
    global slow_corner fast_corner stage_order
    read_libraries [list $slow_corner $fast_corner]
    read_db [stage_path [previous_stage]].odb
    if {[lsearch -exact $stage_order [previous_stage]] >= [lsearch -exact $stage_order cts]} {
        set ::clock_tree_built 1
    }
    set_wire_values
    read_constraints
}

# Each stage leaves a database for the flow, a DEF for OpenROAD and
# sign-off, and its timing report.
proc save_stage {} {
    global stage
    write_db  [stage_path $stage].odb
    write_def [stage_path $stage].def
}

proc report_stage {} {
    global build_dir stage modes slow_corner fast_corner
    set report $build_dir/reports/$stage.rpt
    set channel [open $report w]
    foreach mode $modes {
        foreach corner [list $slow_corner $fast_corner] {
            set scene ${mode}_$corner
            puts $channel [format "%-24s setup %8.3f ns  tns %10.3f ns    hold %8.3f ns  tns %10.3f ns" $scene \
                [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene] \
                [worst_slack -min -scene $scene] [total_negative_slack -min -scene $scene]]
        }
    }
    lassign [placed_area] count area utilization
    puts $channel [format "cells %d  area %.0f um2  utilization %.1f%%" $count $area $utilization]
    close $channel
    report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} > $build_dir/reports/$stage.setup.rpt
    report_checks -path_delay min -group_path_count 5 > $build_dir/reports/$stage.hold.rpt
    puts [read [set channel [open $report]]]
    close $channel
}

# Standard cells, their area and their share of the core, taps included
proc placed_area {} {
    set block [ord::get_db_block]
    set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
    set count 0
    set area  0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isCore] && [$master getType] ne "CORE_SPACER"} {
            incr count
            set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        }
    }
    set core [$block getCoreArea]
    set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
    list $count $area [expr {100 * $area / $core_area}]
}

# Fails on an endpoint that no constraint times
proc check_constrained {} {
    global build_dir stage
    set file $build_dir/reports/$stage.unconstrained.rpt
    check_setup -verbose -unconstrained_endpoints -no_clock > $file
    set text [read [set channel [open $file]]]
    close $channel
    if {[regexp {There (is|are) ([0-9]+) unconstrained endpoint} $text -> verb count] ||
        [regexp {There (is|are) ([0-9]+) unclocked} $text -> verb count]} {
        error "constraints: $count endpoints are not timed, see $file"
    }
}

# Fails on a cell supply pin that no supply net reaches
proc check_supplies {} {
    set open {}
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
                lappend open [$inst getName]/[[$iterm getMTerm] getName]
            }
        }
    }
    if {[llength $open]} {
        error "grid: [llength $open] supply pins unconnected, first [lrange $open 0 4]"
    }
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            check_power_grid -net [$net getName]
        }
    }
}
