# ----------------------------------------------------------------------
# flat_timing.tcl       Flat timing of the top with its engines
# ----------------------------------------------------------------------

# One mode at one corner a session, as sign-off times each level
set mode           $::env(SIGNOFF_MODE)
set corner         $::env(SIGNOFF_CORNER)
set top_netlist    $::env(FLAT_TOP_NETLIST)
set top_spef       $::env(FLAT_TOP_SPEF)
set engine_netlist $::env(FLAT_ENGINE_NETLIST)
set engine_spef    $::env(FLAT_ENGINE_SPEF)
set sram_views     $::env(FLAT_SRAM_VIEWS)
set reports        $::env(FLAT_REPORTS)

set sdc_file       $::env(FLAT_SDC)
set engines        {u_engine0 u_engine1 u_engine2 u_engine3}
set srams          {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8}
set path_count     5

file mkdir $reports
set failures {}

proc failure {text} {
    lappend ::failures $text
    puts "flat: $text"
}

proc write_report {name text} {
    set channel [open $::reports/$name w]
    puts -nonewline $channel $text
    close $channel
}

# Three decimals, or a word where nothing was timed
proc ns {value {empty none}} {
    if {$value eq ""} {
        return $empty
    }
    return [format %.3f $value]
}

# Keeps the lesser (min) or greater (max) value under a key of a dict,
# and tells whether the value was kept
proc keep {name keys side value} {
    upvar 1 $name table
    if {![dict exists $table {*}$keys] || [tcl::mathfunc::$side $value [dict get $table {*}$keys]] == $value} {
        dict set table {*}$keys $value
        return 1
    }
    return 0
}

# The value under the keys, or an empty string
proc lookup {table args} {
    if {[dict exists $table {*}$args]} {
        return [dict get $table {*}$args]
    }
    return {}
}

# A number that the timer gave, not a missing or infinite one
proc timed {value} {
    expr {[string is double -strict $value] && abs($value) < 1e6}
}

# Engine, SRAM or top, by where the pin stands
proc region_of {pin} {
    global engines
    set name [get_full_name $pin]
    foreach engine $engines {
        if {[string match $engine/* $name]} {
            return $engine
        }
    }
    if {![get_property $pin is_port] && [get_property [get_property $pin instance] is_memory]} {
        return sram
    }
    return top
}

# The pins of a path end, none for no end
proc end_pins {end} {
    if {$end eq ""} {
        return {}
    }
    lmap point [get_property $end points] { get_property $point pin }
}

# Whether a path starts at, runs through or ends at an SRAM: yes or no
# for its pins, a dash where there is no path
proc sram_word {pins} {
    if {$pins eq "" || $pins eq "unknown"} {
        return [expr {$pins eq "" ? "-" : "unknown"}]
    }
    foreach pin $pins {
        if {[region_of $pin] eq "sram"} {
            return yes
        }
    }
    return no
}

# The worst of the path ends that a query gave, or an empty string
proc worst_end {ends} {
    set worst {}
    foreach end $ends {
        if {$worst eq "" || [get_property $end slack] < [get_property $worst slack]} {
            set worst $end
        }
    }
    return $worst
}

# ----------------------------------------------------------------------
# Constraint reader
# ----------------------------------------------------------------------

# Reads the clocks, port delays, case values and path exceptions that an
# SDC file sets, in an interpreter of its own, so that the timer is left
# as it is. Object queries there return their patterns with the kind of
# object (port:trace_valid, clock:clk). A command that the reader does not
# know stops it, so that no constraint is passed over.
proc read_constraints {file sdc_mode} {
    set reader [interp create]
    $reader eval {
        rename source source_file
        set found [dict create clocks {} delays {} cases {} bounds {} false_paths {}]

        proc flat {items} {
            set result {}
            foreach item $items {
                if {[llength $item] > 1} {
                    lappend result {*}[flat $item]
                } else {
                    lappend result [lindex $item 0]
                }
            }
            return $result
        }

        # Options with their values, and the remaining words
        proc options {words valued} {
            set options {}
            set positional {}
            for {set index 0} {$index < [llength $words]} {incr index} {
                set word [lindex $words $index]
                if {[string match -* $word] && ![string is double -strict $word]} {
                    if {$word in $valued} {
                        dict set options $word [flat [lindex $words [incr index]]]
                    } else {
                        dict set options $word 1
                    }
                } else {
                    lappend positional $word
                }
            }
            return [list $options $positional]
        }

        proc objects {kind words} {
            set patterns [lindex [options $words {-filter -of_objects}] 1 end]
            if {$patterns eq ""} {
                set patterns *
            }
            lmap pattern [flat $patterns] { string cat $kind : $pattern }
        }
        foreach {command kind} {get_ports port get_pins pin get_clocks clock get_cells cell get_nets net
                                get_lib_cells lib_cell} {
            proc $command {args} "objects $kind \$args"
        }
        proc all_inputs {args} { return port:* }
        proc all_outputs {args} { return port:* }
        proc all_clocks {} { return clock:* }
        proc current_design {args} { return {} }
        proc at_mean_arrival {clock} { list -clock $clock }

        proc clock_name {object} {
            regsub {^clock:} $object {} name
            return $name
        }

        proc create_clock {args} {
            lassign [options $args {-name -period -waveform}] options positional
            set sources [flat $positional]
            if {[dict exists $options -name]} {
                set name [dict get $options -name]
            } else {
                regsub {^[a-z_]+:} [lindex $sources 0] {} name
            }
            dict set ::found clocks $name [dict create period [dict get $options -period] sources $sources \
                setup 0.0 hold 0.0]
        }

        proc set_clock_uncertainty {args} {
            lassign [options $args {-from -to -rise_from -fall_from -rise_to -fall_to}] options positional
            lassign $positional value clocks
            set sides [lmap side {setup hold} { if {![dict exists $options -$side]} continue; set side }]
            if {$sides eq ""} {
                set sides {setup hold}
            }
            foreach clock [flat $clocks] {
                foreach side $sides {
                    dict set ::found clocks [clock_name $clock] $side $value
                }
            }
        }

        proc port_delay {direction words} {
            lassign [options $words {-clock -reference_pin}] options positional
            lassign $positional value objects
            set sides [lmap side {max min} { if {![dict exists $options -$side]} continue; set side }]
            if {$sides eq ""} {
                set sides {max min}
            }
            set clock none
            if {[dict exists $options -clock]} {
                set clock [clock_name [lindex [dict get $options -clock] 0]]
            }
            foreach object [flat $objects] {
                foreach side $sides {
                    dict lappend ::found delays [list $direction $object $side $value $clock]
                }
            }
        }
        proc set_input_delay {args} { port_delay input $args }
        proc set_output_delay {args} { port_delay output $args }

        proc set_case_analysis {value objects} {
            foreach object [flat $objects] {
                dict set ::found cases $object $value
            }
        }

        proc set_max_delay {args} {
            lassign [options $args {-from -to -through}] options positional
            dict lappend ::found bounds [dict create value [lindex $positional 0] \
                from [expr {[dict exists $options -from] ? [dict get $options -from] : ""}] \
                to [expr {[dict exists $options -to] ? [dict get $options -to] : ""}]]
        }

        proc set_false_path {args} {
            lassign [options $args {-from -to -through}] options positional
            set sides [lmap side {setup hold} { if {![dict exists $options -$side]} continue; set side }]
            dict lappend ::found false_paths [dict create sides $sides \
                from [expr {[dict exists $options -from] ? [dict get $options -from] : ""}] \
                to [expr {[dict exists $options -to] ? [dict get $options -to] : ""}]]
        }

        # Settings that move no budget
        foreach command {set_propagated_clock set_timing_derate set_max_transition set_max_fanout
                         set_max_capacitance set_load set_driving_cell} {
            proc $command {args} {}
        }

        # The port budget helper is replaced by at_mean_arrival above.
        proc source {file} {
            if {![string match /opt/signoff/* $file]} {
                error "sources $file"
            }
        }

        proc unknown {command args} {
            error "uses $command, which the budget reader does not know"
        }
    }

    # The SDC takes its mode from the environment, as in sign-off. Whether
    # the two interpreters share the environment depends on the shell, so
    # both are set back.
    set saved $::env(SIGNOFF_MODE)
    set failed [catch {
        $reader eval [list set ::env(SIGNOFF_MODE) $sdc_mode]
        $reader eval [list source_file $file]
    } message]
    $reader eval [list set ::env(SIGNOFF_MODE) $saved]
    set ::env(SIGNOFF_MODE) $saved
    set found [$reader eval {set found}]
    interp delete $reader
    if {$failed} {
        error "flat: $file in mode $sdc_mode $message"
    }
    return $found
}

# True where a pattern of the reader names the object (kind:name)
proc names_object {pattern kind name} {
    if {![regexp {^([a-z_]+):(.*)$} $pattern -> pattern_kind text] || $pattern_kind ne $kind} {
        return 0
    }
    string match [string map {\[ \\[ \] \\]} $text] $name
}

# Delays that the reader found on a port, as {side value clock}
proc port_delays {found direction name} {
    set delays {}
    foreach record [dict get $found delays] {
        lassign $record record_direction object side value clock
        if {$record_direction eq $direction && [names_object $object port $name]} {
            lappend delays [list $side $value $clock]
        }
    }
    return $delays
}

# ----------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------

set libraries [list $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib]
foreach sram $srams {
    lappend libraries $sram_views/${sram}_TT_1p8V_25C.lib
}

set missing {}
foreach file [list {*}$libraries $top_netlist $top_spef $engine_netlist $engine_spef $sdc_file] {
    if {![file readable $file]} {
        lappend missing $file
    }
}
if {[llength $missing]} {
    error "flat: missing input [join $missing {, }]"
}

# A parasitics file names its block in its header, so a file of the
# wrong level stops the run before anything is timed.
proc spef_design {file} {
    set channel [open $file]
    set design {}
    for {set line 0} {$line < 20 && [gets $channel text] >= 0} {incr line} {
        if {[regexp {^\*DESIGN\s+"?([^"\s]+)"?} $text -> design]} {
            break
        }
    }
    close $channel
    return $design
}

foreach {file block} [list $top_spef tse_top $engine_spef tse_engine] {
    set design [spef_design $file]
    if {$design ne $block} {
        error "flat: $file holds the parasitics of '$design', not of $block"
    }
}

# ----------------------------------------------------------------------
# Netlists and link
# ----------------------------------------------------------------------

# The engines are the module of their routed netlist, never their timing
# view, so that paths and the clock cross the boundary whole.
foreach library $libraries {
    read_liberty $library
}
read_verilog $engine_netlist
read_verilog $top_netlist
if {![link_design tse_top]} {
    error "flat: tse_top does not link"
}

# Fill and tap cells have no Liberty and stay empty boxes. Any other cell
# without a model is a link fault.
set unlinked {}
set physical 0
foreach instance [get_cells -hierarchical *] {
    if {[get_property $instance is_hierarchical] || [get_property $instance liberty_cell] ne "NULL"} {
        continue
    }
    if {[llength [get_pins -quiet -of_objects $instance]]} {
        lappend unlinked "[get_full_name $instance] ([get_property $instance ref_name])"
    } else {
        incr physical
    }
}
if {[llength $unlinked]} {
    failure "[llength $unlinked] instances unlinked, first [lrange $unlinked 0 4]"
}

# Every engine is the module of the engine netlist, and there is no other.
foreach engine $engines {
    set instance [get_cells -quiet $engine]
    if {$instance eq ""} {
        failure "engine instance $engine missing from $top_netlist"
    } elseif {[get_property $instance ref_name] ne "tse_engine" || ![get_property $instance is_hierarchical]} {
        failure "$engine is a leaf cell [get_property $instance ref_name], not the module of $engine_netlist"
    }
}
foreach instance [get_cells -hierarchical -quiet *] {
    if {[get_property $instance ref_name] eq "tse_engine" && [get_full_name $instance] ni $engines} {
        failure "engine instance [get_full_name $instance] is not expected"
    }
}
if {[llength $failures]} {
    error "flat: the netlists do not make the expected design"
}

# ----------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------

proc read_parasitics {} {
    global top_spef engine_spef engines
    read_spef $top_spef
    foreach engine $engines {
        read_spef -path $engine $engine_spef
    }
}
read_parasitics

# A driver with no net, or whose net has no other pin, carries no load and
# needs no parasitics (unused SRAM outputs, tie cells, antenna loads).
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
write_report annotation.rpt $annotation

set unannotated {}
set unloaded    0
set partial     0
foreach line [split $annotation "\n"] {
    if {[regexp {^Found ([0-9]+) partially} $line -> count]} {
        set partial $count
        continue
    }
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} {
        continue
    }
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
        failure "annotation report names unknown pin $name"
        continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne "" && ([llength [get_pins -quiet -of_objects $net]] > 1 || [llength [get_ports -quiet -of_objects $net]])} {
        lappend unannotated $name
    } else {
        incr unloaded
    }
}
if {[llength $unannotated] || $partial} {
    failure "[llength $unannotated] loaded nets unannotated and $partial partly, first [lrange $unannotated 0 4]"
}

# ----------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------

# The top's hand-off constraints of the mode, whose port delays count from
# the register that the views chose at the mean clock arrival of the top's
# own registers, as chip integration reads them. A load set after the
# parasitics may be timed without them, so they are read once more.
read_sdc $sdc_file
read_parasitics

# The port delays and exceptions as the timer applies them, written out
# and read back for the budgets
write_sdc $reports/constraints.sdc
set applied [read_constraints $reports/constraints.sdc $mode]

# ----------------------------------------------------------------------
# Slack
# ----------------------------------------------------------------------

proc violating_endpoints {side} {
    set violating {}
    foreach end [find_timing_paths -path_delay $side -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0] {
        if {[get_property $end slack] < 0} {
            dict set violating [get_full_name [get_property $end endpoint]] 1
        }
    }
    return [dict size $violating]
}

set setup_slack [worst_slack -max]
set setup_tns   [total_negative_slack -max]
set setup_ends  [violating_endpoints max]
set hold_slack  [worst_slack -min]
set hold_tns    [total_negative_slack -min]
set hold_ends   [violating_endpoints min]

report_checks -path_delay max -group_path_count $path_count -sort_by_slack -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3 > $reports/setup.rpt
report_checks -path_delay min -group_path_count $path_count -sort_by_slack -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3 > $reports/hold.rpt

# Endpoint slack by region, to set against each level's own sign-off
set regions [dict create]
foreach pin [list {*}[all_registers -data_pins] {*}[all_outputs]] {
    set region [region_of $pin]
    foreach side {max min} {
        set slack [get_property $pin slack_$side]
        if {[timed $slack]} {
            keep regions [list $region $side] min $slack
        }
    }
}
set region_words {}
dict for {region sides} $regions {
    lappend region_words "$region [ns [lookup $sides max]] [ns [lookup $sides min]]"
}

set channel [open $reports/regions.rpt w]
puts $channel [format "%-12s %10s %10s" region setup hold]
foreach region [lsort [dict keys $regions]] {
    puts $channel [format "%-12s %10s %10s" $region \
        [ns [lookup $regions $region max]] [ns [lookup $regions $region min]]]
}
close $channel

# ----------------------------------------------------------------------
# Boundary paths
# ----------------------------------------------------------------------

# The clock port is left out here. Its paths are clock paths, which the
# latency section follows.
set engine_pins    [get_pins [lmap engine $engines { string cat $engine /* }]]
set engine_inputs  [lmap pin $engine_pins {
    if {[get_property $pin direction] ne "input" || [get_property $pin name] eq "clk"} continue
    set pin
}]
set engine_outputs [lmap pin $engine_pins {
    if {[get_property $pin direction] ne "output"} continue
    set pin
}]

set boundary [dict create]
set channel [open $reports/boundary.rpt w]
foreach {direction pins} [list into $engine_inputs out_of $engine_outputs] {
    foreach side {max min} {
        foreach end [find_timing_paths -through $pins -path_delay $side -group_path_count 1] {
            keep boundary [list $direction $side] min [get_property $end slack]
        }
        puts $channel "# Worst [dict get {max setup min hold} $side] paths [string map {_ { }} $direction] the engines\n"
        with_output_to_variable text {
            report_checks -through $pins -path_delay $side -group_path_count $path_count -sort_by_slack \
                -format full_clock_expanded -fields {slew cap fanout} -digits 3
        }
        puts $channel $text
    }
}
close $channel

# ----------------------------------------------------------------------
# Path groups
# ----------------------------------------------------------------------

# The worst setup path of each part of the data flow, for the run records.
# A group whose query finds no path is written as such, never as a slack.
set macro_pins [get_pins -quiet u_*.u_macro/*]
set groups [list \
    engine_internal [list -from [get_pins -quiet u_engine*/*/CLK] -to [get_pins -quiet u_engine*/*/D]] \
    engine_inputs   [list -through $engine_inputs] \
    engine_outputs  [list -through $engine_outputs] \
    link_inputs     [list -from [get_ports -quiet {trace_*}]] \
    link_outputs    [list -to [get_ports -quiet {trace_*}]] \
    crossbar        [list -to [get_pins -quiet u_crossbar.*/D]] \
    dispatcher      [list -to [get_pins -quiet u_dispatcher.*/D]] \
    bank_control    [list -to [get_pins -quiet u_bank_control.*/D]] \
    sram_reads      [list -through [get_pins -quiet u_*.u_macro/dout*]] \
    sram_inputs     [list -to [lmap pin $macro_pins { if {[get_property $pin direction] ne "input"} continue; set pin }]] \
    register_block  [list -to [get_pins -quiet u_register_block.*/D]] \
    bist            [list -to [get_pins -quiet u_bist.*/D]]]
set channel [open $reports/groups.rpt w]
puts $channel [format "%-16s %9s  %s" group setup path]
foreach {group query} $groups {
    set end {}
    catch {
        set end [worst_end [find_timing_paths {*}$query -path_delay max -group_path_count 1 -endpoint_path_count 1]]
    }
    if {$end eq ""} {
        puts $channel [format "%-16s %9s  %s" $group none "no path"]
        continue
    }
    puts $channel [format "%-16s %9.3f  %s -> %s" $group [get_property $end slack] \
        [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
}
close $channel

# ----------------------------------------------------------------------
# Clock latency
# ----------------------------------------------------------------------

# Each level sees part of an engine's clock: the top up to the engine's
# clock port, the engine from there to its registers.
set arrivals [dict create]
foreach pin [all_registers -clock [get_clocks clk] -clock_pins] {
    set early [get_property $pin arrival_min_rise]
    set late  [get_property $pin arrival_max_rise]
    if {[timed $early] && [timed $late]} {
        dict lappend arrivals [region_of $pin] [list $early $late]
    }
}

set channel [open $reports/clock.rpt w]
puts $channel [format "%-12s %8s %10s %10s %10s" region pins earliest latest mean]
set means [dict create]
foreach region [lsort [dict keys $arrivals]] {
    set pairs [dict get $arrivals $region]
    set sum 0.0
    foreach pair $pairs {
        set sum [expr {$sum + ([lindex $pair 0] + [lindex $pair 1]) / 2.0}]
    }
    dict set means $region [expr {$sum / [llength $pairs]}]
    puts $channel [format "%-12s %8d %10.3f %10.3f %10.3f" $region [llength $pairs] \
        [tcl::mathfunc::min {*}[lmap pair $pairs { lindex $pair 0 }]] \
        [tcl::mathfunc::max {*}[lmap pair $pairs { lindex $pair 1 }]] [dict get $means $region]]
}

# Latest arrival at the first cells behind each engine's clock port
puts $channel ""
foreach engine $engines {
    set first {}
    foreach pin [get_pins -quiet -of_objects [get_nets -quiet $engine/clk]] {
        if {![get_property $pin is_hierarchical] && [get_property $pin direction] eq "input"} {
            lappend first [get_property $pin arrival_max_rise]
        }
    }
    if {[llength $first]} {
        puts $channel [format "%-12s clock port %8.3f" $engine [tcl::mathfunc::max {*}$first]]
    }
}
set channel_sdc [open $sdc_file]
set sdc_text    [read $channel_sdc]
close $channel_sdc
if {[regexp {set_input_delay[^\n]*-clock \[get_clocks \{clk\}\][^\n]*-reference_pin \[get_pins \{([^\}]+)\}\]} \
        $sdc_text -> reference]} {
    puts $channel "\nclk port delays count from $reference"
}
close $channel

# ----------------------------------------------------------------------
# Engine port budgets
# ----------------------------------------------------------------------

# Time that the top takes outside each engine port, counted from the mean
# clock arrival at that engine's registers, as the engine's SDC counts its
# budgets. An input gives the arrival at the first cells behind the port,
# the latest for setup and the earliest for hold, over both edges, so a
# reset counts its asserting edge too. Antenna diodes end no path and are
# left out. An output gives the period less the required time at its
# driver for setup, and the mean less the hold required time there, so
# the clock uncertainty is part of the outside time.
set period  [get_property [get_clocks clk] period]
set budgets [dict create]
set engine_logic [dict create]
foreach engine $engines {
    if {![dict exists $means $engine]} {
        continue
    }
    set mean [dict get $means $engine]
    foreach port [get_pins -quiet $engine/*] {
        set name [get_property $port name]
        set direction [get_property $port direction]
        if {$name eq "clk"} {
            continue
        }
        regsub {\[[0-9]+\]$} $name {} bus
        dict set budgets $bus direction $direction
        dict set budgets $bus bits $name 1
        foreach pin [get_pins -quiet -of_objects [get_nets -quiet $engine/$name]] {
            if {[get_property $pin is_hierarchical] || [get_property $pin direction] ne $direction} {
                continue
            }
            if {![llength [get_pins -quiet -of_objects [get_property $pin instance] -filter "direction == output"]]} {
                continue
            }
            dict set budgets $bus logic [sta::pin_sim_logic_value $pin] 1
            dict set engine_logic $name [sta::pin_sim_logic_value $pin] 1
            if {$direction eq "input"} {
                set late  [get_property $pin arrival_max]
                set early [get_property $pin arrival_min]
                if {[timed $late] && [keep budgets [list $bus late] max [expr {$late - $mean}]]} {
                    dict set budgets $bus late_at [list $pin arrival $late]
                }
                if {[timed $early] && [keep budgets [list $bus early] min [expr {$early - $mean}]]} {
                    dict set budgets $bus early_at [list $pin arrival $early]
                }
            } else {
                set required [get_property $pin required_max]
                if {[timed $required] && [keep budgets [list $bus late] max [expr {$period + $mean - $required}]]} {
                    dict set budgets $bus late_at [list $pin required $required]
                }
                set required [get_property $pin required_min]
                if {[timed $required] && [keep budgets [list $bus early] min [expr {$mean - $required}]]} {
                    dict set budgets $bus early_at [list $pin required $required]
                }
            }
        }
    }
}

# The path behind a figure. An input's figure is an arrival, whose path
# is followed back from its pin, since an asserting reset edge reaches no
# timing check. An output's figure is a required time, and its path is the
# one of the worst paths through the driver that gives that time there.
# The answer is the pins of the path, none where there is no figure, or
# unknown.
proc path_behind {at side} {
    if {$at eq ""} {
        return {}
    }
    lassign $at pin property value
    if {$property eq "arrival"} {
        set path [sta::vertex_worst_arrival_path [lindex [$pin vertices] 0] $side]
        if {$path eq "NULL" || abs([$path arrival] * 1e9 - $value) > 1e-4} {
            return unknown
        }
        return [$path pins]
    }
    set name [get_full_name $pin]
    foreach end [find_timing_paths -through $pin -path_delay $side -group_path_count 20 -endpoint_path_count 4] {
        set pins [end_pins $end]
        foreach point [get_property $end points] {
            set here [get_full_name [get_property $point pin]]
            if {$here eq $name && abs([get_property $point $property] - $value) < 1e-4} {
                return $pins
            }
        }
    }
    return unknown
}

# The engine's own mode is the one whose case analysis holds its test
# pins as this mode holds them in every engine.
set engine_sdc constraints/tse_engine.sdc
set engine_mode {}
foreach candidate {func shift} {
    set found [read_constraints $engine_sdc $candidate]
    set agrees [expr {[dict size [dict get $found cases]] > 0}]
    dict for {object value} [dict get $found cases] {
        regsub {^port:} $object {} name
        if {![dict exists $engine_logic $name] || [dict keys [dict get $engine_logic $name]] ne [list $value]} {
            set agrees 0
        }
    }
    if {$agrees} {
        set engine_mode $candidate
        set engine_constraints $found
        break
    }
}
if {$engine_mode eq ""} {
    error "flat: no mode of $engine_sdc holds the engines' test pins as $mode does"
}
set engine_clock [dict get $engine_constraints clocks clk]
if {abs([dict get $engine_clock period] - $period) > 1e-6} {
    error "flat: $engine_sdc gives clk [dict get $engine_clock period] ns in $engine_mode, the top $period ns in $mode"
}

# The tightest budget over the bits of a bus, or none
proc engine_budget {bus side} {
    global budgets engine_constraints
    set values {}
    foreach bit [dict keys [dict get $budgets $bus bits]] {
        foreach delay [port_delays $engine_constraints [dict get $budgets $bus direction] $bit] {
            lassign $delay delay_side value
            if {$delay_side eq $side} {
                lappend values $value
            }
        }
    }
    if {$values eq ""} {
        return none
    }
    return [format %.3f [tcl::mathfunc::[dict get {max min min max} $side] {*}$values]]
}

# Ports whose hold checks the top's constraints remove
set hold_false_ports {}
foreach false_path [dict get $applied false_paths] {
    if {"hold" in [dict get $false_path sides] && [dict get $false_path to] eq ""} {
        lappend hold_false_ports {*}[dict get $false_path from]
    }
}

# The state of a bus: held at a constant, started at a port without hold
# checks, or timed on its clock
proc bus_state {bus late_pins} {
    global budgets hold_false_ports
    set values [dict keys [dict get $budgets $bus logic]]
    if {[llength $values] == 1 && $values in {0 1}} {
        return constant=$values
    }
    set start [lindex $late_pins end]
    if {$start ne "" && $start ne "unknown" && [get_property $start is_port]} {
        foreach object $hold_false_ports {
            if {[names_object $object port [get_full_name $start]]} {
                return no_hold
            }
        }
    }
    return clock
}

set channel [open $reports/budget.rpt w]
set row "%-24s %-7s %9s %9s %7s %9s %9s %9s %10s  %s"
puts $channel [format $row port side latest earliest period budget minimum sram_late sram_early state]
foreach bus [lsort [dict keys $budgets]] {
    set late [lookup $budgets $bus late]
    set share [expr {$late eq "" ? "-" : [format %.0f%% [expr {100.0 * $late / $period}]]}]
    set late_pins  [path_behind [lookup $budgets $bus late_at] max]
    set early_pins [path_behind [lookup $budgets $bus early_at] min]
    puts $channel [format $row $bus [dict get $budgets $bus direction] \
        [ns $late untimed] [ns [lookup $budgets $bus early] untimed] $share \
        [engine_budget $bus max] [engine_budget $bus min] [sram_word $late_pins] [sram_word $early_pins] \
        [bus_state $bus $late_pins]]
}
puts $channel [format "\nengine mode %s from %s clk period %.3f setup uncertainty %.3f hold uncertainty %.3f" \
    $engine_mode $engine_sdc $period [dict get $engine_clock setup] [dict get $engine_clock hold]]
close $channel

# ----------------------------------------------------------------------
# Top port budgets
# ----------------------------------------------------------------------

set port_groups {
    test     {test_mode test_scan_enable test_bist_mode}
    trace    {trace_*}
    register {reg_*}
    scan     {test_scan_*}
    bist     {test_bist_*}
    reset    {rst_n host_rst_n}
}

set clock_ports {}
dict for {name clock} [dict get $applied clocks] {
    lappend clock_ports {*}[dict get $clock sources]
}

# Ports by group, direction, clock, delays outside and constant value
set port_rows  [dict create]
set port_buses [dict create]
foreach port [get_ports *] {
    set name [get_full_name $port]
    if {"port:$name" in $clock_ports} {
        continue
    }
    set direction [get_property $port direction]
    set group other
    foreach {label patterns} $port_groups {
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                set group $label
                break
            }
        }
        if {$group ne "other"} {
            break
        }
    }
    set outside [dict create max none min none]
    set clock none
    foreach delay [port_delays $applied $direction $name] {
        lassign $delay side value clock
        dict set outside $side [format %.3f $value]
    }
    set logic [sta::pin_sim_logic_value [sta::get_port_pin_error port $port]]
    set state [expr {$logic in {0 1} ? "constant=$logic" : "clock"}]
    regsub {\[[0-9]+\]$} $name {} bus
    set key [list $group $direction $clock [dict get $outside max] [dict get $outside min] $state]
    dict lappend port_rows $key $port
    dict set port_buses $key $bus 1
}

# The set_max_delay bound on a path from or to a port, or between the
# clocks at its ends
proc path_bound {end port_name} {
    global applied
    foreach bound [dict get $applied bounds] {
        foreach object [concat [dict get $bound from] [dict get $bound to]] {
            if {[names_object $object port $port_name]} {
                return [dict get $bound value]
            }
        }
    }
    set clocks {}
    foreach property {startpoint_clock endpoint_clock} {
        set clock [get_property $end $property]
        if {$clock eq "" || $clock eq "NULL"} {
            return {}
        }
        lappend clocks clock:[get_property $clock name]
    }
    foreach bound [dict get $applied bounds] {
        if {[list [dict get $bound from] [dict get $bound to]] eq $clocks} {
            return [dict get $bound value]
        }
    }
    return {}
}

set channel [open $reports/top_ports.rpt w]
set row "%-9s %-7s %-9s %5s %8s %8s %8s %8s %5s %8s %8s %5s  %-12s %-20s %s"
puts $channel [format $row group side clock ports outside inside used margin sram \
    minimum hold hold_sram state worst members]
foreach key [lsort [dict keys $port_rows]] {
    lassign $key group direction clock outside minimum state
    set ports [dict get $port_rows $key]
    set members [join [lsort [dict keys [dict get $port_buses $key]]] ,]
    set inside {}
    set used   {}
    set margin {}
    set hold   {}
    set setup_end {}
    set hold_end  {}
    set worst -

    if {![string match constant=* $state]} {
        set ends [expr {$direction eq "input" ? "-from" : "-to"}]
        set setup_end [worst_end [find_timing_paths $ends $ports -path_delay max -group_path_count 1 \
            -endpoint_path_count 1]]
        set hold_end  [worst_end [find_timing_paths $ends $ports -path_delay min -group_path_count 1 \
            -endpoint_path_count 1]]
    }

    if {$setup_end ne ""} {
        set worst_pin [get_property $setup_end [expr {$direction eq "input" ? "startpoint" : "endpoint"}]]
        set worst [get_full_name $worst_pin]
        if {[$setup_end is_path_delay]} {
            set state max_delay
            set bound [path_bound $setup_end $worst]
            if {$bound ne "" && $outside ne "none"} {
                set inside [expr {$bound - $outside}]
            }
        } elseif {$clock ne "none" && $outside ne "none"} {
            set timing [dict get $applied clocks $clock]
            set inside [expr {[dict get $timing period] - [dict get $timing setup] - $outside}]
        }
        set margin [get_property $setup_end slack]
        if {$inside ne ""} {
            set used [expr {$inside - $margin}]
        }
    } elseif {![string match constant=* $state]} {
        set state untimed
    }
    if {$hold_end ne ""} {
        set hold [get_property $hold_end slack]
    }

    puts $channel [format $row $group $direction $clock [llength $ports] $outside [ns $inside] [ns $used] \
        [ns $margin] [sram_word [end_pins $setup_end]] $minimum [ns $hold] [sram_word [end_pins $hold_end]] \
        $state $worst $members]
}
close $channel

# ----------------------------------------------------------------------
# Clock crossings
# ----------------------------------------------------------------------

# The register handshake between clk and host_clk and the reset pins are
# bounded by set_max_delay with hold false, so only setup is reported.
# One that finds no path, or a path without its bound, fails, since the
# bound would then be checked nowhere. It was seen to fail on the func
# constraints at 12 ns with the host_clk to clk bound taken out.
set crossings [list \
    host_clk_to_clk [list -from [get_clocks host_clk] -to [get_clocks clk]] \
    clk_to_host_clk [list -from [get_clocks clk] -to [get_clocks host_clk]] \
    reset_pins      [list -from [get_ports {rst_n host_rst_n}]]]
set crossing_words {}
set channel [open $reports/crossings.rpt w]
puts $channel [format "%-16s %8s %9s  %s" crossing bound setup path]
foreach {crossing query} $crossings {
    set end [worst_end [find_timing_paths {*}$query -path_delay max -group_path_count 1 -endpoint_path_count 1]]
    if {$end eq ""} {
        failure "$crossing: no path timed"
        puts $channel [format "%-16s %8s %9s  %s" $crossing none none "no path"]
        lappend crossing_words "$crossing none"
        continue
    }
    set start [get_full_name [get_property $end startpoint]]
    set bound [expr {[$end is_path_delay] ? [path_bound $end $start] : ""}]
    if {$bound eq ""} {
        failure "$crossing: worst path $start is not under a set_max_delay bound"
    }
    puts $channel [format "%-16s %8s %9.3f  %s -> %s" $crossing [ns $bound] [get_property $end slack] \
        $start [get_full_name [get_property $end endpoint]]]
    lappend crossing_words [format "%s %.3f bound %s" $crossing [get_property $end slack] [ns $bound]]
}
puts $channel ""
foreach {crossing query} $crossings {
    puts $channel "# Worst setup paths, [string map {_ { }} $crossing]\n"
    with_output_to_variable text {
        report_checks {*}$query -path_delay max -group_path_count $path_count -sort_by_slack \
            -format full_clock_expanded -fields {slew cap fanout} -digits 3
    }
    puts $channel $text
}
close $channel

# ----------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------

set label [format "flat %-5s %-12s" $mode $corner]
set lines [list \
    [format "%s setup %7.3f tns %8.3f ends %4d    hold %7.3f tns %8.3f ends %4d" \
        $label $setup_slack $setup_tns $setup_ends $hold_slack $hold_tns $hold_ends] \
    "$label worst setup and hold by region  [join [lsort $region_words] {  }]" \
    [format "%s into engines setup %s hold %s    out of engines setup %s hold %s" $label \
        [ns [lookup $boundary into max]] [ns [lookup $boundary into min]] \
        [ns [lookup $boundary out_of max]] [ns [lookup $boundary out_of min]]] \
    "$label clk mean arrival  [join [lmap region [lsort [dict keys $means]] { format "%s %.3f" $region [dict get $means $region] }] {  }]" \
    "$label crossings  [join $crossing_words {  }]"]

puts [join $lines "\n"]
puts "$label $physical fill and tap cells without a model, $unloaded unloaded drivers without parasitics"
write_report summary.txt "[join $lines "\n"]\n"

if {$setup_slack < 0} {
    failure "setup slack [ns $setup_slack] ns at $setup_ends endpoints"
}
if {$hold_slack < 0} {
    failure "hold slack [ns $hold_slack] ns at $hold_ends endpoints"
}
if {[llength $failures]} {
    puts "$label FAIL"
    exit 1
}
puts "$label PASS"
