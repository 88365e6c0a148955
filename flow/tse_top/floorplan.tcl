# ----------------------------------------------------------------------
# floorplan.tcl         Top outline, macros, pins, grid and scan swap
# ----------------------------------------------------------------------

source flow/lib/setup.tcl
source flow/lib/floorplan.tcl
source flow/lib/scan.tcl

read_libraries [list $slow_corner $fast_corner]
read_verilog $build_dir/synth/$block.v
link_design $block
read_constraints
set_wire_values

set db_block [ord::get_db_block]
set dbu      [[ord::get_db_tech] getDbUnitsPerMicron]

proc microns {value} {
    global dbu
    expr {double($value) / $dbu}
}

proc master_size {name} {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} {
        error "floorplan: no LEF view of $name"
    }
    list [microns [$master getWidth]] [microns [$master getHeight]]
}

# ----------------------------------------------------------------------
# Macros by role
# ----------------------------------------------------------------------

# The role of each block instance follows from its place in the data flow:
# segment banks take trace and feed the crossbar, index banks and the table
# take the dispatcher's writes and the host's reads.
set roles {
    segment_bank  {u_segment_bank*   4}
    index_bank    {u_index_bank*     2}
    table         {u_checkpoint_table 1}
    engine        {u_engine*         4}
}
set found [dict create]
foreach inst [$db_block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set placed 0
    dict for {role match} $roles {
        if {[string match [lindex $match 0] [lindex [split [$inst getName] .] 0]]} {
            dict lappend found $role $inst
            set placed 1
        }
    }
    if {!$placed} {
        error "floorplan: [$inst getName] has no place in the floorplan"
    }
}
dict for {role match} $roles {
    set members [expr {[dict exists $found $role] ? [dict get $found $role] : {}}]
    if {[llength $members] != [lindex $match 1]} {
        error "floorplan: [llength $members] instances of $role, [lindex $match 1] expected"
    }
    set named [lsort -dictionary -index 0 [lmap inst $members {list [$inst getName] $inst}]]
    dict set found $role [lmap pair $named {lindex $pair 1}]
}

lassign [master_size [[[lindex [dict get $found segment_bank] 0] getMaster] getName]] sram_width sram_height
lassign [master_size [[[dict get $found table] getMaster] getName]] table_width table_height
lassign [master_size tse_engine] engine_width engine_height

# ----------------------------------------------------------------------
# Channel widths
# ----------------------------------------------------------------------

# East-west tracks in a micron of channel: the horizontal routing layers,
# less the router's adjustment on each
set tracks_per_um 0.0
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] ne "ROUTING" || [$layer getDirection] ne "HORIZONTAL"} {
        continue
    }
    set level [$layer getRoutingLevel]
    if {$level < [[[ord::get_db_tech] findLayer $min_route_layer] getRoutingLevel] ||
        $level > [[[ord::get_db_tech] findLayer $max_route_layer] getRoutingLevel]} {
        continue
    }
    set adjustment [expr {[dict exists $route_adjustment [$layer getName]] ? [dict get $route_adjustment [$layer getName]] : 0.0}]
    set tracks_per_um [expr {$tracks_per_um + (1.0 - $adjustment) / [microns [$layer getPitch]]}]
}

# Each channel is sized for the nets that cross its busiest cut, counted
# on the routed trial of this arrangement (the middle of the engine row in
# both channels). The router's global stage then overfills the adjusted
# tracks by up to 10%, which detailed routing still completes without
# detours that cost setup slack. Over the SRAMs and engines the top has
# met5 only, which the channel buses cannot reach, since no vertical
# layer leads onto it there.
set crossbar_nets   263
set dispatcher_nets 509
set channel_fill    1.1
set north_channel   [expr {ceil($crossbar_nets / $tracks_per_um / $channel_fill)}]
set south_channel   [expr {ceil($dispatcher_nets / $tracks_per_um / $channel_fill)}]

puts [format "floorplan: %.2f east-west tracks per um, crossbar channel %d nets, %.0f um, dispatcher channel %d nets, %.0f um" \
    $tracks_per_um $crossbar_nets $north_channel $dispatcher_nets $south_channel]

# ----------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------

# From south to north: a routing gap under the port 1 faces of the south
# SRAMs, the south SRAM row, the dispatcher channel, the engine row, the
# crossbar channel, the north SRAM row and the gap over its port 0 faces.
# Each edge gap carries the port nets of its row in the 10 um halos and
# keeps a row of sites beyond them for the buffers at those pins. Each
# SRAM row is snapped to a 6.9 um grid, which can take up to that much
# from its channel. The smallest channel keeps two rows of cells clear of
# the halos on both sides.
set edge_gap       25.0
set sram_snap      6.9
set sram_gap       20.0
set engine_gap     30.0
set min_channel    [expr {10.0 + 5.0 + 2 * 2.72 * 4}]
set margin_x       10.12
set margin_y       10.88
set aspect         1.5
set north_channel  [expr {max($north_channel, $min_channel)}]
set south_channel  [expr {max($south_channel, $min_channel)}]

# The north row holds three segment banks and the table, which sets the
# least width. The engine row needs a west column for the link pins, the
# trace writer and the north to south buses of the west end (91 nets in
# the trial, on met2 and met4, with room for the writer's cells), and
# only a margin at the east end. The table's buses to the dispatcher and
# the register block run through the gaps between the engines, which
# carried 88, 84 and 47 nets in the trial.
set west_column  100.0
set east_column  10.0
set north_width  [expr {2 * $edge_gap + 3 * $sram_width + $table_width + 3 * $sram_gap}]
set stack_height [expr {2 * $edge_gap + 2 * $sram_height + 2 * $sram_snap + $south_channel + $engine_height + $north_channel}]
set row_width    [expr {$west_column + 4 * $engine_width + 3 * $engine_gap + $east_column}]
set core_width   [expr {max($north_width, $row_width)}]
set core_height  [expr {max($stack_height, ($core_width + 2 * $margin_x) / $aspect - 2 * $margin_y)}]
set core_height  [expr {ceil($core_height / $row_height - 1e-6) * $row_height}]
set die_height   [expr {$core_height + 2 * $margin_y}]
set core_width   [expr {floor(($aspect * $die_height - 2 * $margin_x) / $site_width + 1e-6) * $site_width}]
set die_width    [expr {$core_width + 2 * $margin_x}]
set west_column  [expr {$west_column + $core_width - $row_width}]

set core [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
lassign $core core_left core_bottom core_right core_top

initialize_floorplan -die_area [list 0 0 $die_width $die_height] -core_area $core -site unithd

puts [format "floorplan: die %.2f x %.2f um (%.3f:1), core %.2f x %.2f um, west column %.1f um" \
    $die_width $die_height [expr {$die_width / $die_height}] $core_width $core_height $west_column]

# ----------------------------------------------------------------------
# Macro placement
# ----------------------------------------------------------------------

# SRAM rows route cleanly with the top edge 0.8 um above a multiple of
# 6.9 um, so each row's y is snapped to that grid toward its channel.
proc sram_bottom_below {top height} {
    expr {floor(($top - 0.8) / 6.9) * 6.9 + 0.8 - $height}
}
proc sram_bottom_above {bottom height} {
    expr {ceil(($bottom + $height - 0.8) / 6.9) * 6.9 + 0.8 - $height}
}
proc sites_above {x} {
    global site_width
    expr {ceil($x / $site_width - 1e-6) * $site_width}
}
proc sites_below {x} {
    global site_width
    expr {floor($x / $site_width + 1e-6) * $site_width}
}

proc place_block {inst x y orientation} {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
}

# North row: segment banks 0 to 2 from the west and the table at the east
# end, all mirrored so that port 1 faces the crossbar channel, where each
# macro's output registers take its read data half a cycle after the
# falling edge. Port 0 (writes, a full cycle) faces the edge gap.

# The width that the engine row leaves over widens the three gaps of the
# north row alike, so that the ports on the macros' side faces get rows for
# their buffers and tracks for the write buses that pass between them.
set north_gap [expr {$sram_gap + ($core_width - $north_width) / 3.0}]
set north_y [sram_bottom_below [expr {$core_top - $edge_gap}] $sram_height]
set x [sites_above [expr {$core_left + $edge_gap}]]
foreach index {0 1 2} {
    place_block [lindex [dict get $found segment_bank] $index] $x $north_y MX
    set x [sites_above [expr {$x + $sram_width + $north_gap}]]
}
set table_x [sites_below [expr {$core_right - $edge_gap - $table_width}]]
set table_y [expr {$north_y + $sram_height - $table_height}]
set table_y [expr {floor(($table_y + $table_height - 0.8) / 6.9) * 6.9 + 0.8 - $table_height}]
place_block [dict get $found table] $table_x $table_y MX

# South row: segment bank 3 at the west end, beside the trace writer,
# and the index banks at the east end under the dispatcher, all with
# port 1 toward the dispatcher channel and port 0 toward the edge gap. The
# bay between them takes the register block, the BIST controller and the
# south pins.

# The index banks stand a bay gap apart, which gives their facing side
# pins rows for buffers, as in the north row.
set index_gap 50.0
set south_y [sram_bottom_above [expr {$core_bottom + $edge_gap}] $sram_height]
set index1_x [sites_below [expr {$core_right - $edge_gap - $sram_width}]]
set index0_x [sites_below [expr {$index1_x - $index_gap - $sram_width}]]
place_block [lindex [dict get $found segment_bank] 3] [sites_above [expr {$core_left + $edge_gap}]] $south_y R0
place_block [lindex [dict get $found index_bank] 0] $index0_x $south_y R0
place_block [lindex [dict get $found index_bank] 1] $index1_x $south_y R0

# Engine row: on the met4 and met5 pitches, so the engines' pins and
# straps meet the top's tracks. Sample pins face north, hits south. The
# height that the 1.5:1 die leaves over goes to the dispatcher channel,
# whose buses are the widest.
set first_x  [expr {$core_left + $west_column}]
set slack    [expr {$north_y - $south_y - $sram_height - $south_channel - $engine_height - $north_channel}]
set engine_y [expr {floor(($south_y + $sram_height + $south_channel + $slack) / 3.4) * 3.4}]
set engine_x    [expr {ceil($first_x / 0.92) * 0.92}]
set engine_step [expr {floor(($engine_width + $engine_gap) / 0.92 + 1e-6) * 0.92}]
foreach index {0 1 2 3} {
    set x [expr {$engine_x + $index * $engine_step}]
    place_block [lindex [dict get $found engine] $index] $x $engine_y R0
}

set north_space [expr {$north_y - $engine_y - $engine_height}]
set south_space [expr {$engine_y - $south_y - $sram_height}]
puts [format "floorplan: crossbar channel %.1f um, dispatcher channel %.1f um" $north_space $south_space]
if {$north_space < $north_channel - $sram_snap || $south_space < $south_channel - $sram_snap} {
    error "floorplan: a channel is narrower than planned"
}

# ----------------------------------------------------------------------
# Rows, keep-outs and taps
# ----------------------------------------------------------------------

# Halos: 10 um round an SRAM for pin access, 5 um round an engine. The
# 30 um channels between the engines and the one before the table carry
# wires only, since a repeater's pins there block more tracks than the
# north to south nets can spare.
set sram_halo   10.0
set engine_halo 5.0

proc box_of_inst {inst} {
    set box [$inst getBBox]
    lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {microns $value}
}

# A point the given distance outside the macro face nearest to a pin
proc outside_pin {macro pin distance} {
    lassign $macro left bottom right top
    set x [microns [expr {([$pin xMin] + [$pin xMax]) / 2}]]
    set y [microns [expr {([$pin yMin] + [$pin yMax]) / 2}]]
    set faces [list \
        [expr {$top - $y}]    [list $x [expr {$top + $distance}]] \
        [expr {$y - $bottom}] [list $x [expr {$bottom - $distance}]] \
        [expr {$x - $left}]   [list [expr {$left - $distance}] $y] \
        [expr {$right - $x}]  [list [expr {$right + $distance}] $y]]
    lindex [lsort -real -stride 2 -index 0 $faces] 1
}

proc keep_out {inst left bottom right top} {
    lassign [box_of_inst $inst] x1 y1 x2 y2
    list [expr {$x1 - $left}] [expr {$y1 - $bottom}] [expr {$x2 + $right}] [expr {$y2 + $top}]
}

set keep_outs {}
foreach inst [concat [dict get $found segment_bank] [dict get $found index_bank]] {
    lappend keep_outs [keep_out $inst $sram_halo $sram_halo $sram_halo $sram_halo]
}
lappend keep_outs [keep_out [dict get $found table] $sram_halo $sram_halo $sram_halo $sram_halo]
foreach inst [dict get $found engine] {
    lappend keep_outs [keep_out $inst $engine_halo $engine_halo $engine_halo $engine_halo]
}
foreach left [lrange [dict get $found engine] 0 2] right [lrange [dict get $found engine] 1 3] {
    lappend keep_outs [list [microns [[$left getBBox] xMax]] [expr {$engine_y - $engine_halo}] \
        [microns [[$right getBBox] xMin]] [expr {$engine_y + $engine_height + $engine_halo}]]
}

# Rows are split around every keep-out, and pieces under 10 sites dropped.
proc cut_rows_under {boxes} {
    global dbu
    set block [ord::get_db_block]
    foreach row [$block getRows] {
        set box     [$row getBBox]
        set spacing [$row getSpacing]
        set free    [list [list [$box xMin] [$box xMax]]]
        foreach keep $boxes {
            lassign [lmap value $keep {expr {round($value * $dbu)}}] left bottom right top
            if {$bottom >= [$box yMax] || $top <= [$box yMin]} {
                continue
            }
            set pieces {}
            foreach span $free {
                lassign $span start end
                if {$right <= $start || $left >= $end} {
                    lappend pieces $span
                    continue
                }
                if {$left > $start} {
                    lappend pieces [list $start $left]
                }
                if {$right < $end} {
                    lappend pieces [list $right $end]
                }
            }
            set free $pieces
        }
        if {$free eq [list [list [$box xMin] [$box xMax]]]} {
            continue
        }
        set name   [$row getName]
        set site   [$row getSite]
        set orient [$row getOrient]
        set origin [$box xMin]
        set y      [$box yMin]
        odb::dbRow_destroy $row
        foreach span $free {
            lassign $span start end
            set start [expr {$origin + int(ceil(double($start - $origin) / $spacing)) * $spacing}]
            set sites [expr {($end - $start) / $spacing}]
            if {$sites >= 10} {
                odb::dbRow_create $block ${name}_$start $site $start $y $orient HORIZONTAL $sites $spacing
            }
        }
    }
}

cut_rows_under $keep_outs

source $platform_dir/make_tracks.tcl
set_routing_layers -signal $min_route_layer-$max_route_layer -clock $::clock_min_layer-$max_route_layer
tapcell -distance 14 -tapcell_master sky130_fd_sc_hd__tapvpwrvgnd_1

# The placer fills the channels between the SRAMs of one row first, and
# routing then overflows at their mouths, so they take only buffers.
foreach {left right} [list \
    [lindex [dict get $found segment_bank] 0] [lindex [dict get $found segment_bank] 1] \
    [lindex [dict get $found segment_bank] 1] [lindex [dict get $found segment_bank] 2] \
    [lindex [dict get $found segment_bank] 2] [dict get $found table] \
    [lindex [dict get $found index_bank] 0]   [lindex [dict get $found index_bank] 1]] {
    set box [$left getBBox]
    create_blockage -soft -region [list [microns [$box xMax]] [microns [$box yMin]] \
        [microns [[$right getBBox] xMin]] [microns [$box yMax]]]
}

# ----------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------

# The link enters on the west edge beside the trace writer, over the height
# of the engine row. The register port, test ports, clocks and resets enter
# on the south edge in the bay between segment bank 3 and index bank 0, the
# free span nearest the middle. Clocks and resets take the east end of the
# bay, closest to the middle of the die.
set bay_left  [expr {[microns [[[lindex [dict get $found segment_bank] 3] getBBox] xMax]] + $sram_halo}]
set bay_right [expr {[microns [[[lindex [dict get $found index_bank] 0] getBBox] xMin]] - $sram_halo}]
set bay_width [expr {$bay_right - $bay_left}]

proc span {from to} {
    format %.2f-%.2f $from $to
}

pin_group left   {trace_*} [span $engine_y [expr {$engine_y + $engine_height}]]
pin_group bottom {reg_*} [span $bay_left [expr {$bay_left + 0.45 * $bay_width}]]
pin_group bottom {test_*} [span [expr {$bay_left + 0.45 * $bay_width}] [expr {$bay_right - 30.0}]]
pin_group bottom {clk host_clk rst_n host_rst_n} [span [expr {$bay_right - 25.0}] $bay_right]

place_pins -hor_layers met3 -ver_layers met2 -corner_avoidance 10 -min_distance 2 -min_distance_in_tracks

# ----------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------

# Rails on met1 and met4 straps among the top's cells, and met5 straps
# over the whole core. The met5 straps cross the SRAMs' met4 supply pins
# and the engines' met4 straps, and end at the die edge, where the supply
# is fed.
add_global_connection -net VPWR -pin_pattern {^(VPWR|VPB|vccd1)$} -power
add_global_connection -net VGND -pin_pattern {^(VGND|VNB|vssd1)$} -ground
global_connect

set_voltage_domain -name CORE -power VPWR -ground VGND
define_pdn_grid -name top -pins met5 -starts_with POWER
add_pdn_stripe -grid top -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid top -layer met4 -width 1.6 -pitch 27.14 -offset 13.57
add_pdn_stripe -grid top -layer met5 -width 1.6 -pitch 27.2 -offset 13.6 -extend_to_boundary
add_pdn_connect -grid top -layers {met1 met4}
add_pdn_connect -grid top -layers {met4 met5}

define_pdn_grid -name blocks -macro -cells [lsort -unique [lmap inst [concat {*}[dict values $found]] {
    [$inst getMaster] getName}]] -halo {2.0 2.0 2.0 2.0} -grid_over_boundary
add_pdn_connect -grid blocks -layers {met4 met5}

pdngen

# ----------------------------------------------------------------------
# SRAM input buffers
# ----------------------------------------------------------------------

# A long net that drops from met5 into an SRAM input breaks the via4
# antenna ratio of the pin's small gate, and no diode fits inside the
# halo. Each input but the clocks therefore gets a buffer just outside the
# halo, level with its pin, so the last stretch of every such net is short
# and stays below met5. The clock pins hang on their own gates. Placement
# and repair would move the buffers and buffer the short nets again, so
# each buffer is put on a free legal site and fixed there, and its net is
# left untouched.

# Occupied stretches of each row, by the row's bottom, in database units
set occupied [dict create]
foreach inst [$db_block getInsts] {
    if {[$inst getPlacementStatus] ne "NONE" && ![[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        dict lappend occupied [$box yMin] [list [$box xMin] [$box xMax]]
    }
}

# The free site nearest to a point for a cell of the given width, all in
# database units
proc free_site {x y width} {
    global db_block occupied
    set best {}
    foreach row [$db_block getRows] {
        set box [$row getBBox]
        if {[$box xMax] - [$box xMin] < $width} {
            continue
        }
        set dy    [expr {abs([$box yMin] - $y)}]
        set step  [$row getSpacing]
        set taken [expr {[dict exists $occupied [$box yMin]] ? [dict get $occupied [$box yMin]] : {}}]
        set near  [expr {min(max($x, [$box xMin]), [$box xMax] - $width)}]
        set start [expr {[$box xMin] + round(double($near - [$box xMin]) / $step) * $step}]
        if {$best ne {} && abs($start - $x) + $dy > [lindex $best 0]} {
            continue
        }
        for {set offset 0} {$offset < 60} {incr offset} {
            foreach left [list [expr {$start + $offset * $step}] [expr {$start - $offset * $step}]] {
                if {$left < [$box xMin] || $left + $width > [$box xMax]} {
                    continue
                }
                set free 1
                foreach span $taken {
                    if {$left < [lindex $span 1] && [lindex $span 0] < $left + $width} {
                        set free 0
                        break
                    }
                }
                set cost [expr {abs($left - $x) + $dy}]
                if {$free && ($best eq {} || $cost < [lindex $best 0])} {
                    set best [list $cost $left [$box yMin] [$row getOrient]]
                }
            }
            if {$best ne {}} {
                break
            }
        }
    }
    if {$best eq {}} {
        error "floorplan: no free site near [microns $x] [microns $y] um"
    }
    lrange $best 1 end
}

set pin_buffers 0
foreach inst [concat [dict get $found segment_bank] [dict get $found index_bank] [dict get $found table]] {
    set macro [box_of_inst $inst]
    foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || $pin in {clk0 clk1}} {
            continue
        }
        lassign [outside_pin $macro [$iterm getBBox] [expr {$sram_halo + 2.0}]] x y
        set buffer [insert_buffer -buffer_cell sky130_fd_sc_hd__buf_2 -load_pins [list [get_pins [$inst getName]/$pin]] \
            -location [list $x $y] -buffer_name sram_input -net_name sram_input]
        set cell  [$db_block findInst [get_full_name $buffer]]
        set width [[$cell getMaster] getWidth]
        set x     [expr {round($x * $dbu) - ($x < [lindex $macro 0] ? $width : 0)}]
        set y     [expr {round($y * $dbu) - ($y < [lindex $macro 1] ? [[$cell getMaster] getHeight] : 0)}]
        lassign [free_site $x $y $width] left bottom orient
        $cell setOrient $orient
        $cell setLocation $left $bottom
        $cell setPlacementStatus FIRM
        dict lappend occupied $bottom [list $left [expr {$left + $width}]]
        set_dont_touch $buffer
        set_dont_touch [get_nets -of_objects [get_pins [get_full_name $buffer]/X]]
        incr pin_buffers
    }
}
puts "floorplan: $pin_buffers SRAM inputs buffered at their pins"

# ----------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------

scan_swap test_scan_enable

# ----------------------------------------------------------------------
# Bank output registers
# ----------------------------------------------------------------------

# Each macro's read data reaches its output register half a cycle after
# the falling clock edge, so the register must stand beside the port 1
# face. The placer would otherwise pull a bank's registers toward the
# crossbar, across the engine row. A region of rows within 40 um of the
# face beyond the halo holds them. The scan swap makes new instances, so
# the regions are made after it.
set read_depth 40.0
foreach inst [concat [dict get $found segment_bank] [dict get $found index_bank] [dict get $found table]] {
    set wrapper [lindex [split [$inst getName] .] 0]
    lassign [box_of_inst $inst] left bottom right top
    set pin [[$inst findITerm dout1\[0\]] getBBox]
    if {[microns [expr {([$pin yMin] + [$pin yMax]) / 2}]] > ($bottom + $top) / 2} {
        set low  [expr {$top + $sram_halo}]
        set high [expr {min($core_top, $low + $read_depth)}]
    } else {
        set high [expr {$bottom - $sram_halo}]
        set low  [expr {max($core_bottom, $high - $read_depth)}]
    }
    set region [odb::dbRegion_create $db_block ${wrapper}_read]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region [expr {round($left * $dbu)}] [expr {round($low * $dbu)}] \
        [expr {round($right * $dbu)}] [expr {round($high * $dbu)}]
    set group [odb::dbGroup_create $region ${wrapper}_read]
    set members 0
    foreach cell [$db_block getInsts] {
        if {[string match "${wrapper}.read_data_q*" [$cell getName]]} {
            $group addInst $cell
            incr members
        }
    }
    if {$members != 32} {
        error "floorplan: $members output registers of $wrapper, 32 expected"
    }
}

# ----------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------

set placeable 0.0
foreach row [$db_block getRows] {
    set box [$row getBBox]
    set placeable [expr {$placeable + [microns [$box dx]] * [microns [$box dy]]}]
}
set cells [lindex [placed_area] 1]
puts [format "floorplan: placeable %.0f um2, top cells %.0f um2, utilization %.1f%%" $placeable \
    $cells [expr {100.0 * $cells / $placeable}]]

save_stage
report_stage
