// ----------------------------------------------------------------------
// tse_reset_tree.sv      Registered reset distribution to the engines
// ----------------------------------------------------------------------

module tse_reset_tree (
  input  logic       clk,
  input  logic       rst_n_pin,
  input  logic       clk_rst_n,
  input  logic       test_mode,
  output logic [3:0] engine_rst_n
);

  logic       root_q;
  logic [3:0] leaf_q;

  // Root stage
  always_ff @(posedge clk or negedge clk_rst_n) begin
    if (!clk_rst_n) begin
      root_q <= 1'b0;
    end else begin
      root_q <= 1'b1;
    end
  end

  // One leaf per engine, placed beside its engine's reset pin
  always_ff @(posedge clk or negedge clk_rst_n) begin
    if (!clk_rst_n) begin
      leaf_q <= 4'b0000;
    end else begin
      leaf_q <= {4{root_q}};
    end
  end

  assign engine_rst_n = test_mode ? {4{rst_n_pin}} : leaf_q;

endmodule
