// ----------------------------------------------------------------------
// tse_top_tb.sv      Self-checking top-level testbench of Wapiti-TSE
// ----------------------------------------------------------------------

`timescale 1ns / 1ps

module tse_top_tb;

  import tse_reference_model::*;

  // ----------------------------------------------------------------------
  // Register map
  // ----------------------------------------------------------------------

  localparam bit [15:0] ID_ADDRESS               = 16'h0000;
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

  localparam bit [31:0] ID_VALUE                 = 32'h5453_4502;

  localparam int        STATUS_RUNNING           = 0;
  localparam int        STATUS_DONE              = 1;
  localparam int        STATUS_BANK0_FULL        = 2;
  localparam int        STATUS_BANK1_FULL        = 3;
  localparam int        STATUS_FILLING           = 4;

  // ----------------------------------------------------------------------
  // Clocks, resets and test pins
  // ----------------------------------------------------------------------

  real    clk_period   = 12.0;
  real    host_period  = 20.0;
  real    host_phase   = 7.0;
  real    host_lag     = 4.0;
  bit     host_relock  = 0;
  real    clock_reset_length = 100.0;
  real    host_reset_length  = 60.0;

  // rst_n reaches the host side of the register port through a
  // synchronizer on host_clk and clears it at this edge after its fall
  int     host_reset_edges = 3;

  logic   clk          = 0;
  logic   host_clk     = 0;
  logic   rst_n        = 1;
  logic   host_rst_n   = 1;

  // The memory controller is reset once, at the start of the run
  logic   controller_rst_n = 0;

  logic         test_mode        = 0;
  logic         test_scan_enable = 0;
  logic [39:0]  test_scan_in     = '0;
  logic [39:0]  test_scan_out;
  logic         test_bist_mode   = 0;
  logic         test_bist_done;
  logic         test_bist_fail;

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
    .test_mode           (test_mode),
    .test_scan_enable    (test_scan_enable),
    .test_scan_in        (test_scan_in),
    .test_scan_out       (test_scan_out),
    .test_bist_mode      (test_bist_mode),
    .test_bist_done      (test_bist_done),
    .test_bist_fail      (test_bist_fail)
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
  // Run state
  // ----------------------------------------------------------------------

  string   test_name          = "workload";
  int      seed               = 1;
  bit      reset_acted        = 0;
  realtime reset_release_time = 0;
  realtime reset_fall_time    = 0;
  realtime host_reset_time    = 0;

  // reg_interrupt just after each host_clk edge, while a test records it
  bit      interrupt_recording = 0;
  realtime interrupt_times  [$];
  bit      interrupt_values [$];

  // ----------------------------------------------------------------------
  // Bench procedures
  // ----------------------------------------------------------------------

  // The procedures are static methods of a class, because the simulator
  // copies a module task into every place that calls it and the bench
  // would then compile to some 40 MB of C++.
  class bench;

    // Release 5.046 of Verilator loses an assignment made before a
    // suspending call inside a branch or loop when it optimizes the
    // calling method. Every task calls this recursive function first,
    // which turns that optimization off for the task.
    static function automatic int keep_assignments(input int depth);
      return (depth > 0) ? keep_assignments(depth - 1) : 0;
    endfunction

    // ----------------------------------------------------------------------
    // Verdict
    // ----------------------------------------------------------------------

    static bit failed = 0;

    static task automatic fail(input string text);
      void'(keep_assignments(0));
      if (!failed) begin
        $display("BENCH FAIL test=%s at %0t ps: %s", test_name, $time, text);
      end
      failed = 1;
      $finish;
    endtask

    static function automatic string hex(input bit [31:0] value);
      return $sformatf("0x%08h", value);
    endfunction


    // ----------------------------------------------------------------------
    // Mirrors of the design's state
    // ----------------------------------------------------------------------

    static engine_config_t model_config;
    static bit [23:0]      model_start_segment;
    static bit [23:0]      model_segment_count;
    static bit [31:0]      model_start_state;
    static interrupt_t     model_interrupt_enable;
    static interrupt_t     model_interrupt_status;

    // Memory words whose content the bench knows
    static bit [31:0]      table_content [256];
    static bit             table_known   [256];
    static bit [31:0]      index_content [2][512];
    static bit             index_known   [2][512];

    static function automatic void forget_memories();
      foreach (table_known[i]) begin
        table_known[i] = 0;
      end
      foreach (index_known[b, i]) begin
        index_known[b][i] = 0;
      end
    endfunction

    static function automatic void clock_domain_reset();
      model_config           = reset_config();
      model_start_segment    = 0;
      model_segment_count    = 0;
      model_start_state      = 0;
      model_interrupt_enable = 0;
      model_interrupt_status = 0;
    endfunction

    // ----------------------------------------------------------------------
    // Register access
    // ----------------------------------------------------------------------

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
      case (address)
        START_SEGMENT_ADDRESS:    model_start_segment    = data[23:0];
        SEGMENT_COUNT_ADDRESS:    model_segment_count    = data[23:0];
        START_STATE_ADDRESS:      model_start_state      = data;
        INTERRUPT_ENABLE_ADDRESS: model_interrupt_enable = data[INTERRUPT_BITS-1:0];
        INTERRUPT_STATUS_ADDRESS: model_interrupt_status = interrupt_status_step(model_interrupt_status, '0,
                                                                                 data[INTERRUPT_BITS-1:0]);
        default: ;
      endcase
    endtask

    // A write the mirrors do not follow
    static task automatic write_raw(input bit [15:0] address, input bit [31:0] data);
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

    // Configuration writes, mirrored unless the design must ignore them
    static task automatic config_write(input bit [7:0] address, input bit [31:0] data, input bit ignored = 0);
      void'(keep_assignments(0));
      host.write(CONFIG_BASE + 16'(address), data);
      if (host.failure != "") begin
        fail(host.failure);
      end
      if (!ignored) begin
        void'(apply_config_write(model_config, address, data));
      end
    endtask

    // Writes each field of target that differs from the mirror
    static task automatic load_config(input engine_config_t target, input bit everything = 0);
      comparator_t now;
      comparator_t next;
      void'(keep_assignments(0));
      for (int c = 0; c < COMPARATOR_SLOTS; c++) begin
        now  = model_config.comparator[c];
        next = target.comparator[c];
        if (everything || now.value != next.value) begin
          config_write(8'(8 * c + 0), next.value);
        end
        if (everything || now.mask != next.mask) begin
          config_write(8'(8 * c + 1), next.mask);
        end
        if (everything || now.rise != next.rise) begin
          config_write(8'(8 * c + 2), next.rise);
        end
        if (everything || now.fall != next.fall) begin
          config_write(8'(8 * c + 3), next.fall);
        end
        if (everything || now.low != next.low || now.high != next.high) begin
          config_write(8'(8 * c + 4), {next.high, next.low});
        end
        if (everything || now.offset != next.offset || now.range_enable != next.range_enable) begin
          config_write(8'(8 * c + 5), {23'd0, next.range_enable, 3'd0, next.offset});
        end
      end
      for (int l = 0; l < LEVELS; l++) begin
        if (everything || model_config.level[l].select != target.level[l].select
            || model_config.level[l].all != target.level[l].all) begin
          config_write(8'(8'h80 + 4 * l), {15'd0, target.level[l].all, target.level[l].select});
        end
        if (everything || model_config.level[l].count != target.level[l].count) begin
          config_write(8'(8'h81 + 4 * l), {18'd0, target.level[l].count});
        end
        if (everything || model_config.level[l].timeout != target.level[l].timeout) begin
          config_write(8'(8'h82 + 4 * l), {16'd0, target.level[l].timeout});
        end
      end
      if (everything || model_config.last != target.last) begin
        config_write(8'h90, {30'd0, target.last});
      end
    endtask

    // ----------------------------------------------------------------------
    // Resets
    // ----------------------------------------------------------------------

    // Each reset at its minimum length; together they fall at once
    static task automatic pulse_resets(input bit clock_reset, input bit host_reset);
      void'(keep_assignments(0));
      reset_fall_time = $realtime;
      host_reset_time = host_reset ? $realtime : 1.0e12;
      if (clock_reset) begin
        rst_n = 0;
      end
      if (host_reset) begin
        host_rst_n = 0;
      end
      fork
        begin
          if (clock_reset) begin
            #(clock_reset_length);
            rst_n = 1;
            clock_domain_reset();
          end
        end
        begin
          if (host_reset) begin
            #(host_reset_length);
            host_rst_n = 1;
          end
        end
      join
    endtask

    // ----------------------------------------------------------------------
    // Trace
    // ----------------------------------------------------------------------

    static bit [31:0] trace[$];
    static longint    trace_first = 0;
    static int        trace_seed  = 1;

    static function automatic bit [31:0] random_sample(input longint index);
      bit [63:0] z;
      z = 64'(index) * 64'h9E37_79B9_7F4A_7C15 + 64'(trace_seed) * 64'hD1B5_4A32_D192_ED03 + 64'h6A09_E667_F3BC_C909;
      z = (z ^ (z >> 30)) * 64'hBF58_476D_1CE4_E5B9;
      z = (z ^ (z >> 27)) * 64'h94D0_49BB_1331_11EB;
      z = z ^ (z >> 31);
      return z[31:0];
    endfunction

    // Samples 256 s - 4 (or 0) to 256 (s + n) - 1, as the request covers
    static function automatic void build_trace(input bit [23:0] first_segment, input int segments);
      longint last;
      trace_first = (first_segment == 0) ? 0 : 256 * longint'(first_segment) - 4;
      last        = 256 * (longint'(first_segment) + segments) - 1;
      trace       = {};
      for (longint j = trace_first; j <= last; j++) begin
        trace.push_back(random_sample(j));
      end
    endfunction

    static function automatic bit [31:0] get_sample(input longint index);
      return trace[index - trace_first];
    endfunction

    static function automatic void set_sample(input longint index, input bit [31:0] value);
      trace[index - trace_first] = value;
    endfunction

    static function automatic longint sample_number(input bit [23:0] segment, input int offset);
      return 256 * longint'(segment) + offset;
    endfunction

    // ----------------------------------------------------------------------
    // Search
    // ----------------------------------------------------------------------

    static bit [23:0]       search_segment;
    static int              search_count;
    static bit [31:0]       search_state;
    static search_result_t  expected;
    static int              consumed;

    // Options of the next search
    static int unsigned     release_delay           = 0;
    static bit              release_banks           = 1;
    static bit              release_spare           = 0;
    static interrupt_t      search_interrupt_enable = 4'h7;

    static task automatic prepare_search(input bit [23:0] first_segment, input int segments, input bit [31:0] start_state);
      bit [31:0] samples[$];
      longint    first;
      void'(keep_assignments(0));
      search_segment = first_segment;
      search_count   = segments;
      search_state   = start_state;
      first          = sample_number(first_segment, 0);
      samples        = {};
      for (longint j = first - trace_first; j < trace.size(); j++) begin
        samples.push_back(trace[j]);
      end
      if (samples.size() != 256 * segments) begin
        fail($sformatf("bench: trace holds %0d samples for %0d segments", samples.size(), segments));
      end
      evaluate_search(model_config, first_segment, segments, start_state,
                      first_segment != 0, (first_segment != 0) ? get_sample(first - 1) : 32'h0,
                      samples, expected);
      link.load(trace_first, trace);
    endtask

    static task automatic start_search();
      bit [31:0] status;
      void'(keep_assignments(0));
      write_register(START_SEGMENT_ADDRESS, {8'd0, search_segment});
      write_register(SEGMENT_COUNT_ADDRESS, search_count);
      write_register(START_STATE_ADDRESS, search_state);
      write_register(INTERRUPT_ENABLE_ADDRESS, 32'(search_interrupt_enable));
      link.clear_record();
      write_register(CONTROL_ADDRESS, 32'h1);
      read_register(STATUS_ADDRESS, status);
      if (!status[STATUS_RUNNING] || status[STATUS_DONE]) begin
        fail($sformatf("STATUS %s after START, expected RUNNING and not DONE", hex(status)));
      end
    endtask

    static task automatic check_entry(input int entry);
      bit [31:0] data;
      int        bank;
      int        offset;
      void'(keep_assignments(0));
      bank   = (entry / BANK_ENTRIES) % 2;
      offset = entry % BANK_ENTRIES;
      read_register(INDEX_BASE + 16'(bank * 16'h200 + offset), data);
      if (data !== expected.hits[entry]) begin
        fail($sformatf("index entry %0d (bank %0d offset %0d): read %s, model %s (segment %0d offset %0d)",
                       entry, bank, offset, hex(data), hex(expected.hits[entry]),
                       expected.hits[entry][31:8], expected.hits[entry][7:0]));
      end
      index_content[bank][offset] = data;
      index_known[bank][offset]   = 1;
    endtask

    static task automatic release_bank(input int bank);
      bit [31:0] count;
      bit [31:0] status;
      void'(keep_assignments(0));
      if (release_delay != 0) begin
        host.wait_cycles(release_delay);
      end
      read_register(INDEX_COUNT_ADDRESS, count);
      if ((bank == 0 ? count[9:0] : count[25:16]) != 10'd512) begin
        fail($sformatf("INDEX_COUNT %s when bank %0d reported full", hex(count), bank));
      end
      read_register(STATUS_ADDRESS, status);
      if (!status[STATUS_BANK0_FULL + bank]) begin
        fail($sformatf("STATUS %s: BANK%0d_FULL low when its interrupt is set", hex(status), bank));
      end
      for (int i = 0; i < BANK_ENTRIES; i++) begin
        check_entry(consumed + i);
      end
      write_register(INTERRUPT_STATUS_ADDRESS, 32'(1 << bank));
      write_register(INDEX_RELEASE_ADDRESS, 32'(1 << bank));
      read_register(STATUS_ADDRESS, status);
      if (status[STATUS_BANK0_FULL + bank]) begin
        fail($sformatf("STATUS %s: bank %0d still full after INDEX_RELEASE", hex(status), bank));
      end
      consumed += BANK_ENTRIES;
    endtask

    // Serves the interrupts of a running search until it is done. HIT and
    // REPLAY are cleared whenever they are seen enabled, and their final
    // values are then known only from the read that shows DONE.
    static task automatic service_search(input int unsigned limit = 400000);
      bit [31:0] status;
      bit [31:0] count;
      bit        seen;
      int        bank;
      bit        hit_cleared;
      bit        hit_expected;
      bit        replay_cleared;
      bit        replay_expected;
      void'(keep_assignments(0));
      consumed       = 0;
      hit_cleared    = 0;
      replay_cleared = 0;
      forever begin
        host.wait_interrupt(limit, seen);
        if (!seen) begin
          fail($sformatf("no interrupt within %0d host_clk cycles; search of segment %0d not done", limit, search_segment));
        end
        read_register(INTERRUPT_STATUS_ADDRESS, status);
        if ((status[INTERRUPT_BITS-1:0] & model_interrupt_enable) == 0) begin
          fail($sformatf("reg_interrupt high while INTERRUPT_STATUS is %s", hex(status)));
        end
        if (status[31:INTERRUPT_BITS] != 0) begin
          fail($sformatf("INTERRUPT_STATUS %s has bits above 4", hex(status)));
        end
        if (release_banks) begin
          bank = (consumed / BANK_ENTRIES) % 2;
          while (status[bank]) begin
            release_bank(bank);
            status[bank] = 0;
            bank = (consumed / BANK_ENTRIES) % 2;
          end
          if (status[1:0] != 0) begin
            fail($sformatf("INTERRUPT_STATUS %s: bank %0d full before bank %0d", hex(status), 1 - bank, bank));
          end
        end else if (status[1:0] != 0) begin
          write_register(INTERRUPT_STATUS_ADDRESS, {30'd0, status[1:0]});
        end
        if (status[INTERRUPT_DONE]) begin
          // Every hit is written before the last segment commits
          hit_expected = model_interrupt_status[INTERRUPT_HIT] || expected.hits.size() != 0;
          if (!hit_cleared && status[INTERRUPT_HIT] != hit_expected) begin
            fail($sformatf("INTERRUPT_STATUS %s at DONE of a search with %0d hits, HIT %0d before it",
                           hex(status), expected.hits.size(), model_interrupt_status[INTERRUPT_HIT]));
          end

          // Every replay starts before the last segment commits
          replay_expected = model_interrupt_status[INTERRUPT_REPLAY] || expected.replays != 0;
          if (!replay_cleared && status[INTERRUPT_REPLAY] != replay_expected) begin
            fail($sformatf("INTERRUPT_STATUS %s at DONE of a search with %0d replays, REPLAY %0d before it",
                           hex(status), expected.replays, model_interrupt_status[INTERRUPT_REPLAY]));
          end
          model_interrupt_status = {status[INTERRUPT_REPLAY], status[INTERRUPT_HIT], 3'b100};
          write_register(INTERRUPT_STATUS_ADDRESS,
                         32'({model_interrupt_enable[INTERRUPT_REPLAY:INTERRUPT_HIT] & status[INTERRUPT_REPLAY:INTERRUPT_HIT], 3'b100}));
          break;
        end
        if (status[INTERRUPT_HIT] && !model_interrupt_status[INTERRUPT_HIT] && expected.hits.size() == 0) begin
          fail($sformatf("INTERRUPT_STATUS %s in a search without hits", hex(status)));
        end
        if (status[INTERRUPT_REPLAY] && !model_interrupt_status[INTERRUPT_REPLAY] && expected.replays == 0) begin
          fail($sformatf("INTERRUPT_STATUS %s in a search without replays", hex(status)));
        end

        // REPLAY and REPLAY_COUNT take a replay at the same edge
        if (status[INTERRUPT_REPLAY] && !model_interrupt_status[INTERRUPT_REPLAY] && !replay_cleared) begin
          read_register(REPLAY_COUNT_ADDRESS, count);
          if (count == 0) begin
            fail($sformatf("REPLAY_COUNT 0 read after INTERRUPT_STATUS %s", hex(status)));
          end
        end
        if (status[INTERRUPT_HIT] && model_interrupt_enable[INTERRUPT_HIT]) begin
          write_register(INTERRUPT_STATUS_ADDRESS, 32'h8);
          hit_cleared = 1;
          host.wait_cycles(4);
        end
        if (status[INTERRUPT_REPLAY] && model_interrupt_enable[INTERRUPT_REPLAY]) begin
          write_register(INTERRUPT_STATUS_ADDRESS, 32'h10);
          replay_cleared = 1;
          host.wait_cycles(4);
        end
      end
      check_search_end();
    endtask

    static task automatic check_search_end();
      bit [31:0] status;
      bit [31:0] data;
      int        total;
      int        remaining;
      int        bank;
      int        counts [2];
      bit [7:0]  address;
      bit [29:0] beat;
      bit [29:0] beats;
      void'(keep_assignments(0));

      total     = expected.hits.size();
      remaining = total - consumed;
      bank      = (consumed / BANK_ENTRIES) % 2;
      counts[bank]     = (remaining > BANK_ENTRIES) ? BANK_ENTRIES : remaining;
      counts[1 - bank] = remaining - counts[bank];

      // Status and counters
      read_register(STATUS_ADDRESS, status);
      if (status[STATUS_RUNNING] || !status[STATUS_DONE]) begin
        fail($sformatf("STATUS %s at the end of the search, expected DONE and not RUNNING", hex(status)));
      end
      if (status[STATUS_BANK0_FULL] != (counts[0] == BANK_ENTRIES) || status[STATUS_BANK1_FULL] != (counts[1] == BANK_ENTRIES)) begin
        fail($sformatf("STATUS %s: full flags wrong for bank counts %0d and %0d", hex(status), counts[0], counts[1]));
      end
      if (total % BANK_ENTRIES != 0 && status[STATUS_FILLING] != (total / BANK_ENTRIES) % 2) begin
        fail($sformatf("STATUS %s: FILLING wrong after %0d entries", hex(status), total));
      end
      if (status[31:5] != 0) begin
        fail($sformatf("STATUS %s has bits above 4", hex(status)));
      end
      expect_register(HIT_COUNT_ADDRESS, total, "HIT_COUNT");
      expect_register(SEGMENT_DONE_ADDRESS, search_count, "SEGMENT_DONE");
      expect_register(REPLAY_COUNT_ADDRESS, expected.replays, "REPLAY_COUNT");
      expect_register(INDEX_COUNT_ADDRESS, {6'd0, 10'(counts[1]), 6'd0, 10'(counts[0])}, "INDEX_COUNT");

      // A release of a bank that is not full is ignored
      if (release_spare && counts[bank] != BANK_ENTRIES) begin
        write_register(INDEX_RELEASE_ADDRESS, 32'(1 << bank));
        expect_register(INDEX_COUNT_ADDRESS, {6'd0, 10'(counts[1]), 6'd0, 10'(counts[0])},
                        "INDEX_COUNT after INDEX_RELEASE of a bank that is not full");
      end

      // Entries still held, then the checkpoint table
      for (int i = consumed; i < total; i++) begin
        check_entry(i);
      end
      for (int s = (search_count > 256 ? search_count - 256 : 0); s < search_count; s++) begin
        address = 8'(search_segment + 24'(s));
        read_register(TABLE_BASE + 16'(address), data);
        if (data !== expected.end_states[s]) begin
          fail($sformatf("checkpoint of segment %0d (table word %0d): read %s, model %s",
                         search_segment + 24'(s), address, hex(data), hex(expected.end_states[s])));
        end
        table_content[address] = data;
        table_known[address]   = 1;
      end

      // The one request of the search
      beat  = (search_segment == 0) ? 30'd0 : 30'(64 * longint'(search_segment) - 1);
      beats = (search_segment == 0) ? 30'(64 * search_count) : 30'(64 * search_count + 1);
      if (link.requests != 1) begin
        fail($sformatf("%0d trace requests for one search", link.requests));
      end
      if (link.last_request_beat != beat || link.last_request_count != beats) begin
        fail($sformatf("trace request beat %0d count %0d, expected beat %0d count %0d",
                       link.last_request_beat, link.last_request_count, beat, beats));
      end
      if (link.beats_accepted != beats) begin
        fail($sformatf("%0d beats accepted, expected %0d", link.beats_accepted, beats));
      end
    endtask

    static task automatic run_search(input bit [23:0] first_segment, input int segments, input bit [31:0] start_state);
      void'(keep_assignments(0));
      prepare_search(first_segment, segments, start_state);
      start_search();
      service_search();
    endtask

    // Link throughput over the accepted beats
    static function automatic real link_mbytes_per_s();
      real span;
      span = link.last_beat_time - link.first_beat_time + clk_period;
      return 16.0 * real'(link.beats_accepted) / span * 1000.0;
    endfunction

    // ----------------------------------------------------------------------
    // Configurations
    // ----------------------------------------------------------------------

    // Byte 0 equal to 0xA5 arms level 1, which must then see its
    // comparators three times within 64 samples.
    static function automatic engine_config_t workload_config();
      engine_config_t c;
      c = reset_config();
      c.comparator[0]  = '{value: 32'h0000_00A5, mask: 32'h0000_00FF, default: '0};
      c.comparator[1]  = '{rise: 32'h8000_0000, low: 16'h4000, high: 16'h7FFF, offset: 5'd8, range_enable: 1, default: '0};
      c.comparator[2]  = '{value: 32'h0000_0050, mask: 32'h0000_00F0, fall: 32'h4000_0000, default: '0};
      c.comparator[3]  = '{value: 32'h0000_0005, mask: 32'h0000_000F, fall: 32'h4000_0000, default: '0};
      c.comparator[4]  = '{value: 32'h1200_0000, mask: 32'hFF00_0000, default: '0};
      c.comparator[5]  = '{rise: 32'h0000_0300, default: '0};
      c.comparator[6]  = '{fall: 32'h0001_0000, low: 16'h0100, high: 16'h01FF, offset: 5'd0, range_enable: 1, default: '0};
      c.comparator[7]  = '{value: 32'hCAFE_0000, mask: 32'hFFFF_0000, default: '0};
      c.comparator[8]  = '{low: 16'h8000, high: 16'h80FF, offset: 5'd16, range_enable: 1, default: '0};
      c.comparator[9]  = '{value: 32'h0000_0A00, mask: 32'h0000_0F00, rise: 32'h0010_0000, default: '0};
      c.comparator[10] = '{fall: 32'h0000_0081, default: '0};
      c.comparator[11] = '{value: 32'h0000_0000, mask: 32'h0000_0003, low: 16'h0000, high: 16'h0FFF, offset: 5'd20, range_enable: 1, default: '0};
      c.comparator[12] = '{value: 32'h0003_0000, mask: 32'h000F_0000, rise: 32'h0000_0040, default: '0};
      c.comparator[13] = '{low: 16'h1000, high: 16'h3FFF, offset: 5'd4, range_enable: 1, default: '0};
      c.comparator[14] = '{value: 32'h8000_0001, mask: 32'h8000_0001, fall: 32'h0000_1000, default: '0};
      c.comparator[15] = '{rise: 32'h0004_0000, fall: 32'h0000_0004, default: '0};
      c.level[0] = '{select: 16'h0001, all: 0, count: 14'd1, timeout: 16'd0};
      c.level[1] = '{select: 16'h000A, all: 0, count: 14'd3, timeout: 16'd64};
      c.level[2] = '{select: 16'hFFF0, all: 1, count: 14'd2, timeout: 16'd10};
      c.level[3] = '{select: 16'h0030, all: 0, count: 14'd1, timeout: 16'd0};
      c.last = 2'd1;
      return c;
    endfunction

    // Byte 0 equal to 0xA5 arms level 1, byte 1 equal to 0x3C counts
    // there; the bench places both patterns by hand.
    static function automatic engine_config_t replay_config(input bit [15:0] timeout);
      engine_config_t c;
      c = reset_config();
      c.comparator[0] = '{value: 32'h0000_00A5, mask: 32'h0000_00FF, default: '0};
      c.comparator[1] = '{value: 32'h0000_3C00, mask: 32'h0000_FF00, default: '0};
      c.comparator[2] = '{rise: 32'h0080_0000, default: '0};
      c.level[0] = '{select: 16'h0001, all: 0, count: 14'd1, timeout: 16'd0};
      c.level[1] = '{select: 16'h0002, all: 0, count: 14'd2, timeout: timeout};
      c.last = 2'd1;
      return c;
    endfunction

    static function automatic bit [31:0] scrub_replay_patterns(input bit [31:0] sample);
      if (sample[7:0] == 8'hA5) begin
        sample[0] = ~sample[0];
      end
      if (sample[15:8] == 8'h3C) begin
        sample[8] = ~sample[8];
      end
      return sample;
    endfunction

    static function automatic void place_pattern(input bit [23:0] segment, input int offset, input bit level_one);
      bit [31:0] sample;
      sample = get_sample(sample_number(segment, offset));
      if (level_one) begin
        sample[15:8] = 8'h3C;
      end else begin
        sample[7:0] = 8'hA5;
      end
      set_sample(sample_number(segment, offset), sample);
    endfunction

    // ----------------------------------------------------------------------
    // Test: workload
    // ----------------------------------------------------------------------

    static task automatic test_workload();
      bit [23:0] first;
      int        segments;
      real       rate;
      bit [31:0] sample;
      void'(keep_assignments(0));

      first    = 24'd200;
      segments = 64;
      load_config(workload_config());

      // No arming in the last 66 samples, so every segment ends idle
      build_trace(first, segments);
      for (longint j = trace_first; j < trace_first + trace.size(); j++) begin
        sample = get_sample(j);
        if (j % 256 >= 190 && sample[7:0] == 8'hA5) begin
          sample[0] = ~sample[0];
          set_sample(j, sample);
        end
      end

      prepare_search(first, segments, 32'h0);
      if (expected.replays != 0) begin
        fail("bench: workload trace needs replays");
      end
      start_search();
      service_search();

      rate = link_mbytes_per_s();
      $display("workload: %0d segments, %0d hits, %0d beats, %0d stall cycles",
               segments, expected.hits.size(), link.beats_accepted, link.stall_cycles);
      $display("FIGURE link_mbytes_per_s %0.1f", rate);
      if (link.stall_cycles != 0) begin
        fail($sformatf("trace_ready low for %0d cycles of a search without replays or full banks", link.stall_cycles));
      end
    endtask

    // ----------------------------------------------------------------------
    // Test: hit bursts
    // ----------------------------------------------------------------------

    // Two segments with hits on the first samples of the second, every
    // segment ending idle. Returns the clk cycles from the last beat to the
    // host_clk edge at which the DONE interrupt is seen.
    static task automatic burst_done_latency(input bit [23:0] first_segment, input int hits, output int latency);
      bit      seen;
      realtime rise_time;
      void'(keep_assignments(0));
      clean_trace(first_segment, 2);
      for (int j = 0; j < hits; j++) begin
        place_pattern(first_segment + 24'd1, j, 0);
      end
      prepare_search(first_segment, 2, 32'h0);
      if (expected.hits.size() != hits || expected.replays != 0) begin
        fail("bench: burst trace gives other hits or replays");
      end
      write_register(INTERRUPT_STATUS_ADDRESS, 32'h1F);
      start_search();
      host.wait_interrupt(20000, seen);
      rise_time = $realtime - host.output_delay;
      if (!seen) begin
        fail($sformatf("no DONE interrupt for the search of segment %0d", first_segment));
      end
      if (link.stall_cycles != 0) begin
        fail($sformatf("%0d stall cycles in a two-segment search with %0d hits", link.stall_cycles, hits));
      end
      latency = int'($floor((rise_time - link.last_beat_time) / clk_period));
      write_register(INTERRUPT_STATUS_ADDRESS, 32'h1F);
      consumed = 0;
      check_search_end();
    endtask

    // Hits on the first 32 samples of each of segments 1 to 12 of a
    // 24-segment search: 384 hits, 6% of the samples, fewer than one per
    // four samples in every segment, no replay and no full bank. The link
    // keeps its full rate, and a burst in the last segment does not delay
    // DONE beyond the read group of a search without hits.
    static task automatic test_hit_bursts();
      bit [23:0] first;
      int        quiet;
      int        burst;
      int        margin;
      void'(keep_assignments(0));

      first = 24'd700;
      load_config(hit_config());
      clean_trace(first, 24);
      for (int s = 1; s <= 12; s++) begin
        for (int j = 0; j < 32; j++) begin
          place_pattern(first + 24'(s), j, 0);
        end
      end
      prepare_search(first, 24, 32'h0);
      if (expected.hits.size() != 384 || expected.replays != 0) begin
        fail($sformatf("bench: burst trace gives %0d hits and %0d replays", expected.hits.size(), expected.replays));
      end
      start_search();
      service_search();
      $display("hit bursts: 24 segments, %0d hits, %0d beats, %0d stall cycles, %0.1f MB/s",
               expected.hits.size(), link.beats_accepted, link.stall_cycles, link_mbytes_per_s());
      if (link.stall_cycles != 0) begin
        fail($sformatf("trace_ready low for %0d cycles of a search without replays or full banks, with 32 hits early in each of 12 segments",
                       link.stall_cycles));
      end

      // DONE follows the last beat by a fixed latency within one read
      // group, and the interrupt's synchronizer adds up to two host_clk
      // cycles between two searches
      search_interrupt_enable = 4'h4;
      burst_done_latency(24'd900, 0, quiet);
      burst_done_latency(24'd910, 32, burst);
      search_interrupt_enable = 4'h7;
      margin = 3 + int'($ceil(2.0 * host_period / clk_period));
      $display("hit bursts: DONE interrupt %0d clk cycles after the last beat without hits, %0d with 32 hits early in the last segment",
               quiet, burst);
      if (burst > quiet + margin) begin
        fail($sformatf("DONE interrupt %0d clk cycles after the last beat with 32 hits early in the last segment, against %0d without hits",
                       burst, quiet));
      end
    endtask

    // ----------------------------------------------------------------------
    // Test: replays
    // ----------------------------------------------------------------------

    // A pattern at offset 250 keeps level 1 armed across the boundary.
    static task automatic replay_search(input int replays_wanted, output longint stall_cycles);
      bit [23:0] first;
      int        segments;
      void'(keep_assignments(0));

      first = 24'd1000;
      if (replays_wanted == 2) begin
        segments = 24;
        load_config(replay_config(16'd300));
      end else begin
        segments = 40;
        load_config(replay_config(16'd600));
      end
      build_trace(first, segments);
      foreach (trace[i]) begin
        trace[i] = scrub_replay_patterns(trace[i]);
      end

      // Hits inside segments
      place_pattern(first + 3, 100, 0);
      place_pattern(first + 3, 120, 1);
      place_pattern(first + 3, 130, 1);
      place_pattern(first + 12, 7, 0);
      place_pattern(first + 12, 8, 1);
      place_pattern(first + 12, 9, 1);

      if (replays_wanted == 2) begin
        // Chain of two, replays of first + 9 and first + 10 with a hit
        place_pattern(first + 8, 250, 0);
        place_pattern(first + 10, 10, 1);
        place_pattern(first + 10, 20, 1);
      end else begin
        // Chain of three, ended by the timeout
        place_pattern(first + 6, 250, 0);
        // Chain of two, ended by a hit
        place_pattern(first + 14, 250, 0);
        place_pattern(first + 16, 30, 1);
        place_pattern(first + 16, 40, 1);
        // Single replays four segments apart
        place_pattern(first + 20, 240, 0);
        place_pattern(first + 21, 3, 1);
        place_pattern(first + 21, 7, 1);
        place_pattern(first + 24, 245, 0);
        place_pattern(first + 25, 1, 1);
        place_pattern(first + 25, 2, 1);
        place_pattern(first + 28, 230, 0);
        place_pattern(first + 29, 0, 1);
        place_pattern(first + 29, 5, 1);
      end

      prepare_search(first, segments, 32'h0);
      if (expected.replays != replays_wanted) begin
        fail($sformatf("bench: replay trace gives %0d replays, not %0d", expected.replays, replays_wanted));
      end
      start_search();
      service_search();

      stall_cycles = link.stall_cycles;
      $display("replays: %0d replays, %0d hits, %0d stall cycles, %0.1f MB/s",
               replays_wanted, expected.hits.size(), link.stall_cycles, link_mbytes_per_s());
    endtask

    // Lone replays in a search of 34 segments. An arming pattern at offset
    // 250 with a level 1 timeout of 100 keeps exactly the next segment away
    // from idle. The link stalls when the replayed segment's half is wanted
    // again, eight segments later, so the search runs on past that.
    static task automatic lone_replay_search(input int first_replay, input int second_replay,
                                             output longint stall_cycles);
      bit [23:0] first;
      int        replays;
      void'(keep_assignments(0));

      first = 24'd1100;
      load_config(replay_config(16'd100));
      build_trace(first, 34);
      foreach (trace[i]) begin
        trace[i] = scrub_replay_patterns(trace[i]);
      end
      replays = 0;
      if (first_replay > 0) begin
        place_pattern(first + 24'(first_replay - 1), 250, 0);
        replays++;
      end
      if (second_replay > 0) begin
        place_pattern(first + 24'(second_replay - 1), 250, 0);
        replays++;
      end
      prepare_search(first, 34, 32'h0);
      if (expected.replays != replays) begin
        fail($sformatf("bench: lone replay trace gives %0d replays, not %0d", expected.replays, replays));
      end
      start_search();
      service_search();
      stall_cycles = link.stall_cycles;
    endtask

    // A stall cycle is a clk cycle in which the controller offers a beat and
    // trace_ready refuses it. The link never pauses in these searches, so
    // the stall cycles are all the cycles that a search takes beyond one a
    // beat. The chained figure is the stall cycles of two searches, with a
    // chain of two and with chains of three and two and single replays,
    // over their ten replays. A lone replay is the only replay of its
    // search, and its cost is the stall cycles of that search less those
    // of the same search without it. A later replay comes 16 to 19 segments
    // after a lone one, and its cost is measured against the search with the
    // lone one alone. The engine that it falls on relative to the first
    // sets that cost, so the four distances cover the four engines.
    static task automatic test_replays();
      longint two;
      longint eight;
      longint none;
      longint lone;
      longint later;
      longint later_sum;
      void'(keep_assignments(0));
      replay_search(2, two);
      replay_search(8, eight);
      $display("FIGURE link_stall_cycles_per_replay %0.1f", real'(two + eight) / 10.0);

      lone_replay_search(0, 0, none);
      if (none != 0) begin
        fail($sformatf("trace_ready low for %0d cycles of a search without replays or full banks", none));
      end
      lone_replay_search(5, 0, lone);
      $display("FIGURE replay_lone_stall_cycles %0.1f", real'(lone - none));
      later_sum = 0;
      for (int distance = 16; distance < 20; distance++) begin
        lone_replay_search(5, 5 + distance, later);
        $display("replays: a replay %0d segments after a lone one costs %0d stall cycles", distance, later - lone);
        later_sum += later - lone;
      end
      $display("FIGURE replay_later_stall_cycles %0.1f", real'(later_sum) / 4.0);
    endtask

    // ----------------------------------------------------------------------
    // Test: full banks
    // ----------------------------------------------------------------------

    static task automatic test_full_banks();
      engine_config_t c;
      bit [31:0]      sample;
      void'(keep_assignments(0));

      // Every sample a hit, released late
      c = reset_config();
      c.comparator[0] = '{mask: 32'h0, default: '0};
      c.level[0]      = '{select: 16'h0001, all: 0, count: 14'd1, timeout: 16'd0};
      load_config(c);
      build_trace(24'd300, 5);
      release_delay = 800;
      run_search(24'd300, 5, 32'h0);
      $display("full banks: %0d entries, every sample a hit", expected.hits.size());

      // Every second sample a hit; a sample with bit 31 set shifts the
      // pairing, and the segment after it is replayed near the full banks.
      c.comparator[0] = '{value: 32'h0, mask: 32'h8000_0000, default: '0};
      c.level[1]      = '{select: 16'h0001, all: 0, count: 14'd1, timeout: 16'd0};
      c.last          = 2'd1;
      load_config(c);
      build_trace(24'd500, 10);
      foreach (trace[i]) begin
        trace[i][31] = 0;
      end
      sample = get_sample(sample_number(24'd503, 100));
      set_sample(sample_number(24'd503, 100), sample | 32'h8000_0000);
      sample = get_sample(sample_number(24'd504, 31));
      set_sample(sample_number(24'd504, 31), sample | 32'h8000_0000);
      sample = get_sample(sample_number(24'd507, 100));
      set_sample(sample_number(24'd507, 100), sample | 32'h8000_0000);
      sample = get_sample(sample_number(24'd508, 50));
      set_sample(sample_number(24'd508, 50), sample | 32'h8000_0000);
      release_delay = 1500;
      release_spare = 1;
      link.gap_percent = 10;
      run_search(24'd500, 10, 32'h0);
      $display("full banks: %0d entries, %0d replays", expected.hits.size(), expected.replays);
      release_spare    = 0;
      release_delay    = 0;
      link.gap_percent = 0;

      // Every sample from offset 153 a hit. An engine waiting for the
      // commit point holds a backlog when its hit and end marker at offset
      // 255 enter the queue together, and the 104 entries of a segment
      // move that point by eight queue entries from one segment to the next.
      c = reset_config();
      c.comparator[0] = '{value: 32'h8000_0000, mask: 32'h8000_0000, default: '0};
      c.level[0]      = '{select: 16'h0001, all: 0, count: 14'd1, timeout: 16'd0};
      load_config(c);
      build_trace(24'd600, 16);
      for (longint j = trace_first; j < trace_first + trace.size(); j++) begin
        sample = get_sample(j);
        sample[31] = j % 256 >= 153;
        set_sample(j, sample);
      end
      run_search(24'd600, 16, 32'h0);
      $display("full banks: %0d entries in dense tails", expected.hits.size());
    endtask

    // ----------------------------------------------------------------------
    // Test: start and resume
    // ----------------------------------------------------------------------

    static task automatic test_start_resume();
      engine_config_t c;
      bit [31:0]      sample;
      bit [31:0]      resume_state;
      search_result_t whole;
      longint         j;
      void'(keep_assignments(0));

      link.gap_percent     = 30;
      link.request_latency = 20;
      link.latency_spread  = 40;

      // Start at s > 0 with a rise on bit 5 and a fall on bit 6 at the
      // first sample, seen only against sample 256 s - 1.
      c = reset_config();
      c.comparator[0] = '{rise: 32'h0000_0020, default: '0};
      c.comparator[1] = '{fall: 32'h0000_0040, default: '0};
      c.comparator[2] = '{rise: 32'h0000_0080, mask: 32'h0000_0100, value: 32'h0000_0100, default: '0};
      c.level[0]      = '{select: 16'h0003, all: 1, count: 14'd1, timeout: 16'd0};
      load_config(c);
      build_trace(24'd1000, 4);
      foreach (trace[i]) begin
        trace[i][6:5] = 2'b10;
      end
      j = sample_number(24'd1000, 0);
      set_sample(j - 4, get_sample(j - 4) & ~32'h60);
      set_sample(j - 3, get_sample(j - 3) | 32'h20);
      set_sample(j - 2, (get_sample(j - 2) & ~32'h40) | 32'h20);
      set_sample(j - 1, (get_sample(j - 1) & ~32'h20) | 32'h40);
      set_sample(j,     (get_sample(j) & ~32'h40) | 32'h20);
      set_sample(j + 1, get_sample(j + 1) & ~32'h60);
      set_sample(j + 2, (get_sample(j + 2) & ~32'h40) | 32'h60);
      set_sample(sample_number(24'd1001, 255), get_sample(sample_number(24'd1001, 255)) & ~32'h20);
      set_sample(sample_number(24'd1002, 0), (get_sample(sample_number(24'd1002, 0)) | 32'h20) & ~32'h40);
      prepare_search(24'd1000, 4, 32'h0);
      if (expected.hits.size() == 0 || expected.hits[0] != {24'd1000, 8'd0}) begin
        fail("bench: start trace gives no hit at the first sample");
      end
      start_search();
      service_search();

      // Start at sample 0: edge terms on the first sample are false
      c.level[0] = '{select: 16'h0003, all: 0, count: 14'd1, timeout: 16'd0};
      load_config(c);
      build_trace(24'd0, 3);
      foreach (trace[i]) begin
        trace[i][6:5] = 2'b10;
      end
      set_sample(0, get_sample(0) | 32'h60);
      set_sample(1, get_sample(1) & ~32'h60);
      set_sample(2, get_sample(2) | 32'h20);
      prepare_search(24'd0, 3, 32'h0);
      if (expected.hits.size() == 0 || expected.hits[0] == 32'h0) begin
        fail("bench: sample 0 trace is wrong");
      end
      start_search();
      service_search();

      // Start at sample 0 with value and range terms only: a hit at sample 0
      c.comparator[3] = '{value: 32'h0, mask: 32'h0, low: 16'h0000, high: 16'hFFFF, offset: 5'd31, range_enable: 1, default: '0};
      c.level[0]      = '{select: 16'h0008, all: 0, count: 14'd1, timeout: 16'd0};
      load_config(c);
      build_trace(24'd0, 1);
      prepare_search(24'd0, 1, 32'h0);
      start_search();
      service_search();

      // Sample 0 with one rise or fall bit on each comparator, 64 searches
      // so that each comparator takes each bit both ways. No edge term
      // holds there, and the trace holds still afterwards.
      for (int search = 0; search < 64; search++) begin
        c = reset_config();
        for (int k = 0; k < COMPARATORS; k++) begin
          if ((search + k) % 64 < 32) begin
            c.comparator[k].rise = 32'(1) << ((search + k) % 32);
          end else begin
            c.comparator[k].fall = 32'(1) << ((search + k) % 32);
          end
        end
        c.level[0] = '{select: 16'hFFFF, all: 0, count: 14'd1, timeout: 16'd0};
        load_config(c);
        build_trace(24'd0, 1);
        foreach (trace[i]) begin
          trace[i] = (search % 2 == 0) ? 32'hFFFF_FFFF : 32'h0;
        end
        run_search(24'd0, 1, 32'h0);
      end

      // Whole search over 2000 to 2005, with level 1 armed from 2002 on
      load_config(replay_config(16'd0));
      build_trace(24'd2000, 6);
      foreach (trace[i]) begin
        trace[i] = scrub_replay_patterns(trace[i]);
      end
      place_pattern(24'd2000, 10, 0);
      place_pattern(24'd2000, 20, 1);
      place_pattern(24'd2000, 30, 1);
      place_pattern(24'd2002, 200, 0);
      place_pattern(24'd2003, 50, 1);
      place_pattern(24'd2004, 10, 1);
      place_pattern(24'd2005, 128, 0);
      run_search(24'd2000, 6, 32'h0);
      whole = expected;

      // Resume at 2003 from the checkpoint of 2002
      read_register(TABLE_BASE + 16'(2002 % 256), resume_state);
      if (resume_state == 32'h0) begin
        fail("bench: checkpoint of segment 2002 is idle");
      end
      prepare_search(24'd2003, 3, resume_state);
      for (int i = 0; i < 3; i++) begin
        if (expected.end_states[i] != whole.end_states[3 + i]) begin
          fail("bench: resumed model differs from the whole search");
        end
      end
      start_search();
      service_search();

      // Start states at the counter and timer limits
      c = reset_config();
      c.comparator[0] = '{value: 32'h0000_0001, mask: 32'h0000_0001, default: '0};
      c.level[0]      = '{select: 16'h0001, all: 0, count: 14'h3FFF, timeout: 16'd0};
      c.level[1]      = '{select: 16'h0001, all: 0, count: 14'd5, timeout: 16'hFFFF};
      c.last          = 2'd1;
      load_config(c);
      build_trace(24'd77, 2);
      set_sample(sample_number(24'd77, 0), get_sample(sample_number(24'd77, 0)) | 32'h1);
      run_search(24'd77, 2, {2'd0, 14'h3FFF, 16'd0});
      build_trace(24'd90, 1);
      run_search(24'd90, 1, {2'd1, 14'd0, 16'hFFFE});

      // Timer held at its limit with no timeout
      c.level[1] = '{select: 16'h0001, all: 0, count: 14'd200, timeout: 16'd0};
      load_config(c);
      build_trace(24'd91, 2);
      run_search(24'd91, 2, {2'd1, 14'd0, 16'hFFF0});

      link.gap_percent     = 0;
      link.request_latency = 0;
      link.latency_spread  = 0;
    endtask

    // ----------------------------------------------------------------------
    // Test: registers
    // ----------------------------------------------------------------------

    // Reads a memory word while the search may write it: every read gives
    // the old or the new word, and never old after new.
    static task automatic poll_word(input bit [15:0] address, input bit [31:0] old_value, input bit [31:0] new_value,
                             input int limit, output int reads);
      bit [31:0] data;
      bit        seen_new;
      void'(keep_assignments(0));
      seen_new = 0;
      reads    = 0;
      while (!seen_new && reads < limit) begin
        read_register(address, data);
        reads++;
        if (data === new_value) begin
          seen_new = 1;
        end else if (data !== old_value) begin
          fail($sformatf("read 0x%04h during its write gave %s, expected old %s or new %s",
                         address, hex(data), hex(old_value), hex(new_value)));
        end
      end
    endtask

    static task automatic test_registers();
      engine_config_t c;
      bit [31:0]      data;
      bit [31:0]      status;
      bit [15:0]      address;
      bit [15:0]      unmapped[$];
      search_result_t previous;
      int             reads;
      int             collisions;
      void'(keep_assignments(0));

      // Configuration write in the first host_clk cycle after reset
      config_write(8'h01, 32'h0000_00FF);

      // Reset values
      expect_register(ID_ADDRESS, ID_VALUE, "ID");
      for (int a = 1; a <= 12; a++) begin
        expect_register(16'(a), 32'h0, "reset value");
      end
      unmapped = '{16'h000D, 16'h000F, 16'h0010, 16'h00FF, 16'h0191, 16'h01FF, 16'h0800, 16'h0FFF,
                   16'h1400, 16'h1FFF, 16'h2100, 16'h3000, 16'h4003, 16'h8000, 16'h8003, 16'hFFFF};
      foreach (unmapped[i]) begin
        expect_register(unmapped[i], 32'h0, "unmapped address");
      end
      expect_register(16'h0100, 32'h0, "configuration read");
      expect_register(16'h0101, 32'h0, "configuration read");
      expect_register(16'h0190, 32'h0, "configuration read");

      // Read-write fields and their widths
      write_register(START_SEGMENT_ADDRESS, 32'hFFFF_FFFF);
      expect_register(START_SEGMENT_ADDRESS, 32'h00FF_FFFF, "START_SEGMENT width");
      write_register(SEGMENT_COUNT_ADDRESS, 32'hFFFF_FFFF);
      expect_register(SEGMENT_COUNT_ADDRESS, 32'h00FF_FFFF, "SEGMENT_COUNT width");
      write_register(START_STATE_ADDRESS, 32'hFFFF_FFFF);
      expect_register(START_STATE_ADDRESS, 32'hFFFF_FFFF, "START_STATE width");
      write_register(INTERRUPT_ENABLE_ADDRESS, 32'hFFFF_FFFF);
      expect_register(INTERRUPT_ENABLE_ADDRESS, 32'h0000_001F, "INTERRUPT_ENABLE width");
      write_register(START_SEGMENT_ADDRESS, 32'h5A12_3456);
      write_register(SEGMENT_COUNT_ADDRESS, 32'hA5AB_CDEF);
      write_register(START_STATE_ADDRESS, 32'h89AB_CDEF);
      write_register(INTERRUPT_ENABLE_ADDRESS, 32'h0000_000D);
      expect_register(START_SEGMENT_ADDRESS, 32'h0012_3456, "START_SEGMENT");
      expect_register(SEGMENT_COUNT_ADDRESS, 32'h00AB_CDEF, "SEGMENT_COUNT");
      expect_register(START_STATE_ADDRESS, 32'h89AB_CDEF, "START_STATE");
      expect_register(INTERRUPT_ENABLE_ADDRESS, 32'h0000_000D, "INTERRUPT_ENABLE");

      // Read-only, write-only and unmapped writes change nothing
      write_raw(ID_ADDRESS, 32'hFFFF_FFFF);
      write_raw(STATUS_ADDRESS, 32'hFFFF_FFFF);
      write_raw(INDEX_COUNT_ADDRESS, 32'hFFFF_FFFF);
      write_raw(HIT_COUNT_ADDRESS, 32'hFFFF_FFFF);
      write_raw(SEGMENT_DONE_ADDRESS, 32'hFFFF_FFFF);
      write_raw(REPLAY_COUNT_ADDRESS, 32'hFFFF_FFFF);
      write_raw(INTERRUPT_STATUS_ADDRESS, 32'hFFFF_FFFF);
      write_raw(INDEX_RELEASE_ADDRESS, 32'hFFFF_FFFF);
      foreach (unmapped[i]) begin
        write_raw(unmapped[i], 32'hFFFF_FFFF);
      end
      expect_register(ID_ADDRESS, ID_VALUE, "ID after a write");
      for (int a = 1; a <= 12; a++) begin
        case (16'(a))
          START_SEGMENT_ADDRESS:    expect_register(16'(a), 32'h0012_3456, "START_SEGMENT after other writes");
          SEGMENT_COUNT_ADDRESS:    expect_register(16'(a), 32'h00AB_CDEF, "SEGMENT_COUNT after other writes");
          START_STATE_ADDRESS:      expect_register(16'(a), 32'h89AB_CDEF, "START_STATE after other writes");
          INTERRUPT_ENABLE_ADDRESS: expect_register(16'(a), 32'h0000_000D, "INTERRUPT_ENABLE after other writes");
          default:                  expect_register(16'(a), 32'h0, "read-only register after a write");
        endcase
      end
      foreach (unmapped[i]) begin
        expect_register(unmapped[i], 32'h0, "unmapped address after a write");
      end

      // START with SEGMENT_COUNT 0 and CONTROL written 0 are ignored
      write_register(SEGMENT_COUNT_ADDRESS, 32'h0);
      link.clear_record();
      write_register(CONTROL_ADDRESS, 32'h1);
      write_register(CONTROL_ADDRESS, 32'h0);
      host.wait_cycles(50);
      expect_register(STATUS_ADDRESS, 32'h0, "STATUS after START with SEGMENT_COUNT 0");
      if (link.requests != 0 || trace_request_valid) begin
        fail("trace request after START with SEGMENT_COUNT 0");
      end
      write_register(INTERRUPT_ENABLE_ADDRESS, 32'h0);

      // First search; its words are the old content for the next one.
      // Level 1 has no timeout, so every segment after the arming
      // pattern ends armed and is replayed.
      load_config(replay_config(16'd0));
      config_write(8'h06, 32'hFFFF_FFFF);
      config_write(8'h07, 32'hFFFF_FFFF);
      config_write(8'h8F, 32'hFFFF_FFFF);
      build_trace(24'd10, 8);
      foreach (trace[i]) begin
        trace[i] = scrub_replay_patterns(trace[i]);
      end
      for (int s = 0; s < 8; s++) begin
        place_pattern(24'd10 + 24'(s), 60 + 20 * s, 0);
        place_pattern(24'd10 + 24'(s), 61 + 20 * s, 1);
        place_pattern(24'd10 + 24'(s), 62 + 20 * s, 1);
      end
      place_pattern(24'd11, 251, 0);
      run_search(24'd10, 8, 32'h0);
      previous = expected;

      // Second search over the same segments with other states. Writes
      // while it runs: START and configuration are ignored, the search
      // parameters wait for the next search.
      build_trace(24'd10, 8);
      foreach (trace[i]) begin
        trace[i] = scrub_replay_patterns(trace[i]);
      end
      for (int s = 0; s < 8; s++) begin
        place_pattern(24'd10 + 24'(s), 10 + 25 * s, 0);
        place_pattern(24'd10 + 24'(s), 12 + 25 * s, 1);
        place_pattern(24'd10 + 24'(s), 14 + 25 * s, 1);
      end
      place_pattern(24'd10, 254, 0);
      link.gap_percent     = 40;
      link.request_latency = 30;
      prepare_search(24'd10, 8, 32'h0);
      start_search();
      write_register(CONTROL_ADDRESS, 32'h1);
      config_write(8'h00, 32'h0000_00A4, 1);
      config_write(8'h81, 32'h0000_0003, 1);
      write_register(START_SEGMENT_ADDRESS, 32'h0000_0040);
      write_register(SEGMENT_COUNT_ADDRESS, 32'h0000_0002);
      write_register(START_STATE_ADDRESS, 32'h4000_0011);
      read_register(STATUS_ADDRESS, status);
      if (!status[STATUS_RUNNING]) begin
        fail("bench: second search ended before the writes that meet it");
      end
      expect_register(START_SEGMENT_ADDRESS, 32'h0000_0040, "START_SEGMENT written during a search");
      expect_register(SEGMENT_COUNT_ADDRESS, 32'h0000_0002, "SEGMENT_COUNT written during a search");
      expect_register(START_STATE_ADDRESS, 32'h4000_0011, "START_STATE written during a search");

      // Words read while the search writes them
      collisions = 0;
      for (int s = 0; s < 8; s++) begin
        if (previous.end_states[s] != expected.end_states[s]) begin
          poll_word(TABLE_BASE + 16'((10 + s) % 256), previous.end_states[s], expected.end_states[s], 400, reads);
          collisions += (reads > 1);
        end
      end
      for (int e = 4; e < expected.hits.size() && e < previous.hits.size(); e += 3) begin
        if (previous.hits[e] != expected.hits[e]) begin
          poll_word(INDEX_BASE + 16'(e), previous.hits[e], expected.hits[e], 400, reads);
          collisions += (reads > 1);
        end
      end
      $display("registers: %0d memory words seen changing under reads", collisions);
      service_search();

      // Third search from the parameters written during the second
      link.gap_percent    = 0;
      build_trace(24'h40, 2);
      prepare_search(24'h40, 2, 32'h4000_0011);
      link.clear_record();
      write_register(CONTROL_ADDRESS, 32'h1);
      service_search();

      // Checkpoint words polled across their writes. Level 1 stays armed
      // from an early pattern on, so every end state is distinct and not
      // idle in both searches, and each segment is replayed.
      load_config(replay_config(16'd0));
      for (int pass = 0; pass < 2; pass++) begin
        build_trace(24'd100, 40);
        foreach (trace[i]) begin
          trace[i] = scrub_replay_patterns(trace[i]);
        end
        place_pattern(24'd100, (pass == 0) ? 10 : 100, 0);
        prepare_search(24'd100, 40, 32'h0);
        if (pass == 0) begin
          run_search(24'd100, 40, 32'h0);
          previous = expected;
        end else begin
          start_search();
          collisions       = 0;
          host.idle_spread = 2;
          for (int s = 1; s < 40; s++) begin
            poll_word(TABLE_BASE + 16'((100 + s) % 256), previous.end_states[s], expected.end_states[s], 200, reads);
            collisions += (reads > 1);
          end
          host.idle_spread = 0;
          service_search();
          $display("registers: %0d checkpoint words seen changing under reads", collisions);
        end
      end

      // INTERRUPT_STATUS is write-one-to-clear and drives reg_interrupt
      // through INTERRUPT_ENABLE
      search_interrupt_enable = 4'h0;
      build_trace(24'd20, 1);
      prepare_search(24'd20, 1, 32'h0);
      start_search();
      search_interrupt_enable = 4'h7;
      do begin
        read_register(STATUS_ADDRESS, status);
      end while (!status[STATUS_DONE]);
      host.wait_cycles(10);
      if (reg_interrupt !== 1'b0) begin
        fail("reg_interrupt high with INTERRUPT_ENABLE 0");
      end
      model_interrupt_status = interrupt_status_step(model_interrupt_status, search_interrupt_events(expected), '0);
      expect_register(INTERRUPT_STATUS_ADDRESS, 32'(model_interrupt_status), "INTERRUPT_STATUS after a search");
      write_register(INTERRUPT_STATUS_ADDRESS, 32'h0);
      write_register(INTERRUPT_STATUS_ADDRESS, 32'h3);
      expect_register(INTERRUPT_STATUS_ADDRESS, 32'(model_interrupt_status), "INTERRUPT_STATUS after writing 0 to DONE");
      write_register(INTERRUPT_ENABLE_ADDRESS, 32'h3);
      host.wait_cycles(10);
      if (reg_interrupt !== 1'b0) begin
        fail("reg_interrupt high with DONE not enabled");
      end
      write_register(INTERRUPT_ENABLE_ADDRESS, 32'h4);
      host.wait_cycles(10);
      if (reg_interrupt !== 1'b1) begin
        fail("reg_interrupt low with DONE set and enabled");
      end
      write_register(INTERRUPT_STATUS_ADDRESS, 32'h4);
      host.wait_cycles(10);
      if (reg_interrupt !== 1'b0) begin
        fail("reg_interrupt high after DONE was cleared");
      end
      expect_register(INTERRUPT_STATUS_ADDRESS, 32'(model_interrupt_status), "INTERRUPT_STATUS after clearing DONE");

      // HIT of the earlier searches, set and cleared in the same way
      write_register(INTERRUPT_ENABLE_ADDRESS, 32'h8);
      host.wait_cycles(10);
      if (reg_interrupt !== model_interrupt_status[INTERRUPT_HIT]) begin
        fail($sformatf("reg_interrupt %b with HIT %0d enabled", reg_interrupt, model_interrupt_status[INTERRUPT_HIT]));
      end
      write_register(INTERRUPT_STATUS_ADDRESS, 32'h8);
      host.wait_cycles(10);
      if (reg_interrupt !== 1'b0) begin
        fail("reg_interrupt high after HIT was cleared");
      end

      // REPLAY of the earlier searches, which replayed segments
      if (!model_interrupt_status[INTERRUPT_REPLAY]) begin
        fail("bench: the searches with replays left REPLAY clear in the model");
      end
      write_register(INTERRUPT_ENABLE_ADDRESS, 32'h10);
      host.wait_cycles(10);
      if (reg_interrupt !== 1'b1) begin
        fail("reg_interrupt low with REPLAY set and enabled");
      end
      write_register(INTERRUPT_STATUS_ADDRESS, 32'hFFFF_FFEF);
      host.wait_cycles(10);
      if (reg_interrupt !== 1'b1) begin
        fail("reg_interrupt low after a clear of every bit but REPLAY");
      end
      expect_register(INTERRUPT_STATUS_ADDRESS, 32'h10, "INTERRUPT_STATUS after a clear of every bit but REPLAY");
      write_register(INTERRUPT_STATUS_ADDRESS, 32'h10);
      host.wait_cycles(10);
      if (reg_interrupt !== 1'b0) begin
        fail("reg_interrupt high after REPLAY was cleared");
      end
      expect_register(INTERRUPT_STATUS_ADDRESS, 32'h0, "INTERRUPT_STATUS after clearing HIT and REPLAY");
      write_register(INTERRUPT_ENABLE_ADDRESS, 32'h0);
      consumed = 0;
      check_search_end();

      // Memory words are read-only
      write_raw(TABLE_BASE + 16'd20, ~expected.end_states[0]);
      write_raw(INDEX_BASE + 16'd0, 32'hFFFF_FFFF);
      expect_register(TABLE_BASE + 16'd20, expected.end_states[0], "checkpoint word after a write");
      if (index_known[0][0]) begin
        expect_register(INDEX_BASE, index_content[0][0], "index word after a write");
      end

      // A bank left full; START then clears counts and flags
      c = reset_config();
      c.comparator[0] = '{mask: 32'h0000_0003, value: 32'h0000_0001, default: '0};
      c.level[0]      = '{select: 16'h0001, all: 0, count: 14'd1, timeout: 16'd0};
      load_config(c);
      build_trace(24'd30, 12);
      release_banks = 0;
      run_search(24'd30, 12, 32'h0);
      release_banks = 1;
      read_register(STATUS_ADDRESS, status);
      if (!status[STATUS_BANK0_FULL]) begin
        fail("bench: first bank did not fill");
      end
      link.request_latency = 3000;
      build_trace(24'd50, 1);
      prepare_search(24'd50, 1, 32'h0);
      start_search();
      expect_register(STATUS_ADDRESS, 32'h1, "STATUS right after START");
      expect_register(HIT_COUNT_ADDRESS, 32'h0, "HIT_COUNT right after START");
      expect_register(SEGMENT_DONE_ADDRESS, 32'h0, "SEGMENT_DONE right after START");
      expect_register(REPLAY_COUNT_ADDRESS, 32'h0, "REPLAY_COUNT right after START");
      expect_register(INDEX_COUNT_ADDRESS, 32'h0, "INDEX_COUNT right after START");
      link.request_latency = 0;
      service_search();
    endtask

    // ----------------------------------------------------------------------
    // Test: resets
    // ----------------------------------------------------------------------

    // A reset of minimum length in each clk cycle of a register write, a
    // register read and a memory read, at a random point of the cycle and
    // after a random number of idle host cycles. The request is dropped at
    // the cut or kept across the reset. A dropped request is never
    // acknowledged and a kept one is served once. The first access after
    // the reset is raised in the reset's first host_clk cycle and reads a
    // register that was just given a random value, which rst_n must clear
    // and host_rst_n alone must keep.
    static task automatic reset_sweep(input bit clock_reset, input bit host_reset);
      realtime   begin_time;
      int        span;
      int        step;
      bit [31:0] data;
      bit [31:0] pattern;
      bit [31:0] old_state;
      bit [31:0] table_word;
      bit [31:0] status_before;
      bit [31:0] value_before;
      bit [31:0] expected_value;
      realtime   release_time;
      int        early;
      int        late;
      bit        missed;
      string     outcome;
      bit        cut;
      bit        keep;
      bit        write;
      bit [15:0] address;
      bit [15:0] first_address;
      bit [15:0] first_reads[3];
      bit [7:0]  table_address;
      void'(keep_assignments(0));

      first_reads = '{START_SEGMENT_ADDRESS, SEGMENT_COUNT_ADDRESS, INTERRUPT_ENABLE_ADDRESS};
      read_register(STATUS_ADDRESS, status_before);
      begin_time = $realtime;
      read_register(ID_ADDRESS, data);
      span = int'(($realtime - begin_time) / clk_period) + 4;

      table_address = 8'd0;
      for (int a = 0; a < 256; a++) begin
        if (table_known[a]) begin
          table_address = 8'(a);
        end
      end

      step = 0;
      for (int k = 0; k <= span; k++) begin
        for (int kind = 0; kind < 3; kind++) begin
          write   = (kind == 0);
          address = (kind == 0) ? START_STATE_ADDRESS : (kind == 1) ? ID_ADDRESS : TABLE_BASE + 16'(table_address);
          pattern = {8'(k), 8'(kind), 16'($urandom)};
          keep    = (k + kind) % 2;

          // Random start state of the register read first after the reset
          first_address = first_reads[step % 3];
          step++;
          case (first_address)
            START_SEGMENT_ADDRESS:    write_register(first_address, 32'($urandom_range(1, 24'hFFFFFF)));
            SEGMENT_COUNT_ADDRESS:    write_register(first_address, 32'($urandom_range(1, 24'hFFFFFF)));
            default:                  write_register(first_address, 32'($urandom_range(1, 31)));
          endcase
          read_register(first_address, value_before);
          host.wait_cycles($urandom_range(2));
          old_state  = model_start_state;
          table_word = table_content[table_address];
          host.acknowledge_times  = {};
          host.acknowledge_widths = {};
          host.keep_across_reset = keep;

          fork
            host.transfer(write, address, pattern, data, cut);
            begin
              #(real'(k) * clk_period + real'($urandom_range(50, 1150)) / 100.0);
              pulse_resets(clock_reset, host_reset);
              release_time = $realtime;
            end
          join
          host.keep_across_reset = 0;
          if (host.failure != "") begin
            fail(host.failure);
          end

          // Acknowledges of the transfer. None may rise from the time the
          // reset reaches the host side until it ends. One that rose before
          // completed the transfer, even where the host saw the reset first,
          // and one that rose after it served a kept request. The host
          // samples 1 ns after the host_clk edge, so it can miss one that a
          // reset clears at once; it then keeps a kept request, which is
          // served again.
          early = 0;
          late  = 0;
          foreach (host.acknowledge_times[i]) begin
            if (host.acknowledge_times[i] < host_reset_time) begin
              early++;
              missed = host.acknowledge_widths[i] < host.output_delay;
            end else if (host.acknowledge_times[i] < release_time) begin
              fail($sformatf("reg_acknowledge rose %0.2f ns after a reset in cycle %0d fell, for %0.2f ns",
                             host.acknowledge_times[i] - reset_fall_time, k, host.acknowledge_widths[i]));
            end else begin
              late++;
            end
          end
          outcome = !cut ? "completed before" : keep ? "kept across" : "dropped at";
          if (early > 1 || late > 1 || (!cut && (early != 1 || late != 0)) || (cut && !keep && late != 0)
              || (cut && keep && (early + late == 0 || (early == 1 && late == 1 && !missed)))) begin
            fail($sformatf("%0d acknowledges before and %0d after a reset in cycle %0d, for a transfer %s it",
                           early, late, k, outcome));
          end
          if (!cut || keep) begin
            if (kind == 1 && data !== ID_VALUE) begin
              fail($sformatf("read of ID across a reset in cycle %0d gave %s", k, hex(data)));
            end
            if (kind == 2 && (!cut || early == 1 || !clock_reset) && data !== table_word) begin
              fail($sformatf("read of checkpoint word %0d across a reset in cycle %0d gave %s, expected %s",
                             table_address, k, hex(data), hex(table_word)));
            end
          end

          // First host_clk cycle after the reset, unless the kept request
          // is that access
          read_register(first_address, data);
          expected_value = clock_reset ? 32'h0 : value_before;
          if (data !== expected_value) begin
            fail($sformatf("first read after a reset in cycle %0d: 0x%04h gave %s, expected %s",
                           k, first_address, hex(data), hex(expected_value)));
          end

          read_register(START_STATE_ADDRESS, data);
          if (write) begin
            if (late == 1 || (early == 1 && !clock_reset)) begin
              if (data !== pattern) begin
                fail($sformatf("write %s a reset in cycle %0d: START_STATE %s, expected %s",
                               (late == 1) ? "served after" : "completed before", k, hex(data), hex(pattern)));
              end
            end else if (clock_reset) begin
              if (data !== 32'h0) begin
                fail($sformatf("write %s rst_n in cycle %0d: START_STATE %s, expected the reset value",
                               (early == 1) ? "completed before" : "cut by", k, hex(data)));
              end
            end else if (data !== old_state && data !== pattern) begin
              fail($sformatf("write cut by host_rst_n in cycle %0d: START_STATE %s, expected %s or %s",
                             k, hex(data), hex(old_state), hex(pattern)));
            end
            model_start_state = data;
          end else if (data !== model_start_state) begin
            fail($sformatf("read cut in cycle %0d changed START_STATE to %s", k, hex(data)));
          end
          expect_register(START_SEGMENT_ADDRESS, {8'd0, model_start_segment}, "START_SEGMENT after a cut transfer");
          expect_register(STATUS_ADDRESS, clock_reset ? 32'h0 : status_before, "STATUS after a cut transfer");
        end
      end
    endtask

    // A search cut by a reset at a chosen beat; rst_n ends it, host_rst_n
    // alone lets it finish.
    static task automatic reset_search(input bit clock_reset, input bit host_reset, input int cut_beat,
                                       input int unsigned latency);
      bit [31:0] status;
      bit        cut;
      int        waited;
      void'(keep_assignments(0));

      load_config(replay_config(16'd300));
      build_trace(24'd700, 12);
      foreach (trace[i]) begin
        trace[i] = scrub_replay_patterns(trace[i]);
      end
      place_pattern(24'd702, 40, 0);
      place_pattern(24'd702, 41, 1);
      place_pattern(24'd702, 42, 1);
      place_pattern(24'd705, 250, 0);
      place_pattern(24'd706, 41, 1);
      place_pattern(24'd706, 42, 1);
      place_pattern(24'd710, 2, 0);
      place_pattern(24'd710, 3, 1);
      place_pattern(24'd710, 4, 1);
      link.request_latency = latency;
      prepare_search(24'd700, 12, 32'h0);
      start_search();

      waited = 0;
      while (link.beats_accepted < cut_beat && waited < 100000) begin
        @(posedge clk);
        waited++;
      end

      // The reset falls during a read of STATUS
      fork
        host.transfer(0, STATUS_ADDRESS, 32'h0, status, cut);
        begin
          #(real'(2 + cut_beat % 11) * clk_period + 1.3);
          pulse_resets(clock_reset, host_reset);
        end
      join
      link.request_latency = 0;

      if (clock_reset) begin
        // Search ended with no result; registers at reset values
        config_write(8'h01, 32'h0000_00FF);
        for (int a = 1; a <= 12; a++) begin
          expect_register(16'(a), 32'h0, "register after rst_n in a search");
        end
        host.wait_cycles(100);
        if (reg_interrupt !== 1'b0) begin
          fail("reg_interrupt high after rst_n");
        end
        forget_memories();

        // Same search again from the first access after the reset
        load_config(replay_config(16'd300));
        prepare_search(24'd700, 12, 32'h0);
        start_search();
        service_search();
      end else begin
        // Search goes on; registers keep their values
        expect_register(START_SEGMENT_ADDRESS, {8'd0, model_start_segment}, "START_SEGMENT after host_rst_n");
        expect_register(SEGMENT_COUNT_ADDRESS, {8'd0, model_segment_count}, "SEGMENT_COUNT after host_rst_n");
        expect_register(START_STATE_ADDRESS, model_start_state, "START_STATE after host_rst_n");
        expect_register(INTERRUPT_ENABLE_ADDRESS, 32'(model_interrupt_enable), "INTERRUPT_ENABLE after host_rst_n");
        service_search();
      end
    endtask

    // rst_n alone cuts a request of 100 segments at the beat given. The
    // controller keeps the beats it owes across the reset until the top
    // cancels them, and the next search, over other segments with patterns
    // of its own, must see only its own trace. With start_early a second
    // rst_n strikes while the cancel is pending, and the START is written
    // while the cancel after it is still pending. The request must then
    // rise just after the edge that accepts the cancel.
    static task automatic reset_long_request(input bit host_reset, input int cut_beat,
                                             input int unsigned cancel_latency, input bit start_early);
      longint owed;
      longint dropped;
      int     cancels;
      int     waited;
      void'(keep_assignments(0));

      load_config(replay_config(16'd300));
      build_trace(24'd4000, 100);
      foreach (trace[i]) begin
        trace[i] = scrub_replay_patterns(trace[i]);
      end
      for (int s = 3; s < 100; s += 7) begin
        place_pattern(24'd4000 + 24'(s), 250, 0);
        place_pattern(24'd4001 + 24'(s), 20, 1);
      end
      link.gap_percent = 5;
      prepare_search(24'd4000, 100, 32'h0);
      start_search();

      waited = 0;
      while (link.beats_accepted < cut_beat && waited < 200000) begin
        @(posedge clk);
        waited++;
      end
      #(real'($urandom_range(100, 1100)) / 100.0);
      owed    = 64 * 100 + 1 - link.beats_accepted;
      cancels = link.cancels;
      dropped = link.dropped_beats;
      link.cancel_latency = cancel_latency;
      pulse_resets(1, host_reset);
      if (start_early) begin
        repeat ($urandom_range(20, 200)) @(posedge clk);
        if (!link.cancel_owed) begin
          fail("bench: the cancel was accepted before the second rst_n");
        end
        #(real'($urandom_range(100, 1100)) / 100.0);
        pulse_resets(1, 0);
      end
      forget_memories();

      // The next search, from the first access after the reset
      load_config(replay_config(16'd300));
      build_trace(24'd5000, 8);
      foreach (trace[i]) begin
        trace[i] = scrub_replay_patterns(trace[i]);
      end
      place_pattern(24'd5000, 30, 0);
      place_pattern(24'd5000, 31, 1);
      place_pattern(24'd5000, 32, 1);
      place_pattern(24'd5002, 251, 0);
      place_pattern(24'd5003, 9, 1);
      place_pattern(24'd5003, 10, 1);
      place_pattern(24'd5006, 200, 0);
      place_pattern(24'd5006, 201, 1);
      place_pattern(24'd5006, 202, 1);
      prepare_search(24'd5000, 8, 32'h0);
      if (expected.hits.size() != 3 || expected.replays != 1) begin
        fail($sformatf("bench: search after the cut gives %0d hits and %0d replays, not 3 and 1",
                       expected.hits.size(), expected.replays));
      end
      start_search();
      if (start_early && !link.cancel_owed) begin
        fail("bench: the cancel was accepted before START; its latency is too short for this case");
      end
      service_search();

      if (link.cancels != cancels + 1) begin
        fail($sformatf("%0d cancels accepted after the cut", link.cancels - cancels));
      end
      if (link.dropped_beats - dropped != owed) begin
        fail($sformatf("the cancel dropped %0d beats where %0d were owed", link.dropped_beats - dropped, owed));
      end
      if (start_early && link.request_edge != 1) begin
        fail($sformatf("trace_request_valid first seen %0d clk edges after the cancel, not at the next edge",
                       link.request_edge));
      end
      $display("resets: rst_n%s at beat %0d of 6401, %0d beats dropped by the cancel%s",
               host_reset ? " with host_rst_n" : "", 6401 - owed, owed,
               start_early ? ", rst_n again and START while the cancel was pending" : "");
      link.cancel_latency = 0;
      link.gap_percent    = 0;
    endtask

    // host_rst_n held over the end of a search: the interrupt is low
    // throughout and rises after the release.
    static task automatic reset_over_done();
      bit [31:0] status;
      bit        seen;
      void'(keep_assignments(0));
      load_config(replay_config(16'd300));
      build_trace(24'd800, 2);
      prepare_search(24'd800, 2, 32'h0);
      start_search();
      host_rst_n = 0;
      do begin
        @(posedge clk);
      end while (link.beats_accepted < 64 * 2 + 1);
      repeat (2000) @(posedge clk);
      host_rst_n = 1;
      host.wait_interrupt(100, seen);
      if (!seen) begin
        fail("reg_interrupt not raised after host_rst_n for a search done during it");
      end
      read_register(INTERRUPT_STATUS_ADDRESS, status);
      model_interrupt_status = interrupt_status_step(model_interrupt_status, search_interrupt_events(expected), '0);
      if (status !== 32'(model_interrupt_status)) begin
        fail($sformatf("INTERRUPT_STATUS %s after a search done during host_rst_n, model %s",
                       hex(status), hex(32'(model_interrupt_status))));
      end
      write_register(INTERRUPT_STATUS_ADDRESS, 32'h4);
      consumed = 0;
      check_search_end();
    endtask

    static task automatic test_resets(input bit clock_reset, input bit host_reset);
      void'(keep_assignments(0));
      // A known checkpoint word for the sweep's memory reads
      load_config(replay_config(16'd300));
      build_trace(24'd5, 2);
      run_search(24'd5, 2, 32'h0);
      write_register(START_SEGMENT_ADDRESS, 32'h0000_0123);

      reset_sweep(clock_reset, host_reset);

      reset_search(clock_reset, host_reset, 0, 400);
      reset_search(clock_reset, host_reset, 300, 0);
      reset_search(clock_reset, host_reset, 700, 0);
      if (clock_reset) begin
        reset_long_request(host_reset, $urandom_range(1000, 6000), $urandom_range(40), 0);
      end
      if (clock_reset && !host_reset) begin
        reset_long_request(0, $urandom_range(64, 900), 2000, 1);
        reset_long_request(0, $urandom_range(3000, 6300), $urandom_range(200), 0);
      end
      if (host_reset && !clock_reset) begin
        reset_over_done();
      end

      if (host_reset && clock_reset) begin
        test_mode_reset();
      end
    endtask

    // In test mode the resets reach every flop straight from the pins. They
    // cut a search whose configuration leaves comparator 0 unable to match,
    // and the next search, configured from the reset values, must find a hit
    // in each of its segments.
    static task automatic test_mode_reset();
      engine_config_t c;
      bit [23:0]      first;
      int             waited;
      void'(keep_assignments(0));

      c = replay_config(16'd300);
      c.comparator[0].fall = 32'hFFFF_FFFF;
      load_config(c);
      build_trace(24'd40, 8);
      prepare_search(24'd40, 8, 32'h0);
      start_search();
      waited = 0;
      while (link.beats_accepted < 200 && waited < 100000) begin
        @(posedge clk);
        waited++;
      end

      test_mode = 1;
      link.cancel_edge_checked = 0;
      repeat (3) @(posedge clk);
      #(1.3);
      pulse_resets(1, 1);
      repeat (8) @(posedge clk);
      test_mode = 0;
      for (int a = 1; a <= 12; a++) begin
        expect_register(16'(a), 32'h0, "register after both resets in test mode");
      end
      forget_memories();

      first = 24'd60;
      load_config(replay_config(16'd300));
      build_trace(first, 8);
      foreach (trace[i]) begin
        trace[i] = scrub_replay_patterns(trace[i]);
      end
      for (int s = 0; s < 8; s++) begin
        place_pattern(first + 24'(s), 10 + 3 * s, 0);
        place_pattern(first + 24'(s), 20 + 3 * s, 1);
        place_pattern(first + 24'(s), 30 + 3 * s, 1);
      end
      prepare_search(first, 8, 32'h0);
      if (expected.hits.size() != 8) begin
        fail($sformatf("bench: test mode trace gives %0d hits, not 8", expected.hits.size()));
      end
      start_search();
      service_search();
      link.cancel_edge_checked = 1;
    endtask

    // ----------------------------------------------------------------------
    // Test: BIST
    // ----------------------------------------------------------------------

    // Cycles counted from the clk edge that first sees rst_n released. A
    // stuck cell injected by +sram_fault must be reported.
    static task automatic test_bist();
      int        cycles;
      bit [31:0] status;
      bit        fault;
      void'(keep_assignments(0));

      fault = $test$plusargs("sram_fault");
      while (test_bist_done !== 1'b1) begin
        @(posedge clk);
        if (trace_ready !== 1'b0 || trace_request_valid !== 1'b0) begin
          fail("trace_ready or trace_request_valid high in BIST mode");
        end
        if (test_bist_fail !== 1'b0 && test_bist_done !== 1'b1) begin
          fail("test_bist_fail high before test_bist_done");
        end
        if ($realtime - reset_release_time > 20001.0 * clk_period) begin
          fail("test_bist_done not raised within 20,000 cycles of the release of rst_n");
        end
      end
      cycles = int'(($realtime - reset_release_time) / clk_period);
      $display("FIGURE bist_cycles %0d", cycles);
      if (test_bist_fail !== fault) begin
        fail(fault ? "test_bist_fail not set for a stuck cell" : "test_bist_fail set by the memory BIST");
      end

      // START is ignored in BIST mode; the result is held
      write_register(SEGMENT_COUNT_ADDRESS, 32'h1);
      link.clear_record();
      write_register(CONTROL_ADDRESS, 32'h1);
      repeat (300) begin
        @(posedge clk);
        if (test_bist_done !== 1'b1 || test_bist_fail !== fault || trace_request_valid !== 1'b0 || trace_ready !== 1'b0) begin
          fail("BIST result not held, or a search started in BIST mode");
        end
      end
      read_register(STATUS_ADDRESS, status);
      if (status[STATUS_RUNNING]) begin
        fail("STATUS.RUNNING after START in BIST mode");
      end

      // Back to functional mode through rst_n; the checkpoint words used
      // here are clear of the stuck cell of the fault run
      @(negedge clk);
      rst_n = 0;
      #(clock_reset_length / 2.0);
      test_bist_mode = 0;
      #(clock_reset_length / 2.0);
      rst_n = 1;
      clock_domain_reset();
      if (test_bist_done !== 1'b0 || test_bist_fail !== 1'b0) begin
        fail("test_bist_done or test_bist_fail not 0 after BIST mode was left");
      end
      load_config(replay_config(16'd300));
      build_trace(24'd40, 2);
      run_search(24'd40, 2, 32'h0);
    endtask

    // ----------------------------------------------------------------------
    // Test: random
    // ----------------------------------------------------------------------

    static function automatic bit [31:0] random_bits(input int count);
      bit [31:0] bits;
      bits = 0;
      repeat (count) begin
        bits[$urandom_range(31)] = 1;
      end
      return bits;
    endfunction

    // A comparator that some sample can meet: the value agrees with the
    // edge bits, and mask and edges leave the range field alone
    static function automatic comparator_t satisfiable(input comparator_t comparator);
      int offset;
      offset = (comparator.offset > 16) ? 16 : int'(comparator.offset);
      comparator.fall  = comparator.fall & ~comparator.rise;
      if (comparator.range_enable) begin
        comparator.mask = comparator.mask & ~(32'hFFFF << offset);
        comparator.rise = comparator.rise & ~(32'hFFFF << offset);
        comparator.fall = comparator.fall & ~(32'hFFFF << offset);
      end
      comparator.value = (comparator.value | comparator.rise) & ~comparator.fall;
      return comparator;
    endfunction

    // Configuration with comparators that match often
    static function automatic engine_config_t random_config();
      engine_config_t c;
      c = reset_config();
      for (int i = 0; i < COMPARATOR_SLOTS; i++) begin
        c.comparator[i].mask  = random_bits($urandom_range(6));
        c.comparator[i].value = $urandom;
        c.comparator[i].rise  = ($urandom_range(2) == 0) ? random_bits($urandom_range(1, 2)) : 32'h0;
        c.comparator[i].fall  = ($urandom_range(2) == 0) ? random_bits($urandom_range(1, 2)) : 32'h0;
        if ($urandom_range(1) == 0) begin
          c.comparator[i].range_enable = 1;
          c.comparator[i].offset       = 5'($urandom_range(31));
          c.comparator[i].low          = 16'($urandom);
          c.comparator[i].high         = c.comparator[i].low + 16'($urandom_range(16'hFFFF - c.comparator[i].low));
          if ($urandom_range(7) == 0) begin
            c.comparator[i].high = c.comparator[i].low - 16'd1;
          end
        end
        if ($urandom_range(3) != 0) begin
          c.comparator[i] = satisfiable(c.comparator[i]);
        end
      end
      for (int l = 0; l < LEVELS; l++) begin
        c.level[l].select  = 16'(random_bits($urandom_range(1, 4)));
        c.level[l].all     = $urandom_range(4) < 2;
        c.level[l].count   = ($urandom_range(4) == 0) ? 14'($urandom_range(20)) : 14'($urandom_range(2));
        c.level[l].timeout = ($urandom_range(2) == 0) ? 16'd0 : 16'($urandom_range(20, 400));
      end
      if ($urandom_range(7) == 0) begin
        c.level[$urandom_range(3)].select = 16'h0;
      end
      c.last = 2'($urandom_range(3));
      return c;
    endfunction

    // Sample that meets comparator k against the sample before it, or
    // with miss set fails exactly one of its terms
    static function automatic void meet_comparator(input comparator_t comparator, input int index, input bit miss);
      bit [31:0] sample;
      bit [31:0] preceding;
      bit [31:0] bit_choice;
      bit [15:0] field;
      int        offset;
      int        term;

      sample    = trace[index];
      preceding = trace[index - 1];
      sample    = (sample & ~comparator.mask) | (comparator.value & comparator.mask);
      sample    = sample | comparator.rise;
      preceding = preceding & ~comparator.rise;
      sample    = sample & ~comparator.fall;
      preceding = preceding | comparator.fall;
      offset    = (comparator.offset > 16) ? 16 : int'(comparator.offset);
      if (comparator.range_enable && comparator.low <= comparator.high) begin
        case ($urandom_range(2))
          0:       field = comparator.low;
          1:       field = comparator.high;
          default: field = comparator.low + 16'($urandom_range(comparator.high - comparator.low));
        endcase
        sample = (sample & ~(32'hFFFF << offset)) | (32'(field) << offset);
      end

      if (miss) begin
        term = $urandom_range(3);
        case (term)
          0: if (comparator.mask != 0) begin
               do bit_choice = random_bits(1); while ((bit_choice & comparator.mask) == 0);
               sample = sample ^ bit_choice;
             end
          1: if (comparator.rise != 0) begin
               do bit_choice = random_bits(1); while ((bit_choice & comparator.rise) == 0);
               preceding = preceding | bit_choice;
             end
          2: if (comparator.fall != 0) begin
               do bit_choice = random_bits(1); while ((bit_choice & comparator.fall) == 0);
               preceding = preceding & ~bit_choice;
             end
          default: if (comparator.range_enable && comparator.low <= comparator.high) begin
               if (comparator.low != 0 && $urandom_range(1)) begin
                 field = comparator.low - 16'd1;
               end else if (comparator.high != 16'hFFFF) begin
                 field = comparator.high + 16'd1;
               end
               sample = (sample & ~(32'hFFFF << offset)) | (32'(field) << offset);
             end
        endcase
      end
      trace[index]     = sample;
      trace[index - 1] = preceding;
    endfunction

    // Trace drawn so that the levels' conditions often hold or just fail,
    // never on two samples in a row, which would undo the first one's edges
    static function automatic void bias_trace(input engine_config_t c);
      int        level;
      int        chosen;
      bit [15:0] select;
      int        last_met;
      last_met = -2;
      foreach (trace[i]) begin
        if (i > 0 && i > last_met + 1 && $urandom_range(99) < 40) begin
          last_met = i;
          level  = $urandom_range(c.last);
          select = c.level[level].select;
          chosen = -1;
          if (select != 0) begin
            do chosen = $urandom_range(COMPARATORS - 1); while (!select[chosen]);
          end
          for (int k = 0; k < COMPARATORS; k++) begin
            if (select[k] && (c.level[level].all || k == chosen || $urandom_range(2) == 0)) begin
              meet_comparator(c.comparator[k], i, $urandom_range(4) == 0);
            end
          end
        end else if (i > 0 && $urandom_range(99) < 40) begin
          trace[i] = trace[i - 1] ^ random_bits($urandom_range(1, 3));
        end
      end
    endfunction

    // Each comparator alone on level 0, over four segments so that every
    // engine sees it, with samples that meet it or fail one term. Only
    // every second sample is set, because the sample after it sets its
    // edge bits as the preceding sample. Each comparator is swept twice
    // with its range term, at offsets whose low four bits are complements,
    // and once without it. A count of 4 keeps the index short, and the
    // count carries every decision into the checkpoints.
    static task automatic sweep_comparators();
      engine_config_t c;
      comparator_t    comparator;
      bit [23:0]      first;
      bit [31:0]      field_bits;
      bit [4:0]       offsets [COMPARATORS];
      int             choice;
      int             k;
      int             mask_bit;
      void'(keep_assignments(0));

      mask_bit = 0;
      for (int search = 0; search < 3 * COMPARATORS; search++) begin
        k = search % COMPARATORS;
        c = reset_config();
        comparator = '{default: '0};
        comparator.range_enable = search < 2 * COMPARATORS;
        if (search < COMPARATORS) begin
          offsets[k] = 5'($urandom_range(15));
        end else if (search < 2 * COMPARATORS) begin
          offsets[k] = ($urandom_range(3) == 0) ? 5'd16 : 5'(~offsets[k] & 5'hF);
        end
        comparator.offset = offsets[k];
        comparator.low    = 16'($urandom_range(1, 16'h7FFF));
        comparator.high   = comparator.low + 16'($urandom_range(16'h7FFE));

        // Bounds of either parity, since a bound's low bit decides some
        // faults of the range compare
        comparator.low[0]  = (search < COMPARATORS);
        comparator.high[0] = (search >= COMPARATORS);
        if (comparator.high < comparator.low) begin
          comparator.high = comparator.low + 16'd1;
        end
        field_bits        = comparator.range_enable ? 32'hFFFF << comparator.offset : 32'h0;
        if (comparator.offset > 16) begin
          field_bits = 32'hFFFF_0000;
        end

        // Edge bits outside the field, never empty
        do comparator.rise = random_bits($urandom_range(1, 3)) & ~field_bits; while (comparator.rise == 0);
        do comparator.fall = random_bits($urandom_range(1, 3)) & ~field_bits & ~comparator.rise; while (comparator.fall == 0);
        comparator.mask  = (comparator.range_enable ? $urandom & $urandom : $urandom | $urandom) & ~field_bits;
        comparator.value = $urandom;
        comparator       = satisfiable(comparator);
        c.comparator[k]  = comparator;
        c.level[0]       = '{select: 16'(1 << k), all: k % 2, count: 14'd4, timeout: 16'd0};
        load_config(c);

        first = 24'(3000 + 8 * search);
        build_trace(first, 4);
        for (int i = 4; i < trace.size(); i += 2) begin
          choice = $urandom_range(7);
          if (choice < 3) begin
            meet_comparator(comparator, i, 0);
          end else if (choice < 5 || comparator.mask == 0) begin
            meet_comparator(comparator, i, 1);
          end else begin
            // Misses on the value term alone, each mask bit in turn
            meet_comparator(comparator, i, 0);
            do mask_bit = (mask_bit + 1) % 32; while (!comparator.mask[mask_bit]);
            trace[i][mask_bit] = ~trace[i][mask_bit];
          end
        end
        run_search(first, 4, 32'h0);
      end
    endtask

    // Sixteen comparators that each match one value of bits 3:0, so that
    // every sample matches exactly one. Levels take all sixteen, two of
    // them, one of them with ALL, or two of them with ALL, which never
    // holds. The last four variants stop at a level with no SELECT bit,
    // whose condition is false even with ALL set.
    static task automatic sweep_levels();
      engine_config_t c;
      bit [23:0]      first;
      void'(keep_assignments(0));

      c = reset_config();
      for (int k = 0; k < COMPARATORS; k++) begin
        c.comparator[k] = '{value: 32'(k), mask: 32'hF, default: '0};
      end
      for (int variant = 0; variant < 11; variant++) begin
        for (int l = 0; l < LEVELS; l++) begin
          case (variant)
            0: c.level[l] = '{select: 16'hFFFF, all: 0, count: 14'd1, timeout: 16'd0};
            1: c.level[l] = '{select: 16'(1 << $urandom_range(15)) | 16'(1 << $urandom_range(15)), all: 0, count: 14'd1, timeout: 16'd0};
            6: c.level[l] = '{select: 16'(1 << $urandom_range(15)), all: 1, count: 14'd1, timeout: 16'd0};
            7, 8, 9, 10: c.level[l] = '{select: (l == variant - 7) ? 16'h0 : 16'hFFFF, all: l == variant - 7, count: 14'd1, timeout: 16'd0};
            default: begin
              if (l < variant - 2) begin
                c.level[l] = '{select: 16'hFFFF, all: 0, count: 14'd1, timeout: 16'd0};
              end else if (l == variant - 2) begin
                c.level[l] = '{select: 16'h0101 << (l % 8), all: 1, count: 14'd1, timeout: 16'd0};
              end else begin
                c.level[l] = '{select: 16'(1 << $urandom_range(15)), all: 1, count: 14'd1, timeout: 16'd0};
              end
            end
          endcase
        end
        c.last = (variant < 2 || variant >= 6) ? 2'd3 : 2'(variant - 2);
        load_config(c);
        first = 24'(3400 + 8 * variant);
        build_trace(first, 4);
        run_search(first, 4, 32'h0);
      end
    endtask

    // Every comparator on all 32 rise bits, then on all 32 fall bits. A
    // full edge must match on each comparator, which ALL checks, and an
    // edge that misses one bit must match on none, which ALL cleared
    // checks. Every segment holds a miss of each bit and four full edges,
    // one of them across the segment boundary.
    static task automatic sweep_edges();
      engine_config_t c;
      bit [23:0]      first;
      bit             falling;
      bit [31:0]      full_before;
      bit [31:0]      full_after;
      int             edge_offsets [4];
      longint         j;
      void'(keep_assignments(0));

      edge_offsets = '{0, 210, 230, 250};
      for (int search = 0; search < 4; search++) begin
        falling = search >= 2;
        c = reset_config();
        for (int k = 0; k < COMPARATORS; k++) begin
          c.comparator[k].rise = falling ? 32'h0 : 32'hFFFF_FFFF;
          c.comparator[k].fall = falling ? 32'hFFFF_FFFF : 32'h0;
        end
        c.level[0] = '{select: 16'hFFFF, all: search % 2 == 0, count: 14'd1, timeout: 16'd0};
        load_config(c);

        full_before = falling ? 32'hFFFF_FFFF : 32'h0;
        full_after  = ~full_before;
        first       = 24'(3600 + 8 * search);
        build_trace(first, 4);
        for (int s = 0; s < 4; s++) begin
          for (int b = 0; b < 32; b++) begin
            j = sample_number(first + 24'(s), 4 + 6 * b);
            set_sample(j - 1, full_before ^ (falling ? 32'h0 : 32'(1) << b));
            set_sample(j, full_after ^ (falling ? 32'(1) << b : 32'h0));
          end
          foreach (edge_offsets[i]) begin
            j = sample_number(first + 24'(s), edge_offsets[i]);
            set_sample(j - 1, full_before);
            set_sample(j, full_after);
          end
        end
        prepare_search(first, 4, 32'h0);
        if (expected.hits.size() != 16) begin
          fail($sformatf("bench: edge trace gives %0d hits, not 16", expected.hits.size()));
        end
        start_search();
        service_search();
      end
    endtask

    // Bits 7:0 equal to 0xC0 + L meet the condition of level L.
    static function automatic void place_level_pattern(input bit [23:0] segment, input int offset, input int level);
      bit [31:0] sample;
      sample      = get_sample(sample_number(segment, offset));
      sample[7:0] = 8'hC0 + 8'(level);
      set_sample(sample_number(segment, offset), sample);
    endfunction

    // Patterns that bring the sequencer to level L at the offset given,
    // with level 0 counting two
    static function automatic void enter_level(input bit [23:0] segment, input int offset, input int level);
      place_level_pattern(segment, offset - level, 0);
      place_level_pattern(segment, offset - level + 1, 0);
      for (int l = 1; l < level; l++) begin
        place_level_pattern(segment, offset - level + 1 + l, l);
      end
    endfunction

    // Each level times out after its own number of samples. Every engine
    // sees eight cases: each level timing out exactly at offset 255, where
    // the end state must be idle, levels 1 to 3 whose condition comes on
    // the sample of the timeout, which must still advance, and a segment
    // with no pattern.
    static task automatic sweep_timeouts();
      engine_config_t c;
      bit [23:0]      first;
      bit [23:0]      segment;
      int             timeouts [LEVELS];
      int             kind;
      int             level;
      void'(keep_assignments(0));

      timeouts = '{40, 57, 23, 31};
      c = reset_config();
      for (int l = 0; l < LEVELS; l++) begin
        c.comparator[l] = '{value: 32'(8'hC0 + 8'(l)), mask: 32'h0000_00FF, default: '0};
        c.level[l]      = '{select: 16'(1 << l), all: 0, count: (l == 0) ? 14'd2 : 14'd1, timeout: 16'(timeouts[l])};
      end
      c.last = 2'd3;
      load_config(c);

      first = 24'd3700;
      build_trace(first, 32);
      foreach (trace[i]) begin
        if (trace[i][7:2] == 6'b110000) begin
          trace[i][7] = 1'b0;
        end
      end
      for (int s = 0; s < 32; s++) begin
        segment = first + 24'(s);
        kind    = (s / 4 + s % 4) % 8;
        case (kind)
          0: place_level_pattern(segment, 256 - timeouts[0], 0);
          1, 2, 3: begin
            level = kind;
            enter_level(segment, 255 - timeouts[level], level);
          end
          4, 5, 6: begin
            level = kind - 3;
            enter_level(segment, 10, level);
            place_level_pattern(segment, 10 + timeouts[level], level);
          end
          default: ;
        endcase
      end
      prepare_search(first, 32, 32'h0);
      if (expected.replays != 0 || expected.hits.size() != 4) begin
        fail($sformatf("bench: timeout trace gives %0d replays and %0d hits, not 0 and 4",
                       expected.replays, expected.hits.size()));
      end
      start_search();
      service_search();
    endtask

    // Two hits a segment, one at offset 255 with the end marker in the
    // same cycle. Three entries a segment walk the queue pointers of each
    // engine through all 32 entries.
    static task automatic sweep_queue();
      engine_config_t c;
      void'(keep_assignments(0));

      c = reset_config();
      c.comparator[0] = '{value: 32'h0000_00A5, mask: 32'h0000_00FF, default: '0};
      c.level[0]      = '{select: 16'h0001, all: 0, count: 14'd1, timeout: 16'd0};
      load_config(c);
      build_trace(24'd3500, 132);
      foreach (trace[i]) begin
        trace[i] = scrub_replay_patterns(trace[i]);
      end
      for (int s = 0; s < 132; s++) begin
        place_pattern(24'd3500 + 24'(s), $urandom_range(254), 0);
        place_pattern(24'd3500 + 24'(s), 255, 0);
      end
      run_search(24'd3500, 132, 32'h0);
    endtask

    static task automatic test_random();
      engine_config_t c;
      bit [23:0]      first;
      int             segments;
      bit [31:0]      state;
      int             hits;
      int             replays;
      void'(keep_assignments(0));

      sweep_comparators();
      sweep_levels();
      sweep_edges();
      sweep_timeouts();
      sweep_queue();

      hits    = 0;
      replays = 0;
      for (int search = 0; search < 12; search++) begin
        c = random_config();
        load_config(c);
        case ($urandom_range(3))
          0:       first = 24'd0;
          1:       first = 24'hFFFFFF - 24'd20;
          default: first = 24'($urandom_range(24'hFFFF00));
        endcase
        segments = $urandom_range(2, 9);
        state    = 32'h0;
        if ($urandom_range(1)) begin
          state[31:30] = 2'($urandom_range(c.last));
          state[29:16] = 14'($urandom_range(4));
          state[15:0]  = ($urandom_range(3) == 0) ? 16'hFFFF - 16'($urandom_range(300)) : 16'($urandom_range(300));
        end
        build_trace(first, segments);
        bias_trace(c);
        link.gap_percent      = $urandom_range(60);
        link.request_latency  = $urandom_range(50);
        link.latency_spread   = $urandom_range(20);
        link.first_beat_delay = $urandom_range(30);
        host.idle_spread      = $urandom_range(3);
        release_delay         = $urandom_range(300);
        case (search % 4)
          0:       search_interrupt_enable = 5'h07;
          1:       search_interrupt_enable = 5'h1F;
          2:       search_interrupt_enable = 5'h17;
          default: search_interrupt_enable = 5'h0F;
        endcase
        run_search(first, segments, state);
        hits    += expected.hits.size();
        replays += expected.replays;
      end
      search_interrupt_enable = 4'h7;
      $display("random: %0d hits, %0d replays", hits, replays);
    endtask

    // ----------------------------------------------------------------------
    // Tests: HIT interrupt
    // ----------------------------------------------------------------------

    // Comparator 0 matches 0xA5 in bits 7:0, and every match is a hit
    static function automatic engine_config_t hit_config();
      engine_config_t c;
      c = reset_config();
      c.comparator[0] = '{value: 32'h0000_00A5, mask: 32'h0000_00FF, default: '0};
      c.level[0]      = '{select: 16'h0001, all: 0, count: 14'd1, timeout: 16'd0};
      return c;
    endfunction

    static function automatic void clean_trace(input bit [23:0] first_segment, input int segments);
      build_trace(first_segment, segments);
      foreach (trace[i]) begin
        trace[i] = scrub_replay_patterns(trace[i]);
      end
    endfunction

    // One replay and one hit: level 1 armed at the end of the first of two
    // segments and met twice early in the second
    static task automatic replay_hit_search(input bit [23:0] first_segment);
      void'(keep_assignments(0));
      load_config(replay_config(16'd300));
      clean_trace(first_segment, 2);
      place_pattern(first_segment, 250, 0);
      place_pattern(first_segment + 24'd1, 10, 1);
      place_pattern(first_segment + 24'd1, 20, 1);
      prepare_search(first_segment, 2, 32'h0);
      if (expected.hits.size() != 1 || expected.replays != 1) begin
        fail($sformatf("bench: replay trace gives %0d hits and %0d replays, not 1 and 1",
                       expected.hits.size(), expected.replays));
      end
      start_search();
      service_search();
    endtask

    // A transfer with the time at which the request rose and the time at
    // which its acknowledge rose. Writes are mirrored.
    static task automatic timed_transfer(input bit write, input bit [15:0] address, input bit [31:0] data,
                                         output bit [31:0] read_data, output realtime request_time,
                                         output realtime acknowledge_time);
      bit cut;
      void'(keep_assignments(0));
      host.ensure_aligned();
      request_time = $realtime;
      host.transfer(write, address, data, read_data, cut);
      if (cut || host.failure != "") begin
        fail((host.failure != "") ? host.failure : $sformatf("bench: timed transfer to 0x%04h cut", address));
      end
      acknowledge_time = host.acknowledge_times[$];
      if (write) begin
        case (address)
          INTERRUPT_ENABLE_ADDRESS: model_interrupt_enable = data[INTERRUPT_BITS-1:0];
          INTERRUPT_STATUS_ADDRESS: model_interrupt_status = interrupt_status_step(model_interrupt_status, '0,
                                                                                   data[INTERRUPT_BITS-1:0]);
          default: ;
        endcase
      end
    endtask

    // reg_interrupt as recorded from entry first on. The model's level
    // changes from old_level to new_level, and the second clk edge after
    // the cause lies between edge_early and edge_late. The pin keeps the
    // old level up to the first host_clk edge from edge_early on, shows the
    // new one from the third host_clk edge after edge_late, and changes
    // once at most.
    static task automatic check_interrupt_pin(input int first, input bit old_level, input bit new_level,
                                              input realtime edge_early, input realtime edge_late,
                                              input string what);
      int edges_early;
      int edges_late;
      bit changed;
      void'(keep_assignments(0));
      edges_early = 0;
      edges_late  = 0;
      changed     = 0;
      for (int i = first; i < interrupt_times.size(); i++) begin
        if (interrupt_times[i] >= edge_early - 0.001) begin
          edges_early++;
        end
        if (interrupt_times[i] > edge_late + 0.001) begin
          edges_late++;
        end
        if (edges_early <= 1 && interrupt_values[i] != old_level) begin
          fail($sformatf("%s: reg_interrupt %0d at the host_clk edge at %0.1f ns, before the change could reach it",
                         what, interrupt_values[i], interrupt_times[i]));
        end
        if (edges_late >= 3 && interrupt_values[i] != new_level) begin
          fail($sformatf("%s: reg_interrupt %0d at the host_clk edge at %0.1f ns, %0d edges after the change",
                         what, interrupt_values[i], interrupt_times[i], edges_late));
        end
        if (changed && interrupt_values[i] != new_level) begin
          fail($sformatf("%s: reg_interrupt changed back at %0.1f ns", what, interrupt_times[i]));
        end
        changed = changed || (interrupt_values[i] != old_level);
      end
      if (edges_late < 3) begin
        fail($sformatf("bench: %s: only %0d host_clk edges recorded after the change", what, edges_late));
      end
    endtask

    // A write that changes INTERRUPT_STATUS or INTERRUPT_ENABLE, and the
    // pin over the following host_clk cycles
    static task automatic write_checked(input bit [15:0] address, input bit [31:0] data, input string what);
      int        first;
      bit        old_level;
      bit [31:0] ignored;
      realtime   request_time;
      realtime   acknowledge_time;
      void'(keep_assignments(0));
      first     = interrupt_times.size();
      old_level = interrupt_level(model_interrupt_status, model_interrupt_enable);
      timed_transfer(1, address, data, ignored, request_time, acknowledge_time);
      host.wait_cycles(8);
      check_interrupt_pin(first, old_level, interrupt_level(model_interrupt_status, model_interrupt_enable),
                          request_time + 2.0 * clk_period, acknowledge_time + clk_period, what);
    endtask

    static task automatic expect_interrupt_registers(input string what);
      void'(keep_assignments(0));
      expect_register(INTERRUPT_STATUS_ADDRESS, 32'(model_interrupt_status), {"INTERRUPT_STATUS ", what});
      expect_register(INTERRUPT_ENABLE_ADDRESS, 32'(model_interrupt_enable), {"INTERRUPT_ENABLE ", what});
    endtask

    // Register behaviour of HIT, and the pin from its event and the host's
    // writes
    static task automatic test_hit_register();
      bit [31:0] status;
      bit [31:0] count;
      int        first;
      int        hit_beat;
      longint    beats;
      realtime   request_time;
      realtime   acknowledge_time;
      realtime   clear_request_time;
      realtime   set_acknowledge_time;
      void'(keep_assignments(0));
      interrupt_recording = 1;

      // Reset values and widths
      expect_interrupt_registers("after reset");
      write_register(INTERRUPT_ENABLE_ADDRESS, 32'hFFFF_FFFF);
      expect_register(INTERRUPT_ENABLE_ADDRESS, 32'h0000_001F, "INTERRUPT_ENABLE width");
      write_register(INTERRUPT_ENABLE_ADDRESS, 32'h0);
      write_register(INTERRUPT_STATUS_ADDRESS, 32'hFFFF_FFFF);
      expect_interrupt_registers("after clearing every bit");

      // Hits with HIT not enabled, then a replay with REPLAY not enabled
      load_config(hit_config());
      clean_trace(24'd1300, 4);
      place_pattern(24'd1301, 17, 0);
      place_pattern(24'd1303, 200, 0);
      run_search(24'd1300, 4, 32'h0);
      if (!model_interrupt_status[INTERRUPT_HIT] || model_interrupt_status[INTERRUPT_REPLAY]) begin
        fail("bench: hit search left HIT clear or REPLAY set in the model");
      end
      replay_hit_search(24'd1304);
      load_config(hit_config());
      first = interrupt_times.size();
      host.wait_cycles(6);
      check_interrupt_pin(first, 0, 0, 0.0, 0.0, "HIT and REPLAY set and not enabled");

      // Write one to clear, and only HIT clears HIT and REPLAY clears REPLAY
      write_register(INTERRUPT_STATUS_ADDRESS, 32'h0);
      expect_interrupt_registers("after writing 0");
      write_register(INTERRUPT_STATUS_ADDRESS, 32'h7);
      expect_interrupt_registers("after clearing the other bits");
      write_register(INTERRUPT_STATUS_ADDRESS, 32'hFFFF_FFE7);
      expect_interrupt_registers("after writing 1 to every bit but HIT and REPLAY");
      write_register(INTERRUPT_STATUS_ADDRESS, 32'hFFFF_FFF7);
      expect_interrupt_registers("after writing 1 to every bit but HIT");
      replay_hit_search(24'd1306);
      load_config(hit_config());
      write_register(INTERRUPT_STATUS_ADDRESS, 32'hFFFF_FFEF);
      expect_interrupt_registers("after writing 1 to every bit but REPLAY");
      replay_hit_search(24'd1308);
      load_config(hit_config());
      if (model_interrupt_status != 5'h18) begin
        fail("bench: HIT and REPLAY not both set in the model");
      end

      // START leaves HIT and REPLAY set, in a search without hits or replays
      clean_trace(24'd1310, 2);
      link.request_latency = 400;
      prepare_search(24'd1310, 2, 32'h0);
      start_search();
      expect_register(INTERRUPT_STATUS_ADDRESS, 32'(model_interrupt_status), "INTERRUPT_STATUS right after START");
      link.request_latency = 0;
      service_search();
      expect_interrupt_registers("after a search without hits or replays");

      // The pin follows INTERRUPT_ENABLE bits 3 and 4 and the clears of
      // HIT and REPLAY
      write_checked(INTERRUPT_ENABLE_ADDRESS, 32'h8, "INTERRUPT_ENABLE 0x8 with HIT set");
      write_checked(INTERRUPT_ENABLE_ADDRESS, 32'h7, "INTERRUPT_ENABLE 0x7 with HIT set");
      write_checked(INTERRUPT_ENABLE_ADDRESS, 32'h10, "INTERRUPT_ENABLE 0x10 with REPLAY set");
      write_checked(INTERRUPT_ENABLE_ADDRESS, 32'hF, "INTERRUPT_ENABLE 0xF with HIT set");
      write_checked(INTERRUPT_ENABLE_ADDRESS, 32'h17, "INTERRUPT_ENABLE 0x17 with REPLAY set");
      write_checked(INTERRUPT_ENABLE_ADDRESS, 32'h1F, "INTERRUPT_ENABLE 0x1F with HIT and REPLAY set");
      write_checked(INTERRUPT_STATUS_ADDRESS, 32'h7, "clear of the other bits with HIT and REPLAY enabled");
      write_checked(INTERRUPT_STATUS_ADDRESS, 32'h8, "clear of HIT with REPLAY set and enabled");
      write_checked(INTERRUPT_STATUS_ADDRESS, 32'h10, "clear of REPLAY enabled");
      expect_interrupt_registers("after the clears of HIT and REPLAY");

      // START leaves HIT clear until the first hit is written; the reads
      // that last show HIT clear and first show it set bound its write
      write_register(INTERRUPT_ENABLE_ADDRESS, 32'h8);
      clean_trace(24'd1320, 4);
      place_pattern(24'd1322, 100, 0);
      hit_beat = (2 * 256 + 100) / 4 + 1;
      prepare_search(24'd1320, 4, 32'h0);
      write_register(START_SEGMENT_ADDRESS, 32'd1320);
      write_register(SEGMENT_COUNT_ADDRESS, 32'd4);
      write_register(START_STATE_ADDRESS, 32'h0);
      link.clear_record();
      first = interrupt_times.size();
      write_register(CONTROL_ADDRESS, 32'h1);
      expect_register(INTERRUPT_STATUS_ADDRESS, 32'h0, "INTERRUPT_STATUS right after START");
      do begin
        timed_transfer(0, INTERRUPT_STATUS_ADDRESS, 32'h0, status, request_time, acknowledge_time);
        beats = link.beats_accepted;
        if (!status[INTERRUPT_HIT]) begin
          clear_request_time = request_time;
        end
        if (status[INTERRUPT_HIT] && beats <= hit_beat) begin
          fail($sformatf("INTERRUPT_STATUS %s with %0d beats accepted, before the beat of the only hit",
                         hex(status), beats));
        end
        if (status[INTERRUPT_DONE] && !status[INTERRUPT_HIT]) begin
          fail($sformatf("INTERRUPT_STATUS %s: DONE without HIT after a search with a hit", hex(status)));
        end
      end while (!status[INTERRUPT_HIT]);
      set_acknowledge_time = acknowledge_time;
      do begin
        read_register(STATUS_ADDRESS, status);
      end while (!status[STATUS_DONE]);
      host.wait_cycles(4);
      check_interrupt_pin(first, 0, 1, clear_request_time + 2.0 * clk_period, set_acknowledge_time,
                          "HIT set by the write of a hit");
      read_register(HIT_COUNT_ADDRESS, count);
      if (count != 1) begin
        fail($sformatf("HIT_COUNT %0d, expected 1", count));
      end
      model_interrupt_status = interrupt_status_step(model_interrupt_status, search_interrupt_events(expected), '0);
      expect_interrupt_registers("after a search with one hit");
      write_checked(INTERRUPT_STATUS_ADDRESS, 32'h1F, "clear of every bit");
      expect_interrupt_registers("after clearing every bit");
      interrupt_recording = 0;
    endtask

    // One search with 512 hits over 24 segments: 511 dense ones in the
    // first two segments, and the 512th, which fills bank 0, alone in the
    // last. A fixed host schedule, counted from a START in one phase of
    // the two clocks, clears HIT between the two groups and then writes
    // meet_address. Each clk cycle of first beat delay moves the 512th
    // write one cycle later against that write.
    static int meet_gap_cycle;
    static int meet_cycle;

    static task automatic meet_search(input int delay, input int phase, input int shift,
                                      input interrupt_t enable, input bit [15:0] meet_address,
                                      input bit [31:0] meet_data, output bit [31:0] status_after,
                                      output int rise_cycle);
      bit [31:0] data;
      int        start_cycle;
      int        first;
      realtime   start_time;
      void'(keep_assignments(0));

      prepare_search(24'd1400, 24, 32'h0);
      write_register(START_SEGMENT_ADDRESS, 32'd1400);
      write_register(SEGMENT_COUNT_ADDRESS, 32'd24);
      write_register(START_STATE_ADDRESS, 32'h0);
      write_register(INTERRUPT_ENABLE_ADDRESS, 32'(enable));
      write_register(INTERRUPT_STATUS_ADDRESS, 32'h1F);
      link.first_beat_delay = delay;
      link.clear_record();
      do begin
        host.align();
      end while (host.host_cycles % 3 != phase);
      start_cycle = int'(host.host_cycles);
      start_time  = $realtime;
      first       = interrupt_times.size();
      write_register(CONTROL_ADDRESS, 32'h1);

      host.wait_cycles(meet_gap_cycle - (int'(host.host_cycles) - start_cycle));
      expect_register(HIT_COUNT_ADDRESS, 32'd511, "bench: HIT_COUNT before the clear between the hits");
      write_register(INTERRUPT_STATUS_ADDRESS, 32'h8);
      expect_register(HIT_COUNT_ADDRESS, 32'd511, "bench: HIT_COUNT after the clear between the hits");
      expect_register(INTERRUPT_STATUS_ADDRESS, 32'h0, "INTERRUPT_STATUS after the clear between the hits");
      if (int'(host.host_cycles) - start_cycle >= meet_cycle) begin
        fail("bench: meet schedule overrun");
      end

      host.wait_cycles(meet_cycle + shift - (int'(host.host_cycles) - start_cycle));
      write_raw(meet_address, meet_data);
      do begin
        read_register(STATUS_ADDRESS, data);
      end while (!data[STATUS_DONE]);
      read_register(INTERRUPT_STATUS_ADDRESS, status_after);
      link.first_beat_delay = 0;

      // Host cycle of the pin's last rise, counted from START
      rise_cycle = -1;
      for (int i = first + 1; i < interrupt_times.size(); i++) begin
        if (interrupt_values[i] && !interrupt_values[i - 1]) begin
          rise_cycle = int'((interrupt_times[i] - start_time) / host_period);
        end
      end
    endtask

    // Clear of HIT, and enable write, in the cycle of the hit's write
    static task automatic test_hit_meets();
      bit [31:0] status;
      bit [31:0] data;
      int        start_cycle;
      int        count_cycle;
      int        rise;
      int        meet;
      int        changes;
      bit        clear_before [68];
      void'(keep_assignments(0));
      interrupt_recording = 1;

      load_config(hit_config());
      clean_trace(24'd1400, 24);
      for (int offset = 0; offset < 256; offset++) begin
        place_pattern(24'd1400, offset, 0);
      end
      for (int offset = 0; offset < 255; offset++) begin
        place_pattern(24'd1401, offset, 0);
      end
      place_pattern(24'd1423, 128, 0);
      prepare_search(24'd1400, 24, 32'h0);
      if (expected.hits.size() != 512) begin
        fail($sformatf("bench: meet trace gives %0d hits, not 512", expected.hits.size()));
      end

      // Host cycles after START at which HIT_COUNT first reads 511 and 512
      write_register(START_SEGMENT_ADDRESS, 32'd1400);
      write_register(SEGMENT_COUNT_ADDRESS, 32'd24);
      write_register(START_STATE_ADDRESS, 32'h0);
      write_register(INTERRUPT_ENABLE_ADDRESS, 32'(search_interrupt_enable));
      link.clear_record();
      do begin
        host.align();
      end while (host.host_cycles % 3 != 0);
      start_cycle = int'(host.host_cycles);
      write_register(CONTROL_ADDRESS, 32'h1);
      meet_gap_cycle = 0;
      do begin
        read_register(HIT_COUNT_ADDRESS, data);
        count_cycle = int'(host.host_cycles) - start_cycle;
        if (data == 511 && meet_gap_cycle == 0) begin
          meet_gap_cycle = count_cycle;
        end
      end while (data != 512);
      meet_cycle = count_cycle;
      service_search();
      $display("meets: HIT_COUNT 511 at host_clk cycle %0d and 512 at %0d after START", meet_gap_cycle, meet_cycle);
      if (meet_cycle - meet_gap_cycle < 150) begin
        fail("bench: the 512th hit follows the 511th too closely for the schedule");
      end
      meet_gap_cycle = meet_gap_cycle + 40;

      // Clear of HIT and BANK0_FULL in one write. The 512th entry's write
      // sets both in one cycle, so the two bits must agree after it. The
      // clear lands after that write at delay 0 and before it at the last
      // delays. The write does not move by exactly one cycle a step, so the
      // steps where the outcome changes are only the likely meets.
      meet    = -1;
      changes = 0;
      for (int delay = 0; delay < 64; delay++) begin
        meet_search(delay, 0, 0, 4'h0, INTERRUPT_STATUS_ADDRESS, 32'h9, status, rise);
        if (status[INTERRUPT_HIT] != status[INTERRUPT_BANK0_FULL]) begin
          fail($sformatf("INTERRUPT_STATUS %s after a clear of HIT and BANK0_FULL near the write that sets both (delay %0d)",
                         hex(status), delay));
        end
        clear_before[delay] = status[INTERRUPT_HIT];
        if (delay > 0 && clear_before[delay] != clear_before[delay - 1]) begin
          changes++;
        end
        if (meet < 0 && clear_before[delay]) begin
          meet = delay;
        end
        if (meet >= 0 && delay >= meet + 3 && clear_before[delay] && clear_before[delay - 1]) begin
          break;
        end
      end
      if (meet <= 0 || !clear_before[meet + 3]) begin
        fail($sformatf("bench: the meet sweep did not cross the 512th write (first clear before it at delay %0d)", meet));
      end
      $display("meets: clear of HIT first before the 512th write at first beat delay %0d, %0d changes of outcome",
               meet, changes);

      // The same band from the other two phases of the clocks at START and
      // with the clear one and two host_clk cycles later
      for (int phase = 0; phase < 3; phase++) begin
        for (int shift = 0; shift < 3; shift++) begin
          for (int delay = meet - 3; delay <= meet + 3 + 2 * shift; delay++) begin
            if (phase != 0 || shift != 0) begin
              meet_search(delay, phase, shift, 4'h0, INTERRUPT_STATUS_ADDRESS, 32'h9, status, rise);
              if (status[INTERRUPT_HIT] != status[INTERRUPT_BANK0_FULL]) begin
                fail($sformatf("INTERRUPT_STATUS %s after a clear of HIT and BANK0_FULL near the write that sets both (delay %0d, phase %0d, %0d cycles later)",
                               hex(status), delay, phase, shift));
              end
            end
          end
        end
      end

      // Enable write near the same cycle: the status bit is set, and the
      // pin follows the new enable. The write's cycle varies by a few
      // cycles from one search to the next, so the rise is not compared
      // across searches.
      for (int delay = meet - 2; delay <= meet + 1; delay++) begin
        meet_search(delay, 0, 0, 4'h0, INTERRUPT_ENABLE_ADDRESS, 32'h8, status, rise);
        if (status[INTERRUPT_BITS-1:0] != 4'hD) begin
          fail($sformatf("INTERRUPT_STATUS %s after an enable write near the 512th write (delay %0d)", hex(status), delay));
        end
        if (rise < 0 || reg_interrupt !== 1'b1) begin
          fail($sformatf("reg_interrupt not raised by an enable write near the 512th write (delay %0d)", delay));
        end
      end
      write_register(INTERRUPT_STATUS_ADDRESS, 32'h1F);
      write_register(INTERRUPT_ENABLE_ADDRESS, 32'h0);
      interrupt_recording = 0;
    endtask

    // The first access after each reset reads INTERRUPT_STATUS or
    // INTERRUPT_ENABLE, from HIT and REPLAY set and one of them enabled
    static task automatic test_hit_resets();
      bit [15:0]  first_address;
      bit [15:0]  second_address;
      bit [31:0]  data;
      interrupt_t enable;
      bit         clock_reset;
      bit         host_reset;
      int         first;
      int         edges;
      realtime    fall_time;
      realtime    rise_time;
      void'(keep_assignments(0));
      interrupt_recording = 1;

      for (int kind = 0; kind < 12; kind++) begin
        clock_reset    = (kind % 3) != 1;
        host_reset     = (kind % 3) != 0;
        first_address  = (kind % 6 < 3) ? INTERRUPT_STATUS_ADDRESS : INTERRUPT_ENABLE_ADDRESS;
        second_address = (kind % 6 < 3) ? INTERRUPT_ENABLE_ADDRESS : INTERRUPT_STATUS_ADDRESS;

        // HIT and REPLAY set by a search, the other bits at random
        if (model_interrupt_status[INTERRUPT_REPLAY:INTERRUPT_HIT] != 2'b11) begin
          replay_hit_search(24'(1500 + 2 * kind));
        end
        write_register(INTERRUPT_STATUS_ADDRESS, 32'($urandom_range(7)));
        enable = ((kind < 6) ? 5'h08 : 5'h10) | 5'($urandom_range(7));
        write_register(INTERRUPT_ENABLE_ADDRESS, 32'(enable));
        host.wait_cycles(8);
        if (reg_interrupt !== 1'b1) begin
          fail($sformatf("reg_interrupt low with INTERRUPT_STATUS %s and INTERRUPT_ENABLE %s",
                         hex(32'(model_interrupt_status)), hex(32'(enable))));
        end

        // Reset at a random point of a host_clk cycle
        host.wait_cycles($urandom_range(3));
        #(real'($urandom_range(0, 1900)) / 100.0);
        first     = interrupt_times.size();
        fall_time = $realtime;
        pulse_resets(clock_reset, host_reset);
        rise_time = $realtime;
        read_register(first_address, data);
        if (first_address == INTERRUPT_STATUS_ADDRESS && data !== 32'(model_interrupt_status)
            || first_address == INTERRUPT_ENABLE_ADDRESS && data !== 32'(model_interrupt_enable)) begin
          fail($sformatf("first read after %s%s%s: 0x%04h gave %s, expected %s", clock_reset ? "rst_n" : "",
                         (clock_reset && host_reset) ? " and " : "", host_reset ? "host_rst_n" : "",
                         first_address, hex(data),
                         hex(32'((first_address == INTERRUPT_STATUS_ADDRESS) ? model_interrupt_status : model_interrupt_enable))));
        end
        expect_register(second_address, 32'((second_address == INTERRUPT_STATUS_ADDRESS) ? model_interrupt_status
                                                                                         : model_interrupt_enable),
                        "second read after a reset");
        host.wait_cycles(8);

        // rst_n clears the pin's source, so the pin falls within the
        // synchronizer's delay. host_rst_n alone holds the pin low until
        // the host side leaves reset, at the fourth host_clk edge, and the
        // pin is high from the third edge after that on.
        edges = 0;
        for (int i = first; i < interrupt_times.size(); i++) begin
          if (clock_reset) begin
            edges += (interrupt_times[i] >= fall_time);
            if (edges >= 3 && interrupt_values[i]) begin
              fail($sformatf("reg_interrupt high %0d host_clk edges after rst_n fell", edges));
            end
          end else begin
            edges += (interrupt_times[i] > rise_time);
            if (interrupt_values[i] ? edges <= 3 : edges >= 7) begin
              fail($sformatf("reg_interrupt %0d at host_clk edge %0d after host_rst_n rose, with INTERRUPT_ENABLE %s",
                             interrupt_values[i], edges, hex(32'(enable))));
            end
          end
        end
        if (edges < 7) begin
          fail("bench: too few host_clk edges recorded after the reset");
        end
      end
      interrupt_recording = 0;
    endtask

    // ----------------------------------------------------------------------
    // Test: DONE timing
    // ----------------------------------------------------------------------

    // The register port is asynchronous, so every ratio and phase of the
    // two clocks is one that it must serve, and the RTL has no delays, so
    // only the order of the edges matters. With host_clk at the clk period
    // and a fixed lag, each clk edge is followed by exactly one host_clk
    // edge before the next. The interrupt synchronizer then adds a fixed
    // delay, and DONE one cycle late shows as a rise 12 ns late.
    static task automatic lock_host_clock(input real period);
      void'(keep_assignments(0));
      host_period = period;
      host_relock = 1;
      do begin
        host.align();
      end while (host_relock);
      host.align();
    endtask

    // One search with DONE alone enabled, and a hit at its last sample when
    // last_hit is set. Returns the clk cycles from the handshake of the last
    // beat to the host_clk edge at which reg_interrupt rises, and the clk
    // cycle of that rise counted from the release of rst_n.
    static task automatic timed_search(input bit [23:0] first_segment, input int segments, input int delay,
                                       input bit last_hit, output int latency, output longint rise_cycle);
      bit [29:0] beats;
      bit        seen;
      realtime   rise_time;
      real       lag;
      void'(keep_assignments(0));

      clean_trace(first_segment, segments);
      if (last_hit) begin
        place_pattern(first_segment + 24'(segments - 1), 255, 0);
      end
      prepare_search(first_segment, segments, 32'h0);
      if (expected.hits.size() != int'(last_hit) || expected.replays != 0) begin
        fail("bench: timed search trace gives other hits or replays");
      end
      link.first_beat_delay = delay;
      start_search();
      if (reg_interrupt !== 1'b0) begin
        fail("reg_interrupt high after START with DONE cleared and alone enabled");
      end
      host.wait_interrupt(20000, seen);
      rise_time = $realtime - host.output_delay;
      link.first_beat_delay = 0;
      if (!seen) begin
        fail($sformatf("no DONE interrupt for the search of segment %0d", first_segment));
      end

      beats = (first_segment == 0) ? 30'(64 * segments) : 30'(64 * segments + 1);
      if (link.beats_accepted != beats || link.stall_cycles != 0) begin
        fail($sformatf("reg_interrupt rose after %0d of %0d beats, with %0d stall cycles",
                       link.beats_accepted, beats, link.stall_cycles));
      end
      latency    = int'($floor((rise_time - link.last_beat_time) / clk_period));
      rise_cycle = longint'($floor((rise_time - reset_release_time) / clk_period));
      lag        = rise_time - link.last_beat_time - real'(latency) * clk_period;
      if (lag < host_lag - 0.01 || lag > host_lag + 0.01) begin
        fail($sformatf("bench: host_clk edge %0.3f ns after a clk edge, not %0.3f ns", lag, host_lag));
      end

      expect_register(INTERRUPT_STATUS_ADDRESS, {28'd0, last_hit, 3'b100}, "INTERRUPT_STATUS after a timed search");
      write_register(INTERRUPT_STATUS_ADDRESS, 32'hC);
      consumed = 0;
      check_search_end();
    endtask

    // Searches of 1 to 8 segments, so that the last segment falls on each
    // engine twice, with the last beat in each phase of the engines' read
    // groups and with and without a hit at the last sample. The last pass
    // starts on the four-cycle grid of the read groups, so DONE comes 0 to
    // 3 cycles after a fixed latency from the last beat, always in the same
    // phase of that grid. A hit at the last sample is committed in the
    // cycle before the end state, which moves DONE one cycle later.
    static task automatic test_done_timing();
      real       saved_period;
      int        latency;
      int        shortest;
      int        longest;
      longint    rise_cycle;
      int        phase;
      int        first_phase;
      bit        last_hit;
      bit [23:0] first;
      bit [3:0]  beat_phases [2];
      void'(keep_assignments(0));

      saved_period = host_period;
      lock_host_clock(clk_period);
      load_config(hit_config());
      write_register(INTERRUPT_STATUS_ADDRESS, 32'h1F);
      search_interrupt_enable = 4'h4;

      shortest    = 0;
      longest     = 0;
      first_phase = -1;
      beat_phases = '{4'h0, 4'h0};
      for (int segments = 1; segments <= 8; segments++) begin
        for (int delay = 0; delay < 4; delay++) begin
          last_hit = (segments + delay) % 2 == 0;
          first    = (segments == 3 && delay == 0) ? 24'd0 : 24'(3000 + 16 * segments + 4 * delay);
          timed_search(first, segments, delay, last_hit, latency, rise_cycle);
          beat_phases[last_hit][(rise_cycle - longint'(latency)) % 4] = 1;
          latency -= int'(last_hit);
          phase    = int'((rise_cycle - longint'(last_hit)) % 4);
          if (first_phase < 0) begin
            first_phase = phase;
            shortest    = latency;
            longest     = latency;
          end
          if (phase != first_phase) begin
            fail($sformatf("DONE of a search of %0d segments from %0d%s rose %0d cycles after the last beat, %0d clk cycles off the read group phase of the first search",
                           segments, first, last_hit ? " with a hit at its last sample" : "",
                           latency + int'(last_hit), (phase - first_phase + 6) % 4 - 2));
          end
          shortest = (latency < shortest) ? latency : shortest;
          longest  = (latency > longest) ? latency : longest;
        end
      end
      if (beat_phases[0] != 4'hF || beat_phases[1] != 4'hF) begin
        fail("bench: the last beats of the timed searches missed a phase of the read groups");
      end
      if (longest - shortest > 3) begin
        fail($sformatf("DONE from %0d to %0d cycles after the last beat, over more than one read group",
                       shortest, longest));
      end
      $display("done timing: 32 searches, DONE %0d to %0d cycles after the last beat, one more with a hit at the last sample",
               shortest, longest);

      search_interrupt_enable = 4'h7;
      lock_host_clock(saved_period);
    endtask

    // ----------------------------------------------------------------------
    // Tests: REPLAY interrupt
    // ----------------------------------------------------------------------

    // A lone replay, read alternately through REPLAY_COUNT and
    // INTERRUPT_STATUS. Both show it from the same read on. The reads that
    // last show it absent and first show it bound the edge that sets
    // REPLAY, and with that the rise of the pin.
    static task automatic replay_lone();
      bit [31:0] data;
      bit [15:0] address;
      bit        replayed;
      bit        seen;
      int        first;
      int        reads;
      int        reads_after;
      realtime   request_time;
      realtime   acknowledge_time;
      realtime   old_request_time;
      realtime   new_acknowledge_time;
      void'(keep_assignments(0));
      interrupt_recording = 1;

      // A search without replays leaves REPLAY clear
      write_register(INTERRUPT_STATUS_ADDRESS, 32'h1F);
      load_config(replay_config(16'd100));
      clean_trace(24'd1600, 4);
      search_interrupt_enable = 5'h14;
      run_search(24'd1600, 4, 32'h0);
      expect_interrupt_registers("after a search without replays");

      // One replay, of segment 1602
      clean_trace(24'd1600, 4);
      place_pattern(24'd1601, 250, 0);
      prepare_search(24'd1600, 4, 32'h0);
      if (expected.replays != 1 || expected.hits.size() != 0) begin
        fail($sformatf("bench: lone replay trace gives %0d replays and %0d hits, not 1 and 0",
                       expected.replays, expected.hits.size()));
      end
      search_interrupt_enable = 5'h10;
      host.ensure_aligned();
      first            = interrupt_times.size();
      old_request_time = $realtime;
      start_search();

      seen        = 0;
      reads       = 0;
      reads_after = 0;
      address     = REPLAY_COUNT_ADDRESS;
      do begin
        timed_transfer(0, address, 32'h0, data, request_time, acknowledge_time);
        if (address == REPLAY_COUNT_ADDRESS && data > 1) begin
          fail($sformatf("REPLAY_COUNT %0d in a search with one replay", data));
        end
        replayed = (address == REPLAY_COUNT_ADDRESS) ? data != 0 : data[INTERRUPT_REPLAY];
        if (!replayed && seen) begin
          fail($sformatf("read 0x%04h gave %s after a read of 0x%04h had shown the replay",
                         address, hex(data), (address == REPLAY_COUNT_ADDRESS) ? INTERRUPT_STATUS_ADDRESS
                                                                               : REPLAY_COUNT_ADDRESS));
        end
        if (!replayed) begin
          old_request_time = request_time;
        end
        if (replayed && !seen) begin
          new_acknowledge_time = acknowledge_time;
        end
        seen         = seen || replayed;
        reads_after += seen;
        reads++;
        address = (address == REPLAY_COUNT_ADDRESS) ? INTERRUPT_STATUS_ADDRESS : REPLAY_COUNT_ADDRESS;
      end while (reads_after < 4 && reads < 3000);
      if (!seen) begin
        fail("no replay seen in REPLAY_COUNT or INTERRUPT_STATUS");
      end
      do begin
        read_register(STATUS_ADDRESS, data);
      end while (!data[STATUS_DONE]);
      host.wait_cycles(4);
      check_interrupt_pin(first, 0, 1, old_request_time + clk_period, new_acknowledge_time + clk_period,
                          "REPLAY set by a lone replay");
      model_interrupt_status = interrupt_status_step(model_interrupt_status, search_interrupt_events(expected), '0);
      expect_interrupt_registers("after a search with a lone replay");
      consumed = 0;
      check_search_end();
      write_checked(INTERRUPT_STATUS_ADDRESS, 32'h1F, "clear of REPLAY enabled after a lone replay");
      search_interrupt_enable = 5'h07;
      interrupt_recording     = 0;
    endtask

    // Replays of six consecutive segments, each run from the end state of
    // the one before. REPLAY is cleared whenever it is seen set. Between
    // two reads of REPLAY_COUNT that agree it must read set exactly when
    // the count has moved since the clear, so each replay sets it again.
    static task automatic replay_chain();
      bit [31:0] status;
      bit [31:0] count_before;
      bit [31:0] count_after;
      bit [31:0] count;
      bit [31:0] cleared;
      bit        known;
      int        races;
      int        sets;
      void'(keep_assignments(0));

      load_config(replay_config(16'd0));
      clean_trace(24'd1700, 8);
      place_pattern(24'd1701, 250, 0);
      prepare_search(24'd1700, 8, 32'h0);
      if (expected.replays != 6) begin
        fail($sformatf("bench: chained replay trace gives %0d replays, not 6", expected.replays));
      end
      write_register(INTERRUPT_STATUS_ADDRESS, 32'h1F);
      search_interrupt_enable = 5'h10;
      start_search();

      cleared = 0;
      known   = 1;
      races   = 0;
      sets    = 0;
      do begin
        read_register(REPLAY_COUNT_ADDRESS, count_before);
        read_register(INTERRUPT_STATUS_ADDRESS, status);
        read_register(REPLAY_COUNT_ADDRESS, count_after);
        if (count_after < count_before || count_after > expected.replays) begin
          fail($sformatf("REPLAY_COUNT %0d after %0d, in a search with %0d replays", count_after, count_before, expected.replays));
        end
        if (known && count_before == count_after && status[INTERRUPT_REPLAY] != (count_after > cleared)) begin
          fail($sformatf("INTERRUPT_STATUS %s between two reads of REPLAY_COUNT %0d, with REPLAY cleared at count %0d",
                         hex(status), count_after, cleared));
        end
        if (status[INTERRUPT_REPLAY]) begin
          sets += (known && count_after == cleared + 1);

          // A replay that meets the clear leaves the count at the clear unknown
          write_register(INTERRUPT_STATUS_ADDRESS, 32'h10);
          read_register(REPLAY_COUNT_ADDRESS, count);
          known   = count == count_after;
          races  += !known;
          cleared = count;
        end
      end while (!status[INTERRUPT_DONE]);
      expect_register(REPLAY_COUNT_ADDRESS, expected.replays, "REPLAY_COUNT after the chained replays");
      if (races > 2 || sets < expected.replays - races) begin
        fail($sformatf("REPLAY seen set again by %0d of %0d chained replays, %0d of them met a clear",
                       sets, expected.replays, races));
      end
      $display("replay interrupt: REPLAY set again by %0d of %0d chained replays, %0d met a clear",
               sets, expected.replays, races);

      read_register(INTERRUPT_STATUS_ADDRESS, status);
      if (status[31:INTERRUPT_REPLAY] > 1 || status[INTERRUPT_HIT:0] != 4'h4) begin
        fail($sformatf("INTERRUPT_STATUS %s after the chained replays", hex(status)));
      end
      model_interrupt_status = status[INTERRUPT_BITS-1:0];
      write_register(INTERRUPT_STATUS_ADDRESS, 32'h1F);
      consumed = 0;
      check_search_end();
      search_interrupt_enable = 5'h07;
    endtask

    // The engines read in groups of four clk cycles from the release of
    // rst_n on, and START does not restart that grid. With host_clk locked
    // to clk, a START raised in a fixed phase of the grid makes every
    // search of one trace take the same cycles.
    static task automatic align_to_read_groups();
      void'(keep_assignments(0));
      do begin
        host.align();
      end while (longint'($floor(($realtime - reset_release_time) / clk_period)) % 4 != 0);
    endtask

    // One search of the lone replay trace over segments 1800 and 1801, with
    // the host clock locked to clk, and one access at host_clk cycle
    // access_cycle after the cycle of START, or none for a negative cycle.
    // Returns what a read gave, INTERRUPT_STATUS after DONE and the time
    // from START to the last rise of reg_interrupt, negative for none.
    static task automatic replay_meet_search(input int access_cycle, input bit write, input bit [15:0] address,
                                             input bit [31:0] data, input interrupt_t enable,
                                             output bit [31:0] read_data, output bit [31:0] status_after,
                                             output realtime rise);
      bit [31:0] status;
      int        start_cycle;
      int        first;
      realtime   start_time;
      void'(keep_assignments(0));

      prepare_search(24'd1800, 2, 32'h0);
      write_register(START_SEGMENT_ADDRESS, 32'd1800);
      write_register(SEGMENT_COUNT_ADDRESS, 32'd2);
      write_register(START_STATE_ADDRESS, 32'h0);
      write_register(INTERRUPT_STATUS_ADDRESS, 32'h1F);
      write_register(INTERRUPT_ENABLE_ADDRESS, 32'(enable));
      link.clear_record();
      align_to_read_groups();
      start_cycle = int'(host.host_cycles);
      start_time  = $realtime;
      first       = interrupt_times.size();
      write_register(CONTROL_ADDRESS, 32'h1);

      read_data = 32'h0;
      if (access_cycle >= 0) begin
        if (int'(host.host_cycles) - start_cycle > access_cycle) begin
          fail($sformatf("bench: access at host_clk cycle %0d after START, before the START was acknowledged",
                         access_cycle));
        end
        host.wait_cycles(access_cycle - (int'(host.host_cycles) - start_cycle));
        if (write) begin
          write_raw(address, data);
        end else begin
          read_register(address, read_data);
        end
      end
      do begin
        read_register(STATUS_ADDRESS, status);
      end while (!status[STATUS_DONE]);
      read_register(INTERRUPT_STATUS_ADDRESS, status_after);
      host.wait_cycles(4);

      rise = -1.0;
      for (int i = first + 1; i < interrupt_times.size(); i++) begin
        if (interrupt_values[i] && !interrupt_values[i - 1]) begin
          rise = interrupt_times[i] - start_time;
        end
      end
      expect_register(REPLAY_COUNT_ADDRESS, 32'd1, "REPLAY_COUNT after a search of the lone replay trace");
      model_interrupt_status = status_after[INTERRUPT_BITS-1:0];
      if (write && address == INTERRUPT_ENABLE_ADDRESS) begin
        model_interrupt_enable = data[INTERRUPT_BITS-1:0];
      end
    endtask

    // Host cycles after START of the last read of INTERRUPT_STATUS that
    // shows mask clear and of the first that shows it set
    static task automatic replay_meet_poll(input bit [31:0] mask, output int last_clear, output int first_set);
      bit [31:0] status;
      int        start_cycle;
      int        cycle;
      void'(keep_assignments(0));

      prepare_search(24'd1800, 2, 32'h0);
      write_register(START_SEGMENT_ADDRESS, 32'd1800);
      write_register(SEGMENT_COUNT_ADDRESS, 32'd2);
      write_register(START_STATE_ADDRESS, 32'h0);
      write_register(INTERRUPT_STATUS_ADDRESS, 32'h1F);
      link.clear_record();
      align_to_read_groups();
      start_cycle = int'(host.host_cycles);
      write_register(CONTROL_ADDRESS, 32'h1);
      last_clear = 0;
      do begin
        cycle = int'(host.host_cycles) - start_cycle;
        read_register(INTERRUPT_STATUS_ADDRESS, status);
        if ((status & mask) == 0) begin
          last_clear = cycle;
        end
      end while ((status & mask) == 0 && cycle < 5000);
      if ((status & mask) == 0) begin
        fail($sformatf("INTERRUPT_STATUS %s: bit %s not set within 5000 host_clk cycles of START", hex(status), hex(mask)));
      end
      first_set = cycle;
      do begin
        read_register(STATUS_ADDRESS, status);
      end while (!status[STATUS_DONE]);
      write_register(INTERRUPT_STATUS_ADDRESS, 32'h1F);
    endtask

    // Time from the request of an INTERRUPT_ENABLE write of value, with the
    // pin low before it, to the rise of the pin, negative for none
    static task automatic replay_enable_delay(input bit [31:0] value, output realtime delay);
      int        first;
      bit [31:0] ignored;
      realtime   request_time;
      realtime   acknowledge_time;
      void'(keep_assignments(0));
      write_register(INTERRUPT_ENABLE_ADDRESS, 32'h0);
      host.wait_cycles(8);
      first = interrupt_times.size();
      timed_transfer(1, INTERRUPT_ENABLE_ADDRESS, value, ignored, request_time, acknowledge_time);
      host.wait_cycles(8);
      delay = -1.0;
      for (int i = first + 1; i < interrupt_times.size(); i++) begin
        if (interrupt_values[i] && !interrupt_values[i - 1]) begin
          delay = interrupt_times[i] - request_time;
        end
      end
      write_register(INTERRUPT_ENABLE_ADDRESS, 32'h0);
    endtask

    // One access swept over host_clk cycles first_cycle to last_cycle
    // after START, one search each. A read shows mask set, or a clear of
    // mask leaves it clear after DONE, from one cycle on, which is returned.
    static task automatic replay_meet_sweep(input int first_cycle, input int last_cycle, input bit write,
                                            input bit [15:0] address, input bit [31:0] mask, input string what,
                                            output int switch_cycle);
      bit [31:0] data;
      bit [31:0] status;
      realtime   rise;
      bit        outcome;
      bit        previous;
      void'(keep_assignments(0));
      switch_cycle = -1;
      previous     = 0;
      for (int cycle = first_cycle; cycle <= last_cycle; cycle++) begin
        replay_meet_search(cycle, write, address, write ? mask : 32'h0, '0, data, status, rise);
        outcome = write ? (status & mask) == 0 : (data & mask) != 0;
        if (outcome && !previous) begin
          if (switch_cycle >= 0) begin
            fail($sformatf("%s: outcome changed back and forth, again at host_clk cycle %0d", what, cycle));
          end
          switch_cycle = cycle;
        end
        if (!outcome && previous) begin
          fail($sformatf("%s: outcome changed back at host_clk cycle %0d after %0d", what, cycle, switch_cycle));
        end
        previous = outcome;
      end
      if (switch_cycle <= first_cycle) begin
        fail($sformatf("bench: %s: the sweep over host_clk cycles %0d to %0d did not cross the event",
                       what, first_cycle, last_cycle));
      end
    endtask

    // With host_clk locked to clk every access meets the replay's edge in a
    // fixed clk cycle, so one access per search, swept a cycle at a time,
    // finds that edge exactly. REPLAY_COUNT and REPLAY must change for
    // reads from the same cycle. A clear of REPLAY loses to the replay up
    // to the cycle of its edge and wins from the next one. DONE, which
    // follows the same rule, gives the offset between the cycles of a read
    // and a write.
    static task automatic replay_meets();
      real       saved_period;
      int        last_clear;
      int        first_set;
      int        count_cycle;
      int        replay_cycle;
      int        clear_cycle;
      int        done_cycle;
      int        done_clear_cycle;
      bit [31:0] data;
      bit [31:0] status;
      realtime   rise;
      realtime   replay_rise;
      realtime   enable_delay;
      realtime   done_enable_delay;
      realtime   done_rise;
      realtime   expected_rise;
      void'(keep_assignments(0));
      interrupt_recording = 1;

      saved_period = host_period;
      lock_host_clock(clk_period);
      load_config(replay_config(16'd100));
      clean_trace(24'd1800, 2);
      place_pattern(24'd1800, 250, 0);
      prepare_search(24'd1800, 2, 32'h0);
      if (expected.replays != 1) begin
        fail($sformatf("bench: meet trace gives %0d replays, not 1", expected.replays));
      end

      // Reads and clears of REPLAY and REPLAY_COUNT
      replay_meet_poll(32'h10, last_clear, first_set);
      replay_meet_sweep(last_clear - 1, first_set + 1, 0, REPLAY_COUNT_ADDRESS, 32'hFFFF_FFFF, "read of REPLAY_COUNT",
                        count_cycle);
      replay_meet_sweep(last_clear - 1, first_set + 1, 0, INTERRUPT_STATUS_ADDRESS, 32'h10,
                        "read of INTERRUPT_STATUS REPLAY", replay_cycle);
      if (replay_cycle != count_cycle) begin
        fail($sformatf("REPLAY read set from host_clk cycle %0d after START, REPLAY_COUNT read 1 from cycle %0d",
                       replay_cycle, count_cycle));
      end
      replay_meet_sweep(last_clear - 3, first_set + 3, 1, INTERRUPT_STATUS_ADDRESS, 32'h10, "clear of REPLAY",
                        clear_cycle);

      // Reads and clears of DONE
      replay_meet_poll(32'h4, last_clear, first_set);
      replay_meet_sweep(last_clear - 1, first_set + 1, 0, INTERRUPT_STATUS_ADDRESS, 32'h4,
                        "read of INTERRUPT_STATUS DONE", done_cycle);
      replay_meet_sweep(last_clear - 3, first_set + 3, 1, INTERRUPT_STATUS_ADDRESS, 32'h4, "clear of DONE",
                        done_clear_cycle);
      $display("replay interrupt: REPLAY read from host_clk cycle %0d and cleared from %0d, DONE read from %0d and cleared from %0d",
               replay_cycle, clear_cycle, done_cycle, done_clear_cycle);
      if (clear_cycle - replay_cycle != done_clear_cycle - done_cycle) begin
        fail($sformatf("a clear of REPLAY %0d host_clk cycles after the first read that shows it %s, where for DONE a clear %0d cycles after wins",
                       clear_cycle - replay_cycle, (clear_cycle - replay_cycle < done_clear_cycle - done_cycle) ? "wins" : "loses",
                       done_clear_cycle - done_cycle));
      end

      // The pin from an enable write with REPLAY and DONE set, which must
      // be the same for both bits
      replay_meet_search(-1, 0, ID_ADDRESS, 32'h0, 5'h00, data, status, rise);
      replay_enable_delay(32'h10, enable_delay);
      replay_enable_delay(32'h04, done_enable_delay);
      write_register(INTERRUPT_STATUS_ADDRESS, 32'h1F);
      $display("replay interrupt: reg_interrupt %0.1f ns after an enable write of REPLAY, %0.1f ns of DONE",
               enable_delay, done_enable_delay);
      if (enable_delay < 0.0 || enable_delay != done_enable_delay) begin
        fail($sformatf("reg_interrupt rose %0.1f ns after an enable write with REPLAY set, %0.1f ns with DONE set",
                       enable_delay, done_enable_delay));
      end

      // The pin from the replay, and from DONE, each enabled before START.
      // The clear that first wins is performed in the cycle after the edge
      // that sets the bit, which is the edge before the one that the rise
      // counts from.
      replay_meet_search(-1, 0, ID_ADDRESS, 32'h0, 5'h10, data, status, replay_rise);
      replay_meet_search(-1, 0, ID_ADDRESS, 32'h0, 5'h04, data, status, done_rise);
      $display("replay interrupt: reg_interrupt %0.1f ns after START for REPLAY, %0.1f ns for DONE",
               replay_rise, done_rise);
      expected_rise = real'(done_clear_cycle) * host_period + enable_delay - clk_period;
      if (done_rise < expected_rise - 0.01 || done_rise > expected_rise + 0.01) begin
        fail($sformatf("reg_interrupt rose %0.1f ns after START for DONE, whose edge a clear at host_clk cycle %0d first follows, expected %0.1f ns",
                       done_rise, done_clear_cycle, expected_rise));
      end
      expected_rise = real'(clear_cycle) * host_period + enable_delay - clk_period;
      if (replay_rise < expected_rise - 0.01 || replay_rise > expected_rise + 0.01) begin
        fail($sformatf("reg_interrupt rose %0.1f ns after START for a replay whose edge a clear at host_clk cycle %0d first follows, expected %0.1f ns",
                       replay_rise, clear_cycle, expected_rise));
      end

      // Enable write near the edge: REPLAY is set, and the pin rises with
      // the later of the replay and the new enable
      for (int cycle = clear_cycle - 3; cycle <= clear_cycle + 2; cycle++) begin
        replay_meet_search(cycle, 1, INTERRUPT_ENABLE_ADDRESS, 32'h10, 5'h00, data, status, rise);
        expected_rise = real'(cycle) * host_period + enable_delay;
        expected_rise = (expected_rise > replay_rise) ? expected_rise : replay_rise;
        if (!status[INTERRUPT_REPLAY]) begin
          fail($sformatf("INTERRUPT_STATUS %s after an enable write at host_clk cycle %0d near the replay",
                         hex(status), cycle));
        end
        if (rise < expected_rise - 0.01 || rise > expected_rise + 0.01) begin
          fail($sformatf("reg_interrupt rose %0.1f ns after START for an enable write at host_clk cycle %0d near the replay, expected %0.1f ns",
                         rise, cycle, expected_rise));
        end
      end

      write_register(INTERRUPT_STATUS_ADDRESS, 32'h1F);
      write_register(INTERRUPT_ENABLE_ADDRESS, 32'h0);
      lock_host_clock(saved_period);
      interrupt_recording = 0;
    endtask

    static task automatic test_replay_interrupt();
      void'(keep_assignments(0));
      replay_lone();
      replay_chain();
      replay_meets();
    endtask

    static task automatic run_test();
      void'(keep_assignments(0));
      case (test_name)
        "workload":      test_workload();
        "replays": begin
          test_replays();
          test_replay_interrupt();
        end
        "full_banks": begin
          test_full_banks();
          test_hit_meets();
        end
        "start_resume": begin
          test_start_resume();
          test_done_timing();
        end
        "registers": begin
          test_registers();
          test_hit_register();
        end
        "resets_clk":    test_resets(1, 0);
        "resets_host":   test_resets(0, 1);
        "resets_both": begin
          test_resets(1, 1);
          test_hit_resets();
        end
        "bist":          test_bist();
        "hit_bursts":    test_hit_bursts();
        "random":        test_random();
        default:         fail({"unknown test ", test_name});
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

  // Time at which the last reset reached the host side of the register port
  int host_edges_after_fall = 0;

  always @(posedge host_clk) begin
    if (rst_n && host_rst_n) begin
      host_edges_after_fall = 0;
    end else if (host_edges_after_fall < host_reset_edges) begin
      host_edges_after_fall++;
      if (host_edges_after_fall == host_reset_edges && host_rst_n) begin
        host_reset_time = $realtime;
      end
    end
  end

  always @(posedge host_clk) begin
    if (interrupt_recording) begin
      #(host.output_delay);
      interrupt_times.push_back($realtime - host.output_delay);
      interrupt_values.push_back(reg_interrupt === 1'b1);
    end
  end

  // First failure seen by a driver ends the run
  always @(posedge clk) begin
    if (link.failure != "") begin
      bench::fail(link.failure);
    end
    if (host.failure != "") begin
      bench::fail(host.failure);
    end
    if (reset_acted && !test_bist_mode && (test_bist_done !== 1'b0 || test_bist_fail !== 1'b0)) begin
      bench::fail("test_bist_done or test_bist_fail not 0 with test_bist_mode at 0");
    end
  end

  // ----------------------------------------------------------------------
  // Run selection
  // ----------------------------------------------------------------------

  initial begin : run
    real watchdog_ns;

    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", clk_period));
    void'($urandom(seed));
    bench::trace_seed = seed;
    host_phase  = 1.0 + real'($urandom_range(170)) / 10.0;
    watchdog_ns = 8.0e6;
    test_bist_mode = (test_name == "bist");
    link.cancel_ready_tied = (test_name == "bist" || test_name == "registers");
    host.clock_reset_edges = host_reset_edges;
    if (test_name == "resets_host" || test_name == "resets_both") begin
      host_period = 19.9;
    end

    fork
      forever #(clk_period / 2.0) clk = ~clk;
      begin
        #(host_phase);
        forever begin
          #(host_period / 2.0) host_clk = ~host_clk;

          // A relock stretches one low phase, so that the next rising
          // edge comes host_lag after a clk edge
          if (!host_clk && host_relock) begin
            @(posedge clk);
            #(clk_period + host_lag - host_period / 2.0);
            host_relock = 0;
          end
        end
      end
      begin
        #(watchdog_ns);
        bench::fail($sformatf("watchdog: run not finished after %0.0f ns", watchdog_ns));
      end
    join_none

    // Both resets from a real falling edge, released apart
    bench::clock_domain_reset();
    bench::forget_memories();
    #(1.0);
    rst_n      = 0;
    host_rst_n = 0;
    #(2.0 * clock_reset_length);
    @(negedge clk);
    rst_n            = 1;
    controller_rst_n = 1;
    @(posedge clk);
    reset_release_time = $realtime;
    #(0.37 * host_period);
    host_rst_n = 1;
    reset_acted = 1;

    $display("test=%s seed=%0d clk %0.2f ns host_clk %0.2f ns", test_name, seed, clk_period, host_period);
    bench::run_test();
    $display("transfers %0d, clk cycles %0d, time %0.1f us", host.transfers, link.cycles, $realtime / 1000.0);
    $display("BENCH PASS");
    $finish;
  end

endmodule
