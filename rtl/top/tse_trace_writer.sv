// ----------------------------------------------------------------------
// tse_trace_writer.sv      Trace link into the segment banks
// ----------------------------------------------------------------------

module tse_trace_writer (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_scan_enable,

  input  logic             search_start,
  input  logic [23:0]      search_start_segment,
  input  logic [23:0]      search_segment_count,

  input  logic             trace_valid,
  output logic             trace_ready,
  input  logic [127:0]     trace_data,
  output logic             trace_request_valid,
  input  logic             trace_request_ready,
  output logic [29:0]      trace_request_beat,
  output logic [29:0]      trace_request_count,
  output logic             trace_cancel_valid,
  input  logic             trace_cancel_ready,

  output logic             bank_write_enable,
  output logic [8:0]       bank_write_address,
  output logic [3:0][31:0] bank_write_data,

  output logic [7:0]       half_written,
  output logic [7:0][31:0] boundary_sample,
  output logic [7:0]       boundary_valid,
  input  logic [7:0]       half_release,

  output logic             allocate_valid,
  output logic [2:0]       allocate_half
);

  // A half is numbered {h, e}, with the ping-pong half in bit 2 and the
  // owning engine in bits 1:0.
  localparam int          HALVES      = 8;
  localparam logic [5:0]  LAST_BEAT   = 6'd63;
  localparam logic [3:0]  ALL_HALVES  = 4'd8;

  // ----------------------------------------------------------------------
  // Cancel after reset
  // ----------------------------------------------------------------------

  // The controller may still owe beats of a request from before rst_n.
  // Every reset is therefore followed by one cancel, and the link takes
  // no beat and issues no request until the controller has accepted it.
  logic cancel_valid_q;
  logic cancel_done_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cancel_valid_q <= 1'b0;
      cancel_done_q  <= 1'b0;
    end else begin
      cancel_valid_q <= cancel_valid_q ? !trace_cancel_ready : !cancel_done_q;
      cancel_done_q  <= cancel_done_q || (cancel_valid_q && trace_cancel_ready);
    end
  end

  assign trace_cancel_valid = cancel_valid_q;

  // ----------------------------------------------------------------------
  // Read request
  // ----------------------------------------------------------------------

  logic        resume;
  logic [29:0] request_beat;
  logic [29:0] request_count;

  assign resume        = search_start_segment != 24'd0;
  assign request_beat  = resume ? {search_start_segment, 6'd0} - 30'd1 : 30'd0;
  assign request_count = {search_segment_count, 6'd0} + 30'(resume);

  logic        request_valid_q;
  logic [29:0] request_beat_q;
  logic [29:0] request_count_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_valid_q <= 1'b0;
      request_beat_q  <= '0;
      request_count_q <= '0;
    end else if (search_start) begin
      request_valid_q <= 1'b1;
      request_beat_q  <= request_beat;
      request_count_q <= request_count;
    end else if (trace_request_ready && cancel_done_q) begin
      request_valid_q <= 1'b0;
    end
  end

  // A search started during the cancel holds its request until it is done
  assign trace_request_valid = request_valid_q && cancel_done_q;
  assign trace_request_beat  = request_beat_q;
  assign trace_request_count = request_count_q;

  // ----------------------------------------------------------------------
  // Beat acceptance
  // ----------------------------------------------------------------------

  logic             ready_q;
  logic             link_active_q;
  logic [29:0]      beats_left_q;
  logic             last_beat_left_q;
  logic             preamble_q;
  logic [5:0]       beat_q;
  logic [2:0]       half_q;
  logic             write_enable_q;
  logic [8:0]       write_address_q;
  logic [3:0][31:0] write_data_q;
  logic             write_last_q;

  logic             ready;
  logic             accept;
  logic             data_beat;
  logic             segment_first;
  logic             segment_last;
  logic [2:0]       write_half;

  assign ready         = ready_q && cancel_done_q;

  // Link clock
  // The link state, the bank address and data and the boundary samples
  // load only at a search start or with an accepted beat, which needs
  // ready_q, so their clock runs only then. The gate is closed with no
  // search armed.
  logic link_clock_enable;
  logic link_clk;

  assign link_clock_enable = ready_q || search_start || !rst_n;

  tse_clock_gate u_link_clock_gate (
    .clk         (clk),
    .enable      (link_clock_enable),
    .test_enable (test_scan_enable),
    .gated_clk   (link_clk)
  );

  // The first beat of a resumed search carries only the preceding sample
  assign accept        = trace_valid && ready;
  assign data_beat     = accept && !preamble_q;
  assign segment_first = data_beat && beat_q == 6'd0;
  assign segment_last  = data_beat && beat_q == LAST_BEAT;

  // ----------------------------------------------------------------------
  // Free halves
  // ----------------------------------------------------------------------

  // Only the engine of the segment at the commit point releases a half, so
  // there is at most one release in a cycle.
  logic [HALVES-1:0][2:0] free_list_q;
  logic [3:0]             free_count_q;
  logic [HALVES-1:0]      written_q;

  logic                   release_any;
  logic [2:0]             release_half;
  logic                   opens_segment;
  logic                   pop;
  logic [3:0]             count_kept;
  logic [3:0]             count_popped;
  logic [3:0]             free_count_next;
  logic [HALVES-1:0][2:0] list_kept;
  logic [HALVES-1:0][2:0] list_popped;
  logic [HALVES-1:0][2:0] free_list_next;

  always_comb begin
    release_half = 3'd0;
    for (int i = 0; i < HALVES; i++) begin
      if (half_release[i])
        release_half = 3'(i);
    end
  end

  assign release_any   = half_release != '0;
  assign opens_segment = !preamble_q && beat_q == 6'd0;
  assign pop           = segment_first;
  assign write_half    = beat_q == 6'd0 ? free_list_q[0] : half_q;

  // Both outcomes are built from registers, and the late trace_valid only
  // chooses between them.
  assign count_kept   = free_count_q + 4'(release_any);
  assign count_popped = free_count_q - 4'd1 + 4'(release_any);

  always_comb begin
    for (int i = 0; i < HALVES; i++) begin
      list_kept[i] = free_list_q[i];
      if (i < HALVES - 1)
        list_popped[i] = free_list_q[i + 1];
      else
        list_popped[i] = free_list_q[i];
      if (release_any && free_count_q == 4'(i))
        list_kept[i] = release_half;
      if (release_any && free_count_q == 4'(i + 1))
        list_popped[i] = release_half;
    end
  end

  assign free_list_next  = pop ? list_popped : list_kept;
  assign free_count_next = pop ? count_popped : count_kept;

  // Every search begins with the halves in the order e0h0 to e3h0, then
  // e0h1 to e3h1, so that each engine takes its two halves alternately.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < HALVES; i++)
        free_list_q[i] <= 3'(i);
      free_count_q <= ALL_HALVES;
    end else if (search_start) begin
      for (int i = 0; i < HALVES; i++)
        free_list_q[i] <= 3'(i);
      free_count_q <= ALL_HALVES;
    end else begin
      free_list_q  <= free_list_next;
      free_count_q <= free_count_next;
    end
  end

  // Written flags
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      written_q <= '0;
    end else begin
      for (int i = 0; i < HALVES; i++) begin
        if (half_release[i])
          written_q[i] <= 1'b0;
        else if (write_enable_q && write_last_q && write_address_q[8:6] == 3'(i))
          written_q[i] <= 1'b1;
      end
    end
  end

  assign half_written = written_q;

  // ----------------------------------------------------------------------
  // Link state
  // ----------------------------------------------------------------------

  always_ff @(posedge link_clk or negedge rst_n) begin
    if (!rst_n) begin
      link_active_q    <= 1'b0;
      beats_left_q     <= '0;
      last_beat_left_q <= 1'b0;
      preamble_q       <= 1'b0;
      beat_q           <= '0;
      half_q           <= '0;
    end else if (search_start) begin
      link_active_q    <= 1'b1;
      beats_left_q     <= request_count;
      last_beat_left_q <= 1'b0;
      preamble_q       <= resume;
      beat_q           <= '0;
    end else if (accept) begin
      link_active_q    <= !last_beat_left_q;
      beats_left_q     <= beats_left_q - 30'd1;
      last_beat_left_q <= beats_left_q == 30'd2;
      preamble_q       <= 1'b0;
      beat_q           <= beat_q + 6'(!preamble_q);
      if (segment_first)
        half_q <= write_half;
    end
  end

  // Ready is registered, so it looks one beat ahead: a beat that would
  // open a segment is refused while no half is free.
  logic ready_taken;
  logic ready_idle;
  logic ready_start;
  logic next_opens_segment;

  assign next_opens_segment = preamble_q || beat_q == LAST_BEAT;
  assign ready_taken        = !last_beat_left_q
                           && (!next_opens_segment || (opens_segment ? count_popped : count_kept) != 4'd0);
  assign ready_idle         = link_active_q && (!opens_segment || count_kept != 4'd0);
  assign ready_start        = resume || count_kept != 4'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      ready_q <= 1'b0;
    else if (search_start)
      ready_q <= ready_start;
    else if (accept)
      ready_q <= ready_taken;
    else
      ready_q <= ready_idle;
  end

  assign trace_ready = ready;

  // ----------------------------------------------------------------------
  // Bank writes
  // ----------------------------------------------------------------------

  // Bank b takes sample (b - e) mod 4 of the beat
  logic [3:0][31:0] beat_samples;
  logic [3:0][31:0] rotated;
  logic [1:0]       write_engine;

  assign beat_samples = trace_data;
  assign write_engine = write_half[1:0];

  always_comb begin
    for (int b = 0; b < 4; b++)
      rotated[b] = beat_samples[2'(b) - write_engine];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_enable_q <= 1'b0;
      write_last_q   <= 1'b0;
    end else begin
      write_enable_q <= data_beat;
      write_last_q   <= segment_last;
    end
  end

  always_ff @(posedge link_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_address_q <= '0;
      write_data_q    <= '0;
    end else begin
      if (data_beat)
        write_address_q <= {write_half, beat_q};

      // The banks ignore the data without a write, so it is taken in every
      // cycle of the link clock and the late trace_valid enables no data
      // flop.
      write_data_q <= rotated;
    end
  end

  assign bank_write_enable  = write_enable_q;
  assign bank_write_address = write_address_q;
  assign bank_write_data    = write_data_q;

  // ----------------------------------------------------------------------
  // Boundary samples
  // ----------------------------------------------------------------------

  // Preceding sample of the next segment
  logic             preceding_valid_q;
  logic [31:0]      preceding_q;
  logic [7:0]       boundary_valid_q;
  logic [7:0][31:0] boundary_q;

  always_ff @(posedge link_clk or negedge rst_n) begin
    if (!rst_n) begin
      preceding_valid_q <= 1'b0;
      preceding_q       <= '0;
    end else if (search_start) begin
      preceding_valid_q <= 1'b0;
    end else if (accept && (preamble_q || beat_q == LAST_BEAT)) begin
      preceding_valid_q <= 1'b1;
      preceding_q       <= beat_samples[3];
    end
  end

  always_ff @(posedge link_clk or negedge rst_n) begin
    if (!rst_n) begin
      boundary_valid_q <= '0;
      boundary_q       <= '0;
    end else begin
      for (int i = 0; i < HALVES; i++) begin
        if (segment_first && write_half == 3'(i)) begin
          boundary_valid_q[i] <= preceding_valid_q;
          boundary_q[i]       <= preceding_q;
        end
      end
    end
  end

  assign boundary_sample = boundary_q;
  assign boundary_valid  = boundary_valid_q;

  // ----------------------------------------------------------------------
  // Allocation record for the dispatcher
  // ----------------------------------------------------------------------

  logic       allocate_valid_q;
  logic [2:0] allocate_half_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      allocate_valid_q <= 1'b0;
      allocate_half_q  <= '0;
    end else begin
      allocate_valid_q <= segment_first;
      if (segment_first)
        allocate_half_q <= write_half;
    end
  end

  assign allocate_valid = allocate_valid_q;
  assign allocate_half  = allocate_half_q;

  // ----------------------------------------------------------------------
  // Assertions
  // ----------------------------------------------------------------------

  // A half is busy from its first beat to its release. After its last beat
  // that is exactly the time its written flag is set.
  logic release_listed;

  always_comb begin
    release_listed = 1'b0;
    for (int i = 0; i < HALVES; i++) begin
      if (4'(i) < free_count_q && free_list_q[i] == release_half)
        release_listed = 1'b1;
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
    end else begin
      // No busy half is written
      if (pop)
        assert (free_count_q != 4'd0 && !written_q[write_half]);
      if (data_beat)
        assert (!written_q[write_half]);

      // Every accepted beat finds the link gate open
      if (accept)
        assert (link_clock_enable);

      // Releases name one busy half at a time
      assert ($onehot0(half_release));
      if (release_any)
        assert (written_q[release_half] && !release_listed);

      // A search starts with every half free
      if (search_start)
        assert (free_count_q == ALL_HALVES && written_q == '0);
    end
  end

endmodule
