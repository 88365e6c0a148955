# ----------------------------------------------------------------------
# scan.tcl              Scan flop swap and chain stitching by place
# ----------------------------------------------------------------------

# Scan twins keep every pin of the plain flop and add SCD and SCE.
set scan_twins {
    dfrtp_1  sdfrtp_1     dfrtp_2  sdfrtp_2     dfrtp_4  sdfrtp_4
    dfstp_1  sdfstp_1     dfstp_2  sdfstp_2     dfstp_4  sdfstp_4
    dfxtp_1  sdfxtp_1     dfxtp_2  sdfxtp_2     dfxtp_4  sdfxtp_4
    dfrbp_1  sdfrbp_1     dfrbp_2  sdfrbp_2
    dfsbp_1  sdfsbp_1     dfsbp_2  sdfsbp_2
    dfxbp_1  sdfxbp_1     dfxbp_2  sdfxbp_2
    dfbbp_1  sdfbbp_1
    edfxtp_1 sedfxtp_1    edfxbp_1 sedfxbp_1
}
set cell_prefix sky130_fd_sc_hd__

proc scan_twin {master_name} {
    global scan_twins cell_prefix
    set short [string range $master_name [string length $cell_prefix] end]
    if {[string match $cell_prefix* $master_name] && [dict exists $scan_twins $short]} {
        return $cell_prefix[dict get $scan_twins $short]
    }
    return ""
}

proc is_scan_flop {inst} {
    expr {[[$inst getMaster] findMTerm SCD] ne "NULL" && [[$inst getMaster] findMTerm SCE] ne "NULL"}
}

# Area that the swap will add, so the outline can be sized for it
proc scan_area_increase {} {
    set db  [ord::get_db]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set added 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        set twin [scan_twin [[$inst getMaster] getName]]
        if {$twin ne ""} {
            set from [$inst getMaster]
            set to   [$db findMaster $twin]
            set added [expr {$added + double([$to getWidth] - [$from getWidth]) * [$from getHeight] / $dbu / $dbu}]
        }
    }
    return $added
}

# ----------------------------------------------------------------------
# Swap
# ----------------------------------------------------------------------

# Every flop becomes its scan twin, with SCE on the scan enable port.
# The twin has two more pins, so it replaces the flop as a new instance
# of the same name. SCD stays open until the chains are stitched after
# placement.
proc scan_swap {enable_port} {
    set db     [ord::get_db]
    set block  [ord::get_db_block]
    set enable [[$block findBTerm $enable_port] getNet]
    set swapped 0
    foreach inst [$block getInsts] {
        set twin [scan_twin [[$inst getMaster] getName]]
        if {$twin eq ""} {
            continue
        }
        set name  [$inst getName]
        set pins  {}
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && ![$iterm isSpecial]} {
                lappend pins [[$iterm getMTerm] getName] [$iterm getNet]
            }
        }
        odb::dbInst_destroy $inst
        set scan [odb::dbInst_create $block [$db findMaster $twin] $name]
        foreach {pin net} $pins {
            [$scan findITerm $pin] connect $net
        }
        [$scan findITerm SCE] connect $enable
        incr swapped
    }
    global_connect
    puts "scan: $swapped flops swapped for scan flops"
    return $swapped
}

# ----------------------------------------------------------------------
# Clock domains
# ----------------------------------------------------------------------

# The clock port behind a flop, through buffers, inverters and gates
proc clock_source {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 64} {incr depth} {
        if {$net eq "NULL"} {
            return ""
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set input ""
        foreach name {CLK A} {
            if {[set iterm [$driver findITerm $name]] ne "NULL"} {
                set input $iterm
                break
            }
        }
        if {$input eq ""} {
            return ""
        }
        set net [$input getNet]
    }
    return ""
}

# ----------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------

proc inst_center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Orders flops in a stripe: up the left half and down the right half,
# in bands that are walked alternately west and east, so a chain starts
# and ends at the south edge, where the scan ports are.
proc stripe_order {flops band} {
    set by_x [lsort -integer -index 1 $flops]
    set half [expr {[llength $by_x] / 2}]
    set order {}
    foreach part [list [lrange $by_x 0 [expr {$half - 1}]] [lrange $by_x $half end]] direction {up down} {
        set bands [dict create]
        foreach flop $part {
            dict lappend bands [expr {[lindex $flop 2] / $band}] $flop
        }
        set keys [lsort -integer [dict keys $bands]]
        if {$direction eq "down"} {
            set keys [lreverse $keys]
        }
        set east 1
        foreach key $keys {
            set row [lsort -integer -index 1 [dict get $bands $key]]
            if {!$east} {
                set row [lreverse $row]
            }
            lappend order {*}$row
            set east [expr {!$east}]
        }
    }
    return $order
}

# A chain must not end on a flop that matches one of the patterns (the
# first stage of a synchronizer): that flop trades places with the one
# before it.
proc keep_off_chain_end {chain patterns} {
    for {set last [expr {[llength $chain] - 1}]} {$last > 0} {incr last -1} {
        set name [[lindex $chain $last 0] getName]
        set barred 0
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                set barred 1
            }
        }
        if {!$barred} {
            break
        }
    }
    if {$last <= 0} {
        error "scan: every flop of a chain is barred from its end"
    }
    concat [lrange $chain 0 [expr {$last - 1}]] [lrange $chain [expr {$last + 1}] end] [list [lindex $chain $last]]
}

proc connect_to_new_net {iterm name} {
    set block [ord::get_db_block]
    set net [odb::dbNet_create $block $name]
    $iterm connect $net
    return $net
}

proc signal_net {bterm} {
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] [$bterm getName]]
        $bterm connect $net
    }
    return $net
}

# Drives a scan output port from the last flop of its chain through a
# buffer. The tie cell that held the port low in the RTL goes once it
# drives nothing else.
proc drive_scan_out {port flop buffer_master} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $port]
    set old   [$bterm getNet]
    if {$old ne "NULL"} {
        $bterm disconnect
        set loads [lmap iterm [$old getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
        if {![llength $loads] && ![llength [$old getBTerms]]} {
            foreach iterm [$old getITerms] {
                set tie [$iterm getInst]
                $iterm disconnect
                set used [lmap pin [$tie getITerms] {expr {[$pin getNet] ne "NULL" && [$pin isOutputSignal] ? $pin : [continue]}}]
                if {[string match *conb* [[$tie getMaster] getName]] && ![llength $used]} {
                    odb::dbInst_destroy $tie
                }
            }
            odb::dbNet_destroy $old
        }
    }
    set q [$flop findITerm Q]
    if {[$q getNet] eq "NULL"} {
        connect_to_new_net $q scan_q_[$flop getName]
    }
    set name [string map {[ _ ] _} $port]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $buffer_master] scan_out_buffer_$name]
    [$inst findITerm A] connect [$q getNet]
    $bterm connect [connect_to_new_net [$inst findITerm X] scan_out_$name]
    $inst setLocation {*}[$flop getLocation]
    $inst setPlacementStatus PLACED
}

# Splits the scan flops of each clock domain into chains by location and
# links them. chain_domains gives the clock port of each chain, in the
# order of the scan ports.
proc scan_stitch {chain_domains in_port out_port max_length not_last buffer_master} {
    set block [ord::get_db_block]
    set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
    set band  [expr {20 * $dbu}]

    set flops [dict create]
    foreach inst [$block getInsts] {
        if {![is_scan_flop $inst]} {
            continue
        }
        if {[[$inst getMaster] findMTerm CLK_N] ne "NULL"} {
            error "scan: [$inst getName] is clocked on the falling edge, which no chain takes"
        }
        set domain [clock_source $inst]
        if {$domain eq ""} {
            error "scan: no clock port found behind [$inst getName]"
        }
        dict lappend flops $domain [list $inst {*}[inst_center $inst]]
    }
    foreach domain [dict keys $flops] {
        if {$domain ni $chain_domains} {
            error "scan: flops on $domain, for which no chain is planned"
        }
    }

    # Chains of one domain share its flops in stripes from west to east
    set chains [dict create]
    foreach domain [lsort -unique $chain_domains] {
        set indices [lsearch -all -exact $chain_domains $domain]
        set members [lsort -integer -index 1 [dict get $flops $domain]]
        set count   [llength $indices]
        set total   [llength $members]
        set part    0
        foreach index $indices {
            set first [expr {$part * $total / $count}]
            set last  [expr {($part + 1) * $total / $count - 1}]
            dict set chains $index [stripe_order [lrange $members $first $last] $band]
            incr part
        }
    }

    foreach index [lsort -integer [dict keys $chains]] {
        set chain [keep_off_chain_end [dict get $chains $index] $not_last]
        if {[llength $chain] > $max_length} {
            error "scan: chain $index has [llength $chain] flops, over the limit of $max_length"
        }
        set source [signal_net [$block findBTerm $in_port\[$index\]]]
        foreach flop $chain {
            set inst [lindex $flop 0]
            [$inst findITerm SCD] connect $source
            set q [$inst findITerm Q]
            if {[$q getNet] eq "NULL"} {
                connect_to_new_net $q scan_q_[$inst getName]
            }
            set source [$q getNet]
        }
        drive_scan_out $out_port\[$index\] [lindex $chain end 0] $buffer_master
        puts [format "scan: chain %d  %-10s %4d flops  from %s" $index [lindex $chain_domains $index] \
            [llength $chain] [[lindex $chain 0 0] getName]]
    }
    global_connect
}
