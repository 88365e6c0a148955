// ----------------------------------------------------------------------
// tse_memory_write_check.sv      Write port check of the result memories
// ----------------------------------------------------------------------

`timescale 1ns / 1ps

module tse_memory_write_check #(
  parameter int ADDRESS_BITS = 9
) (
  input wire                    csb0,
  input wire [ADDRESS_BITS-1:0] addr0,
  input wire [31:0]             din0
);

  // The index banks and the checkpoint table keep their words through
  // rst_n, so outside BIST mode their write inputs change only with a clk
  // edge, never when a reset falls between edges. The segment banks hold
  // no word across a reset and are not checked.
  function automatic bit name_has(input string text, input string part);
    for (int i = 0; i + part.len() <= text.len(); i++) begin
      if (text.substr(i, i + part.len() - 1) == part) begin
        return 1;
      end
    end
    return 0;
  endfunction

  bit checked;

  initial begin
    checked = name_has($sformatf("%m"), "u_index_bank") || name_has($sformatf("%m"), "u_checkpoint_table");
  end

  always @(csb0 or addr0 or din0) begin
    if (checked && tse_top_tb.reset_acted && !tse_top_tb.test_bist_mode && !tse_top_tb.bist_mode_at_edge
        && $realtime != tse_top_tb.clk_rise_time && tse_top_tb.memory_failure == "") begin
      tse_top_tb.memory_failure = $sformatf("%m: a write input changed %0.3f ns after a clk edge",
                                            $realtime - tse_top_tb.clk_rise_time);
    end
  end

endmodule
