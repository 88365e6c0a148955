# ----------------------------------------------------------------------
# picture.tcl           Boxes of the ECO's cells, for the pictures
# ----------------------------------------------------------------------

foreach lef $::env(LEFS) {
    read_lef $lef
}
read_def $::env(DEF)

set dbu     [[ord::get_db_tech] getDbUnitsPerMicron]
set channel [open $::env(BOXES) w]
foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[string match eco_cell_* $name] || [regexp {^u_register_block\.interrupt_(status|enable)_q\\\[3\\\]} $name]} {
        set box [$inst getBBox]
        puts $channel [format "%.3f %.3f %.3f %.3f" [expr {[$box xMin] / double($dbu)}] \
            [expr {[$box yMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
    }
}
close $channel
