// ----------------------------------------------------------------------
// tse_link_driver.sv      Memory controller model of the trace link
// ----------------------------------------------------------------------

`timescale 1ns / 1ps

module tse_link_driver (
  input  logic         clk,
  input  logic         controller_rst_n,
  input  logic         rst_n,
  output logic         trace_valid,
  input  logic         trace_ready,
  output logic [127:0] trace_data,
  input  logic         trace_request_valid,
  output logic         trace_request_ready,
  input  logic [29:0]  trace_request_beat,
  input  logic [29:0]  trace_request_count,
  input  logic         trace_cancel_valid,
  output logic         trace_cancel_ready
);

  // ----------------------------------------------------------------------
  // Settings and trace store
  // ----------------------------------------------------------------------

  int unsigned gap_percent         = 0;
  int unsigned request_latency     = 0;
  int unsigned latency_spread      = 0;
  int unsigned first_beat_delay    = 0;
  int unsigned cancel_latency      = 0;
  int unsigned cancel_spread       = 8;

  // A controller whose read port is reset with rst_n owes nothing and may
  // hold trace_cancel_ready high. In test mode the reset synchronizers pass
  // the pin, so the cancel then rises earlier than its stated edge.
  bit          cancel_ready_tied   = 0;
  bit          cancel_edge_checked = 1;

  // The store keeps every trace ever loaded, as the memory behind a real
  // controller does, so that beats still owed to an old request return
  // that request's samples.
  bit [31:0]   memory [longint];

  // ----------------------------------------------------------------------
  // Record of the link
  // ----------------------------------------------------------------------

  int          requests         = 0;
  bit [29:0]   last_request_beat;
  bit [29:0]   last_request_count;
  longint      beats_accepted   = 0;
  longint      beats_outstanding = 0;
  realtime     first_beat_time;
  realtime     last_beat_time;
  longint      stall_cycles     = 0;
  longint      cycles           = 0;
  int          cancels          = 0;
  longint      dropped_beats    = 0;
  bit          cancel_owed      = 0;
  int          request_edge     = 0;
  string       failure          = "";

  // ----------------------------------------------------------------------
  // Control from the bench
  // ----------------------------------------------------------------------

  task automatic load(input longint first, ref bit [31:0] trace[$]);
    foreach (trace[i]) begin
      memory[first + i] = trace[i];
    end
  endtask

  function automatic void clear_record();
    requests       = 0;
    beats_accepted = 0;
    stall_cycles   = 0;
  endfunction

  function automatic void note(input string text);
    if (failure == "") begin
      failure = text;
    end
  endfunction

  function automatic bit [31:0] sample_at(input longint index);
    if (!memory.exists(index)) begin
      note($sformatf("link: beat asks for sample %0d, which no trace holds", index));
      return 32'hDEAD_BEEF;
    end
    return memory[index];
  endfunction

  function automatic bit [127:0] beat_data(input longint beat);
    return {sample_at(4 * beat + 3), sample_at(4 * beat + 2), sample_at(4 * beat + 1), sample_at(4 * beat)};
  endfunction

  // ----------------------------------------------------------------------
  // Request, beat and cancel sequencing
  // ----------------------------------------------------------------------

  int unsigned request_wait   = 0;
  int unsigned beat_wait      = 0;
  int unsigned cancel_wait    = 0;
  longint      next_beat      = 0;
  bit          request_seen   = 0;
  bit          cancel_seen    = 0;
  bit [29:0]   held_beat;
  bit [29:0]   held_count;

  // Requests taken while beats of an earlier one are owed, served in order
  longint      queued_beat  [$];
  longint      queued_count [$];

  initial begin
    trace_valid         = 0;
    trace_data          = '0;
    trace_request_ready = 0;
    trace_cancel_ready  = 0;
  end

  // The controller has its own reset and keeps whatever it owes across
  // rst_n. It sees rst_n only as a withdrawn request.
  always @(posedge clk or negedge controller_rst_n) begin
    if (!controller_rst_n) begin
      trace_valid         <= 0;
      trace_request_ready <= 0;
      trace_cancel_ready  <= 0;
      beats_outstanding    = 0;
      request_seen         = 0;
      request_wait         = 0;
      cancel_seen          = 0;
      queued_beat          = {};
      queued_count         = {};
    end else begin
      cycles++;

      // Beat acceptance
      if (trace_valid && trace_ready) begin
        if (beats_accepted == 0) begin
          first_beat_time = $realtime;
        end
        last_beat_time = $realtime;
        beats_accepted++;
        beats_outstanding--;
        next_beat++;
      end else if (trace_valid) begin
        stall_cycles++;
      end
      if (beats_outstanding == 0 && queued_count.size() != 0) begin
        beats_outstanding = queued_count.pop_front();
        next_beat         = queued_beat.pop_front();
      end
      if (trace_ready && !trace_valid && beats_outstanding == 0 && !trace_request_valid && !cancel_owed) begin
        note("link: trace_ready high with no beat of a request outstanding");
      end

      // Cancel: drop every owed beat, then acknowledge
      if (cancel_ready_tied) begin
        if (trace_cancel_valid === 1'b1 && (beats_outstanding != 0 || queued_count.size() != 0)) begin
          note("link: cancel accepted by a tied trace_cancel_ready while beats are owed");
        end
        if (trace_cancel_valid === 1'b1 && trace_cancel_ready) begin
          cancels++;
        end
        trace_cancel_ready <= 1;
      end else if (trace_cancel_valid === 1'b1 && trace_cancel_ready) begin
        cancels++;
        cancel_seen         = 0;
        trace_cancel_ready <= 0;
      end else if (trace_cancel_valid === 1'b1) begin
        if (!cancel_seen) begin
          cancel_seen    = 1;
          dropped_beats += beats_outstanding;
          foreach (queued_count[i]) begin
            dropped_beats += queued_count[i];
          end
          beats_outstanding = 0;
          queued_beat       = {};
          queued_count      = {};
          trace_valid      <= 0;
          trace_data       <= '0;
          cancel_wait       = cancel_latency + ((cancel_spread != 0) ? $urandom_range(cancel_spread) : 0);
        end
        if (cancel_wait == 0) begin
          trace_cancel_ready <= 1;
        end else begin
          cancel_wait--;
        end
      end else begin
        if (cancel_seen && rst_n) begin
          note("link: trace_cancel_valid withdrawn before it was accepted");
        end
        cancel_seen         = 0;
        trace_cancel_ready <= 0;
      end

      // Request acceptance
      if (!rst_n) begin
        request_seen         = 0;
        trace_request_ready <= 0;
      end else if (trace_request_valid && trace_request_ready) begin
        requests++;
        last_request_beat  = trace_request_beat;
        last_request_count = trace_request_count;
        if (beats_outstanding != 0) begin
          note($sformatf("link: new request while %0d beats of an earlier one are owed", beats_outstanding));
          queued_beat.push_back(trace_request_beat);
          queued_count.push_back(trace_request_count);
        end else begin
          beats_outstanding = trace_request_count;
          next_beat         = trace_request_beat;
          beat_wait         = first_beat_delay + ((latency_spread != 0) ? $urandom_range(latency_spread) : 0);
        end
        request_seen         = 0;
        trace_request_ready <= 0;
      end else if (trace_request_valid) begin
        if (request_seen && (trace_request_beat != held_beat || trace_request_count != held_count)) begin
          note("link: request changed before it was accepted");
        end
        if (!request_seen) begin
          request_seen = 1;
          held_beat    = trace_request_beat;
          held_count   = trace_request_count;
          request_wait = request_latency + ((latency_spread != 0) ? $urandom_range(latency_spread) : 0);
        end
        if (request_wait == 0) begin
          trace_request_ready <= 1;
        end else begin
          request_wait--;
        end
      end else begin
        if (request_seen) begin
          note("link: request withdrawn before it was accepted");
        end
        request_seen = 0;
        trace_request_ready <= 0;
      end

      // Next beat, held until accepted
      if (!(trace_valid && !trace_ready) && !cancel_seen) begin
        if (beats_outstanding > 0 && beat_wait == 0 && !(gap_percent != 0 && $urandom_range(99) < gap_percent)) begin
          trace_valid <= 1;
          trace_data  <= beat_data(next_beat);
        end else begin
          trace_valid <= 0;
          trace_data  <= '0;
          if (beat_wait != 0) begin
            beat_wait--;
          end
        end
      end
    end
  end

  // ----------------------------------------------------------------------
  // Outputs from rst_n until the cancel
  // ----------------------------------------------------------------------

  // Every rst_n owes one cancel. During the reset every trace_ output is
  // low. The cancel rises at the third clk edge after the release, or the
  // fourth where the release falls in the setup window of the first, and
  // until it is accepted the top refuses beats and raises no request.
  // After the acceptance it stays low until the next rst_n. A flop whose
  // reset starts low has no falling edge to act on in simulation and clears
  // only at its first clock edge, so the outputs are judged from the third
  // edge of a reset.
  int unsigned edges_in_reset     = 0;
  int unsigned release_edges      = 0;
  int          first_cancel_edge  = 0;
  int          edges_since_cancel = 0;
  bit          cancel_accepted    = 0;
  bit          judged;

  always @(posedge clk) begin
    if (!rst_n) begin
      judged             = edges_in_reset >= 2;
      cancel_owed        = 1;
      cancel_accepted    = 0;
      release_edges      = 0;
      first_cancel_edge  = 0;
      edges_since_cancel = 0;
      if (!judged) begin
        edges_in_reset++;
      end
      if (judged && (trace_ready === 1'b1 || trace_request_valid === 1'b1 || trace_cancel_valid === 1'b1
                     || trace_request_beat !== '0 || trace_request_count !== '0)) begin
        note("link: a trace_ output not low during rst_n");
      end
    end else begin
      judged         = 1;
      edges_in_reset = 0;
      if (release_edges < 8) begin
        release_edges++;
      end
      if (cancel_owed && (trace_ready === 1'b1 || trace_request_valid === 1'b1)) begin
        note($sformatf("link: %s high after rst_n, before its cancel was accepted",
                       (trace_ready === 1'b1) ? "trace_ready" : "trace_request_valid"));
      end
      if (trace_cancel_valid === 1'bx) begin
        note("link: trace_cancel_valid unknown after rst_n");
      end
      if (trace_cancel_valid === 1'b1 && first_cancel_edge == 0) begin
        first_cancel_edge = release_edges;
        if (cancel_edge_checked && (release_edges < 4 || release_edges > 5)) begin
          note($sformatf("link: trace_cancel_valid rose at clk edge %0d after rst_n rose, not the third or fourth",
                         release_edges - 1));
        end
      end
      if (cancel_edge_checked && cancel_owed && first_cancel_edge == 0 && release_edges > 5) begin
        note("link: trace_cancel_valid not raised by the fourth clk edge after rst_n rose");
      end
      if (cancel_accepted && trace_cancel_valid === 1'b1) begin
        note("link: trace_cancel_valid high again after its acceptance, with no rst_n");
      end

      // Edges from the acceptance to the first request seen
      if (cancel_accepted && request_edge == 0) begin
        edges_since_cancel++;
        if (trace_request_valid === 1'b1) begin
          request_edge = edges_since_cancel;
        end
      end
      if (trace_cancel_valid === 1'b1 && trace_cancel_ready && controller_rst_n) begin
        cancel_owed     = 0;
        cancel_accepted = 1;
        request_edge    = 0;
      end
    end
  end

endmodule
