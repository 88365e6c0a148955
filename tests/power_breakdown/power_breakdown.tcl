# ----------------------------------------------------------------------
# power_breakdown.tcl   Instance power of both activity windows
# ----------------------------------------------------------------------

set level    $::env(BREAKDOWN_LEVEL)
set out      $::env(BREAKDOWN_OUT)
set scope    $::env(BREAKDOWN_SCOPE)
set netlists $::env(BREAKDOWN_NETLISTS)
set spef     $::env(BREAKDOWN_SPEF)

set block_spefs {}
if {[info exists ::env(BREAKDOWN_BLOCK_SPEFS)]} {
    foreach word $::env(BREAKDOWN_BLOCK_SPEFS) {
        lassign [split $word =] name file
        dict set block_spefs $name $file
    }
}

set windows [dict create idle $::env(BREAKDOWN_IDLE_VCD) load $::env(BREAKDOWN_LOAD_VCD)]

set corner        tt_025C_1v80
set min_annotated 0.95

source flow/$level/setup.tcl

foreach file [list {*}$netlists $spef {*}[dict values $block_spefs] {*}[dict values $windows]] {
    if {![file isfile $file] || [file size $file] == 0} {
        error "power breakdown: $file is missing or empty"
    }
}
file mkdir $out

# ----------------------------------------------------------------------
# Design at the typical corner
# ----------------------------------------------------------------------

set cell_dir     $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd
set platform_dir $::env(FLOW_HOME)/platforms/sky130hd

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
        error "power breakdown: no instance of $name in $level"
    }
}

sta::redirect_string_begin
report_parasitic_annotation
set text [sta::redirect_string_end]
set drivers [llength [get_pins -hierarchical -filter "direction == output && is_hierarchical == false" *]]
if {![regexp {Found ([0-9]+) unannotated drivers} $text -> bare]} {
    error "power breakdown: no count of drivers without parasitics"
}
set wired [expr {1.0 - double($bare) / $drivers}]
if {$wired < $min_annotated} {
    error [format "power breakdown: %d of %d drivers have no parasitics" $bare $drivers]
}

# ----------------------------------------------------------------------
# Cells
# ----------------------------------------------------------------------

# A cell belongs to the clock network when a clock propagates to every
# output, which is the rule of the clock group of report_power. Registers
# are the edge-triggered cells, and their clock pins those that Liberty
# marks as clocks.
# Fillers and taps have no Liberty cell and are left out.
set cells {}
foreach cell [get_cells -hierarchical -filter "is_hierarchical == false" *] {
    if {[get_property $cell liberty_cell] ne "NULL"} {
        lappend cells $cell
    }
}
set registers {}
set register_names [dict create]
foreach cell [all_registers -cells -edge_triggered] {
    if {![get_property $cell is_memory] && ![get_property $cell is_macro]} {
        lappend registers $cell
        dict set register_names [get_full_name $cell] 1
    }
}

set clock_period [get_property [get_clocks clk] period]
set channel [open $out/cells.tsv w]
puts $channel "# level $level corner $corner clk_period_ns $clock_period parasitics [format %.4f $wired]"
puts $channel "# instance\treference\tkind\tclock_pins"
set register_data_pins  {}
set register_clock_pins {}
foreach cell $cells {
    set name      [get_full_name $cell]
    set reference [get_property $cell ref_name]
    set outputs   [get_pins -quiet -of_objects $cell -filter "direction == output"]
    set clocked   [expr {[llength $outputs] > 0}]
    foreach pin $outputs {
        if {[llength [get_property $pin clocks]] == 0} {
            set clocked 0
        }
    }
    set clock_pins {}
    if {[dict exists $register_names $name]} {
        set kind register
        foreach pin [get_pins -of_objects $cell] {
            if {[get_property $pin direction] eq "input" && [get_property $pin is_clock]} {
                lappend clock_pins [get_property $pin lib_pin_name]
                lappend register_clock_pins $pin
            } else {
                lappend register_data_pins $pin
            }
        }
        if {[llength $clock_pins] != 1} {
            error "power breakdown: register $name has clock pins {$clock_pins}"
        }
    } elseif {$clocked} {
        set kind clock
    } elseif {[get_property $cell is_memory] || [get_property $cell is_macro]} {
        set kind macro
    } else {
        set kind logic
    }
    puts $channel "$name\t$reference\t$kind\t[join $clock_pins ,]"
}
close $channel

# ----------------------------------------------------------------------
# Windows
# ----------------------------------------------------------------------

set leaf_pins [get_pins -hierarchical -filter "is_hierarchical == false" *]

proc write_power {file cells} {
    sta::redirect_string_begin
    report_power -instances $cells -format json -digits 9
    set text [sta::redirect_string_end]
    set channel [open $file w]
    puts $channel $text
    close $channel
}

proc write_groups {file} {
    sta::redirect_string_begin
    report_power -digits 9
    set text [sta::redirect_string_end]
    set channel [open $file w]
    puts $channel $text
    close $channel
}

dict for {window vcd} $windows {
    unset_power_activity -pins $leaf_pins
    unset_power_activity -pins [all_outputs]
    unset_power_activity -input_ports [all_inputs -no_clocks]

    sta::redirect_string_begin
    read_vcd -scope $scope -nets $vcd
    set text [sta::redirect_string_end]
    puts $text
    if {![regexp {Annotated ([0-9]+) pin activities} $text -> annotated]} {
        error "power breakdown: $window: no annotation count from $vcd"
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
    if {$pins == 0 || double($annotated) / $pins < $min_annotated} {
        error "power breakdown: $window: $annotated of $pins pins annotated from $vcd"
    }

    # A dump in which the clock does not run would price every clocked
    # cell at nothing. The clk port takes its activity from the clock's
    # definition, so at least one register clock pin must toggle twice per
    # period by the dump.
    set per_period 0.0
    foreach pin $register_clock_pins {
        lassign [get_property $pin activity] density duty origin
        if {$origin eq "vcd"} {
            set per_period [expr {max($per_period, $density * $clock_period * 1e-9)}]
        }
    }
    if {abs($per_period - 2.0) > 0.05} {
        error [format "power breakdown: %s: no clock activity in %s (register clocks toggle at most %.3f times per period)" \
            $window $vcd $per_period]
    }

    write_groups $out/groups_$window.txt
    write_power $out/power_$window.json $cells

    # Registers with their clock pins alone toggling: what remains of
    # their internal power is that of the clock pins. The duty of each
    # pin is kept, so that no state-dependent table changes.
    set duties [dict create]
    foreach pin $register_data_pins {
        dict lappend duties [lindex [get_property $pin activity] 1] $pin
    }
    dict for {duty pins} $duties {
        set_power_activity -pins $pins -activity 0 -duty $duty
    }
    write_power $out/clock_pins_$window.json $registers

    set channel [open $out/activity_$window.tsv w]
    puts $channel "# pin\tdensity_per_s\tduty"
    foreach pin $register_clock_pins {
        lassign [get_property $pin activity] density duty
        puts $channel "[get_full_name $pin]\t$density\t$duty"
    }
    close $channel
}

puts "power breakdown: $level windows [dict keys $windows] written to $out"
