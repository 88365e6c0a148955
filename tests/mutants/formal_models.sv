// ----------------------------------------------------------------------
// formal_models.sv      Proof models of the SRAM macros and clock gate
// ----------------------------------------------------------------------

// Clock gate cell, kept as a box. The proof turns every flop behind one
// or more gates into a flop on the first gate's clock, enabled by the AND
// of GATE | SCE over the gates in its path.
(* blackbox *)
module sky130_fd_sc_hd__sdlclkp_4 (
  input  wire CLK,
  input  wire GATE,
  input  wire SCE,
  output wire GCLK
);
endmodule

// ----------------------------------------------------------------------
// SRAM macros
// ----------------------------------------------------------------------

// Each port takes its inputs at a rising clock edge and gives read data
// before the next one, as the behavioural model does. The contents are
// not held. A read returns memory_read, which may be any value, and the
// proof compares every access of the two designs instead. An edge
// without a read, and a read of the word that port 0 writes at the same
// edge, give unknown_read, which may also be any value. Both values are
// the same in the two designs, so a macro that sees the same edges and
// accesses gives the same data, and one that sees an extra edge does not.
module formal_sram #(
  parameter ADDRESS_BITS = 9
) (
  (* keep *) input  wire                    clk0,
  (* keep *) input  wire                    csb0,
  (* keep *) input  wire                    web0,
  (* keep *) input  wire [3:0]              wmask0,
  (* keep *) input  wire [ADDRESS_BITS-1:0] addr0,
  (* keep *) input  wire [31:0]             din0,
  output reg  [31:0]             dout0,
  (* keep *) input  wire                    clk1,
  (* keep *) input  wire                    csb1,
  (* keep *) input  wire [ADDRESS_BITS-1:0] addr1,
  output reg  [31:0]             dout1
);

  wire [31:0] memory_read0;
  wire [31:0] memory_read1;
  wire [31:0] unknown_read0;
  wire [31:0] unknown_read1;
  wire        collision;

  // Edge markers, whose enables give the proof the clock edges of a port
  (* keep *) reg edge0_q;
  (* keep *) reg edge1_q;

  always @(posedge clk0)
    edge0_q <= !edge0_q;

  always @(posedge clk1)
    edge1_q <= !edge1_q;

  assign collision = !csb0 && !web0 && addr0 == addr1;

  always @(posedge clk0) begin
    if (!csb0 && web0)
      dout0 <= memory_read0;
    else
      dout0 <= unknown_read0;
  end

  always @(posedge clk1) begin
    if (!csb1 && !collision)
      dout1 <= memory_read1;
    else
      dout1 <= unknown_read1;
  end

endmodule

module sky130_sram_2kbyte_1rw1r_32x512_8 (
  input  wire        clk0,
  input  wire        csb0,
  input  wire        web0,
  input  wire [3:0]  wmask0,
  input  wire [8:0]  addr0,
  input  wire [31:0] din0,
  output wire [31:0] dout0,
  input  wire        clk1,
  input  wire        csb1,
  input  wire [8:0]  addr1,
  output wire [31:0] dout1
);

  formal_sram #(.ADDRESS_BITS(9)) u_model (
    .clk0 (clk0), .csb0 (csb0), .web0 (web0), .wmask0 (wmask0), .addr0 (addr0), .din0 (din0), .dout0 (dout0),
    .clk1 (clk1), .csb1 (csb1), .addr1 (addr1), .dout1 (dout1)
  );

endmodule

module sky130_sram_1kbyte_1rw1r_32x256_8 (
  input  wire        clk0,
  input  wire        csb0,
  input  wire        web0,
  input  wire [3:0]  wmask0,
  input  wire [7:0]  addr0,
  input  wire [31:0] din0,
  output wire [31:0] dout0,
  input  wire        clk1,
  input  wire        csb1,
  input  wire [7:0]  addr1,
  output wire [31:0] dout1
);

  formal_sram #(.ADDRESS_BITS(8)) u_model (
    .clk0 (clk0), .csb0 (csb0), .web0 (web0), .wmask0 (wmask0), .addr0 (addr0), .din0 (din0), .dout0 (dout0),
    .clk1 (clk1), .csb1 (csb1), .addr1 (addr1), .dout1 (dout1)
  );

endmodule
