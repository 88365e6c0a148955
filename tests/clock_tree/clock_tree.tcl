# ----------------------------------------------------------------------
# clock_tree.tcl        Clock insertion, skew and half-cycle SRAM reads
# ----------------------------------------------------------------------

# A missing or foreign input stops the run before anything is measured.
# The check was seen to fail with no parasitics file, with the engine's
# file given as the top's, and with clk at 4 ns, where three SRAM reads
# missed setup.
source tests/clock_tree/flat_design.tcl

set reports $::env(CLOCK_REPORTS)
file mkdir $reports
set failures {}

proc failure {text} {
    lappend ::failures $text
    puts "clock: $text"
}

# A number that the timer gave, not a missing or infinite one
proc timed {value} {
    expr {[string is double -strict $value] && abs($value) < 1e6}
}

# The constraints give clk no waveform, so it falls at half the period.
set clock  [get_clocks clk]
set period [get_property $clock period]
set half   [expr {$period / 2.0}]

# Insertion delay of one edge at a clock pin, late or early
proc insertion {pin edge side} {
    set arrival [get_property $pin arrival_${side}_$edge]
    if {![timed $arrival]} {
        return {}
    }
    if {$edge eq "fall"} {
        set arrival [expr {$arrival - $::half}]
    }
    return $arrival
}

proc ns {value} {
    if {$value eq ""} {
        return none
    }
    return [format %.3f $value]
}

# ----------------------------------------------------------------------
# Clock pins by group
# ----------------------------------------------------------------------

set groups [list {*}$engines sram top]
set sinks  [dict create]
set untimed [dict create]
foreach group $groups {
    dict set sinks $group {}
    dict set untimed $group 0
}

proc add_sink {group pin} {
    global sinks untimed
    set early [insertion $pin rise min]
    set late  [insertion $pin rise max]
    if {$early eq "" || $late eq ""} {
        dict incr untimed $group
        return
    }
    dict lappend sinks $group [list [get_full_name $pin] $early $late]
}

foreach pin [all_registers -clock $clock -clock_pins] {
    if {[get_property [get_property $pin instance] is_memory]} {
        continue
    }
    set name  [get_full_name $pin]
    set group top
    foreach engine $engines {
        if {[string match $engine/* $name]} {
            set group $engine
        }
    }
    add_sink $group $pin
}

# Both clock pins of every macro, each behind its bank clock gate
set macros [lsort [lmap macro [get_cells -hierarchical -filter "is_memory == 1"] { get_full_name $macro }]]
if {[llength $macros] != 7} {
    failure "[llength $macros] SRAMs in $top_netlist, 7 expected"
}
foreach macro $macros {
    foreach port {clk0 clk1} {
        set pin [get_pins -quiet $macro/$port]
        if {$pin eq ""} {
            failure "$macro has no pin $port"
            continue
        }
        add_sink sram $pin
    }
}

# ----------------------------------------------------------------------
# Insertion delay and skew
# ----------------------------------------------------------------------

# Skew is the spread of the late arrivals, so that the 5% derate between
# the earliest and the latest arrival is not counted as skew.
set figures [dict create]
set all_late {}
foreach group $groups {
    set pins [dict get $sinks $group]
    if {[dict get $untimed $group]} {
        failure "$group: [dict get $untimed $group] clock pins without an arrival"
    }
    if {![llength $pins]} {
        failure "$group: no timed clock pin"
        continue
    }
    set early [lmap sink $pins { lindex $sink 1 }]
    set late  [lmap sink $pins { lindex $sink 2 }]
    set sum 0.0
    foreach low $early high $late {
        set sum [expr {$sum + ($low + $high) / 2.0}]
    }
    lappend all_late {*}$late
    dict set figures $group [dict create \
        pins     [llength $pins] \
        earliest [tcl::mathfunc::min {*}$early] \
        latest   [tcl::mathfunc::max {*}$late] \
        mean     [expr {$sum / [llength $pins]}] \
        skew     [expr {[tcl::mathfunc::max {*}$late] - [tcl::mathfunc::min {*}$late]}]]
}

proc figure {group key} {
    if {[dict exists $::figures $group $key]} {
        return [dict get $::figures $group $key]
    }
    return {}
}

set means       [lmap group [dict keys $figures] { figure $group mean }]
set within      {}
set across      {}
set mean_spread {}
if {[llength $means]} {
    set within      [tcl::mathfunc::max {*}[lmap group [dict keys $figures] { figure $group skew }]]
    set across      [expr {[tcl::mathfunc::max {*}$all_late] - [tcl::mathfunc::min {*}$all_late]}]
    set mean_spread [expr {[tcl::mathfunc::max {*}$means] - [tcl::mathfunc::min {*}$means]}]
}

set channel [open $reports/insertion.rpt w]
puts $channel "Rising edge of clk from the clk port, $mode, $corner, in ns"
puts $channel "skew: spread of late arrivals, offset: group mean less the top's mean\n"
puts $channel [format "%-12s %7s %9s %9s %9s %9s %9s" group pins earliest latest mean skew offset]
set top_mean [figure top mean]
foreach group $groups {
    set mean   [figure $group mean]
    set offset none
    if {$mean ne "" && $top_mean ne ""} {
        set offset [format %+.3f [expr {$mean - $top_mean}]]
    }
    puts $channel [format "%-12s %7s %9s %9s %9s %9s %9s" $group [figure $group pins] \
        [ns [figure $group earliest]] [ns [figure $group latest]] [ns $mean] [ns [figure $group skew]] $offset]
}
puts $channel [format "\n%-40s %9s" "skew across all groups" [ns $across]]
puts $channel [format "%-40s %9s" "spread of the group means" [ns $mean_spread]]

puts $channel "\nEngine clock ports: arrival at the first cells behind the port, and the"
puts $channel "engine's own insertion from there to the mean of its registers\n"
puts $channel [format "%-12s %9s %9s %9s" engine early late inside]
foreach engine $engines {
    set early {}
    set late  {}
    foreach pin [get_pins -quiet -of_objects [get_nets -quiet $engine/clk]] {
        if {[get_property $pin is_hierarchical] || [get_property $pin direction] ne "input"} {
            continue
        }
        lappend early [insertion $pin rise min]
        lappend late  [insertion $pin rise max]
    }
    if {![llength $late] || "" in [list {*}$early {*}$late] || [figure $engine mean] eq ""} {
        failure "$engine: no timed arrival at its clock port"
        continue
    }
    set port_late [tcl::mathfunc::max {*}$late]
    dict set figures $engine inside [expr {[figure $engine mean] - $port_late}]
    puts $channel [format "%-12s %9.3f %9.3f %9.3f" $engine [tcl::mathfunc::min {*}$early] $port_late \
        [figure $engine inside]]
}

# The register port's clock reaches only top registers.
set host_clock [get_clocks -quiet host_clk]
set host_pins  {}
if {$host_clock ne ""} {
    foreach pin [all_registers -clock $host_clock -clock_pins] {
        set early [get_property $pin arrival_min_rise]
        set late  [get_property $pin arrival_max_rise]
        if {![timed $early] || ![timed $late]} {
            failure "host_clk: [get_full_name $pin] without an arrival"
            continue
        }
        lappend host_pins [list $early $late]
    }
}
if {![llength $host_pins]} {
    failure "host_clk: no timed clock pin"
    set host_words "host_clk none"
} else {
    set early [lmap sink $host_pins { lindex $sink 0 }]
    set late  [lmap sink $host_pins { lindex $sink 1 }]
    set host_mean [expr {([tcl::mathop::+ {*}$early] + [tcl::mathop::+ {*}$late]) / (2.0 * [llength $host_pins])}]
    set host_skew [expr {[tcl::mathfunc::max {*}$late] - [tcl::mathfunc::min {*}$late]}]
    puts $channel "\nRising edge of host_clk from the host_clk port\n"
    puts $channel [format "%-12s %7s %9s %9s %9s %9s" group pins earliest latest mean skew]
    puts $channel [format "%-12s %7d %9.3f %9.3f %9.3f %9.3f" top [llength $host_pins] \
        [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$late] $host_mean $host_skew]
    set host_words [format "host_clk %.3f skew %.3f" $host_mean $host_skew]
}

# Engine reset stage against the root gate
# The stage's gate is of the root gate's cell, so both gates' delays
# should track at every corner, and the stage's clock pin should land
# among the engine's registers.
puts $channel "\nEngine reset stage: rising edge at both gates' CLK and GCLK pins and at the"
puts $channel "stage's clock pin, late arrivals, against the engine's register mean\n"
puts $channel [format "%-12s %9s %9s %9s %9s %9s %9s %9s" engine "root CLK" "root GCLK" "stage CLK" "stage GCLK" \
    "stage reg" "reg mean" offset]
foreach engine $engines {
    set arrivals {}
    foreach {gate pin} {u_clock_gate.u_gate CLK u_clock_gate.u_gate GCLK \
                        u_reset.u_balance_gate.u_gate CLK u_reset.u_balance_gate.u_gate GCLK} {
        set found [get_pins -quiet $engine/$gate/$pin]
        lappend arrivals [expr {$found eq "" ? "" : [insertion $found rise max]}]
    }
    set stage [get_pins -quiet -of_objects [get_cells -quiet $engine/u_reset.stage_q*] -filter "is_register_clock == 1"]
    lappend arrivals [expr {[llength $stage] == 1 ? [insertion $stage rise max] : ""}]
    set mean [figure $engine mean]
    if {"" in $arrivals || $mean eq ""} {
        failure "$engine: reset stage or root gate without a timed arrival"
        continue
    }
    lassign $arrivals root_clk root_gclk stage_clk stage_gclk stage_register
    dict set figures $engine gate_difference [expr {$stage_gclk - $root_gclk}]
    dict set figures $engine stage_offset [expr {$stage_register - $mean}]
    puts $channel [format "%-12s %9.3f %9.3f %9.3f %9.3f %9.3f %9.3f %+9.3f" $engine {*}$arrivals $mean \
        [expr {$stage_register - $mean}]]
}

# Groups behind the clock gates below each engine's root gate
# Every register is traced back through the clock buffers and delay cells
# to the nearest clock gate. The mean of each group behind a gate of the
# engine's configuration registers is compared with the mean of the
# registers behind the root gate itself, at the corner of this run. The
# groups hold about two thirds of an engine's registers, so sign-off's
# 0.3 ns bound on the port registers against the mean would fail at an
# offset of about 0.46 ns, and the check allows half of that.
set group_limit 0.25
set gate_of_net [dict create]

proc gate_behind {pin} {
    global gate_of_net
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
        return {}
    }
    set key [get_full_name $net]
    if {[dict exists $gate_of_net $key]} {
        return [dict get $gate_of_net $key]
    }
    set found  {}
    set driver [get_pins -quiet -of_objects $net -filter "direction == output && is_hierarchical == false"]
    if {[llength $driver] == 1} {
        set cell [get_cells -of_objects $driver]
        if {[string match *dlclkp* [get_property $cell ref_name]]} {
            set found [get_full_name $cell]
        } else {
            set inputs [get_pins -quiet -of_objects $cell -filter "direction == input"]
            if {[llength $inputs] == 1} {
                set found [gate_behind $inputs]
            }
        }
    }
    dict set gate_of_net $key $found
    return $found
}

puts $channel "\nEngine clock groups: registers by the nearest clock gate, mean and spread"
puts $channel "of late arrivals, and each group's mean less that of the root-level registers\n"
puts $channel [format "%-12s %-40s %6s %9s %9s %9s" engine group pins mean skew offset]
set group_offsets {}
foreach engine $engines {
    set root  $engine/u_clock_gate.u_gate
    set stage $engine/u_reset.u_balance_gate.u_gate
    set members [dict create]
    set loose   0
    foreach sink [dict get $sinks $engine] {
        lassign $sink name early late
        set gate [gate_behind [get_pins $name]]
        if {$gate eq ""} {
            incr loose
        } elseif {$gate ne $stage} {
            dict lappend members [expr {$gate eq $root ? "root" : $gate}] [list $early $late]
        }
    }
    if {$loose} {
        failure "$engine: $loose clock pins behind no clock gate"
    }
    if {![dict exists $members root] || [dict size $members] < 2} {
        failure "$engine: no registers behind a clock gate below the root gate"
        continue
    }
    set group_means [dict create]
    dict for {group pairs} $members {
        set late [lmap pair $pairs {lindex $pair 1}]
        set sum  0.0
        foreach pair $pairs {
            set sum [expr {$sum + ([lindex $pair 0] + [lindex $pair 1]) / 2.0}]
        }
        dict set group_means $group [list [llength $pairs] [expr {$sum / [llength $pairs]}] \
            [expr {[tcl::mathfunc::max {*}$late] - [tcl::mathfunc::min {*}$late]}]]
    }
    set root_mean [lindex [dict get $group_means root] 1]
    foreach group [concat root [lsort -dictionary [lsearch -all -inline -not -exact [dict keys $group_means] root]]] {
        lassign [dict get $group_means $group] pins mean skew
        set offset [expr {$mean - $root_mean}]
        set label  [expr {$group eq "root" ? "root level" : [regsub {^[^/]+/(.*)\.u_gate$} $group {\1}]}]
        if {$group ne "root"} {
            lappend group_offsets $offset
            if {[gate_behind [get_pins $group/CLK]] ne $root} {
                failure "$engine: $label is not clocked from the root gate"
            }
            if {abs($offset) > $group_limit} {
                failure [format "%s: %s at %+.3f ns from the root-level registers, over %.2f ns" \
                    $engine $label $offset $group_limit]
            }
        }
        puts $channel [format "%-12s %-40s %6d %9.3f %9.3f %9s" $engine $label $pins $mean $skew \
            [expr {$group eq "root" ? "" : [format %+.3f $offset]}]]
    }
}

puts $channel "\nSRAM clock pins\n"
puts $channel [format "%-36s %9s %9s" pin early late]
foreach sink [lsort -index 0 [dict get $sinks sram]] {
    lassign $sink name early late
    puts $channel [format "%-36s %9.3f %9.3f" $name $early $late]
}
close $channel

# ----------------------------------------------------------------------
# Half-cycle paths
# ----------------------------------------------------------------------

# Every path that a falling edge of clk launches or captures. In this
# design these are the SRAM reads, which leave dout after the falling
# edge at the read port's clock pin. A path that touches no macro is
# kept under its start point, so that none goes unreported.
proc launch_pin {start} {
    if {[get_property $start is_register_clock]} {
        return $start
    }
    set instance [get_property $start instance]
    if {[get_property $instance is_memory] && [regexp {^dout([01])} [get_property $start name] -> port]} {
        return [get_pins [get_full_name $instance]/clk$port]
    }
    return {}
}

proc owner {start end} {
    foreach pin [list $start $end] {
        if {[get_property $pin is_port]} {
            continue
        }
        set instance [get_property $pin instance]
        if {[get_property $instance is_memory]} {
            return [get_full_name $instance]
        }
    }
    return [get_full_name $start]
}

set half_cycle [dict create]
foreach {side check} {max setup min hold} {
    # Setup takes the late launch and the early capture, hold the reverse.
    set capture_side [dict get {max min min max} $side]
    foreach {option launch_edge capture_edge} {-fall_from fall rise -fall_to rise fall} {
        foreach end [find_timing_paths $option $clock -path_delay $side -group_path_count 1000000 \
                         -endpoint_path_count 1] {
            set slack [get_property $end slack]
            if {![timed $slack]} {
                continue
            }
            set start [get_property $end startpoint]
            set key   [owner $start [get_property $end endpoint]]
            if {[dict exists $half_cycle $key $check] && [dict get $half_cycle $key $check slack] <= $slack} {
                continue
            }
            set launch  [launch_pin $start]
            set capture [get_property $end endpoint_clock_pin]
            dict set half_cycle $key $check [dict create \
                slack    $slack \
                side     $side \
                start    [get_full_name $start] \
                end      [get_full_name [get_property $end endpoint]] \
                launch   [expr {$launch eq "" ? "" : [insertion $launch $launch_edge $side]}] \
                clock    [expr {$launch eq "" ? "none" : "[get_property $launch name] $launch_edge"}] \
                capture  [expr {$capture eq "" ? "" : [insertion $capture $capture_edge $capture_side]}]]
        }
    }
}

foreach macro $macros {
    foreach check {setup hold} {
        if {![dict exists $half_cycle $macro $check]} {
            failure "$macro: no half-cycle $check path timed"
        }
    }
}

set worst [dict create]
set channel [open $reports/half_cycle.rpt w]
puts $channel "Paths launched or captured by a falling edge of clk, $mode, $corner, in ns"
puts $channel "launch: insertion at the launching clock pin, capture: at the capturing register\n"
puts $channel [format "%-28s %-6s %8s %-10s %8s %8s  %s" owner check slack "clock pin" launch capture endpoint]
foreach key [lsort [dict keys $half_cycle]] {
    foreach check {setup hold} {
        if {![dict exists $half_cycle $key $check]} {
            continue
        }
        set path [dict get $half_cycle $key $check]
        set slack [dict get $path slack]
        if {![dict exists $worst $check] || $slack < [dict get $worst $check]} {
            dict set worst $check $slack
        }
        if {$slack < 0} {
            failure "$key: half-cycle $check slack [ns $slack] at [dict get $path end]"
        }
        puts $channel [format "%-28s %-6s %8.3f %-10s %8s %8s  %s" $key $check $slack [dict get $path clock] \
            [ns [dict get $path launch]] [ns [dict get $path capture]] [dict get $path end]]
    }
}
puts $channel ""
foreach key [lsort [dict keys $half_cycle]] {
    foreach check {setup hold} {
        if {[dict exists $half_cycle $key $check]} {
            set path [dict get $half_cycle $key $check]
            puts $channel "# Worst half-cycle $check path of $key\n"
            with_output_to_variable text {
                report_checks -from [get_pins [dict get $path start]] -to [get_pins [dict get $path end]] \
                    -path_delay [dict get $path side] -format full_clock_expanded -fields {slew cap} -digits 3
            }
            puts $channel $text
        }
    }
}
close $channel

# ----------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------

set label [format "clock %-5s %-12s" $mode $corner]
set words [lmap group $groups { format "%s %s" $group [ns [figure $group mean]] }]
set stage_words "reset stage none"
set differences [lmap engine $engines { figure $engine gate_difference }]
set offsets     [lmap engine $engines { figure $engine stage_offset }]
if {"" ni $differences && "" ni $offsets} {
    set stage_words [format "reset stage gate %+.3f to %+.3f offset %+.3f to %+.3f" \
        [tcl::mathfunc::min {*}$differences] [tcl::mathfunc::max {*}$differences] \
        [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets]]
}
set group_words "engine groups none"
if {[llength $group_offsets]} {
    set group_words [format "engine groups %d offset %+.3f to %+.3f" [llength $group_offsets] \
        [tcl::mathfunc::min {*}$group_offsets] [tcl::mathfunc::max {*}$group_offsets]]
}
set line  [format "%s mean insertion  %s    skew within %s across %s    %s    %s    %s    half-cycle setup %s hold %s" \
    $label [join $words "  "] [ns $within] [ns $across] $host_words $stage_words $group_words \
    [ns [expr {[dict exists $worst setup] ? [dict get $worst setup] : ""}]] \
    [ns [expr {[dict exists $worst hold] ? [dict get $worst hold] : ""}]]]
puts $line

set channel [open $reports/summary.txt w]
puts $channel $line
close $channel

if {[llength $failures]} {
    puts "$label FAIL"
    exit 1
}
puts "$label PASS"
