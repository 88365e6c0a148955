// ----------------------------------------------------------------------
// sky130_sram_2kbyte_1rw1r_32x512_8.sv      Behavioural model of the 512x32 SRAM macro
// ----------------------------------------------------------------------

module sky130_sram_2kbyte_1rw1r_32x512_8 (
`ifdef USE_POWER_PINS
  inout  wire        vccd1,
  inout  wire        vssd1,
`endif
  input  wire        clk0,
  input  wire        csb0,
  input  wire        web0,
  input  wire [3:0]  wmask0,
  input  wire [8:0]  addr0,
  input  wire [31:0] din0,
  output reg  [31:0] dout0,
  input  wire        clk1,
  input  wire        csb1,
  input  wire [8:0]  addr1,
  output reg  [31:0] dout1
);

  localparam WORDS = 512;

  reg [31:0] memory [0:WORDS-1];

  reg        csb0_q;
  reg        web0_q;
  reg [3:0]  wmask0_q;
  reg [8:0]  addr0_q;
  reg [31:0] din0_q;
  reg        csb1_q;
  reg [8:0]  addr1_q;
  wire       collision;

  // Stuck cell for BIST runs. +sram_fault=WORDS:WORD:BIT:VALUE picks the
  // model by its depth, so it reaches every instance of that macro, and
  // the bit reads as VALUE whatever was written.
  string         fault_selector;
  integer        fault_words;
  integer        fault_word;
  integer        fault_bit;
  integer        fault_value;
  reg            fault_on;
  reg [8:0]      fault_address;
  reg [4:0]      fault_index;

  initial begin
    fault_on = 1'b0;
    if ($value$plusargs("sram_fault=%s", fault_selector)) begin
      if ($sscanf(fault_selector, "%d:%d:%d:%d", fault_words, fault_word, fault_bit, fault_value) == 4
          && fault_words == WORDS) begin
        fault_on      = 1'b1;
        fault_address = fault_word[8:0];
        fault_index   = fault_bit[4:0];
      end
    end
  end

  function [31:0] stored;
    input [8:0] address;
    begin
      stored = memory[address];
      if (fault_on && address == fault_address) begin
        stored[fault_index] = fault_value[0];
      end
    end
  endfunction

  // A write of the same word through port 0 in the same cycle leaves the
  // word read through port 1 unknown
  assign collision = !csb0_q && !web0_q && addr0_q == addr1_q;

  // Port 0: inputs latched at the rising edge, dout0 unknown 1 ns later,
  // write or read at the falling edge with data 3 ns after it
  always @(posedge clk0 or negedge clk0) begin
    if (clk0) begin
      csb0_q   <= csb0;
      web0_q   <= web0;
      wmask0_q <= wmask0;
      addr0_q  <= addr0;
      din0_q   <= din0;
      dout0    <= #(1ns) 32'bx;
    end else if (!csb0_q && !web0_q) begin
      if (wmask0_q[0]) begin
        memory[addr0_q][7:0] <= din0_q[7:0];
      end
      if (wmask0_q[1]) begin
        memory[addr0_q][15:8] <= din0_q[15:8];
      end
      if (wmask0_q[2]) begin
        memory[addr0_q][23:16] <= din0_q[23:16];
      end
      if (wmask0_q[3]) begin
        memory[addr0_q][31:24] <= din0_q[31:24];
      end
    end else if (!csb0_q) begin
      dout0 <= #(3ns) stored(addr0_q);
    end
  end

  // Port 1 reads only
  always @(posedge clk1 or negedge clk1) begin
    if (clk1) begin
      csb1_q  <= csb1;
      addr1_q <= addr1;
      dout1   <= #(1ns) 32'bx;
    end else if (!csb1_q) begin
      dout1 <= #(3ns) collision ? 32'bx : stored(addr1_q);
    end
  end

endmodule
