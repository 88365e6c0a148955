// ----------------------------------------------------------------------
// tse_synchronizer.sv      Two-flop synchronizer for level signals
// ----------------------------------------------------------------------

module tse_synchronizer #(
  parameter WIDTH       = 1,
  parameter RESET_VALUE = 0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] data_in,
  output logic [WIDTH-1:0] data_out
);

  logic [WIDTH-1:0] stage1_q;
  logic [WIDTH-1:0] stage2_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_q <= WIDTH'(RESET_VALUE);
      stage2_q <= WIDTH'(RESET_VALUE);
    end else begin
      stage1_q <= data_in;
      stage2_q <= stage1_q;
    end
  end

  assign data_out = stage2_q;

endmodule
