# ----------------------------------------------------------------------
# setup.tcl             Top level flow settings
# ----------------------------------------------------------------------

# The flow times the mode flow in place of func: the same constraints with
# the test inputs free, so that the scan enable and the reset bypass get
# buffer trees. func, shift and bist are the modes of sign-off.
set sdc_file constraints/tse_top.sdc
set modes    {flow shift bist}

# ----------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------

# The SRAM views are the run-time copies of flow/views/sram_views.tcl and
# the engine views those of the engine flow, both in the build folder that
# the stage runs in, unless ENGINE_VIEWS names an earlier abstract to start
# the top from.
set build_root   [expr {[info exists ::env(BUILD_ROOT)] ? $::env(BUILD_ROOT) : "build"}]
set sram_views   $build_root/views
set sram_gds     $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds
set engine_views $build_root/tse_engine/views
if {[info exists ::env(ENGINE_VIEWS)]} {
    set engine_views $::env(ENGINE_VIEWS)
}

set macros {}
foreach sram {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8} {
    dict set macros $sram [dict create \
        lef $sram_views/$sram.lef \
        lib [dict create tt_025C_1v80 $sram_views/${sram}_TT_1p8V_25C.lib] \
        gds $sram_gds/$sram.gds]
}
dict set macros tse_engine [dict create \
    lef $engine_views/tse_engine.lef \
    lib [dict create \
        ss_100C_1v60 $engine_views/tse_engine_ss_100C_1v60.lib \
        tt_025C_1v80 $engine_views/tse_engine_tt_025C_1v80.lib \
        ff_n40C_1v95 $engine_views/tse_engine_ff_n40C_1v95.lib] \
    gds $engine_views/tse_engine.gds]

# ----------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------

# The engine is hardened on its own and stays a black box here.
set synth_blackboxes {tse_engine}
set keep_cells       {*.u_gate}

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

# The outline follows from the macro and engine sizes in floorplan.tcl.
# Clock nets above the leaves start at met3, so that a crossing of the
# engine row runs on met4, the one upright layer left: the BIST crossing
# had run 709 um on met2, at 2.7 times met4's sheet resistance and half
# its width.
set min_route_layer  met1
set clock_min_layer  met3
set max_route_layer  met5

# ----------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------

set place_density    0.60
set tie_ports        {sky130_fd_sc_hd__conb_1/LO sky130_fd_sc_hd__conb_1/HI}

# Seven chains on clk and chain 7 on host_clk, so no chain crosses clocks.
# No chain ends on the first stage of a synchronizer.
set scan_chain_domains {clk clk clk clk clk clk clk host_clk}
set scan_max_length    600
set scan_not_last      {*stage1_q*}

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
set spare_clusters   60
set spare_reach      310.0
set spare_flop_reach 60.0
set spare_regions {
    register_block {u_register_block.*}
    dispatcher     {u_dispatcher.*}
    bank_control   {u_bank_control.*}
    bist           {u_bist.*}
    crossbar       {u_crossbar.*}
    trace_writer   {u_trace_writer.*}
}

# Function changes land in the register block, so each of its registers
# gets a cluster within 70 um, and the block at least six clusters. The
# plan's spacing is 75 um, and the 5 um between are left for the moves of
# legalization and repair.
set spare_dense {register_block 70.0 6}

# ----------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------

set cts_buffers      {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}

# The trunk's nets, which the clock script names, route on the clock
# layers and within 15% and 20 um of their pins' spanning tree. Left to
# the signal layers, the net to engine 0's clock pin took 280 um of met1
# around a congested channel and read 0.232 ns at ss, and on the clock
# layers alone a net of 326 um was routed 506 um and read 0.220 ns.
set trunk_nets       {clock_*_net}
set trunk_detour     {1.15 20.0}
set cts_root_buffer  sky130_fd_sc_hd__clkbuf_16
set cts_max_skew     0.15
set setup_margin     0.60
set hold_margin      0.15

# ----------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------

# Channels between macros fill first, so the lower layers keep more room.
set route_adjustment {met1 0.45 met2 0.35 met3 0.20 met4 0.15 met5 0.10}
