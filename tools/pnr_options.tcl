# ----------------------------------------------------------------------
# pnr_options.tcl       Layout tool options beyond OpenROAD's own
# ----------------------------------------------------------------------

# repair_design also buffers nets that case analysis holds (scan enable,
# reset bypass), which OpenROAD's repair leaves alone. Another tool may set
# this list empty.
set ::repair_design_options {-case_ports}

# A metal-only revision adds no cell, so the detailed router must cure
# antennas with metal bridges alone, where it would otherwise add diodes.
set ::eco_route_options {-bridge_antennas}
