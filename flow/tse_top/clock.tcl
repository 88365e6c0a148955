# ----------------------------------------------------------------------
# clock.tcl             Top clock trunk, taps and bank clock gates
# ----------------------------------------------------------------------

set db_block [ord::get_db_block]
set dbu      [[ord::get_db_tech] getDbUnitsPerMicron]

set trunk_cell    sky130_fd_sc_hd__clkbuf_16
set crossing_cell sky130_fd_sc_hd__clkinv_16
set receiver_cell sky130_fd_sc_hd__bufinv_16

proc microns {value} {
    expr {double($value) / $::dbu}
}

proc pin_center {iterm} {
    set box [$iterm getBBox]
    list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc sta_pin {iterm} {
    get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

proc input_iterms {net} {
    lmap iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set iterm
    }
}

# ----------------------------------------------------------------------
# Clock loads by kind
# ----------------------------------------------------------------------

# Every load of the clk port is an engine clock pin, a bank clock gate
# (one per SRAM, on both its clock pins), a register gate or a register.
set clock_net [[$db_block findBTerm clk] getNet]

set engines {}
set bank_gates [dict create]
foreach inst [$db_block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] && [$inst findITerm clk] ne "NULL" && [[$inst findITerm clk] getNet] eq $clock_net} {
        lappend engines [list [lindex [pin_center [$inst findITerm clk]] 0] $inst]
    }
    if {![string match sky130_sram_* [$master getName]]} {
        continue
    }
    set gates {}
    foreach iterm [[[$inst findITerm clk1] getNet] getITerms] {
        if {[$iterm isOutputSignal] && [string match *sdlclkp* [[[$iterm getInst] getMaster] getName]]} {
            lappend gates [$iterm getInst]
        }
    }
    if {[llength $gates] != 1} {
        error "clock: [llength $gates] clock gates drive [$inst getName]/clk1, one expected"
    }
    dict set bank_gates [$inst getName] [lindex $gates 0]
}
set engines [lmap pair [lsort -real -index 0 $engines] {lindex $pair 1}]
if {[llength $engines] != 4 || [dict size $bank_gates] != 7} {
    error "clock: [llength $engines] engines and [dict size $bank_gates] bank gates on clk, 4 and 7 expected"
}

set register_gates {}
set sinks {}
foreach iterm [input_iterms $clock_net] {
    set inst [$iterm getInst]
    if {$inst in $engines || $inst in [dict values $bank_gates]} {
        continue
    }
    if {[string match *sdlclkp* [[$inst getMaster] getName]]} {
        lappend register_gates $inst
    } else {
        lappend sinks $iterm
    }
}

# ----------------------------------------------------------------------
# Rows and channels
# ----------------------------------------------------------------------

# The macro rows and the engine row, with their halos, bound the two
# channels. Trunk wires cross the engine row in the gaps between engines,
# where no cell may stand.
set sram_halo   10.0
set engine_halo 5.0
set row_height  [microns [[[lindex [$db_block getRows] 0] getSite] getHeight]]

set engine_boxes [lmap inst $engines {$inst getBBox}]
set engine_left   [microns [[lindex $engine_boxes 0] xMin]]
set engine_bottom [microns [[lindex $engine_boxes 0] yMin]]
set engine_top    [microns [[lindex $engine_boxes 0] yMax]]
set south_top    0.0
set north_bottom 1e9
dict for {name gate} $bank_gates {
    set box [[$db_block findInst $name] getBBox]
    if {[microns [$box yMax]] < $engine_bottom} {
        set south_top [expr {max($south_top, [microns [$box yMax]])}]
    } else {
        set north_bottom [expr {min($north_bottom, [microns [$box yMin]])}]
    }
}
set dispatcher_y [expr {($south_top + $sram_halo + $engine_bottom - $engine_halo) / 2}]
set crossbar_y   [expr {($engine_top + $engine_halo + $north_bottom - $sram_halo) / 2}]

# The two cells of a crossing stand two rows outside the engine halo, so
# that the wire between them is as short as the engine row allows.
set engine_pin_y [expr {$engine_bottom - $engine_halo - 2 * $row_height}]
set receiver_y   [expr {$engine_top + $engine_halo + $row_height}]

set engine_places [lmap inst $engines {pin_center [$inst findITerm clk]}]
set gaps {}
foreach left [lrange $engine_boxes 0 2] right [lrange $engine_boxes 1 3] {
    lappend gaps [microns [expr {([$left xMax] + [$right xMin]) / 2}]]
}
set west_x   [expr {([lindex $engine_places 0 0] + [lindex $engine_places 1 0]) / 2}]
set east_x   [expr {([lindex $engine_places 2 0] + [lindex $engine_places 3 0]) / 2}]
set center_x [expr {($west_x + $east_x) / 2}]

proc nearest_gap {x} {
    lindex [lsort -real -index 0 [lmap gap $::gaps {list [expr {abs($gap - $x)}] $gap}]] 0 1
}

# A crossing runs on met4, where the top's supply straps stand every
# 27.14 um, and one can stand in the middle of a gap. There the router
# wound a crossing around the strap and the gap's other nets, 137 um longer,
# and it missed the clock path limit. Each crossing therefore takes its own
# lane in the gap, 2 um clear of any strap, nearest the middle first.
set gap_straps {}
foreach net [$db_block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        continue
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq "met4"} {
                lappend gap_straps [list [microns [$box xMin]] [microns [$box xMax]]]
            }
        }
    }
}
set used_lanes {}

proc crossing_lane {x} {
    set gap [nearest_gap $x]
    foreach offset {0 -4 4 -8 8} {
        set lane [expr {$gap + $offset}]
        set clear [expr {$lane ni $::used_lanes}]
        foreach span $::gap_straps {
            if {$lane > [lindex $span 0] - 2.0 && $lane < [lindex $span 1] + 2.0} {
                set clear 0
            }
        }
        if {$clear} {
            lappend ::used_lanes $lane
            return $lane
        }
    }
    error "clock: no free lane for a crossing in the gap at $gap um"
}

# South of the engine row a load is reached from the dispatcher channel,
# otherwise from the crossbar channel. The west column counts as north.
proc side {y} {
    expr {$y < $::engine_bottom ? "south" : "north"}
}

# ----------------------------------------------------------------------
# Trunk cells
# ----------------------------------------------------------------------

set trunk {}

# insert_buffer numbers the names that it is given, so the cell is
# renamed to the plain name and its net to that name with _net. A net
# named as a cell is read as that cell's pins in the parasitics.
proc trunk_buffer {name loads x y} {
    global trunk trunk_cell db_block
    set buffer [insert_buffer -buffer_cell $trunk_cell -load_pins $loads -location [list $x $y] \
        -buffer_name $name -net_name ${name}_net -load_pins_on_diff_nets]
    set inst [$db_block findInst [get_full_name $buffer]]
    [[$inst findITerm X] getNet] rename ${name}_net
    $inst rename $name
    lappend trunk $inst
    return $inst
}

# An inverting cell is put in by hand, since insert_buffer takes only
# buffers. The crossings use two of them, so the polarity is kept.
proc trunk_inverter {name master loads x y} {
    global trunk db_block dbu
    set inst [odb::dbInst_create $db_block [[ord::get_db] findMaster $master] $name]
    set input [[lindex $loads 0] getNet]
    set output [odb::dbNet_create $db_block ${name}_net]
    $output setSigType CLOCK
    [$inst findITerm A] connect $input
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $output
    }
    [$inst findITerm Y] connect $output
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
    lappend trunk $inst
    return $inst
}

proc output_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
}

proc input_iterm {inst} {
    foreach name {A CLK} {
        if {[$inst findITerm $name] ne "NULL"} {
            return [$inst findITerm $name]
        }
    }
}

# ----------------------------------------------------------------------
# Repeaters
# ----------------------------------------------------------------------

# Each trunk net is held to the load that its driver carries within the
# slew aim of 0.18 ns at ss_100C_1v60, 0.04 ns under the clock path limit
# for what routing and coupling add (design specification, section 8.5).
# The wire counts at 0.25 fF per um of a rectilinear spanning tree over
# the driver and its loads. Extraction gave 0.21 fF on the long trunk nets
# of release 1.5, but routed trunk nets of release 1.6 carried up to 30%
# more than that count, and one reached 0.236 ns at ss. Loads are in pF. A crossing of the engine row cannot take
# a repeater, so its inverter is given the load of 0.19 ns.
set drive_limit {
    sky130_fd_sc_hd__clkbuf_16  0.099
    sky130_fd_sc_hd__bufinv_16  0.100
    sky130_fd_sc_hd__clkinv_16  0.166
    sky130_fd_sc_hd__sdlclkp_4  0.031
}
set wire_capacitance 0.00025

# A load that lies within this much of the straight way through a
# repeater is taken over by it.
set detour 20.0

proc input_capacitance {iterm} {
    set master [[$iterm getInst] getMaster]
    set lib_pin [lindex [get_lib_pins */[$master getName]/[[$iterm getMTerm] getName]] 0]
    get_property $lib_pin capacitance
}

proc manhattan {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# A load is a list of its iterm, its place and its capacitance.
proc net_load {place loads} {
    set points [list $place]
    set pins 0.0
    foreach load $loads {
        lappend points [lindex $load 1]
        set pins [expr {$pins + [lindex $load 2]}]
    }
    expr {$::wire_capacitance * [spanning_length $points] + $pins}
}

proc load_of {iterm} {
    list $iterm [pin_center $iterm] [input_capacitance $iterm]
}

# The way between two places on one side of the engine row runs along
# the middle of that side's channel, which is free of macro pins and
# their buffers, and leaves it straight across to each end. It thus never
# crosses a macro or an engine, and a repeater on it finds a free row.
# Where both ends lie on one side of the middle, it runs level with the
# nearer end, so that it never turns back.
proc channel_middle {y} {
    expr {$y < ($::engine_bottom + $::engine_top) / 2 ? $::dispatcher_y : $::crossbar_y}
}

proc route_point {from to distance} {
    set low  [expr {min([lindex $from 1], [lindex $to 1])}]
    set high [expr {max([lindex $from 1], [lindex $to 1])}]
    set middle [expr {min(max([channel_middle [lindex $from 1]], $low), $high)}]
    set corners [list $from [list [lindex $from 0] $middle] [list [lindex $to 0] $middle] $to]
    foreach start [lrange $corners 0 end-1] end [lrange $corners 1 end] {
        set span [manhattan $start $end]
        if {$distance <= $span} {
            set share [expr {$span > 0 ? $distance / $span : 0.0}]
            return [list [expr {[lindex $start 0] + $share * ([lindex $end 0] - [lindex $start 0])}] \
                         [expr {[lindex $start 1] + $share * ([lindex $end 1] - [lindex $start 1])}]]
        }
        set distance [expr {$distance - $span}]
    }
    return $to
}

# Repeaters are put in from the far end of the net toward its driver,
# each as near the driver as its own net allows, until the driver's net
# fits. A long way so becomes a chain of full spans, and loads on one way
# share its repeaters.
proc drive {driver {base {}}} {
    global drive_limit trunk_cell detour
    if {$base eq {}} {
        set base [$driver getName]
    }
    set limit  [dict get $drive_limit [[$driver getMaster] getName]]
    set span   [dict get $drive_limit $trunk_cell]
    set place  [pin_center [output_iterm $driver]]
    set loads  [lmap iterm [input_iterms [[output_iterm $driver] getNet]] {load_of $iterm}]
    set count  0
    while {[net_load $place $loads] > $limit} {
        set far [lindex [lsort -real -decreasing -index 0 \
            [lmap load $loads {list [manhattan $place [lindex $load 1]] $load}]] 0 1]
        set length [manhattan $place [lindex $far 1]]
        set best {}
        for {set back 10.0} {$back <= $length} {set back [expr {$back + 10.0}]} {
            set spot [route_point [lindex $far 1] $place $back]
            set reach [manhattan $place $spot]
            set cluster [list $far]
            foreach load $loads {
                if {$load ne $far &&
                    $reach + [manhattan $spot [lindex $load 1]] <= [manhattan $place [lindex $load 1]] + $detour} {
                    lappend cluster $load
                }
            }
            if {[net_load $spot $cluster] > $span} {
                break
            }
            set best [list $spot $cluster]
        }
        if {$best eq {}} {
            error "clock: no repeater place found between [$driver getName] and [[[lindex $far 0] getInst] getName]"
        }
        lassign $best spot cluster
        set name [format %s_%d $base [incr count]]
        set repeater [trunk_buffer $name [lmap load $cluster {sta_pin [lindex $load 0]}] {*}$spot]
        set loads [lmap load $loads {
            if {$load in $cluster} continue
            set load
        }]
        lappend loads [load_of [$repeater findITerm A]]
    }
    return $count
}

# ----------------------------------------------------------------------
# Root, engine branch and top branch
# ----------------------------------------------------------------------

lassign [pin_center [lindex [[$db_block findBTerm clk] getBPins] 0]] port_x port_y
set root [trunk_buffer clock_root [lmap iterm [input_iterms $clock_net] {sta_pin $iterm}] $port_x [expr {$port_y + 12.0}]]

# The root splits at once into the engine branch and the top branch,
# which both start in the middle of the dispatcher channel. Hung on the
# engine branch, the top branch would share more with the engines, but
# its slowest group could then no longer reach the engine registers.
set engine_clocks [lmap inst $engines {sta_pin [$inst findITerm clk]}]
set engine_names  [lmap pin $engine_clocks {get_full_name $pin}]
set top_loads {}
foreach iterm [input_iterms [[$root findITerm X] getNet]] {
    if {[get_full_name [sta_pin $iterm]] ni $engine_names} {
        lappend top_loads [sta_pin $iterm]
    }
}
set top    [trunk_buffer clock_top $top_loads $center_x $dispatcher_y]
set center [trunk_buffer clock_center $engine_clocks $center_x [expr {$engine_pin_y - $row_height}]]

# ----------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------

# The top registers are grouped by where the floorplan put them: the bay
# below the dispatcher channel, the west column, and the two channels cut
# at the gaps between engines. A group under the least size joins the
# nearest group of its channel. Each group gets a tap at its centroid.
set min_group 40

proc column {x} {
    set index 0
    foreach gap $::gaps {
        if {$x > $gap} {
            incr index
        }
    }
    return $index
}

set groups [dict create]
foreach iterm $sinks {
    lassign [pin_center $iterm] x y
    if {$y < $south_top + $sram_halo} {
        set group bay
    } elseif {$x < $engine_left && $y < $north_bottom} {
        set group west_column
    } elseif {$y < $engine_bottom} {
        set group dispatcher_[column $x]
    } else {
        set group crossbar_[column $x]
    }
    dict lappend groups $group $iterm
}

proc centroid {iterms} {
    set sum_x 0.0
    set sum_y 0.0
    foreach iterm $iterms {
        lassign [pin_center $iterm] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    list [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]
}

foreach group [lsort [dict keys $groups]] {
    set members [dict get $groups $group]
    if {[llength $members] >= $min_group || ![regexp {^(dispatcher|crossbar)_} $group -> channel]} {
        continue
    }
    lassign [centroid $members] x
    set nearest {}
    foreach other [dict keys $groups] {
        if {$other ne $group && [string match ${channel}_* $other] && [llength [dict get $groups $other]] >= $min_group} {
            set distance [expr {abs([lindex [centroid [dict get $groups $other]] 0] - $x)}]
            if {$nearest eq {} || $distance < [lindex $nearest 0]} {
                set nearest [list $distance $other]
            }
        }
    }
    if {$nearest ne {}} {
        dict lappend groups [lindex $nearest 1] {*}$members
        dict unset groups $group
    }
}

# The balance step times each tap and gate by the clock pins that it
# drives, named here before the tree builder splits their nets.
set taps       [dict create]
set tap_sinks  [dict create]
set side_loads [dict create south {} north {}]
foreach group [lsort [dict keys $groups]] {
    set members [dict get $groups $group]
    lassign [centroid $members] x y
    set tap [trunk_buffer clock_tap_$group [lmap iterm $members {sta_pin $iterm}] $x $y]
    dict set taps $group $tap
    dict set tap_sinks $group [lmap iterm $members {get_full_name [sta_pin $iterm]}]
    dict lappend side_loads [side $y] [$tap findITerm A]
}

# ----------------------------------------------------------------------
# Gates
# ----------------------------------------------------------------------

# Bank gates stand just outside the face that carries clk1, level with
# the pin.
set gate_offset 12.0
dict for {name gate} $bank_gates {
    set macro [[$db_block findInst $name] getBBox]
    lassign [pin_center [[$db_block findInst $name] findITerm clk1]] pin_x pin_y
    set faces [list \
        [expr {[microns [$macro yMax]] - $pin_y}] [list $pin_x [expr {[microns [$macro yMax]] + $gate_offset}]] \
        [expr {$pin_y - [microns [$macro yMin]]}] [list $pin_x [expr {[microns [$macro yMin]] - $gate_offset}]] \
        [expr {$pin_x - [microns [$macro xMin]]}] [list [expr {[microns [$macro xMin]] - $gate_offset}] $pin_y] \
        [expr {[microns [$macro xMax]] - $pin_x}] [list [expr {[microns [$macro xMax]] + $gate_offset}] $pin_y]]
    lassign [lindex [lsort -real -stride 2 -index 0 $faces] 1] x y
    $gate setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $gate setPlacementStatus PLACED
    dict lappend side_loads [side $y] [$gate findITerm CLK]
}

# A register gate stands at the centroid of its registers, and the tree
# builder works on its net. A large gate's tree is deeper than a tap's, so
# such a gate south of the engine row hangs on the top buffer itself, one
# level above the taps, where its own repeaters give it the shortest way.
# A gate of at most two leaf clusters, such as a bank output gate beside
# its SRAM, is a load of its side's distribution like a tap; hung on the
# top buffer, the three south ones took four more repeaters into the
# middle of the dispatcher channel, and one trunk net there was routed
# 549 um for about 330 and reached 0.238 ns at ss. The BIST controller's registers lie on both
# sides of the engine row, beside the SRAMs that they test, and a tree
# across the row would need a repeater in a gap. Such a gate stands with
# the larger side and drives a tap there and a crossing to a tap on the
# other side, and each tap is a branch of the balance step.
set gate_sinks     [dict create]
set split_gates    {}
set crossing_nets  {}
set small_gate     60
foreach gate $register_gates {
    set name [lindex [split [$gate getName] .] 0]
    set members [dict create south {} north {}]
    foreach iterm [input_iterms [[$gate findITerm GCLK] getNet]] {
        dict lappend members [side [lindex [pin_center $iterm] 1]] $iterm
    }
    set near [expr {[llength [dict get $members south]] >= [llength [dict get $members north]] ? "south" : "north"}]
    set far  [dict get {south north north south} $near]
    lassign [centroid [dict get $members $near]] x y
    $gate setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $gate setPlacementStatus PLACED
    set alone [expr {![llength [dict get $members $far]]}]
    if {$near eq "north" || ($alone && [llength [dict get $members $near]] <= $small_gate)} {
        dict lappend side_loads $near [$gate findITerm CLK]
    }
    if {$alone} {
        dict set gate_sinks [$gate getName] [lmap iterm [dict get $members $near] {get_full_name [sta_pin $iterm]}]
        continue
    }

    set group [string map {u_ {}} $name]
    foreach part [list $near $far] {
        set part_members [dict get $members $part]
        lassign [centroid $part_members] tap_x tap_y
        set tap [trunk_buffer clock_tap_${group}_$part [lmap iterm $part_members {sta_pin $iterm}] $tap_x $tap_y]
        dict set taps ${group}_$part $tap
        dict set tap_sinks ${group}_$part [lmap iterm $part_members {get_full_name [sta_pin $iterm]}]
    }
    set gap_x [crossing_lane [expr {($x + [lindex [centroid [dict get $members $far]] 0]) / 2}]]
    lassign [expr {$near eq "south" ? [list $engine_pin_y $receiver_y] : [list $receiver_y $engine_pin_y]}] from_y to_y
    set receiver [trunk_inverter clock_${group}_receiver $receiver_cell \
        [list [[dict get $taps ${group}_$far] findITerm A]] $gap_x $to_y]
    set crossing [trunk_inverter clock_${group}_crossing $crossing_cell [list [$receiver findITerm A]] $gap_x $from_y]
    lappend split_gates $gate
    lappend crossing_nets [[$receiver findITerm A] getNet]
}

# ----------------------------------------------------------------------
# Distribution
# ----------------------------------------------------------------------

# The south side hangs on a buffer beside the top buffer. The north side
# is reached through the gap nearest the middle of the engine row, where
# an inverter below the row drives the wire across it into an inverting
# buffer above it.
set south [trunk_buffer clock_south [lmap iterm [dict get $side_loads south] {sta_pin $iterm}] \
    [expr {$center_x + 15.0}] $dispatcher_y]
set cross_x [crossing_lane $center_x]
set north [trunk_inverter clock_north $receiver_cell [dict get $side_loads north] $cross_x $receiver_y]
set cross [trunk_inverter clock_cross $crossing_cell [list [$north findITerm A]] $cross_x $engine_pin_y]
lappend crossing_nets [[$north findITerm A] getNet]

# Every net but the crossings gets its repeaters. A crossing has no place
# for one, so its load is only checked.
set repeaters 0
foreach driver [list $root $top $center $south $north] {
    incr repeaters [drive $driver]
}
foreach gate $split_gates {
    set group [string map {u_ {}} [lindex [split [$gate getName] .] 0]]
    incr repeaters [drive $gate clock_${group}_gate]
    incr repeaters [drive [$db_block findInst clock_${group}_receiver]]
}
foreach net $crossing_nets {
    set driver [[lindex [lmap iterm [$net getITerms] {if {![$iterm isOutputSignal]} continue; set iterm}] 0] getInst]
    set load [net_load [pin_center [output_iterm $driver]] [lmap iterm [input_iterms $net] {load_of $iterm}]]
    set limit [dict get $drive_limit [[$driver getMaster] getName]]
    puts [format "clock: crossing %-28s %.3f pF for %.3f pF" [$net getName] $load $limit]
    if {$load > $limit} {
        puts "clock: crossing [$net getName] carries more than its driver's limit"
    }
}
puts "clock: $repeaters repeaters"

# ----------------------------------------------------------------------
# Fix in place
# ----------------------------------------------------------------------

# The trunk and the gates are legalized once and then held, so that
# neither the placer nor repair moves, sizes or buffers them. Repair
# would size a gate down, which delays its branch. The nets below the taps
# are left free for the tree builder.
detailed_placement
foreach inst [concat $trunk [dict values $bank_gates] $register_gates] {
    $inst setPlacementStatus FIRM
    set_dont_touch [get_cells [$inst getName]]
}
set trunk_nets {}
foreach inst [concat $trunk $split_gates] {
    if {![string match clock_tap_* [$inst getName]]} {
        lappend trunk_nets [[[output_iterm $inst] getNet] getName]
    }
}
set_dont_touch [get_nets $trunk_nets]

# The trunk nets are routed at twice the spacing, since at the default
# rule two of them came out 30% over their estimated load, a third of it
# coupling. The crossings, which carried 1.2 kohm, are routed at twice the
# width too. Double width elsewhere added more capacitance than it took
# off in coupling.
create_ndr -name clock_trunk -spacing *2
create_ndr -name clock_crossing -width *2 -spacing *2
set crossing_names [lmap net $crossing_nets {$net getName}]
foreach net $trunk_nets {
    assign_ndr -ndr [expr {$net in $crossing_names ? "clock_crossing" : "clock_trunk"}] -net $net
}

# Legalization moves the repeaters a little, so each net's load is
# estimated again at the final places.
foreach inst $trunk {
    lassign [lmap value [$inst getLocation] {microns $value}] x y
    set net [[output_iterm $inst] getNet]
    set load {}
    if {![string match clock_tap_* [$inst getName]]} {
        set value [net_load [pin_center [output_iterm $inst]] [lmap iterm [input_iterms $net] {load_of $iterm}]]
        set load [format "%.3f pF" $value]
        if {$value > 1.05 * [dict get $drive_limit [[$inst getMaster] getName]]} {
            append load ", over its driver's limit"
        }
    }
    puts [format "clock: %-28s %-26s at %7.1f %7.1f um, %4d loads %s" [$inst getName] \
        [[$inst getMaster] getName] $x $y [llength [input_iterms $net]] $load]
}

# ----------------------------------------------------------------------
# Tree builder
# ----------------------------------------------------------------------

# host_clk gets a root buffer at its port, since the port's modelled
# driver would otherwise carry the wire to the tree's first buffer.
set host_net  [[$db_block findBTerm host_clk] getNet]
lassign [pin_center [lindex [[$db_block findBTerm host_clk] getBPins] 0]] host_x host_y
set host_root [trunk_buffer clock_host_root [lmap iterm [input_iterms $host_net] {sta_pin $iterm}] \
    $host_x [expr {$host_y + 12.0}]]
detailed_placement
$host_root setPlacementStatus FIRM
set_dont_touch [get_cells clock_host_root]

# The tree builder works only below the taps and the gates, and below the
# root of host_clk. Leaf clusters of up to 30 registers keep the trees
# below most taps to three levels. The builder's own slew aim of 163 ps at
# ss left 51 register clock pins at 155 ps at tt, over sign-off's 150 ps,
# so the top aims at 130 ps.
set_cts_config -sink_clustering_size 30
set cts_max_slew 0.13
set cts_nets [concat \
    [lmap tap [dict values $taps] {[[$tap findITerm X] getNet] getName}] \
    [lmap gate [concat [dict values $bank_gates] $register_gates] {
        if {$gate in $split_gates} continue
        [[$gate findITerm GCLK] getNet] getName
    }] \
    [[[$host_root findITerm X] getNet] getName]]
