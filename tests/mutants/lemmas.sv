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

bind tse_dispatcher    tse_lemma_commit_spacing   u_lemma_commit_spacing   (.*, .holds());
bind tse_dispatcher    tse_lemma_order_written    u_lemma_order_written    (.*, .holds());
bind tse_dispatcher    tse_lemma_table_read_fresh u_lemma_table_read_fresh (.*, .holds());
bind tse_trace_writer  tse_lemma_boundary_written u_lemma_boundary_written (.*, .holds());
bind tse_bank_control  tse_lemma_pass_half_seen   u_lemma_pass_half_seen   (.*, .holds());
bind tse_top           tse_environment_bist_mode_static u_environment_bist_mode_static (.*, .holds());
