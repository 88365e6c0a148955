# ----------------------------------------------------------------------
# spares.tcl            Spare cell clusters for metal-only changes
# ----------------------------------------------------------------------

set spare_block [ord::get_db_block]
set spare_dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
set spare_reach_dbu [expr {round($spare_reach * $spare_dbu)}]

# ----------------------------------------------------------------------
# Free row sites
# ----------------------------------------------------------------------

# Row segments as {bottom left right height orientation site_width}, in
# database units
set spare_rows {}
foreach row [$spare_block getRows] {
    set box [$row getBBox]
    lappend spare_rows [list [$box yMin] [$box xMin] [$box xMax] [$box dy] [$row getOrient] [$row getSpacing]]
}
set spare_rows [lsort -integer -index 0 $spare_rows]

# Taken stretches of each row, by the row's bottom: every cell that is
# already fixed, the blocks with their halos, and placement blockages
set spare_taken [dict create]

proc spare_take {left bottom right top} {
    global spare_rows spare_taken
    foreach row $spare_rows {
        lassign $row row_bottom row_left row_right height
        if {$row_bottom < $top && $bottom < $row_bottom + $height && $left < $row_right && $row_left < $right} {
            dict lappend spare_taken $row_bottom [list $left $right]
        }
    }
}

foreach inst [$spare_block getInsts] {
    set box [$inst getBBox]
    if {[[$inst getMaster] isBlock]} {
        set halo [$inst getHalo]
        if {$halo ne "NULL"} {
            spare_take [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
                [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]
        }
        spare_take [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    } elseif {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} {
        spare_take [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
}
foreach blockage [$spare_block getBlockages] {
    set box [$blockage getBBox]
    spare_take [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# Mouths of the channels between side by side blocks. The nets that
# cross the engine row funnel into them, and their repeaters stand there,
# so a cluster there pushes those buffers away and crowds the routes.
set spare_mouth_side  [expr {round(60.0 * $spare_dbu)}]
set spare_mouth_depth [expr {round(120.0 * $spare_dbu)}]
set spare_mouths      {}
set spare_block_boxes [lsort -integer -index 0 [lmap inst [$spare_block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}]]
foreach one $spare_block_boxes {
    foreach other $spare_block_boxes {
        lassign $one left bottom right top
        lassign $other other_left other_bottom other_right other_top
        set gap [expr {$other_left - $right}]
        if {$gap <= 0 || $gap > round(40.0 * $spare_dbu) || $other_bottom >= $top || $bottom >= $other_top} {
            continue
        }
        set low  [expr {max($bottom, $other_bottom)}]
        set high [expr {min($top, $other_top)}]
        foreach edge [list $low $high] {
            set mouth [list [expr {$right - $spare_mouth_side}] [expr {$edge - $spare_mouth_depth}] \
                [expr {$other_left + $spare_mouth_side}] [expr {$edge + $spare_mouth_depth}]]
            spare_take {*}$mouth
            lappend spare_mouths $mouth
        }
    }
}

proc spare_is_free {bottom left right} {
    global spare_taken
    if {![dict exists $spare_taken $bottom]} {
        return 1
    }
    foreach span [dict get $spare_taken $bottom] {
        if {$left < [lindex $span 1] && [lindex $span 0] < $right} {
            return 0
        }
    }
    return 1
}

# ----------------------------------------------------------------------
# Cluster packing
# ----------------------------------------------------------------------

# Packs the cells of one cluster into the rows nearest to a point, from
# the west end of a window around it, widening the window until every
# cell fits in at most four rows. Narrow stretches of rows, such as the
# edge gaps beside the SRAMs, take a cluster in up to twelve rows. The
# tie cell goes first and keeps one free site on each side, as the
# placement padding does for tie cells. Returns {name master left bottom
# orientation} for each cell.
proc spare_pack {x y cells} {
    global spare_rows spare_taken spare_dbu
    foreach {window most_rows} {30 4 45 4 60 4 90 4 140 4 200 4 15 12 20 12 30 12} {
        set half [expr {round($window * $spare_dbu / 2)}]
        set near {}
        foreach row $spare_rows {
            lassign $row bottom left right height
            if {$left < $x + $half && $x - $half < $right} {
                lappend near [list [expr {abs($bottom + $height / 2 - $y)}] {*}$row]
            }
        }
        set near [lsort -integer -index 0 $near]
        set saved $spare_taken
        set placed {}
        set bottoms {}
        foreach cell $cells {
            lassign $cell name master padding
            set width [$master getWidth]
            set found 0
            foreach row $near {
                lassign $row distance bottom left right height orientation site
                if {[llength $bottoms] >= $most_rows && $bottom ni $bottoms} {
                    continue
                }
                set pad   [expr {$padding * $site}]
                set start [expr {$left + int(ceil(double(max($left, $x - $half) - $left) / $site)) * $site}]
                set stop  [expr {min($right, $x + $half)}]
                for {set at $start} {$at + $width <= $stop} {incr at $site} {
                    if {$at - $pad >= $left && $at + $width + $pad <= $right
                        && [spare_is_free $bottom [expr {$at - $pad}] [expr {$at + $width + $pad}]]} {
                        dict lappend spare_taken $bottom [list [expr {$at - $pad}] [expr {$at + $width + $pad}]]
                        lappend placed [list $name $master $at $bottom $orientation]
                        if {$bottom ni $bottoms} {
                            lappend bottoms $bottom
                        }
                        set found 1
                        break
                    }
                }
                if {$found} {
                    break
                }
            }
            if {!$found} {
                break
            }
        }
        if {[llength $placed] == [llength $cells]} {
            return $placed
        }
        set spare_taken $saved
    }
    return {}
}

# The point of a row nearest to a given point
proc spare_nearest_row_point {x y} {
    global spare_rows
    set best {}
    foreach row $spare_rows {
        lassign $row bottom left right height
        set row_x [expr {min(max($x, $left), $right)}]
        set row_y [expr {$bottom + $height / 2}]
        set distance [expr {abs($row_x - $x) + abs($row_y - $y)}]
        if {$best eq {} || $distance < [lindex $best 0]} {
            set best [list $distance $row_x $row_y]
        }
    }
    lrange $best 1 2
}

# ----------------------------------------------------------------------
# Coverage
# ----------------------------------------------------------------------

# Farthest point of the rows from the nearest cluster centre, in
# Manhattan distance. Along a row the distance to one centre is a V of
# slope one whose floor is the vertical distance, so the farthest point
# of a row is one of its ends or a crossing of two neighbouring V's of
# the lower envelope. Returns {distance x y}.
proc spare_farthest {centres} {
    global spare_rows
    set worst {-1 0 0}
    foreach row $spare_rows {
        lassign $row bottom left right height
        set y [expr {$bottom + $height / 2}]
        set shapes [lsort -integer -index 0 [lmap centre $centres {
            list [lindex $centre 0] [expr {abs([lindex $centre 1] - $y)}]}]]
        set envelope {}
        foreach shape $shapes {
            lassign $shape x floor
            while {[llength $envelope]} {
                lassign [lindex $envelope end] last_x last_floor
                if {$last_floor >= $floor + $x - $last_x} {
                    set envelope [lrange $envelope 0 end-1]
                } else {
                    break
                }
            }
            if {[llength $envelope]} {
                lassign [lindex $envelope end] last_x last_floor
                if {$floor >= $last_floor + $x - $last_x} {
                    continue
                }
            }
            lappend envelope $shape
        }
        set candidates [list $left $right]
        foreach one [lrange $envelope 0 end-1] other [lrange $envelope 1 end] {
            set crossing [expr {([lindex $one 0] - [lindex $one 1] + [lindex $other 0] + [lindex $other 1]) / 2}]
            if {$crossing > $left && $crossing < $right} {
                lappend candidates $crossing
            }
        }
        foreach x $candidates {
            set distance [expr {abs($x - [lindex $envelope 0 0]) + [lindex $envelope 0 1]}]
            foreach shape [lrange $envelope 1 end] {
                set distance [expr {min($distance, abs($x - [lindex $shape 0]) + [lindex $shape 1])}]
            }
            if {$distance > [lindex $worst 0]} {
                set worst [list $distance $x $y]
            }
        }
    }
    return $worst
}

# Row length within the reach of a point that no cluster covers yet
proc spare_gain {x y centres} {
    global spare_rows spare_reach_dbu
    set gain 0
    foreach row $spare_rows {
        lassign $row bottom left right height
        set row_y [expr {$bottom + $height / 2}]
        set half  [expr {$spare_reach_dbu - abs($row_y - $y)}]
        if {$half <= 0} {
            continue
        }
        set from [expr {max($left, $x - $half)}]
        set to   [expr {min($right, $x + $half)}]
        if {$from >= $to} {
            continue
        }
        set covered {}
        foreach centre $centres {
            set other [expr {$spare_reach_dbu - abs($row_y - [lindex $centre 1])}]
            if {$other > 0} {
                lappend covered [list [expr {[lindex $centre 0] - $other}] [expr {[lindex $centre 0] + $other}]]
            }
        }
        set at $from
        foreach span [lsort -integer -index 0 $covered] {
            lassign $span span_from span_to
            if {$span_from > $at} {
                incr gain [expr {min($span_from, $to) - $at}]
            }
            set at [expr {max($at, $span_to)}]
            if {$at >= $to} {
                break
            }
        }
        if {$at < $to} {
            incr gain [expr {$to - $at}]
        }
    }
    return $gain
}

# ----------------------------------------------------------------------
# Cluster cells and connections
# ----------------------------------------------------------------------

set spare_enable [[$spare_block findBTerm test_scan_enable] getNet]

# Registers of the design, whose clock nets the spare flops share. The
# reset stages and first synchronizer stages are left out, since they
# sit on the ungated clock or beside the clock pin.
proc spare_find_registers {} {
    global spare_block scan_not_last
    set registers {}
    foreach inst [$spare_block getInsts] {
        if {![is_scan_flop $inst] || [[$inst findITerm CLK] getNet] eq "NULL" || [string match spare_* [$inst getName]]} {
            continue
        }
        set barred 0
        foreach pattern $scan_not_last {
            if {[string match $pattern [$inst getName]]} {
                set barred 1
            }
        }
        if {!$barred} {
            lappend registers [list {*}[inst_center $inst] [[$inst findITerm CLK] getNet]]
        }
    }
    return $registers
}
set spare_registers [spare_find_registers]

# The nearest register to a point, as {distance clock_net}
proc spare_nearest_register {x y} {
    global spare_registers
    set best {}
    foreach register $spare_registers {
        lassign $register register_x register_y net
        set distance [expr {abs($register_x - $x) + abs($register_y - $y)}]
        if {$best eq {} || $distance < [lindex $best 0]} {
            set best [list $distance $net]
        }
    }
    return $best
}

# The clock port behind a clock net, through clock gates and buffers
proc spare_clock_port {net} {
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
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

# After the timing-driven placement, which moves registers far from
# where the spare flops were given their nets, each spare flop takes the
# clock net of the nearest register among the nets of its own clock port,
# so that its chain keeps one clock. A spare flop with no such register
# within the flop reach any more is taken out of its chain and removed,
# and its sites stay free, as in a cluster without flops.
proc spare_settle_flops {} {
    global spare_block spare_registers spare_dbu spare_flop_reach
    set spare_registers [spare_find_registers]
    set reach [expr {round($spare_flop_reach * $spare_dbu)}]
    set ports [dict create]
    set moved {}
    set removed {}
    foreach inst [$spare_block getInsts] {
        if {![string match spare_*_flop_* [$inst getName]]} {
            continue
        }
        set clock [[$inst findITerm CLK] getNet]
        if {![dict exists $ports [$clock getName]]} {
            dict set ports [$clock getName] [spare_clock_port $clock]
        }
        lassign [inst_center $inst] x y
        set best {}
        foreach register $spare_registers {
            lassign $register register_x register_y net
            if {![dict exists $ports [$net getName]]} {
                dict set ports [$net getName] [spare_clock_port $net]
            }
            if {[dict get $ports [$net getName]] ne [dict get $ports [$clock getName]]} {
                continue
            }
            set distance [expr {abs($register_x - $x) + abs($register_y - $y)}]
            if {$best eq {} || $distance < [lindex $best 0]} {
                set best [list $distance $net]
            }
        }

        if {![llength $best] || [lindex $best 0] > $reach} {
            set chain [[$inst findITerm SCD] getNet]
            set out   [[$inst findITerm Q] getNet]
            foreach iterm [$out getITerms] {
                if {[$iterm isInputSignal]} {
                    $iterm disconnect
                    $iterm connect $chain
                }
            }
            set held {}
            foreach pin {D RESET_B} {
                set net [[$inst findITerm $pin] getNet]
                if {$net ne "NULL" && [$net isDoNotTouch]} {
                    $net setDoNotTouch 0
                    lappend held $net
                }
            }
            lappend removed [$inst getName]
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $out
            foreach net $held {
                $net setDoNotTouch 1
            }
        } elseif {[lindex $best 1] ne $clock} {
            [$inst findITerm CLK] disconnect
            [$inst findITerm CLK] connect [lindex $best 1]
            lappend moved [$inst getName]
        }
    }
    puts "spares: [llength $moved] spare flops moved to a nearer register's clock net, [llength $removed] removed\
        [lrange $removed 0 7]"
}

# Places and connects one cluster near a point and returns its centre
proc spare_cluster {index x y {flops_allowed 1}} {
    global spare_dbu
    set placed [spare_pack_near $x $y [spare_cells $index]]
    if {![llength $placed]} {
        error "spares: no room for cluster $index near [expr {$x / double($spare_dbu)}] [expr {$y / double($spare_dbu)}] um"
    }
    spare_build $index $placed $flops_allowed
}

# Cells of one cluster, the tie cell first and then by width
proc spare_cells {index} {
    global spare_mix
    set db [ord::get_db]
    set cells {}
    foreach {kind master count} $spare_mix {
        for {set number 1} {$number <= $count} {incr number} {
            set padding [expr {$kind eq "tie" ? 1 : 0}]
            lappend cells [list spare_${index}_${kind}_$number [$db findMaster $master] $padding]
        }
    }
    lsort -command {apply {{a b} {
        set pad [expr {[lindex $b 2] - [lindex $a 2]}]
        expr {$pad ? $pad : [[lindex $b 1] getWidth] - [[lindex $a 1] getWidth]}}}} $cells
}

# Packs the cells at the row point nearest to a point, or failing that
# at points farther out in steps of 20 um
proc spare_pack_near {x y cells} {
    global spare_dbu
    set step [expr {20 * $spare_dbu}]
    for {set ring 0} {$ring <= 10} {incr ring} {
        set offsets [expr {$ring ? [list [list $ring 0] [list -$ring 0] [list 0 $ring] [list 0 -$ring]] : {{0 0}}}]
        foreach offset $offsets {
            lassign [spare_nearest_row_point [expr {$x + [lindex $offset 0] * $step}] \
                [expr {$y + [lindex $offset 1] * $step}]] row_x row_y
            set placed [spare_pack $row_x $row_y $cells]
            if {[llength $placed]} {
                return $placed
            }
        }
    }
    return {}
}

# Creates, fixes and connects the placed cells of one cluster
proc spare_build {index placed {flops_allowed 1}} {
    global spare_block spare_enable spare_dbu
    set low  [odb::dbNet_create $spare_block spare_${index}_lo]
    set high [odb::dbNet_create $spare_block spare_${index}_hi]
    set flops {}
    set kept  {}

    # Flops go only where a register of the design stands within the
    # flop reach, so that each adds a leaf to the clock tree and no branch.
    # Spare flops in the edge gaps and corners of the top, far from every
    # register, made the whole tree up to 1.2 ns later. Their sites stay
    # free.
    set centre [spare_centre $placed]
    lassign [spare_nearest_register {*}$centre] register_distance clock
    set with_flops [expr {$flops_allowed && $register_distance <= round($::spare_flop_reach * $spare_dbu)}]

    foreach cell $placed {
        lassign $cell name master left bottom orientation
        if {!$with_flops && [string match *_flop_* $name]} {
            continue
        }
        set inst [odb::dbInst_create $spare_block $master $name]
        $inst setOrient $orientation
        $inst setLocation $left $bottom
        $inst setPlacementStatus FIRM
        if {[string match *_tie_* $name]} {
            [$inst findITerm LO] connect $low
            [$inst findITerm HI] connect $high
            lappend kept $name
        } elseif {[is_scan_flop $inst]} {
            lappend flops $inst
        } else {
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal]} {
                    $iterm connect $low
                }
            }
            lappend kept $name
        }
    }

    # Flops take the clock of the nearest register of the region, so the
    # tree builder balances them as sinks of that net.
    foreach flop $flops {
        [$flop findITerm D] connect $low
        [$flop findITerm RESET_B] connect $high
        [$flop findITerm SCE] connect $spare_enable
        [$flop findITerm CLK] connect $clock
    }

    # Repair and tie fanout leave gates, tie cells and tie nets as they
    # are. Spare flops stay free, since the tree builder stops at a sink
    # under dont_touch.
    set_dont_touch [get_cells $kept]
    set_dont_touch [get_nets [list spare_${index}_lo spare_${index}_hi]]
    puts [format "spares: cluster %d at %.1f %.1f um, %d cells, %s" $index \
        [expr {[lindex $centre 0] / double($spare_dbu)}] [expr {[lindex $centre 1] / double($spare_dbu)}] \
        [expr {[llength $kept] + [llength $flops]}] \
        [expr {[llength $flops] ? "[llength $flops] flops on [$clock getName]" : !$flops_allowed ? "no flop, after the chains" :
            [format "no flop, nearest register %.1f um" [expr {$register_distance / double($spare_dbu)}]]}]]
    return $centre
}

# Centre of the box around the placed cells of a cluster
proc spare_centre {placed} {
    set lefts   [lmap cell $placed {lindex $cell 2}]
    set bottoms [lmap cell $placed {lindex $cell 3}]
    set rights  [lmap cell $placed {expr {[lindex $cell 2] + [[lindex $cell 1] getWidth]}}]
    set tops    [lmap cell $placed {expr {[lindex $cell 3] + [[lindex $cell 1] getHeight]}}]
    list [expr {([tcl::mathfunc::min {*}$lefts] + [tcl::mathfunc::max {*}$rights]) / 2}] \
        [expr {([tcl::mathfunc::min {*}$bottoms] + [tcl::mathfunc::max {*}$tops]) / 2}]
}

# ----------------------------------------------------------------------
# Clusters by region, then by farthest uncovered point
# ----------------------------------------------------------------------

# A level may name the region where function changes land, with a
# spacing and a fewest count of clusters (spare_dense). Every register of
# that region gets a cluster within the spacing, the wire that most base
# drivers carry as a further branch, so that a change there can read
# their nets without a repeater.
set spare_dense_region ""
if {[info exists spare_dense]} {
    lassign $spare_dense spare_dense_region spare_dense_spacing spare_dense_least
}

# Clusters for the registers of a region that lie beyond the spacing of
# every cluster. Each goes to the middle of the open registers within the
# spacing of one of them, the one whose middle covers the most. Further
# clusters up to the fewest go to the register farthest from the region's
# clusters.
proc spare_cover {region patterns least with_flops} {
    global spare_block spare_dbu spare_dense_spacing spare_centres spare_index spare_mouths
    set spacing [expr {round($spare_dense_spacing * $spare_dbu)}]
    set registers {}
    foreach inst [$spare_block getInsts] {
        if {![is_scan_flop $inst]} {
            continue
        }
        foreach pattern $patterns {
            if {[string match $pattern [$inst getName]]} {
                # Before legalization a register may stand over a block, so
                # it counts at the row point where the legalizer puts it.
                lappend registers [spare_nearest_row_point {*}[inst_center $inst]]
                break
            }
        }
    }
    if {![llength $registers]} {
        error "spares: no register of region $region ($patterns)"
    }

    # A register of the region that the placer put in a channel mouth,
    # where no cluster may stand, is left to the clusters beside the mouth.
    set in_mouths 0
    set registers [lmap register $registers {
        lassign $register x y
        set inside 0
        foreach mouth $spare_mouths {
            lassign $mouth left bottom right top
            if {$x >= $left && $x <= $right && $y >= $bottom && $y <= $top} {
                set inside 1
            }
        }
        if {$inside} {
            incr in_mouths
            continue
        }
        set register
    }]
    if {$in_mouths} {
        puts "spares: region $region, $in_mouths registers in channel mouths left out"
    }

    set open [lmap register $registers {
        lassign $register x y
        set covered 0
        foreach centre $spare_centres {
            if {abs([lindex $centre 0] - $x) + abs([lindex $centre 1] - $y) <= $spacing} {
                set covered 1
                break
            }
        }
        expr {$covered ? [continue] : $register}
    }]
    set first $spare_index
    while {[llength $open]} {
        set best {-1 0 0}
        foreach register $open {
            lassign $register x y
            set near [lmap other $open {
                expr {abs([lindex $other 0] - $x) + abs([lindex $other 1] - $y) <= $spacing ? $other : [continue]}}]
            set middle_x [expr {round([tcl::mathop::+ {*}[lmap point $near {lindex $point 0}]] / double([llength $near]))}]
            set middle_y [expr {round([tcl::mathop::+ {*}[lmap point $near {lindex $point 1}]] / double([llength $near]))}]
            set covered 0
            foreach other $open {
                if {abs([lindex $other 0] - $middle_x) + abs([lindex $other 1] - $middle_y) <= $spacing} {
                    incr covered
                }
            }
            if {$covered > [lindex $best 0]} {
                set best [list $covered $middle_x $middle_y]
            }
        }
        lassign [spare_cluster $spare_index {*}[lrange $best 1 2] $with_flops] centre_x centre_y
        lappend spare_centres [list $centre_x $centre_y]
        set left [lmap point $open {
            expr {abs([lindex $point 0] - $centre_x) + abs([lindex $point 1] - $centre_y) <= $spacing ? [continue] : $point}}]
        if {[llength $left] == [llength $open]} {
            error "spares: cluster $spare_index of region $region lies beyond $spare_dense_spacing um of every open register, aimed at [expr {[lindex $best 1] / double($spare_dbu)}] [expr {[lindex $best 2] / double($spare_dbu)}] um for [lindex $best 0] of them"
        }
        set open $left
        incr spare_index
    }

    while {$spare_index - $first < $least} {
        set farthest {-1 0 0}
        foreach register $registers {
            lassign $register x y
            set distance [tcl::mathfunc::min {*}[lmap centre [lrange $spare_centres $first end] {
                expr {abs([lindex $centre 0] - $x) + abs([lindex $centre 1] - $y)}}]]
            if {$distance > [lindex $farthest 0]} {
                set farthest [list $distance $x $y]
            }
        }
        lappend spare_centres [spare_cluster $spare_index {*}[lrange $farthest 1 2] $with_flops]
        incr spare_index
    }
    puts [format "spares: region %s, %d registers, %d clusters added, each register within %.0f um of one" \
        $region [llength $registers] [expr {$spare_index - $first}] $spare_dense_spacing]
}

# After the timing-driven placement a region's centroid, at its nearest
# row point, may have moved beyond the reach of every cluster. It then
# gets a further cluster, which carries no flops since the chains are
# stitched.
proc spare_regions_again {} {
    global spare_regions spare_dense_region spare_block spare_centres spare_index spare_reach_dbu spare_dbu
    foreach {region patterns} $spare_regions {
        if {$region eq $spare_dense_region} {
            continue
        }
        set xs {}
        set ys {}
        foreach inst [$spare_block getInsts] {
            foreach pattern $patterns {
                if {[string match $pattern [$inst getName]]} {
                    lassign [inst_center $inst] x y
                    lappend xs $x
                    lappend ys $y
                    break
                }
            }
        }
        lassign [spare_nearest_row_point [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
            [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]] x y
        set nearest [tcl::mathfunc::min {*}[lmap centre $spare_centres {
            expr {abs([lindex $centre 0] - $x) + abs([lindex $centre 1] - $y)}}]]
        if {$nearest > $spare_reach_dbu} {
            puts [format "spares: region %s, centroid %.1f %.1f um, %.1f um from a cluster, one added" $region \
                [expr {$x / double($spare_dbu)}] [expr {$y / double($spare_dbu)}] [expr {$nearest / double($spare_dbu)}]]
            lappend spare_centres [spare_cluster $spare_index $x $y 0]
            incr spare_index
        }
    }
}

set spare_centres {}
set spare_index   0
foreach {region patterns} $spare_regions {
    if {$region eq $spare_dense_region} {
        spare_cover $region $patterns $spare_dense_least 1
        continue
    }

    set xs {}
    set ys {}
    foreach inst [$spare_block getInsts] {
        foreach pattern $patterns {
            if {[string match $pattern [$inst getName]]} {
                lassign [inst_center $inst] x y
                lappend xs $x
                lappend ys $y
                break
            }
        }
    }
    if {![llength $xs]} {
        error "spares: no cell of region $region ($patterns)"
    }
    set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
    set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
    puts [format "spares: region %s, %d cells, centroid %.1f %.1f um" $region [llength $xs] \
        [expr {$x / double($spare_dbu)}] [expr {$y / double($spare_dbu)}]]
    lappend spare_centres [spare_cluster $spare_index $x $y]
    incr spare_index
}

if {$spare_index > $spare_clusters} {
    error "spares: the regions take $spare_index clusters, over the plan of $spare_clusters"
}

# Each further cluster covers the row point farthest from the others.
# Of the row points that lie within most of the reach of that point, in
# eight directions, it takes the one that covers the most row length
# not yet covered. Clusters beyond those that coverage needs are placed
# the same way, so the planned count is always placed.
while {$spare_index < $spare_clusters} {
    lassign [spare_farthest $spare_centres] distance x y
    set candidates {}
    foreach share {0.9 0.7 0.5 0.3} {
        set shift [expr {$share * $spare_reach_dbu}]
        foreach {dx dy} {1 0 -1 0 0 1 0 -1 0.5 0.5 0.5 -0.5 -0.5 0.5 -0.5 -0.5} {
            lassign [spare_nearest_row_point [expr {round($x + $dx * $shift)}] [expr {round($y + $dy * $shift)}]] \
                target_x target_y
            if {abs($target_x - $x) + abs($target_y - $y) <= 0.9 * $spare_reach_dbu} {
                lappend candidates [list [spare_gain $target_x $target_y $spare_centres] $target_x $target_y]
            }
        }
    }
    lappend candidates [list -1 $x $y]
    set cells  [spare_cells $spare_index]
    set placed {}
    foreach candidate [lsort -real -decreasing -index 0 $candidates] {
        lassign $candidate gain target_x target_y
        set placed [spare_pack_near $target_x $target_y $cells]
        if {[llength $placed]} {
            lassign [spare_centre $placed] centre_x centre_y
            if {abs($centre_x - $x) + abs($centre_y - $y) <= 0.95 * $spare_reach_dbu} {
                break
            }
            set placed {}
        }
    }
    if {![llength $placed]} {
        error "spares: no room for cluster $spare_index within reach of [expr {$x / double($spare_dbu)}] [expr {$y / double($spare_dbu)}] um"
    }
    lappend spare_centres [spare_build $spare_index $placed]
    incr spare_index
}

lassign [spare_farthest $spare_centres] distance x y
puts [format "spares: %d clusters, farthest row site %.1f um from a cluster at %.1f %.1f um, reach %.1f um" \
    $spare_index [expr {$distance / double($spare_dbu)}] [expr {$x / double($spare_dbu)}] [expr {$y / double($spare_dbu)}] $spare_reach]
if {$distance > $spare_reach_dbu} {
    error "spares: $spare_clusters clusters leave row sites [expr {$distance / double($spare_dbu)}] um from the nearest, over the reach of $spare_reach um"
}
global_connect
