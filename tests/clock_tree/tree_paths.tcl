# ----------------------------------------------------------------------
# tree_paths.tcl        Top clock structure from the clock tree database
# ----------------------------------------------------------------------

read_db $::env(TREE_DB)

set db_block [ord::get_db_block]
set dbu      [[ord::get_db_tech] getDbUnitsPerMicron]
set output   $::env(STRUCTURE_OUT)
set run      $::env(RUN)

proc microns {value} {
    expr {double($value) / $::dbu}
}

proc short_name {master} {
    string map {sky130_fd_sc_hd__ {}} $master
}

proc center {box} {
    list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Half perimeter of the pins of a net, driver included
proc wire {net} {
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        lassign [center [$iterm getBBox]] x y
        lappend xs $x
        lappend ys $y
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

# A cell of the structure by its name in the derivation: trunk cells keep
# theirs, gates are named by their wrapper, engines by their instance.
proc structure_name {inst} {
    set name [$inst getName]
    if {[string match *u_clock_gate* $name]} {
        return gate_[string map {u_ {}} [lindex [split $name .] 0]]
    }
    return $name
}

proc is_structure {inst} {
    set name   [$inst getName]
    set master [$inst getMaster]
    expr {([string match clock_* $name] && ![string match *_delay* $name] && ![string match clock_host_* $name]) ||
          ([string match *sdlclkp* [$master getName]] && [string match *u_clock_gate* $name]) ||
          ([$master isBlock] && [$inst findITerm clk] ne "NULL")}
}

# Trunk cell, gate or engine that a pin leads to, past the balance's
# delay cells, with the count of delay cells passed
proc through_delays {iterm} {
    set delays 0
    set inst [$iterm getInst]
    while {[string match *_delay* [$inst getName]]} {
        incr delays
        set inst [[lindex [lmap load [[[$inst findITerm X] getNet] getITerms] {
            if {![$load isInputSignal]} continue
            set load
        }] 0] getInst]
    }
    list $inst $delays
}

proc driver_through_delays {iterm} {
    set driver [[$iterm getNet] getFirstOutput]
    while {[string match *_delay* [[$driver getInst] getName]]} {
        set driver [[[[$driver getInst] findITerm A] getNet] getFirstOutput]
    }
    return [$driver getInst]
}

# ----------------------------------------------------------------------
# Places and cells
# ----------------------------------------------------------------------

# Centre of the clk port and of each cell's clock input, engines by
# their clk pin
set places [list clk_port [format "%.1f %.1f" {*}[center [[lindex [[$db_block findBTerm clk] getBPins] 0] getBBox]]]]
set cells  {}
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$db_block getInsts]] {
    if {![is_structure $inst]} {
        continue
    }
    set input [expr {[$inst findITerm clk] ne "NULL" ? "clk" : [$inst findITerm CLK] ne "NULL" ? "CLK" : "A"}]
    lappend places [structure_name $inst] [format "%.1f %.1f" {*}[center [[$inst findITerm $input] getBBox]]]
    lappend cells  [structure_name $inst] [short_name [[$inst getMaster] getName]]
}

# ----------------------------------------------------------------------
# Trunk nets
# ----------------------------------------------------------------------

# Each net that a trunk cell or a split gate drives, and the port net,
# with its driver first. A delay cell of the balance step is passed.
set trunk [list clk [list clk_port clock_root]]
foreach inst [$db_block getInsts] {
    if {![is_structure $inst] || [[$inst getMaster] isBlock] || [string match clock_tap_* [$inst getName]]} {
        continue
    }
    set out_pin [expr {[$inst findITerm GCLK] ne "NULL" ? "GCLK" : [$inst findITerm X] ne "NULL" ? "X" : "Y"}]
    set net [[$inst findITerm $out_pin] getNet]
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set load [lindex [through_delays $iterm] 0]
        if {[is_structure $load]} {
            lappend loads [structure_name $load]
        }
    }
    # A gate whose net holds registers is the root of a tree, not a trunk net.
    if {[llength $loads] == [llength [lmap iterm [$net getITerms] {if {![$iterm isInputSignal]} continue; set iterm}]]} {
        lappend trunk [structure_name $inst] [list [structure_name $inst] {*}[lsort $loads]]
    }
}

# ----------------------------------------------------------------------
# Trees
# ----------------------------------------------------------------------

# Level 0 is the net of the tap or gate. Every further level holds the
# nets driven by the buffers on the one above, with their mean fanout,
# mean wire, usual driver and the registers or SRAM clock pins that they
# reach. A tree that is deeper in some branches than in others reaches
# clock pins on several levels.
proc levels {net} {
    set level  [list $net]
    set result {}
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
                if {[is_buffer [$iterm getInst]]} {
                    lappend next [[[$iterm getInst] findITerm X] getNet]
                } else {
                    incr sinks
                }
            }
            set wires [expr {$wires + [wire $net]}]
            lappend drivers [short_name [[[[$net getFirstOutput] getInst] getMaster] getName]]
        }
        set count [llength $level]
        lappend result [list [format %.1f [expr {double($fanouts) / $count}]] [format %.0f [expr {$wires / $count}]] \
            [usual $drivers] $sinks]
        set level $next
    }
    return $result
}

set trees {}
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$db_block getInsts]] {
    set name [$inst getName]
    if {[string match clock_tap_* $name]} {
        lappend trees [string range $name 10 end] [list $name {*}[levels [[$inst findITerm X] getNet]]]
    } elseif {[string match *sdlclkp* [[$inst getMaster] getName]] && [string match *u_clock_gate* $name] &&
              [structure_name $inst] ni [dict keys $trunk]} {
        set group [lindex [split $name .] 0]
        set branch [expr {$group eq "u_dispatcher" ? "receive" : [string range $group 2 end]}]
        lappend trees $branch [list [structure_name $inst] {*}[levels [[$inst findITerm GCLK] getNet]]]
    }
}

# ----------------------------------------------------------------------
# Output
# ----------------------------------------------------------------------

proc pairs {list format} {
    set lines {}
    foreach {key value} $list {
        lappend lines [format $format $key $value]
    }
    join $lines \n
}

set channel [open $output w]
puts $channel "# ----------------------------------------------------------------------"
puts $channel "# [format %-21s [file tail $output]] Top clock structure for the derivation"
puts $channel "# ----------------------------------------------------------------------"
puts $channel ""
puts $channel "# Generated by tests/clock_tree/tree_paths.tcl (make clock-tree-paths) from"
puts $channel "# the clock tree database of run $run. Places are the centres of each"
puts $channel "# cell's clock input in um."
puts $channel ""
puts $channel "set places {\n[pairs $places {    %-34s {%s}}]\n}"
puts $channel ""
puts $channel "set cells {\n[pairs $cells {    %-34s %s}]\n}"
puts $channel ""
puts $channel "# Each trunk net by its driver, with the driver first and then its loads"
puts $channel "set trunk {\n[pairs $trunk {    %-34s {%s}}]\n}"
puts $channel ""
puts $channel "# Each tree from its tap or gate: per level the mean fanout, the mean"
puts $channel "# wire in um, the usual driver and the clock pins that it reaches"
puts $channel "set trees {\n[pairs $trees {    %-20s {%s}}]\n}"
close $channel

puts "tree_paths: [expr {[llength $cells] / 2}] cells, [expr {[llength $trunk] / 2}] trunk nets and\
    [expr {[llength $trees] / 2}] trees written to $output"
