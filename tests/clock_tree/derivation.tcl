# ----------------------------------------------------------------------
# derivation.tcl        Top clock insertion derived from the structure
# ----------------------------------------------------------------------

set cell_lib   $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
set engine_lib $::env(DERIVATION_ENGINE_LIB)
set sram_views $::env(DERIVATION_SRAM_VIEWS)

read_liberty $cell_lib
read_liberty $engine_lib
read_liberty $sram_views/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
read_liberty $sram_views/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib
read_verilog tests/clock_tree/derivation.v
link_design clock_derivation

create_clock -name clk -period 10 [get_ports clk]
set_propagated_clock [all_clocks]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [get_ports clk]

# ----------------------------------------------------------------------
# Planned places
# ----------------------------------------------------------------------

# Lower left corners in um, as the clock script places the trunk on the
# placement of the release netlist. The taps follow the centroids of
# their groups. The port and engine entries are pin centres.
set places {
    clk_port                 {1283.6    0.2}
    clock_root               {1283.9   13.6}
    clock_top                {1436.6  538.6}
    clock_center             {1441.6  603.8}
    clock_engine_west        { 776.9  603.8}
    clock_engine_east        {2108.6  603.8}
    u_engine0                { 443.7  615.6}
    u_engine1                {1108.8  615.6}
    u_engine2                {1774.0  615.6}
    u_engine3                {2439.2  615.6}
    clock_south              {1445.8  538.6}
    clock_north              {1439.3 1338.2}
    clock_south_west         { 776.5  538.6}
    clock_south_east         {2108.2  535.8}
    clock_north_west         { 766.4 1346.4}
    clock_north_east         {2106.8 1338.2}
    clock_tap_bay            {1216.2  258.4}
    clock_tap_dispatcher_0   { 535.9  554.9}
    clock_tap_dispatcher_1   {1087.9  544.0}
    clock_tap_dispatcher_2   {1807.3  544.0}
    clock_tap_dispatcher_3   {2169.8  535.8}
    clock_tap_crossbar_0     { 420.0 1338.2}
    clock_tap_crossbar_1     {1117.3 1338.2}
    clock_tap_crossbar_2     {1873.6 1338.2}
    clock_tap_west_column    {  42.3 1234.9}
    u_dispatcher_gate        { 977.5  342.7}
    u_segment_bank0_gate     { 718.5 1379.0}
    u_segment_bank1_gate     {1458.7 1373.6}
    u_segment_bank2_gate     {2198.8 1373.6}
    u_segment_bank3_gate     { 718.5  467.8}
    u_index_bank0_gate       {2001.5  467.8}
    u_index_bank1_gate       {2734.7  473.3}
    u_checkpoint_table_gate  {2734.7 1398.1}
}

# Each trunk net with its driver first and then its loads
set trunk {
    clk               {clk_port clock_root}
    clock_root        {clock_root clock_top clock_center}
    clock_center      {clock_center clock_engine_west clock_engine_east}
    clock_engine_west {clock_engine_west u_engine0 u_engine1}
    clock_engine_east {clock_engine_east u_engine2 u_engine3}
    clock_top         {clock_top clock_south clock_north}
    clock_south       {clock_south clock_south_west clock_south_east u_dispatcher_gate}
    clock_north       {clock_north clock_north_west clock_north_east}
    clock_south_west  {clock_south_west clock_tap_bay clock_tap_dispatcher_0 clock_tap_dispatcher_1 u_segment_bank3_gate}
    clock_south_east  {clock_south_east clock_tap_dispatcher_2 clock_tap_dispatcher_3 u_index_bank0_gate
                       u_index_bank1_gate}
    clock_north_west  {clock_north_west clock_tap_crossbar_0 clock_tap_crossbar_1 clock_tap_west_column
                       u_segment_bank0_gate u_segment_bank1_gate}
    clock_north_east  {clock_north_east clock_tap_crossbar_2 u_checkpoint_table_gate}
}

# ----------------------------------------------------------------------
# Trees below the taps and gates
# ----------------------------------------------------------------------

# One path through each tree, as the tree builder built it on the same
# placement: for each level the net, its mean fanout and its mean wire in
# um. The last level drives registers or an SRAM clock pin. The levels
# are listed by tests/clock_tree/tree_paths.tcl on the clock tree database.
set trees {
    bay              {clock_tap_bay               1   16   bay_tree[1]                 5  715   bay_tree[2]                 1  163
                      bay_tree[3]               6.8  422   bay_leaf                 12.3   96}
    dispatcher_0     {clock_tap_dispatcher_0      1  103   dispatcher_0_tree[1]        3  421   dispatcher_0_tree[2]      5.7  213
                      dispatcher_0_leaf        13.6   93}
    dispatcher_1     {clock_tap_dispatcher_1      1    8   dispatcher_1_tree[1]        6  261   dispatcher_1_tree[2]      4.8  184
                      dispatcher_1_leaf        13.5   92}
    dispatcher_2     {clock_tap_dispatcher_2      1    9   dispatcher_2_tree[1]        4  491   dispatcher_2_tree[2]        7  211
                      dispatcher_2_leaf        12.9  102}
    dispatcher_3     {clock_tap_dispatcher_3      1    4   dispatcher_3_tree           7  182   dispatcher_3_leaf        17.1   92}
    crossbar_0       {clock_tap_crossbar_0        1   10   crossbar_0_tree[1]          3  410   crossbar_0_tree[2]          4  279
                      crossbar_0_leaf          11.8  105}
    crossbar_1       {clock_tap_crossbar_1        1   79   crossbar_1_tree[1]          3  807   crossbar_1_tree[2]          1  138
                      crossbar_1_tree[3]        1.7  167   crossbar_1_tree[4]        3.4  191   crossbar_1_leaf           6.9   73}
    crossbar_2       {clock_tap_crossbar_2        1  198   crossbar_2_tree[1]          4  608   crossbar_2_tree[2]        4.8  298
                      crossbar_2_leaf           8.2   75}
    west_column      {clock_tap_west_column       1    3   west_column_tree           16  359   west_column_leaf          9.1   55}
    receive          {gate_receive                1   66   receive_tree[1]             2  168   receive_tree[2]           2.5  400
                      receive_tree[3]           2.4  269   receive_tree[4]          11.5  310   receive_leaf              8.2   56}
    segment_bank0    {gate_segment_bank0          1   12   segment_bank0_tree[1]       1  487   segment_bank0_tree[2]       2  374
                      segment_bank0_tree[3]       1  313   segment_bank0_clock         1   84}
    segment_bank1    {gate_segment_bank1          1   21   segment_bank1_tree[1]       1  512   segment_bank1_tree[2]       2  370
                      segment_bank1_tree[3]       1  323   segment_bank1_clock         1   75}
    segment_bank2    {gate_segment_bank2          1    7   segment_bank2_tree[1]       1  499   segment_bank2_tree[2]       2  370
                      segment_bank2_tree[3]       1  304   segment_bank2_clock         1   93}
    segment_bank3    {gate_segment_bank3          1    4   segment_bank3_tree[1]       1  490   segment_bank3_tree[2]       2  375
                      segment_bank3_tree[3]       1  313   segment_bank3_clock         1   84}
    index_bank0      {gate_index_bank0            1   16   index_bank0_tree[1]         1  484   index_bank0_tree[2]         2  377
                      index_bank0_tree[3]         1  318   index_bank0_clock           1   78}
    index_bank1      {gate_index_bank1            1    7   index_bank1_tree[1]         1  502   index_bank1_tree[2]         2  374
                      index_bank1_tree[3]         1  320   index_bank1_clock           1   78}
    checkpoint_table {gate_checkpoint_table       1  187   checkpoint_table_tree       2  829   checkpoint_table_clock      1   88}
}

# ----------------------------------------------------------------------
# Loads
# ----------------------------------------------------------------------

# Wire is lumped on its driver at the clock layer's capacitance (met3 in
# the platform's RC settings), in pF per um.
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
dict for {group levels} $trees {
    set count [expr {[llength $levels] / 3}]
    for {set i 0} {$i < $count} {incr i} {
        lassign [lrange $levels [expr {3 * $i}] [expr {3 * $i + 2}]] net fanout wire
        dict set wires $net $wire
        set wire_load [expr {$wire * $wire_capacitance}]
        if {$i == $count - 1 && [llength [get_ports -quiet $net]]} {
            set_load [expr {$wire_load + $fanout * $register_load}] [get_ports $net]
            dict set loads $net [expr {$wire_load + $fanout * $register_load}]
            continue
        }
        set next [get_pins -of_objects [get_nets $net] -filter "direction == input"]
        set extra [expr {($fanout - 1) * [pin_load [lindex $next 0]]}]
        set_load [expr {$wire_load + $extra}] [get_nets $net]
        dict set loads $net [expr {$wire_load + $extra + [net_pins_load $net]}]
    }
}

# ----------------------------------------------------------------------
# Arrivals
# ----------------------------------------------------------------------

# Timing update
with_output_to_variable timing_report {report_checks -unconstrained}

proc arrival {object} {
    get_property $object arrival_max_rise
}

proc slew {object} {
    get_property $object slew_max_rise
}

# Arrival and delay of the cell that drives a net
proc stage {net} {
    set driver [get_pins -of_objects [get_nets $net] -filter "direction == output"]
    if {[llength $driver] == 0} {
        set load [arrival [get_pins -of_objects [get_nets $net] -filter "direction == input"]]
        return [list $load $load]
    }
    set cell  [get_cells -of_objects $driver]
    set input [lindex [get_pins -of_objects $cell -filter "direction == input && is_clock == 1"] 0]
    if {$input eq ""} {
        set input [get_pins [get_full_name $cell]/A]
    }
    set out [arrival $driver]
    list [expr {$out - [arrival $input]}] $out
}

proc leaf_arrival {net} {
    set direction [expr {[llength [get_ports -quiet $net]] ? "output" : "input"}]
    arrival [lindex [get_pins -of_objects [get_nets $net] -filter "direction == $direction"] 0]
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

set engine_pin   [get_pins u_engine0/clk]
set engine_slew  [slew $engine_pin]
set insertion    [expr {([tree_path $engine_lib min $engine_slew] + [tree_path $engine_lib max $engine_slew]) / 2}]
set engine_clock [expr {[arrival $engine_pin] + $insertion}]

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

# Trunk, stage by stage
set trunk_rows {}
foreach net {clk clock_root clock_center clock_engine_west clock_top clock_south clock_north
             clock_south_west clock_south_east clock_north_west clock_north_east} {
    lassign [stage $net] delay out
    set name [expr {$net eq "clk" ? "``clk`` port" : "``$net``"}]
    set fanout [llength [get_pins -of_objects [get_nets $net] -filter "direction == input"]]
    lappend trunk_rows [list $name $fanout [format %.0f [dict get $wires $net]] \
        [format %.3f [dict get $loads $net]] [format %.3f $delay] [format %.3f $out]]
}
lappend trunk_rows [list "engine's own tree" - - - [format %.3f $insertion] [format %.3f $engine_clock]]

# Each top branch from its node to its registers, without delay cells
set branch_rows {}
set latest {}
dict for {group levels} $trees {
    set first [lindex $levels 0]
    set leaf  [lindex $levels end-2]
    set driver [get_pins -of_objects [get_nets $first] -filter "direction == output"]
    set input  [lindex [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction == input"] 0]
    if {[string match gate_* $first]} {
        set input [get_pins [get_full_name [get_cells -of_objects $driver]]/CLK]
    }
    set node  [get_full_name [get_nets -of_objects $input]]
    set start [arrival $input]
    set end   [leaf_arrival $leaf]
    set cells [expr {[llength $levels] / 3}]
    set trunk_cells [expr {[string match clock_north* $node] || [string match clock_south_* $node] ? 4 : 3}]
    lappend branch_rows [list $group "``$node``" [format %.3f $start] [expr {$trunk_cells + $cells}] [format %.3f $end]]
    if {![string match *bank* $group] && ![string match checkpoint* $group] && ($latest eq {} || $end > [lindex $latest 1])} {
        set latest [list $group $end]
    }
}

set top_aim [expr {[lindex $latest 1] + $allowance}]
set aim     [expr {max($engine_clock, $top_aim)}]

puts "Trunk at ss_100C_1v60, wire lumped on the driver, no derate\n"
puts [table {22 7 10 10 10 12} {Stage Fanout {Wire (um)} {Load (pF)} {Delay (ns)} {Arrival (ns)}} $trunk_rows]
puts "\nBranches from the trunk node, without delay cells\n"
puts [table {17 22 10 6 12} {Branch Node {Node (ns)} Cells {Arrival (ns)}} $branch_rows]
puts ""
puts [format "engine branch       %.3f ns at the engine pins, %.3f ns inside, %.3f ns at the registers" \
    [arrival $engine_pin] $insertion $engine_clock]
puts [format "latest top branch   %s at %.3f ns, %.3f ns with the routing allowance of %.2f ns" \
    [lindex $latest 0] [lindex $latest 1] $top_aim $allowance]
puts [format "balance aim         %.3f ns, set by the %s" $aim [expr {$aim == $engine_clock ? "engine branch" : "top branch"}]]
