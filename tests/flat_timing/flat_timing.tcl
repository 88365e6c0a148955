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

set sdc_file       constraints/tse_top.sdc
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

# Keeps the lesser (min) or greater (max) value under a key of a dict
proc keep {name keys side value} {
    upvar 1 $name table
    if {![dict exists $table {*}$keys] || [tcl::mathfunc::$side $value [dict get $table {*}$keys]] == $value} {
        dict set table {*}$keys $value
    }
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

# The SDC takes its port references from the propagated tree, so the
# parasitics come first. Its loads follow them, and a load set after the
# parasitics may be timed without them, so they are read once more.
# Note that the reference register is chosen among the engines' registers
# too, where the top's sign-off sees only its own, so the top's port paths
# can differ from that sign-off by a few tens of picoseconds.
set ::clock_tree_built 1
read_sdc $sdc_file
read_parasitics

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
if {[info exists ::clk_outside] && [dict exists $::clk_outside -reference_pin]} {
    puts $channel "\nclk port delays count from [get_full_name [dict get $::clk_outside -reference_pin]]"
}
close $channel

# ----------------------------------------------------------------------
# Engine port budgets
# ----------------------------------------------------------------------

# Time that the top takes outside each engine port, counted from the mean
# clock arrival at that engine's registers, as the engine's SDC counts its
# budgets. An input gives the arrival at the first cells behind the port,
# the latest for setup and the earliest for hold. An output gives the
# period less the required time at its driver, so the setup uncertainty
# is part of the outside time.
set period  [get_property [get_clocks clk] period]
set budgets [dict create]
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
        foreach pin [get_pins -quiet -of_objects [get_nets -quiet $engine/$name]] {
            if {[get_property $pin is_hierarchical] || [get_property $pin direction] ne $direction} {
                continue
            }
            if {$direction eq "input"} {
                set late  [get_property $pin arrival_max]
                set early [get_property $pin arrival_min]
                if {[timed $late]} {
                    keep budgets [list $bus late] max [expr {$late - $mean}]
                }
                if {[timed $early]} {
                    keep budgets [list $bus early] min [expr {$early - $mean}]
                }
            } else {
                set required [get_property $pin required_max]
                if {[timed $required]} {
                    keep budgets [list $bus late] max [expr {$period + $mean - $required}]
                }
            }
        }
    }
}

set channel [open $reports/budget.rpt w]
puts $channel [format "%-24s %-7s %9s %9s %7s" port side latest earliest period]
foreach bus [lsort [dict keys $budgets]] {
    set late [lookup $budgets $bus late]
    set share [expr {$late eq "" ? "" : [format %.0f%% [expr {100.0 * $late / $period}]]}]
    puts $channel [format "%-24s %-7s %9s %9s %7s" $bus [dict get $budgets $bus direction] \
        [ns $late untimed] [ns [lookup $budgets $bus early] {}] $share]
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
    "$label clk mean arrival  [join [lmap region [lsort [dict keys $means]] { format "%s %.3f" $region [dict get $means $region] }] {  }]"]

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
