// ----------------------------------------------------------------------
// tse_sequencer.sv       Four-level trigger sequencer
// ----------------------------------------------------------------------

module tse_sequencer #(
  parameter int COMPARATORS = 12
) (
  input  logic                        clk,
  input  logic                        reset_n,

  input  logic                        sample_valid,
  input  logic                        sample_first,
  input  logic                        sample_last,
  input  logic [7:0]                  sample_offset,
  input  logic                        sample_tag,
  input  logic [COMPARATORS-1:0]      match,
  input  logic [31:0]                 start_state,

  input  logic [3:0][COMPARATORS-1:0] level_select,
  input  logic [3:0]                  level_all,
  input  logic [3:0][13:0]            level_count_limit,
  input  logic [3:0][15:0]            level_timeout_limit,
  input  logic [3:0]                  level_timeout_enable,
  input  logic [1:0]                  last_level,

  output logic                        hit_push,
  output logic                        end_push,
  output logic [7:0]                  hit_offset,
  output logic                        entry_tag,
  output logic [31:0]                 state
);

  // ----------------------------------------------------------------------
  // Level conditions
  // ----------------------------------------------------------------------

  logic [3:0] condition;

  for (genvar l = 0; l < 4; l++) begin : g_condition
    logic any_match;
    logic every_match;

    assign any_match    = |(match & level_select[l]);
    assign every_match  = &(match | ~level_select[l]);
    assign condition[l] = |level_select[l] && (level_all[l] ? every_match : any_match);
  end

  // ----------------------------------------------------------------------
  // Next state
  // ----------------------------------------------------------------------

  logic [31:0] current;
  logic [1:0]  level;
  logic [13:0] count;
  logic [15:0] timer;

  assign current = sample_first ? start_state : state;
  assign level   = current[31:30];
  assign count   = current[29:16];
  assign timer   = current[15:0];

  // Both limits are one below the configured value, so the old count and
  // timer are compared and the increments stay off the decision path.
  logic        occurred;
  logic        advance;
  logic        hit;
  logic        started;
  logic        expired;
  logic [13:0] next_count;
  logic [15:0] next_timer;
  logic [31:0] next_state;

  assign occurred   = condition[level];
  assign advance    = occurred && count >= level_count_limit[level];
  assign hit        = advance && level == last_level;
  assign started    = level != 2'd0 || count != '0 || occurred;
  assign expired    = started && level_timeout_enable[level] && timer >= level_timeout_limit[level];
  assign next_count = count + 14'(occurred);
  assign next_timer = !started ? '0 : timer == 16'hFFFF ? timer : timer + 16'd1;

  always_comb begin
    if (hit)
      next_state = '0;
    else if (advance)
      next_state = {level + 2'd1, 30'd0};
    else if (expired)
      next_state = '0;
    else
      next_state = {level, next_count, next_timer};
  end

  // ----------------------------------------------------------------------
  // State and queue entries
  // ----------------------------------------------------------------------

  // The end marker of a pass carries state, which already holds the end
  // state in the cycle that end_push is high.
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      state      <= '0;
      hit_push   <= 1'b0;
      end_push   <= 1'b0;
      hit_offset <= '0;
      entry_tag  <= 1'b0;
    end else begin
      hit_push <= sample_valid && hit;
      end_push <= sample_valid && sample_last;
      if (sample_valid) begin
        state      <= next_state;
        hit_offset <= sample_offset;
        entry_tag  <= sample_tag;
      end
    end
  end

endmodule
