# ----------------------------------------------------------------------
# check_floorplan.tcl   Placed layout against floorplan and scan targets
# ----------------------------------------------------------------------
# Usage: LEVEL=tse_top DEF=build/tse_top/2_place.def openroad -exit -no_splash tests/check_floorplan.tcl
#
# A miss listed in signoff/pending under check_floorplan.LEVEL.ITEM is
# reported as pending and does not fail the run.

set level $::env(LEVEL)
set def   $::env(DEF)

source flow/$level/setup.tcl

set passed  0
set failed  0
set pending {}
if {[file exists signoff/pending]} {
    foreach line [split [read [set channel [open signoff/pending]]] "\n"] {
        if {[regexp {^(check_floorplan\.\S+)} $line -> key]} {
            lappend pending $key
        }
    }
    close $channel
}

proc result {item ok detail} {
    global level passed failed pending
    set key check_floorplan.$level.$item
    if {$ok} {
        puts [format "PASS     %-28s %s" $item $detail]
        incr passed
    } elseif {$key in $pending} {
        puts [format "PENDING  %-28s %s" $item $detail]
        incr passed
    } else {
        puts [format "FAIL     %-28s %s" $item $detail]
        incr failed
    }
}

# ----------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------

set platform_dir $::env(FLOW_HOME)/platforms/sky130hd
read_lef $platform_dir/lef/sky130_fd_sc_hd.tlef
read_lef $platform_dir/lef/sky130_fd_sc_hd_merged.lef
foreach {name views} $macros {
    read_lef [dict get $views lef]
}
read_def $def

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

proc microns {value} {
    global dbu
    expr {double($value) / $dbu}
}

# Box of a rectangle, an instance, a row or a port, in microns
proc rect_of {box} {
    lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {microns $value}
}
proc box_of {object} {
    rect_of [$object getBBox]
}

proc area_of {box} {
    lassign $box left bottom right top
    expr {($right - $left) * ($top - $bottom)}
}

proc overlap {a b} {
    lassign $a al ab ar at
    lassign $b bl bb br bt
    expr {$al < $br && $bl < $ar && $ab < $bt && $bb < $at}
}

set core [rect_of [$block getCoreArea]]
set die  [rect_of [$block getDieArea]]
lassign $core core_left core_bottom core_right core_top
lassign $die die_left die_bottom die_right die_top

set blocks {}
set cells  {}
set logic_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        lappend blocks $inst
    } elseif {[$master isCore]} {
        lappend cells $inst
        if {[$master getType] ni {CORE_WELLTAP CORE_SPACER}} {
            set logic_area [expr {$logic_area + [area_of [box_of $inst]]}]
        }
    }
}

# Face of a box that a point lies on, or the nearest one
proc face_of {box x y} {
    lassign $box left bottom right top
    set distances [list [expr {abs($y - $top)}] north [expr {abs($y - $bottom)}] south \
        [expr {abs($x - $left)}] west [expr {abs($x - $right)}] east]
    lindex [lsort -real -stride 2 -index 0 $distances] 1
}

# Faces of an instance that carry its pins whose names match the pattern
proc pin_faces {inst pattern {connected 0}} {
    set faces {}
    foreach iterm [$inst getITerms] {
        if {![string match $pattern [[$iterm getMTerm] getName]]} {
            continue
        }
        if {$connected && [$iterm getNet] eq "NULL"} {
            continue
        }
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
            continue
        }
        set box [$iterm getBBox]
        set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
        set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
        lappend faces [face_of [box_of $inst] $x $y]
    }
    lsort -unique $faces
}

# Faces of the die that carry the ports whose names match the pattern
proc port_faces {pattern} {
    global die block
    set faces {}
    foreach bterm [$block getBTerms] {
        if {![string match $pattern [$bterm getName]] || [[$bterm getNet] getSigType] in {POWER GROUND}} {
            continue
        }
        lassign [box_of $bterm] left bottom right top
        lappend faces [face_of $die [expr {($left + $right) / 2}] [expr {($bottom + $top) / 2}]]
    }
    lsort -unique $faces
}

# ----------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------

# What a net reaches through cells of one input, which are buffers,
# inverters and delay cells: flops
# by their scan input (SCD), and output ports
proc scan_loads {net} {
    set loads {flops {} ports {}}
    set nets  [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} {
                dict lappend loads ports [$bterm getName]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "SCD"} {
                dict lappend loads flops $inst
                continue
            }
            set inputs  [lmap other [$inst getITerms] {expr {[$other isInputSignal] ? $other : [continue]}}]
            set outputs [lmap other [$inst getITerms] {expr {[$other isOutputSignal] ? $other : [continue]}}]
            if {[llength $inputs] == 1 && [llength $outputs] == 1 && [[lindex $outputs 0] getNet] ne "NULL"} {
                lappend nets [[lindex $outputs 0] getNet]
            }
        }
    }
    return $loads
}

# The chain from a scan input port, flop by flop through SCD and Q, to
# the port it ends on
proc trace_chain {port} {
    global block
    set net   [[$block findBTerm $port] getNet]
    set flops {}
    while {$net ne "NULL" && [llength $flops] < 5000} {
        set loads [scan_loads $net]
        set scan  [dict get $loads flops]
        set ports [lsearch -all -inline -glob [dict get $loads ports] test_scan_out*]
        if {[llength $scan] == 0 && [llength $ports] == 1} {
            return [list $flops [lindex $ports 0]]
        }
        if {[llength $scan] != 1} {
            return [list $flops ""]
        }
        lappend flops [lindex $scan 0]
        set net [[[lindex $scan 0] findITerm Q] getNet]
    }
    list $flops ""
}

# The clock port behind a flop, through buffers, inverters and clock gates
proc clock_port {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set input "NULL"
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                foreach name {CLK A} {
                    if {[set found [[$iterm getInst] findITerm $name]] ne "NULL"} {
                        set input $found
                        break
                    }
                }
            }
        }
        if {$input eq "NULL"} {
            return ""
        }
        set net [$input getNet]
    }
    return ""
}

proc check_chains {domains max_length not_last} {
    global chained_spares
    set lengths {}
    set count 0
    set chained_spares {}
    foreach domain $domains {
        set index [llength $lengths]
        lassign [trace_chain test_scan_in\[$index\]] flops end
        set clocks [lsort -unique [lmap flop $flops {clock_port $flop}]]
        set last   [expr {[llength $flops] ? [[lindex $flops end] getName] : ""}]
        set barred 0
        foreach pattern $not_last {
            if {[string match $pattern $last]} {
                set barred 1
            }
        }
        set ok [expr {[llength $flops] > 0 && [llength $flops] <= $max_length && $end eq "test_scan_out\[$index\]"
            && $clocks eq [list $domain] && !$barred}]
        result chain_$index $ok [format "%d flops on %s, ends at %s, last flop %s" \
            [llength $flops] [join $clocks ,] [expr {$end eq "" ? "no port" : $end}] $last]
        lappend lengths [llength $flops]
        lappend chained_spares [llength [lsearch -all -glob [lmap flop $flops {$flop getName}] spare_*]]
        incr count $ok
    }
    result chain_count [expr {$count == 8 && [llength $domains] == 8}] \
        "[llength $domains] chains planned, $count complete, lengths [join $lengths { }]"
}

# ----------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------

set limits [read [set channel [open signoff/$level.limits.toml]]]
close $channel
regexp {top_layer\s*=\s*"(\w+)"} $limits -> limit_layer
result route_layers [expr {$min_route_layer eq "met1" && $max_route_layer eq $limit_layer}] \
    "signals on $min_route_layer to $max_route_layer, limit $limit_layer"

set highest 0
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [$box getTechLayer]
            if {[[$bterm getNet] getSigType] ni {POWER GROUND}} {
                set highest [expr {max($highest, [$layer getRoutingLevel])}]
            }
        }
    }
}
set allowed [[[ord::get_db_tech] findLayer $max_route_layer] getRoutingLevel]
result pin_layers [expr {$highest > 0 && $highest <= $allowed}] "signal pins up to routing level $highest"

result scan_settings [expr {[llength $scan_chain_domains] == 8 && $scan_max_length <= 600}] \
    "[llength $scan_chain_domains] chains of at most $scan_max_length flops"

# ----------------------------------------------------------------------
# Engine partition
# ----------------------------------------------------------------------

if {$level eq "tse_engine"} {
    set core_area [area_of $core]
    set utilization [expr {100.0 * $logic_area / $core_area}]
    result utilization [expr {abs($utilization - 50.0) <= 5.0}] \
        [format "%.1f%% of the core, target 50%%" $utilization]
    result die_ratio [expr {$die_top > $die_right}] \
        [format "%.1f x %.1f um, taller than wide for the engine row" $die_right $die_top]

    result sample_pins [expr {[port_faces sample_*] eq "north"}] "sample_ on [port_faces sample_*]"
    result hit_pins    [expr {[port_faces hit_*] eq "south"}]    "hit_ on [port_faces hit_*]"
    result clock_pin   [expr {[port_faces clk] eq "south"}]      "clk on [port_faces clk]"

    set supply_layers {}
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            foreach bterm [$net getBTerms] {
                foreach bpin [$bterm getBPins] {
                    foreach box [$bpin getBoxes] {
                        lappend supply_layers [[$box getTechLayer] getName]
                    }
                }
            }
        }
    }
    set supply_layers [lsort -unique $supply_layers]
    result supply_pins [expr {$supply_layers eq $max_route_layer}] "supply pins on [join $supply_layers ,]"

    check_chains $scan_chain_domains $scan_max_length $scan_not_last
}

# ----------------------------------------------------------------------
# Top level
# ----------------------------------------------------------------------

if {$level eq "tse_top"} {
    set width  [expr {$die_right - $die_left}]
    set height [expr {$die_top - $die_bottom}]
    result die_ratio [expr {abs($width / $height - 1.5) < 0.01}] \
        [format "%.2f x %.2f um, %.3f:1" $width $height [expr {$width / $height}]]

    # Macros by role
    set srams   {}
    set engines {}
    foreach inst $blocks {
        set name [$inst getName]
        if {[string match u_engine* $name]} {
            lappend engines $inst
        } elseif {[string match {u_*bank*} $name] || [string match u_checkpoint_table* $name]} {
            lappend srams $inst
        }
    }
    set engines [lsort -command {apply {{a b} {expr {[lindex [box_of $a] 0] < [lindex [box_of $b] 0] ? -1 : 1}}}} $engines]
    result macro_count [expr {[llength $srams] == 7 && [llength $engines] == 4 && [llength $blocks] == 11}] \
        "[llength $srams] SRAMs, [llength $engines] engines"

    set outside {}
    set overlapping {}
    foreach inst $blocks {
        lassign [box_of $inst] left bottom right top
        if {$left < $core_left || $bottom < $core_bottom || $right > $core_right || $top > $core_top
            || [$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            lappend outside [$inst getName]
        }
        foreach other $blocks {
            if {$other ne $inst && [overlap [box_of $inst] [box_of $other]]} {
                lappend overlapping [$inst getName]
            }
        }
    }
    result macros_legal [expr {![llength $outside] && ![llength $overlapping]}] \
        "outside or unfixed: [llength $outside], overlapping: [llength $overlapping]"

    # Engine row and the channels around it
    set row_bottom [lindex [box_of [lindex $engines 0]] 1]
    set row_top    [lindex [box_of [lindex $engines 0]] 3]
    set gaps {}
    foreach left [lrange $engines 0 end-1] right [lrange $engines 1 end] {
        lappend gaps [format %.2f [expr {[lindex [box_of $right] 0] - [lindex [box_of $left] 2]}]]
    }
    result engine_channels [expr {[tcl::mathfunc::max {*}$gaps] <= 30.0 && [tcl::mathfunc::min {*}$gaps] > 0.0}] \
        "channels [join $gaps { }] um, at most 30"

    # SRAM spacing: their halos touch at most, 20 um between any two
    set closest 1e9
    foreach inst $srams {
        foreach other $srams {
            if {$other eq $inst} {
                continue
            }
            lassign [box_of $inst] al ab ar at
            lassign [box_of $other] bl bb br bt
            set dx [expr {max($bl - $ar, $al - $br, 0.0)}]
            set dy [expr {max($bb - $at, $ab - $bt, 0.0)}]
            set closest [expr {min($closest, max($dx, $dy))}]
        }
    }
    result sram_spacing [expr {$closest >= 20.0 - 0.005}] [format "closest pair %.2f um apart, at least 20" $closest]

    # Port 1 of every SRAM faces the engine row, down from the north row and
    # up from the south row, so that its output registers stand in a
    # channel.
    set wrong {}
    foreach inst $srams {
        lassign [box_of $inst] left bottom right top
        if {$bottom >= $row_top} {
            set toward south
        } elseif {$top <= $row_bottom} {
            set toward north
        } else {
            lappend wrong "[$inst getName] in the engine row"
            continue
        }
        set pins dout1*
        if {[pin_faces $inst $pins] ne $toward} {
            lappend wrong "[$inst getName] [string trimright $pins *] [pin_faces $inst $pins]"
        }
    }
    result sram_orientation [expr {![llength $wrong]}] \
        [expr {[llength $wrong] ? "ports misplaced: [join $wrong {, }]" : "port 1 of every SRAM toward the engine row"}]

    # Engines: samples toward the crossbar channel, hits toward the dispatcher
    set wrong {}
    foreach inst $engines {
        if {[pin_faces $inst sample_*] ne "north" || [pin_faces $inst hit_*] ne "south"} {
            lappend wrong "[$inst getName] sample_ [pin_faces $inst sample_*] hit_ [pin_faces $inst hit_*]"
        }
    }
    result engine_orientation [expr {![llength $wrong]}] \
        [expr {[llength $wrong] ? [join $wrong {, }] : "sample_ north, hit_ south on every engine"}]

    # A face with used pins keeps a routing gap free of cells to the core
    # edge, and a face flush with the edge has no used pins.
    set wrong {}
    foreach inst $srams {
        lassign [box_of $inst] left bottom right top
        set used [pin_faces $inst * 1]
        foreach face {north south west east} gap [list [expr {$core_top - $top}] [expr {$bottom - $core_bottom}] \
                [expr {$left - $core_left}] [expr {$core_right - $right}]] {
            if {$face ni $used} {
                continue
            }
            if {$gap < 15.0} {
                lappend wrong "[$inst getName] $face [format %.1f $gap] um"
            }
        }
    }
    result edge_gaps [expr {![llength $wrong]}] \
        [expr {[llength $wrong] ? "used faces too near the edge: [join $wrong {, }]" : "every used face at least 15 um from the core edge"}]

    # Keep-outs: no cell within 10 um of an SRAM, within 5 um of an engine,
    # in a channel between engines, or in an SRAM's gap to the core edge
    # where less than 10 um of rows remain beyond the halo.
    set keep_outs {}
    foreach inst $srams {
        lassign [box_of $inst] left bottom right top
        set keep [list [expr {$left - 10}] [expr {$bottom - 10}] [expr {$right + 10}] [expr {$top + 10}]]
        if {$core_top - $top < 20.0} {
            lset keep 3 $core_top
        }
        if {$bottom - $core_bottom < 20.0} {
            lset keep 1 $core_bottom
        }
        if {$core_right - $right < 20.0} {
            lset keep 2 $core_right
        }
        if {$left - $core_left < 20.0} {
            lset keep 0 $core_left
        }
        lappend keep_outs $keep
    }
    foreach inst $engines {
        lassign [box_of $inst] left bottom right top
        lappend keep_outs [list [expr {$left - 5}] [expr {$bottom - 5}] [expr {$right + 5}] [expr {$top + 5}]]
    }
    foreach left [lrange $engines 0 end-1] right [lrange $engines 1 end] {
        lappend keep_outs [list [lindex [box_of $left] 2] $row_bottom [lindex [box_of $right] 0] $row_top]
    }
    set intruders {}
    foreach inst $cells {
        if {[[$inst getMaster] getType] in {CORE_WELLTAP CORE_SPACER}} {
            continue
        }
        set box [box_of $inst]
        foreach keep $keep_outs {
            if {[overlap $box $keep]} {
                lappend intruders [format "%s at %.1f %.1f" [$inst getName] {*}[lrange $box 0 1]]
                break
            }
        }
    }
    result keep_outs [expr {![llength $intruders]}] \
        "[llength $intruders] cells inside halos, gaps or engine channels [lrange $intruders 0 2]"

    # Placeable area: the rows left after the keep-outs are cut out
    set placeable 0.0
    foreach row [$block getRows] {
        set placeable [expr {$placeable + [area_of [box_of $row]]}]
    }
    set utilization [expr {100.0 * $logic_area / $placeable}]
    result utilization [expr {abs($utilization - 45.0) <= 5.0}] \
        [format "%.1f%% of %.0f um2 placeable, target 45%%" $utilization $placeable]

    # Ports: link west, register port and test south, clocks and resets
    # south within 200 um of the middle
    result trace_pins [expr {[port_faces trace_*] eq "west"}] "trace_ on [port_faces trace_*]"
    result reg_pins   [expr {[port_faces reg_*] eq "south"}]  "reg_ on [port_faces reg_*]"
    result test_pins  [expr {[port_faces test_*] eq "south"}] "test_ on [port_faces test_*]"
    set middle [expr {($die_left + $die_right) / 2}]
    set far 0.0
    foreach port {clk host_clk rst_n host_rst_n} {
        lassign [box_of [$block findBTerm $port]] left bottom right top
        set far [expr {max($far, abs(($left + $right) / 2 - $middle))}]
    }
    result clock_pins [expr {[port_faces clk] eq "south" && [port_faces host_clk] eq "south" && $far <= 200.0}] \
        [format "clocks and resets on the south edge, at most %.0f um from the middle" $far]

    check_chains $scan_chain_domains $scan_max_length $scan_not_last
}

# ----------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------

# The plan of the specification: the cells of one cluster, the clusters
# of each level, the reach, the flop reach, the fewest spare flops of each
# level, and the regions that each need a cluster within the reach. A
# cluster holds its flops only where a register of its clock lies within
# the flop reach as placed. The flow decides at 60 um on the first
# placement, which leaves 40 um for the registers' moves after it.
set plan_flops {flop sky130_fd_sc_hd__sdfrtp_1 2}
set plan_mix {
    nand2  sky130_fd_sc_hd__nand2_2   5
    nor2   sky130_fd_sc_hd__nor2_4    2
    inv    sky130_fd_sc_hd__inv_2     3
    mux2   sky130_fd_sc_hd__mux2_2    1
    a21oi  sky130_fd_sc_hd__a21oi_4   1
    o21ai  sky130_fd_sc_hd__o21ai_4   1
    buf    sky130_fd_sc_hd__buf_4     1
    tie    sky130_fd_sc_hd__conb_1    1
}
set plan_clusters    [dict get {tse_engine 8 tse_top 60} $level]
set plan_reach       310.0
set plan_flop_reach  100.0
set plan_least_flops [dict get {tse_engine 16 tse_top 24} $level]
set plan_regions  [dict get {
    tse_engine {
        comparators    {g_comparator*.u_comparator.*}
        sequencer      {u_sequencer.*}
    }
    tse_top {
        register_block {u_register_block.*}
        dispatcher     {u_dispatcher.*}
        bank_control   {u_bank_control.*}
        bist           {u_bist.*}
        crossbar       {u_crossbar.*}
        trace_writer   {u_trace_writer.*}
    }
} $level]

# The region where function changes land, the spacing of its clusters,
# and the spares that the change of release 1.3 took there
set plan_dense [dict create tse_top {register_block {u_register_block.*} 75.0}]
set plan_patch {nand2 13 inv 6 mux2 1 flop 2}

# Spare cells by cluster and kind, from their names
set clusters [dict create]
set spares   {}
foreach inst $cells {
    if {[regexp {^spare_([0-9]+)_([a-z0-9]+)_([0-9]+)$} [$inst getName] -> index kind number]} {
        dict lappend clusters $index $inst
        lappend spares $inst
    }
}

# Count and mix
set wrong {}
foreach index [lsort -integer [dict keys $clusters]] {
    set found {}
    foreach inst [dict get $clusters $index] {
        regexp {^spare_[0-9]+_([a-z0-9]+)_} [$inst getName] -> kind
        lappend found "$kind [[$inst getMaster] getName]"
    }
    set wanted {}
    foreach {kind master count} $plan_mix {
        lappend wanted {*}[lrepeat $count "$kind $master"]
    }
    set with_flops $wanted
    lassign $plan_flops kind master count
    lappend with_flops {*}[lrepeat $count "$kind $master"]
    if {[lsort $found] ni [list [lsort $wanted] [lsort $with_flops]]} {
        lappend wrong $index
    }
}
# Clusters beyond the plan are those that the dense region added after
# the chains were stitched, so they hold no flops.
set per_cluster [tcl::mathop::+ {*}[lmap {kind master count} $plan_mix {set count}]]
set numbered {}
for {set index 0} {$index < max($plan_clusters, [dict size $clusters])} {incr index} {
    lappend numbered $index
}
set spare_flops [lsearch -all -inline -glob [lmap inst $spares {$inst getName}] spare_*_flop_*]
set late_flops  [lmap name $spare_flops {
    expr {[regexp {^spare_([0-9]+)_} $name -> index] && $index >= $plan_clusters ? $name : [continue]}}]
result spare_cells [expr {[lsort -integer [dict keys $clusters]] eq $numbered && ![llength $wrong] && ![llength $late_flops]
    && [llength $spares] - [llength $spare_flops] == [dict size $clusters] * $per_cluster}] \
    [format "%d gates and ties in %d clusters, plan %d and %d added, %d each%s" [expr {[llength $spares] - [llength $spare_flops]}] \
        [dict size $clusters] $plan_clusters [expr {max(0, [dict size $clusters] - $plan_clusters)}] $per_cluster \
        [expr {[llength $wrong] ? ", mix differs in [lrange $wrong 0 4]" : ""}][expr {[llength $late_flops] ? ", flops in added clusters" : ""}]]

set loose [lmap inst $spares {expr {[$inst getPlacementStatus] in {FIRM LOCKED} ? [continue] : [$inst getName]}}]
result spare_fixed [expr {[llength $spares] && ![llength $loose]}] \
    "[expr {[llength $spares] - [llength $loose]}] of [llength $spares] fixed [lrange $loose 0 2]"

# Ties: every gate input on the cluster's LO, flops with D on LO and
# RESET_B on HI, gate outputs open
proc tie_output {net} {
    if {$net eq "NULL"} {
        return ""
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match *conb* [[[$iterm getInst] getMaster] getName]]} {
            return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
    }
    return ""
}

# After a metal-only change (SPARES_USED=1) a spare is in use when its
# output drives a load, or for a flop when D has left the tie. Such a
# spare must have every input on a net and its output loaded.
set spare_eco [expr {[info exists ::env(SPARES_USED)] && $::env(SPARES_USED)}]

proc spare_in_use {inst low} {
    set master [$inst getMaster]
    if {[$master findMTerm SCD] ne "NULL"} {
        return [expr {[tie_output [[$inst findITerm D] getNet]] ne $low}]
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return 1
        }
    }
    return 0
}

set untied {}
set pins 0
set used [dict create]
set unfit {}
foreach index [dict keys $clusters] {
    set low  spare_${index}_tie_1/LO
    set high spare_${index}_tie_1/HI
    foreach inst [dict get $clusters $index] {
        set master [$inst getMaster]
        if {[string match *conb* [$master getName]]} {
            continue
        }
        set flop [expr {[$master findMTerm SCD] ne "NULL"}]
        if {$spare_eco && [spare_in_use $inst $low]} {
            dict lappend used $index $inst
            foreach iterm [$inst getITerms] {
                if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
                    continue
                }
                set net [$iterm getNet]
                if {$net eq "NULL"} {
                    lappend unfit [$inst getName]/[[$iterm getMTerm] getName]
                } elseif {[$iterm isOutputSignal] && [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
                    lappend unfit [$inst getName]/[[$iterm getMTerm] getName]
                }
            }
            continue
        }
        foreach iterm [$inst getITerms] {
            set pin [[$iterm getMTerm] getName]
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
                continue
            }
            if {$flop && $pin eq "Q"} {
                continue
            } elseif {$flop} {
                set wanted [dict get [list D $low RESET_B $high CLK {} SCD {} SCE {}] $pin]
            } elseif {[$iterm isInputSignal]} {
                set wanted $low
            } else {
                set wanted open
            }
            set tie [tie_output [$iterm getNet]]
            if {$wanted eq "open"} {
                set ok [expr {[$iterm getNet] eq "NULL"}]
            } elseif {$wanted ne ""} {
                set ok [expr {$tie eq $wanted}]
                incr pins
            } else {
                set ok [expr {[$iterm getNet] ne "NULL"}]
            }
            if {!$ok} {
                lappend untied [$inst getName]/$pin
            }
        }
    }
}
result spare_ties [expr {$pins > 0 && ![llength $untied]}] \
    "$pins inputs on their cluster's tie cell, [llength $untied] wrong [lrange $untied 0 2]"

# Spares in use and the inventory left, by cluster and kind
if {$spare_eco} {
    set kinds [lmap {kind master count} [concat $plan_mix $plan_flops] {expr {$kind eq "tie" ? [continue] : $kind}}]
    set used_kinds [dict create]
    dict for {index insts} $used {
        foreach inst $insts {
            regexp {^spare_[0-9]+_([a-z0-9]+)_} [$inst getName] -> kind
            dict incr used_kinds $kind
        }
    }
    set total_used [tcl::mathop::+ 0 {*}[dict values $used_kinds]]
    result spare_use [expr {$total_used > 0 && ![llength $unfit]}] \
        [format "%d spares in use in %d clusters (%s), %d with an open pin%s" $total_used [dict size $used] \
            [join [lmap kind $kinds {expr {[dict exists $used_kinds $kind] ? "$kind [dict get $used_kinds $kind]" : [continue]}}] {, }] \
            [llength $unfit] [expr {[llength $unfit] ? " [lrange $unfit 0 3]" : ""}]]
}

# Cluster centres, the middle of the box around each cluster's cells
set centres {}
foreach index [lsort -integer [dict keys $clusters]] {
    set boxes [lmap inst [dict get $clusters $index] {box_of $inst}]
    lappend centres [list \
        [expr {([tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 0}]] + [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 2}]]) / 2}] \
        [expr {([tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 1}]] + [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 3}]]) / 2}]]
}

proc nearest_cluster {x y {among {}}} {
    global centres
    if {![llength $among]} {
        set among $centres
    }
    set best 1e12
    foreach centre $among {
        set best [expr {min($best, abs($x - [lindex $centre 0]) + abs($y - [lindex $centre 1]))}]
    }
    return $best
}

# Regions: the centroid of each region's cells within reach of a cluster
set far {}
set worst 0.0
foreach {region patterns} $plan_regions {
    set points {}
    foreach inst $cells {
        foreach pattern $patterns {
            if {[string match $pattern [$inst getName]]} {
                lassign [box_of $inst] left bottom right top
                lappend points [list [expr {($left + $right) / 2}] [expr {($bottom + $top) / 2}]]
                break
            }
        }
    }
    if {![llength $points] || ![llength $centres]} {
        lappend far "$region (no cells or no clusters)"
        continue
    }
    set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
    set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]

    # A region that spreads around a block can have its centroid over the
    # block, so the centroid counts at the nearest point of a row.
    set best {}
    foreach row [$block getRows] {
        lassign [rect_of [$row getBBox]] left bottom right top
        set row_x [expr {min(max($x, $left), $right)}]
        set row_y [expr {($bottom + $top) / 2}]
        set gap   [expr {abs($row_x - $x) + abs($row_y - $y)}]
        if {$best eq {} || $gap < [lindex $best 0]} {
            set best [list $gap $row_x $row_y]
        }
    }
    lassign $best gap x y
    set distance [nearest_cluster $x $y]
    set worst [expr {max($worst, $distance)}]
    if {$distance > $plan_reach} {
        lappend far [format "%s %.0f um" $region $distance]
    }
}
result spare_regions [expr {![llength $far]}] \
    [format "%d regions, farthest centroid %.1f um from a cluster, reach %.0f um%s" [expr {[llength $plan_regions] / 2}] \
        $worst $plan_reach [expr {[llength $far] ? ", beyond: [join $far {, }]" : ""}]]

# Coverage: the farthest row site from its nearest cluster. Along a row
# the distance to one centre is a V of slope one, so the farthest point
# is a row end or a crossing of two neighbouring V's of the lower
# envelope, which is exact in a few candidates per row.
proc farthest_site {among} {
    global block
    set farthest {-1 0 0}
    foreach row [$block getRows] {
        lassign [box_of $row] left bottom right top
        set y [expr {($bottom + $top) / 2}]
        set envelope {}
        foreach shape [lsort -real -index 0 [lmap centre $among {list [lindex $centre 0] [expr {abs([lindex $centre 1] - $y)}]}]] {
            lassign $shape x floor
            while {[llength $envelope] && [lindex $envelope end 1] >= $floor + $x - [lindex $envelope end 0]} {
                set envelope [lrange $envelope 0 end-1]
            }
            if {![llength $envelope] || $floor < [lindex $envelope end 1] + $x - [lindex $envelope end 0]} {
                lappend envelope $shape
            }
        }
        set candidates [list $left $right]
        foreach one [lrange $envelope 0 end-1] other [lrange $envelope 1 end] {
            set crossing [expr {([lindex $one 0] - [lindex $one 1] + [lindex $other 0] + [lindex $other 1]) / 2}]
            if {$crossing > $left && $crossing < $right} {
                lappend candidates $crossing
            }
        }
        foreach x $candidates {
            set distance [nearest_cluster $x $y $among]
            if {$distance > [lindex $farthest 0]} {
                set farthest [list $distance $x $y]
            }
        }
    }
    return $farthest
}
set farthest [farthest_site $centres]

result spare_reach [expr {[llength $centres] && [lindex $farthest 0] <= $plan_reach}] \
    [format "farthest row site %.1f um from a cluster, at %.1f %.1f um, reach %.0f um" {*}$farthest $plan_reach]

# Dense region: every register within the spacing of a cluster, and
# the clusters within the spacing holding the spares of two changes of
# release 1.3. After one such change, which takes its spares from the
# clusters nearest the region's centroid, every row site still lies
# within the reach of a cluster with its full mix.
if {[dict exists $plan_dense $level]} {
    lassign [dict get $plan_dense $level] region patterns spacing
    set indices [lsort -integer [dict keys $clusters]]

    # Channel mouths between side by side blocks, where no cluster may
    # stand: 60 um to either side of the gap and 120 um into and out of
    # the row at each edge. Registers there are left out.
    set blocks [lmap inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        box_of $inst
    }]
    set mouths {}
    foreach one $blocks {
        foreach other $blocks {
            lassign $one left bottom right top
            lassign $other other_left other_bottom other_right other_top
            set gap [expr {$other_left - $right}]
            if {$gap <= 0 || $gap > 40.0 || $other_bottom >= $top || $bottom >= $other_top} {
                continue
            }
            foreach edge [list [expr {max($bottom, $other_bottom)}] [expr {min($top, $other_top)}]] {
                lappend mouths [list [expr {$right - 60.0}] [expr {$edge - 120.0}] \
                    [expr {$other_left + 60.0}] [expr {$edge + 120.0}]]
            }
        }
    }

    set registers {}
    set in_mouths 0
    foreach inst $cells {
        if {[[$inst getMaster] findMTerm SCD] eq "NULL"} {
            continue
        }
        foreach pattern $patterns {
            if {[string match $pattern [$inst getName]]} {
                lassign [box_of $inst] left bottom right top
                set x [expr {($left + $right) / 2}]
                set y [expr {($bottom + $top) / 2}]
                set inside 0
                foreach mouth $mouths {
                    lassign $mouth mouth_left mouth_bottom mouth_right mouth_top
                    if {$x >= $mouth_left && $x <= $mouth_right && $y >= $mouth_bottom && $y <= $mouth_top} {
                        set inside 1
                    }
                }
                if {$inside} {
                    incr in_mouths
                } else {
                    lappend registers [list $x $y]
                }
                break
            }
        }
    }
    set serving  {}
    set open     0
    set farthest 0.0
    foreach register $registers {
        lassign $register x y
        set nearest 1e12
        foreach index $indices centre $centres {
            set distance [expr {abs([lindex $centre 0] - $x) + abs([lindex $centre 1] - $y)}]
            if {$distance <= $spacing && $index ni $serving} {
                lappend serving $index
            }
            set nearest [expr {min($nearest, $distance)}]
        }
        set farthest [expr {max($farthest, $nearest)}]
        if {$nearest > $spacing} {
            incr open
        }
    }

    proc kind_counts {insts} {
        set counts [dict create]
        foreach inst $insts {
            regexp {^spare_[0-9]+_([a-z0-9]+)_} [$inst getName] -> kind
            dict incr counts $kind
        }
        return $counts
    }
    # The clock that reaches a flop's CLK pin through buffers and
    # inverters: a port name, or gated behind a clock gate
    proc clock_source {inst} {
        set net [[$inst findITerm CLK] getNet]
        for {set depth 0} {$net ne "NULL" && $depth < 40} {incr depth} {
            set driver {}
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    set driver [$iterm getInst]
                }
            }
            if {$driver eq ""} {
                set ports [lmap bterm [$net getBTerms] {$bterm getName}]
                return [expr {[llength $ports] ? [lindex $ports 0] : "none"}]
            }
            set master [[$driver getMaster] getName]
            if {[string match *dlclkp* $master]} {
                return gated
            }
            if {![regexp {__(clk)?(buf|inv|dlybuf|dlyinv)} $master]} {
                return $master
            }
            set inputs [lmap iterm [$driver getITerms] {
                if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
                $iterm getNet
            }]
            set net [lindex $inputs 0]
        }
        return none
    }

    # A new register of a function change runs on the free-running clk, as
    # both of release 1.3's did, so only such spare flops count as flops.
    set serving_cells [concat {*}[lmap index $serving {dict get $clusters $index}]]
    set held [kind_counts [lmap inst $serving_cells {
        if {[string match *_flop_* [$inst getName]] && [clock_source $inst] ne "clk"} continue
        set inst
    }]]
    set short {}
    foreach {kind count} $plan_patch {
        set have [expr {[dict exists $held $kind] ? [dict get $held $kind] : 0}]
        if {$have < 2 * $count} {
            lappend short "$kind $have of [expr {2 * $count}]"
        }
    }
    set clk_flops [expr {[dict exists $held flop] ? [dict get $held flop] : 0}]
    result spare_dense [expr {[llength $registers] && !$open && ![llength $short]}] \
        [format "%d registers of %s (%d more in channel mouths), farthest %.1f um from a cluster, spacing %.0f um, %d open, %d clusters within it, %d spare flops on clk%s" \
            [llength $registers] $region $in_mouths $farthest $spacing $open [llength $serving] $clk_flops \
            [expr {[llength $short] ? ", short of two changes: [join $short {, }]" : ", with the spares of two changes"}]]

    set middle_x [expr {[llength $registers] ? [tcl::mathop::+ 0 {*}[lmap point $registers {lindex $point 0}]] / [llength $registers] : 0}]
    set middle_y [expr {[llength $registers] ? [tcl::mathop::+ 0 {*}[lmap point $registers {lindex $point 1}]] / [llength $registers] : 0}]
    set order [lsort -real -index 1 [lmap index $indices centre $centres {
        list $index [expr {abs([lindex $centre 0] - $middle_x) + abs([lindex $centre 1] - $middle_y)}] $centre}]]
    set needed $plan_patch
    set taken  {}
    set rest   {}
    foreach entry $order {
        lassign $entry index distance centre
        if {[tcl::mathop::+ 0 {*}[dict values $needed]] > 0} {
            lappend taken $index
            dict for {kind count} [kind_counts [dict get $clusters $index]] {
                if {[dict exists $needed $kind]} {
                    dict set needed $kind [expr {max(0, [dict get $needed $kind] - $count)}]
                }
            }
        } else {
            lappend rest $centre
        }
    }
    set after [expr {[llength $rest] ? [farthest_site $rest] : {1e12 0 0}}]
    result spare_after_change [expr {[tcl::mathop::+ 0 {*}[dict values $needed]] == 0 && [lindex $after 0] <= $plan_reach}] \
        [format "a change of release 1.3's size takes clusters %s, farthest row site then %.1f um from a full cluster, at %.1f %.1f um, reach %.0f um" \
            [join $taken ,] {*}$after $plan_reach]
}

# What a metal-only change leaves: each cluster's unused cells by kind,
# and the reach of the clusters that still hold their full mix
if {$spare_eco} {
    set indices [lsort -integer [dict keys $clusters]]
    set full {}
    set rows {}
    set left_kinds [dict create]
    foreach index $indices centre $centres {
        set counts [dict create]
        foreach inst [dict get $clusters $index] {
            regexp {^spare_[0-9]+_([a-z0-9]+)_} [$inst getName] -> kind
            if {$kind eq "tie" || ([dict exists $used $index] && $inst in [dict get $used $index])} {
                continue
            }
            dict incr counts $kind
            dict incr left_kinds $kind
        }
        if {![dict exists $used $index]} {
            lappend full $centre
        }
        lappend rows [list $index {*}$centre $counts]
    }
    set farthest_left [farthest_site $full]
    result spare_left [expr {[llength $full] && [lindex $farthest_left 0] <= $plan_reach}] \
        [format "%d of %d clusters unused, %s left, farthest row site %.1f um from an unused cluster, at %.1f %.1f um" \
            [llength $full] [llength $indices] \
            [join [lmap kind $kinds {expr {[dict exists $left_kinds $kind] ? "$kind [dict get $left_kinds $kind]" : "$kind 0"}}] {, }] \
            {*}$farthest_left]

    if {[info exists ::env(SPARE_REPORT)]} {
        set channel [open $::env(SPARE_REPORT) w]
        puts $channel [format "%-8s %9s %9s  %s" cluster x_um y_um [join [lmap kind $kinds {format %5s $kind}] { }]]
        foreach row $rows {
            lassign $row index x y counts
            puts $channel [format "%-8d %9.1f %9.1f  %s" $index $x $y \
                [join [lmap kind $kinds {format %5d [expr {[dict exists $counts $kind] ? [dict get $counts $kind] : 0}]}] { }]]
        }
        puts $channel [format "%-8s %9s %9s  %s" total "" "" \
            [join [lmap kind $kinds {format %5d [expr {[dict exists $left_kinds $kind] ? [dict get $left_kinds $kind] : 0}]}] { }]]
        close $channel
    }
}

# Flops: at least the planned number, and each beside a register of the
# design on its own clock net, so that it adds a leaf to the tree and no
# branch
set flop_clusters {}
set farthest_flop 0.0
set lonely {}
foreach name $spare_flops {
    set flop [$block findInst $name]
    regexp {^spare_([0-9]+)_} $name -> index
    lappend flop_clusters $index
    lassign [lindex $centres [lsearch -exact [lsort -integer [dict keys $clusters]] $index]] x y
    set net [[$flop findITerm CLK] getNet]
    set nearest 1e12
    if {$net ne "NULL"} {
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[string match spare_* [$inst getName]] || [[$iterm getMTerm] getName] ne "CLK"
                || [[$inst getMaster] findMTerm SCD] eq "NULL"} {
                continue
            }
            lassign [box_of $inst] left bottom right top
            set nearest [expr {min($nearest, abs(($left + $right) / 2 - $x) + abs(($bottom + $top) / 2 - $y))}]
        }
    }
    set farthest_flop [expr {max($farthest_flop, $nearest)}]
    if {$nearest > $plan_flop_reach} {
        lappend lonely $name
    }
}
result spare_flops [expr {[llength $spare_flops] >= $plan_least_flops && ![llength $lonely]}] \
    [format "%d flops in %d clusters, at least %d, farthest %.1f um from a register on its clock net, flop reach %.0f um%s" \
        [llength $spare_flops] [llength [lsort -unique $flop_clusters]] $plan_least_flops $farthest_flop $plan_flop_reach \
        [expr {[llength $lonely] ? ", beyond: [lrange $lonely 0 3]" : ""}]]

# Chains: every spare flop on a chain
result spare_chains [expr {[llength $spare_flops] > 0 && [tcl::mathop::+ 0 {*}$chained_spares] == [llength $spare_flops]}] \
    "[tcl::mathop::+ 0 {*}$chained_spares] of [llength $spare_flops] spare flops on the chains, by chain [join $chained_spares { }]"

puts "$passed passed, $failed failed"
if {$failed} {
    exit 1
}
