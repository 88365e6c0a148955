// ----------------------------------------------------------------------
// tse_engine_reset.sv    Engine reset stage with scan bypass
// ----------------------------------------------------------------------

module tse_engine_reset (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic reset_n
);

  logic stage_clk;
  logic stage_q;

  // The stage samples ahead of the root clock gate. A gate of the same
  // cell, always open, puts the root gate's delay in its clock path, so
  // that the two branches track across corners.
  tse_clock_gate u_balance_gate (
    .clk         (clk),
    .enable      (1'b1),
    .test_enable (1'b0),
    .gated_clk   (stage_clk)
  );

  always_ff @(posedge stage_clk or negedge rst_n) begin
    if (!rst_n)
      stage_q <= 1'b0;
    else
      stage_q <= 1'b1;
  end

  // Scan shift must never reset a flop, so the pin bypasses the stage
  assign reset_n = test_mode ? rst_n : stage_q;

endmodule
