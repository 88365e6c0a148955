// ----------------------------------------------------------------------
// tse_dispatcher.sv      Segment confirmation, replay and ordered commit
// ----------------------------------------------------------------------

module tse_dispatcher (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_scan_enable,

  input  logic             search_start,
  input  logic [23:0]      search_start_segment,
  input  logic [23:0]      search_segment_count,
  input  logic [31:0]      search_start_state,

  output logic             search_running,
  output logic             search_done,
  output logic [1:0]       bank_full,
  output logic             filling_bank,
  output logic [9:0]       bank0_count,
  output logic [9:0]       bank1_count,
  output logic [31:0]      hit_count,
  output logic [31:0]      segment_done_count,
  output logic [31:0]      replay_count,
  output logic [1:0]       event_bank_full,
  output logic             event_done,
  output logic             event_hit,
  output logic             event_replay,
  input  logic [1:0]       index_release,

  input  logic             memory_read_valid,
  input  logic [1:0]       memory_read_select,
  input  logic [8:0]       memory_read_address,
  output logic             memory_read_done,
  output logic [31:0]      memory_read_data,

  input  logic             allocate_valid,
  input  logic [2:0]       allocate_half,
  output logic             head_valid,
  output logic [2:0]       head_half,
  output logic [31:0]      head_start_state,
  output logic             head_start_idle,
  input  logic [3:0]       final_tag,

  input  logic [3:0]       hit_valid,
  input  logic [3:0][33:0] hit_data,
  output logic [3:0]       hit_ready,
  input  logic [3:0]       engine_busy,

  output logic [1:0]       index_write_enable,
  output logic [8:0]       index_write_address,
  output logic [31:0]      index_write_data,
  output logic [1:0]       index_read_enable,
  output logic [8:0]       index_read_address,
  input  logic [1:0][31:0] index_read_data,

  output logic             table_write_enable,
  output logic [7:0]       table_write_address,
  output logic [31:0]      table_write_data,
  output logic             table_read_enable,
  output logic [7:0]       table_read_address,
  input  logic [31:0]      table_read_data
);

  localparam int         ENGINES        = 4;
  localparam int         SEGMENT_SLOTS  = 8;
  localparam int         RECEIVE_SLOTS  = 7;
  localparam logic [2:0] LAST_SLOT      = 3'(RECEIVE_SLOTS - 1);
  localparam logic [3:0] READY_LIMIT    = 4'd3;
  localparam logic [9:0] LAST_ENTRY     = 10'd511;

  // Entry fields
  localparam int         END_BIT        = 33;
  localparam int         TAG_BIT        = 32;

  // ----------------------------------------------------------------------
  // Search state
  // ----------------------------------------------------------------------

  logic        running_q;
  logic        done_q;
  logic [23:0] segments_left_q;
  logic [3:0]  busy_q;
  logic        finish;
  logic        commit_hit;
  logic        commit_end;
  logic        hit_committed_q;
  logic        end_committed_q;

  // Search end after the last commit, with every engine drained
  assign finish = running_q && segments_left_q == 24'd0 && busy_q == '0;

  // Counters take each commit a cycle later, which keeps their carry
  // chains apart from the commit decision.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hit_committed_q <= 1'b0;
      end_committed_q <= 1'b0;
    end else begin
      hit_committed_q <= commit_hit;
      end_committed_q <= commit_end;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running_q       <= 1'b0;
      done_q          <= 1'b0;
      segments_left_q <= '0;
      busy_q          <= '0;
    end else begin
      busy_q <= engine_busy;
      if (search_start) begin
        running_q       <= 1'b1;
        done_q          <= 1'b0;
        segments_left_q <= search_segment_count;
      end else begin
        if (finish) begin
          running_q <= 1'b0;
          done_q    <= 1'b1;
        end
        if (end_committed_q)
          segments_left_q <= segments_left_q - 24'd1;
      end
    end
  end

  assign search_running = running_q;
  assign search_done    = done_q;

  // ----------------------------------------------------------------------
  // Receive buffers
  // ----------------------------------------------------------------------

  // Buffer clock, running during a search and during reset, so that a
  // reset that starts low, with no falling edge, still clears the buffers.
  // The address and data registers of the index bank and checkpoint table
  // writes share it, since they load only with a commit, and a commit
  // comes only while a search runs.
  logic buffer_clock_enable;
  logic buffer_clk;

  assign buffer_clock_enable = running_q || !rst_n;

  tse_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (buffer_clock_enable),
    .test_enable (test_scan_enable),
    .gated_clk   (buffer_clk)
  );

  // An engine sends at most one entry, three cycles after each cycle with
  // hit_ready high. Ready asks for room for four more entries beyond all
  // that is held, the pin register included, so the seven slots never
  // overflow and the pin register always moves on.
  logic [ENGINES-1:0]       entry_valid;
  logic [ENGINES-1:0][33:0] entry;
  logic [ENGINES-1:0]       pop;

  for (genvar e = 0; e < ENGINES; e++) begin : g_receive
    logic                           input_valid_q;
    logic [33:0]                    input_data_q;
    logic [RECEIVE_SLOTS-1:0][33:0] slot_q;
    logic [2:0]                     write_pointer_q;
    logic [2:0]                     read_pointer_q;
    logic [2:0]                     count_q;
    logic                           ready_q;

    logic [3:0]                     held;
    logic [33:0]                    head_slot;

    assign held = 4'(count_q) + 4'(input_valid_q) - 4'(pop[e]);

    always_ff @(posedge buffer_clk or negedge rst_n) begin
      if (!rst_n) begin
        input_valid_q   <= 1'b0;
        input_data_q    <= '0;
        write_pointer_q <= '0;
        read_pointer_q  <= '0;
        count_q         <= '0;
        ready_q         <= 1'b0;
      end else begin
        // Only input_valid_q qualifies the data, so it is taken in every
        // cycle and hit_valid drives one flop instead of 34 enables.
        input_valid_q <= hit_valid[e];
        input_data_q  <= hit_data[e];

        if (input_valid_q)
          write_pointer_q <= write_pointer_q == LAST_SLOT ? 3'd0 : write_pointer_q + 3'd1;
        if (pop[e])
          read_pointer_q <= read_pointer_q == LAST_SLOT ? 3'd0 : read_pointer_q + 3'd1;
        count_q <= count_q + 3'(input_valid_q) - 3'(pop[e]);

        ready_q <= held <= READY_LIMIT;
      end
    end

    always_ff @(posedge buffer_clk or negedge rst_n) begin
      if (!rst_n) begin
        slot_q <= '0;
      end else begin
        for (int i = 0; i < RECEIVE_SLOTS; i++) begin
          if (input_valid_q && write_pointer_q == 3'(i))
            slot_q[i] <= input_data_q;
        end
      end
    end

    always_comb begin
      head_slot = slot_q[0];
      for (int i = 1; i < RECEIVE_SLOTS; i++) begin
        if (read_pointer_q == 3'(i))
          head_slot = slot_q[i];
      end
    end

    assign entry_valid[e] = count_q != 3'd0;
    assign entry[e]       = head_slot;
    assign hit_ready[e]   = ready_q;

    // No receive buffer overflow
    always @(posedge buffer_clk or negedge rst_n) begin
      if (!rst_n) begin
      end else begin
        assert (4'(count_q) + 4'(input_valid_q) <= 4'(RECEIVE_SLOTS));
        if (pop[e])
          assert (count_q != 3'd0);
      end
    end
  end

  // ----------------------------------------------------------------------
  // Segment order and commit point
  // ----------------------------------------------------------------------

  // The writer reports each segment's half in segment order. Only the
  // segment at the commit point has a known start state. It is held apart
  // from the record, because its half can be released and taken again
  // before its last entries are committed.
  logic [SEGMENT_SLOTS-1:0][2:0] order_q;
  logic [2:0]                    order_read_q;
  logic [2:0]                    order_write_q;
  logic [3:0]                    order_count_q;

  logic                          head_valid_q;
  logic                          head_fresh_q;
  logic                          head_tag_q;
  logic [2:0]                    head_half_q;
  logic [23:0]                   head_segment_q;
  logic [31:0]                   start_state_q;
  logic                          start_idle_q;
  logic                          first_head_q;

  logic                          load_head;
  logic [1:0]                    head_engine;

  assign load_head   = running_q && !head_valid_q && order_count_q != 4'd0;
  assign head_engine = head_half_q[1:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      order_q       <= '0;
      order_read_q  <= '0;
      order_write_q <= '0;
      order_count_q <= '0;
    end else if (search_start) begin
      order_read_q  <= '0;
      order_write_q <= '0;
      order_count_q <= '0;
    end else begin
      if (allocate_valid) begin
        order_q[order_write_q] <= allocate_half;
        order_write_q          <= order_write_q + 3'd1;
      end
      if (load_head)
        order_read_q <= order_read_q + 3'd1;
      order_count_q <= order_count_q + 4'(allocate_valid) - 4'(load_head);
    end
  end

  // ----------------------------------------------------------------------
  // Commit
  // ----------------------------------------------------------------------

  // The first cycle of a new commit point only takes its tag. After that
  // one entry of its engine is dropped or committed in each cycle.
  logic            current_valid;
  logic [33:0]     current;
  logic            stale;
  logic            drop;
  logic            bank_open;

  logic            filling_q;
  logic [1:0]      bank_full_q;
  logic [1:0][9:0] bank_count_q;

  assign current_valid = head_valid_q && !head_fresh_q && entry_valid[head_engine];
  assign current       = entry[head_engine];
  assign stale         = current[TAG_BIT] != head_tag_q;
  assign bank_open     = !bank_full_q[filling_q];
  assign drop          = current_valid && stale;
  assign commit_hit    = current_valid && !stale && !current[END_BIT] && bank_open;
  assign commit_end    = current_valid && !stale && current[END_BIT];

  always_comb begin
    pop = '0;
    pop[head_engine] = drop || commit_hit || commit_end;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_valid_q   <= 1'b0;
      head_fresh_q   <= 1'b0;
      head_tag_q     <= 1'b0;
      head_half_q    <= '0;
      head_segment_q <= '0;
      start_state_q  <= '0;
      start_idle_q   <= 1'b1;
      first_head_q   <= 1'b0;
    end else if (search_start) begin
      head_valid_q   <= 1'b0;
      head_fresh_q   <= 1'b0;
      head_segment_q <= search_start_segment;
      start_state_q  <= search_start_state;
      start_idle_q   <= search_start_state == 32'd0;
      first_head_q   <= 1'b1;
    end else begin
      if (load_head) begin
        head_valid_q <= 1'b1;
        head_fresh_q <= 1'b1;
        head_half_q  <= order_q[order_read_q];
        first_head_q <= 1'b0;
      end else if (commit_end) begin
        head_valid_q <= 1'b0;
      end

      if (head_fresh_q) begin
        head_fresh_q <= 1'b0;
        head_tag_q   <= final_tag[head_engine];
      end

      if (commit_end) begin
        start_state_q <= current[31:0];
        start_idle_q  <= current[31:0] == 32'd0;
      end

      // The next commit point is loaded and takes its tag before its
      // number is used
      if (end_committed_q)
        head_segment_q <= head_segment_q + 24'd1;
    end
  end

  assign head_valid       = head_valid_q;
  assign head_half        = head_half_q;
  assign head_start_state = start_state_q;
  assign head_start_idle  = start_idle_q;

  // ----------------------------------------------------------------------
  // Index banks
  // ----------------------------------------------------------------------

  logic       bank_fills;
  logic [1:0] event_bank_full_q;

  assign bank_fills = commit_hit && bank_count_q[filling_q] == LAST_ENTRY;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      filling_q         <= 1'b0;
      bank_full_q       <= '0;
      bank_count_q      <= '0;
      event_bank_full_q <= '0;
    end else if (search_start) begin
      filling_q         <= 1'b0;
      bank_full_q       <= '0;
      bank_count_q      <= '0;
      event_bank_full_q <= '0;
    end else begin
      event_bank_full_q <= '0;

      for (int b = 0; b < 2; b++) begin
        if (index_release[b] && bank_full_q[b]) begin
          bank_full_q[b]  <= 1'b0;
          bank_count_q[b] <= '0;
        end
      end

      if (commit_hit)
        bank_count_q[filling_q] <= bank_count_q[filling_q] + 10'd1;

      if (bank_fills) begin
        bank_full_q[filling_q]       <= 1'b1;
        event_bank_full_q[filling_q] <= 1'b1;
        filling_q                    <= !filling_q;
      end
    end
  end

  assign bank_full       = bank_full_q;
  assign filling_bank    = filling_q;
  assign bank0_count     = bank_count_q[0];
  assign bank1_count     = bank_count_q[1];
  assign event_bank_full = event_bank_full_q;

  // Port 0 writes of the index banks and the checkpoint table
  logic [1:0]  index_write_enable_q;
  logic [8:0]  index_write_address_q;
  logic [31:0] index_write_data_q;
  logic        table_write_enable_q;
  logic [7:0]  table_write_address_q;
  logic [31:0] table_write_data_q;

  // These registers drive the macros' write inputs, and their enables the
  // wrappers' clock gates. They have no reset, so that they change only
  // at clk edges and rst_n leaves every stored word as the last write
  // left it. The reset clears the commit decisions that they follow, so
  // the enables fall at the first clk edge of a reset. The enables run on
  // the free-running clock. The address and data registers load only with
  // a write, so they run on the buffer clock, which passes every edge of
  // a search, the edge of its last commit included.
  always_ff @(posedge clk) begin
    index_write_enable_q[0] <= commit_hit && !filling_q;
    index_write_enable_q[1] <= commit_hit && filling_q;
    table_write_enable_q    <= commit_end;
  end

  always_ff @(posedge buffer_clk) begin
    if (commit_hit) begin
      index_write_address_q <= bank_count_q[filling_q][8:0];
      index_write_data_q    <= {head_segment_q, current[7:0]};
    end
    if (commit_end) begin
      table_write_address_q <= head_segment_q[7:0];
      table_write_data_q    <= current[31:0];
    end
  end

  assign index_write_enable  = index_write_enable_q;
  assign index_write_address = index_write_address_q;
  assign index_write_data    = index_write_data_q;
  assign table_write_enable  = table_write_enable_q;
  assign table_write_address = table_write_address_q;
  assign table_write_data    = table_write_data_q;

  // ----------------------------------------------------------------------
  // Counters and events
  // ----------------------------------------------------------------------

  logic [31:0] hit_count_q;
  logic [31:0] segment_done_count_q;
  logic [31:0] replay_count_q;
  logic        event_done_q;
  logic        count_replay;

  // A segment after the first whose predecessor ended away from idle is
  // counted as a replay, whether or not a speculative pass had started
  assign count_replay = load_head && !first_head_q && !start_idle_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hit_count_q          <= '0;
      segment_done_count_q <= '0;
      replay_count_q       <= '0;
      event_done_q         <= 1'b0;
    end else begin
      event_done_q <= finish;
      if (search_start) begin
        hit_count_q          <= '0;
        segment_done_count_q <= '0;
        replay_count_q       <= '0;
      end else begin
        if (hit_committed_q)
          hit_count_q <= hit_count_q + 32'd1;
        if (end_committed_q)
          segment_done_count_q <= segment_done_count_q + 32'd1;
        if (count_replay)
          replay_count_q <= replay_count_q + 32'd1;
      end
    end
  end

  assign hit_count          = hit_count_q;
  assign segment_done_count = segment_done_count_q;
  assign replay_count       = replay_count_q;
  assign event_replay       = count_replay && !search_start;
  assign event_done         = event_done_q;
  // A hit is written to an index bank in the cycle after its commit
  assign event_hit          = hit_committed_q;

  // ----------------------------------------------------------------------
  // Host reads
  // ----------------------------------------------------------------------

  // The macros return undefined data for a read and a write of one word in
  // the same cycle, so such a read waits one cycle and then returns the
  // word just written.
  logic        read_pending_q;
  logic [1:0]  read_select_q;
  logic [8:0]  read_address_q;
  logic [1:0]  index_read_enable_q;
  logic        table_read_enable_q;
  logic [2:0]  read_pipe_q;

  logic        read_table;
  logic        write_conflict;
  logic        issue_read;

  assign read_table     = read_select_q[1];
  assign write_conflict = read_table
                        ? commit_end && head_segment_q[7:0] == read_address_q[7:0]
                        : commit_hit && filling_q == read_select_q[0]
                          && bank_count_q[filling_q][8:0] == read_address_q;
  assign issue_read     = read_pending_q && !write_conflict;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending_q <= 1'b0;
      read_select_q  <= '0;
      read_address_q <= '0;
      read_pipe_q    <= '0;
    end else begin
      if (memory_read_valid) begin
        read_pending_q <= 1'b1;
        read_select_q  <= memory_read_select;
        read_address_q <= memory_read_address;
      end else if (issue_read) begin
        read_pending_q <= 1'b0;
      end

      read_pipe_q <= {read_pipe_q[1:0], issue_read};
    end
  end

  // The read enables open the wrappers' clock gates, so they too have no
  // reset and change only at clk edges. The reset clears the pending
  // request that they follow.
  always_ff @(posedge clk) begin
    index_read_enable_q[0] <= issue_read && !read_table && !read_select_q[0];
    index_read_enable_q[1] <= issue_read && !read_table && read_select_q[0];
    table_read_enable_q    <= issue_read && read_table;
  end

  // The request registers hold the address until the data returns
  assign index_read_enable  = index_read_enable_q;
  assign index_read_address = read_address_q;
  assign table_read_enable  = table_read_enable_q;
  assign table_read_address = read_address_q[7:0];

  assign memory_read_done = read_pipe_q[2];
  assign memory_read_data = read_table ? table_read_data : index_read_data[read_select_q[0]];

  // ----------------------------------------------------------------------
  // Assertions
  // ----------------------------------------------------------------------

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
    end else begin
      // The order record never overflows
      if (allocate_valid)
        assert (order_count_q != 4'(SEGMENT_SLOTS));

      // No segment is committed beyond the search
      if (commit_end)
        assert (segments_left_q != 24'd0);

      // The commit point is reported only while a search runs
      if (head_valid_q)
        assert (running_q);

      // Every write's address and data reach their registers through an
      // open buffer clock gate
      if (commit_hit || commit_end)
        assert (buffer_clock_enable);
    end
  end

endmodule
