// ----------------------------------------------------------------------
// tse_crossbar.sv      Rotating bank to engine sample selection
// ----------------------------------------------------------------------

module tse_crossbar (
  input  logic             clk,
  input  logic             rst_n,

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

  // Output registers, the top side of the engines' sample pins
  logic [ENGINES-1:0]       sample_valid_q;
  logic [ENGINES-1:0][31:0] sample_data_q;
  logic [ENGINES-1:0]       sample_first_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_valid_q <= '0;
      sample_data_q  <= '0;
      sample_first_q <= '0;
    end else begin
      sample_valid_q <= read_valid;
      sample_first_q <= read_first;
      for (int e = 0; e < ENGINES; e++) begin
        if (read_valid[e])
          sample_data_q[e] <= bank_read_data[bank_select[e]];
      end
    end
  end

  assign sample_valid = sample_valid_q;
  assign sample_data  = sample_data_q;
  assign sample_first = sample_first_q;

endmodule
