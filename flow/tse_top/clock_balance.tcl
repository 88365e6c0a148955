# ----------------------------------------------------------------------
# clock_balance.tcl     Top branches delayed to the engine registers
# ----------------------------------------------------------------------

# ----------------------------------------------------------------------
# Engine insertion delay
# ----------------------------------------------------------------------

# The engine's view gives the delay from its clk pin to its registers as
# min and max clock tree path tables over the pin's slew. Their mean at
# the slew that the trunk gives is the engine's insertion.
proc liberty_tree_path {file pin type} {
    set channel [open $file]
    set text [read $channel]
    close $channel
    set start [string first "pin(\"$pin\")" $text]
    set end   [string first "pin(" $text [expr {$start + 1}]]
    set body  [string range $text $start $end]
    set arc  [format {timing_type : %s_clock_tree_path;\s*cell_rise\((\w+)\) \{\s*values\("([^"]+)"} $type]
    if {$start < 0 || ![regexp $arc $body -> template values]} {
        error "clock_balance: no ${type}_clock_tree_path on $pin in $file"
    }
    set axis [format {lu_table_template\(%s\) \{[^\}]*index_1\("([^"]+)"} $template]
    if {![regexp $axis $text -> index]} {
        error "clock_balance: no template $template in $file"
    }
    list [split $index ,] [split $values ,]
}

proc table_value {table slew} {
    lassign $table index values
    for {set i 1} {$i < [llength $index] - 1 && [lindex $index $i] < $slew} {incr i} {}
    set x0 [lindex $index [expr {$i - 1}]]
    set x1 [lindex $index $i]
    set y0 [lindex $values [expr {$i - 1}]]
    set y1 [lindex $values $i]
    expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}
}

set engine_liberty [dict get $macros tse_engine lib $slow_corner]
set engine_pins    [lmap inst $engines {get_pins [$inst getName]/clk}]

# Late arrivals at the slow corner carry the constraints' late derate,
# which the engine's registers get too.
set late_derate 1.05

proc late_mean {pins} {
    set sum 0.0
    foreach pin $pins {
        set sum [expr {$sum + [get_property [get_pins $pin] arrival_max_rise]}]
    }
    expr {$sum / [llength $pins]}
}

proc engine_insertion {} {
    global engine_liberty engine_pins
    set slew 0.0
    foreach pin $engine_pins {
        set slew [expr {max($slew, [get_property $pin slew_max_rise])}]
    }
    expr {([table_value [liberty_tree_path $engine_liberty clk min] $slew] +
           [table_value [liberty_tree_path $engine_liberty clk max] $slew]) / 2}
}

# ----------------------------------------------------------------------
# Tree drivers
# ----------------------------------------------------------------------

# The tree builder meets its slew aim at the registers, but a buffer of
# an upper level can drive several leaf buffers far apart, and reached
# 0.32 ns at ss in release 1.5. Each tree buffer whose net is slower
# than the aim at the placed parasitics is sized up a step. A net that
# even a clkbuf_16 drives too slowly is split once: loads spread wider
# than their distance from the driver are halved along their longer
# side, and each half, or the loads together where they lie bunched far
# away, get a clkbuf_16 halfway to their centroid. The aim leaves 0.05 ns
# of the clock path limit for routing.
set tree_sizes     {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
set tree_slew_aim  0.17

proc net_slew {net} {
    set worst 0.0
    foreach pin [get_pins -of_objects $net -filter "direction == input"] {
        set worst [expr {max($worst, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    }
    return $worst
}

proc slow_tree_buffers {} {
    global tree_sizes tree_slew_aim
    set slow {}
    foreach inst [[ord::get_db_block] getInsts] {
        set step [lsearch -exact $tree_sizes [[$inst getMaster] getName]]
        if {$step < 0 || [string match clock_* [$inst getName]]} {
            continue
        }
        set output [get_pins [$inst getName]/X]
        if {[llength [get_property $output clocks]] && [net_slew [get_nets -of_objects $output]] > $tree_slew_aim} {
            lappend slow [list $inst $step]
        }
    }
    return $slow
}

proc pin_place {pin} {
    set box [[[[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $pin]]] \
        findITerm [get_property $pin lib_pin_name]] getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

proc mean_place {places} {
    set sum_x 0.0
    set sum_y 0.0
    foreach place $places {
        set sum_x [expr {$sum_x + [lindex $place 0]}]
        set sum_y [expr {$sum_y + [lindex $place 1]}]
    }
    list [expr {$sum_x / [llength $places]}] [expr {$sum_y / [llength $places]}]
}

proc split_tree_net {inst} {
    set name   [$inst getName]
    set loads  [get_pins -of_objects [get_nets -of_objects [get_pins $name/X]] -filter "direction == input"]
    set places [lmap pin $loads {pin_place $pin}]
    set center [mean_place $places]
    set xs [lmap place $places {lindex $place 0}]
    set ys [lmap place $places {lindex $place 1}]
    set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    lassign [lmap value [$inst getLocation] {expr {$value / double($::dbu)}}] x y
    set distance [expr {abs([lindex $center 0] - $x) + abs([lindex $center 1] - $y)}]
    if {[llength $loads] > 1 && $width + $height > $distance} {
        set axis [expr {$width >= $height ? 0 : 1}]
        set order [lsort -real -index 1 [lmap pin $loads place $places {list $pin [lindex $place $axis] $place}]]
        set half [expr {[llength $order] / 2}]
        set parts [list [lrange $order 0 [expr {$half - 1}]] [lrange $order $half end]]
    } else {
        set parts [list [lmap pin $loads place $places {list $pin 0 $place}]]
    }
    set index 0
    foreach part $parts {
        set place [mean_place [lmap entry $part {lindex $entry 2}]]
        set place [list [expr {([lindex $place 0] + $x) / 2}] [expr {([lindex $place 1] + $y) / 2}]]
        insert_buffer -buffer_cell [lindex $::tree_sizes end] -load_pins [lmap entry $part {lindex $entry 0}] \
            -location $place -buffer_name ${name}_split[incr index] -net_name ${name}_split${index}_net
    }
}

set split {}
for {set round 1} {$round <= 4} {incr round} {
    estimate_parasitics -placement
    set changed 0
    foreach entry [slow_tree_buffers] {
        lassign $entry inst step
        if {$step < [llength $tree_sizes] - 1} {
            replace_cell [get_cells [$inst getName]] [lindex $tree_sizes [expr {$step + 1}]]
            incr changed
        } elseif {![string match *_split* [$inst getName]] && [$inst getName] ni $split} {
            lappend split [$inst getName]
            split_tree_net $inst
            incr changed
        }
    }
    detailed_placement
    puts "clock_balance: round $round, $changed tree buffers sized up or split"
    if {$changed == 0} {
        break
    }
}
estimate_parasitics -placement
foreach entry [slow_tree_buffers] {
    set name [[lindex $entry 0] getName]
    puts [format "clock_balance: %-36s %.3f ns over the tree aim" $name [net_slew [get_nets -of_objects [get_pins $name/X]]]]
}
puts "clock_balance: [llength $split] tree nets split"

# ----------------------------------------------------------------------
# Delay cells
# ----------------------------------------------------------------------

# A branch that arrives early gets delay cells in front of its tap, its
# gate or the top buffer, longest first. A cell is kept if it leaves the
# branch no more than the tolerance late, or else closer to its target
# than before. Each cell is first tried and taken back.
set delay_cells {
    sky130_fd_sc_hd__clkdlybuf4s50_2
    sky130_fd_sc_hd__clkdlybuf4s25_2
    sky130_fd_sc_hd__clkdlybuf4s15_2
    sky130_fd_sc_hd__clkbuf_2
    sky130_fd_sc_hd__clkbuf_1
}
set tolerance 0.04
set delays    {}

# A delay cell stands at the pin that it drives, since an engine's origin
# lies far from its clock pin.
proc add_delay {cell input name} {
    set pin  [get_pins $input]
    set load [get_cells -of_objects $pin]
    set net  [get_nets -of_objects $pin]
    set box  [[[[ord::get_db_block] findInst [get_full_name $load]] findITerm [get_property $pin lib_pin_name]] getBBox]
    set x    [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}]
    set y    [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
    unset_dont_touch $net
    unset_dont_touch $load
    set buffer [insert_buffer -buffer_cell $cell -load_pins [list $pin] -location [list $x $y] \
        -buffer_name $name -net_name ${name}_net]
    set_dont_touch $net
    if {![get_property $load is_memory]} {
        set_dont_touch $load
    }
    set_dont_touch [get_nets -of_objects [get_pins [get_full_name $buffer]/X]]
    return $buffer
}

proc delay_branch {input pins target name} {
    global delay_cells tolerance delays
    set added {}
    while {[llength $added] < 12} {
        estimate_parasitics -placement
        set short [expr {$target - [late_mean $pins]}]
        if {$short < $tolerance} {
            break
        }
        set best {}
        foreach cell $delay_cells {
            begin_trial
            add_delay $cell $input ${name}_delay
            estimate_parasitics -placement
            set left [expr {$target - [late_mean $pins]}]
            end_trial -undo
            if {$left > -$tolerance} {
                set best [list $left $cell]
                break
            }
            if {abs($left) < abs($short) && ($best eq {} || abs($left) < abs([lindex $best 0]))} {
                set best [list $left $cell]
            }
        }
        if {$best eq {}} {
            break
        }
        set buffer [add_delay [lindex $best 1] $input ${name}_delay]
        lappend added [get_full_name $buffer]
        lappend delays $buffer
    }
    estimate_parasitics -placement
    return [list [late_mean $pins] [llength $added]]
}

# ----------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------

# The top registers are timed by tap and by register gate, each bank by
# the read port clock of its SRAM against its 32 output registers.
set branches {}
dict for {group pins} $tap_sinks {
    lappend branches [list tap_$group [get_full_name [get_pins clock_tap_$group/A]] $pins]
}
# A branch is named by its gate's path, since a module can hold several.
# Only letters, digits and underscores are kept, because the name goes
# into cell and net names, and an escaped bracket breaks the parasitics.
dict for {gate pins} $gate_sinks {
    set name [string trim [regsub -all {[^A-Za-z0-9_]+} [regsub {\.u_gate$} $gate {}] _] _]
    lappend branches [list $name [get_full_name [get_pins $gate/CLK]] $pins]
}

# Routed and extracted, the top branches came out 0.10 to 0.15 ns later
# against the engine registers than this estimate had them, because
# their long channel wires carry more coupling than the engine branch.
# They therefore aim 0.10 ns early.
set route_allowance 0.10

# The repeaters reach the four engine pins after different numbers of
# stages, so the engines are first brought to the latest of them.
estimate_parasitics -placement
set engine_arrival [tcl::mathfunc::max {*}[lmap pin $engine_pins {late_mean [list $pin]}]]
set insertion      [engine_insertion]
set target         [expr {$engine_arrival + $late_derate * $insertion - $route_allowance}]
set latest         [tcl::mathfunc::max {*}[lmap branch $branches {late_mean [lindex $branch 2]}]]
puts [format "clock_balance: latest engine pin %.3f ns, engine insertion %.3f ns, top target %.3f ns, latest top branch %.3f ns" \
    $engine_arrival $insertion $target $latest]

# Where a top branch cannot be made early enough, the engines wait for it.
if {$latest > $target + $tolerance} {
    set target $latest
}
set engine_target [expr {$target + $route_allowance - $late_derate * $insertion}]
foreach pin $engine_pins {
    lassign [delay_branch [get_full_name $pin] [list [get_full_name $pin]] $engine_target \
        [get_full_name [get_cells -of_objects $pin]]] arrival count
    puts [format "clock_balance: %-28s %2d delay cells, %.3f ns" [get_full_name $pin] $count $arrival]
}

# ----------------------------------------------------------------------
# Shared delay, then each branch
# ----------------------------------------------------------------------

# The delay that every top branch needs stands in front of the top buffer,
# where all of them share it. It brings the latest branch to the target.
set latest_branch [lindex [lsort -real -decreasing -index 0 \
    [lmap branch $branches {list [late_mean [lindex $branch 2]] $branch}]] 0 1]
lassign [delay_branch [get_full_name [get_pins clock_top/A]] [lindex $latest_branch 2] $target clock_top] arrival count
puts [format "clock_balance: %-28s %2d delay cells, %s at %.3f ns" clock_top $count [lindex $latest_branch 0] $arrival]

foreach branch $branches {
    lassign $branch name input pins
    lassign [delay_branch $input $pins $target $name] arrival count
    puts [format "clock_balance: %-28s %2d delay cells, %4d pins at %.3f ns" $name $count [llength $pins] $arrival]
}

# Each SRAM's read port clock lands with its output registers, which
# share its branch down to the distribution node.
dict for {macro gate} $bank_gates {
    set wrapper [lindex [split $macro .] 0]
    set registers {}
    foreach pin [get_pins -of_objects [get_cells $wrapper.read_data_q*] -filter "is_register_clock == 1"] {
        lappend registers [get_full_name $pin]
    }
    if {[llength $registers] != 32} {
        error "clock_balance: [llength $registers] output registers of $wrapper, 32 expected"
    }
    set read_clock [list $macro/clk1]
    lassign [delay_branch [get_full_name [get_pins [$gate getName]/CLK]] $read_clock [late_mean $registers] $wrapper] \
        arrival count
    puts [format "clock_balance: %-28s %2d delay cells, clk1 at %.3f ns, output registers %.3f ns" \
        $wrapper $count $arrival [late_mean $registers]]
}

# ----------------------------------------------------------------------
# Fix in place
# ----------------------------------------------------------------------

detailed_placement
foreach buffer $delays {
    set inst [[ord::get_db_block] findInst [get_full_name $buffer]]
    $inst setPlacementStatus FIRM
    set_dont_touch $buffer
}
