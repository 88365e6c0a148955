# ----------------------------------------------------------------------
# clock.tcl             Engine root clock gate and tree settings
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
set cts_nets [list [[[$gate findITerm GCLK] getNet] getName]]
