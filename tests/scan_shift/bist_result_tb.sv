// ----------------------------------------------------------------------
// bist_result_tb.sv      BIST outputs of the top-level BIST run
// ----------------------------------------------------------------------

`timescale 1ns / 1ps

module bist_result_tb;

  // The BIST run of the top-level testbench, +test=bist
  tse_top_tb bench ();

  string fault    = "none";
  bit    reported = 1'b0;

  initial begin
    void'($value$plusargs("sram_fault=%s", fault));
  end

  // Both outputs at the first clk edge that sees test_bist_done high,
  // sampled as the testbench samples them
  always @(posedge bench.clk) begin
    if (!reported && bench.test_bist_done === 1'b1) begin
      reported = 1'b1;
      $display("BIST fault %s done %b fail %b", fault, bench.test_bist_done, bench.test_bist_fail);
    end
  end

endmodule
