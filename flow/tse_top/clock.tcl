# ----------------------------------------------------------------------
# clock.tcl             Top clock trunk, taps and bank clock gates
# ----------------------------------------------------------------------

set db_block [ord::get_db_block]
set dbu      [[ord::get_db_tech] getDbUnitsPerMicron]
set trunk_cell sky130_fd_sc_hd__clkbuf_16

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
foreach iterm [$clock_net getITerms] {
    if {![$iterm isInputSignal]} {
        continue
    }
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
set engine_pin_y [expr {$engine_bottom - $engine_halo - 2 * [microns [[[lindex [$db_block getRows] 0] getSite] getHeight]]}]

set engine_places [lmap inst $engines {pin_center [$inst findITerm clk]}]
set gaps {}
foreach left [lrange $engine_boxes 0 2] right [lrange $engine_boxes 1 3] {
    lappend gaps [microns [expr {([$left xMax] + [$right xMin]) / 2}]]
}
set west_x   [expr {([lindex $engine_places 0 0] + [lindex $engine_places 1 0]) / 2}]
set east_x   [expr {([lindex $engine_places 2 0] + [lindex $engine_places 3 0]) / 2}]
set center_x [expr {($west_x + $east_x) / 2}]

# ----------------------------------------------------------------------
# Trunk
# ----------------------------------------------------------------------

# Each trunk cell is put in by insert_buffer ahead of the loads that it
# takes over, so the names follow the structure and the loads come from
# the queries above.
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
    set buffer [get_cells $name]
    lappend trunk $buffer
    return $buffer
}

proc output_pin {buffer} {
    get_pins [get_full_name $buffer]/X
}

proc loads_of {buffer} {
    set loads {}
    foreach pin [get_pins -of_objects [get_nets -of_objects [output_pin $buffer]]] {
        if {[get_property $pin direction] eq "input"} {
            lappend loads $pin
        }
    }
    return $loads
}

# Root at the port
lassign [pin_center [lindex [[$db_block findBTerm clk] getBPins] 0]] port_x port_y
set port_loads [lmap iterm [$clock_net getITerms] {sta_pin $iterm}]
set root [trunk_buffer clock_root $port_loads $port_x [expr {$port_y + 12.0}]]

# The root splits at once into the engine branch and the top branch,
# which both run to the middle of the engine row. Hung on the engine
# centre, the top branch would share 0.6 ns more with the engines, but it
# would have one cell more, and its slowest group could then no longer
# reach the engine registers.
set engine_clocks [lmap inst $engines {sta_pin [$inst findITerm clk]}]
set top_loads {}
foreach pin [loads_of $root] {
    if {[get_full_name $pin] ni [lmap engine_pin $engine_clocks {get_full_name $engine_pin}]} {
        lappend top_loads $pin
    }
}
set top    [trunk_buffer clock_top $top_loads $center_x $dispatcher_y]
set center [trunk_buffer clock_center $engine_clocks $center_x $engine_pin_y]

# Engine pins, two from each side of the centre
set engine_west [trunk_buffer clock_engine_west [lrange $engine_clocks 0 1] $west_x $engine_pin_y]
set engine_east [trunk_buffer clock_engine_east [lrange $engine_clocks 2 3] $east_x $engine_pin_y]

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

# ----------------------------------------------------------------------
# Distribution
# ----------------------------------------------------------------------

# Two nodes in each channel, above and below the middle of each engine
# pair, drive the taps and gates nearest to them. The north nodes hang on
# one node in the crossbar channel, reached through the middle gap, and
# the south nodes on one beside the top buffer.
set nodes [dict create \
    south_west [list $west_x $dispatcher_y] \
    south_east [list $east_x $dispatcher_y] \
    north_west [list $west_x $crossbar_y] \
    north_east [list $east_x $crossbar_y]]

# Bank gates stand just outside the face that carries clk1, level with
# the pin. Register gates stand at the centroid of their registers.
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
}
set gate_sinks [dict create]
foreach gate $register_gates {
    set members {}
    foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            lappend members $iterm
        }
    }
    dict set gate_sinks [$gate getName] [lmap iterm $members {get_full_name [sta_pin $iterm]}]
    lassign [centroid $members] x y
    $gate setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $gate setPlacementStatus PLACED
}

proc nearest_node {x y} {
    set best {}
    dict for {node place} $::nodes {
        set distance [expr {abs([lindex $place 0] - $x) + abs([lindex $place 1] - $y)}]
        if {$best eq {} || $distance < [lindex $best 0]} {
            set best [list $distance $node]
        }
    }
    lindex $best 1
}

# The balance step times each tap and gate by the clock pins that it
# drives, named here before the tree builder splits their nets.
set node_loads [dict create]
set taps       [dict create]
set tap_sinks  [dict create]
foreach group [lsort [dict keys $groups]] {
    set members [dict get $groups $group]
    lassign [centroid $members] x y
    set tap [trunk_buffer clock_tap_$group [lmap iterm $members {sta_pin $iterm}] $x $y]
    dict set taps $group $tap
    dict set tap_sinks $group [lmap iterm $members {get_full_name [sta_pin $iterm]}]
    dict lappend node_loads [nearest_node $x $y] [get_pins [get_full_name $tap]/A]
}
dict for {macro gate} $bank_gates {
    lassign [lmap value [$gate getLocation] {microns $value}] x y
    dict lappend node_loads [nearest_node $x $y] [get_pins [$gate getName]/CLK]
}

# A register gate has a deep tree of its own behind it, so it hangs one
# level higher, on the channel buffer, where the balance step can still
# delay it.
set node_inputs [dict create]
foreach gate $register_gates {
    lassign [lmap value [$gate getLocation] {microns $value}] x y
    dict lappend node_inputs [expr {$y < $engine_bottom ? "south" : "north"}] [get_pins [$gate getName]/CLK]
}

dict for {node place} $nodes {
    set buffer [trunk_buffer clock_$node [dict get $node_loads $node] {*}$place]
    dict lappend node_inputs [lindex [split $node _] 0] [get_pins [get_full_name $buffer]/A]
}
set north [trunk_buffer clock_north [dict get $node_inputs north] [lindex $gaps 1] $crossbar_y]
set south [trunk_buffer clock_south [dict get $node_inputs south] $center_x $dispatcher_y]

# ----------------------------------------------------------------------
# Fix in place
# ----------------------------------------------------------------------

# The trunk and the gates are legalized once and then held, so that
# neither the placer nor repair moves, sizes or buffers them. Repair
# would size a gate down, which delays its branch. The nets below the taps
# are left free for the tree builder.
detailed_placement
foreach inst [concat [lmap buffer $trunk {$db_block findInst [get_full_name $buffer]}] \
                  [dict values $bank_gates] $register_gates] {
    $inst setPlacementStatus FIRM
    set_dont_touch [get_cells [$inst getName]]
}
set trunk_nets {}
foreach buffer $trunk {
    if {![string match clock_tap_* [get_full_name $buffer]]} {
        lappend trunk_nets [get_full_name [get_nets -of_objects [output_pin $buffer]]]
    }
}
set_dont_touch [get_nets $trunk_nets]

foreach buffer $trunk {
    set inst [$db_block findInst [get_full_name $buffer]]
    lassign [lmap value [$inst getLocation] {microns $value}] x y
    puts [format "clock: %-28s at %7.1f %7.1f um, %4d loads" [get_full_name $buffer] $x $y [llength [loads_of $buffer]]]
}

# The tree builder works only below the taps and the gates, and on
# host_clk, whose tree is built as before. Leaf clusters of up to 30
# registers keep the trees below most taps to three levels. The builder's
# own slew aim of 163 ps at ss left 51 register clock pins at 155 ps at
# tt, over sign-off's 150 ps, so the top aims at 130 ps.
set_cts_config -sink_clustering_size 30
set cts_max_slew 0.13
set cts_nets [concat \
    [lmap tap [dict values $taps] {get_full_name [get_nets -of_objects [output_pin $tap]]}] \
    [lmap gate [concat [dict values $bank_gates] $register_gates] {[[$gate findITerm GCLK] getNet] getName}] \
    [[[$db_block findBTerm host_clk] getNet] getName]]
