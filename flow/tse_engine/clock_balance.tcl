# ----------------------------------------------------------------------
# clock_balance.tcl     Group trees and reset stage balanced
# ----------------------------------------------------------------------

proc late_mean {pins} {
    set sum 0.0
    foreach pin $pins {
        set sum [expr {$sum + [get_property [get_pins $pin] arrival_max_rise]}]
    }
    expr {$sum / [llength $pins]}
}

# ----------------------------------------------------------------------
# Group trees against the root-level registers
# ----------------------------------------------------------------------

# The group branch carries a clock gate and a tree of its own, the root
# level branch only a tree, so the two arrive apart. The latest group sets
# the aims, and every branch that is early gets delay cells until its mean
# lies within the tolerance of its aim. A group is delayed behind its
# gate, where the cells run only while the gate is open, and the
# root-level registers behind their branch buffer. Each
# cell is put in with the longest delay and then sized down until it no
# longer overshoots by more than the tolerance, or else kept at the size
# that comes closest, if that is closer than without it.
set delay_cells {
    sky130_fd_sc_hd__clkdlybuf4s50_2
    sky130_fd_sc_hd__clkdlybuf4s25_2
    sky130_fd_sc_hd__clkdlybuf4s15_2
    sky130_fd_sc_hd__clkbuf_2
    sky130_fd_sc_hd__clkbuf_1
}
set tolerance 0.04

# A delay cell that brings no gain is taken out again, its loads going
# back to its input net.
proc remove_delay {inst} {
    set input  [[$inst findITerm A] getNet]
    set output [[$inst findITerm X] getNet]
    set loads  {}
    foreach iterm [$output getITerms] {
        if {[$iterm getInst] ne $inst} {
            lappend loads $iterm
        }
    }
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $input
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
}

# Each cell goes in on the net that $net_of gives, ahead of all its loads
# and beside them, so that it drives a short wire, and $pins are the clock
# pins whose mean is aimed at $target.
proc delay_branch {net_of pins target name} {
    global delay_cells tolerance
    set added 0
    while {$added < 12} {
        estimate_parasitics -placement
        set short [expr {$target - [late_mean $pins]}]
        if {$short < $tolerance} {
            break
        }
        set net   [uplevel #0 $net_of]
        set loads {}
        set sum_x 0.0
        set sum_y 0.0
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                lappend loads [sta_pin $iterm]
                unset_dont_touch [get_cells [[$iterm getInst] getName]]
                set box   [$iterm getBBox]
                set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2000.0}]
                set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2000.0}]
            }
        }
        set place [list [expr {$sum_x / [llength $loads]}] [expr {$sum_y / [llength $loads]}]]
        unset_dont_touch [get_nets [$net getName]]
        set buffer [insert_buffer -buffer_cell [lindex $delay_cells 0] -load_pins $loads -location $place \
            -buffer_name ${name}_delay -net_name ${name}_delay]
        set best {}
        foreach cell $delay_cells {
            replace_cell $buffer $cell
            estimate_parasitics -placement
            set left [expr {$target - [late_mean $pins]}]
            if {$left > -$tolerance} {
                set best [list $left $cell]
                break
            }
            if {$best eq {} || abs($left) < abs([lindex $best 0])} {
                set best [list $left $cell]
            }
        }
        if {abs([lindex $best 0]) >= abs($short)} {
            remove_delay [[ord::get_db_block] findInst [get_full_name $buffer]]
            break
        }
        replace_cell $buffer [lindex $best 1]
        set_dont_touch $buffer
        incr added
    }
    estimate_parasitics -placement
    return [list [late_mean $pins] $added]
}

# Routed and extracted, the groups came out about 0.1 ns later against
# the root-level registers than the placed estimate had them. Every path
# between the two kinds runs from a configuration register into the
# comparators or the sequencer, or from the configuration inputs into a
# configuration register, and an early group helps both, so the groups aim
# that much ahead of the root-level registers.
set group_lead 0.10

estimate_parasitics -placement
set register_mean [late_mean $register_sinks]
set group_means   [dict create]
dict for {name pins} $group_sinks {
    dict set group_means $name [late_mean $pins]
}
set register_target [expr {max($register_mean, [tcl::mathfunc::max {*}[dict values $group_means]] + $group_lead)}]
set group_target    [expr {$register_target - $group_lead}]
puts [format "clock_balance: %-44s %.3f ns before, target %.3f ns" registers $register_mean $register_target]
dict for {name mean} $group_means {
    puts [format "clock_balance: %-44s %.3f ns before, target %.3f ns" $name $mean $group_target]
}

lassign [delay_branch {[$register_branch findITerm X] getNet} $register_sinks $register_target \
    clock_register_branch] arrival count
puts [format "clock_balance: %-44s %2d delay cells, %.3f ns" registers $count $arrival]
dict for {name pins} $group_sinks {
    set group_gate [[ord::get_db_block] findInst $name]
    lassign [delay_branch [list [$group_gate findITerm GCLK] getNet] $pins $group_target \
        [lindex [split $name .] end-1]] arrival count
    puts [format "clock_balance: %-44s %2d delay cells, %.3f ns" $name $count $arrival]
}
set_dont_touch [get_cells $kept_clock_cells]

# ----------------------------------------------------------------------
# Reset stage
# ----------------------------------------------------------------------

# The reset stage samples rst_n ahead of the root gate, behind a gate of
# the same cell, so the tree leaves it beside the port while every other
# register sits behind the root gate. Small clock buffers on its clock
# pin bring it to their mean arrival, so that the port registers keep one
# arrival at every corner.
# The chain stops 0.25 ns short of the mean, because routing made the last
# chain land 0.3 ns late, and the reset stage then set the engine's latest
# clock arrival, which the top's tree balances.
set stage_net [get_full_name [get_nets -of_objects [get_pins [$balance_gate getName]/GCLK]]]
set late_pins {}
set sum       0.0
set counted   0
foreach pin [all_registers -clock_pins] {
    if {[get_full_name [get_nets -of_objects $pin]] eq $stage_net} {
        lappend late_pins [get_full_name $pin]
    } else {
        set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
        incr counted
    }
}
if {![llength $late_pins] || $counted == 0} {
    error "clock_balance: no register behind the balance gate, or none behind the root gate"
}
set target [expr {$sum / $counted}]

foreach name $late_pins {
    set inst [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects [get_pins $name]]]]
    lassign [$inst getLocation] x y
    for {set added 0} {$added < 24} {incr added} {
        estimate_parasitics -placement
        set arrival [get_property [get_pins $name] arrival_max_rise]
        if {$arrival >= $target - 0.25} {
            break
        }
        insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_1 -load_pins [list [get_pins $name]] \
            -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
            -buffer_name reset_clock_delay -net_name reset_clock_delay
    }
    puts [format "clock_balance: %s at %.3f ns after %d buffers, target %.3f ns" $name $arrival $added $target]
}
