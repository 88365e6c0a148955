// ----------------------------------------------------------------------
// derivation.v          Top clock trunk and tap trees, one path each
// ----------------------------------------------------------------------

module clock_derivation (
    input  clk,
    output bay_leaf,
    output crossbar_0_leaf,
    output crossbar_1_leaf,
    output crossbar_2_leaf,
    output dispatcher_0_leaf,
    output dispatcher_1_leaf,
    output dispatcher_2_leaf,
    output dispatcher_3_leaf,
    output west_column_leaf,
    output receive_leaf
);

    // Root and engine branch
    wire clock_root, clock_center, clock_engine_west, clock_engine_east;
    sky130_fd_sc_hd__clkbuf_16 clock_root_cell        (.A(clk),          .X(clock_root));
    sky130_fd_sc_hd__clkbuf_16 clock_center_cell      (.A(clock_root),   .X(clock_center));
    sky130_fd_sc_hd__clkbuf_16 clock_engine_west_cell (.A(clock_center), .X(clock_engine_west));
    sky130_fd_sc_hd__clkbuf_16 clock_engine_east_cell (.A(clock_center), .X(clock_engine_east));
    tse_engine u_engine0 (.clk(clock_engine_west));
    tse_engine u_engine1 (.clk(clock_engine_west));
    tse_engine u_engine2 (.clk(clock_engine_east));
    tse_engine u_engine3 (.clk(clock_engine_east));

    // Top branch and channel buffers
    wire clock_top, clock_south, clock_north;
    sky130_fd_sc_hd__clkbuf_16 clock_top_cell   (.A(clock_root), .X(clock_top));
    sky130_fd_sc_hd__clkbuf_16 clock_south_cell (.A(clock_top),  .X(clock_south));
    sky130_fd_sc_hd__clkbuf_16 clock_north_cell (.A(clock_top),  .X(clock_north));

    // Distribution nodes
    wire clock_south_west, clock_south_east, clock_north_west, clock_north_east;
    sky130_fd_sc_hd__clkbuf_16 clock_south_west_cell (.A(clock_south), .X(clock_south_west));
    sky130_fd_sc_hd__clkbuf_16 clock_south_east_cell (.A(clock_south), .X(clock_south_east));
    sky130_fd_sc_hd__clkbuf_16 clock_north_west_cell (.A(clock_north), .X(clock_north_west));
    sky130_fd_sc_hd__clkbuf_16 clock_north_east_cell (.A(clock_north), .X(clock_north_east));

    // Taps
    wire clock_tap_bay, clock_tap_dispatcher_0, clock_tap_dispatcher_1, clock_tap_dispatcher_2, clock_tap_dispatcher_3;
    wire clock_tap_crossbar_0, clock_tap_crossbar_1, clock_tap_crossbar_2, clock_tap_west_column;
    sky130_fd_sc_hd__clkbuf_16 clock_tap_bay_cell          (.A(clock_south_west), .X(clock_tap_bay));
    sky130_fd_sc_hd__clkbuf_16 clock_tap_dispatcher_0_cell (.A(clock_south_west), .X(clock_tap_dispatcher_0));
    sky130_fd_sc_hd__clkbuf_16 clock_tap_dispatcher_1_cell (.A(clock_south_west), .X(clock_tap_dispatcher_1));
    sky130_fd_sc_hd__clkbuf_16 clock_tap_dispatcher_2_cell (.A(clock_south_east), .X(clock_tap_dispatcher_2));
    sky130_fd_sc_hd__clkbuf_16 clock_tap_dispatcher_3_cell (.A(clock_south_east), .X(clock_tap_dispatcher_3));
    sky130_fd_sc_hd__clkbuf_16 clock_tap_crossbar_0_cell   (.A(clock_north_west), .X(clock_tap_crossbar_0));
    sky130_fd_sc_hd__clkbuf_16 clock_tap_crossbar_1_cell   (.A(clock_north_west), .X(clock_tap_crossbar_1));
    sky130_fd_sc_hd__clkbuf_16 clock_tap_west_column_cell  (.A(clock_north_west), .X(clock_tap_west_column));
    sky130_fd_sc_hd__clkbuf_16 clock_tap_crossbar_2_cell   (.A(clock_north_east), .X(clock_tap_crossbar_2));

    // Bank clock gates
    wire gate_segment_bank0, gate_segment_bank1, gate_segment_bank2, gate_segment_bank3;
    wire gate_index_bank0, gate_index_bank1, gate_checkpoint_table;
    sky130_fd_sc_hd__sdlclkp_4 u_segment_bank0_gate    (.CLK(clock_north_west), .GATE(1'b1), .SCE(1'b0), .GCLK(gate_segment_bank0));
    sky130_fd_sc_hd__sdlclkp_4 u_segment_bank1_gate    (.CLK(clock_north_west), .GATE(1'b1), .SCE(1'b0), .GCLK(gate_segment_bank1));
    sky130_fd_sc_hd__sdlclkp_4 u_segment_bank2_gate    (.CLK(clock_north_east), .GATE(1'b1), .SCE(1'b0), .GCLK(gate_segment_bank2));
    sky130_fd_sc_hd__sdlclkp_4 u_checkpoint_table_gate (.CLK(clock_north_east), .GATE(1'b1), .SCE(1'b0), .GCLK(gate_checkpoint_table));
    sky130_fd_sc_hd__sdlclkp_4 u_segment_bank3_gate    (.CLK(clock_south_west), .GATE(1'b1), .SCE(1'b0), .GCLK(gate_segment_bank3));
    sky130_fd_sc_hd__sdlclkp_4 u_index_bank0_gate      (.CLK(clock_south_east), .GATE(1'b1), .SCE(1'b0), .GCLK(gate_index_bank0));
    sky130_fd_sc_hd__sdlclkp_4 u_index_bank1_gate      (.CLK(clock_south_east), .GATE(1'b1), .SCE(1'b0), .GCLK(gate_index_bank1));

    // Receive buffer gate
    wire gate_receive;
    sky130_fd_sc_hd__sdlclkp_4 u_dispatcher_gate (.CLK(clock_south), .GATE(1'b1), .SCE(1'b0), .GCLK(gate_receive));

    // Bank trees, one path to clk1
    wire [3:1] segment_bank0_tree, segment_bank1_tree, segment_bank2_tree, segment_bank3_tree;
    wire [3:1] index_bank0_tree, index_bank1_tree;
    wire checkpoint_table_tree;
    wire segment_bank0_clock, segment_bank1_clock, segment_bank2_clock, segment_bank3_clock;
    wire index_bank0_clock, index_bank1_clock, checkpoint_table_clock;
    sky130_fd_sc_hd__clkbuf_16 segment_bank0_tree1    (.A(gate_segment_bank0),    .X(segment_bank0_tree[1]));
    sky130_fd_sc_hd__clkbuf_16 segment_bank0_tree2    (.A(segment_bank0_tree[1]), .X(segment_bank0_tree[2]));
    sky130_fd_sc_hd__clkbuf_16 segment_bank0_tree3    (.A(segment_bank0_tree[2]), .X(segment_bank0_tree[3]));
    sky130_fd_sc_hd__clkbuf_16 segment_bank0_tree4    (.A(segment_bank0_tree[3]), .X(segment_bank0_clock));
    sky130_fd_sc_hd__clkbuf_16 segment_bank1_tree1    (.A(gate_segment_bank1),    .X(segment_bank1_tree[1]));
    sky130_fd_sc_hd__clkbuf_16 segment_bank1_tree2    (.A(segment_bank1_tree[1]), .X(segment_bank1_tree[2]));
    sky130_fd_sc_hd__clkbuf_16 segment_bank1_tree3    (.A(segment_bank1_tree[2]), .X(segment_bank1_tree[3]));
    sky130_fd_sc_hd__clkbuf_16 segment_bank1_tree4    (.A(segment_bank1_tree[3]), .X(segment_bank1_clock));
    sky130_fd_sc_hd__clkbuf_16 segment_bank2_tree1    (.A(gate_segment_bank2),    .X(segment_bank2_tree[1]));
    sky130_fd_sc_hd__clkbuf_16 segment_bank2_tree2    (.A(segment_bank2_tree[1]), .X(segment_bank2_tree[2]));
    sky130_fd_sc_hd__clkbuf_16 segment_bank2_tree3    (.A(segment_bank2_tree[2]), .X(segment_bank2_tree[3]));
    sky130_fd_sc_hd__clkbuf_16 segment_bank2_tree4    (.A(segment_bank2_tree[3]), .X(segment_bank2_clock));
    sky130_fd_sc_hd__clkbuf_16 segment_bank3_tree1    (.A(gate_segment_bank3),    .X(segment_bank3_tree[1]));
    sky130_fd_sc_hd__clkbuf_16 segment_bank3_tree2    (.A(segment_bank3_tree[1]), .X(segment_bank3_tree[2]));
    sky130_fd_sc_hd__clkbuf_16 segment_bank3_tree3    (.A(segment_bank3_tree[2]), .X(segment_bank3_tree[3]));
    sky130_fd_sc_hd__clkbuf_16 segment_bank3_tree4    (.A(segment_bank3_tree[3]), .X(segment_bank3_clock));
    sky130_fd_sc_hd__clkbuf_16 index_bank0_tree1      (.A(gate_index_bank0),      .X(index_bank0_tree[1]));
    sky130_fd_sc_hd__clkbuf_16 index_bank0_tree2      (.A(index_bank0_tree[1]),   .X(index_bank0_tree[2]));
    sky130_fd_sc_hd__clkbuf_16 index_bank0_tree3      (.A(index_bank0_tree[2]),   .X(index_bank0_tree[3]));
    sky130_fd_sc_hd__clkbuf_16 index_bank0_tree4      (.A(index_bank0_tree[3]),   .X(index_bank0_clock));
    sky130_fd_sc_hd__clkbuf_16 index_bank1_tree1      (.A(gate_index_bank1),      .X(index_bank1_tree[1]));
    sky130_fd_sc_hd__clkbuf_16 index_bank1_tree2      (.A(index_bank1_tree[1]),   .X(index_bank1_tree[2]));
    sky130_fd_sc_hd__clkbuf_16 index_bank1_tree3      (.A(index_bank1_tree[2]),   .X(index_bank1_tree[3]));
    sky130_fd_sc_hd__clkbuf_16 index_bank1_tree4      (.A(index_bank1_tree[3]),   .X(index_bank1_clock));
    sky130_fd_sc_hd__clkbuf_16 checkpoint_table_tree1 (.A(gate_checkpoint_table), .X(checkpoint_table_tree));
    sky130_fd_sc_hd__clkbuf_8  checkpoint_table_tree2 (.A(checkpoint_table_tree), .X(checkpoint_table_clock));
    sky130_sram_2kbyte_1rw1r_32x512_8 u_segment_bank0    (.clk1(segment_bank0_clock));
    sky130_sram_2kbyte_1rw1r_32x512_8 u_segment_bank1    (.clk1(segment_bank1_clock));
    sky130_sram_2kbyte_1rw1r_32x512_8 u_segment_bank2    (.clk1(segment_bank2_clock));
    sky130_sram_2kbyte_1rw1r_32x512_8 u_segment_bank3    (.clk1(segment_bank3_clock));
    sky130_sram_2kbyte_1rw1r_32x512_8 u_index_bank0      (.clk1(index_bank0_clock));
    sky130_sram_2kbyte_1rw1r_32x512_8 u_index_bank1      (.clk1(index_bank1_clock));
    sky130_sram_1kbyte_1rw1r_32x256_8 u_checkpoint_table (.clk1(checkpoint_table_clock));

    // Register trees, one path to a leaf
    wire [3:1] bay_tree;
    sky130_fd_sc_hd__clkbuf_16 bay_tree1          (.A(clock_tap_bay),          .X(bay_tree[1]));
    sky130_fd_sc_hd__clkbuf_4  bay_tree2          (.A(bay_tree[1]),            .X(bay_tree[2]));
    sky130_fd_sc_hd__clkbuf_16 bay_tree3          (.A(bay_tree[2]),            .X(bay_tree[3]));
    sky130_fd_sc_hd__clkbuf_16 bay_tree4          (.A(bay_tree[3]),            .X(bay_leaf));

    wire [2:1] dispatcher_0_tree;
    sky130_fd_sc_hd__clkbuf_16 dispatcher_0_tree1 (.A(clock_tap_dispatcher_0), .X(dispatcher_0_tree[1]));
    sky130_fd_sc_hd__clkbuf_16 dispatcher_0_tree2 (.A(dispatcher_0_tree[1]),   .X(dispatcher_0_tree[2]));
    sky130_fd_sc_hd__clkbuf_16 dispatcher_0_tree3 (.A(dispatcher_0_tree[2]),   .X(dispatcher_0_leaf));

    wire [2:1] dispatcher_1_tree;
    sky130_fd_sc_hd__clkbuf_16 dispatcher_1_tree1 (.A(clock_tap_dispatcher_1), .X(dispatcher_1_tree[1]));
    sky130_fd_sc_hd__clkbuf_16 dispatcher_1_tree2 (.A(dispatcher_1_tree[1]),   .X(dispatcher_1_tree[2]));
    sky130_fd_sc_hd__clkbuf_16 dispatcher_1_tree3 (.A(dispatcher_1_tree[2]),   .X(dispatcher_1_leaf));

    wire [2:1] dispatcher_2_tree;
    sky130_fd_sc_hd__clkbuf_16 dispatcher_2_tree1 (.A(clock_tap_dispatcher_2), .X(dispatcher_2_tree[1]));
    sky130_fd_sc_hd__clkbuf_16 dispatcher_2_tree2 (.A(dispatcher_2_tree[1]),   .X(dispatcher_2_tree[2]));
    sky130_fd_sc_hd__clkbuf_16 dispatcher_2_tree3 (.A(dispatcher_2_tree[2]),   .X(dispatcher_2_leaf));

    wire dispatcher_3_tree;
    sky130_fd_sc_hd__clkbuf_16 dispatcher_3_tree1 (.A(clock_tap_dispatcher_3), .X(dispatcher_3_tree));
    sky130_fd_sc_hd__clkbuf_16 dispatcher_3_tree2 (.A(dispatcher_3_tree),      .X(dispatcher_3_leaf));

    wire [2:1] crossbar_0_tree;
    sky130_fd_sc_hd__clkbuf_16 crossbar_0_tree1   (.A(clock_tap_crossbar_0),   .X(crossbar_0_tree[1]));
    sky130_fd_sc_hd__clkbuf_16 crossbar_0_tree2   (.A(crossbar_0_tree[1]),     .X(crossbar_0_tree[2]));
    sky130_fd_sc_hd__clkbuf_16 crossbar_0_tree3   (.A(crossbar_0_tree[2]),     .X(crossbar_0_leaf));

    wire [4:1] crossbar_1_tree;
    sky130_fd_sc_hd__clkbuf_16 crossbar_1_tree1   (.A(clock_tap_crossbar_1),   .X(crossbar_1_tree[1]));
    sky130_fd_sc_hd__clkbuf_4  crossbar_1_tree2   (.A(crossbar_1_tree[1]),     .X(crossbar_1_tree[2]));
    sky130_fd_sc_hd__clkbuf_16 crossbar_1_tree3   (.A(crossbar_1_tree[2]),     .X(crossbar_1_tree[3]));
    sky130_fd_sc_hd__clkbuf_16 crossbar_1_tree4   (.A(crossbar_1_tree[3]),     .X(crossbar_1_tree[4]));
    sky130_fd_sc_hd__clkbuf_8  crossbar_1_tree5   (.A(crossbar_1_tree[4]),     .X(crossbar_1_leaf));

    wire [2:1] crossbar_2_tree;
    sky130_fd_sc_hd__clkbuf_16 crossbar_2_tree1   (.A(clock_tap_crossbar_2),   .X(crossbar_2_tree[1]));
    sky130_fd_sc_hd__clkbuf_16 crossbar_2_tree2   (.A(crossbar_2_tree[1]),     .X(crossbar_2_tree[2]));
    sky130_fd_sc_hd__clkbuf_16 crossbar_2_tree3   (.A(crossbar_2_tree[2]),     .X(crossbar_2_leaf));

    wire west_column_tree;
    sky130_fd_sc_hd__clkbuf_16 west_column_tree1  (.A(clock_tap_west_column),  .X(west_column_tree));
    sky130_fd_sc_hd__clkbuf_8  west_column_tree2  (.A(west_column_tree),       .X(west_column_leaf));

    wire [4:1] receive_tree;
    sky130_fd_sc_hd__clkbuf_16 receive_tree1      (.A(gate_receive),           .X(receive_tree[1]));
    sky130_fd_sc_hd__clkbuf_16 receive_tree2      (.A(receive_tree[1]),        .X(receive_tree[2]));
    sky130_fd_sc_hd__clkbuf_16 receive_tree3      (.A(receive_tree[2]),        .X(receive_tree[3]));
    sky130_fd_sc_hd__clkbuf_16 receive_tree4      (.A(receive_tree[3]),        .X(receive_tree[4]));
    sky130_fd_sc_hd__clkbuf_8  receive_tree5      (.A(receive_tree[4]),        .X(receive_leaf));

endmodule
