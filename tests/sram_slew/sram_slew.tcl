# ----------------------------------------------------------------------
# sram_slew.tcl         SRAM input slew against the constraints' bound
# ----------------------------------------------------------------------

source tests/clock_tree/flat_design.tcl

set reports $::env(SLEW_REPORTS)
set listed  10
file mkdir $reports

# The timer takes no slew limit on a pin, so the constraints keep the
# bound in a variable of their own and this check applies it. With the
# bound set to 0.25 ns the check was seen to fail on the three table
# address pins over it, and without the variable it stops.
if {![info exists ::sram_input_max_slew] || ![string is double -strict $::sram_input_max_slew]} {
    error "$sdc_file sets no sram_input_max_slew"
}
set bound $::sram_input_max_slew

# ----------------------------------------------------------------------
# Slew at every SRAM input
# ----------------------------------------------------------------------

set macros [get_cells -hierarchical -filter "is_memory == 1"]
if {[llength $macros] != 7} {
    error "[llength $macros] SRAMs in $top_netlist, 7 expected"
}

# Clock pins are listed apart. The bound is for the pins that the pin
# buffers drive.
set inputs   {}
set clocks   {}
set untimed  {}
foreach pin [get_pins -of_objects $macros -filter "direction == input"] {
    set name [get_full_name $pin]
    set rise [get_property $pin slew_max_rise]
    set fall [get_property $pin slew_max_fall]
    if {![string is double -strict $rise] || ![string is double -strict $fall]} {
        lappend untimed $name
        continue
    }
    set entry [list $name [expr {max($rise, $fall)}] $rise $fall]
    if {[string match clk* [get_property $pin name]]} {
        lappend clocks $entry
    } else {
        lappend inputs $entry
    }
}
if {[llength $untimed]} {
    error "[llength $untimed] SRAM inputs without a slew, first [lrange $untimed 0 4]"
}
if {![llength $inputs]} {
    error "no SRAM input pin found"
}

set inputs [lsort -real -decreasing -index 1 $inputs]
set clocks [lsort -real -decreasing -index 1 $clocks]
set over   [lmap entry $inputs { if {[lindex $entry 1] <= $bound} continue; set entry }]

# ----------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------

set channel [open $reports/sram_slew.rpt w]
puts $channel "Slew at the SRAM inputs, $mode, $corner, in ns, against the bound of $bound ns"
puts $channel "The Liberty's tables end at 0.04 ns, so every value here lies beyond them.\n"
puts $channel [format "%-40s %8s %8s %8s %8s" pin worst rise fall margin]
foreach entry $inputs {
    lassign $entry name worst rise fall
    puts $channel [format "%-40s %8.3f %8.3f %8.3f %+8.3f" $name $worst $rise $fall [expr {$bound - $worst}]]
}
puts $channel "\nClock pins, not held to the bound\n"
puts $channel [format "%-40s %8s %8s %8s" pin worst rise fall]
foreach entry $clocks {
    lassign $entry name worst rise fall
    puts $channel [format "%-40s %8.3f %8.3f %8.3f" $name $worst $rise $fall]
}
close $channel

# ----------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------

set label [format "sram-slew %-5s %-12s" $mode $corner]
lassign [lindex $inputs 0] worst_pin worst_slew
set line [format "%s worst %.3f at %s, bound %.3f, %d of %d pins over, clock pins up to %.3f" \
    $label $worst_slew $worst_pin $bound [llength $over] [llength $inputs] [lindex $clocks 0 1]]
puts $line

set channel [open $reports/summary.txt w]
puts $channel $line
close $channel

if {[llength $over]} {
    foreach entry [lrange $over 0 [expr {$listed - 1}]] {
        puts [format "%s over: %-40s %.3f" $label [lindex $entry 0] [lindex $entry 1]]
    }
    puts "$label FAIL"
    exit 1
}
puts "$label PASS"
