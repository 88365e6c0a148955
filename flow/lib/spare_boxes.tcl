# ----------------------------------------------------------------------
# spare_boxes.tcl       Outline of each spare cluster, for the pictures
# ----------------------------------------------------------------------

foreach lef $::env(LEFS) {
    read_lef $lef
}
read_def $::env(DEF)

set dbu      [[ord::get_db_tech] getDbUnitsPerMicron]
set clusters [dict create]
foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^spare_([0-9]+)_} [$inst getName] -> cluster]} {
        continue
    }
    set box [$inst getBBox]
    set edges [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {[dict exists $clusters $cluster]} {
        lassign [dict get $clusters $cluster] left bottom right top
        set edges [list [expr {min($left, [$box xMin])}] [expr {min($bottom, [$box yMin])}] \
            [expr {max($right, [$box xMax])}] [expr {max($top, [$box yMax])}]]
    }
    dict set clusters $cluster $edges
}
if {![dict size $clusters]} {
    error "spare_boxes: no spare cell in $::env(DEF)"
}

set channel [open $::env(BOXES) w]
foreach cluster [lsort -integer [dict keys $clusters]] {
    puts $channel [join [concat $cluster [lmap value [dict get $clusters $cluster] {
        format %.3f [expr {$value / double($dbu)}]
    }]]]
}
close $channel
puts "spare_boxes: [dict size $clusters] clusters written to $::env(BOXES)"
