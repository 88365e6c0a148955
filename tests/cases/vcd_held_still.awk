# ----------------------------------------------------------------------
# vcd_held_still.awk    Copy of a dump in which no net moves
# ----------------------------------------------------------------------

# Declarations, initial values and time steps are kept, so the window
# keeps its length, and every later value change is left out.
/^\$dumpvars/ {
    initial = 1
}

/^\$end/ && initial {
    initial = 0
    body = 1
    print
    next
}

body && !/^#/ {
    next
}

{
    print
}
