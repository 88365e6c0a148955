// ----------------------------------------------------------------------
// mutant_nested_gate_lemma.sv      Configuration hold lemma for gate chains
// ----------------------------------------------------------------------

// While the engine's root gate is closed, the configuration registers
// behind their own gates keep their values
module tse_lemma_configuration_held #(
  parameter int COMPARATORS = 16
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         reset_n,
  input  logic                         clock_enable,
  input  logic                         test_scan_enable,
  input  logic [COMPARATORS-1:0][31:0] value,
  input  logic [3:0][COMPARATORS-1:0]  level_select,
  input  logic [1:0]                   last_level,
  (* keep *) output logic              holds
);

  logic                         closed_q;
  logic [COMPARATORS-1:0][31:0] value_q;
  logic [3:0][COMPARATORS-1:0]  level_select_q;
  logic [1:0]                   last_level_q;

  always_ff @(posedge clk) begin
    closed_q       <= !clock_enable && !test_scan_enable;
    value_q        <= value;
    level_select_q <= level_select;
    last_level_q   <= last_level;
  end

  // The internal reset clears the registers whatever the gates do
  assign holds = !rst_n || !reset_n || !closed_q
              || (value == value_q && level_select == level_select_q && last_level == last_level_q);

endmodule

bind tse_engine tse_lemma_configuration_held #(.COMPARATORS(COMPARATORS)) u_lemma_configuration_held (.*, .holds());
