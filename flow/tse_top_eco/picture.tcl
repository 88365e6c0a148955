# ----------------------------------------------------------------------
# picture.tcl           Boxes of the spares in use, for the pictures
# ----------------------------------------------------------------------

foreach lef $::env(LEFS) {
    read_lef $lef
}
read_def $::env(DEF)

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

proc microns {box} {
    global dbu
    lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {format %.3f [expr {$value / double($dbu)}]}
}

# Spares in use: a gate whose output drives a net, or a flop whose D has
# left the cluster's tie
set channel [open $::env(CELL_BOXES) w]
foreach inst [$block getInsts] {
    if {![regexp {^spare_[0-9]+_([a-z0-9]+)_[0-9]+$} [$inst getName] -> kind] || $kind eq "tie"} {
        continue
    }
    if {$kind eq "flop"} {
        set used [expr {![string match spare_*_lo [[[$inst findITerm D] getNet] getName]]}]
    } else {
        set used 0
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                set used 1
            }
        }
    }
    if {$used} {
        puts $channel [join [microns [$inst getBBox]] " "]
    }
}
close $channel
