# ----------------------------------------------------------------------
# derivation.tcl        Top clock insertion derived from the structure
# ----------------------------------------------------------------------

set cell_lib   $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
set engine_lib $::env(DERIVATION_ENGINE_LIB)
set sram_views $::env(DERIVATION_SRAM_VIEWS)
set netlist    $::env(DERIVATION_NETLIST)

# Places, cells, trunk nets and trees of the structure
source tests/clock_tree/structure.tcl

# ----------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------

# The trunk is written as placed, and each tree as one path of its usual
# cells, so that the other branches of a level are lumped on the path.
# Nets carry the name of their driver, and instances that name with
# _cell. A register tree ends at an output, a bank tree at its SRAM.
set pins {
    clkbuf     {A X}
    clkinv     {A Y}
    bufinv     {A Y}
    clkdlybuf  {A X}
    sdlclkp    {CLK GCLK}
}

proc cell_pins {cell} {
    foreach {prefix names} $::pins {
        if {[string match ${prefix}* $cell]} {
            return $names
        }
    }
    error "derivation: no pins known for $cell"
}

set driver_of [dict create clock_root clk]
dict for {net names} $trunk {
    foreach load [lrange $names 1 end] {
        dict set driver_of $load $net
    }
}

set lines {}
set ports {clk}
set srams {
    segment_bank0 sky130_sram_2kbyte_1rw1r_32x512_8
    segment_bank1 sky130_sram_2kbyte_1rw1r_32x512_8
    segment_bank2 sky130_sram_2kbyte_1rw1r_32x512_8
    segment_bank3 sky130_sram_2kbyte_1rw1r_32x512_8
    index_bank0   sky130_sram_2kbyte_1rw1r_32x512_8
    index_bank1   sky130_sram_2kbyte_1rw1r_32x512_8
    checkpoint_table sky130_sram_1kbyte_1rw1r_32x256_8
}
dict for {name cell} $cells {
    if {![dict exists $driver_of $name]} {
        error "derivation: $name has no driver in the structure"
    }
    set input [dict get $driver_of $name]
    if {$cell eq "tse_engine"} {
        lappend lines "    tse_engine ${name} (.clk($input));"
        continue
    }
    lassign [cell_pins $cell] in out
    set extra [expr {$in eq "CLK" ? ", .GATE(1'b1), .SCE(1'b0)" : ""}]
    lappend lines "    sky130_fd_sc_hd__$cell ${name}_cell (.$in\($input\)$extra, .$out\($name\));"
}

# Tree levels by their net names: the tap's or gate's own net, then
# BRANCH_levelN, and the last BRANCH_leaf
set tree_nets [dict create]
dict for {branch levels} $trees {
    set root  [lindex $levels 0]
    set steps [lrange $levels 1 end]
    set nets  [list $root]
    for {set level 1} {$level < [llength $steps]} {incr level} {
        set net [expr {$level == [llength $steps] - 1 ? "${branch}_leaf" : "${branch}_level$level"}]
        lassign [cell_pins [lindex $steps $level 2]] in out
        lappend lines "    sky130_fd_sc_hd__[lindex $steps $level 2] ${net}_cell (.$in\([lindex $nets end]\), .$out\($net\));"
        lappend nets $net
    }
    dict set tree_nets $branch $nets
    if {[dict exists $srams $branch]} {
        lappend lines "    [dict get $srams $branch] u_$branch (.clk1([lindex $nets end]));"
    } else {
        lappend ports [lindex $nets end]
    }
}

set channel [open $netlist w]
puts $channel "module clock_derivation ([join [lmap port $ports {expr {$port eq "clk" ? "input clk" : "output $port"}}] {, }]);"
foreach net [lsort -unique [concat [dict keys $cells] [concat {*}[dict values $tree_nets]]]] {
    if {$net ni $ports && !([dict exists $cells $net] && [dict get $cells $net] eq "tse_engine")} {
        puts $channel "    wire $net;"
    }
}
puts $channel [join $lines \n]
puts $channel "endmodule"
close $channel

read_liberty $cell_lib
read_liberty $engine_lib
read_liberty $sram_views/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
read_liberty $sram_views/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib
read_verilog $netlist
link_design clock_derivation

create_clock -name clk -period 10 [get_ports clk]
set_propagated_clock [all_clocks]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [get_ports clk]

# ----------------------------------------------------------------------
# Loads
# ----------------------------------------------------------------------

# Wire is the half perimeter of each trunk net's driver and loads at the
# places of the clock stage, lumped on the driver at the clock layer's
# capacitance (met3 in the platform's RC settings), in pF per um.
set wire_capacitance 0.000215
set register_pin     [get_lib_pins sky130_fd_sc_hd__ss_100C_1v60/sky130_fd_sc_hd__sdfxtp_1/CLK]
set register_load    [get_property $register_pin capacitance]

proc span {names} {
    set xs [lmap name $names {lindex [dict get $::places $name] 0}]
    set ys [lmap name $names {lindex [dict get $::places $name] 1}]
    expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}
}

proc pin_load {pin} {
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    set name [get_property $pin lib_pin_name]
    get_property [lindex [get_lib_pins */$cell/$name] 0] capacitance
}

proc net_pins_load {net} {
    set sum 0.0
    foreach pin [get_pins -of_objects [get_nets $net] -filter "direction == input"] {
        set sum [expr {$sum + [pin_load $pin]}]
    }
    return $sum
}

set wires [dict create]
set loads [dict create]
dict for {net names} $trunk {
    set wire [span $names]
    set_load [expr {$wire * $wire_capacitance}] [get_nets $net]
    dict set wires $net $wire
    dict set loads $net [expr {$wire * $wire_capacitance + [net_pins_load $net]}]
}

# The other branches of a level are lumped on the path as the input pins
# of the cell that the path takes.
dict for {branch levels} $trees {
    set names [dict get $tree_nets $branch]
    foreach net $names step [lrange $levels 1 end] {
        lassign $step fanout wire
        set wire_load [expr {$wire * $wire_capacitance}]
        if {$net eq [lindex $names end] && [llength [get_ports -quiet $net]]} {
            set_load [expr {$wire_load + $fanout * $register_load}] [get_ports $net]
            continue
        }
        set next [get_pins -of_objects [get_nets $net] -filter "direction == input"]
        set extra [expr {($fanout - 1) * [pin_load [lindex $next 0]]}]
        set_load [expr {$wire_load + $extra}] [get_nets $net]
    }
}

# ----------------------------------------------------------------------
# Arrivals
# ----------------------------------------------------------------------

# Timing update
with_output_to_variable timing_report {report_checks -unconstrained}

# The rising edge of clk reaches a pin behind an odd number of inverters
# as a fall, and the falling edge comes half a period later, so the
# earlier of the two is the rising edge's arrival.
proc arrival {object} {
    expr {min([get_property $object arrival_max_rise], [get_property $object arrival_max_fall])}
}

proc slew {object} {
    expr {max([get_property $object slew_max_rise], [get_property $object slew_max_fall])}
}

# Arrival at the loads of a net, the latest of them
proc net_arrival {net} {
    tcl::mathfunc::max {*}[lmap pin [get_pins -of_objects [get_nets $net] -filter "direction == input"] {arrival $pin}]
}

proc leaf_arrival {net} {
    set direction [expr {[llength [get_ports -quiet $net]] ? "output" : "input"}]
    arrival [lindex [get_pins -of_objects [get_nets $net] -filter "direction == $direction"] 0]
}

# Cells counted from the clk port along the trunk
proc depth {name} {
    set count 0
    while {[dict exists $::driver_of $name] && [dict get $::driver_of $name] ne "clk"} {
        set name [dict get $::driver_of $name]
        incr count
    }
    expr {$count + 1}
}

# The engine's own insertion is the mean of the min and max clock tree
# paths in its Liberty view, at the slew that its clk pin gets.
proc tree_path {file type slew} {
    set channel [open $file]
    set text [read $channel]
    close $channel
    set start [string first {pin("clk")} $text]
    set body  [string range $text $start [string first "pin(" $text [expr {$start + 1}]]]
    set arc   [format {timing_type : %s_clock_tree_path;\s*cell_rise\((\w+)\) \{\s*values\("([^"]+)"} $type]
    if {$start < 0 || ![regexp $arc $body -> template values]} {
        error "derivation: no ${type}_clock_tree_path on clk in $file"
    }
    regexp [format {lu_table_template\(%s\) \{[^\}]*index_1\("([^"]+)"} $template] $text -> index
    set index  [split $index ,]
    set values [split $values ,]
    for {set i 1} {$i < [llength $index] - 1 && [lindex $index $i] < $slew} {incr i} {}
    set x0 [lindex $index [expr {$i - 1}]]
    set y0 [lindex $values [expr {$i - 1}]]
    expr {$y0 + ([lindex $values $i] - $y0) * ($slew - $x0) / ([lindex $index $i] - $x0)}
}

set engine_rows {}
set engine_clock 0.0
foreach engine [lsort [lmap {name cell} $cells {if {$cell ne "tse_engine"} continue; set name}]] {
    set pin [get_pins $engine/clk]
    set inside [expr {([tree_path $engine_lib min [slew $pin]] + [tree_path $engine_lib max [slew $pin]]) / 2}]
    set engine_clock [expr {max($engine_clock, [arrival $pin] + $inside)}]
    lappend engine_rows [list $engine [depth $engine] [format %.3f [arrival $pin]] [format %.3f [slew $pin]] \
        [format %.3f $inside] [format %.3f [expr {[arrival $pin] + $inside}]]]
}

# The balance step aims the top branches this much early, for what
# routing adds to their channel wires and not to the engine branch.
set balance [open flow/tse_top/clock_balance.tcl]
regexp {set route_allowance\s+([0-9.]+)} [read $balance] -> allowance
close $balance

# ----------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------

proc row {widths cells} {
    set line {}
    foreach width $widths cell $cells {
        append line [format "%-*s " $width $cell]
    }
    string trimright $line
}

proc rule {widths} {
    row $widths [lmap width $widths {string repeat = $width}]
}

proc table {widths header rows} {
    set lines [list [rule $widths] [row $widths $header] [rule $widths]]
    foreach cells $rows {
        lappend lines [row $widths $cells]
    }
    lappend lines [rule $widths]
    join $lines \n
}

# Trunk, net by net in the order of arrival
set trunk_rows {}
set worst_slew 0.0
foreach net [lsort -command {apply {{a b} {
        expr {[net_arrival $a] < [net_arrival $b] ? -1 : 1}}}} [dict keys $trunk]] {
    set cell   [expr {$net eq "clk" ? "port" : [dict get $cells $net]}]
    set name   [expr {$net eq "clk" ? "``clk`` port" : "``$net``"}]
    set fanout [llength [get_pins -of_objects [get_nets $net] -filter "direction == input"]]
    set load_slew 0.0
    foreach pin [get_pins -of_objects [get_nets $net] -filter "direction == input"] {
        set load_slew [expr {max($load_slew, [slew $pin])}]
    }
    set worst_slew [expr {max($worst_slew, $load_slew)}]
    lappend trunk_rows [list $name $cell $fanout [format %.0f [dict get $wires $net]] \
        [format %.3f [dict get $loads $net]] [format %.3f $load_slew] [format %.3f [net_arrival $net]]]
}

# Each top branch from the trunk cell that feeds it to its clock pins,
# before any delay cell is added. A clock pin on a level is reached when
# that level's net reaches its loads, and the branch's mean weighs each
# level by the clock pins on it, as the balance step takes the mean.
proc level_arrival {net} {
    if {[llength [get_ports -quiet $net]]} {
        return [leaf_arrival $net]
    }
    net_arrival $net
}

set branch_rows {}
set latest {}
dict for {branch levels} $trees {
    set root  [lindex $levels 0]
    set feed  [dict get $driver_of $root]
    set start [net_arrival $feed]
    set names [dict get $tree_nets $branch]
    set sum   0.0
    set pins  0
    foreach net $names step [lrange $levels 1 end] {
        set sinks [lindex $step 3]
        set sum   [expr {$sum + $sinks * [level_arrival $net]}]
        incr pins $sinks
    }
    set end   [leaf_arrival [lindex $names end]]
    set mean  [expr {$pins ? $sum / $pins : $end}]
    set count [expr {[depth $root] + [llength $levels] - 2}]
    lappend branch_rows [list $branch "``$feed``" [format %.3f $start] $count $pins [format %.3f $mean] [format %.3f $end]]
    if {![dict exists $srams $branch] && ($latest eq {} || $mean > [lindex $latest 1])} {
        set latest [list $branch $mean]
    }
}

# The balance step brings every top branch to the latest one and the
# engines to that plus the routing allowance, or, where the engine
# branch is later, every top branch to the engines.
set top_aim [expr {max([lindex $latest 1], $engine_clock)}]
set engine_aim [expr {max([lindex $latest 1] + $allowance, $engine_clock)}]

puts "Trunk at ss_100C_1v60, wire lumped on the driver, no derate\n"
puts [table {28 10 7 10 10 10 12} {Net Driver Fanout {Wire (um)} {Load (pF)} {Slew (ns)} {Loads (ns)}} $trunk_rows]
puts "\nEngine branch\n"
puts [table {10 6 10 10 11 14} {Engine Cells {Pin (ns)} {Slew (ns)} {Inside (ns)} {Registers (ns)}} $engine_rows]
puts "\nBranches from the trunk cell that feeds them, without delay cells\n"
puts [table {17 28 10 6 6 10 10} {Branch Feed {Feed (ns)} Cells Pins {Mean (ns)} {Last (ns)}} $branch_rows]
puts ""
puts [format "worst trunk slew    %.3f ns" $worst_slew]
puts [format "engine branch       %.3f ns at the latest engine's registers" $engine_clock]
puts [format "latest top branch   %s at %.3f ns, %.3f ns with the routing allowance of %.2f ns" \
    [lindex $latest 0] [lindex $latest 1] [expr {[lindex $latest 1] + $allowance}] $allowance]
puts [format "derived insertion   %.3f ns for the top registers and SRAM clock pins, %.3f ns for the engines, set by the %s" \
    $top_aim $engine_aim [expr {$top_aim == $engine_clock ? "engine branch" : "top branch"}]]
