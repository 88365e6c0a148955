# ----------------------------------------------------------------------
# clock_slew_cut.sdc    Trunk node cut off, a bad input of clock slew
# ----------------------------------------------------------------------

# Disables every arc of the north-west trunk node, so that the clock
# reaches none of the taps, bank gates and registers below it.
set_disable_timing [get_cells clock_north_west]
