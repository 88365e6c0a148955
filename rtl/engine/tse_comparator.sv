// ----------------------------------------------------------------------
// tse_comparator.sv      Pattern comparator with mask, edge and range
// ----------------------------------------------------------------------

module tse_comparator (
  input  logic        clk,
  input  logic        reset_n,

  input  logic [31:0] sample,
  input  logic [31:0] preceding,
  input  logic        preceding_valid,

  input  logic [31:0] value,
  input  logic [31:0] mask,
  input  logic [31:0] rise,
  input  logic [31:0] fall,
  input  logic [15:0] range_low,
  input  logic [15:0] range_high,
  input  logic [4:0]  range_offset,
  input  logic        range_enable,

  output logic        match
);

  // Value and edges
  logic [31:0] rising_bits;
  logic [31:0] falling_bits;
  logic        value_term;
  logic        rise_term;
  logic        fall_term;

  // Without a preceding sample no bit has an edge
  assign rising_bits  = preceding_valid ? ~preceding & sample : '0;
  assign falling_bits = preceding_valid ? preceding & ~sample : '0;

  assign value_term = ((sample ^ value) & mask) == '0;
  assign rise_term  = (rising_bits & rise) == rise;
  assign fall_term  = (falling_bits & fall) == fall;

  // Range on the field at the offset, which the configuration keeps at 16 or below
  logic [15:0] field;
  logic        range_term;

  assign field      = range_offset[4] ? sample[31:16] : sample[{1'b0, range_offset[3:0]} +: 16];
  assign range_term = !range_enable || (field >= range_low && field <= range_high);

  // Result register
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n)
      match <= 1'b0;
    else
      match <= value_term && rise_term && fall_term && range_term;
  end

endmodule
