# ----------------------------------------------------------------------
# picture.tcl           ECO cells on the routed release 1.1 top
# ----------------------------------------------------------------------

foreach lef $::env(LEFS) {
    read_lef $lef
}
read_def $::env(DEF)

# The ECO's cells, highlighted, and the box around them
set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
set box   {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match eco_cell_* $name] && ![regexp {^u_register_block\.interrupt_(status|enable)_q\\\[3\\\]} $name]} {
        continue
    }
    gui::highlight_inst $name 0
    set bbox [$inst getBBox]
    if {$box eq {}} {
        set box [list [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]]
    } else {
        lassign $box x0 y0 x1 y1
        set box [list [expr {min($x0, [$bbox xMin])}] [expr {min($y0, [$bbox yMin])}] \
            [expr {max($x1, [$bbox xMax])}] [expr {max($y1, [$bbox yMax])}]]
    }
}
if {$box eq {}} {
    error "picture: no ECO cell found"
}

# A frame round them on the whole top
lassign $box x0 y0 x1 y1
set frame [expr {30 * $dbu}]
set corners [lmap value [list [expr {$x0 - $frame}] [expr {$y0 - $frame}] [expr {$x1 + $frame}] [expr {$y1 + $frame}]] {
    expr {double($value) / $dbu}
}]
lassign $corners left bottom right top
gui::add_ruler $left $bottom $right $bottom
gui::add_ruler $right $bottom $right $top
gui::add_ruler $right $top $left $top
gui::add_ruler $left $top $left $bottom

set hidden {-display_option {Nets/Power false} -display_option {Nets/Ground false}}
save_image -width $::env(WIDTH) {*}$hidden $::env(OUT)

# A closer view, 40 um round the ECO's cells
set margin [expr {40 * $dbu}]
lassign $box x0 y0 x1 y1
set area [lmap value [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]] {
    expr {double($value) / $dbu}
}]
# Cells only, so that the highlighted ones show
set cells_only [concat $hidden {-display_option {Nets/Signal false} -display_option {Nets/Clock false}}]
save_image -area $area -width $::env(WIDTH) {*}$cells_only $::env(ZOOM_OUT)
