# ----------------------------------------------------------------------
# clock.tcl             Engine clock gates, branches and trees
# ----------------------------------------------------------------------

# The root clock gate stands at the clk pin, so the ungated stretch of
# the tree is short and every register lies behind the gate. The reset
# stage lies behind a gate of its own, which is always open.
set clock_pin  [[ord::get_db_block] findBTerm clk]
set clock_net  [$clock_pin getNet]
set root_gates {}
set balance_gates {}
foreach iterm [$clock_net getITerms] {
    set inst [$iterm getInst]
    if {[string match *sdlclkp* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
        if {[string match *u_balance_gate* [$inst getName]]} {
            lappend balance_gates $inst
        } else {
            lappend root_gates $inst
        }
    }
}
if {[llength $root_gates] != 1 || [llength $balance_gates] != 1} {
    error "clock: [llength $root_gates] root and [llength $balance_gates] balance gates on the clk port, one each expected"
}

set pin_box [$clock_pin getBBox]
set root_x  [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set core    [[ord::get_db_block] getCoreArea]
set row     [[[lindex [[ord::get_db_block] getRows] 0] getSite] getHeight]
set root_y  [expr {[$core yMin] + 2 * $row}]

set gate [lindex $root_gates 0]
$gate setLocation $root_x $root_y
$gate setPlacementStatus PLACED
puts "clock: root gate [$gate getName] at [expr {$root_x / 1000.0}] [expr {$root_y / 1000.0}] um"

# The reset stage's gate stands beside the root gate, in the same
# orientation, so that both see the same port wire.
set balance_gate [lindex $balance_gates 0]
set balance_x    [expr {$root_x + [[$gate getMaster] getWidth] + 2 * [[[lindex [[ord::get_db_block] getRows] 0] getSite] getWidth]}]
$balance_gate setLocation $balance_x $root_y
$balance_gate setOrient [$gate getOrient]
$balance_gate setPlacementStatus PLACED
puts "clock: balance gate [$balance_gate getName] at [expr {$balance_x / 1000.0}] [expr {$root_y / 1000.0}] um"

# Repair would size the gate down, which slows every branch behind it.
# The port net reaches only the two gates, close beside the pin, so one
# buffer beside them drives both, and the tree is built behind the root
# gate alone, without two buffer levels ahead of it.
set port_loads {}
foreach iterm [$clock_net getITerms] {
    if {[$iterm isInputSignal]} {
        lappend port_loads [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
}
set port_buffer [insert_buffer -buffer_cell $cts_root_buffer -load_pins $port_loads \
    -location [list [expr {$root_x / 1000.0}] [expr {($root_y + $row) / 1000.0}]] \
    -buffer_name clock_port_buffer -net_name clock_port]
set_dont_touch [get_cells [list [get_full_name $port_buffer] [$gate getName] [$balance_gate getName]]]
puts "clock: [llength $port_loads] loads of the clock port behind [get_full_name $port_buffer]"

# ----------------------------------------------------------------------
# Group gates
# ----------------------------------------------------------------------

# The configuration registers of each comparator, and those of the
# sequencer levels, sit behind a gate of their own below the root gate.
# Each group gate stands at the centroid of its registers, which keeps its
# own tree short.
set db_block [ord::get_db_block]
set dbu      [[ord::get_db_tech] getDbUnitsPerMicron]
set root_net [[$gate findITerm GCLK] getNet]

proc sta_pin {iterm} {
    get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

proc clock_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    return $loads
}

set group_gates {}
set register_loads {}
foreach iterm [clock_loads $root_net] {
    set inst [$iterm getInst]
    if {[string match *sdlclkp* [[$inst getMaster] getName]]} {
        lappend group_gates $inst
    } else {
        lappend register_loads $iterm
    }
}
if {![llength $group_gates] || ![llength $register_loads]} {
    error "clock: [llength $group_gates] group gates and [llength $register_loads] registers behind the root gate"
}

set group_sinks [dict create]
foreach group_gate $group_gates {
    set members [clock_loads [[$group_gate findITerm GCLK] getNet]]
    if {![llength $members]} {
        error "clock: group gate [$group_gate getName] clocks nothing"
    }
    set sum_x 0.0
    set sum_y 0.0
    foreach iterm $members {
        lassign [[$iterm getInst] getLocation] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    set x [expr {round($sum_x / [llength $members])}]
    set y [expr {round($sum_y / [llength $members])}]
    $group_gate setLocation $x $y
    $group_gate setPlacementStatus PLACED
    dict set group_sinks [$group_gate getName] [lmap iterm $members {get_full_name [sta_pin $iterm]}]
    puts [format "clock: group gate %-44s at %7.2f %7.2f um, %4d registers" [$group_gate getName] \
        [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [llength $members]]
}
set register_sinks [lmap iterm $register_loads {get_full_name [sta_pin $iterm]}]

# ----------------------------------------------------------------------
# Branches below the root gate
# ----------------------------------------------------------------------

# The root gate drives two buffers beside it. One heads the tree of the
# registers at root level, the other the tree that reaches the group
# gates. A group gate thus hangs at the top of the root gate's tree and
# not among its leaves, and the gate's delay and its own tree run beside
# the tree of the root-level registers. The balance step then evens out
# the two branches.
proc branch_buffer {name loads x y} {
    global cts_root_buffer db_block
    set buffer [insert_buffer -buffer_cell $cts_root_buffer -load_pins $loads \
        -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] -buffer_name $name -net_name ${name}_net]
    set inst [$db_block findInst [get_full_name $buffer]]
    [[$inst findITerm X] getNet] rename ${name}_net
    $inst rename $name
    return $inst
}

set group_branch    [branch_buffer clock_group_branch [lmap inst $group_gates {get_pins [$inst getName]/CLK}] \
    $root_x [expr {$root_y + 2 * $row}]]
set register_branch [branch_buffer clock_register_branch [lmap iterm $register_loads {sta_pin $iterm}] \
    $root_x [expr {$root_y + 3 * $row}]]
set kept_clock_cells [concat clock_group_branch clock_register_branch [lmap inst $group_gates {$inst getName}]]
set_dont_touch [get_cells $kept_clock_cells]
puts "clock: [llength $group_gates] group gates behind clock_group_branch, [llength $register_loads]\
    root-level registers behind clock_register_branch"

# ----------------------------------------------------------------------
# Group trees
# ----------------------------------------------------------------------

# A comparator's configuration registers lie beside the bit slices that
# they feed, so each group spans most of the engine. Its registers are cut
# in halves across the longer side of their box until no part holds more
# than the leaf size or spans more than the leaf span, and a buffer at the
# centroid of each part drives it. Roots drive up to four leaves each, two
# thirds of the way from the gate to the middle of their leaves, and
# buffers beside the gate drive up to three roots each. A gate drives at
# most three of those buffers, each 7.5 fF at its input. With four,
# comparator 2's gate output reached 0.226 ns at ss, so a group with
# more takes one buffer more between the gate and them. No net of the tree
# thus spans the engine, which holds it to the clock path limit at ss, and
# the gate and the balance step's delay cells drive few inputs.
set group_leaf_size     16
set group_leaf_span     200.0
set group_root_fanout   4
set group_driver_fanout 3
set group_buffer        sky130_fd_sc_hd__clkbuf_16

proc split_leaves {members size {span 1e9}} {
    set xs [lmap member $members {lindex $member 1}]
    set ys [lmap member $members {lindex $member 2}]
    set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $members] <= 1 || ([llength $members] <= $size && $width + $height <= $span)} {
        return [list $members]
    }
    set axis   [expr {$width >= $height ? 1 : 2}]
    set sorted [lsort -real -index $axis $members]
    set half   [expr {[llength $sorted] / 2}]
    concat [split_leaves [lrange $sorted 0 [expr {$half - 1}]] $size $span] \
        [split_leaves [lrange $sorted $half end] $size $span]
}

proc centroid_of {members} {
    set sum_x 0.0
    set sum_y 0.0
    foreach member $members {
        set sum_x [expr {$sum_x + [lindex $member 1]}]
        set sum_y [expr {$sum_y + [lindex $member 2]}]
    }
    list [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]
}

foreach group_gate $group_gates {
    set members {}
    foreach iterm [clock_loads [[$group_gate findITerm GCLK] getNet]] {
        set box [$iterm getBBox]
        lappend members [list [sta_pin $iterm] [expr {([$box xMin] + [$box xMax]) / 2000.0}] \
            [expr {([$box yMin] + [$box yMax]) / 2000.0}]]
    }
    set leaves {}
    foreach part [split_leaves $members $group_leaf_size $group_leaf_span] {
        set place [centroid_of $part]
        set leaf  [insert_buffer -buffer_cell $group_buffer -load_pins [lmap member $part {lindex $member 0}] \
            -location $place -buffer_name clock_group_leaf -net_name clock_group_leaf]
        lappend leaves [list [get_pins [get_full_name $leaf]/A] {*}$place]
    }
    lassign [$group_gate getLocation] x y
    set roots {}
    foreach part [split_leaves $leaves $group_root_fanout] {
        lassign [centroid_of $part] part_x part_y
        set place [list [expr {($x / 1000.0 + 2 * $part_x) / 3}] [expr {($y / 1000.0 + 2 * $part_y) / 3}]]
        set root [insert_buffer -buffer_cell $group_buffer -load_pins [lmap leaf $part {lindex $leaf 0}] \
            -location $place -buffer_name clock_group_root -net_name clock_group_root]
        lappend roots [list [get_pins [get_full_name $root]/A] {*}$place]
    }
    set drivers {}
    foreach part [split_leaves $roots $group_driver_fanout] {
        set driver [insert_buffer -buffer_cell $group_buffer -load_pins [lmap root $part {lindex $root 0}] \
            -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] -buffer_name clock_group_driver \
            -net_name clock_group_driver]
        lappend drivers [get_pins [get_full_name $driver]/A]
    }
    if {[llength $drivers] > 3} {
        insert_buffer -buffer_cell $group_buffer -load_pins $drivers \
            -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] -buffer_name clock_group_fanout \
            -net_name clock_group_fanout
    }
    puts [format "clock: %-44s %2d leaves of at most %d registers" [$group_gate getName] [llength $leaves] \
        $group_leaf_size]
}

# The tree builder works on the two branches alone. Its own slew aim left
# inner nets of the register branch at 0.30 ns at ss, so the registers
# are aimed at 0.14 ns, which keeps every net of the tree near 0.25 ns.
set cts_nets     [list clock_register_branch_net clock_group_branch_net]
set cts_max_slew 0.14
