// ----------------------------------------------------------------------
// tse_engine_reset.sv    Engine reset stage with scan bypass
// ----------------------------------------------------------------------

module tse_engine_reset (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic reset_n
);

  logic stage_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      stage_q <= 1'b0;
    else
      stage_q <= 1'b1;
  end

  // Scan shift must never reset a flop, so the pin bypasses the stage
  assign reset_n = test_mode ? rst_n : stage_q;

endmodule
