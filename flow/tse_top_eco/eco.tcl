# ----------------------------------------------------------------------
# eco.tcl               Functional ECO on the routed release top
# ----------------------------------------------------------------------

source flow/lib/setup.tcl
source flow/lib/scan.tcl

read_libraries [list $slow_corner $fast_corner]
read_db $::env(ECO_START)
set ::clock_tree_built 1
set_wire_values
read_constraints

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

# The patch: eco_cells, eco_regs and eco_pins
source $::env(ECO_PATCH)

remove_fillers
set_routing_layers -signal $min_route_layer-$max_route_layer -clock met2-$max_route_layer
foreach {layer adjustment} $route_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# ----------------------------------------------------------------------
# Start cells held
# ----------------------------------------------------------------------

# Every start cell is locked while the new cells are legalized, and gets
# its own status back after, so that only new cells move.
set start_status [dict create]
foreach inst [$block getInsts] {
    dict set start_status [$inst getName] [$inst getPlacementStatus]
    if {[$inst isPlaced]} {
        $inst setPlacementStatus LOCKED
    }
}

# ----------------------------------------------------------------------
# Net references
# ----------------------------------------------------------------------

proc buffer_master {master} {
    regexp {__(buf|clkbuf|dlygate4sd[0-9]|dlymetal6s[0-9]s|clkdlybuf4s[0-9]+)_[0-9]+$} [$master getName]
}

# A net and every net behind it through buffers: the driver's net and the
# leaves of a buffer tree carry the same value.
proc tree_nets {net} {
    set nets [list $net]
    for {set index 0} {$index < [llength $nets]} {incr index} {
        foreach iterm [[lindex $nets $index] getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && [buffer_master [$inst getMaster]]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend nets [$output getNet]
                    }
                }
            }
        }
    }
    return $nets
}

proc point_distance {x y iterm} {
    lassign [$iterm getAvgXY] found ix iy
    if {!$found} {
        set box [[$iterm getInst] getBBox]
        set ix [expr {([$box xMin] + [$box xMax]) / 2}]
        set iy [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    expr {abs($ix - $x) + abs($iy - $y)}
}

# Of a value's nets, the one with a load closest to the point. A clock,
# reset or scan enable pin takes the net of the nearest pin of its kind,
# so that it joins its tree at a leaf.
proc nearest_net {net x y pin} {
    global global_pins
    set best     $net
    set distance inf
    foreach candidate [tree_nets $net] {
        foreach iterm [$candidate getITerms] {
            if {![$iterm isInputSignal] || [buffer_master [[$iterm getInst] getMaster]]} {
                continue
            }
            if {$pin in $global_pins && [[$iterm getMTerm] getName] ne $pin} {
                continue
            }
            set d [point_distance $x $y $iterm]
            if {$d < $distance} {
                set distance $d
                set best     $candidate
            }
        }
    }
    return $best
}

proc reference_net {reference} {
    global block
    lassign $reference kind name pin
    switch $kind {
        new {
            set net [$block findNet $name]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block $name]
            }
            return $net
        }
        net {
            set net [$block findNet $name]
        }
        pin {
            set inst [$block findInst $name]
            if {$inst eq "NULL"} {
                error "eco: no instance $name in the routed top"
            }
            set net [[$inst findITerm $pin] getNet]
        }
        port {
            set net [[$block findBTerm $name] getNet]
        }
        default {
            error "eco: reference $reference is not taken"
        }
    }
    if {$net eq "NULL"} {
        error "eco: no net for $reference in the routed top"
    }
    return $net
}

# A reference's position, for placing the new cells: the driver of a
# frozen net, or the new cell that drives a new net
proc reference_point {reference} {
    global new_point block
    lassign $reference kind name
    if {$kind eq "new"} {
        if {[dict exists $new_point $name]} {
            return [dict get $new_point $name]
        }
        return {}
    }
    set net [reference_net $reference]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lassign [$iterm getAvgXY] found x y
            if {$found} {
                return [list $x $y]
            }
            return [[$iterm getInst] getLocation]
        }
    }
    foreach bterm [$net getBTerms] {
        lassign [$bterm getFirstPinLocation] found x y
        if {$found} {
            return [list $x $y]
        }
    }
    return {}
}

# ----------------------------------------------------------------------
# New cells and registers
# ----------------------------------------------------------------------

# Each new register becomes its scan twin. The cells are named as the
# patch names them, with the database's escapes, so that the registers
# keep their RTL names.
set new_cells {}
set patch_regs {}
foreach {name master connections} $eco_regs {
    lappend patch_regs [string map {[ \\[ ] \\]} $name] $master $connections
}
set eco_regs $patch_regs
foreach {name master connections} [concat $eco_cells $eco_regs] {
    set master_name $master
    if {[set twin [scan_twin $master]] ne ""} {
        set master_name $twin
    }
    set inst [odb::dbInst_create $block [$db findMaster $master_name] $name]
    if {$inst eq "NULL"} {
        error "eco: $name ($master_name) could not be created"
    }
    lappend new_cells $name $connections
}

# Loads that move to a new net mark where the new logic must go
set new_point   [dict create]
set sink_points [dict create]
foreach {inst_name pin reference} $eco_pins {
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
        error "eco: no instance $inst_name in the routed top"
    }
    if {[lindex $reference 0] eq "new"} {
        dict lappend sink_points [lindex $reference 1] [$inst getLocation]
    }
}

# Places: each new cell at the mean of its known neighbours, repeated
# until the chains of new cells settle. Clocks, resets and the scan
# enable reach everywhere and do not count.
set global_pins {CLK RESET_B SET_B SCE SCD}
set cell_point  [dict create]
for {set round 0} {$round < 20} {incr round} {
    foreach {name connections} $new_cells {
        set points {}
        foreach {pin reference} $connections {
            set point [reference_point $reference]
            if {[llength $point]} {
                lappend points $point
            }
            if {$pin in $global_pins} {
                continue
            }
            if {[lindex $reference 0] eq "new" && [dict exists $sink_points [lindex $reference 1]]} {
                lappend points {*}[dict get $sink_points [lindex $reference 1]]
            }
        }
        foreach {other other_connections} $new_cells {
            if {$other eq $name} {
                continue
            }
            foreach {pin reference} $connections {
                if {[lindex $reference 0] ne "new"} {
                    continue
                }
                foreach {other_pin other_reference} $other_connections {
                    if {$other_reference eq $reference && [dict exists $cell_point $other]} {
                        lappend points [dict get $cell_point $other]
                    }
                }
            }
        }
        if {![llength $points]} {
            continue
        }
        set x [expr {round([tcl::mathop::+ {*}[lmap p $points {lindex $p 0}]] / double([llength $points]))}]
        set y [expr {round([tcl::mathop::+ {*}[lmap p $points {lindex $p 1}]] / double([llength $points]))}]
        dict set cell_point $name [list $x $y]
        foreach {pin reference} $connections {
            set inst [$block findInst $name]
            set mterm [[$inst getMaster] findMTerm $pin]
            if {[lindex $reference 0] eq "new" && [$mterm getIoType] eq "OUTPUT"} {
                dict set new_point [lindex $reference 1] [list $x $y]
            }
        }
    }
}

foreach {name connections} $new_cells {
    if {![dict exists $cell_point $name]} {
        error "eco: no place found for $name"
    }
    set inst [$block findInst $name]
    $inst setLocation {*}[dict get $cell_point $name]
    $inst setPlacementStatus PLACED
}

# Free sites beside the loads, with the start cells locked
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
foreach {name connections} $new_cells {
    lassign [dict get $cell_point $name] x y
    lassign [[$block findInst $name] getLocation] px py
    puts [format "eco: %-52s %-28s at (%.2f, %.2f), %.1f um from its target" $name \
        [[[$block findInst $name] getMaster] getName] [expr {$px / double($dbu)}] [expr {$py / double($dbu)}] \
        [expr {(abs($px - $x) + abs($py - $y)) / double($dbu)}]]
}

# ----------------------------------------------------------------------
# Connections
# ----------------------------------------------------------------------

# Nets whose pins change lose their wires and are routed again
set touched [dict create]
proc touch {net} {
    global touched
    dict set touched [$net getName] $net
}

foreach {name connections} $new_cells {
    set inst [$block findInst $name]
    lassign [$inst getLocation] x y
    foreach {pin reference} $connections {
        set net [reference_net $reference]
        if {[lindex $reference 0] ne "new"} {
            set net [nearest_net $net $x $y $pin]
        }
        [$inst findITerm $pin] connect $net
        touch $net
    }
}

foreach {inst_name pin reference} $eco_pins {
    set iterm [[$block findInst $inst_name] findITerm $pin]
    if {[$iterm getNet] ne "NULL"} {
        touch [$iterm getNet]
    }
    $iterm disconnect
    set net [reference_net $reference]
    if {[lindex $reference 0] ne "new"} {
        lassign [[$iterm getInst] getLocation] x y
        set net [nearest_net $net $x $y $pin]
    }
    $iterm connect $net
    touch $net
}

# ----------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------

# A new register takes the scan enable from the nearest leaf of its tree,
# and joins the chain of the nearest top register on the same clock, just
# ahead of it.
set enable_root [[$block findBTerm test_scan_enable] getNet]
foreach {name master connections} $eco_regs {
    set inst [$block findInst $name]
    lassign [$inst getLocation] x y
    set enable [nearest_net $enable_root $x $y SCE]
    [$inst findITerm SCE] connect $enable
    touch $enable

    set clock_net [[$inst findITerm CLK] getNet]
    set domain    [clock_source $inst]
    set next      ""
    set distance  inf
    foreach other [$block getInsts] {
        if {$other eq $inst || ![is_scan_flop $other] || [dict exists $new_cells [$other getName]]} {
            continue
        }
        if {[[$other findITerm CLK] getNet] ne $clock_net} {
            continue
        }
        set d [point_distance $x $y [$other findITerm CLK]]
        if {$d < $distance} {
            set distance $d
            set next     $other
        }
    }
    if {$next eq ""} {
        error "eco: no scan flop on the clock net of $name to join"
    }
    set scan_in [$next findITerm SCD]
    set source  [$scan_in getNet]
    touch $source
    $scan_in disconnect
    [$inst findITerm SCD] connect $source
    $scan_in connect [[$inst findITerm Q] getNet]
    puts "eco: $name ($domain) joins the chain ahead of [$next getName]"
}

global_connect

foreach {name connections} $new_cells {
    foreach iterm [[$block findInst $name] getITerms] {
        if {[[$iterm getMTerm] getSigType] in {SIGNAL CLOCK} && [$iterm getNet] eq "NULL"} {
            error "eco: $name/[[$iterm getMTerm] getName] is left open"
        }
    }
}

# ----------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------

dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "eco: [dict size $touched] nets routed again: [join [lsort [dict keys $touched]] { }]"

global_route -end_incremental
detailed_route -output_drc $build_dir/reports/eco.drc.rpt \
    -bottom_routing_layer $min_route_layer -top_routing_layer $max_route_layer -verbose 1

# Long rerouted nets can break the antenna rules again
for {set round 1} {$round <= 3} {incr round} {
    if {[check_antennas -report_file $build_dir/reports/eco.antenna.rpt] == 0} {
        break
    }
    repair_antennas sky130_fd_sc_hd__diode_2 -ratio_margin 10
    detailed_route -output_drc $build_dir/reports/eco.drc.rpt \
        -bottom_routing_layer $min_route_layer -top_routing_layer $max_route_layer -verbose 1
}
set antennas [check_antennas -report_file $build_dir/reports/eco.antenna.rpt]
if {$antennas > 0} {
    error "eco: $antennas antenna violations left"
}

# Start cells get their own status back
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start_status $name]} {
        $inst setPlacementStatus [dict get $start_status $name]
    }
}

extract_corners [list $slow_corner $fast_corner] $build_dir/reports/eco
save_stage
report_stage
