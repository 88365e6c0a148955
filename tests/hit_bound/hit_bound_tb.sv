// ----------------------------------------------------------------------
// hit_bound_tb.sv      Link rate and DONE timing under dense hits
// ----------------------------------------------------------------------

`timescale 1ns / 1ps

module hit_bound_tb;

  import tse_reference_model::*;

  // ----------------------------------------------------------------------
  // Register map
  // ----------------------------------------------------------------------

  localparam bit [15:0] CONTROL_ADDRESS          = 16'h0001;
  localparam bit [15:0] STATUS_ADDRESS           = 16'h0002;
  localparam bit [15:0] START_SEGMENT_ADDRESS    = 16'h0003;
  localparam bit [15:0] SEGMENT_COUNT_ADDRESS    = 16'h0004;
  localparam bit [15:0] START_STATE_ADDRESS      = 16'h0005;
  localparam bit [15:0] INDEX_RELEASE_ADDRESS    = 16'h0006;
  localparam bit [15:0] INDEX_COUNT_ADDRESS      = 16'h0007;
  localparam bit [15:0] INTERRUPT_STATUS_ADDRESS = 16'h0008;
  localparam bit [15:0] INTERRUPT_ENABLE_ADDRESS = 16'h0009;
  localparam bit [15:0] HIT_COUNT_ADDRESS        = 16'h000A;
  localparam bit [15:0] SEGMENT_DONE_ADDRESS     = 16'h000B;
  localparam bit [15:0] REPLAY_COUNT_ADDRESS     = 16'h000C;
  localparam bit [15:0] CONFIG_BASE              = 16'h0100;
  localparam bit [15:0] INDEX_BASE               = 16'h1000;
  localparam bit [15:0] TABLE_BASE               = 16'h2000;

  // ----------------------------------------------------------------------
  // Timing of DONE
  // ----------------------------------------------------------------------

  // The clk domain leaves reset at the second edge after rst_n rises, and
  // DONE falls on the edges 4k + 1 after that one.
  localparam int DONE_DISTANCE = 270;
  localparam int RELEASE_EDGE  = 2;
  localparam int READ_GROUP    = 4;

  // A 24-segment search takes some 1,100 host_clk cycles at 12 ns
  localparam int INTERRUPT_LIMIT = 5000;

  // ----------------------------------------------------------------------
  // Clocks and resets
  // ----------------------------------------------------------------------

  real  clk_period   = 10.0;
  real  host_period  = 20.0;
  real  host_phase   = 7.0;

  logic clk              = 0;
  logic host_clk         = 0;
  logic rst_n            = 1;
  logic host_rst_n       = 1;
  logic controller_rst_n = 0;

  // ----------------------------------------------------------------------
  // Design and drivers
  // ----------------------------------------------------------------------

  logic         trace_valid;
  logic         trace_ready;
  logic [127:0] trace_data;
  logic         trace_request_valid;
  logic         trace_request_ready;
  logic [29:0]  trace_request_beat;
  logic [29:0]  trace_request_count;
  logic         trace_cancel_valid;
  logic         trace_cancel_ready;
  logic         reg_request;
  logic         reg_write;
  logic [15:0]  reg_address;
  logic [31:0]  reg_write_data;
  logic         reg_acknowledge;
  logic [31:0]  reg_read_data;
  logic         reg_interrupt;

  tse_top dut (
    .clk                 (clk),
    .rst_n               (rst_n),
    .host_clk            (host_clk),
    .host_rst_n          (host_rst_n),
    .trace_valid         (trace_valid),
    .trace_ready         (trace_ready),
    .trace_data          (trace_data),
    .trace_request_valid (trace_request_valid),
    .trace_request_ready (trace_request_ready),
    .trace_request_beat  (trace_request_beat),
    .trace_request_count (trace_request_count),
    .trace_cancel_valid  (trace_cancel_valid),
    .trace_cancel_ready  (trace_cancel_ready),
    .reg_request         (reg_request),
    .reg_write           (reg_write),
    .reg_address         (reg_address),
    .reg_write_data      (reg_write_data),
    .reg_acknowledge     (reg_acknowledge),
    .reg_read_data       (reg_read_data),
    .reg_interrupt       (reg_interrupt),
    .test_mode           (1'b0),
    .test_scan_enable    (1'b0),
    .test_scan_in        (40'd0),
    .test_scan_out       (),
    .test_bist_mode      (1'b0),
    .test_bist_done      (),
    .test_bist_fail      ()
  );

  tse_link_driver link (
    .clk                 (clk),
    .controller_rst_n    (controller_rst_n),
    .rst_n               (rst_n),
    .trace_valid         (trace_valid),
    .trace_ready         (trace_ready),
    .trace_data          (trace_data),
    .trace_request_valid (trace_request_valid),
    .trace_request_ready (trace_request_ready),
    .trace_request_beat  (trace_request_beat),
    .trace_request_count (trace_request_count),
    .trace_cancel_valid  (trace_cancel_valid),
    .trace_cancel_ready  (trace_cancel_ready)
  );

  tse_host_driver host (
    .host_clk            (host_clk),
    .host_rst_n          (host_rst_n),
    .rst_n               (rst_n),
    .reg_request         (reg_request),
    .reg_write           (reg_write),
    .reg_address         (reg_address),
    .reg_write_data      (reg_write_data),
    .reg_acknowledge     (reg_acknowledge),
    .reg_read_data       (reg_read_data),
    .reg_interrupt       (reg_interrupt)
  );

  // ----------------------------------------------------------------------
  // Edge count
  // ----------------------------------------------------------------------

  // clk edges from the release of rst_n, the first counted as 1, and the
  // edge that accepts each beat
  string   test_name      = "early";
  bit      released       = 0;
  longint  clk_edges      = 0;
  realtime first_edge_time;
  longint  last_beat_edge = 0;

  always @(posedge clk) begin
    if (released) begin
      clk_edges++;
      if (clk_edges == 1) begin
        first_edge_time = $realtime;
      end
      if (trace_valid === 1'b1 && trace_ready === 1'b1) begin
        last_beat_edge = clk_edges;
      end
    end
  end

  // ----------------------------------------------------------------------
  // Bench procedures
  // ----------------------------------------------------------------------

  // Static methods of a class, as in the top-level testbench, so that the
  // simulator builds each task once.
  class bench;

    // Release 5.046 of Verilator can drop an assignment made before a
    // suspending call inside a branch or loop. A call to this recursive
    // function at the top of a task turns that optimization off.
    static function automatic int keep_assignments(input int depth);
      return (depth > 0) ? keep_assignments(depth - 1) : 0;
    endfunction

    static task automatic fail(input string text);
      void'(keep_assignments(0));
      $display("BENCH FAIL test=%s at %0t ps: %s", test_name, $time, text);
      $finish;
    endtask

    static function automatic string hex(input bit [31:0] value);
      return $sformatf("0x%08h", value);
    endfunction

    // Register access
    static task automatic read_register(input bit [15:0] address, output bit [31:0] data);
      void'(keep_assignments(0));
      host.read(address, data);
      if (host.failure != "") begin
        fail(host.failure);
      end
    endtask

    static task automatic write_register(input bit [15:0] address, input bit [31:0] data);
      void'(keep_assignments(0));
      host.write(address, data);
      if (host.failure != "") begin
        fail(host.failure);
      end
    endtask

    static task automatic expect_register(input bit [15:0] address, input bit [31:0] value, input string what);
      bit [31:0] data;
      void'(keep_assignments(0));
      read_register(address, data);
      if (data !== value) begin
        fail($sformatf("%s: read 0x%04h gave %s, expected %s", what, address, hex(data), hex(value)));
      end
    endtask

    // ----------------------------------------------------------------------
    // Configuration
    // ----------------------------------------------------------------------

    // Comparator 0 matches 0xA5 in byte 0 and level 0 is the last level,
    // so every match is a hit and the sequencer is idle after it.
    static engine_config_t model_config;

    static task automatic configure();
      void'(keep_assignments(0));
      model_config = reset_config();
      model_config.comparator[0] = '{value: 32'h0000_00A5, mask: 32'h0000_00FF, default: '0};
      model_config.level[0]      = '{select: 16'h0001, all: 0, count: 14'd1, timeout: 16'd0};
      model_config.last          = 2'd0;
      write_register(CONFIG_BASE + 16'h0000, 32'h0000_00A5);
      write_register(CONFIG_BASE + 16'h0001, 32'h0000_00FF);
      write_register(CONFIG_BASE + 16'h0080, 32'h0000_0001);
      write_register(CONFIG_BASE + 16'h0081, 32'h0000_0001);
      write_register(CONFIG_BASE + 16'h0090, 32'h0000_0000);
    endtask

    // ----------------------------------------------------------------------
    // Trace
    // ----------------------------------------------------------------------

    static bit [31:0] trace[$];
    static longint    trace_first;

    // Random samples from 256 s - 4 (or 0) to the search's end, none with
    // 0xA5 in byte 0
    static function automatic void build_trace(input bit [23:0] first_segment, input int segments);
      longint    last;
      bit [31:0] sample;
      trace_first = (first_segment == 0) ? 0 : 256 * longint'(first_segment) - 4;
      last        = 256 * (longint'(first_segment) + segments) - 1;
      trace       = {};
      for (longint j = trace_first; j <= last; j++) begin
        sample = $urandom;
        if (sample[7:0] == 8'hA5) begin
          sample[0] = ~sample[0];
        end
        trace.push_back(sample);
      end
    endfunction

    // Places count hits from offset first, step samples apart
    static function automatic void place_hits(input bit [23:0] segment, input int first, input int count, input int step);
      longint index;
      for (int i = 0; i < count; i++) begin
        index = 256 * longint'(segment) + first + step * i - trace_first;
        trace[index][7:0] = 8'hA5;
      end
    endfunction

    // ----------------------------------------------------------------------
    // Search
    // ----------------------------------------------------------------------

    static bit [23:0]      search_segment;
    static int             search_count;
    static search_result_t expected;
    static bit             released_bank [2];
    static realtime        done_time;

    static task automatic prepare_search(input bit [23:0] first_segment, input int segments);
      bit [31:0] samples[$];
      longint    first;
      void'(keep_assignments(0));
      search_segment = first_segment;
      search_count   = segments;
      first          = 256 * longint'(first_segment);
      samples        = {};
      for (longint j = first - trace_first; j < trace.size(); j++) begin
        samples.push_back(trace[j]);
      end
      evaluate_search(model_config, first_segment, segments, 32'h0, first_segment != 0,
                      (first_segment != 0) ? trace[first - 1 - trace_first] : 32'h0, samples, expected);
      if (expected.replays != 0) begin
        fail($sformatf("bench: trace of segment %0d needs %0d replays", first_segment, expected.replays));
      end
      link.load(trace_first, trace);
    endtask

    // Starts the prepared search and waits for DONE. With only DONE enabled
    // the host waits on reg_interrupt alone, so done_time is the host_clk
    // edge at which it rose. With release_full set, full banks are released
    // as their interrupts come, and done_time is not exact.
    static task automatic run_search(input bit release_full);
      bit [31:0] status;
      bit        seen;
      void'(keep_assignments(0));
      released_bank = '{0, 0};
      write_register(START_SEGMENT_ADDRESS, {8'd0, search_segment});
      write_register(SEGMENT_COUNT_ADDRESS, search_count);
      write_register(START_STATE_ADDRESS, 32'h0);
      write_register(INTERRUPT_STATUS_ADDRESS, 32'h1F);
      write_register(INTERRUPT_ENABLE_ADDRESS, release_full ? 32'h7 : 32'h4);
      link.clear_record();
      write_register(CONTROL_ADDRESS, 32'h1);
      forever begin
        host.wait_interrupt(INTERRUPT_LIMIT, seen);
        done_time = $realtime - host.output_delay;
        if (!seen) begin
          fail($sformatf("no interrupt within %0d host_clk cycles for the search of segment %0d, %0d beats taken, %0d stall cycles",
                         INTERRUPT_LIMIT, search_segment, link.beats_accepted, link.stall_cycles));
        end
        read_register(INTERRUPT_STATUS_ADDRESS, status);
        for (int b = 0; b < 2; b++) begin
          if (release_full && status[b]) begin
            write_register(INTERRUPT_STATUS_ADDRESS, 32'(1 << b));
            write_register(INDEX_RELEASE_ADDRESS, 32'(1 << b));
            released_bank[b] = 1;
          end
        end
        if (status[INTERRUPT_DONE]) begin
          if (status[INTERRUPT_HIT] != (expected.hits.size() != 0) || status[INTERRUPT_REPLAY]) begin
            fail($sformatf("INTERRUPT_STATUS %s at DONE of a search with %0d hits and no replay",
                           hex(status), expected.hits.size()));
          end
          if (!release_full && status[1:0] != {expected.hits.size() >= 2 * BANK_ENTRIES, expected.hits.size() >= BANK_ENTRIES}) begin
            fail($sformatf("INTERRUPT_STATUS %s at DONE: full flags wrong for %0d hits", hex(status), expected.hits.size()));
          end
          write_register(INTERRUPT_STATUS_ADDRESS, 32'h4);
          break;
        end
        if (!release_full) begin
          fail($sformatf("reg_interrupt high with INTERRUPT_STATUS %s before DONE", hex(status)));
        end
      end
    endtask

    // Edge at which the Wapiti-TSE interface specification, section 5.3,
    // sets STATUS.DONE, counted as clk_edges counts
    static function automatic longint done_edge();
      longint edge_number;
      bit [31:0] last_sample;
      edge_number = last_beat_edge + DONE_DISTANCE;
      while ((edge_number - RELEASE_EDGE) % READ_GROUP != 1) begin
        edge_number++;
      end
      last_sample = {search_segment + 24'(search_count - 1), 8'd255};
      if (expected.hits.size() != 0 && expected.hits[$] == last_sample) begin
        edge_number++;
      end
      return edge_number;
    endfunction

    // The commit point spends four cycles on each segment besides its
    // hits, so with 61 to 63 hits in the last segment DONE may come up to
    // three edges late
    static function automatic int done_allowance();
      int        last_hits;
      bit [23:0] last_segment;
      last_hits    = 0;
      last_segment = search_segment + 24'(search_count - 1);
      foreach (expected.hits[i]) begin
        if (expected.hits[i][31:8] == last_segment) begin
          last_hits++;
        end
      end
      return last_hits > 60 ? 3 : 0;
    endfunction

    // nth host_clk rising edge after time t, which is never on an edge
    static function automatic realtime host_edge_after(input realtime t, input int n);
      realtime first_rise;
      first_rise = host_phase + host_period / 2.0;
      return first_rise + ($floor((t - first_rise) / host_period) + real'(n)) * host_period;
    endfunction

    // INTERRUPT_STATUS.DONE is set one edge after STATUS.DONE and then
    // crosses to host_clk through the interrupt's register and a two-stage
    // synchronizer. reg_interrupt must rise between the second host_clk
    // edge after that edge and the third host_clk edge after the clk edge
    // two later.
    static function automatic string done_rule_error(output int lag);
      longint  edge_number;
      realtime status_time;
      realtime earliest;
      realtime latest;
      edge_number = done_edge();
      status_time = first_edge_time + real'(edge_number - 1) * clk_period;
      lag         = int'($floor((done_time - status_time) / clk_period));
      earliest    = host_edge_after(status_time + clk_period, 2);
      latest      = host_edge_after(status_time + real'(3 + done_allowance()) * clk_period, 3);
      if (done_time < earliest || done_time > latest) begin
        return $sformatf("DONE interrupt at %0.1f ns, outside %0.1f to %0.1f ns for DONE at clk edge %0d (last beat at edge %0d)",
                         done_time, earliest, latest, edge_number, last_beat_edge);
      end
      return "";
    endfunction

    // ----------------------------------------------------------------------
    // Results
    // ----------------------------------------------------------------------

    static task automatic check_results();
      bit [31:0] status;
      bit [31:0] data;
      int        total;
      int        counts [2];
      bit [29:0] beat;
      bit [29:0] beats;
      bit [7:0]  address;
      void'(keep_assignments(0));

      total     = expected.hits.size();
      if (total > 2 * BANK_ENTRIES) begin
        fail($sformatf("bench: %0d hits wrap the index banks", total));
      end
      counts[0] = (total > BANK_ENTRIES) ? BANK_ENTRIES : total;
      counts[1] = total - counts[0];
      for (int b = 0; b < 2; b++) begin
        if (released_bank[b]) begin
          counts[b] = 0;
        end
      end

      read_register(STATUS_ADDRESS, status);
      if (status[0] || !status[1] || status[3:2] != {counts[1] == BANK_ENTRIES, counts[0] == BANK_ENTRIES}) begin
        fail($sformatf("STATUS %s at the end of a search with %0d hits", hex(status), total));
      end
      if (total % BANK_ENTRIES != 0 && status[4] != (total / BANK_ENTRIES) % 2) begin
        fail($sformatf("STATUS %s: FILLING wrong after %0d hits", hex(status), total));
      end
      expect_register(HIT_COUNT_ADDRESS, total, "HIT_COUNT");
      expect_register(SEGMENT_DONE_ADDRESS, search_count, "SEGMENT_DONE");
      expect_register(REPLAY_COUNT_ADDRESS, 0, "REPLAY_COUNT");
      expect_register(INDEX_COUNT_ADDRESS, {6'd0, 10'(counts[1]), 6'd0, 10'(counts[0])}, "INDEX_COUNT");

      // Hit numbers, then end states
      for (int i = 0; i < total; i++) begin
        read_register(INDEX_BASE + 16'((i / BANK_ENTRIES) * 16'h200 + i % BANK_ENTRIES), data);
        if (data !== expected.hits[i]) begin
          fail($sformatf("index entry %0d: read %s, model %s", i, hex(data), hex(expected.hits[i])));
        end
      end
      for (int s = 0; s < search_count; s++) begin
        address = 8'(search_segment + 24'(s));
        read_register(TABLE_BASE + 16'(address), data);
        if (data !== expected.end_states[s]) begin
          fail($sformatf("checkpoint of segment %0d: read %s, model %s",
                         search_segment + 24'(s), hex(data), hex(expected.end_states[s])));
        end
      end

      // One request, every beat taken
      beat  = (search_segment == 0) ? 30'd0 : 30'(64 * longint'(search_segment) - 1);
      beats = (search_segment == 0) ? 30'(64 * search_count) : 30'(64 * search_count + 1);
      if (link.requests != 1 || link.last_request_beat != beat || link.last_request_count != beats) begin
        fail($sformatf("%0d requests, the last at beat %0d for %0d beats, expected one at beat %0d for %0d",
                       link.requests, link.last_request_beat, link.last_request_count, beat, beats));
      end
      if (link.beats_accepted != beats) begin
        fail($sformatf("%0d beats accepted, expected %0d", link.beats_accepted, beats));
      end
    endtask

    // ----------------------------------------------------------------------
    // Cases
    // ----------------------------------------------------------------------

    // segments_with_hits segments from the second of a 24-segment search
    // each get count hits from offset first, step samples apart. The link
    // must take every beat at once and DONE must keep its timing.
    static task automatic bound_case(input bit [23:0] first_segment, input int segments_with_hits,
                                     input int first, input int count, input int step);
      string error;
      int    lag;
      void'(keep_assignments(0));
      build_trace(first_segment, 24);
      for (int s = 1; s <= segments_with_hits; s++) begin
        place_hits(first_segment + 24'(s), first, count, step);
      end
      prepare_search(first_segment, 24);
      if (expected.hits.size() != segments_with_hits * count) begin
        fail($sformatf("bench: %0d hits placed, the model finds %0d", segments_with_hits * count, expected.hits.size()));
      end
      run_search(0);
      error = done_rule_error(lag);
      $display("%s: 24 segments, %0d hits (%0d in each of %0d, offsets %0d to %0d), %0d beats, %0d stall cycles, DONE interrupt %0d cycles after DONE",
               test_name, expected.hits.size(), count, segments_with_hits, first, first + step * (count - 1),
               link.beats_accepted, link.stall_cycles, lag);
      $display("FIGURE hit_bound_stall_cycles %0d", link.stall_cycles);
      if (link.stall_cycles != 0) begin
        fail($sformatf("trace_ready low for %0d cycles with %0d hits in each of %0d segments",
                       link.stall_cycles, count, segments_with_hits));
      end
      if (error != "") begin
        fail(error);
      end
      check_results();
    endtask

    // Two segments, the second with hits on its first samples. Returns the
    // clk cycles from the last beat to the host_clk edge that sees DONE.
    static task automatic done_latency(input bit [23:0] first_segment, input int hits, output int latency);
      string error;
      int    lag;
      void'(keep_assignments(0));
      build_trace(first_segment, 2);
      place_hits(first_segment + 24'd1, 0, hits, 1);
      prepare_search(first_segment, 2);
      if (expected.hits.size() != hits) begin
        fail($sformatf("bench: %0d hits placed, the model finds %0d", hits, expected.hits.size()));
      end
      run_search(0);
      latency = int'($floor((done_time - link.last_beat_time) / clk_period));
      error   = done_rule_error(lag);
      $display("done_latency: %0d hits, DONE interrupt %0d cycles after the last beat, %0d after DONE, %0d stall cycles",
               hits, latency, lag, link.stall_cycles);
      if (link.stall_cycles != 0) begin
        fail($sformatf("%0d stall cycles in a two-segment search with %0d hits", link.stall_cycles, hits));
      end
      if (error != "") begin
        fail(error);
      end
      check_results();
    endtask

    static task automatic done_case();
      int quiet;
      int burst;
      int margin;
      void'(keep_assignments(0));
      done_latency(24'd900, 0, quiet);
      done_latency(24'd910, 63, burst);
      margin = 3 + int'($ceil(2.0 * host_period / clk_period));
      $display("FIGURE hit_bound_done_cycles %0d", burst);
      $display("FIGURE hit_bound_done_excess %0d", burst - quiet);
      if (burst > quiet + margin) begin
        fail($sformatf("DONE interrupt %0d cycles after the last beat with 63 hits early in the last segment, %0d without, margin %0d",
                       burst, quiet, margin));
      end
    endtask

    // 128 hits early in each of 8 segments, twice the bound. Only the
    // results are checked, and the stall cycles are printed.
    static task automatic over_bound_case();
      void'(keep_assignments(0));
      build_trace(24'd1600, 24);
      for (int s = 1; s <= 8; s++) begin
        place_hits(24'd1600 + 24'(s), 0, 128, 1);
      end
      prepare_search(24'd1600, 24);
      run_search(1);
      $display("over_bound: 24 segments, %0d hits (128 in each of 8, offsets 0 to 127), %0d beats, %0d stall cycles",
               expected.hits.size(), link.beats_accepted, link.stall_cycles);
      $display("FIGURE hit_bound_over_stall_cycles %0d", link.stall_cycles);
      check_results();
    endtask

    static task automatic run_test();
      void'(keep_assignments(0));
      configure();
      case (test_name)
        "early":        bound_case(24'd700, 12, 0, 63, 1);
        "late":         bound_case(24'd1000, 12, 193, 63, 1);
        "spread":       bound_case(24'd1300, 16, 0, 63, 4);
        "done_latency": done_case();
        "over_bound":   over_bound_case();
        default:        fail({"unknown test ", test_name});
      endcase
      host.wait_cycles(4);
      if (link.failure != "") begin
        fail(link.failure);
      end
      if (host.failure != "") begin
        fail(host.failure);
      end
    endtask

  endclass

  // First failure seen by a driver ends the run
  always @(posedge clk) begin
    if (link.failure != "") begin
      bench::fail(link.failure);
    end
    if (host.failure != "") begin
      bench::fail(host.failure);
    end
  end

  // ----------------------------------------------------------------------
  // Run
  // ----------------------------------------------------------------------

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("period_ns=%f", clk_period));

    // +host_locked runs host_clk at clk's period, 4 ns after its edges, so
    // that the DONE interrupt is seen in the clk cycle in which it rises
    if ($test$plusargs("host_locked")) begin
      host_period = clk_period;
      host_phase  = 4.0;
    end

    fork
      forever #(clk_period / 2.0) clk = ~clk;
      begin
        #(host_phase);
        forever #(host_period / 2.0) host_clk = ~host_clk;
      end
      begin
        #(1.0e6);
        bench::fail("watchdog: run not finished after 1 ms");
      end
    join_none

    // Both resets from a real falling edge
    #(1.0);
    rst_n      = 0;
    host_rst_n = 0;
    #(200.0);
    @(negedge clk);
    rst_n            = 1;
    controller_rst_n = 1;
    released         = 1;
    #(0.37 * host_period);
    host_rst_n = 1;

    $display("test=%s clk %0.2f ns host_clk %0.2f ns", test_name, clk_period, host_period);
    bench::run_test();
    $display("transfers %0d, clk cycles %0d, time %0.1f us", host.transfers, link.cycles, $realtime / 1000.0);
    $display("BENCH PASS");
    $finish;
  end

endmodule
