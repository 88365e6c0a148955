// ----------------------------------------------------------------------
// tse_crossbar.sv      Rotating bank to engine sample selection
// ----------------------------------------------------------------------

module tse_crossbar (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_scan_enable,

  input  logic [1:0]       phase,
  input  logic [3:0][31:0] bank_read_data,
  input  logic [3:0]       read_valid,
  input  logic [3:0]       read_first,

  output logic [3:0]       sample_valid,
  output logic [3:0][31:0] sample_data,
  output logic [3:0]       sample_first
);

  localparam int ENGINES = 4;

  // The data in the bank output registers was addressed three cycles ago,
  // when engine e read bank (phase + e) mod 4. That bank is now
  // (phase + 1 + e) mod 4.
  logic [ENGINES-1:0][1:0] bank_select;

  always_comb begin
    for (int e = 0; e < ENGINES; e++)
      bank_select[e] = phase + 2'd1 + 2'(e);
  end

  // Output registers, the top side of the engines' sample pins. The
  // valid and first flags run on the free-running clock, so that they
  // fall after the last read. Each engine's data register takes a word
  // only with a read, so it has a clock gate of its own, open for the
  // edges that load it and during reset, so that a reset that starts low,
  // with no falling edge, still clears it.
  logic [ENGINES-1:0]       sample_valid_q;
  logic [ENGINES-1:0]       sample_first_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_valid_q <= '0;
      sample_first_q <= '0;
    end else begin
      sample_valid_q <= read_valid;
      sample_first_q <= read_first;
    end
  end

  for (genvar e = 0; e < ENGINES; e++) begin : g_sample
    logic        sample_clk;
    logic [31:0] sample_data_q;

    tse_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (read_valid[e] || !rst_n),
      .test_enable (test_scan_enable),
      .gated_clk   (sample_clk)
    );

    always_ff @(posedge sample_clk or negedge rst_n) begin
      if (!rst_n)
        sample_data_q <= '0;
      else
        sample_data_q <= bank_read_data[bank_select[e]];
    end

    assign sample_data[e] = sample_data_q;
  end

  assign sample_valid = sample_valid_q;
  assign sample_first = sample_first_q;

endmodule
