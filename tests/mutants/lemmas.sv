// ----------------------------------------------------------------------
// lemmas.sv      Single-copy lemmas for the mutant proofs
// ----------------------------------------------------------------------

// Each checker drives holds, which the proof first asserts on one copy
// of its scope and then assumes on both copies of a miter. The term
// !rst_n keeps every lemma true in the first cycle, whose register
// values the proof leaves free.

// ----------------------------------------------------------------------
// Dispatcher
// ----------------------------------------------------------------------

// Commits of a segment's end are at least three cycles apart, and no
// search starts in the cycle before one
module tse_lemma_commit_spacing (
  input  logic clk,
  input  logic rst_n,
  input  logic search_start,
  input  logic commit_end,
  (* keep *) output logic holds
);

  logic [1:0] end_past_q;
  logic       start_past_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      end_past_q   <= '0;
      start_past_q <= 1'b0;
    end else begin
      end_past_q   <= {end_past_q[0], commit_end};
      start_past_q <= search_start;
    end
  end

  assign holds = !rst_n || !commit_end || (end_past_q == '0 && !start_past_q);

endmodule

// The order record is read only at slots written since reset
module tse_lemma_order_written (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       search_start,
  input  logic       allocate_valid,
  input  logic       load_head,
  input  logic [2:0] order_write_q,
  input  logic [2:0] order_read_q,
  (* keep *) output logic       holds
);

  logic [7:0] written_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      written_q <= '0;
    else if (!search_start && allocate_valid)
      written_q[order_write_q] <= 1'b1;
  end

  assign holds = !rst_n || search_start || !load_head || written_q[order_read_q];

endmodule

// A host read of the checkpoint table completes in the third cycle after
// the table's read enable, with no other read in between
module tse_lemma_table_read_fresh (
  input  logic clk,
  input  logic rst_n,
  input  logic memory_read_done,
  input  logic read_table,
  input  logic table_read_enable_q,
  (* keep *) output logic holds
);

  logic enable_past1_q;
  logic enable_past2_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable_past1_q <= 1'b0;
      enable_past2_q <= 1'b0;
    end else begin
      enable_past1_q <= table_read_enable_q;
      enable_past2_q <= enable_past1_q;
    end
  end

  assign holds = !rst_n || !(memory_read_done && read_table) || enable_past2_q;

endmodule

// ----------------------------------------------------------------------
// Trace writer and bank control
// ----------------------------------------------------------------------

// A half is reported written only after its boundary sample was written
// since reset
module tse_lemma_boundary_written (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       segment_first,
  input  logic [2:0] write_half,
  input  logic [7:0] written_q,
  (* keep *) output logic       holds
);

  logic [7:0] boundary_written_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      boundary_written_q <= '0;
    else if (segment_first)
      boundary_written_q[write_half] <= 1'b1;
  end

  assign holds = !rst_n || (written_q & ~boundary_written_q) == '0;

endmodule

// A pass starts only on a half that was reported written since reset
module tse_lemma_pass_half_seen (
  input  logic            clk,
  input  logic            rst_n,
  input  logic [7:0]      half_written,
  input  logic [3:0]      start,
  input  logic [3:0][2:0] issue_half,
  (* keep *) output logic            holds
);

  logic [7:0] seen_q;
  logic [7:0] seen;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      seen_q <= '0;
    else
      seen_q <= seen;
  end

  assign seen = seen_q | half_written;

  always_comb begin
    holds = 1'b1;
    for (int e = 0; e < 4; e++) begin
      if (start[e] && !seen[issue_half[e]])
        holds = 1'b0;
    end
    holds = holds || !rst_n;
  end

endmodule

// ----------------------------------------------------------------------
// Engine
// ----------------------------------------------------------------------

// While the root clock gate is closed, the engine holds no sample, start,
// configuration write, pass or queue entry
module tse_lemma_gated_idle (
  input  logic       rst_n,
  input  logic       clock_enable,
  input  logic       test_scan_enable,
  input  logic       sample_valid_q,
  input  logic       segment_start_q,
  input  logic       config_write_q,
  input  logic       context_pending_q,
  input  logic       pass_active_q,
  input  logic       compared_valid_q,
  input  logic       hit_push,
  input  logic       end_push,
  input  logic       queued,
  input  logic       hit_valid,
  input  logic       engine_busy,
  input  logic       engine_pause,
  (* keep *) output logic       holds
);

  assign holds = !rst_n || clock_enable || test_scan_enable
              || !(sample_valid_q || segment_start_q || config_write_q || context_pending_q || pass_active_q
                   || compared_valid_q || hit_push || end_push || queued || hit_valid || engine_busy
                   || engine_pause);

endmodule

// ----------------------------------------------------------------------
// Guarantees
// ----------------------------------------------------------------------

// A segment start reaches the engine only while its clock enable is high,
// and only after the enable has been high for LEAD cycles
module tse_guarantee_segment_start #(
  parameter int LEAD = 64
) (
  input  logic clk,
  input  logic rst_n,
  input  logic segment_start,
  input  logic engine_clock_enable,
  (* keep *) output logic holds
);

  logic [6:0] enabled_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      enabled_q <= '0;
    else if (!engine_clock_enable)
      enabled_q <= '0;
    else if (enabled_q != 7'(LEAD))
      enabled_q <= enabled_q + 7'd1;
  end

  assign holds = !rst_n || !segment_start || (engine_clock_enable && enabled_q == 7'(LEAD));

endmodule

// A configuration write reaches the engines only while their clock
// enable is high, from the cycle before the write to three cycles after
module tse_guarantee_config_window (
  input  logic clk,
  input  logic rst_n,
  input  logic config_write,
  input  logic engine_clock_enable,
  (* keep *) output logic holds
);

  logic       enable_past_q;
  logic [2:0] write_past_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable_past_q <= 1'b0;
      write_past_q  <= '0;
    end else begin
      enable_past_q <= engine_clock_enable;
      write_past_q  <= {write_past_q[1:0], config_write};
    end
  end

  assign holds = !rst_n || ((!config_write || enable_past_q)
                            && (engine_clock_enable || (!config_write && write_past_q == '0)));

endmodule

// While the clock enable is low, no sample or segment start reaches the
// engine, nor in the QUIET cycles before it fell. After a sample or start
// the enable falls only once the engine has reported busy low, three
// cycles back, with QUIET cycles free of both.
module tse_guarantee_engine_quiet #(
  parameter int QUIET = 6
) (
  input  logic clk,
  input  logic rst_n,
  input  logic sample_valid,
  input  logic segment_start,
  input  logic engine_busy,
  input  logic engine_clock_enable,
  (* keep *) output logic holds
);

  logic [QUIET-1:0] active_past_q;
  logic [2:0]       busy_past_q;
  logic             pending_q;
  logic             active;
  logic             quiet;
  logic             drained;

  assign active  = sample_valid || segment_start;
  assign quiet   = !active && active_past_q == '0;
  assign drained = quiet && !busy_past_q[2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active_past_q <= '0;
      busy_past_q   <= '0;
      pending_q     <= 1'b0;
    end else begin
      active_past_q <= {active_past_q[QUIET-2:0], active};
      busy_past_q   <= {busy_past_q[1:0], engine_busy};
      if (active)
        pending_q <= 1'b1;
      else if (drained)
        pending_q <= 1'b0;
    end
  end

  assign holds = !rst_n || engine_clock_enable || (quiet && (!pending_q || drained));

endmodule

// ----------------------------------------------------------------------
// Bindings
// ----------------------------------------------------------------------

// ----------------------------------------------------------------------
// Environment
// ----------------------------------------------------------------------

// The tester changes test_bist_mode only while rst_n is low (Wapiti-TSE
// interface specification, section 3, and the test port map's BIST
// sequence). This is assumed, not proved.
module tse_environment_bist_mode_static (
  input  logic clk,
  input  logic rst_n,
  input  logic test_bist_mode,
  (* keep *) output logic holds
);

  logic rst_past_q;
  logic mode_past_q;

  always_ff @(posedge clk) begin
    rst_past_q  <= rst_n;
    mode_past_q <= test_bist_mode;
  end

  assign holds = !rst_n || !rst_past_q || test_bist_mode == mode_past_q;

endmodule

// test_scan_enable is held low. Shift is a function of the scan flops that
// replace the RTL's flops after the floorplan (Wapiti-TSE design
// specification, section 12.1). The RTL has no scan path, so with the pin
// high it loads functional data that the netlist never loads. This is
// assumed, not proved.
module tse_environment_scan_enable_held (
  input  logic test_scan_enable,
  (* keep *) output logic holds
);

  assign holds = !test_scan_enable;

endmodule

// The entries of one engine, as its pins show them. An end marker closes
// the oldest pass whose sample at offset 255 has reached the engine and
// whose marker is still owed, and it carries that pass's tag. A pass takes
// the tag of the last segment start before its first sample, and a replay
// abandons the pass in progress and the sample in its own cycle. An entry
// comes two cycles after a cycle with hit_ready high, because both sides
// register the pins. Four owed markers are held. A fifth makes the rule
// hold from then on, so that it never constrains an engine that it can't
// follow. This is assumed, not proved.
module tse_environment_engine_entries (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        sample_valid,
  input  logic        sample_first,
  input  logic        segment_start,
  input  logic        segment_replay,
  input  logic        segment_pass_tag,
  input  logic        hit_valid,
  input  logic [33:0] hit_data,
  input  logic        hit_ready,
  (* keep *) output logic        holds
);

  // Pass at the pins
  logic       context_tag_q;
  logic       active_q;
  logic [7:0] offset_q;
  logic       tag_q;
  logic       replay;
  logic       accept;
  logic [7:0] offset;
  logic       tag;
  logic       complete;

  assign replay   = segment_start && segment_replay;
  assign accept   = sample_valid && !replay && (sample_first || active_q);
  assign offset   = sample_first ? 8'd0 : offset_q;
  assign tag      = sample_first ? context_tag_q : tag_q;
  assign complete = accept && offset == 8'd255;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      context_tag_q <= 1'b0;
      active_q      <= 1'b0;
      offset_q      <= '0;
      tag_q         <= 1'b0;
    end else begin
      if (segment_start)
        context_tag_q <= segment_pass_tag;
      if (replay)
        active_q <= 1'b0;
      else if (accept)
        active_q <= offset != 8'd255;
      if (accept) begin
        offset_q <= offset + 8'd1;
        tag_q    <= tag;
      end
    end
  end

  // Owed end markers, oldest in bit 0
  logic [3:0] owed_tag_q;
  logic [2:0] owed_count_q;
  logic       lost_q;
  logic       marker;
  logic [2:0] kept_count;
  logic [3:0] kept_tag;

  assign marker     = hit_valid && hit_data[33];
  assign kept_count = owed_count_q - 3'(marker && owed_count_q != '0);
  assign kept_tag   = marker ? owed_tag_q >> 1 : owed_tag_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      owed_tag_q   <= '0;
      owed_count_q <= '0;
      lost_q       <= 1'b0;
    end else begin
      owed_tag_q   <= kept_tag;
      owed_count_q <= kept_count + 3'(complete);
      if (complete) begin
        owed_tag_q[kept_count[1:0]] <= tag;
        if (kept_count == 3'd4)
          lost_q <= 1'b1;
      end
    end
  end

  // Ready two cycles ahead
  logic [1:0] ready_past_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      ready_past_q <= '0;
    else
      ready_past_q <= {ready_past_q[0], hit_ready};
  end

  assign holds = !rst_n || lost_q
              || ((!marker || (owed_count_q != '0 && hit_data[32] == owed_tag_q[0]))
                  && (!hit_valid || ready_past_q[1]));

endmodule

bind tse_dispatcher    tse_lemma_commit_spacing   u_lemma_commit_spacing   (.*, .holds());
bind tse_dispatcher    tse_lemma_order_written    u_lemma_order_written    (.*, .holds());
bind tse_dispatcher    tse_lemma_table_read_fresh u_lemma_table_read_fresh (.*, .holds());
bind tse_trace_writer  tse_lemma_boundary_written u_lemma_boundary_written (.*, .holds());
bind tse_bank_control  tse_lemma_pass_half_seen   u_lemma_pass_half_seen   (.*, .holds());
bind tse_engine        tse_lemma_gated_idle       u_lemma_gated_idle       (.*, .holds());
bind tse_top           tse_environment_bist_mode_static u_environment_bist_mode_static (.*, .holds());
bind tse_top           tse_environment_scan_enable_held u_environment_scan_enable_held (.*, .holds());
bind tse_top           tse_guarantee_segment_start u_guarantee_segment_start0 (
  .clk, .rst_n, .segment_start (segment_start[0]), .engine_clock_enable, .holds ());
bind tse_top           tse_guarantee_segment_start u_guarantee_segment_start1 (
  .clk, .rst_n, .segment_start (segment_start[1]), .engine_clock_enable, .holds ());
bind tse_top           tse_guarantee_segment_start u_guarantee_segment_start2 (
  .clk, .rst_n, .segment_start (segment_start[2]), .engine_clock_enable, .holds ());
bind tse_top           tse_guarantee_segment_start u_guarantee_segment_start3 (
  .clk, .rst_n, .segment_start (segment_start[3]), .engine_clock_enable, .holds ());
bind tse_top           tse_environment_engine_entries u_environment_engine_entries0 (
  .clk, .rst_n, .sample_valid (sample_valid[0]), .sample_first (sample_first[0]),
  .segment_start (segment_start[0]), .segment_replay (segment_replay[0]),
  .segment_pass_tag (segment_pass_tag[0]), .hit_valid (hit_valid[0]), .hit_data (hit_data[0]),
  .hit_ready (hit_ready[0]), .holds ());
bind tse_top           tse_environment_engine_entries u_environment_engine_entries1 (
  .clk, .rst_n, .sample_valid (sample_valid[1]), .sample_first (sample_first[1]),
  .segment_start (segment_start[1]), .segment_replay (segment_replay[1]),
  .segment_pass_tag (segment_pass_tag[1]), .hit_valid (hit_valid[1]), .hit_data (hit_data[1]),
  .hit_ready (hit_ready[1]), .holds ());
bind tse_top           tse_environment_engine_entries u_environment_engine_entries2 (
  .clk, .rst_n, .sample_valid (sample_valid[2]), .sample_first (sample_first[2]),
  .segment_start (segment_start[2]), .segment_replay (segment_replay[2]),
  .segment_pass_tag (segment_pass_tag[2]), .hit_valid (hit_valid[2]), .hit_data (hit_data[2]),
  .hit_ready (hit_ready[2]), .holds ());
bind tse_top           tse_environment_engine_entries u_environment_engine_entries3 (
  .clk, .rst_n, .sample_valid (sample_valid[3]), .sample_first (sample_first[3]),
  .segment_start (segment_start[3]), .segment_replay (segment_replay[3]),
  .segment_pass_tag (segment_pass_tag[3]), .hit_valid (hit_valid[3]), .hit_data (hit_data[3]),
  .hit_ready (hit_ready[3]), .holds ());
bind tse_top           tse_guarantee_config_window u_guarantee_config_window (
  .clk, .rst_n, .config_write, .engine_clock_enable, .holds ());
bind tse_top           tse_guarantee_engine_quiet u_guarantee_engine_quiet0 (
  .clk, .rst_n, .sample_valid (sample_valid[0]), .segment_start (segment_start[0]),
  .engine_busy (engine_busy[0]), .engine_clock_enable, .holds ());
bind tse_top           tse_guarantee_engine_quiet u_guarantee_engine_quiet1 (
  .clk, .rst_n, .sample_valid (sample_valid[1]), .segment_start (segment_start[1]),
  .engine_busy (engine_busy[1]), .engine_clock_enable, .holds ());
bind tse_top           tse_guarantee_engine_quiet u_guarantee_engine_quiet2 (
  .clk, .rst_n, .sample_valid (sample_valid[2]), .segment_start (segment_start[2]),
  .engine_busy (engine_busy[2]), .engine_clock_enable, .holds ());
bind tse_top           tse_guarantee_engine_quiet u_guarantee_engine_quiet3 (
  .clk, .rst_n, .sample_valid (sample_valid[3]), .segment_start (segment_start[3]),
  .engine_busy (engine_busy[3]), .engine_clock_enable, .holds ());
