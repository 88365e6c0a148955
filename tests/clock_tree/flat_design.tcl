# ----------------------------------------------------------------------
# flat_design.tcl       Routed top and engines loaded as one design
# ----------------------------------------------------------------------

set mode           $::env(SIGNOFF_MODE)
set corner         $::env(SIGNOFF_CORNER)
set top_netlist    $::env(FLAT_TOP_NETLIST)
set top_spef       $::env(FLAT_TOP_SPEF)
set engine_netlist $::env(FLAT_ENGINE_NETLIST)
set engine_spef    $::env(FLAT_ENGINE_SPEF)
set sram_views     $::env(FLAT_SRAM_VIEWS)
set sdc_file       $::env(FLAT_SDC)

set engines {u_engine0 u_engine1 u_engine2 u_engine3}
set srams   {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8}

# ----------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------

set libraries [list $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib]
foreach sram $srams {
    lappend libraries $sram_views/${sram}_TT_1p8V_25C.lib
}

set missing {}
foreach file [list {*}$libraries $top_netlist $top_spef $engine_netlist $engine_spef $sdc_file] {
    if {![file readable $file]} {
        lappend missing $file
    }
}
if {[llength $missing]} {
    error "missing input [join $missing {, }]"
}

# A parasitics file of the other level would annotate nothing and leave
# every wire at zero, so each file must name its own block.
foreach {file block} [list $top_spef tse_top $engine_spef tse_engine] {
    set channel [open $file]
    set design {}
    for {set line 0} {$line < 20 && [gets $channel text] >= 0} {incr line} {
        if {[regexp {^\*DESIGN\s+"?([^"\s]+)"?} $text -> design]} {
            break
        }
    }
    close $channel
    if {$design ne $block} {
        error "$file holds the parasitics of '$design', not of $block"
    }
}

# ----------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------

foreach library $libraries {
    read_liberty $library
}
read_verilog $engine_netlist
read_verilog $top_netlist
if {![link_design tse_top]} {
    error "tse_top does not link"
}

# Fill and tap cells have no pins in the netlist and no model.
set unlinked {}
foreach instance [get_cells -hierarchical *] {
    if {[get_property $instance is_hierarchical] || [get_property $instance liberty_cell] ne "NULL"} {
        continue
    }
    if {[llength [get_pins -quiet -of_objects $instance]]} {
        lappend unlinked [get_full_name $instance]
    }
}
if {[llength $unlinked]} {
    error "[llength $unlinked] instances without a model, first [lrange $unlinked 0 4]"
}

foreach engine $engines {
    set instance [get_cells -quiet $engine]
    if {$instance eq "" || ![get_property $instance is_hierarchical]} {
        error "$engine is not a module of $engine_netlist"
    }
}

# ----------------------------------------------------------------------
# Parasitics and constraints
# ----------------------------------------------------------------------

proc read_parasitics {} {
    global top_spef engine_spef engines
    read_spef $top_spef
    foreach engine $engines {
        read_spef -path $engine $engine_spef
    }
}
read_parasitics

# Only a net that reaches a second pin needs parasitics.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set unannotated {}
set partial     0
foreach line [split $annotation "\n"] {
    regexp {^Found ([0-9]+) partially} $line -> partial
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} {
        continue
    }
    set net [get_nets -quiet -of_objects [get_pins -quiet $name]]
    if {$net ne "" && [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
        lappend unannotated $name
    }
}
if {[llength $unannotated] || $partial} {
    error "[llength $unannotated] loaded nets without parasitics and $partial partly, first [lrange $unannotated 0 4]"
}

# The port references follow the propagated tree, so the SDC is read
# after the parasitics. Its loads are then timed only once the
# parasitics are read again.
set ::clock_tree_built 1
read_sdc $sdc_file
read_parasitics
