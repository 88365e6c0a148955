# ----------------------------------------------------------------------
# eco.tcl               Top repair on extracted parasitics
# ----------------------------------------------------------------------

source flow/lib/setup.tcl

load_previous_stage

# The routed top is timed on extracted parasitics at both corners, with
# the engines by their views. Where a path, a slew or a load misses, the
# design is repaired and the touched nets are routed again. Each round
# reroutes the touched nets, which can leave new slew misses on long
# nets, so the repair repeats, three rounds at most, until one finds none.
# The first round always runs, with a 10% margin, since sign-off's
# extraction reads long nets a few percent slower than the router's.
# Setup is repaired to a margin for the same reason: the trace link's
# input paths read 0.17 ns slower in sign-off than in the flow.
set eco_setup_margin 0.20
proc eco_misses {} {
    global build_dir
    set limits $build_dir/reports/eco.limits.rpt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $limits
    set channel [open $limits]
    set misses [regexp -all -line {VIOLATED} [read $channel]]
    close $channel
    return $misses
}

set_routing_layers -signal $min_route_layer-$max_route_layer -clock $::clock_min_layer-$max_route_layer
keep_trunk_routes
foreach {layer adjustment} $route_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
}
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# Every input port drives one buffer, as sign-off asks. Timing repair
# after the clock tree can take the port buffer out and hang a register
# on the port, as it did with rst_n, so the ports are buffered again.
proc buffer_bare_ports {} {
    set block [ord::get_db_block]
    set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
    set core  [$block getCoreArea]
    set count 0
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        set loads [lmap iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set iterm
        }]
        if {[llength $loads] == 1} {
            set cell [get_lib_cells -quiet */[[[[lindex $loads 0] getInst] getMaster] getName]]
            if {$cell ne "" && [get_property [lindex $cell 0] is_buffer]} {
                continue
            }
        }
        set box [[lindex [$bterm getBPins] 0] getBBox]
        set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax]) / double($dbu)}]
        set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax]) / double($dbu)}]
        insert_buffer -buffer_cell sky130_fd_sc_hd__buf_6 \
            -load_pins [lmap iterm $loads {get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]}] \
            -location [list $x $y] -buffer_name port_buffer -net_name port_buffer
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        incr count
    }
    puts "eco: $count input ports buffered again"
}

for {set round 1} {$round <= 3} {incr round} {
    extract_corners [list $slow_corner $fast_corner] $build_dir/reports/eco
    set setup_slack  [worst_slack -max]
    set hold_slack   [worst_slack -min]
    set limit_misses [eco_misses]
    puts [format "eco: round %d, extracted setup %.3f ns, hold %.3f ns, %d slew, load or fanout misses" \
        $round $setup_slack $hold_slack $limit_misses]
    if {$round > 1 && $setup_slack >= 0 && $hold_slack >= 0 && $limit_misses == 0} {
        break
    }
    global_route -start_incremental
    if {$round == 1} {
        buffer_bare_ports
    }
    repair_design -slew_margin 10 -cap_margin 10 {*}$::repair_design_options
    repair_timing -setup -setup_margin $eco_setup_margin
    repair_timing -hold -hold_margin 0.02
    detailed_placement
    global_route -end_incremental
    detailed_route -output_drc $build_dir/reports/eco.drc.rpt \
        -bottom_routing_layer $min_route_layer -top_routing_layer $max_route_layer -verbose 1

    # Long rerouted nets can break the antenna rules again
    if {[check_antennas -report_file $build_dir/reports/eco.antenna.rpt] > 0} {
        repair_antennas sky130_fd_sc_hd__diode_2 -ratio_margin 10
        detailed_route -output_drc $build_dir/reports/eco.drc.rpt \
            -bottom_routing_layer $min_route_layer -top_routing_layer $max_route_layer -verbose 1
    }
}
# A net that the router sent across the engine row through a farther gap
# than its repair assumed keeps a slew miss, since no cell may stand in the
# gaps. Such a net gets a repeater at each end of its gap crossing, in the
# channels, and is routed again.
proc slew_miss_pins {} {
    global build_dir
    set pins {}
    set channel [open $build_dir/reports/eco.limits.rpt]
    foreach line [split [read $channel] "\n"] {
        if {[regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> pin] && ![string match */DIODE $pin]} {
            lappend pins $pin
        }
    }
    close $channel
    lsort -unique $pins
}

# The x of each place where the net's wire crosses the engine row, in
# database units. The router jogs a crossing by a few tracks, so vertical
# pieces within one 40 um column, on any layer, are joined, and a crossing
# spans the whole row. The columns are tried at two offsets, so that a
# crossing on a column boundary is found in the other. A crossing of the
# west column jogged by 37 um, so 80 um columns are tried last. The decoder's
# opcodes 0 to 3 start a path, 4 and 5 give a point on it and 12 ends the
# wire.
proc gap_crossings {net bottom top} {
    set dbu    [[ord::get_db_tech] getDbUnitsPerMicron]
    set pieces {}
    set decoder [odb::dbWireDecoder]
    $decoder begin [$net getWire]
    set last {}
    while {[set opcode [$decoder next]] != 12} {
        if {$opcode in {0 1 2 3}} {
            set last {}
        }
        if {$opcode ni {4 5}} {
            continue
        }
        set point [$decoder getPoint]
        if {$last ne {} && [lindex $last 0] == [lindex $point 0] && [lindex $last 1] != [lindex $point 1]} {
            lappend pieces [list [expr {min([lindex $last 1], [lindex $point 1])}] \
                [expr {max([lindex $last 1], [lindex $point 1])}] [lindex $point 0]]
        }
        set last $point
    }
    foreach {column offset} [list [expr {round(40.0 * $dbu)}] 0 [expr {round(40.0 * $dbu)}] [expr {round(20.0 * $dbu)}] \
                                  [expr {round(80.0 * $dbu)}] 0 [expr {round(80.0 * $dbu)}] [expr {round(40.0 * $dbu)}]] {
        set columns [dict create]
        foreach piece $pieces {
            dict lappend columns [expr {([lindex $piece 2] + $offset) / $column}] $piece
        }
        set crossings {}
        dict for {key spans} $columns {
            set reach $bottom
            set xs    {}
            foreach span [lsort -integer -index 0 $spans] {
                lassign $span low high x
                if {$low <= $reach + round(5.0 * $dbu)} {
                    set reach [expr {max($reach, $high)}]
                    lappend xs $x
                }
            }
            if {$reach >= $top} {
                lappend crossings [lindex [lsort -integer $xs] [expr {[llength $xs] / 2}]]
            }
        }
        if {[llength $crossings]} {
            return $crossings
        }
    }
    return {}
}

proc gap_repeaters {} {
    global build_dir min_route_layer max_route_layer
    set dbu     [[ord::get_db_tech] getDbUnitsPerMicron]
    set engines [lmap inst [[ord::get_db_block] getInsts] {
        if {![string match u_engine* [$inst getName]]} continue
        set inst
    }]
    set row_bottom [tcl::mathfunc::min {*}[lmap inst $engines {[$inst getBBox] yMin}]]
    set row_top    [tcl::mathfunc::max {*}[lmap inst $engines {[$inst getBBox] yMax}]]
    set reach      [expr {round(12.0 * $dbu)}]
    set repeated   {}
    global_route -start_incremental
    foreach name [slew_miss_pins] {
        set pin [get_pins -quiet $name]
        if {$pin eq ""} {
            continue
        }
        set net [[ord::get_db_block] findNet [get_full_name [get_nets -of_objects $pin]]]
        if {[$net getWire] eq "NULL"} {
            continue
        }
        set xs [gap_crossings $net [expr {$row_bottom + $reach}] [expr {$row_top - $reach}]]
        if {[llength $xs] != 1} {
            continue
        }
        set x      [expr {double([lindex $xs 0]) / $dbu}]
        set load   [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $pin]]]
        if {[$load isDoNotTouch]} {
            continue
        }
        # Two repeaters cost about 1 ns, so a net that keeps 90% of the limit
        # is left alone where its path has less slack than that and more. A
        # net left at 0.99 ns read 1.05 ns in sign-off.
        set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
        if {$slew <= 0.9 * $::slew_limit && [get_property $pin slack_max] < $::gap_repeater_slack} {
            continue
        }
        set load_y [lindex [$load getLocation] 1]
        set ends   [list [expr {double($row_bottom - $reach) / $dbu}] [expr {double($row_top + $reach) / $dbu}]]
        if {$load_y < $row_bottom} {
            set ends [lreverse $ends]
        }
        foreach y $ends {
            insert_buffer -buffer_cell sky130_fd_sc_hd__buf_8 -load_pins [list $pin] -location [list $x $y] \
                -buffer_name gap_repeater -net_name gap_repeater
        }
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        lappend repeated $name
    }
    puts "eco: gap repeaters for [llength $repeated] pins: [join $repeated { }]"
    detailed_placement
    global_route -end_incremental
    if {[llength $repeated]} {
        detailed_route -output_drc $build_dir/reports/eco.drc.rpt \
            -bottom_routing_layer $min_route_layer -top_routing_layer $max_route_layer -verbose 1
    }
    llength $repeated
}

# A diode that antenna repair put at the far end of a detour keeps its
# net running there, so a diode whose pin misses the slew limit is taken
# out and its net routed again. Antenna repair adds a diode again where the
# new route needs one.
proc remove_missed_diodes {} {
    global build_dir
    set removed 0
    set channel [open $build_dir/reports/eco.limits.rpt]
    foreach line [split [read $channel] "\n"] {
        if {![regexp {^(\S+)/DIODE\s+\S+\s+(\S+)\s+\S+\s+\(VIOLATED\)} $line -> name slew] ||
            $slew <= $::slew_limit} {
            continue
        }
        set inst [[ord::get_db_block] findInst $name]
        if {$inst eq "NULL"} {
            continue
        }
        set net [[$inst findITerm DIODE] getNet]
        odb::dbInst_destroy $inst
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        incr removed
    }
    close $channel
    puts "eco: $removed diodes taken out of nets over the slew limit"
    return $removed
}

# Sign-off counts an engine pin's gate area below the router's count, and
# read some nets at up to 1.56 times the router's ratio. Every net within
# 40% of its limit therefore gets a diode. A diode can tip a long net over
# the slew limit, so two passes of gap repeaters follow, each with the
# router's own antenna repair on the nets that it touched.
repair_antennas sky130_fd_sc_hd__diode_2 -ratio_margin 40
detailed_route -output_drc $build_dir/reports/eco.drc.rpt \
    -bottom_routing_layer $min_route_layer -top_routing_layer $max_route_layer -verbose 1
# Sign-off's extraction read two long resistive nets 11% and 13% slower
# than this stage's (1.11 ns for 1.0 ns, and 1.001 ns for 0.885 ns). The
# passes therefore look for nets within 15% of the constraints' 1.0 ns and
# give those across the engine row their gap repeaters, where their paths
# can take the delay. Up to five passes run.
set slew_limit         1.0
set gap_repeater_slack 1.5
for {set pass 1} {$pass <= 5} {incr pass} {
    extract_corners [list $slow_corner $fast_corner] $build_dir/reports/eco
    set_max_transition [expr {0.85 * $slew_limit}] [current_design]
    set limit_misses [eco_misses]
    set_max_transition $slew_limit [current_design]
    puts [format "eco: pass %d, setup %.3f ns, hold %.3f ns, %d slew, load or fanout misses with a 15%% margin" \
        $pass [worst_slack -max] [worst_slack -min] $limit_misses]
    if {$limit_misses == 0 || $pass == 5} {
        break
    }
    gap_repeaters

    global_route -start_incremental
    remove_missed_diodes
    repair_design -slew_margin 10 -cap_margin 10 {*}$::repair_design_options
    detailed_placement
    global_route -end_incremental
    detailed_route -output_drc $build_dir/reports/eco.drc.rpt \
        -bottom_routing_layer $min_route_layer -top_routing_layer $max_route_layer -verbose 1
    if {[check_antennas -report_file $build_dir/reports/eco.antenna.rpt] > 0} {
        repair_antennas sky130_fd_sc_hd__diode_2 -ratio_margin 10
        detailed_route -output_drc $build_dir/reports/eco.drc.rpt \
            -bottom_routing_layer $min_route_layer -top_routing_layer $max_route_layer -verbose 1
    }
}

# The diodes and gap repeaters of the passes can cost a path its setup
# slack, so a last round repairs setup on the extracted design and routes
# the touched nets again.
extract_corners [list $slow_corner $fast_corner] $build_dir/reports/eco
if {[worst_slack -max] < $eco_setup_margin} {
    global_route -start_incremental
    repair_timing -setup -setup_margin $eco_setup_margin
    repair_timing -hold -hold_margin 0.02
    detailed_placement
    global_route -end_incremental
    detailed_route -output_drc $build_dir/reports/eco.drc.rpt \
        -bottom_routing_layer $min_route_layer -top_routing_layer $max_route_layer -verbose 1
    if {[check_antennas -report_file $build_dir/reports/eco.antenna.rpt] > 0} {
        repair_antennas sky130_fd_sc_hd__diode_2 -ratio_margin 10
        detailed_route -output_drc $build_dir/reports/eco.drc.rpt \
            -bottom_routing_layer $min_route_layer -top_routing_layer $max_route_layer -verbose 1
    }
    extract_corners [list $slow_corner $fast_corner] $build_dir/reports/eco
    puts [format "eco: last round, setup %.3f ns, hold %.3f ns" [worst_slack -max] [worst_slack -min]]
}

set antennas [check_antennas -report_file $build_dir/reports/eco.antenna.rpt]
if {$antennas > 0} {
    error "eco: $antennas antenna violations left"
}

save_stage
report_stage
