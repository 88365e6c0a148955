# ----------------------------------------------------------------------
# tree_paths.tcl        Clock tree levels below the top's taps and gates
# ----------------------------------------------------------------------

read_db $::env(TREE_DB)

set db_block [ord::get_db_block]
set dbu      [[ord::get_db_tech] getDbUnitsPerMicron]

proc microns {value} {
    expr {double($value) / $::dbu}
}

proc short_name {master} {
    string map {sky130_fd_sc_hd__ {}} $master
}

# Half perimeter of the pins of a net, driver included
proc wire {net} {
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        set box [$iterm getBBox]
        lappend xs [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
        lappend ys [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] +
          [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}
}

proc is_buffer {inst} {
    set master [[$inst getMaster] getName]
    expr {[string match *clkbuf* $master] || [string match *clkdly* $master]}
}

# Most frequent cell of a list, the larger one on a tie
proc usual {cells} {
    set counts [dict create]
    foreach cell $cells {
        dict incr counts $cell
    }
    set best {}
    foreach cell [lsort -dictionary -decreasing [dict keys $counts]] {
        if {$best eq {} || [dict get $counts $cell] > [dict get $counts $best]} {
            set best $cell
        }
    }
    return $best
}

# ----------------------------------------------------------------------
# Places
# ----------------------------------------------------------------------

# Centre of the clk port, lower left corners of the trunk cells and gates,
# centres of the engine clk pins
set port_box [[lindex [[$db_block findBTerm clk] getBPins] 0] getBBox]
puts [format "place %-40s %7.1f %7.1f  port" clk_port [microns [expr {([$port_box xMin] + [$port_box xMax]) / 2}]] \
    [microns [expr {([$port_box yMin] + [$port_box yMax]) / 2}]]]
foreach inst [$db_block getInsts] {
    set name   [$inst getName]
    set master [[$inst getMaster] getName]
    set trunk [expr {[string match clock_* $name] && ![string match *_delay* $name]}]
    set gate  [expr {[string match *sdlclkp* $master] && [string match *u_clock_gate* $name]}]
    if {$trunk || $gate} {
        lassign [$inst getLocation] x y
        puts [format "place %-40s %7.1f %7.1f  %s" $name [microns $x] [microns $y] [short_name $master]]
    } elseif {[[$inst getMaster] isBlock] && [$inst findITerm clk] ne "NULL"} {
        set box [[$inst findITerm clk] getBBox]
        puts [format "place %-40s %7.1f %7.1f  clk pin" $name [microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
            [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
    }
}

# ----------------------------------------------------------------------
# Levels
# ----------------------------------------------------------------------

# Level 0 is the net of the tap or gate. Every further level holds the
# nets driven by the buffers on the one above, with their mean fanout,
# mean wire and the usual driver, and the registers that it reaches.
proc levels {group net} {
    set level [list $net]
    set depth 0
    while {[llength $level]} {
        set next    {}
        set fanouts 0
        set wires   0.0
        set drivers {}
        set sinks   0
        foreach net $level {
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                incr fanouts
                set inst [$iterm getInst]
                if {[is_buffer $inst]} {
                    lappend next [[$inst findITerm X] getNet]
                } else {
                    incr sinks
                }
            }
            set wires [expr {$wires + [wire $net]}]
            lappend drivers [short_name [[[[$net getFirstOutput] getInst] getMaster] getName]]
        }
        set count [llength $level]
        puts [format "level %-18s %d  nets %3d  fanout %5.1f  wire %5.0f  sinks %4d  cell %s" $group $depth $count \
            [expr {double($fanouts) / $count}] [expr {$wires / $count}] $sinks [usual $drivers]]
        set level $next
        incr depth
    }
}

# Trunk cell that feeds a tap or gate, past the balance's delay cells
proc feed {inst pin} {
    set delays 0
    set driver [[[$inst findITerm $pin] getNet] getFirstOutput]
    while {[string match *_delay* [[$driver getInst] getName]]} {
        incr delays
        set driver [[[[$driver getInst] findITerm A] getNet] getFirstOutput]
    }
    puts [format "feed  %-40s %-20s %d delay cells" [$inst getName] [[$driver getInst] getName] $delays]
}

foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$db_block getInsts]] {
    set name [$inst getName]
    if {[string match clock_tap_* $name]} {
        feed $inst A
        levels [string range $name 10 end] [[$inst findITerm X] getNet]
    } elseif {[string match *sdlclkp* [[$inst getMaster] getName]] && [string match *u_clock_gate* $name]} {
        feed $inst CLK
        set group [lindex [split $name .] 0]
        levels [expr {$group eq "u_dispatcher" ? "receive" : [string range $group 2 end]}] \
            [[$inst findITerm GCLK] getNet]
    }
}
