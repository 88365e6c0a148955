# ----------------------------------------------------------------------
# setup.tcl             Engine partition flow settings
# ----------------------------------------------------------------------

# The free mode leaves the test inputs free for repair, func and shift
# are the modes of sign-off.
set sdc_file constraints/tse_engine.sdc
set modes    {free func shift}

# The engine holds no macro and places no hardened block.
set macros   {}

# ----------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------

set synth_blackboxes {}
set keep_cells       {u_reset.u_balance_gate.u_gate}

# Probe cells carry metal on every layer, and the lpflow cells belong to
# other power domains.
set dont_use {
    sky130_fd_sc_hd__probe_p_*
    sky130_fd_sc_hd__probec_p_*
    sky130_fd_sc_hd__lpflow_*
}

# ----------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------

set utilization      0.50
set min_route_layer  met1
# Clock nets keep to met3 and met4. On met2 and up, the longest spans of
# the group trees came out 0.02 ns slower at ss and missed the clock path
# limit.
set clock_min_layer  met3
set max_route_layer  met4

# ----------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------

set place_density    0.60

# Eight chains on clk, none over 600 flops. The reset stage samples the
# top's reset tree, so it never ends a chain, as the first stage of a
# synchronizer would not.
set scan_chain_domains {clk clk clk clk clk clk clk clk}
set scan_max_length    600
set scan_not_last      {*stage_q*}

# Spare clusters: cells of one, count, reach and flop reach in um, regions
# that get one
set spare_mix {
    flop   sky130_fd_sc_hd__sdfrtp_1  2
    nand2  sky130_fd_sc_hd__nand2_2   5
    nor2   sky130_fd_sc_hd__nor2_4    2
    inv    sky130_fd_sc_hd__inv_2     3
    mux2   sky130_fd_sc_hd__mux2_2    1
    a21oi  sky130_fd_sc_hd__a21oi_4   1
    o21ai  sky130_fd_sc_hd__o21ai_4   1
    buf    sky130_fd_sc_hd__buf_4     1
    tie    sky130_fd_sc_hd__conb_1    1
}
set spare_clusters   8
set spare_reach      310.0
set spare_flop_reach 60.0
set spare_regions {
    comparators {g_comparator*.u_comparator.*}
    sequencer   {u_sequencer.*}
}

# ----------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------

set cts_buffers      {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
set cts_root_buffer  sky130_fd_sc_hd__clkbuf_16
set cts_max_skew     0.15
set setup_margin     0.10
set hold_margin      0.10

# ----------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------

set route_adjustment {met1 0.45 met2 0.35 met3 0.20 met4 0.15}
