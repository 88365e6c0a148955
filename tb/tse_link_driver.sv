// ----------------------------------------------------------------------
// tse_link_driver.sv      Memory controller model of the trace link
// ----------------------------------------------------------------------

`timescale 1ns / 1ps

module tse_link_driver (
  input  logic         clk,
  input  logic         rst_n,
  output logic         trace_valid,
  input  logic         trace_ready,
  output logic [127:0] trace_data,
  input  logic         trace_request_valid,
  output logic         trace_request_ready,
  input  logic [29:0]  trace_request_beat,
  input  logic [29:0]  trace_request_count
);

  // ----------------------------------------------------------------------
  // Settings and trace store
  // ----------------------------------------------------------------------

  int unsigned gap_percent      = 0;
  int unsigned request_latency  = 0;
  int unsigned latency_spread   = 0;
  int unsigned first_beat_delay = 0;

  bit [31:0]   samples[$];
  longint      first_sample     = 0;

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
  string       failure          = "";

  // ----------------------------------------------------------------------
  // Control from the bench
  // ----------------------------------------------------------------------

  task automatic load(input longint first, ref bit [31:0] trace[$]);
    first_sample = first;
    samples      = trace;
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
    longint position;
    position = index - first_sample;
    if (position < 0 || position >= samples.size()) begin
      note($sformatf("link: beat asks for sample %0d outside the loaded trace", index));
      return 32'hDEAD_BEEF;
    end
    return samples[position];
  endfunction

  function automatic bit [127:0] beat_data(input longint beat);
    return {sample_at(4 * beat + 3), sample_at(4 * beat + 2), sample_at(4 * beat + 1), sample_at(4 * beat)};
  endfunction

  // ----------------------------------------------------------------------
  // Request and beat sequencing
  // ----------------------------------------------------------------------

  int unsigned request_wait = 0;
  int unsigned beat_wait    = 0;
  longint      next_beat    = 0;
  bit          request_seen = 0;
  bit [29:0]   held_beat;
  bit [29:0]   held_count;

  initial begin
    trace_valid         = 0;
    trace_data          = '0;
    trace_request_ready = 0;
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      trace_valid         <= 0;
      trace_request_ready <= 0;
      beats_outstanding    = 0;
      request_seen         = 0;
      request_wait         = 0;
    end else begin
      cycles++;

      // Request acceptance
      if (trace_request_valid && trace_request_ready) begin
        requests++;
        last_request_beat  = trace_request_beat;
        last_request_count = trace_request_count;
        if (beats_outstanding != 0) begin
          note($sformatf("link: new request while %0d beats of the last are outstanding", beats_outstanding));
        end
        beats_outstanding = trace_request_count;
        next_beat         = trace_request_beat;
        beat_wait         = first_beat_delay + ((latency_spread != 0) ? $urandom_range(latency_spread) : 0);
        request_seen      = 0;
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
      if (trace_ready && !trace_valid && beats_outstanding == 0 && !trace_request_valid) begin
        note("link: trace_ready high with no beat of a request outstanding");
      end

      // Next beat, held until accepted
      if (!(trace_valid && !trace_ready)) begin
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
  // Outputs held low during rst_n
  // ----------------------------------------------------------------------

  // A flop whose reset starts low has no falling edge to act on in
  // simulation and clears only at its first clock edge, so the outputs are
  // judged from the second edge of a reset on.
  int unsigned edges_since_reset = 0;
  int unsigned edges_in_reset    = 0;

  always @(posedge clk) begin
    if (!rst_n) begin
      edges_since_reset = 0;
      if (edges_in_reset < 2) begin
        edges_in_reset++;
      end else if (trace_ready === 1'b1 || trace_request_valid === 1'b1) begin
        note("link: trace_ready or trace_request_valid high during rst_n");
      end
    end else if (edges_since_reset < 4) begin
      edges_in_reset = 0;
      edges_since_reset++;
      if (edges_since_reset == 1 && (trace_ready === 1'b1 || trace_request_valid === 1'b1)) begin
        note("link: trace_ready or trace_request_valid high before rst_n is released");
      end
    end
  end

endmodule
