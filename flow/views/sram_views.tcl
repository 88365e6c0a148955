#!/usr/bin/env tclsh
# ----------------------------------------------------------------------
# sram_views.tcl      Run-time LEF and Liberty copies of the SRAMs
# ----------------------------------------------------------------------
# Usage: tclsh flow/views/sram_views.tcl [OUTPUT_DIR]   (default build/views)
#
# The kit's SRAM LEFs carry no antenna values, so a net into an SRAM can break
# the antenna rule while the router's check passes. Each input pin gets a gate
# area here so that antenna repair sees it. The kit's Liberty limits the address
# and mask pins to 0.04 ns, which no cell meets. The copy puts the bound that the
# top's SDC sets for SRAM inputs in its place, so that repair works to it.

set macros {
    sky130_sram_2kbyte_1rw1r_32x512_8
    sky130_sram_1kbyte_1rw1r_32x256_8
}
set gate_area 0.06

# The SDC holds the bound in a variable, since the timer takes no slew limit
# on a pin.
set sdc_text [read [set channel [open constraints/tse_top.sdc]]]
close $channel
if {![regexp -line {^set sram_input_max_slew\s+([0-9.]+)} $sdc_text -> pin_slew]} {
    error "constraints/tse_top.sdc: no sram_input_max_slew"
}

set kit    $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
set output [expr {$argc > 0 ? [lindex $argv 0] : "build/views"}]
file mkdir $output

proc read_file {path} {
    set channel [open $path r]
    set text [read $channel]
    close $channel
    return $text
}

proc write_file {path text} {
    set channel [open $path.tmp w]
    puts -nonewline $channel $text
    close $channel
    file rename -force $path.tmp $path
}

foreach macro $macros {

    # LEF: gate area on every input pin
    set lines   [split [read_file $kit/lef/$macro.lef] "\n"]
    set result  {}
    set inputs  0
    foreach line $lines {
        lappend result $line
        if {[regexp {^(\s*)DIRECTION INPUT ;\s*$} $line -> indent]} {
            lappend result "${indent}ANTENNAGATEAREA $gate_area ;"
            incr inputs
        }
    }
    if {$inputs == 0} { error "$macro.lef: no input pin found" }
    write_file $output/$macro.lef [join $result "\n"]

    # Liberty: typical view with the SDC's bound for the 0.04 ns pin limit.
    # The library is named after its file, which the flow's scenes go by.
    set source  [lindex [glob $kit/lib/${macro}_TT_*.lib] 0]
    set library [file rootname [file tail $source]]
    set result  {}
    set dropped 0
    foreach line [split [read_file $source] "\n"] {
        if {[regsub {^(\s*max_transition\s*:\s*)0\.04(\s*;)} $line "\\1$pin_slew\\2" line]} {
            incr dropped
        }
        regsub {^library\s*\(\s*\S+?\s*\)} $line "library ($library)" line
        lappend result $line
    }
    if {$dropped == 0} { error "[file tail $source]: no 0.04 ns pin limit found" }
    write_file $output/[file tail $source] [join $result "\n"]

    puts "$macro: $inputs input pins with gate area, $dropped pin limits set to $pin_slew ns"
}
