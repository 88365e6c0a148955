# ----------------------------------------------------------------------
# clock_slew.tcl        Clock network slew against the clock-path limit
# ----------------------------------------------------------------------

# One level in one mode at one corner a session, as sign-off times it.
# A hardened block below the level is read through its timing view, so
# its own tree is the block's own run of this check.
set level     $::env(SLEW_LEVEL)
set design    $::env(SLEW_DESIGN)
set mode      $::env(SIGNOFF_MODE)
set corner    $::env(SIGNOFF_CORNER)
set netlist   $::env(SLEW_NETLIST)
set spef      $::env(SLEW_SPEF)
set libraries $::env(SLEW_LIBERTY)
set sdc_files $::env(SLEW_SDC)
set reports   $::env(SLEW_REPORTS)
set listed    10

file mkdir $reports
set failures {}

proc failure {text} {
    lappend ::failures $text
    puts "clock-slew: $text"
}

# The net on a pin, or nothing for an open pin, which the timer gives as
# an empty list or as NULL
proc pin_net {pin} {
    set net [get_nets -quiet -of_objects $pin]
    expr {$net in {"" NULL} ? "" : $net}
}

# A slew that the timer gave, not a missing, zero or infinite one
proc timed {value} {
    expr {[string is double -strict $value] && $value > 0.0 && $value < 1e6}
}

# ----------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------

if {![llength $sdc_files]} {
    error "no constraints named for $level in $mode"
}
set missing {}
foreach file [list {*}$libraries $netlist $spef {*}$sdc_files] {
    if {![file readable $file]} {
        lappend missing $file
    }
}
if {[llength $missing]} {
    error "missing input [join $missing {, }]"
}

# Parasitics of another block would annotate nothing and leave every
# clock wire at zero, which gives the slew of an unloaded driver.
set channel [open $spef]
set spef_design {}
for {set line 0} {$line < 20 && [gets $channel text] >= 0} {incr line} {
    if {[regexp {^\*DESIGN\s+"?([^"\s]+)"?} $text -> spef_design]} {
        break
    }
}
close $channel
if {$spef_design ne $design} {
    error "$spef holds the parasitics of '$spef_design', not of $design"
}

# ----------------------------------------------------------------------
# Layout, parasitics and constraints
# ----------------------------------------------------------------------

foreach library $libraries {
    read_liberty $library
}
read_verilog $netlist
if {![link_design $design]} {
    error "$design does not link"
}

# Fill and tap cells have no pins in the netlist and no model.
set unlinked {}
foreach instance [get_cells -hierarchical *] {
    if {[get_property $instance is_hierarchical] || [get_property $instance liberty_cell] ne "NULL"} {
        continue
    }
    if {[llength [get_pins -quiet -of_objects $instance]]} {
        lappend unlinked [get_full_name $instance]
    }
}
if {[llength $unlinked]} {
    error "[llength $unlinked] instances without a model, first [lrange $unlinked 0 4]"
}

# The port references follow the propagated tree, so the constraints are
# read after the parasitics, and the parasitics again after them, as in
# the flat timing.
read_spef $spef
set ::clock_tree_built 1
foreach file $sdc_files {
    read_sdc $file
}
read_spef $spef

set clocks [lsort [lmap clock [all_clocks] { get_name $clock }]]
if {![llength $clocks]} {
    error "the constraints of $mode define no clock"
}

# An ideal clock has no slew, so every clock must be propagated.
foreach name $clocks {
    set clock [get_clocks $name]
    if {[llength [get_property $clock sources]] && ![get_property $clock is_propagated]} {
        failure "clock $name is ideal, so its tree has no slew"
    }
}

# ----------------------------------------------------------------------
# Clock-path limits
# ----------------------------------------------------------------------

# The limits are read back from the timer as the constraints left them,
# whatever variables and loops set them. Each line that names a clock-path
# limit must parse, and every clock with a source must have one.
set written $reports/constraints.sdc
write_sdc $written
set limits [dict create]
set channel [open $written]
while {[gets $channel text] >= 0} {
    if {![string match "set_max_transition*" $text] || [string first "-clock_path" $text] < 0} {
        continue
    }
    if {![regexp {^set_max_transition\s+((?:-\S+\s+)*)(\S+)\s+\[get_clocks\s+\{?([^\]\}]+)\}?\]\s*$} \
            $text -> options value names] || ![string is double -strict $value]} {
        error "unread clock-path limit in $written: $text"
    }
    set edges {rise fall}
    if {[string first "-rise" $options] >= 0} {
        set edges rise
    } elseif {[string first "-fall" $options] >= 0} {
        set edges fall
    }
    foreach name $names {
        foreach edge $edges {
            dict set limits $name $edge $value
        }
    }
}
close $channel

foreach name $clocks {
    if {![llength [get_property [get_clocks $name] sources]]} {
        continue
    }
    set edges [lmap edge {rise fall} { if {[dict exists $limits $name $edge]} continue; set edge }]
    if {[llength $edges]} {
        failure "the constraints of $mode set no clock-path limit on $name ([join $edges { and }]),\
            so its tree has nothing to be judged against"
    }
}

# ----------------------------------------------------------------------
# Clock network
# ----------------------------------------------------------------------

# The network is the timer's own: every leaf pin that it marks as
# carrying a clock, from the clock sources through buffers, inverters,
# gates and other logic to the clock pins of registers and macros, with
# case analysis applied. The checks below it make sure it is closed.
set network [dict create]
foreach name $clocks {
    foreach source [get_property [get_clocks $name] sources] {
        dict set network [get_full_name $source] [list $source port]
    }
}

# Register, latch and macro clock pins of the whole design, whether a
# clock reaches them or not
set sinks [dict create]
foreach pin [all_registers -clock_pins] {
    dict set sinks [get_full_name $pin] $pin
}

set leaf_pins {}
foreach pin [get_pins -hierarchical *] {
    if {[get_property $pin is_hierarchical]} {
        continue
    }
    lappend leaf_pins $pin
    if {[get_property $pin is_register_clock]} {
        dict set sinks [get_full_name $pin] $pin
    } elseif {[get_property $pin is_clock] && [get_property $pin direction] eq "input"} {
        set instance [get_cells -of_objects $pin]
        if {[get_property $instance is_macro] || [get_property $instance is_memory]} {
            dict set sinks [get_full_name $pin] $pin
        }
    }
}

# Antenna repair can hang a gate with an open output on a clock net as a
# load. That output drives nothing and has no slew to judge, so it is
# listed apart and left out of the network.
set open_outputs {}
foreach pin $leaf_pins {
    if {![sta::is_clock $pin]} {
        continue
    }
    set name     [get_full_name $pin]
    set instance [get_cells -of_objects $pin]
    if {[get_property $pin direction] eq "output" && [pin_net $pin] eq ""} {
        lappend open_outputs $name
        continue
    }
    if {[dict exists $sinks $name]} {
        set kind [expr {[get_property $instance is_macro] || [get_property $instance is_memory] ? "macro" : "register"}]
    } elseif {[get_property $instance is_clock_gate]} {
        set kind gate
    } elseif {[get_property $instance is_buffer]} {
        set kind buffer
    } elseif {[get_property $instance is_inverter]} {
        set kind inverter
    } elseif {[llength [get_pins -quiet -of_objects $instance -filter "direction == output"]]} {
        set kind logic
    } else {
        set kind load
    }
    dict set network $name [list $pin $kind]
}

# Every register and macro clock pin must be reached.
set reached {}
set unreached {}
foreach name [lsort [dict keys $sinks]] {
    if {[dict exists $network $name]} {
        lappend reached $name
    } else {
        lappend unreached $name
    }
}
if {[llength $reached] != [dict size $sinks]} {
    failure "[llength $reached] of [dict size $sinks] register and macro clock pins reached by a clock,\
        first missing [lrange $unreached 0 4]"
}

# Every load of a clock net and the output of every buffer, inverter and
# gate on the network must be in it too.
set outside {}
dict for {name entry} $network {
    lassign $entry pin kind
    if {$kind eq "port" || [get_property $pin direction] eq "output"} {
        set net [pin_net $pin]
        if {$net eq ""} {
            continue
        }
        foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
            if {![get_property $load is_hierarchical] && ![dict exists $network [get_full_name $load]]} {
                lappend outside [get_full_name $load]
            }
        }
    } elseif {$kind in {buffer inverter gate}} {
        foreach output [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction == output"] {
            if {![dict exists $network [get_full_name $output]] && [get_full_name $output] ni $open_outputs} {
                lappend outside [get_full_name $output]
            }
        }
    }
}
set outside [lsort -unique $outside]
if {[llength $outside]} {
    failure "[llength $outside] pins behind the clock network are not in it, first [lrange $outside 0 4]"
}

# A clock net without its parasitics would give the slew of an unloaded
# driver, so every driver on the network must be annotated in full.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set unannotated {}
foreach text [split $annotation "\n"] {
    set name [string trim $text]
    if {$name ne "" && ![string match "Found *" $name] && [dict exists $network $name]} {
        lappend unannotated $name
    }
}
if {[llength $unannotated]} {
    failure "[llength $unannotated] clock nets without their parasitics in full, first [lrange $unannotated 0 4]"
}

# ----------------------------------------------------------------------
# Slew at every pin
# ----------------------------------------------------------------------

# Each edge is held to the limit of that edge, the least over the clocks
# that reach the pin. A pin under no limit is still read and reported.
proc least_limit {clocks edge} {
    set values [lmap clock $clocks {
        if {![dict exists $::limits $clock $edge]} continue
        dict get $::limits $clock $edge
    }]
    if {![llength $values]} {
        return {}
    }
    return [tcl::mathfunc::min {*}$values]
}

set entries   {}
set untimed   {}
set unlimited {}
dict for {name entry} $network {
    lassign $entry pin kind
    set rise [get_property $pin slew_max_rise]
    set fall [get_property $pin slew_max_fall]
    if {![timed $rise] || ![timed $fall]} {
        lappend untimed $name
        continue
    }
    set pin_clocks [lsort -unique [lmap clock [get_property $pin clocks] { get_name $clock }]]
    set rise_limit [least_limit $pin_clocks rise]
    set fall_limit [least_limit $pin_clocks fall]
    set limit  {}
    set margin {}
    if {$rise_limit eq "" || $fall_limit eq ""} {
        lappend unlimited $name
    } else {
        set limit  [expr {min($rise_limit, $fall_limit)}]
        set margin [expr {min($rise_limit - $rise, $fall_limit - $fall)}]
    }
    set net [pin_net $pin]
    set net [expr {$net eq "" ? "-" : [get_full_name $net]}]
    lappend entries [list $name $kind [expr {max($rise, $fall)}] $rise $fall $limit $margin $net]
}
if {[llength $untimed]} {
    failure "[llength $untimed] clock network pins without a slew, first [lrange $untimed 0 4]"
}
if {[llength $unlimited]} {
    failure "[llength $unlimited] clock network pins under no clock-path limit, first [lrange $unlimited 0 4]"
}

set entries [lsort -real -decreasing -index 2 $entries]
set over    [lmap entry $entries {
    if {[lindex $entry 6] eq "" || [lindex $entry 6] >= 0} continue
    set entry
}]
set over    [lsort -real -increasing -index 6 $over]
if {[llength $over]} {
    failure "[llength $over] clock network pins over the limit"
}

# ----------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------

set kinds {
    port     "clock source ports"
    buffer   "buffers and delay cells"
    inverter "inverters"
    gate     "clock gates"
    logic    "other logic"
    register "register and latch clock pins"
    macro    "macro clock pins"
    load     "other loads"
}

proc pin_row {channel entry} {
    lassign $entry name kind worst rise fall limit margin net
    if {$limit eq ""} {
        set limit  none
        set margin -
    } else {
        set limit  [format %.3f $limit]
        set margin [format %+.3f $margin]
    }
    puts $channel [format "%-44s %-8s %7.3f %7.3f %7.3f %7s %8s  %s" $name $kind $worst $rise $fall $limit $margin $net]
}

set channel [open $reports/clock_slew.rpt w]
puts $channel "Clock network slew of $level, $mode, $corner, in ns"
puts $channel "netlist     $netlist"
puts $channel "parasitics  $spef"
puts $channel "constraints [join $sdc_files { }]\n"

puts $channel "Clock-path limits in force (set_max_transition -clock_path)\n"
puts $channel [format "%-12s %7s %7s" clock rise fall]
foreach name $clocks {
    set words {}
    foreach edge {rise fall} {
        if {[dict exists $limits $name $edge]} {
            lappend words [format %.3f [dict get $limits $name $edge]]
        } else {
            lappend words none
        }
    }
    puts $channel [format "%-12s %7s %7s" $name {*}$words]
}

puts $channel "\nPins of the clock network by kind\n"
puts $channel [format "%-32s %7s %7s" kind pins worst]
foreach {kind label} $kinds {
    set members [lmap entry $entries { if {[lindex $entry 1] ne $kind} continue; lindex $entry 2 }]
    if {[llength $members]} {
        puts $channel [format "%-32s %7d %7.3f" $label [llength $members] [tcl::mathfunc::max {*}$members]]
    }
}
puts $channel [format "%-32s %7d" "all pins read" [llength $entries]]
puts $channel [format "\n%d of %d register, latch and macro clock pins of the design reached" \
    [llength $reached] [dict size $sinks]]
puts $channel "[llength $open_outputs] open outputs of loads on clock nets, left out[expr {[llength $open_outputs] ? ": [lrange $open_outputs 0 4]" : ""}]"

puts $channel "\nPins over the limit: [llength $over]\n"
set header [format "%-44s %-8s %7s %7s %7s %7s %8s  %s" pin kind worst rise fall limit margin net]
if {[llength $over]} {
    puts $channel $header
    foreach entry $over {
        pin_row $channel $entry
    }
}

puts $channel "\nWorst pins\n"
puts $channel $header
foreach entry [lrange $entries 0 [expr {$listed - 1}]] {
    pin_row $channel $entry
}

if {[llength $failures]} {
    puts $channel "\nFailures\n"
    foreach text $failures {
        puts $channel $text
    }
}
close $channel

# ----------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------

set label [format "clock-slew %-10s %-5s %-12s" $level $mode $corner]
set limit_values [lsort -real -unique [lmap entry $entries {
    if {[lindex $entry 5] eq ""} continue
    lindex $entry 5
}]]
if {[llength $limit_values] > 1} {
    set limit_words [format "limits %.3f to %.3f" [lindex $limit_values 0] [lindex $limit_values end]]
} elseif {[llength $limit_values]} {
    set limit_words [format "limit %.3f" [lindex $limit_values 0]]
} else {
    set limit_words "no limit"
}
if {[llength $entries]} {
    lassign [lindex $entries 0] worst_pin worst_kind worst_slew
    set worst_words [format "worst %.3f at %s" $worst_slew $worst_pin]
} else {
    set worst_words "no pin timed"
}
set line [format "%s %s, %s, %d of %d pins over, %d of %d clock pins reached" $label $worst_words $limit_words \
    [llength $over] [llength $entries] [llength $reached] [dict size $sinks]]
puts $line

set channel [open $reports/summary.txt w]
puts $channel $line
foreach entry [lrange $over 0 [expr {$listed - 1}]] {
    puts $channel [format "%s over: %-44s %.3f on %s" $label [lindex $entry 0] [lindex $entry 2] [lindex $entry 7]]
}
close $channel

if {[llength $failures]} {
    puts "$label FAIL"
    exit 1
}
puts "$label PASS"
