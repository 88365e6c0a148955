// ----------------------------------------------------------------------
// tse_bank_control.sv      Engine passes and segment bank reads
// ----------------------------------------------------------------------

module tse_bank_control (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_scan_enable,

  input  logic             search_start,

  input  logic [7:0]       half_written,
  input  logic [7:0][31:0] boundary_sample,
  input  logic [7:0]       boundary_valid,
  output logic [7:0]       half_release,

  input  logic             head_valid,
  input  logic [2:0]       head_half,
  input  logic [31:0]      head_start_state,
  input  logic             head_start_idle,
  output logic [3:0]       final_tag,

  input  logic [3:0]       engine_pause,
  output logic [3:0]       segment_start,
  output logic [3:0][31:0] segment_start_state,
  output logic [3:0][31:0] segment_preceding,
  output logic [3:0]       segment_preceding_valid,
  output logic [3:0]       segment_replay,
  output logic [3:0]       segment_pass_tag,

  output logic [3:0]       bank_read_enable,
  output logic [3:0][8:0]  bank_read_address,

  output logic [1:0]       phase,
  output logic [3:0]       read_valid,
  output logic [3:0]       read_first
);

  localparam int         ENGINES     = 4;
  localparam logic [7:0] LAST_OFFSET = 8'd255;

  // ----------------------------------------------------------------------
  // Cycle phase
  // ----------------------------------------------------------------------

  // Sample j is read only in a cycle whose phase is j mod 4, so engine e
  // always reads bank (phase + e) mod 4 and the four engines never meet
  // on one bank.
  logic [1:0] phase_q;
  logic       group_start;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      phase_q <= '0;
    else
      phase_q <= phase_q + 2'd1;
  end

  assign group_start = phase_q == 2'd0;
  assign phase       = phase_q;

  // ----------------------------------------------------------------------
  // Pause from the engines
  // ----------------------------------------------------------------------

  logic [ENGINES-1:0] pause_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      pause_q <= '0;
    else
      pause_q <= engine_pause;
  end

  // ----------------------------------------------------------------------
  // Pass sequencing
  // ----------------------------------------------------------------------

  // Each engine works through its two halves alternately. A pass that
  // starts before its segment reaches the commit point assumes the idle
  // state and is speculative. It becomes final when the dispatcher
  // confirms that state, or is replaced by a replay from the state the
  // dispatcher gives. The half goes back to the writer once the final
  // pass has issued its last read.
  logic [ENGINES-1:0]      pointer_q;
  logic [ENGINES-1:0]      started_q;
  logic [ENGINES-1:0]      speculative_q;
  logic [ENGINES-1:0]      active_q;
  logic [ENGINES-1:0][7:0] offset_q;
  logic [ENGINES-1:0]      tag_q;
  logic [ENGINES-1:0]      recent_start_q;

  logic [ENGINES-1:0][2:0] current_half;
  logic [ENGINES-1:0][2:0] next_half;
  logic [ENGINES-1:0][2:0] start_half;
  logic [ENGINES-1:0]      decided;
  logic [ENGINES-1:0]      next_decided;
  logic [ENGINES-1:0]      pass_decided;
  logic [ENGINES-1:0]      release_now;
  logic [ENGINES-1:0]      start_allowed;
  logic [ENGINES-1:0]      begin_pass;
  logic [ENGINES-1:0]      begin_replay;
  logic [ENGINES-1:0]      start;
  logic [ENGINES-1:0]      confirm;
  logic [ENGINES-1:0]      issue;
  logic [ENGINES-1:0][7:0] issue_offset;
  logic [ENGINES-1:0][2:0] issue_half;

  always_comb begin
    for (int e = 0; e < ENGINES; e++) begin
      current_half[e] = {pointer_q[e], 2'(e)};
      next_half[e]    = {!pointer_q[e], 2'(e)};
      decided[e]      = head_valid && head_half == current_half[e];
      next_decided[e] = head_valid && head_half == next_half[e];

      // The half is released once the final pass has issued its last
      // read, and the next pass may start in the same cycle
      release_now[e] = started_q[e] && !speculative_q[e] && !active_q[e];

      // Passes start on whole groups, at least two groups apart
      start_allowed[e] = group_start && !pause_q[e] && !recent_start_q[e];

      start_half[e]   = release_now[e] ? next_half[e] : current_half[e];
      pass_decided[e] = release_now[e] ? next_decided[e] : decided[e];
      begin_pass[e]   = start_allowed[e] && (!started_q[e] || release_now[e])
                     && half_written[start_half[e]];
      begin_replay[e] = start_allowed[e] && started_q[e] && speculative_q[e]
                     && decided[e] && !head_start_idle;
      start[e]        = begin_pass[e] || begin_replay[e];
      confirm[e]      = started_q[e] && speculative_q[e] && decided[e] && head_start_idle;

      // Reads within a group, and new groups at phase 0 without pause
      issue[e]        = start[e]
                     || (active_q[e] && (offset_q[e][1:0] != 2'd0 || (group_start && !pause_q[e])));
      issue_offset[e] = start[e] ? 8'd0 : offset_q[e];
      issue_half[e]   = start[e] ? start_half[e] : current_half[e];
    end

    half_release = '0;
    for (int e = 0; e < ENGINES; e++) begin
      if (release_now[e])
        half_release[current_half[e]] = 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pointer_q      <= '0;
      started_q      <= '0;
      speculative_q  <= '0;
      active_q       <= '0;
      offset_q       <= '0;
      tag_q          <= '0;
      recent_start_q <= '0;
    end else begin
      for (int e = 0; e < ENGINES; e++) begin
        if (search_start)
          pointer_q[e] <= 1'b0;
        else if (release_now[e])
          pointer_q[e] <= !pointer_q[e];

        if (begin_pass[e])
          started_q[e] <= 1'b1;
        else if (release_now[e])
          started_q[e] <= 1'b0;

        if (begin_pass[e])
          speculative_q[e] <= !pass_decided[e];
        else if (begin_replay[e] || confirm[e])
          speculative_q[e] <= 1'b0;

        if (start[e]) begin
          active_q[e] <= 1'b1;
          offset_q[e] <= 8'd1;
        end else if (issue[e]) begin
          active_q[e] <= offset_q[e] != LAST_OFFSET;
          offset_q[e] <= offset_q[e] + 8'd1;
        end

        if (start[e])
          tag_q[e] <= !tag_q[e];

        if (group_start)
          recent_start_q[e] <= start[e];
      end
    end
  end

  // Tag of the pass that the dispatcher commits for the segment at the
  // commit point. It is the next pass's while that pass is still to start.
  always_comb begin
    for (int e = 0; e < ENGINES; e++)
      final_tag[e] = tag_q[e] ^ (!started_q[e] || (speculative_q[e] && !head_start_idle));
  end

  // ----------------------------------------------------------------------
  // Pass context to the engines
  // ----------------------------------------------------------------------

  logic [ENGINES-1:0]       segment_start_q;
  logic [ENGINES-1:0][31:0] segment_start_state_q;
  logic [ENGINES-1:0][31:0] segment_preceding_q;
  logic [ENGINES-1:0]       segment_preceding_valid_q;
  logic [ENGINES-1:0]       segment_replay_q;
  logic [ENGINES-1:0]       segment_pass_tag_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      segment_start_q <= '0;
    else
      segment_start_q <= start;
  end

  // The context registers load only at pass starts, which need a written
  // half or a started pass, so their clock runs only while a search has
  // one of those. The gate is closed with no search armed.
  logic context_clock_enable;
  logic context_clk;

  assign context_clock_enable = half_written != '0 || started_q != '0 || !rst_n;

  tse_clock_gate u_context_clock_gate (
    .clk         (clk),
    .enable      (context_clock_enable),
    .test_enable (test_scan_enable),
    .gated_clk   (context_clk)
  );

  always_ff @(posedge context_clk or negedge rst_n) begin
    if (!rst_n) begin
      segment_start_state_q     <= '0;
      segment_preceding_q       <= '0;
      segment_preceding_valid_q <= '0;
      segment_replay_q          <= '0;
      segment_pass_tag_q        <= '0;
    end else begin
      for (int e = 0; e < ENGINES; e++) begin
        if (start[e]) begin
          segment_start_state_q[e]     <= begin_replay[e] || pass_decided[e] ? head_start_state : 32'd0;
          segment_preceding_q[e]       <= boundary_sample[issue_half[e]];
          segment_preceding_valid_q[e] <= boundary_valid[issue_half[e]];
          segment_replay_q[e]          <= begin_replay[e];
          segment_pass_tag_q[e]        <= !tag_q[e];
        end
      end
    end
  end

  assign segment_start           = segment_start_q;
  assign segment_start_state     = segment_start_state_q;
  assign segment_preceding       = segment_preceding_q;
  assign segment_preceding_valid = segment_preceding_valid_q;
  assign segment_replay          = segment_replay_q;
  assign segment_pass_tag        = segment_pass_tag_q;

  // ----------------------------------------------------------------------
  // Bank read addresses
  // ----------------------------------------------------------------------

  // Bank b serves engine (b - phase) mod 4 in this cycle. Its address is
  // {h, e, j[7:2]}, which is the half number followed by the group.
  logic [3:0]      read_enable_q;
  logic [3:0][8:0] read_address_q;
  logic [3:0][1:0] bank_engine;

  always_comb begin
    for (int b = 0; b < 4; b++)
      bank_engine[b] = 2'(b) - phase_q;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_enable_q  <= '0;
      read_address_q <= '0;
    end else begin
      for (int b = 0; b < 4; b++) begin
        read_enable_q[b] <= issue[bank_engine[b]];
        if (issue[bank_engine[b]])
          read_address_q[b] <= {issue_half[bank_engine[b]], issue_offset[bank_engine[b]][7:2]};
      end
    end
  end

  assign bank_read_enable  = read_enable_q;
  assign bank_read_address = read_address_q;

  // ----------------------------------------------------------------------
  // Read tracking
  // ----------------------------------------------------------------------

  // Read markers, three cycles to meet the bank output register
  logic [2:0][ENGINES-1:0] valid_pipe_q;
  logic [2:0][ENGINES-1:0] first_pipe_q;
  logic [ENGINES-1:0]      issue_first;

  always_comb begin
    for (int e = 0; e < ENGINES; e++)
      issue_first[e] = issue[e] && issue_offset[e] == 8'd0;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_pipe_q <= '0;
      first_pipe_q <= '0;
    end else begin
      valid_pipe_q <= {valid_pipe_q[1:0], issue};
      first_pipe_q <= {first_pipe_q[1:0], issue_first};
    end
  end

  assign read_valid = valid_pipe_q[2];
  assign read_first = first_pipe_q[2];

  // ----------------------------------------------------------------------
  // Assertions
  // ----------------------------------------------------------------------

  logic [3:0][2:0] bank_requests;

  always_comb begin
    bank_requests = '0;
    for (int e = 0; e < ENGINES; e++) begin
      if (issue[e])
        bank_requests[2'(e) + phase_q] = bank_requests[2'(e) + phase_q] + 3'd1;
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
    end else begin
      for (int e = 0; e < ENGINES; e++) begin
        // Every read keeps its sample in the phase of its offset
        if (issue[e])
          assert (issue_offset[e][1:0] == phase_q);

        // Reads only from a fully written half
        if (issue[e])
          assert (half_written[issue_half[e]]);

        // Every pass start finds the context gate open
        if (start[e])
          assert (context_clock_enable);

        // A pass starts on a group boundary between groups
        if (start[e] && active_q[e])
          assert (offset_q[e][1:0] == 2'd0);

        // Each engine gets its halves alternately, so its other half is
        // never ready ahead of the current one
        if (half_written[next_half[e]])
          assert (started_q[e] || half_written[current_half[e]]);
      end

      // No bank port 1 is read twice in a cycle
      for (int b = 0; b < 4; b++)
        assert (bank_requests[b] <= 3'd1);

      // A search starts with every engine free
      if (search_start)
        assert (started_q == '0 && active_q == '0);
    end
  end

endmodule
