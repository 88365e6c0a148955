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

# A net held to a range of routing layers and a greatest length in global
# and detailed routing; such nets are routed first. The router's clock
# layer range leaves out every net that reaches a register or macro clock
# pin, so the top's trunk nets to the engines and the gates could take
# met1 and met2. Another tool may leave this empty.
proc ::keep_route {net layers length} {
    set_net_routing -layers $layers -max_length $length $net
}
