// ----------------------------------------------------------------------
// tse_sram_512x32.sv      Segment and index bank macro with test access
// ----------------------------------------------------------------------

module tse_sram_512x32 (
  input  logic        clk,
  input  logic        clock_enable,
  input  logic        test_scan_enable,
  input  logic        bist_mode,
  input  logic        write_enable,
  input  logic [8:0]  write_address,
  input  logic [31:0] write_data,
  input  logic        read_enable,
  input  logic [8:0]  read_address,
  input  logic        bist_write_enable,
  input  logic [8:0]  bist_write_address,
  input  logic [31:0] bist_write_data,
  input  logic        bist_read_enable,
  input  logic [8:0]  bist_read_address,
  output logic [31:0] read_data
);

  logic        macro_clk;
  logic        port0_select_n;
  logic [8:0]  port0_address;
  logic [31:0] port0_data;
  logic        port1_select_n;
  logic [8:0]  port1_address;
  logic [31:0] port1_data;
  logic [31:0] unused_port0_data;
  logic [31:0] read_data_q;
  logic        output_clock_enable_q;
  logic        output_clk;

  // Macro clock gate
  tse_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (clock_enable | bist_mode),
    .test_enable (test_scan_enable),
    .gated_clk   (macro_clk)
  );

  // Test multiplexers
  assign port0_select_n = bist_mode ? !bist_write_enable  : !write_enable;
  assign port0_address  = bist_mode ? bist_write_address  : write_address;
  assign port0_data     = bist_mode ? bist_write_data     : write_data;
  assign port1_select_n = bist_mode ? !bist_read_enable   : !read_enable;
  assign port1_address  = bist_mode ? bist_read_address   : read_address;

  // Port 0 writes only, port 1 reads only
  sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
    .clk0   (macro_clk),
    .csb0   (port0_select_n),
    .web0   (1'b0),
    .wmask0 (4'hF),
    .addr0  (port0_address),
    .din0   (port0_data),
    .dout0  (unused_port0_data),
    .clk1   (macro_clk),
    .csb1   (port1_select_n),
    .addr1  (port1_address),
    .dout1  (port1_data)
  );

  // Bank output register. The macro drives dout1 after the falling edge
  // of the edge that latched a read, so this is a half-cycle path. The
  // register takes the word only at the edge after a read, through a gate
  // that a flop on the free-running clock opens for that one edge, and
  // holds it in every other cycle. Like the output register, that flop
  // has no reset: a read port that was not selected at the last edge
  // leaves it low after the first edge.
  always_ff @(posedge clk) begin
    output_clock_enable_q <= !port1_select_n;
  end

  tse_clock_gate u_output_clock_gate (
    .clk         (clk),
    .enable      (output_clock_enable_q),
    .test_enable (test_scan_enable),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    read_data_q <= port1_data;
  end

  assign read_data = read_data_q;

endmodule
