# ----------------------------------------------------------------------
# clock_balance.tcl     Reset stage delayed to the gated registers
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
