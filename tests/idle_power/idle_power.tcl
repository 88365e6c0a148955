# ----------------------------------------------------------------------
# idle_power.tcl        Idle against full-load standard-cell power
# ----------------------------------------------------------------------

set level    $::env(POWER_LEVEL)
set report   $::env(POWER_REPORT)
set scope    $::env(POWER_SCOPE)
set netlists $::env(POWER_NETLISTS)
set spef     $::env(POWER_SPEF)

# Parasitics of the hardened blocks that the level places, as BLOCK=SPEF
# words; every instance of a block is annotated with its block's SPEF.
set block_spefs {}
if {[info exists ::env(POWER_BLOCK_SPEFS)]} {
    foreach word $::env(POWER_BLOCK_SPEFS) {
        lassign [split $word =] name file
        dict set block_spefs $name $file
    }
}

set windows [dict create idle $::env(POWER_IDLE_VCD) load $::env(POWER_LOAD_VCD)]

set corner        tt_025C_1v80
set min_annotated 0.95

source flow/$level/setup.tcl

set failures {}
proc fail {text} {
    lappend ::failures $text
    puts "idle power: $text"
}

foreach file [list {*}$netlists $spef {*}[dict values $block_spefs] {*}[dict values $windows]] {
    if {![file isfile $file] || [file size $file] == 0} {
        error "idle power: $file is missing or empty"
    }
}

# ----------------------------------------------------------------------
# Design at the typical corner
# ----------------------------------------------------------------------

# Hardened blocks are read from their own routed netlists, so their
# cells are priced with their own activity. The SRAMs stay macros and
# are left out of the figures below.
set platform_dir $::env(FLOW_HOME)/platforms/sky130hd
set cell_dir     $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd

read_liberty $cell_dir/lib/sky130_fd_sc_hd__$corner.lib
read_lef $platform_dir/lef/sky130_fd_sc_hd.tlef
read_lef $platform_dir/lef/sky130_fd_sc_hd_merged.lef
foreach {name views} $macros {
    if {![dict exists $block_spefs $name]} {
        read_liberty [dict get $views lib $corner]
        read_lef [dict get $views lef]
    }
}

foreach netlist $netlists {
    read_verilog $netlist
}
link_design -hier $level

set ::env(SIGNOFF_MODE) func
set ::clock_tree_built  1
read_sdc $sdc_file

# The level's parasitics, then each block instance's below its path. The
# netlist writer names a second copy of a block BLOCK_INSTANCE.
read_spef $spef
dict for {name file} $block_spefs {
    set found 0
    foreach instance [[ord::get_db_block] getModInsts] {
        set master [[$instance getMaster] getName]
        if {$master eq $name || [string match ${name}_* $master]} {
            read_spef -path [$instance getHierarchicalName] $file
            incr found
        }
    }
    if {$found == 0} {
        fail "no instance of $name in $level"
    }
}

# Drivers without parasitics: unused macro outputs, tie cells and the
# like. A SPEF of another layout leaves most of them bare.
sta::redirect_string_begin
report_parasitic_annotation
set text [sta::redirect_string_end]
set drivers [llength [get_pins -hierarchical -filter "direction == output && is_hierarchical == false" *]]
if {![regexp {Found ([0-9]+) unannotated drivers} $text -> bare]} {
    fail "no count of drivers without parasitics"
    set bare $drivers
}
set wired [expr {$drivers ? 1.0 - double($bare) / $drivers : 0.0}]
if {$wired < $min_annotated} {
    fail [format "%d of %d drivers have no parasitics (%.1f%%)" $bare $drivers [expr {100 * (1.0 - $wired)}]]
}

# ----------------------------------------------------------------------
# Windows
# ----------------------------------------------------------------------

set leaf_pins [get_pins -hierarchical -filter "is_hierarchical == false" *]

# Integrated clock gates, whose outputs must all be still with no search
# armed. A gate whose enable is tied on is always open by design (the
# engines' reset stage gates, which clock one flop each) and is counted
# apart.
set gates     {}
set tied_open {}
foreach gate [get_cells -hierarchical -filter "ref_name =~ sky130_fd_sc_hd__*dlclkp_*" *] {
    set tied 0
    set enable_net [get_nets -quiet -of_objects [get_pins [get_full_name $gate]/GATE]]
    if {$enable_net ne ""} {
        foreach driver [get_pins -quiet -of_objects $enable_net -filter "direction == output"] {
            if {[string match *conb_1 [get_property [get_property $driver instance] ref_name]]} {
                set tied 1
            }
        }
    }
    if {$tied} {
        lappend tied_open $gate
    } else {
        lappend gates $gate
    }
}
if {[llength $gates] == 0} {
    fail "no clock gate in $level"
}

proc open_gates {gates} {
    set open 0
    foreach gate $gates {
        set output [get_pins [get_full_name $gate]/GCLK]
        if {[lindex [get_property $output activity] 0] > 0.0} {
            incr open
        }
    }
    return $open
}

# Groups of report_power as {internal switching leakage total} in W
proc power_groups {} {
    sta::redirect_string_begin
    report_power -digits 6
    set text [sta::redirect_string_end]
    set groups {}
    foreach line [split $text "\n"] {
        if {[regexp {^(Sequential|Combinational|Clock|Macro|Pad|Total)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} \
                $line -> group internal switching leakage total]} {
            dict set groups $group [list $internal $switching $leakage $total]
        }
    }
    return $groups
}

# Activities of the window before are cleared first, so that every pin
# counted as annotated took its activity from this window's dump.
set results {}
dict for {window vcd} $windows {
    unset_power_activity -pins $leaf_pins
    unset_power_activity -pins [all_outputs]
    unset_power_activity -input_ports [all_inputs -no_clocks]

    sta::redirect_string_begin
    read_vcd -scope $scope -nets $vcd
    set text [sta::redirect_string_end]
    puts $text
    if {![regexp {Annotated ([0-9]+) pin activities} $text -> annotated]} {
        fail "$window: no annotation count from $vcd"
        set annotated 0
    }

    sta::redirect_string_begin
    report_activity_annotation
    set text [sta::redirect_string_end]
    set pins 0
    foreach line [split $text "\n"] {
        if {[regexp {^\s*(\S+)\s+([0-9]+)\s*$} $line -> source count]} {
            incr pins $count
        }
    }
    set share [expr {$pins ? double($annotated) / $pins : 0.0}]
    if {$share < $min_annotated} {
        fail [format "%s: %d of %d pins annotated from %s (%.1f%%, at least %.0f%% needed)" \
            $window $annotated $pins $vcd [expr {100 * $share}] [expr {100 * $min_annotated}]]
    }

    set groups [power_groups]
    foreach group {Clock Macro Pad Total} {
        if {![dict exists $groups $group]} {
            fail "$window: no $group line in the power report"
            dict set groups $group {0 0 0 0}
        }
    }
    set cells [expr {[lindex [dict get $groups Total] 3] - [lindex [dict get $groups Macro] 3] \
                   - [lindex [dict get $groups Pad] 3]}]
    set clock [lindex [dict get $groups Clock] 3]
    set open  [open_gates $gates]
    dict set results $window [dict create cells $cells clock $clock share $share open $open]
}

set open [dict get $results idle open]
if {$open > 0} {
    fail "$open of [llength $gates] clock gates run in the idle window"
}

# ----------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------

set idle_limit 0.15
set idle [dict get $results idle cells]
set load [dict get $results load cells]
if {$load <= 0.0} {
    fail "full load gives no standard-cell power"
    set ratio 1.0
} else {
    set ratio [expr {$idle / $load}]
}
if {$ratio > $idle_limit} {
    fail [format "idle is %.1f%% of full load, above %.0f%%" [expr {100 * $ratio}] [expr {100 * $idle_limit}]]
}

set lines {}
lappend lines "# $level standard-cell power at $corner, macros left out"
lappend lines [format "%-8s %12s %14s %12s %10s %12s" window cells_mw clock_tree_mw clock_share annotated gates_open]
dict for {window values} $results {
    set cells [dict get $values cells]
    set clock [dict get $values clock]
    lappend lines [format "%-8s %12.3f %14.3f %11.1f%% %9.1f%% %12s" $window [expr {1e3 * $cells}] [expr {1e3 * $clock}] \
        [expr {$cells > 0 ? 100 * $clock / $cells : 0.0}] [expr {100 * [dict get $values share]}] \
        "[dict get $values open] of [llength $gates]"]
}
lappend lines "always open by design (enable tied on): [llength $tied_open] gates, not counted above"
lappend lines [format "parasitics on %.1f%% of drivers" [expr {100 * $wired}]]
lappend lines [format "idle_over_load %.2f%%  limit %.0f%%" [expr {100 * $ratio}] [expr {100 * $idle_limit}]]
foreach text $failures {
    lappend lines "failure $text"
}
lappend lines "result [expr {[llength $failures] ? {FAIL} : {PASS}}]"

set channel [open $report w]
puts $channel [join $lines "\n"]
close $channel
puts [join $lines "\n"]

if {[llength $failures]} {
    error "idle power: [llength $failures] failures, see $report"
}
