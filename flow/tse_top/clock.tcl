# ----------------------------------------------------------------------
# clock.tcl             Top clock gates beside their SRAMs
# ----------------------------------------------------------------------

# Each SRAM has its own clock gate on both clock pins. Its read data leaves
# half a cycle after the falling edge at clk1 for the bank output register,
# which runs on the ungated clock, so the gate's delay lands on that path.
# The gate therefore stands just outside the macro at clk1, and the tree
# balances the gate's short branch against the register's.
set dbu    [[ord::get_db_tech] getDbUnitsPerMicron]
set gap    12.0
set placed 0
foreach inst [[ord::get_db_block] getInsts] {
    if {![string match sky130_sram_* [[$inst getMaster] getName]]} {
        continue
    }
    set clock_net [[$inst findITerm clk1] getNet]
    set gates {}
    foreach iterm [$clock_net getITerms] {
        if {[$iterm isOutputSignal] && [string match *sdlclkp* [[[$iterm getInst] getMaster] getName]]} {
            lappend gates [$iterm getInst]
        }
    }
    if {[llength $gates] != 1} {
        error "clock: [llength $gates] clock gates drive [$inst getName]/clk1, one expected"
    }

    # Just outside the face that carries clk1, level with the pin
    set pin   [[$inst findITerm clk1] getBBox]
    set macro [$inst getBBox]
    set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set away  [expr {round($gap * $dbu)}]
    set faces [list \
        [expr {[$macro yMax] - $pin_y}] [list $pin_x [expr {[$macro yMax] + $away}]] \
        [expr {$pin_y - [$macro yMin]}] [list $pin_x [expr {[$macro yMin] - $away}]] \
        [expr {$pin_x - [$macro xMin]}] [list [expr {[$macro xMin] - $away}] $pin_y] \
        [expr {[$macro xMax] - $pin_x}] [list [expr {[$macro xMax] + $away}] $pin_y]]
    lassign [lindex [lsort -integer -stride 2 -index 0 $faces] 1] gate_x gate_y

    # Repair would size the gate down, which delays clk1 and takes from the
    # half-cycle read
    set gate [lindex $gates 0]
    $gate setLocation $gate_x $gate_y
    $gate setPlacementStatus PLACED
    set_dont_touch [get_cells [$gate getName]]
    incr placed
    puts [format "clock: %s beside %s at %.1f %.1f um" [$gate getName] [$inst getName] \
        [expr {double($gate_x) / $dbu}] [expr {double($gate_y) / $dbu}]]
}
if {$placed != 7} {
    error "clock: $placed SRAM clock gates placed, 7 expected"
}
