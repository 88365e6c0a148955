// ----------------------------------------------------------------------
// tse_engine.sv          Search engine partition
// ----------------------------------------------------------------------

module tse_engine #(
  parameter int COMPARATORS = 16
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        sample_valid,
  input  logic [31:0] sample_data,
  input  logic        sample_first,

  input  logic        segment_start,
  input  logic [31:0] segment_start_state,
  input  logic [31:0] segment_preceding,
  input  logic        segment_preceding_valid,
  input  logic        segment_replay,
  input  logic        segment_pass_tag,

  input  logic        config_write,
  input  logic [7:0]  config_address,
  input  logic [31:0] config_data,

  output logic        hit_valid,
  output logic [33:0] hit_data,
  input  logic        hit_ready,

  input  logic        engine_clock_enable,
  output logic        engine_pause,
  output logic        engine_busy,

  input  logic        test_mode,
  input  logic        test_scan_enable,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  test_scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]  test_scan_out
);

  // ----------------------------------------------------------------------
  // Reset and clock
  // ----------------------------------------------------------------------

  logic reset_n;
  logic clock_enable;
  logic gated_clk;

  tse_engine_reset u_reset (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .reset_n   (reset_n)
  );

  // The gate also opens while the engine is in reset, so a reset that
  // starts low, with no falling edge, still reaches every gated flop.
  assign clock_enable = engine_clock_enable || !reset_n;

  tse_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (clock_enable),
    .test_enable (test_scan_enable),
    .gated_clk   (gated_clk)
  );

`ifndef SYNTHESIS
  // Segment start rule
  // Every start must find the root gate open for START_LEAD cycles, since
  // the top raises the enable a cycle after START and fills a whole
  // segment before the first start. A start behind a closed gate is lost.
  // Starts are judged only once the engine has seen its reset, so that a
  // random start state before the first reset is not judged.
  localparam int START_LEAD = 64;

  bit reset_seen;
  int enabled_cycles;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reset_seen     <= 1'b1;
      enabled_cycles <= 0;
    end else begin
      if (reset_seen && segment_start && (!engine_clock_enable || enabled_cycles < START_LEAD))
        $error("%m: segment start after %0d cycles of clock enable, %0d needed", enabled_cycles, START_LEAD);
      enabled_cycles <= engine_clock_enable ? enabled_cycles + 1 : 0;
    end
  end
`endif

  // Chains are stitched after placement
  assign test_scan_out = '0;

  // ----------------------------------------------------------------------
  // Pin registers
  // ----------------------------------------------------------------------

  logic        sample_valid_q;
  logic [31:0] sample_data_q;
  logic        sample_first_q;
  logic        segment_start_q;
  logic [31:0] segment_start_state_q;
  logic [31:0] segment_preceding_q;
  logic        segment_preceding_valid_q;
  logic        segment_replay_q;
  logic        segment_pass_tag_q;
  logic        config_write_q;
  logic [7:0]  config_address_q;
  logic [31:0] config_data_q;
  logic        hit_ready_q;

  always_ff @(posedge gated_clk or negedge reset_n) begin
    if (!reset_n) begin
      sample_valid_q            <= 1'b0;
      sample_data_q             <= '0;
      sample_first_q            <= 1'b0;
      segment_start_q           <= 1'b0;
      segment_start_state_q     <= '0;
      segment_preceding_q       <= '0;
      segment_preceding_valid_q <= 1'b0;
      segment_replay_q          <= 1'b0;
      segment_pass_tag_q        <= 1'b0;
      config_write_q            <= 1'b0;
      config_address_q          <= '0;
      config_data_q             <= '0;
      hit_ready_q               <= 1'b0;
    end else begin
      sample_valid_q            <= sample_valid;
      sample_data_q             <= sample_data;
      sample_first_q            <= sample_first;
      segment_start_q           <= segment_start;
      segment_start_state_q     <= segment_start_state;
      segment_preceding_q       <= segment_preceding;
      segment_preceding_valid_q <= segment_preceding_valid;
      segment_replay_q          <= segment_replay;
      segment_pass_tag_q        <= segment_pass_tag;
      config_write_q            <= config_write;
      config_address_q          <= config_address;
      config_data_q             <= config_data;
      hit_ready_q               <= hit_ready;
    end
  end

  // ----------------------------------------------------------------------
  // Configuration
  // ----------------------------------------------------------------------

  logic [COMPARATORS-1:0][31:0] value;
  logic [COMPARATORS-1:0][31:0] mask;
  logic [COMPARATORS-1:0][31:0] rise;
  logic [COMPARATORS-1:0][31:0] fall;
  logic [COMPARATORS-1:0][15:0] range_low;
  logic [COMPARATORS-1:0][15:0] range_high;
  logic [COMPARATORS-1:0][4:0]  range_offset;
  logic [COMPARATORS-1:0]       range_enable;
  logic [3:0][COMPARATORS-1:0]  level_select;
  logic [3:0]                   level_all;
  logic [3:0][13:0]             level_count_limit;
  logic [3:0][15:0]             level_timeout_limit;
  logic [3:0]                   level_timeout_enable;
  logic [1:0]                   last_level;

  tse_engine_config #(
    .COMPARATORS (COMPARATORS)
  ) u_config (
    .clk                  (gated_clk),
    .reset_n              (reset_n),
    .test_scan_enable     (test_scan_enable),
    .write                (config_write_q),
    .address              (config_address_q),
    .data                 (config_data_q),
    .value                (value),
    .mask                 (mask),
    .rise                 (rise),
    .fall                 (fall),
    .range_low            (range_low),
    .range_high           (range_high),
    .range_offset         (range_offset),
    .range_enable         (range_enable),
    .level_select         (level_select),
    .level_all            (level_all),
    .level_count_limit    (level_count_limit),
    .level_timeout_limit  (level_timeout_limit),
    .level_timeout_enable (level_timeout_enable),
    .last_level           (last_level)
  );

  // ----------------------------------------------------------------------
  // Pass context
  // ----------------------------------------------------------------------

  // The context of the next pass waits here until its first sample, since
  // the previous pass can still be arriving when the start pulse comes.
  logic [31:0] context_state_q;
  logic [31:0] context_preceding_q;
  logic        context_preceding_valid_q;
  logic        context_tag_q;
  logic        context_pending_q;

  always_ff @(posedge gated_clk or negedge reset_n) begin
    if (!reset_n) begin
      context_state_q           <= '0;
      context_preceding_q       <= '0;
      context_preceding_valid_q <= 1'b0;
      context_tag_q             <= 1'b0;
    end else if (segment_start_q) begin
      context_state_q           <= segment_start_state_q;
      context_preceding_q       <= segment_preceding_q;
      context_preceding_valid_q <= segment_preceding_valid_q;
      context_tag_q             <= segment_pass_tag_q;
    end
  end

  // ----------------------------------------------------------------------
  // Sample acceptance
  // ----------------------------------------------------------------------

  // A replay stops the pass in progress at once, including its samples that
  // reach the pins in the cycle of the start pulse.
  logic       replay;
  logic       accept;
  logic [7:0] offset;
  logic       tag;

  logic       pass_active_q;
  logic [7:0] next_offset_q;
  logic       pass_tag_q;

  assign replay = segment_start_q && segment_replay_q;
  assign accept = sample_valid_q && !replay && (sample_first_q || pass_active_q);
  assign offset = sample_first_q ? 8'd0 : next_offset_q;
  assign tag    = sample_first_q ? context_tag_q : pass_tag_q;

  always_ff @(posedge gated_clk or negedge reset_n) begin
    if (!reset_n) begin
      pass_active_q     <= 1'b0;
      next_offset_q     <= '0;
      pass_tag_q        <= 1'b0;
      context_pending_q <= 1'b0;
    end else begin
      if (replay)
        pass_active_q <= 1'b0;
      else if (accept)
        pass_active_q <= offset != 8'd255;

      if (accept) begin
        next_offset_q <= offset + 8'd1;
        pass_tag_q    <= tag;
      end

      if (segment_start_q)
        context_pending_q <= 1'b1;
      else if (accept && sample_first_q)
        context_pending_q <= 1'b0;
    end
  end

  // Preceding sample and start state of the pass
  logic [31:0] previous_sample_q;
  logic [31:0] pass_start_state_q;
  logic [31:0] preceding;
  logic        preceding_valid;

  assign preceding       = sample_first_q ? context_preceding_q : previous_sample_q;
  assign preceding_valid = !sample_first_q || context_preceding_valid_q;

  always_ff @(posedge gated_clk or negedge reset_n) begin
    if (!reset_n) begin
      previous_sample_q  <= '0;
      pass_start_state_q <= '0;
    end else if (accept) begin
      previous_sample_q <= sample_data_q;
      if (sample_first_q)
        pass_start_state_q <= context_state_q;
    end
  end

  // ----------------------------------------------------------------------
  // Comparators
  // ----------------------------------------------------------------------

  logic [COMPARATORS-1:0] match;

  for (genvar c = 0; c < COMPARATORS; c++) begin : g_comparator
    tse_comparator u_comparator (
      .clk             (gated_clk),
      .reset_n         (reset_n),
      .sample          (sample_data_q),
      .preceding       (preceding),
      .preceding_valid (preceding_valid),
      .value           (value[c]),
      .mask            (mask[c]),
      .rise            (rise[c]),
      .fall            (fall[c]),
      .range_low       (range_low[c]),
      .range_high      (range_high[c]),
      .range_offset    (range_offset[c]),
      .range_enable    (range_enable[c]),
      .match           (match[c])
    );
  end

  // Sample context beside the comparator results
  logic       compared_valid_q;
  logic       compared_first_q;
  logic       compared_last_q;
  logic [7:0] compared_offset_q;
  logic       compared_tag_q;

  always_ff @(posedge gated_clk or negedge reset_n) begin
    if (!reset_n) begin
      compared_valid_q  <= 1'b0;
      compared_first_q  <= 1'b0;
      compared_last_q   <= 1'b0;
      compared_offset_q <= '0;
      compared_tag_q    <= 1'b0;
    end else begin
      compared_valid_q <= accept;
      if (accept) begin
        compared_first_q  <= sample_first_q;
        compared_last_q   <= offset == 8'd255;
        compared_offset_q <= offset;
        compared_tag_q    <= tag;
      end
    end
  end

  // ----------------------------------------------------------------------
  // Sequencer
  // ----------------------------------------------------------------------

  logic        hit_push;
  logic        end_push;
  logic [7:0]  hit_offset;
  logic        entry_tag;
  logic [31:0] sequencer_state;

  tse_sequencer #(
    .COMPARATORS (COMPARATORS)
  ) u_sequencer (
    .clk                  (gated_clk),
    .reset_n              (reset_n),
    .sample_valid         (compared_valid_q),
    .sample_first         (compared_first_q),
    .sample_last          (compared_last_q),
    .sample_offset        (compared_offset_q),
    .sample_tag           (compared_tag_q),
    .match                (match),
    .start_state          (pass_start_state_q),
    .level_select         (level_select),
    .level_all            (level_all),
    .level_count_limit    (level_count_limit),
    .level_timeout_limit  (level_timeout_limit),
    .level_timeout_enable (level_timeout_enable),
    .last_level           (last_level),
    .hit_push             (hit_push),
    .end_push             (end_push),
    .hit_offset           (hit_offset),
    .entry_tag            (entry_tag),
    .state                (sequencer_state)
  );

  // ----------------------------------------------------------------------
  // Hit queue
  // ----------------------------------------------------------------------

  logic queued;

  tse_hit_queue u_hit_queue (
    .clk        (gated_clk),
    .reset_n    (reset_n),
    .hit_push   (hit_push),
    .end_push   (end_push),
    .hit_offset (hit_offset),
    .entry_tag  (entry_tag),
    .end_state  (sequencer_state),
    .ready      (hit_ready_q),
    .hit_valid  (hit_valid),
    .hit_data   (hit_data),
    .pause      (engine_pause),
    .queued     (queued)
  );

  // ----------------------------------------------------------------------
  // Busy
  // ----------------------------------------------------------------------

  always_ff @(posedge gated_clk or negedge reset_n) begin
    if (!reset_n)
      engine_busy <= 1'b0;
    else
      engine_busy <= context_pending_q || pass_active_q || compared_valid_q
                  || hit_push || end_push || queued;
  end

endmodule
