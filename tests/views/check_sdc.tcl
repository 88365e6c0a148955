# ----------------------------------------------------------------------
# check_sdc.tcl         Hand-off SDC of one mode read stand-alone
# ----------------------------------------------------------------------

# Clocks (name, period in ns) and case analysis (port, value) of each
# level and mode, as the Wapiti-TSE design specification gives them in
# sections 8.1 and 8.3. The main period is the build's CLK_PERIOD, which
# make sets from the design description, and 10 ns without it.
set main [expr {[info exists ::env(CLK_PERIOD)] ? $::env(CLK_PERIOD) : 10.0}]
set expected [subst {
    tse_top     func    {clk $main  host_clk 20.0}    {test_mode 0  test_scan_enable 0  test_bist_mode 0}
    tse_top     shift   {clk 40.0  host_clk 40.0}    {test_mode 1  test_scan_enable 1  test_bist_mode 0}
    tse_top     bist    {clk $main  host_clk 20.0}    {test_mode 0  test_scan_enable 0  test_bist_mode 1}
    tse_engine  func    {clk $main}                   {test_mode 0  test_scan_enable 0}
    tse_engine  shift   {clk 40.0}                   {test_mode 1  test_scan_enable 1}
}]

set srams {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8}

set failures {}
set lines    {}

proc failure {text} {
    lappend ::failures $text
    note "fail      $text"
}

proc note {text} {
    lappend ::lines $text
    puts $text
}

proc setting {name {default {}}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    if {$default eq {}} {
        error "$name is not set"
    }
    return $default
}

# Every line that the timer prints while the script runs, kept apart
# from the report
proc captured {script} {
    sta::redirect_string_begin
    set status [catch {uplevel 1 $script} result]
    set text [sta::redirect_string_end]
    return [list $status $result $text]
}

# ----------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------

# Only hand-off views and the kit are read: the level's netlist and SDC,
# the views of the blocks that it places, and the kit's cell and SRAM
# Liberty of one corner.
proc read_inputs {} {
    global level mode views sdc_file corner srams
    set kit $::env(PDK_ROOT)/sky130A/libs.ref
    set libraries [list $kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib]
    if {$level eq "tse_top"} {
        foreach sram $srams {
            lappend libraries $kit/sky130_sram_macros/lib/${sram}_TT_1p8V_25C.lib
        }
        foreach folder [setting CHECK_BLOCK_VIEWS] {
            lappend libraries $folder/tse_engine_$corner.lib
        }
    }
    set netlist $views/$level.v

    foreach file [list {*}$libraries $netlist $sdc_file] {
        if {![file isfile $file] || [file size $file] == 0} {
            error "missing or empty input $file"
        }
    }
    foreach library $libraries {
        note "liberty   $library"
        read_liberty $library
    }
    note "netlist   $netlist"
    read_verilog $netlist
    if {![link_design $level]} {
        error "$level does not link"
    }

    # Fill and tap cells have no Liberty and stay empty boxes. Any other
    # cell without a model is a link fault.
    set unlinked {}
    foreach instance [get_cells *] {
        if {[get_property $instance liberty_cell] eq "NULL" && [llength [get_pins -quiet -of_objects $instance]]} {
            lappend unlinked "[get_full_name $instance] ([get_property $instance ref_name])"
        }
    }
    if {[llength $unlinked]} {
        failure "[llength $unlinked] instances without a model, first [lrange $unlinked 0 4]"
    }
}

# ----------------------------------------------------------------------
# Reading the constraints
# ----------------------------------------------------------------------

# Each query in the file is counted by pattern, so one that matches
# nothing fails even where the timer is silent about it. The file may
# reach the queries from either namespace. The timer finds the SDC line
# of a warning by reading every caller's command as a list, which
# {*}$args is not, so the wrapper calls the query through eval.
set object_queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins}
set unmatched {}

# A hand-off file states its units, sources nothing, reads no environment
# variable and calls none of the sign-off procedures.
set outside_patterns {{^\s*source\s} {env\(} {at_mean_arrival} {mean_clock_arrival}}

proc read_constraints {} {
    global sdc_file object_queries outside_patterns
    note "sdc       $sdc_file"
    set channel [open $sdc_file]
    set number 0
    set units  0
    while {[gets $channel line] >= 0} {
        incr number
        incr units [regexp {^\s*set_units\s} $line]
        foreach pattern $outside_patterns {
            if {[regexp -- $pattern $line]} {
                failure "not stand-alone, line $number: [string trim $line]"
            }
        }
    }
    close $channel
    if {!$units} {
        failure "no set_units, so the values depend on the reader's units"
    }

    foreach query $object_queries {
        foreach space {{} ::sta} {
            rename ${space}::$query ${space}::checked_$query
            proc ${space}::$query {args} [string map [list QUERY $query] {
                set found [eval [list ::sta::checked_QUERY] $args]
                if {[llength $args] && "-quiet" ni $args && "-of_objects" ni $args} {
                    foreach pattern [lindex $args end] {
                        set options [lrange $args 0 end-1]
                        if {![llength [eval [list ::sta::checked_QUERY -quiet] $options [list [list $pattern]]]]} {
                            lappend ::unmatched "QUERY $pattern"
                        }
                    }
                }
                return $found
            }]
        }
    }
    lassign [captured {read_sdc $sdc_file}] status result text
    foreach query $object_queries {
        foreach space {{} ::sta} {
            rename ${space}::$query {}
            rename ${space}::checked_$query ${space}::$query
        }
    }

    set messages 0
    foreach line [split $text "\n"] {
        if {[regexp {^\s*(Warning|Error)} $line]} {
            incr messages
            failure "while reading: $line"
        }
    }
    if {$status} {
        failure "reading stopped: $result"
    }
    foreach query [lsort -unique $::unmatched] {
        failure "matches nothing: $query"
    }
    note "read      $messages messages, [llength [lsort -unique $::unmatched]] queries that match nothing"
}

# ----------------------------------------------------------------------
# Clocks and case analysis
# ----------------------------------------------------------------------

proc check_clocks {clocks} {
    set found [all_clocks]
    if {[llength $found] != [dict size $clocks]} {
        failure "[llength $found] clocks, [dict size $clocks] expected"
    }
    dict for {name period} $clocks {
        set clock [get_clocks -quiet $name]
        if {![llength $clock]} {
            failure "no clock $name"
            continue
        }
        set actual  [get_property $clock period]
        set sources [lmap source [get_property $clock sources] {get_full_name $source}]
        set state   [expr {[get_property $clock is_propagated] ? "propagated" : "ideal"}]
        note [format "clock     %-10s %8.3f ns   expected %8.3f ns   source %s   %s" $name $actual $period $sources $state]
        if {abs($actual - $period) > 1e-6} {
            failure [format "clock %s period %.3f ns, %.3f ns expected" $name $actual $period]
        }
        if {$sources ne $name} {
            failure "clock $name defined on $sources, port $name expected"
        }
        if {$state ne "propagated"} {
            failure "clock $name is ideal, the hand-off views are of the built tree"
        }
    }
}

proc check_cases {cases} {
    dict for {name value} $cases {
        set port [get_ports -quiet $name]
        if {![llength $port]} {
            failure "no port $name"
            continue
        }
        set actual [sta::pin_case_logic_value [sta::get_port_pin $port]]
        note [format "case      %-18s %s   expected %s" $name $actual $value]
        if {$actual ne $value} {
            failure "case analysis on $name is $actual, $value expected"
        }
    }
}

# ----------------------------------------------------------------------
# Slack from the views
# ----------------------------------------------------------------------

# The level's parasitics of the corner, with the placed blocks' timing
# views, give the slack that chip integration will see. A warning while
# reading them or a negative slack fails.
proc time_views {} {
    global views level corner
    set spef $views/${level}_$corner.spef
    if {![file isfile $spef] || [file size $spef] == 0} {
        error "missing or empty input $spef"
    }
    note "spef      $spef"
    lassign [captured {read_spef $spef}] status result text
    foreach line [split $text "\n"] {
        if {[regexp {^\s*(Warning|Error)} $line]} {
            failure "while reading parasitics: $line"
        }
    }
    if {$status} {
        failure "parasitics not read: $result"
        return
    }
    foreach {side check} {max setup min hold} {
        set slack [worst_slack -$side]
        if {![string is double -strict $slack] || abs($slack) > 1e6} {
            failure "no $check path timed"
            continue
        }
        note [format "slack     %-6s %8.3f ns" $check $slack]
        if {$slack < 0} {
            failure [format "%s slack %.3f ns" $check $slack]
        }
    }
}

# ----------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------

set status [catch {
    set level    [setting CHECK_LEVEL]
    set mode     [setting CHECK_MODE]
    set views    [setting CHECK_VIEWS build/$level/views]
    set corner   [setting CHECK_CORNER ss_100C_1v60]
    set sdc_file [setting CHECK_SDC $views/${level}_$mode.sdc]
    set report   [setting CHECK_REPORT]

    set clocks {}
    foreach {row_level row_mode row_clocks row_cases} $expected {
        if {$row_level eq $level && $row_mode eq $mode} {
            set clocks $row_clocks
            set cases  $row_cases
        }
    }
    if {$clocks eq {}} {
        error "no expectation for level $level in mode $mode"
    }

    note "level     $level"
    note "mode      $mode"
    note "corner    $corner"
    read_inputs
    read_constraints
    check_clocks $clocks
    check_cases $cases
    time_views
} result]

if {$status} {
    failure "check did not run: $result"
}
set verdict [expr {[llength $failures] ? "FAIL" : "PASS"}]
note "result $verdict"

# A report that can't be written fails the check as well.
if {![info exists report] || [catch {
    file mkdir [file dirname $report]
    set channel [open $report w]
    puts $channel [join $lines "\n"]
    close $channel
} result]} {
    puts "no report written"
    exit 1
}
exit [expr {$verdict eq "PASS" ? 0 : 1}]
