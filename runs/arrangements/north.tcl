# ----------------------------------------------------------------------
# north.tcl             Top outline with the engines along the north edge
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
# Orientations
# ----------------------------------------------------------------------

# The engines stand at the north edge with every pin on their south face.
# The middle row turns port 1 of segment banks 0 to 2 north to the
# crossbar in the shared channel, and their port 0 south to the trace
# writer in the second channel. The table, at the east end of that row,
# is mirrored: its writes come from the dispatcher in the shared channel
# and its reads leave on the second channel for the register block. In
# the south row segment bank 3 faces the second channel with port 1, from
# where its read data climbs through the gap over the bay, and takes its
# writes on the edge gap. The index banks turn port 0 north to the dispatcher's writes,
# which cross the middle row beside the table, and read out to the host
# on the edge gap.
set middle_turn R0
set table_turn  MX
set bank3_turn  R0
set index_turn  MX
set engine_turn R0

# ----------------------------------------------------------------------
# Channel widths
# ----------------------------------------------------------------------

# Tracks in a micron of channel across the given direction: the routing
# layers of that direction, less the router's adjustment on each and the
# share that the supply straps take
set straps [dict create met4 {3.2 27.14} met5 {3.2 27.2}]
proc tracks_per_um {direction} {
    global route_adjustment min_route_layer max_route_layer straps
    set tech    [ord::get_db_tech]
    set lowest  [[$tech findLayer $min_route_layer] getRoutingLevel]
    set highest [[$tech findLayer $max_route_layer] getRoutingLevel]
    set tracks  0.0
    foreach layer [$tech getLayers] {
        set name [$layer getName]
        if {[$layer getType] ne "ROUTING" || [$layer getDirection] ne $direction ||
            [$layer getRoutingLevel] < $lowest || [$layer getRoutingLevel] > $highest} {
            continue
        }
        set share [expr {1.0 - ([dict exists $route_adjustment $name] ? [dict get $route_adjustment $name] : 0.0)}]
        if {[dict exists $straps $name]} {
            lassign [dict get $straps $name] width pitch
            set share [expr {$share * (1.0 - $width / $pitch)}]
        }
        set tracks [expr {$tracks + $share / [microns [$layer getPitch]]}]
    }
    return $tracks
}
set across_rows    [tracks_per_um HORIZONTAL]
set across_columns [tracks_per_um VERTICAL]

# Face of a macro that a pin lies on, once the macro is placed in the
# given orientation
proc pin_face {master mterm orientation} {
    set box [$mterm getBBox]
    set x   [expr {([$box xMin] + [$box xMax]) / 2}]
    set y   [expr {([$box yMin] + [$box yMax]) / 2}]
    set face [lindex [lsort -integer -stride 2 -index 0 [list \
        [expr {[$master getHeight] - $y}] north $y south $x west [expr {[$master getWidth] - $x}] east]] 1]
    set turns {
        R0   {north north south south west west east east}
        MX   {north south south north west west east east}
        MY   {north north south south west east east west}
        R180 {north south south north west east east west}
    }
    dict get [dict get $turns $orientation] $face
}

# Signal nets on the pins of the instances that lie on one of the faces
# and match one of the patterns. Clocks, resets and the static test inputs
# run in trees of their own and are left out.
proc face_nets {insts orientation faces patterns} {
    set nets {}
    foreach inst $insts {
        set master [$inst getMaster]
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            set net   [$iterm getNet]
            set name  [$mterm getName]
            if {$net eq "NULL" || [$mterm getSigType] in {POWER GROUND} ||
                $name in {clk rst_n test_mode test_scan_enable clk0 clk1} ||
                [pin_face $master $mterm $orientation] ni $faces} {
                continue
            }
            foreach pattern $patterns {
                if {[string match $pattern $name]} {
                    lappend nets [$net getName]
                    break
                }
            }
        }
    }
    lsort -unique $nets
}

set engines       [dict get $found engine]
set segment_banks [dict get $found segment_bank]
set middle_banks  [lrange $segment_banks 0 2]
set bank3         [lindex $segment_banks 3]
set index_banks   [dict get $found index_bank]
set table         [dict get $found table]
set port_0        {din0* wmask0* addr0* csb0* web0*}

# The shared channel carries past the middle of the engine row the buses
# of the two western engines, samples among them, and the read data of
# all four segment banks on its way to the crossbar. The dispatcher's
# writes leave the channel beside the table, east of that cut. The second channel carries the trace
# writes to segment banks 1 and 2 east from the writer, the table's read
# data west to the register block, and the engines' scan ports from the
# test pins in the bay to the gaps over it. The met5 tracks over the
# near half of the engine row carry long buses too. Those over the SRAM
# rows are left to the buses beside them, the overflow of the shared
# channel in the middle and the host reads along the edge gap in the
# south. Each channel is sized to fill 60% of its tracks, which leaves
# the rest to the cells placed in it and to the router's detours.
set met5_pitch [microns [[[ord::get_db_tech] findLayer met5] getPitch]]
lassign [dict get $straps met5] strap_width strap_pitch
set met5_share [expr {(1.0 - [dict get $route_adjustment met5]) * (1.0 - $strap_width / $strap_pitch)}]
proc met5_tracks {height} {
    global met5_pitch met5_share
    expr {$height / 2.0 / $met5_pitch * $met5_share}
}
proc channel_width {nets over} {
    global across_rows channel_fill
    expr {ceil(max(0.0, $nets - $over) / $across_rows / $channel_fill)}
}
proc column_width {nets} {
    global across_columns channel_fill
    expr {ceil($nets / $across_columns / $channel_fill)}
}
set channel_fill   0.6
set shared_nets    [expr {[llength [face_nets [lrange $engines 0 1] $engine_turn south *]] +
    [llength [face_nets $segment_banks R0 {north south} dout1*]]}]
set second_nets    [expr {[llength [face_nets [lrange $middle_banks 1 2] $middle_turn south *]] +
    [llength [face_nets $table $table_turn south *]] +
    [llength [face_nets $engines $engine_turn south test_scan_*]]}]
set shared_channel [channel_width $shared_nets [met5_tracks $engine_height]]
set second_channel [channel_width $second_nets 0.0]

# Buses that cross the middle row run on met2 and met4 in the gaps
# between its macros. The gap over the west end of the register bay
# takes the read data of segment bank 3 on its way up to the crossbar,
# the configuration bus, the engines' clock enables and their scan
# ports. The next gap east takes the nets that the top's own logic runs
# between the register block and the dispatcher, about 160, as measured
# across the engine row of the routed rows arrangement (158). The gap
# beside the table takes the index banks' writes. The placer keeps the
# boundary samples in the shared channel, beside the registers that drive
# the engines, so the west column holds only the trace writer and the
# control pins of segment bank 0. Segment bank 3 takes its writes on the edge gap from
# the writer through the gap west of it.
set logic_crossing 160
set column_nets    [llength [face_nets [lindex $middle_banks 0] $middle_turn west *]]
set bay_gap_nets   [llength [concat [face_nets $bank3 $bank3_turn north *] \
    [face_nets $engines $engine_turn south {config_* engine_clock_enable test_scan_*}]]]
set table_gap_nets [llength [face_nets $index_banks $index_turn {north west} $port_0]]
set bank3_gap_nets [llength [face_nets $bank3 $bank3_turn {south west} *]]

puts [format "floorplan: %.2f tracks per um across a channel, %.2f across a column" $across_rows $across_columns]
puts [format "floorplan: shared channel %d nets, %.0f um, second channel %d nets, %.0f um" \
    $shared_nets $shared_channel $second_nets $second_channel]

# ----------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------

# From north to south: the engine row flush with the core edge, the
# shared channel, the middle SRAM row, the second channel, the south SRAM
# row and the gap under its south faces. An edge gap under 30 um would
# have to stay free of cells, so each is 32 um: the port nets run in the
# 10 um halo and the buffers at those pins stand beyond it. Each SRAM row
# is snapped to a 6.9 um grid, which can take up to that much from its
# channel. SRAMs stand 60 um apart, so no gap between them and no channel
# between the SRAM rows is narrower. Nothing crosses the engine row, so
# the engines stand only their halos apart. Each end of the row keeps a
# column of rows wide enough for taps, so that rows reach the north edge
# and a DEF of the layout gives the same core.
set edge_gap       32.0
set sram_snap      6.9
set sram_gap       60.0
set sram_halo      10.0
set engine_halo    5.0
set engine_gap     [expr {2 * $engine_halo}]
set end_column     [expr {$engine_halo + 14.0}]
set min_channel    [expr {$sram_halo + $engine_halo + 2 * 2.72 * 4}]
set margin_x       10.12
set margin_y       10.88
set aspect         1.5
set shared_channel [expr {max($shared_channel, $min_channel)}]
set second_channel [expr {max($second_channel, $sram_gap)}]
set west_column    [expr {max($edge_gap, [column_width $column_nets])}]
set bay_gap        [expr {max($sram_gap, [column_width $bay_gap_nets])}]
set logic_gap      [expr {max($sram_gap, [column_width $logic_crossing])}]
set table_gap      [expr {max($sram_gap, [column_width $table_gap_nets])}]
set bank3_gap      [expr {max($edge_gap, [column_width $bank3_gap_nets])}]

puts [format "floorplan: west column %d nets, %.0f um, bay gap %d nets, %.0f um, logic gap %d nets, %.0f um" \
    $column_nets $west_column $bay_gap_nets $bay_gap $logic_crossing $logic_gap]
puts [format "floorplan: table gap %d nets, %.0f um, bank 3 gap %d nets, %.0f um" \
    $table_gap_nets $table_gap $bank3_gap_nets $bank3_gap]

# The middle row sets the width. The south row needs a bay for the
# register block and the south pins between segment bank 3 and the index
# banks.
set south_ports  [llength [concat [get_ports reg_*] [get_ports test_*] [get_ports {clk host_clk rst_n host_rst_n}]]]
set min_bay      [expr {max($sram_gap, 2 * $sram_halo + 2 * $south_ports * [microns [[[ord::get_db_tech] findLayer met2] getPitch]])}]
set middle_width [expr {$west_column + 3 * $sram_width + $table_width + $bay_gap + $logic_gap + $table_gap + $edge_gap}]
set south_width  [expr {$bank3_gap + 3 * $sram_width + $min_bay + $sram_gap + $edge_gap}]
set row_width    [expr {4 * $engine_width + 3 * $engine_gap + 2 * $end_column}]
set fixed_height [expr {$edge_gap + 2 * $sram_height + 2 * $sram_snap + $second_channel + $shared_channel}]
set stack_height [expr {$fixed_height + $engine_height}]
set core_width   [expr {max($middle_width, $south_width, $row_width)}]
set core_height  [expr {max($stack_height, ($core_width + 2 * $margin_x) / $aspect - 2 * $margin_y)}]
set core_height  [expr {ceil($core_height / $row_height - 1e-6) * $row_height}]
set die_height   [expr {$core_height + 2 * $margin_y}]
set core_width   [expr {floor(($aspect * $die_height - 2 * $margin_x) / $site_width + 1e-6) * $site_width}]
set die_width    [expr {$core_width + 2 * $margin_x}]

# Engines of the same area fit this die from the height at which their
# row is as wide as the middle row to the height at which the stack fills
# the core. The lower end leaves the two channels the most room.
set engine_area  [expr {$engine_width * $engine_height}]
set lowest       [expr {4 * $engine_area / ($core_width - 3 * $engine_gap - 2 * $end_column)}]
set highest      [expr {$core_height - $fixed_height}]

set core [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
lassign $core core_left core_bottom core_right core_top

initialize_floorplan -die_area [list 0 0 $die_width $die_height] -core_area $core -site unithd

puts [format "floorplan: die %.2f x %.2f um (%.3f:1), core %.2f x %.2f um" \
    $die_width $die_height [expr {$die_width / $die_height}] $core_width $core_height]
puts [format "floorplan: engines %.2f x %.2f um, engines from %.0f to %.0f um tall fit this die" \
    $engine_width $engine_height $lowest $highest]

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

# South row: segment bank 3 at the west end, beside the trace writer, and
# the index banks at the east end, under the table and the dispatcher.
# The bay between them takes the register block, the BIST controller and
# the south pins.
set south_y  [sram_bottom_above [expr {$core_bottom + $edge_gap}] $sram_height]
set index1_x [sites_below [expr {$core_right - $edge_gap - $sram_width}]]
set index0_x [sites_below [expr {$index1_x - $sram_gap - $sram_width}]]
place_block $bank3 [sites_above [expr {$core_left + $bank3_gap}]] $south_y $bank3_turn
place_block [lindex $index_banks 0] $index0_x $south_y $index_turn
place_block [lindex $index_banks 1] $index1_x $south_y $index_turn

# Engine row: flush with the north edge of the core and centred on it, on
# the met4 and met5 pitches, so the engines' pins and straps meet the
# top's tracks.
set engine_y    [expr {floor(($core_top - $engine_height) / 3.4 + 1e-6) * 3.4}]
set engine_step [expr {floor(($engine_width + $engine_gap) / 0.92 + 1e-6) * 0.92}]
set engine_x    [expr {floor(($core_left + ($core_width - 3 * $engine_step - $engine_width) / 2) / 0.92) * 0.92}]
foreach engine $engines index {0 1 2 3} {
    place_block $engine [expr {$engine_x + $index * $engine_step}] $engine_y $engine_turn
}

# Middle row: the table at the east end, then segment banks 2 to 0 with
# the logic gap and the bay gap after banks 2 and 1. The west column
# takes any width that the outline leaves over, and the two channels
# share the height that it leaves over.
set slack    [expr {$engine_y - $south_y - 2 * $sram_height - $shared_channel - $second_channel - $sram_snap}]
set middle_y [sram_bottom_above [expr {$south_y + $sram_height + $second_channel + $slack / 2}] $sram_height]
set table_x  [sites_below [expr {$core_right - $edge_gap - $table_width}]]
set table_y  [expr {floor(($middle_y + $sram_height - 0.8) / 6.9) * 6.9 + 0.8 - $table_height}]
set x [sites_below [expr {$table_x - $table_gap - $sram_width}]]
set middle_xs [list $x]
set x [sites_below [expr {$x - $logic_gap - $sram_width}]]
set middle_xs [linsert $middle_xs 0 $x]
set x [sites_below [expr {$x - $bay_gap - $sram_width}]]
set middle_xs [linsert $middle_xs 0 $x]
foreach bank $middle_banks x $middle_xs {
    place_block $bank $x $middle_y $middle_turn
}
place_block $table $table_x $table_y $table_turn
set west_column [expr {[lindex $middle_xs 0] - $core_left}]

set shared_space [expr {$engine_y - $middle_y - $sram_height}]
set second_space [expr {$middle_y - $south_y - $sram_height}]
puts [format "floorplan: shared channel %.1f um, second channel %.1f um, west column %.1f um" \
    $shared_space $second_space $west_column]
if {$shared_space < $shared_channel - $sram_snap || $second_space < $second_channel - 1e-6 ||
    $west_column < $edge_gap || $engine_x < $core_left + $end_column - 1e-6} {
    error "floorplan: a channel is narrower than planned"
}

# ----------------------------------------------------------------------
# Rows, keep-outs and taps
# ----------------------------------------------------------------------

# Halos: 10 um round an SRAM for pin access, 5 um round an engine.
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
foreach inst [concat $segment_banks $index_banks [list $table]] {
    lappend keep_outs [keep_out $inst $sram_halo $sram_halo $sram_halo $sram_halo]
}
foreach inst $engines {
    lappend keep_outs [keep_out $inst $engine_halo $engine_halo $engine_halo $engine_halo]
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
set_routing_layers -signal $min_route_layer-$max_route_layer -clock met2-$max_route_layer
tapcell -distance 14 -tapcell_master sky130_fd_sc_hd__tapvpwrvgnd_1

# The placer fills the channels between the SRAMs of one row first, and
# routing then overflows at their mouths, so they take only buffers.
foreach {left right} [list \
    [lindex $middle_banks 0] [lindex $middle_banks 1] \
    [lindex $middle_banks 1] [lindex $middle_banks 2] \
    [lindex $middle_banks 2] $table \
    [lindex $index_banks 0]  [lindex $index_banks 1]] {
    set box [$left getBBox]
    create_blockage -soft -region [list [microns [$box xMax]] [microns [$box yMin]] \
        [microns [[$right getBBox] xMin]] [microns [$box yMax]]]
}

# ----------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------

# The link enters on the west edge beside the trace writer, from the
# middle of segment bank 3 to the middle of segment bank 0, so the second
# channel is at its centre. The register port, test ports, clocks and
# resets enter on the south edge in the bay between segment bank 3 and
# index bank 0. Clocks and resets take the east end of the bay, closest
# to the middle of the die.
set bay_left  [expr {[microns [[$bank3 getBBox] xMax]] + $sram_halo}]
set bay_right [expr {[microns [[[lindex $index_banks 0] getBBox] xMin]] - $sram_halo}]
set bay_width [expr {$bay_right - $bay_left}]

proc span {from to} {
    format %.2f-%.2f $from $to
}

pin_group left   {trace_*} [span [expr {$south_y + $sram_height / 2}] [expr {$middle_y + $sram_height / 2}]]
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
# Scan flops and results
# ----------------------------------------------------------------------

scan_swap test_scan_enable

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
