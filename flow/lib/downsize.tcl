# ----------------------------------------------------------------------
# downsize.tcl          Cells downsized on slack after routing
# ----------------------------------------------------------------------

source flow/lib/setup.tcl

load_previous_stage

set_routing_layers -signal $min_route_layer-$max_route_layer -clock $::clock_min_layer-$max_route_layer
keep_trunk_routes
foreach {layer adjustment} $route_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
}
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

set block_db [ord::get_db_block]
set report   $build_dir/reports/downsize.changes.rpt

# ----------------------------------------------------------------------
# Timing and limits on extracted parasitics
# ----------------------------------------------------------------------

proc limit_misses {file} {
    report_check_types -max_slew -max_capacitance -violators > $file
    set channel [open $file]
    set misses [regexp -all -line {VIOLATED} [read $channel]]
    close $channel
    return $misses
}

# Worst setup and hold slack of every scene, with the slew and load
# misses
proc timing_figures {limits} {
    global modes slow_corner fast_corner
    set figures [dict create]
    foreach mode $modes {
        foreach corner [list $slow_corner $fast_corner] {
            set scene ${mode}_$corner
            dict set figures $scene [list [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene] \
                [worst_slack -min -scene $scene] [total_negative_slack -min -scene $scene]]
        }
    }
    dict set figures limits [limit_misses $limits]
    return $figures
}

proc cell_figures {} {
    set masters [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set masters [$inst getName] [[$inst getMaster] getName]
    }
    lassign [placed_area] count area
    list $masters $count $area
}

extract_corners [list $slow_corner $fast_corner] $build_dir/reports/downsize
set before [timing_figures $build_dir/reports/downsize.limits.rpt]
lassign [cell_figures] masters_before count_before area_before

# ----------------------------------------------------------------------
# Clock network
# ----------------------------------------------------------------------

# Buffers, gates and delay cells of the clock trees keep their size, so
# that insertion and skew stay as the tree and the balance step left them.
set clock_cells {}
foreach net [sta::find_all_clk_nets] {
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == output"] {
        lappend clock_cells [get_cells -of_objects $pin]
    }
}
set clock_cells [lsort -unique $clock_cells]
if {![llength $clock_cells]} {
    error "downsize: no clock network found"
}
set_dont_touch $clock_cells
puts "downsize: [llength $clock_cells] clock network cells kept at their size"

# ----------------------------------------------------------------------
# Downsizing
# ----------------------------------------------------------------------

# The cells' nets are remembered, so that the wires of every net at a
# changed cell can be routed again.
set nets_before [dict create]
foreach inst [$block_db getInsts] {
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
            lappend nets [[$iterm getNet] getName]
        }
    }
    dict set nets_before [$inst getName] $nets
}

# Each cell whose paths keep more than the flow's setup margin and a
# step's worth in every scene goes one drive strength down, in rounds
# from the most slack to the least. A round whose cells take a scene
# below the margin, or break a slew or load limit, takes back the cells
# on the paths that missed, and the whole round where that is not
# enough. The tool's own power recovery judges by area, and it took every
# change back on this design because the worst slack fell.
set step_slack    0.25
set round_size    400
set slack_target  $setup_margin

# One size down can treble a driver's output slew, and sign-off's
# extraction reads a few percent above the flow's, so a driver is taken
# down only while its slew lies under 40% of the data slew limit at ss,
# and given back where it then passes 80% of it. A buffer taken from
# size 2 to 1 without the second bound reached the limits to 0.1%, and
# sign-off read it 1 ps and 0.2 fF over them. The limit is the kit's
# 1.5 ns unless the level's downsize settings give its constraints' own.
set data_slew_limit 1.5
if {[file exists flow/$block/downsize.tcl]} {
    source flow/$block/downsize.tcl
}
set slew_ceiling  [expr {0.4 * $data_slew_limit}]
set slew_after    [expr {0.8 * $data_slew_limit}]

proc smaller_cell {master} {
    if {![regexp {^(.*)_([0-9]+)$} $master -> base drive]} {
        return {}
    }
    set best {}
    foreach cell [get_lib_cells -quiet */${base}_*] {
        set name [get_name $cell]
        if {[regexp {_([0-9]+)$} $name -> size] && [string equal ${base}_$size $name] && $size < $drive &&
            ($best eq {} || $size > [lindex $best 0])} {
            set best [list $size $name]
        }
    }
    lindex $best 1
}

# The worst slack at a cell's outputs, or nothing where an output is
# untimed or its slew is over the ceiling
proc cell_slack {inst} {
    global slew_ceiling
    set slack {}
    foreach pin [get_pins -quiet -of_objects $inst -filter "direction == output"] {
        set value [get_property $pin slack_max]
        if {![string is double -strict $value] || [get_property $pin slew_max] > $slew_ceiling} {
            return {}
        }
        if {$slack eq {} || $value < $slack} {
            set slack $value
        }
    }
    return $slack
}

proc missed_scenes {} {
    global modes slow_corner fast_corner slack_target
    set missed {}
    foreach mode $modes {
        foreach corner [list $slow_corner $fast_corner] {
            if {[worst_slack -max -scene ${mode}_$corner] < $slack_target} {
                lappend missed ${mode}_$corner
            }
        }
    }
    return $missed
}

proc missed_cells {scenes} {
    global slack_target
    set cells {}
    foreach scene $scenes {
        foreach path [find_timing_paths -path_delay max -slack_max $slack_target -group_path_count 1000 \
                          -endpoint_path_count 1 -scene $scene] {
            foreach point [get_property $path points] {
                lappend cells [get_full_name [get_cells -of_objects [get_property $point pin]]]
            }
        }
    }
    lsort -unique $cells
}

# Cells at a pin over a slew or load limit: the pin's own cell and the
# driver of its net
proc limit_cells {file} {
    set cells {}
    set channel [open $file]
    foreach line [split [read $channel] "\n"] {
        if {![regexp {^\s*(\S+)\s.*\(VIOLATED\)} $line -> name]} {
            continue
        }
        set pin [get_pins -quiet $name]
        if {$pin eq ""} {
            continue
        }
        lappend cells [get_full_name [get_cells -of_objects $pin]]
        foreach driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == output"] {
            lappend cells [get_full_name [get_cells -of_objects $driver]]
        }
    }
    close $channel
    lsort -unique $cells
}

# Cells of a round whose outputs now pass the slew bound
proc slow_cells {round} {
    global slew_after
    set cells {}
    foreach name [dict keys $round] {
        foreach pin [get_pins -quiet -of_objects [get_cells $name] -filter "direction == output"] {
            if {[get_property $pin slew_max] > $slew_after} {
                lappend cells $name
            }
        }
    }
    return $cells
}

proc take_back {round names} {
    set taken 0
    foreach name $names {
        if {[dict exists $round $name]} {
            replace_cell [get_cells $name] [dict get $round $name]
            incr taken
        }
    }
    return $taken
}

set clock_names [dict create]
foreach cell $clock_cells {
    dict set clock_names [get_full_name $cell] 1
}
set limits_before [dict get $before limits]
global_route -start_incremental
for {set pass 1} {$pass <= 3} {incr pass} {
    set candidates {}
    foreach inst [get_cells *] {
        if {[get_property $inst is_hierarchical] || [dict exists $clock_names [get_full_name $inst]]} {
            continue
        }
        set master  [get_property $inst ref_name]
        set smaller [smaller_cell $master]
        set slack   [cell_slack $inst]
        if {$smaller ne {} && $slack ne {} && $slack > $slack_target + $step_slack} {
            lappend candidates [list $slack [get_full_name $inst] $master $smaller]
        }
    }
    set candidates [lsort -real -decreasing -index 0 $candidates]
    set accepted 0
    for {set first 0} {$first < [llength $candidates]} {incr first $round_size} {
        set round [dict create]
        foreach candidate [lrange $candidates $first [expr {$first + $round_size - 1}]] {
            lassign $candidate slack name master smaller
            if {![catch {replace_cell [get_cells $name] $smaller}]} {
                dict set round $name $master
            }
        }
        take_back $round [slow_cells $round]
        if {[limit_misses $build_dir/reports/downsize.limits.rpt] > $limits_before} {
            take_back $round [limit_cells $build_dir/reports/downsize.limits.rpt]
        }
        set missed [missed_scenes]
        if {[llength $missed]} {
            take_back $round [missed_cells $missed]
        }
        if {[llength [missed_scenes]] || [limit_misses $build_dir/reports/downsize.limits.rpt] > $limits_before} {
            take_back $round [dict keys $round]
            continue
        }
        dict for {name master} $round {
            if {[get_property [get_cells $name] ref_name] ne $master} {
                incr accepted
            }
        }
    }
    puts "downsize: pass $pass, [llength $candidates] candidates, $accepted cells one size down"
    if {$accepted == 0} {
        break
    }
}

# A smaller driver can break a slew or load limit, and a slower cell can
# shift a hold check, so both are repaired before the cells are placed.
if {[limit_misses $build_dir/reports/downsize.limits.rpt] > 0} {
    repair_design -slew_margin 5 -cap_margin 5 {*}$::repair_design_options
}
set hold_floor [tcl::mathfunc::min {*}[lmap scene [dict keys $before] {
    expr {$scene eq "limits" ? [continue] : [worst_slack -min -scene $scene]}
}]]
if {$hold_floor < 0} {
    repair_timing -hold -hold_margin $hold_margin
}

# Only the changed and the new cells move, into the nearest free sites.
lassign [cell_figures] masters_after
set changed  {}
set unmoved  {}
foreach inst [$block_db getInsts] {
    set name [$inst getName]
    if {![dict exists $masters_before $name] || [dict get $masters_before $name] ne [dict get $masters_after $name]} {
        lappend changed $inst
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
        lappend unmoved $inst
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
foreach inst $unmoved {
    $inst setPlacementStatus PLACED
}

# Every net at a changed or removed cell is routed again.
set touched {}
foreach inst $changed {
    set name [$inst getName]
    if {[dict exists $nets_before $name]} {
        lappend touched {*}[dict get $nets_before $name]
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
            lappend touched [[$iterm getNet] getName]
        }
    }
}
set removed [lmap name [dict keys $masters_before] {expr {[dict exists $masters_after $name] ? [continue] : $name}}]
foreach name $removed {
    lappend touched {*}[dict get $nets_before $name]
}
set rerouted 0
foreach name [lsort -unique $touched] {
    set net [$block_db findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr rerouted
    }
}
global_route -end_incremental -congestion_report_file $build_dir/reports/downsize.congestion.rpt
puts "downsize: [llength $changed] cells changed or added, [llength $removed] removed, $rerouted nets routed again"

detailed_route -output_drc $build_dir/reports/downsize.drc.rpt \
    -bottom_routing_layer $min_route_layer -top_routing_layer $max_route_layer -verbose 1
if {[check_antennas -report_file $build_dir/reports/downsize.antenna.rpt] > 0} {
    repair_antennas sky130_fd_sc_hd__diode_2 -ratio_margin 10
    detailed_route -output_drc $build_dir/reports/downsize.drc.rpt \
        -bottom_routing_layer $min_route_layer -top_routing_layer $max_route_layer -verbose 1
}
set antennas [check_antennas -report_file $build_dir/reports/downsize.antenna.rpt]
if {$antennas > 0} {
    error "downsize: $antennas antenna violations left"
}
unset_dont_touch $clock_cells

# ----------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------

extract_corners [list $slow_corner $fast_corner] $build_dir/reports/downsize
set after [timing_figures $build_dir/reports/downsize.limits.rpt]
lassign [cell_figures] masters_after count_after area_after

set resized [dict create]
dict for {name master} $masters_after {
    if {[dict exists $masters_before $name] && [dict get $masters_before $name] ne $master} {
        dict incr resized "[dict get $masters_before $name] $master"
    }
}
set added [lmap name [dict keys $masters_after] {expr {[dict exists $masters_before $name] ? [continue] : $name}}]

set channel [open $report w]
puts $channel "# Downsizing on extracted parasitics, before and after, in ns"
puts $channel [format "%-24s %9s %9s %9s %9s" scene "setup" "after" "hold" "after"]
foreach scene [dict keys $before] {
    if {$scene eq "limits"} {
        continue
    }
    lassign [dict get $before $scene] setup_before - hold_before
    lassign [dict get $after $scene] setup_after - hold_after
    puts $channel [format "%-24s %9.3f %9.3f %9.3f %9.3f" $scene $setup_before $setup_after $hold_before $hold_after]
}
puts $channel [format "%-24s %9d %9d" "slew and load misses" [dict get $before limits] [dict get $after limits]]
puts $channel [format "%-24s %9d %9d" cells $count_before $count_after]
puts $channel [format "%-24s %9.0f %9.0f" "cell area (um2)" $area_before $area_after]
puts $channel [format "\n%d cells resized, %d added, %d removed, %d nets routed again" \
    [tcl::mathop::+ 0 {*}[dict values $resized]] [llength $added] [llength $removed] $rerouted]
puts $channel [format "\n%-36s %-36s %6s" from to cells]
foreach {change count} [lsort -stride 2 -index 1 -integer -decreasing $resized] {
    puts $channel [format "%-36s %-36s %6d" {*}$change $count]
}
close $channel
puts [read [set channel [open $report]]]
close $channel

save_stage
report_stage
