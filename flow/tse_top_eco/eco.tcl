# ----------------------------------------------------------------------
# eco.tcl               Patch connected onto the spare cells of the top
# ----------------------------------------------------------------------

source flow/lib/setup.tcl

read_libraries [list $slow_corner $fast_corner]
read_db $::env(ECO_START)
set ::clock_tree_built 1
set_wire_values
read_constraints

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
set reach [expr {round($spare_reach * $dbu)}]

# The patch: eco_gates, eco_regs and eco_pins
source $::env(ECO_PATCH)

# Nets whose start wiring has a shape on via3 or above. Rerouting one of
# them would change those masks, so none may gain or lose a pin.
set held [dict create]
set channel [open $::env(ECO_HELD)]
foreach name [split [string trim [read $channel]] \n] {
    dict set held $name 1
}
close $channel
puts "eco: [dict size $held] nets held by their upper-layer wiring"

proc is_held {net} {
    dict exists $::held [$net getName]
}

# Buffers whose input moves to the patch carry the new value, so no read
# of the old value passes through them
set moving [dict create]
foreach {inst_name pin reference} $eco_pins {
    dict set moving $inst_name 1
}

# Every instance as it starts, to prove at the end that none changed
set start_cells [dict create]
foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

# ----------------------------------------------------------------------
# Queries
# ----------------------------------------------------------------------

proc find_net {name} {
    global block
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        set net [$block findNet [string map {[ \\[ ] \\]} $name]]
    }
    return $net
}

proc find_inst {name} {
    global block
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "eco: no instance $name in the routed top"
    }
    return $inst
}

proc um {value} {
    format %.1f [expr {$value / double($::dbu)}]
}

proc net_name {net} {
    string map {\\[ [ \\] ]} [$net getName]
}

proc pin_point {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        set box [[$iterm getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    list $x $y
}

proc inst_point {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Pin points of a net as routed, ports included
proc net_points {net} {
    set points {}
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
            lappend points [pin_point $iterm]
        }
    }
    foreach bterm [$net getBTerms] {
        lassign [$bterm getFirstPinLocation] found x y
        if {$found} {
            lappend points [list $x $y]
        }
    }
    return $points
}

proc farthest {point points} {
    lassign $point x y
    set most 0
    foreach p $points {
        set d [expr {abs([lindex $p 0] - $x) + abs([lindex $p 1] - $y)}]
        if {$d > $most} {
            set most $d
        }
    }
    return $most
}

proc mean_point {points} {
    set n [llength $points]
    list [expr {round([tcl::mathop::+ 0 {*}[lmap p $points {lindex $p 0}]] / double($n))}] \
        [expr {round([tcl::mathop::+ 0 {*}[lmap p $points {lindex $p 1}]] / double($n))}]
}

proc is_buffer {inst} {
    regexp {__(buf|clkbuf|dlygate4sd[0-9]|dlymetal6s[0-9]s|clkdlybuf4s[0-9]+)_[0-9]+$} [[$inst getMaster] getName]
}

proc is_inverter {inst} {
    regexp {__(inv|clkinv|clkinvlp)_[0-9]+$} [[$inst getMaster] getName]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc input_of {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            return $iterm
        }
    }
    return ""
}

# A net and every net behind it through buffers, which carry its value
proc tree_nets {net} {
    set nets [list $net]
    for {set index 0} {$index < [llength $nets]} {incr index} {
        foreach iterm [[lindex $nets $index] getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && [is_buffer $inst] && ![string match spare_* [$inst getName]]
                && ![dict exists $::moving [$inst getName]]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend nets [$output getNet]
                    }
                }
            }
        }
    }
    return $nets
}

# The net at the head of a buffer chain
proc tree_root {net} {
    while {[set driver [driver_of $net]] ne "" && [is_buffer [$driver getInst]]} {
        set net [[input_of [$driver getInst]] getNet]
    }
    return $net
}

# The cells between a register's clock pin and the clock port: the port,
# every cell that is no buffer or inverter (the clock gates), and the
# count of inversions. Two registers with the same key share clock and gate.
proc clock_key {inst} {
    set net [[$inst findITerm CLK] getNet]
    set gates {}
    set inversions 0
    for {set depth 0} {$depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [list [$bterm getName] $gates [expr {$inversions % 2}]]
        }
        set driver [driver_of $net]
        if {$driver eq ""} {
            return [list "" $gates $inversions]
        }
        set cell [$driver getInst]
        if {[is_inverter $cell]} {
            incr inversions
        } elseif {![is_buffer $cell]} {
            lappend gates [$cell getName]
        }
        set input [$cell findITerm CLK]
        if {$input eq "NULL"} {
            set input [input_of $cell]
        }
        set net [$input getNet]
    }
    error "eco: no clock port behind [$inst getName]"
}

# ----------------------------------------------------------------------
# Free spares
# ----------------------------------------------------------------------

# A spare gate is free while its output is open and its inputs are on its
# cluster's tie nets. A spare flop is free while D and RESET_B are.
set free [dict create]
foreach inst [$block getInsts] {
    if {![regexp {^spare_([0-9]+)_([a-z0-9]+)_[0-9]+$} [$inst getName] -> cluster kind] || $kind eq "tie"} {
        continue
    }
    set tied 1
    foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        set net [$iterm getNet]
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
            continue
        }
        if {$net ne "NULL" && [is_held $net] && ($kind ne "flop" || $pin in {D RESET_B Q})} {
            set tied 0
        }
        if {$kind eq "flop"} {
            if {$pin in {D RESET_B} && ($net eq "NULL" || ![string match spare_${cluster}_* [$net getName]])} {
                set tied 0
            }
        } elseif {[$iterm isOutputSignal] && $net ne "NULL"} {
            set tied 0
        } elseif {[$iterm isInputSignal] && ($net eq "NULL" || ![string match spare_${cluster}_* [$net getName]])} {
            set tied 0
        }
    }
    if {$tied} {
        dict lappend free $kind $inst
    }
}
foreach kind [lsort [dict keys $free]] {
    puts "eco: [llength [dict get $free $kind]] free spare $kind"
}

# ----------------------------------------------------------------------
# References
# ----------------------------------------------------------------------

# Base nets named by the patch, taken before any pin moves
set base_nets [dict create]
proc base_net {reference} {
    global base_nets block
    if {[dict exists $base_nets $reference]} {
        return [dict get $base_nets $reference]
    }
    lassign $reference kind name pin
    switch $kind {
        net {
            set net [find_net $name]
        }
        pin -
        old {
            set net [[find_inst $name] findITerm $pin]
            set net [expr {$net eq "NULL" ? "NULL" : [$net getNet]}]
        }
        port {
            set net [[$block findBTerm $name] getNet]
        }
        default {
            error "eco: reference $reference names no base net"
        }
    }
    if {$net eq "NULL"} {
        error "eco: no net for $reference in the routed top"
    }
    dict set base_nets $reference $net
    return $net
}

foreach {name kind connections} $eco_gates {
    foreach {pin reference} $connections {
        if {[lindex $reference 0] in {net pin old port}} {
            base_net $reference
        }
    }
}

# Points that a new net must reach before any gate is placed: the pins
# that move onto it and the D pins of the spare flops
set fixed_points [dict create]
foreach {inst_name pin reference} $eco_pins {
    if {[lindex $reference 0] eq "new"} {
        dict lappend fixed_points [lindex $reference 1] [pin_point [[find_inst $inst_name] findITerm $pin]]
    }
}
set gate_spare [dict create]
set gate_connections [dict create]

# The net that a spare pin at a point joins for a reference, and the
# farthest pin of it from that point, the pins of the gate being placed
# left out. A base value may be taken from any net of its buffer tree,
# and the nearest is taken.
proc choose_net {reference point cluster {skip ""}} {
    global reg_spare
    lassign $reference kind name
    switch $kind {
        new {
            return [list new:$name [farthest $point [known_points $reference $skip]]]
        }
        reg {
            if {![dict exists $reg_spare $name]} {
                return [list reg:$name 0]
            }
            set net [[[dict get $reg_spare $name] findITerm Q] getNet]
            return [list $net [farthest $point [net_points $net]]]
        }
        const {
            set net [find_net spare_${cluster}_[expr {$name ? "hi" : "lo"}]]
            if {$net eq "NULL" || [is_held $net]} {
                return [list "" inf]
            }
            return [list $net [farthest $point [net_points $net]]]
        }
    }
    set best ""
    set best_distance inf
    foreach net [tree_nets [base_net $reference]] {
        if {[is_held $net]} {
            continue
        }
        set distance [farthest $point [net_points $net]]
        if {$distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "eco: every net of the buffer tree of $reference has wiring on via3 or above"
    }
    return [list $best $best_distance]
}

# Points of a reference whose place is known: a new net's moved pins and
# the pins of the spares chosen so far, but for those of one gate
proc known_points {reference {skip ""}} {
    global fixed_points reg_spare gate_spare gate_connections
    lassign $reference kind name
    switch $kind {
        new {
            set points [expr {[dict exists $fixed_points $name] ? [dict get $fixed_points $name] : {}}]
            dict for {gate inst} $gate_spare {
                if {$gate eq $skip} {
                    continue
                }
                foreach {pin other} [dict get $gate_connections $gate] {
                    if {$other eq $reference} {
                        lappend points [pin_point [$inst findITerm $pin]]
                    }
                }
            }
            return $points
        }
        reg {
            if {![dict exists $reg_spare $name]} {
                return {}
            }
            return [net_points [[[dict get $reg_spare $name] findITerm Q] getNet]]
        }
        const {
            return {}
        }
    }
    return [net_points [base_net $reference]]
}

proc spare_cluster {inst} {
    lindex [split [$inst getName] _] 1
}

# ----------------------------------------------------------------------
# Spare flops
# ----------------------------------------------------------------------

# Each new register takes the free spare flop nearest its base register
# whose clock comes from the same port through the same gates, and its
# reset from the nearest leaf of the base register's reset tree.
set reg_spare [dict create]
set reg_reset [dict create]
set used      [dict create]
foreach {name sibling_name d_reference} $eco_regs {
    set sibling [find_inst $sibling_name]
    set key     [clock_key $sibling]
    set point   [inst_point $sibling]
    set reset_nets {}
    foreach net [tree_nets [tree_root [[$sibling findITerm RESET_B] getNet]]] {
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getName] eq "RESET_B" && ![is_held $net]} {
                lappend reset_nets $net
                break
            }
        }
    }
    set candidates {}
    foreach inst [dict get $free flop] {
        if {![dict exists $used [$inst getName]] && [clock_key $inst] eq $key} {
            lassign [inst_point $inst] x y
            lappend candidates [list [expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}] $inst]
        }
    }
    set chosen ""
    foreach candidate [lsort -integer -index 0 $candidates] {
        set inst  [lindex $candidate 1]
        set spot  [pin_point [$inst findITerm RESET_B]]
        set reset ""
        set reset_distance inf
        foreach net $reset_nets {
            set distance [farthest $spot [net_points $net]]
            if {$distance < $reset_distance} {
                set reset $net
                set reset_distance $distance
            }
        }
        set q_distance [farthest [pin_point [$inst findITerm Q]] [net_points [[$inst findITerm Q] getNet]]]
        if {$reset_distance <= $reach && $q_distance <= $reach} {
            set chosen $inst
            break
        }
    }
    if {$chosen eq ""} {
        error "eco: no free spare flop on the clock of $sibling_name ($key) within reach, of [llength $candidates] on that clock\
            and [llength $reset_nets] reset nets free of held-layer wiring"
    }
    dict set reg_spare $name $chosen
    dict set reg_reset $name $reset
    dict set used [$chosen getName] $name
    if {[lindex $d_reference 0] eq "new"} {
        dict lappend fixed_points [lindex $d_reference 1] [pin_point [$chosen findITerm D]]
    }
    puts [format "eco: %-40s on %-16s %s um from %s, clock %s, reset %s" $name [$chosen getName] \
        [um [farthest [inst_point $chosen] [list $point]]] $sibling_name $key [net_name $reset]]
}

# ----------------------------------------------------------------------
# Spare gates
# ----------------------------------------------------------------------

# Gates are taken greedily: next comes the gate with the most connections
# whose place is known, and it takes the nearest free spare of its kind
# from which every net it joins lies within the reach.
foreach {name kind connections} $eco_gates {
    dict set gate_kind $name $kind
    dict set gate_connections $name $connections
}

# A base net whose driver has the smallest drive strengths counts four or
# eight times its length, so that the long wires of the patch are driven
# by spares and no weak base driver breaks its slew limit.
proc net_weight {net} {
    if {[string match new:* $net] || [string match reg:* $net]} {
        return 1
    }
    set driver [driver_of $net]
    if {$driver ne "" && [regexp {_([01])$} [[[$driver getInst] getMaster] getName] -> strength]} {
        return [expr {$strength ? 4 : 8}]
    }
    return 1
}

# Distances from a spare to the nets of a gate, the farthest of each and
# weighted, or nothing if one lies beyond the reach
proc gate_distances {name inst} {
    global gate_connections reach
    set distances {}
    foreach {pin reference} [dict get $gate_connections $name] {
        lassign [choose_net $reference [pin_point [$inst findITerm $pin]] [spare_cluster $inst] $name] net distance
        if {$distance > $reach} {
            return {}
        }
        lappend distances [expr {$distance * [net_weight $net]}]
    }
    return $distances
}

proc free_spares {kind target} {
    global free used
    set candidates {}
    foreach inst [dict get $free $kind] {
        if {![dict exists $used [$inst getName]]} {
            lassign [inst_point $inst] x y
            lappend candidates [list [expr {abs($x - [lindex $target 0]) + abs($y - [lindex $target 1])}] $inst]
        }
    }
    lsort -integer -index 0 $candidates
}

# One pass over the gates, those named in first ahead of the rest.
# Returns the gate for which no spare was found, or nothing.
proc assign_gates {first} {
    global gate_kind gate_connections gate_spare used failure
    set pending [dict keys $gate_kind]
    while {[llength $pending]} {
        set best ""
        set best_known -1
        foreach name $pending {
            set known 0
            foreach {pin reference} [dict get $gate_connections $name] {
                if {[llength [known_points $reference]]} {
                    incr known
                }
            }
            if {$name in $first} {
                set known [expr {1000 - [lsearch -exact $first $name]}]
            }
            if {$known > $best_known} {
                set best $name
                set best_known $known
            }
        }
        set name $best
        set pending [lsearch -all -inline -not -exact $pending $name]
        set kind [dict get $gate_kind $name]

        set targets {}
        foreach {pin reference} [dict get $gate_connections $name] {
            set points [known_points $reference]
            if {[llength $points]} {
                lappend targets [mean_point $points]
            }
        }
        if {![llength $targets]} {
            set failure "$name joins no net whose place is known"
            return $name
        }
        set candidates [free_spares $kind [mean_point $targets]]
        set chosen ""
        foreach candidate $candidates {
            if {[llength [gate_distances $name [lindex $candidate 1]]]} {
                set chosen [lindex $candidate 1]
                break
            }
        }
        if {$chosen eq ""} {
            set far {}
            if {[llength $candidates]} {
                set inst [lindex $candidates 0 1]
                foreach {pin reference} [dict get $gate_connections $name] {
                    lassign [choose_net $reference [pin_point [$inst findITerm $pin]] [spare_cluster $inst] $name] net distance
                    lappend far "$pin [um $distance] um"
                }
                set far "; nearest [$inst getName]: [join $far {, }]"
            }
            set failure "no free spare $kind within reach of every net of $name, of [llength $candidates] free$far"
            return $name
        }
        dict set gate_spare $name $chosen
        dict set used [$chosen getName] $name
    }
    return ""
}

# A gate that finds no spare goes first in the next pass, so that it
# takes its place before the gates around it narrow the choice.
set flop_used $used
set first {}
while {[set stuck [assign_gates $first]] ne ""} {
    puts "eco: pass with [llength $first] gates first: $failure"
    if {$stuck in $first} {
        error "eco: $failure"
    }
    lappend first $stuck
    set gate_spare [dict create]
    set used $flop_used
}

proc gate_cost {name inst} {
    set distances [gate_distances $name $inst]
    expr {[llength $distances] ? [tcl::mathop::+ {*}$distances] : inf}
}

# Each gate then moves to the free spare of its kind, or trades spares
# with another gate of its kind, where that lowers the weighted sum of
# distances to the nets they join, until none moves.
for {set round 1} {$round <= 8} {incr round} {
    set moved 0
    foreach name [dict keys $gate_kind] {
        set kind    [dict get $gate_kind $name]
        set current [dict get $gate_spare $name]
        set here    [gate_cost $name $current]
        set best ""
        set best_gain 0
        foreach candidate [free_spares $kind [inst_point $current]] {
            set gain [expr {$here - [gate_cost $name [lindex $candidate 1]]}]
            if {$gain > $best_gain} {
                set best [list [lindex $candidate 1] ""]
                set best_gain $gain
            }
        }
        # A trade is costed with both gates in their new places, since
        # two gates that join one net would otherwise trade back and forth
        dict for {other inst} $gate_spare {
            if {$other eq $name || [dict get $gate_kind $other] ne $kind} {
                continue
            }
            set before [expr {$here + [gate_cost $other $inst]}]
            dict set gate_spare $name $inst
            dict set gate_spare $other $current
            set gain [expr {$before - [gate_cost $name $inst] - [gate_cost $other $current]}]
            dict set gate_spare $name $current
            dict set gate_spare $other $inst
            if {$gain > $best_gain} {
                set best [list $inst $other]
                set best_gain $gain
            }
        }
        if {$best eq ""} {
            continue
        }
        lassign $best inst other
        if {$other eq ""} {
            dict unset used [$current getName]
        } else {
            dict set used [$current getName] $other
            dict set gate_spare $other $current
        }
        dict set used [$inst getName] $name
        dict set gate_spare $name $inst
        incr moved
    }
    puts "eco: round $round of spare moves, $moved gates moved"
    if {!$moved} {
        break
    }
}

# ----------------------------------------------------------------------
# Connections
# ----------------------------------------------------------------------

# Nets whose pins change lose their wires. Each is listed once, in the
# first of: new, a base net that gains a load, a net that only loses one.
set touched [dict create]
set rank {new 0 read 1 loses 2}
proc touch {net category} {
    global touched rank
    set name [net_name $net]
    if {![dict exists $touched $name] ||
        [dict get $rank $category] < [dict get $rank [lindex [dict get $touched $name] 1]]} {
        dict set touched $name [list $net $category]
    }
}

set created [dict create]
proc patch_net {label} {
    global block created
    set name [string range $label 4 end]
    if {![dict exists $created $name]} {
        if {[find_net $name] ne "NULL"} {
            error "eco: net $name is already in the routed top"
        }
        dict set created $name [odb::dbNet_create $block $name]
    }
    return [dict get $created $name]
}

proc move_pin {iterm net category} {
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        if {$old eq $net} {
            return
        }
        [$iterm getInst] setDoNotTouch 0
        $old setDoNotTouch 0
        touch $old loses
        $iterm disconnect
    }
    $net setDoNotTouch 0
    $iterm connect $net
    touch $net [expr {[dict exists $::created [net_name $net]] ? "new" : $category}]
}

proc resolve {net} {
    if {$net eq ""} {
        error "eco: a reference has no net free of held-layer wiring"
    }
    if {[string match new:* $net]} {
        return [patch_net $net]
    }
    if {[string match reg:* $net]} {
        global reg_spare
        return [[[dict get $reg_spare [string range $net 4 end]] findITerm Q] getNet]
    }
    return $net
}

foreach {name sibling_name d_reference} $eco_regs {
    set inst [dict get $reg_spare $name]
    lassign [choose_net $d_reference [pin_point [$inst findITerm D]] [spare_cluster $inst]] d_net
    move_pin [$inst findITerm D] [resolve $d_net] read
    move_pin [$inst findITerm RESET_B] [dict get $reg_reset $name] read
}

foreach {name kind connections} $eco_gates {
    set inst [dict get $gate_spare $name]
    foreach {pin reference} $connections {
        lassign [choose_net $reference [pin_point [$inst findITerm $pin]] [spare_cluster $inst] $name] net
        move_pin [$inst findITerm $pin] [resolve $net] read
    }
}

foreach {inst_name pin reference} $eco_pins {
    set iterm [[find_inst $inst_name] findITerm $pin]
    lassign [choose_net $reference [pin_point $iterm] ""] net
    move_pin $iterm [resolve $net] read
}

# Every patch net has exactly one driver and a load
foreach name [dict keys $created] {
    set net [dict get $created $name]
    set drivers [llength [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}]]
    set loads   [llength [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]]
    if {$drivers != 1 || $loads < 1} {
        error "eco: $name has $drivers drivers and $loads loads"
    }
}

# No instance was added, removed, moved, turned or resized
set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if {![dict exists $start_cells $name] || [dict get $start_cells $name] ne $now} {
        lappend changed $name
    }
}
if {[llength $changed] || [llength [$block getInsts]] != [dict size $start_cells]} {
    error "eco: instances changed: [lrange $changed 0 9]"
}

# No net with upper-layer wiring gains or loses a pin
set touched_held {}
dict for {name entry} $touched {
    if {[is_held [lindex $entry 0]]} {
        lappend touched_held "$name ([lindex $entry 1])"
    }
}
if {[llength $touched_held]} {
    error "eco: nets with wiring on via3 or above would be rerouted: [join $touched_held {, }]"
}

dict for {name entry} $touched {
    set wire [[lindex $entry 0] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}

# ----------------------------------------------------------------------
# Outputs
# ----------------------------------------------------------------------

write_def $build_dir/6_eco_connect.def

# The net list names the nets as the DEF does
set channel [open $build_dir/reports/eco_nets.txt w]
foreach name [lsort [dict keys $touched]] {
    puts $channel [[lindex [dict get $touched $name] 0] getName]
}
close $channel

set channel [open $build_dir/reports/eco_mapping.rpt w]
puts $channel "Patch gates on spare cells\n"
puts $channel [format "%-40s %-6s %-18s %7s %9s %9s  %s" Gate Kind Spare Cluster "X (um)" "Y (um)" "Nets by pin"]
set kinds [dict create]
set clusters [dict create]
foreach {name sibling_name d_reference} $eco_regs {
    set inst [dict get $reg_spare $name]
    lassign [$inst getLocation] x y
    set pins {}
    foreach pin {D RESET_B CLK Q} {
        lappend pins "$pin=[net_name [[$inst findITerm $pin] getNet]]"
    }
    puts $channel [format "%-40s %-6s %-18s %7s %9s %9s  %s" $name flop [$inst getName] [spare_cluster $inst] \
        [um $x] [um $y] [join $pins "  "]]
    dict incr kinds flop
    dict incr clusters [spare_cluster $inst]
}
foreach {name kind connections} $eco_gates {
    set inst [dict get $gate_spare $name]
    lassign [$inst getLocation] x y
    set pins {}
    foreach {pin reference} $connections {
        lappend pins "$pin=[net_name [[$inst findITerm $pin] getNet]]"
    }
    puts $channel [format "%-40s %-6s %-18s %7s %9s %9s  %s" $name $kind [$inst getName] [spare_cluster $inst] \
        [um $x] [um $y] [join $pins "  "]]
    dict incr kinds $kind
    dict incr clusters [spare_cluster $inst]
}

puts $channel "\nBase pins moved to patch nets\n"
puts $channel [format "%-52s %-4s %s" Instance Pin Net]
foreach {inst_name pin reference} $eco_pins {
    puts $channel [format "%-52s %-4s %s" $inst_name $pin [net_name [[[find_inst $inst_name] findITerm $pin] getNet]]]
}

puts $channel "\nSpares used by kind\n"
foreach kind [lsort [dict keys $kinds]] {
    puts $channel [format "%-8s %4d of %4d free" $kind [dict get $kinds $kind] [llength [dict get $free $kind]]]
}
puts $channel "\nSpares used by cluster\n"
foreach cluster [lsort -integer [dict keys $clusters]] {
    puts $channel [format "cluster %-4s %4d" $cluster [dict get $clusters $cluster]]
}

set labels {new "new" read "base, gains a load" loses "loses a load"}
puts $channel "\nNets rerouted\n"
puts $channel [format "%-44s %s" Net Category]
set totals [dict create new 0 read 0 loses 0]
foreach category {new read loses} {
    foreach name [lsort [dict keys $touched]] {
        if {[lindex [dict get $touched $name] 1] eq $category} {
            puts $channel [format "%-44s %s" $name [dict get $labels $category]]
            dict incr totals $category
        }
    }
}
puts $channel ""
foreach category {new read loses} {
    puts $channel [format "%-44s %4d" [dict get $labels $category] [dict get $totals $category]]
}
puts $channel [format "%-44s %4d" "nets rerouted" [dict size $touched]]
close $channel
puts [read [set channel [open $build_dir/reports/eco_mapping.rpt]]]
close $channel

# ----------------------------------------------------------------------
# Early timing
# ----------------------------------------------------------------------

# Placement estimates on the connected design, before the changed nets
# are routed: every path through a used spare, setup at the slow corner
# and hold at the fast one.
estimate_parasitics -placement

set setup_scene flow_$slow_corner
set hold_scene  flow_$fast_corner
set channel [open $build_dir/reports/eco_timing.rpt w]
puts $channel [format "%-40s %-18s %-4s %11s %11s" Gate Spare Pin "Setup (ns)" "Hold (ns)"]
set worst_setup inf
set worst_hold  inf
set spares [concat [lmap {name sibling reference} $eco_regs {list $name [dict get $reg_spare $name] D}] \
                   [lmap {name kind connections} $eco_gates {list $name [dict get $gate_spare $name] [expr {$kind eq "mux2" ? "X" : "Y"}]}]]
foreach entry $spares {
    lassign $entry name inst pin
    set through [get_pins [$inst getName]/$pin]
    set setup [get_property [lindex [find_timing_paths -through $through -path_delay max -scene $setup_scene] 0] slack]
    set hold  [get_property [lindex [find_timing_paths -through $through -path_delay min -scene $hold_scene] 0] slack]
    puts $channel [format "%-40s %-18s %-4s %11.3f %11.3f" $name [$inst getName] $pin $setup $hold]
    set worst_setup [expr {min($worst_setup, $setup)}]
    set worst_hold  [expr {min($worst_hold, $hold)}]
}
puts $channel [format "\n%-64s %11.3f %11.3f" "worst, $setup_scene and $hold_scene" $worst_setup $worst_hold]

# Slew and capacitance limits on the pins of the touched nets
set touched_pins [dict create]
dict for {name entry} $touched {
    foreach iterm [[lindex $entry 0] getITerms] {
        dict set touched_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName] 1
    }
}
report_check_types -max_slew -max_capacitance -violators > $build_dir/reports/eco_limits.rpt
set limits {}
foreach line [split [read [set limits_channel [open $build_dir/reports/eco_limits.rpt]]] \n] {
    if {[regexp {^\s*(\S+)\s+\S+\s+\S+\s+(-\S+) \(VIOLATED\)} $line -> pin slack] && [dict exists $touched_pins $pin]} {
        lappend limits "$pin $slack"
    }
}
close $limits_channel
puts $channel "\nslew and capacitance misses on touched nets: [llength $limits]"
foreach miss $limits {
    puts $channel "  $miss"
}
close $channel
puts [read [set channel [open $build_dir/reports/eco_timing.rpt]]]
close $channel

# A miss here is mended before routing: setup by other clusters, hold by
# spare buffers or inverter pairs in the path.
if {$worst_setup < 0 || $worst_hold < 0 || [llength $limits]} {
    error "eco: the paths through the spares miss their timing or limits by placement estimates,\
        see $build_dir/reports/eco_timing.rpt"
}
