# ----------------------------------------------------------------------
# route.tcl             Routing of the nets that the metal ECO changes
# ----------------------------------------------------------------------

source flow/lib/setup.tcl

# The session starts from the patched DEF, since reading the routed
# database of this tool into a scratch session has crashed.
read_libraries [list $slow_corner]
read_def $::env(ECO_DEF)

set block       [ord::get_db_block]
set start_cells [llength [$block getInsts]]
set reports     $build_dir/reports
file mkdir $reports

# Changed nets
set changed [dict create]
set channel [open $::env(ECO_NETS)]
foreach name [split [read $channel] \n] {
    set name [string trim $name]
    if {$name eq ""} {
        continue
    }
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "eco route: no net $name in the patched DEF"
    }
    if {[$net getWire] ne "NULL"} {
        error "eco route: $name still has wiring in the patched DEF"
    }
    dict set changed $name $net
}
close $channel

# ----------------------------------------------------------------------
# Held nets
# ----------------------------------------------------------------------

# The router moves regular wires to make way for new ones. Every other
# net therefore becomes special, its wires, vias and patches copied shape
# by shape into special boxes of exactly the same geometry.
set shape  [odb::dbShape]
set shapes [odb::dbWireShapeItr]
set held   {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $changed [$net getName]]} {
        continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            error "eco route: [$net getName] has no wiring and is not a changed net"
        }
        $net setSpecial
        lappend held $net
        continue
    }
    set swire [odb::dbSWire_create $net ROUTED]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            odb::dbSBox_create $swire $via {*}[$shape getViaXY] NONE
        } else {
            set box [$shape getBox]
            odb::dbSBox_create $swire [$shape getTechLayer] \
                [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
        }
    }
    odb::dbWire_destroy $wire
    $net setSpecial
    lappend held $net
}
puts "eco route: [llength $held] nets held, [dict size $changed] nets to route"

# ----------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------

# Routing ends on met3, so via3, met4, via4 and met5 keep the masks of the
# release.
set eco_top_layer met3
set_routing_layers -signal $min_route_layer-$eco_top_layer -clock met2-$eco_top_layer
foreach {layer adjustment} $route_adjustment {
    if {[[[ord::get_db_tech] findLayer $layer] getRoutingLevel] <=
        [[[ord::get_db_tech] findLayer $eco_top_layer] getRoutingLevel]} {
        set_global_routing_layer_adjustment $layer $adjustment
    }
}
global_route -congestion_report_file $reports/eco_route.congestion.rpt

# ----------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------

detailed_route -output_drc $reports/eco_route.drc.rpt {*}$::eco_route_options \
    -bottom_routing_layer $min_route_layer -top_routing_layer $eco_top_layer -verbose 1

# Router violations
set channel [open $reports/eco_route.drc.rpt]
set drc [string trim [read $channel]]
close $channel
if {$drc ne ""} {
    error "eco route: the router left violations, see $reports/eco_route.drc.rpt"
}

# Antennas on the changed nets
set antennas 0
dict for {name net} $changed {
    incr antennas [check_antennas -net $name]
}
if {$antennas > 0} {
    error "eco route: $antennas antenna violations on the changed nets"
}

# A metal revision adds no cell, also no antenna diode
if {[llength [$block getInsts]] != $start_cells} {
    error "eco route: the cell count changed from $start_cells to [llength [$block getInsts]]"
}
dict for {name net} $changed {
    if {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        error "eco route: $name is left unrouted"
    }
}

# ----------------------------------------------------------------------
# Changed nets' wiring
# ----------------------------------------------------------------------

# The held nets leave the scratch DEF without wiring. Their patches can
# have odd sizes, which a special path can't express, and the splice
# takes them from the patched DEF in any case.
foreach net $held {
    foreach swire [$net getSWires] {
        odb::dbSWire_destroy $swire
    }
    $net clearSpecial
}
write_def $::env(ECO_ROUTE_DEF)
