# ----------------------------------------------------------------------
# chains.tcl            Scan chain trace of a routed database
# ----------------------------------------------------------------------

set database $::env(CHAIN_DB)
set report   $::env(CHAIN_REPORT)

# Chain reports of the hardened blocks that this level places, as
# MASTER=REPORT words
set block_reports {}
if {[info exists ::env(CHAIN_BLOCKS)]} {
    set block_reports $::env(CHAIN_BLOCKS)
}

set max_length    600
set barred_last   {*stage1_q*}
set in_port       test_scan_in
set out_port      test_scan_out
set enable_port   test_scan_enable

read_db $database
set block [ord::get_db_block]

set errors {}
proc fault {text} {
    lappend ::errors $text
}

# ----------------------------------------------------------------------
# Cell classes
# ----------------------------------------------------------------------

proc signal_pins {master direction} {
    set pins {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {SIGNAL CLOCK} && [$mterm getIoType] eq $direction} {
            lappend pins [$mterm getName]
        }
    }
    return $pins
}

# Buffers and inverters have one input and one output, X on a buffer
# and Y on an inverter. The result is {input output inverts}, or empty.
set repeater_cache [dict create]
proc repeater {master} {
    global repeater_cache
    set name [$master getName]
    if {![dict exists $repeater_cache $name]} {
        set shape {}
        set inputs  [signal_pins $master INPUT]
        set outputs [signal_pins $master OUTPUT]
        if {![$master isBlock] && [llength $inputs] == 1 && $outputs in {X Y}} {
            set shape [list [lindex $inputs 0] $outputs [expr {$outputs eq "Y"}]]
        }
        dict set repeater_cache $name $shape
    }
    dict get $repeater_cache $name
}

proc is_flop {master} {
    expr {![$master isBlock]
        && ([$master findMTerm CLK] ne "NULL" || [$master findMTerm CLK_N] ne "NULL")
        && ([$master findMTerm Q] ne "NULL" || [$master findMTerm Q_N] ne "NULL")}
}

proc is_scan_flop {master} {
    expr {[is_flop $master] && [$master findMTerm SCD] ne "NULL" && [$master findMTerm SCE] ne "NULL"}
}

# ----------------------------------------------------------------------
# Clock and enable sources
# ----------------------------------------------------------------------

# The input port behind a pin, through buffers, inverters and clock
# gates, with the number of inversions on the way. Empty if none.
proc port_behind {iterm} {
    set net       [$iterm getNet]
    set inversions 0
    for {set depth 0} {$depth < 100 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [list [$bterm getName] $inversions]
            }
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq ""} {
            return {}
        }
        set inst   [$driver getInst]
        set master [$inst getMaster]
        set shape  [repeater $master]
        if {$shape ne {}} {
            lassign $shape input output inverts
            incr inversions $inverts
            set net [[$inst findITerm $input] getNet]
        } elseif {[[$driver getMTerm] getName] eq "GCLK"} {
            set net [[$inst findITerm CLK] getNet]
        } else {
            return {}
        }
    }
    return {}
}

# A flop's domain is its clock port, marked when it shifts on the
# falling edge.
proc clock_domain {iterm} {
    set source [port_behind $iterm]
    if {$source eq {}} {
        return "untraced"
    }
    lassign $source port inversions
    if {[[$iterm getMTerm] getName] eq "CLK_N"} {
        incr inversions
    }
    if {$inversions % 2} {
        return "$port/falling"
    }
    return $port
}

proc flop_domain {inst} {
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL"} {
        set clock [$inst findITerm CLK_N]
    }
    clock_domain $clock
}

# ----------------------------------------------------------------------
# Hardened blocks
# ----------------------------------------------------------------------

# Chains of a placed block, read from its own report: length, domain
# (its clock port), first and last flop
set block_chains [dict create]
foreach word $block_reports {
    lassign [split $word =] master_name path
    if {![file readable $path]} {
        fault "no chain report $path for $master_name"
        continue
    }
    set passed 0
    foreach line [split [read [set channel [open $path]]] "\n"] {
        if {[regexp {^\s*(#.*)?$} $line]} {
            continue
        } elseif {[regexp {^result (pass|fail)$} $line -> verdict]} {
            set passed [expr {$verdict eq "pass"}]
        } elseif {[regexp {^error } $line]} {
            continue
        } elseif {[regexp {^(\d+)\s+\S+\s+\S+\s+(\d+)\s+(\S+)\s+pass\s+(\S+)\s+(\S+)$} $line -> index length domain first last]} {
            dict set block_chains $master_name $index [list $length $domain $first $last]
        } elseif {[regexp {^(\d+)\s} $line -> index]} {
            fault "$master_name chain $index fails in $path"
        } else {
            fault "line not understood in $path: $line"
        }
    }
    close $channel
    if {!$passed} {
        fault "the chain report $path of $master_name has not passed"
    }
}

# ----------------------------------------------------------------------
# Tracing
# ----------------------------------------------------------------------

# Scan loads reached from a net through buffers and inverters: SCD pins
# of flops, scan inputs of hardened blocks and scan output ports. Each
# is {kind object inversions}.
proc scan_loads {net inversions} {
    global in_port out_port
    set found   {}
    set pending [list [list $net $inversions]]
    set seen    [dict create]
    while {[llength $pending]} {
        set pending [lassign $pending item]
        lassign $item net parity
        if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT" && [string match $out_port\\\[* [$bterm getName]]} {
                lappend found [list port $bterm $parity]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst   [$iterm getInst]
            set master [$inst getMaster]
            set pin    [[$iterm getMTerm] getName]
            if {$pin eq "SCD" && [is_scan_flop $master]} {
                lappend found [list flop $inst $parity]
            } elseif {[$master isBlock] && [string match $in_port\\\[* $pin]} {
                lappend found [list block $iterm $parity]
            } elseif {[set shape [repeater $master]] ne {} && $pin eq [lindex $shape 0]} {
                lappend pending [list [[$inst findITerm [lindex $shape 1]] getNet] \
                    [expr {$parity + [lindex $shape 2]}]]
            }
        }
    }
    return $found
}

proc describe {item} {
    lassign $item kind object
    switch $kind {
        flop  {return [$object getName]}
        block {return "[[$object getInst] getName]/[[$object getMTerm] getName]"}
        port  {return [$object getName]}
    }
}

proc bit_index {name} {
    regexp {\[(\d+)\]$} $name -> index
    return $index
}

# Ports of the chains, by index
set chain_ports [dict create]
foreach bterm [$block getBTerms] {
    foreach {kind port} [list in $in_port out $out_port] {
        if {[regexp "^$port\\\[(\\d+)\\\]\$" [$bterm getName] -> index]} {
            dict set chain_ports $index $kind $bterm
        }
    }
}
if {![dict size $chain_ports]} {
    fault "no $in_port or $out_port ports"
}

set on_chain     [dict create]
set block_used   [dict create]
set chain_rows   {}
set flop_rows    {}

foreach index [lsort -integer [dict keys $chain_ports]] {
    set ports [dict get $chain_ports $index]
    if {![dict exists $ports in] || ![dict exists $ports out]} {
        fault "chain $index: $in_port\[$index\] and $out_port\[$index\] are not both ports"
        lappend chain_rows [list $index - - 0 - fail - -]
        continue
    }
    set in_name  [[dict get $ports in] getName]
    set out_name [[dict get $ports out] getName]

    set length   0
    set domains  {}
    set first    ""
    set last     ""
    set problem  ""
    set position 0
    set loads    [scan_loads [[dict get $ports in] getNet] 0]
    set from     $in_name

    while {$problem eq ""} {
        if {[llength $loads] == 0} {
            set problem "open after $from"
            break
        }
        if {[llength $loads] > 1} {
            set problem "forks after $from to [join [lmap load $loads {describe $load}] {, }]"
            break
        }
        lassign [lindex $loads 0] kind object parity
        if {$parity % 2} {
            set problem "inverts between $from and [describe [lindex $loads 0]]"
            break
        }

        if {$kind eq "port"} {
            if {[$object getName] ne $out_name} {
                set problem "ends on [$object getName]"
            }
            break
        }

        if {$kind eq "flop"} {
            set name [$object getName]
            if {[dict exists $on_chain $name]} {
                set problem "meets $name a second time"
                break
            }
            set domain [flop_domain $object]
            dict set on_chain $name $index
            lappend domains $domain
            lappend flop_rows [list $index $position $name $domain]
            incr position
            incr length
            if {$first eq ""} {
                set first $name
            }
            set last $name
            set from $name

            # Q and Q_N both count, so a chain that leaves by Q_N is traced
            # with its inversion.
            set loads {}
            foreach {pin inverts} {Q 0 Q_N 1} {
                set iterm [$object findITerm $pin]
                if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
                    lappend loads {*}[scan_loads [$iterm getNet] $inverts]
                }
            }
            continue
        }

        # A hardened block's chain of the same bit, whose flops its own
        # report counts
        set inst        [$object getInst]
        set master_name [[$inst getMaster] getName]
        set bit         [bit_index [[$object getMTerm] getName]]
        set key         "[$inst getName] $bit"
        if {![dict exists $block_chains $master_name $bit]} {
            set problem "reaches [describe [lindex $loads 0]], for which no passing chain is reported"
            break
        }
        if {[dict exists $block_used $key]} {
            set problem "meets [describe [lindex $loads 0]] a second time"
            break
        }
        dict set block_used $key $index
        lassign [dict get $block_chains $master_name $bit] block_length block_domain block_first block_last
        set clock [$inst findITerm $block_domain]
        set domain [expr {$clock eq "NULL" ? "untraced" : [clock_domain $clock]}]
        lappend domains $domain
        lappend flop_rows [list $index $position "[$inst getName]/chain$bit" $domain]
        incr position
        incr length $block_length
        if {$first eq ""} {
            set first [$inst getName]/$block_first
        }
        set last [$inst getName]/$block_last
        set from [$inst getName]/$out_port\[$bit\]
        set output [$inst findITerm $out_port\[$bit\]]
        set loads [expr {$output eq "NULL" ? {} : [scan_loads [$output getNet] 0]}]
    }

    # Checks of the whole chain
    set domain_list [lsort -unique $domains]
    set domain_text [expr {[llength $domain_list] ? [join $domain_list +] : "-"}]
    if {$problem eq "" && $length == 0} {
        set problem "holds no flop"
    }
    if {$problem eq "" && [llength $domain_list] > 1} {
        set problem "crosses clocks ($domain_text)"
    }
    if {$problem eq "" && "untraced" in $domain_list} {
        set problem "holds a flop whose clock reaches no port"
    }
    if {$problem eq "" && $length > $max_length} {
        set problem "holds $length flops, over $max_length"
    }
    if {$problem eq ""} {
        foreach pattern $barred_last {
            if {[string match $pattern $last]} {
                set problem "ends on $last, a synchronizer's first stage"
            }
        }
    }

    set result pass
    if {$problem ne ""} {
        fault "chain $index: $problem"
        set result fail
    }
    lappend chain_rows [list $index $in_name $out_name $length $domain_text $result \
        [expr {$first eq "" ? "-" : $first}] [expr {$last eq "" ? "-" : $last}]]
}

# ----------------------------------------------------------------------
# Flops and blocks on no chain
# ----------------------------------------------------------------------

set flop_count 0
set missing    {}
set enable_faults {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![is_flop $master]} {
        continue
    }
    incr flop_count
    if {![dict exists $on_chain [$inst getName]]} {
        lappend missing [$inst getName]
    } else {
        lassign [port_behind [$inst findITerm SCE]] port inversions
        if {$port ne $enable_port || $inversions % 2} {
            lappend enable_faults [$inst getName]
        }
    }
}
if {[llength $missing]} {
    fault "[llength $missing] flops on no chain, first [join [lrange $missing 0 4] {, }]"
}
if {[llength $enable_faults]} {
    fault "[llength $enable_faults] chain flops whose SCE is not $enable_port, first\
        [join [lrange $enable_faults 0 4] {, }]"
}

set block_count 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![dict exists $block_chains $master_name]} {
        if {[[$inst getMaster] isBlock] && [[$inst getMaster] findMTerm $in_port\[0\]] ne "NULL"} {
            fault "[$inst getName] has scan ports but no chain report of $master_name is given"
        }
        continue
    }
    foreach bit [dict keys [dict get $block_chains $master_name]] {
        incr block_count
        if {![dict exists $block_used "[$inst getName] $bit"]} {
            fault "chain $bit of [$inst getName] is on no chain of [$block getName]"
        }
    }
}

# ----------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------

set channel [open $report w]
puts $channel "# Scan chains of [$block getName] in $database"
puts $channel [format "# %-6s %-18s %-18s %7s  %-10s %-6s %s" chain scan_in scan_out length domain result "first and last flop"]
foreach row $chain_rows {
    lassign $row index in_name out_name length domain result first last
    puts $channel [format "%-8s %-18s %-18s %7d  %-10s %-6s %s %s" $index $in_name $out_name $length $domain \
        $result $first $last]
}
puts $channel "# [format {%d flops, %d on chains, %d on no chain, %d block chains} $flop_count \
    [dict size $on_chain] [llength $missing] $block_count]"
foreach text $errors {
    puts $channel "error $text"
}
puts $channel "result [expr {[llength $errors] ? {fail} : {pass}}]"
close $channel

set channel [open [file rootname $report].flops w]
puts $channel "# Scan order of [$block getName]: chain, position from the scan input, clock domain, flop"
foreach row $flop_rows {
    puts $channel [format "%-4d %5d  %-10s %s" [lindex $row 0] [lindex $row 1] [lindex $row 3] [lindex $row 2]]
}
close $channel

puts [read [set channel [open $report]]]
close $channel

if {[llength $errors]} {
    error "scan: [llength $errors] chain faults in [$block getName], see $report"
}
