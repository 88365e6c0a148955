diff -ru a/tb/tse_reference_model.sv b/tb/tse_reference_model.sv
--- a/tb/tse_reference_model.sv
+++ b/tb/tse_reference_model.sv
@@ -202,6 +202,31 @@
   endfunction
 
   // ----------------------------------------------------------------------
+  // Interrupt registers
+  // ----------------------------------------------------------------------
+
+  localparam int INTERRUPT_BITS       = 4;
+  localparam int INTERRUPT_BANK0_FULL = 0;
+  localparam int INTERRUPT_BANK1_FULL = 1;
+  localparam int INTERRUPT_DONE       = 2;
+  localparam int INTERRUPT_HIT        = 3;
+
+  typedef bit [INTERRUPT_BITS-1:0] interrupt_t;
+
+  // INTERRUPT_STATUS over one clk cycle. An event of a bit wins over a
+  // clear of that bit in the same cycle. START is no input, because it
+  // leaves every bit as it is.
+  function automatic interrupt_t interrupt_status_step(input interrupt_t status, input interrupt_t events,
+                                                       input interrupt_t cleared);
+    return (status & ~cleared) | events;
+  endfunction
+
+  // Level that the synchronizer carries to reg_interrupt
+  function automatic bit interrupt_level(input interrupt_t status, input interrupt_t enable);
+    return |(status & enable);
+  endfunction
+
+  // ----------------------------------------------------------------------
   // Search
   // ----------------------------------------------------------------------
 
@@ -258,4 +283,16 @@
     end
   endfunction
 
+  // Events of a whole search. HIT comes with the first hit written to an
+  // index bank, a full flag with the 512th entry of its bank.
+  function automatic interrupt_t search_interrupt_events(input search_result_t result);
+    interrupt_t events;
+    events                       = '0;
+    events[INTERRUPT_DONE]       = 1;
+    events[INTERRUPT_HIT]        = result.hits.size() != 0;
+    events[INTERRUPT_BANK0_FULL] = result.hits.size() >= BANK_ENTRIES;
+    events[INTERRUPT_BANK1_FULL] = result.hits.size() >= 2 * BANK_ENTRIES;
+    return events;
+  endfunction
+
 endpackage
diff -ru a/tb/tse_top_tb.sv b/tb/tse_top_tb.sv
--- a/tb/tse_top_tb.sv
+++ b/tb/tse_top_tb.sv
@@ -36,7 +36,6 @@
   localparam int        STATUS_BANK0_FULL        = 2;
   localparam int        STATUS_BANK1_FULL        = 3;
   localparam int        STATUS_FILLING           = 4;
-  localparam int        INTERRUPT_DONE           = 2;
 
   // ----------------------------------------------------------------------
   // Clocks, resets and test pins
@@ -45,6 +44,8 @@
   real    clk_period   = 12.0;
   real    host_period  = 20.0;
   real    host_phase   = 7.0;
+  real    host_lag     = 4.0;
+  bit     host_relock  = 0;
   real    clock_reset_length = 100.0;
   real    host_reset_length  = 60.0;
 
@@ -158,6 +159,11 @@
   realtime reset_fall_time    = 0;
   realtime host_reset_time    = 0;
 
+  // reg_interrupt just after each host_clk edge, while a test records it
+  bit      interrupt_recording = 0;
+  realtime interrupt_times  [$];
+  bit      interrupt_values [$];
+
   // ----------------------------------------------------------------------
   // Bench procedures
   // ----------------------------------------------------------------------
@@ -203,7 +209,8 @@
     static bit [23:0]      model_start_segment;
     static bit [23:0]      model_segment_count;
     static bit [31:0]      model_start_state;
-    static bit [2:0]       model_interrupt_enable;
+    static interrupt_t     model_interrupt_enable;
+    static interrupt_t     model_interrupt_status;
 
     // Memory words whose content the bench knows
     static bit [31:0]      table_content [256];
@@ -226,6 +233,7 @@
       model_segment_count    = 0;
       model_start_state      = 0;
       model_interrupt_enable = 0;
+      model_interrupt_status = 0;
     endfunction
 
     // ----------------------------------------------------------------------
@@ -250,7 +258,9 @@
         START_SEGMENT_ADDRESS:    model_start_segment    = data[23:0];
         SEGMENT_COUNT_ADDRESS:    model_segment_count    = data[23:0];
         START_STATE_ADDRESS:      model_start_state      = data;
-        INTERRUPT_ENABLE_ADDRESS: model_interrupt_enable = data[2:0];
+        INTERRUPT_ENABLE_ADDRESS: model_interrupt_enable = data[INTERRUPT_BITS-1:0];
+        INTERRUPT_STATUS_ADDRESS: model_interrupt_status = interrupt_status_step(model_interrupt_status, '0,
+                                                                                 data[INTERRUPT_BITS-1:0]);
         default: ;
       endcase
     endtask
@@ -415,7 +425,7 @@
     static int unsigned     release_delay           = 0;
     static bit              release_banks           = 1;
     static bit              release_spare           = 0;
-    static bit [2:0]        search_interrupt_enable = 3'h7;
+    static interrupt_t      search_interrupt_enable = 4'h7;
 
     static task automatic prepare_search(input bit [23:0] first_segment, input int segments, input bit [31:0] start_state);
       bit [31:0] samples[$];
@@ -444,7 +454,7 @@
       write_register(START_SEGMENT_ADDRESS, {8'd0, search_segment});
       write_register(SEGMENT_COUNT_ADDRESS, search_count);
       write_register(START_STATE_ADDRESS, search_state);
-      write_register(INTERRUPT_ENABLE_ADDRESS, {29'd0, search_interrupt_enable});
+      write_register(INTERRUPT_ENABLE_ADDRESS, {28'd0, search_interrupt_enable});
       link.clear_record();
       write_register(CONTROL_ADDRESS, 32'h1);
       read_register(STATUS_ADDRESS, status);
@@ -497,24 +507,29 @@
       consumed += BANK_ENTRIES;
     endtask
 
-    // Serves the interrupts of a running search until it is done
+    // Serves the interrupts of a running search until it is done. HIT is
+    // cleared whenever it is seen enabled, and its final value is then
+    // known only from the read that shows DONE.
     static task automatic service_search(input int unsigned limit = 400000);
       bit [31:0] status;
       bit        seen;
       int        bank;
+      bit        hit_cleared;
+      bit        hit_expected;
       void'(keep_assignments(0));
-      consumed = 0;
+      consumed    = 0;
+      hit_cleared = 0;
       forever begin
         host.wait_interrupt(limit, seen);
         if (!seen) begin
           fail($sformatf("no interrupt within %0d host_clk cycles; search of segment %0d not done", limit, search_segment));
         end
         read_register(INTERRUPT_STATUS_ADDRESS, status);
-        if ((status[2:0] & model_interrupt_enable) == 0) begin
+        if ((status[INTERRUPT_BITS-1:0] & model_interrupt_enable) == 0) begin
           fail($sformatf("reg_interrupt high while INTERRUPT_STATUS is %s", hex(status)));
         end
-        if (status[31:3] != 0) begin
-          fail($sformatf("INTERRUPT_STATUS %s has bits above 2", hex(status)));
+        if (status[31:INTERRUPT_BITS] != 0) begin
+          fail($sformatf("INTERRUPT_STATUS %s has bits above 3", hex(status)));
         end
         if (release_banks) begin
           bank = (consumed / BANK_ENTRIES) % 2;
@@ -530,9 +545,24 @@
           write_register(INTERRUPT_STATUS_ADDRESS, {30'd0, status[1:0]});
         end
         if (status[INTERRUPT_DONE]) begin
-          write_register(INTERRUPT_STATUS_ADDRESS, 32'h4);
+          // Every hit is written before the last segment commits
+          hit_expected = model_interrupt_status[INTERRUPT_HIT] || expected.hits.size() != 0;
+          if (!hit_cleared && status[INTERRUPT_HIT] != hit_expected) begin
+            fail($sformatf("INTERRUPT_STATUS %s at DONE of a search with %0d hits, HIT %0d before it",
+                           hex(status), expected.hits.size(), model_interrupt_status[INTERRUPT_HIT]));
+          end
+          model_interrupt_status = {status[INTERRUPT_HIT], 3'b100};
+          write_register(INTERRUPT_STATUS_ADDRESS, {28'd0, model_interrupt_enable[INTERRUPT_HIT] & status[INTERRUPT_HIT], 3'b100});
           break;
         end
+        if (status[INTERRUPT_HIT] && !model_interrupt_status[INTERRUPT_HIT] && expected.hits.size() == 0) begin
+          fail($sformatf("INTERRUPT_STATUS %s in a search without hits", hex(status)));
+        end
+        if (status[INTERRUPT_HIT] && model_interrupt_enable[INTERRUPT_HIT]) begin
+          write_register(INTERRUPT_STATUS_ADDRESS, 32'h8);
+          hit_cleared = 1;
+          host.wait_cycles(4);
+        end
       end
       check_search_end();
     endtask
@@ -1144,15 +1174,15 @@
       write_register(START_STATE_ADDRESS, 32'hFFFF_FFFF);
       expect_register(START_STATE_ADDRESS, 32'hFFFF_FFFF, "START_STATE width");
       write_register(INTERRUPT_ENABLE_ADDRESS, 32'hFFFF_FFFF);
-      expect_register(INTERRUPT_ENABLE_ADDRESS, 32'h0000_0007, "INTERRUPT_ENABLE width");
+      expect_register(INTERRUPT_ENABLE_ADDRESS, 32'h0000_000F, "INTERRUPT_ENABLE width");
       write_register(START_SEGMENT_ADDRESS, 32'h5A12_3456);
       write_register(SEGMENT_COUNT_ADDRESS, 32'hA5AB_CDEF);
       write_register(START_STATE_ADDRESS, 32'h89AB_CDEF);
-      write_register(INTERRUPT_ENABLE_ADDRESS, 32'h0000_0005);
+      write_register(INTERRUPT_ENABLE_ADDRESS, 32'h0000_000D);
       expect_register(START_SEGMENT_ADDRESS, 32'h0012_3456, "START_SEGMENT");
       expect_register(SEGMENT_COUNT_ADDRESS, 32'h00AB_CDEF, "SEGMENT_COUNT");
       expect_register(START_STATE_ADDRESS, 32'h89AB_CDEF, "START_STATE");
-      expect_register(INTERRUPT_ENABLE_ADDRESS, 32'h0000_0005, "INTERRUPT_ENABLE");
+      expect_register(INTERRUPT_ENABLE_ADDRESS, 32'h0000_000D, "INTERRUPT_ENABLE");
 
       // Read-only, write-only and unmapped writes change nothing
       write_raw(ID_ADDRESS, 32'hFFFF_FFFF);
@@ -1172,7 +1202,7 @@
           START_SEGMENT_ADDRESS:    expect_register(16'(a), 32'h0012_3456, "START_SEGMENT after other writes");
           SEGMENT_COUNT_ADDRESS:    expect_register(16'(a), 32'h00AB_CDEF, "SEGMENT_COUNT after other writes");
           START_STATE_ADDRESS:      expect_register(16'(a), 32'h89AB_CDEF, "START_STATE after other writes");
-          INTERRUPT_ENABLE_ADDRESS: expect_register(16'(a), 32'h0000_0005, "INTERRUPT_ENABLE after other writes");
+          INTERRUPT_ENABLE_ADDRESS: expect_register(16'(a), 32'h0000_000D, "INTERRUPT_ENABLE after other writes");
           default:                  expect_register(16'(a), 32'h0, "read-only register after a write");
         endcase
       end
@@ -1298,11 +1328,11 @@
 
       // INTERRUPT_STATUS is write-one-to-clear and drives reg_interrupt
       // through INTERRUPT_ENABLE
-      search_interrupt_enable = 3'h0;
+      search_interrupt_enable = 4'h0;
       build_trace(24'd20, 1);
       prepare_search(24'd20, 1, 32'h0);
       start_search();
-      search_interrupt_enable = 3'h7;
+      search_interrupt_enable = 4'h7;
       do begin
         read_register(STATUS_ADDRESS, status);
       end while (!status[STATUS_DONE]);
@@ -1310,10 +1340,11 @@
       if (reg_interrupt !== 1'b0) begin
         fail("reg_interrupt high with INTERRUPT_ENABLE 0");
       end
-      expect_register(INTERRUPT_STATUS_ADDRESS, 32'h4, "INTERRUPT_STATUS after a search");
+      model_interrupt_status = interrupt_status_step(model_interrupt_status, search_interrupt_events(expected), '0);
+      expect_register(INTERRUPT_STATUS_ADDRESS, {28'd0, model_interrupt_status}, "INTERRUPT_STATUS after a search");
       write_register(INTERRUPT_STATUS_ADDRESS, 32'h0);
       write_register(INTERRUPT_STATUS_ADDRESS, 32'h3);
-      expect_register(INTERRUPT_STATUS_ADDRESS, 32'h4, "INTERRUPT_STATUS after writing 0 to DONE");
+      expect_register(INTERRUPT_STATUS_ADDRESS, {28'd0, model_interrupt_status}, "INTERRUPT_STATUS after writing 0 to DONE");
       write_register(INTERRUPT_ENABLE_ADDRESS, 32'h3);
       host.wait_cycles(10);
       if (reg_interrupt !== 1'b0) begin
@@ -1329,7 +1360,21 @@
       if (reg_interrupt !== 1'b0) begin
         fail("reg_interrupt high after DONE was cleared");
       end
-      expect_register(INTERRUPT_STATUS_ADDRESS, 32'h0, "INTERRUPT_STATUS after clearing DONE");
+      expect_register(INTERRUPT_STATUS_ADDRESS, {28'd0, model_interrupt_status}, "INTERRUPT_STATUS after clearing DONE");
+
+      // HIT of the earlier searches, set and cleared in the same way
+      write_register(INTERRUPT_ENABLE_ADDRESS, 32'h8);
+      host.wait_cycles(10);
+      if (reg_interrupt !== model_interrupt_status[INTERRUPT_HIT]) begin
+        fail($sformatf("reg_interrupt %b with HIT %0d enabled", reg_interrupt, model_interrupt_status[INTERRUPT_HIT]));
+      end
+      write_register(INTERRUPT_STATUS_ADDRESS, 32'h8);
+      host.wait_cycles(10);
+      if (reg_interrupt !== 1'b0) begin
+        fail("reg_interrupt high after HIT was cleared");
+      end
+      expect_register(INTERRUPT_STATUS_ADDRESS, 32'h0, "INTERRUPT_STATUS after clearing HIT");
+      write_register(INTERRUPT_ENABLE_ADDRESS, 32'h0);
       consumed = 0;
       check_search_end();
 
@@ -1431,7 +1476,7 @@
           case (first_address)
             START_SEGMENT_ADDRESS:    write_register(first_address, 32'($urandom_range(1, 24'hFFFFFF)));
             SEGMENT_COUNT_ADDRESS:    write_register(first_address, 32'($urandom_range(1, 24'hFFFFFF)));
-            default:                  write_register(first_address, 32'($urandom_range(1, 7)));
+            default:                  write_register(first_address, 32'($urandom_range(1, 15)));
           endcase
           read_register(first_address, value_before);
           host.wait_cycles($urandom_range(2));
@@ -1590,7 +1635,7 @@
         expect_register(START_SEGMENT_ADDRESS, {8'd0, model_start_segment}, "START_SEGMENT after host_rst_n");
         expect_register(SEGMENT_COUNT_ADDRESS, {8'd0, model_segment_count}, "SEGMENT_COUNT after host_rst_n");
         expect_register(START_STATE_ADDRESS, model_start_state, "START_STATE after host_rst_n");
-        expect_register(INTERRUPT_ENABLE_ADDRESS, {29'd0, model_interrupt_enable}, "INTERRUPT_ENABLE after host_rst_n");
+        expect_register(INTERRUPT_ENABLE_ADDRESS, {28'd0, model_interrupt_enable}, "INTERRUPT_ENABLE after host_rst_n");
         service_search();
       end
     endtask
@@ -1708,8 +1753,10 @@
         fail("reg_interrupt not raised after host_rst_n for a search done during it");
       end
       read_register(INTERRUPT_STATUS_ADDRESS, status);
-      if (!status[INTERRUPT_DONE]) begin
-        fail($sformatf("INTERRUPT_STATUS %s after a search done during host_rst_n", hex(status)));
+      model_interrupt_status = interrupt_status_step(model_interrupt_status, search_interrupt_events(expected), '0);
+      if (status !== {28'd0, model_interrupt_status}) begin
+        fail($sformatf("INTERRUPT_STATUS %s after a search done during host_rst_n, model %s",
+                       hex(status), hex({28'd0, model_interrupt_status})));
       end
       write_register(INTERRUPT_STATUS_ADDRESS, 32'h4);
       consumed = 0;
@@ -2310,24 +2357,654 @@
         link.first_beat_delay = $urandom_range(30);
         host.idle_spread      = $urandom_range(3);
         release_delay         = $urandom_range(300);
+        search_interrupt_enable = (search % 2 == 1) ? 4'hF : 4'h7;
         run_search(first, segments, state);
         hits    += expected.hits.size();
         replays += expected.replays;
       end
+      search_interrupt_enable = 4'h7;
       $display("random: %0d hits, %0d replays", hits, replays);
     endtask
 
+    // ----------------------------------------------------------------------
+    // Tests: HIT interrupt
+    // ----------------------------------------------------------------------
+
+    // Comparator 0 matches 0xA5 in bits 7:0, and every match is a hit
+    static function automatic engine_config_t hit_config();
+      engine_config_t c;
+      c = reset_config();
+      c.comparator[0] = '{value: 32'h0000_00A5, mask: 32'h0000_00FF, default: '0};
+      c.level[0]      = '{select: 16'h0001, all: 0, count: 14'd1, timeout: 16'd0};
+      return c;
+    endfunction
+
+    static function automatic void clean_trace(input bit [23:0] first_segment, input int segments);
+      build_trace(first_segment, segments);
+      foreach (trace[i]) begin
+        trace[i] = scrub_replay_patterns(trace[i]);
+      end
+    endfunction
+
+    // A transfer with the time at which the request rose and the time at
+    // which its acknowledge rose. Writes are mirrored.
+    static task automatic timed_transfer(input bit write, input bit [15:0] address, input bit [31:0] data,
+                                         output bit [31:0] read_data, output realtime request_time,
+                                         output realtime acknowledge_time);
+      bit cut;
+      void'(keep_assignments(0));
+      host.ensure_aligned();
+      request_time = $realtime;
+      host.transfer(write, address, data, read_data, cut);
+      if (cut || host.failure != "") begin
+        fail((host.failure != "") ? host.failure : $sformatf("bench: timed transfer to 0x%04h cut", address));
+      end
+      acknowledge_time = host.acknowledge_times[$];
+      if (write) begin
+        case (address)
+          INTERRUPT_ENABLE_ADDRESS: model_interrupt_enable = data[INTERRUPT_BITS-1:0];
+          INTERRUPT_STATUS_ADDRESS: model_interrupt_status = interrupt_status_step(model_interrupt_status, '0,
+                                                                                   data[INTERRUPT_BITS-1:0]);
+          default: ;
+        endcase
+      end
+    endtask
+
+    // reg_interrupt as recorded from entry first on. The model's level
+    // changes from old_level to new_level, and the second clk edge after
+    // the cause lies between edge_early and edge_late. The pin keeps the
+    // old level up to the first host_clk edge from edge_early on, shows the
+    // new one from the third host_clk edge after edge_late, and changes
+    // once at most.
+    static task automatic check_interrupt_pin(input int first, input bit old_level, input bit new_level,
+                                              input realtime edge_early, input realtime edge_late,
+                                              input string what);
+      int edges_early;
+      int edges_late;
+      bit changed;
+      void'(keep_assignments(0));
+      edges_early = 0;
+      edges_late  = 0;
+      changed     = 0;
+      for (int i = first; i < interrupt_times.size(); i++) begin
+        if (interrupt_times[i] >= edge_early - 0.001) begin
+          edges_early++;
+        end
+        if (interrupt_times[i] > edge_late + 0.001) begin
+          edges_late++;
+        end
+        if (edges_early <= 1 && interrupt_values[i] != old_level) begin
+          fail($sformatf("%s: reg_interrupt %0d at the host_clk edge at %0.1f ns, before the change could reach it",
+                         what, interrupt_values[i], interrupt_times[i]));
+        end
+        if (edges_late >= 3 && interrupt_values[i] != new_level) begin
+          fail($sformatf("%s: reg_interrupt %0d at the host_clk edge at %0.1f ns, %0d edges after the change",
+                         what, interrupt_values[i], interrupt_times[i], edges_late));
+        end
+        if (changed && interrupt_values[i] != new_level) begin
+          fail($sformatf("%s: reg_interrupt changed back at %0.1f ns", what, interrupt_times[i]));
+        end
+        changed = changed || (interrupt_values[i] != old_level);
+      end
+      if (edges_late < 3) begin
+        fail($sformatf("bench: %s: only %0d host_clk edges recorded after the change", what, edges_late));
+      end
+    endtask
+
+    // A write that changes INTERRUPT_STATUS or INTERRUPT_ENABLE, and the
+    // pin over the following host_clk cycles
+    static task automatic write_checked(input bit [15:0] address, input bit [31:0] data, input string what);
+      int        first;
+      bit        old_level;
+      bit [31:0] ignored;
+      realtime   request_time;
+      realtime   acknowledge_time;
+      void'(keep_assignments(0));
+      first     = interrupt_times.size();
+      old_level = interrupt_level(model_interrupt_status, model_interrupt_enable);
+      timed_transfer(1, address, data, ignored, request_time, acknowledge_time);
+      host.wait_cycles(8);
+      check_interrupt_pin(first, old_level, interrupt_level(model_interrupt_status, model_interrupt_enable),
+                          request_time + 2.0 * clk_period, acknowledge_time + clk_period, what);
+    endtask
+
+    static task automatic expect_interrupt_registers(input string what);
+      void'(keep_assignments(0));
+      expect_register(INTERRUPT_STATUS_ADDRESS, {28'd0, model_interrupt_status}, {"INTERRUPT_STATUS ", what});
+      expect_register(INTERRUPT_ENABLE_ADDRESS, {28'd0, model_interrupt_enable}, {"INTERRUPT_ENABLE ", what});
+    endtask
+
+    // Register behaviour of HIT, and the pin from its event and the host's
+    // writes
+    static task automatic test_hit_register();
+      bit [31:0] status;
+      bit [31:0] count;
+      int        first;
+      int        hit_beat;
+      longint    beats;
+      realtime   request_time;
+      realtime   acknowledge_time;
+      realtime   clear_request_time;
+      realtime   set_acknowledge_time;
+      void'(keep_assignments(0));
+      interrupt_recording = 1;
+
+      // Reset values and widths
+      expect_interrupt_registers("after reset");
+      write_register(INTERRUPT_ENABLE_ADDRESS, 32'hFFFF_FFFF);
+      expect_register(INTERRUPT_ENABLE_ADDRESS, 32'h0000_000F, "INTERRUPT_ENABLE width");
+      write_register(INTERRUPT_ENABLE_ADDRESS, 32'h0);
+      write_register(INTERRUPT_STATUS_ADDRESS, 32'hFFFF_FFFF);
+      expect_interrupt_registers("after clearing every bit");
+
+      // Hits with HIT not enabled
+      load_config(hit_config());
+      clean_trace(24'd1300, 4);
+      place_pattern(24'd1301, 17, 0);
+      place_pattern(24'd1303, 200, 0);
+      run_search(24'd1300, 4, 32'h0);
+      if (!model_interrupt_status[INTERRUPT_HIT]) begin
+        fail("bench: hit search left HIT clear in the model");
+      end
+      first = interrupt_times.size();
+      host.wait_cycles(6);
+      check_interrupt_pin(first, 0, 0, 0.0, 0.0, "HIT set and not enabled");
+
+      // Write one to clear, and only HIT clears HIT
+      write_register(INTERRUPT_STATUS_ADDRESS, 32'h0);
+      expect_interrupt_registers("after writing 0");
+      write_register(INTERRUPT_STATUS_ADDRESS, 32'h7);
+      expect_interrupt_registers("after clearing the other bits");
+      write_register(INTERRUPT_STATUS_ADDRESS, 32'hFFFF_FFF7);
+      expect_interrupt_registers("after writing 1 to every bit but HIT");
+
+      // START leaves HIT set, in a search without hits
+      clean_trace(24'd1310, 2);
+      link.request_latency = 400;
+      prepare_search(24'd1310, 2, 32'h0);
+      start_search();
+      expect_register(INTERRUPT_STATUS_ADDRESS, {28'd0, model_interrupt_status}, "INTERRUPT_STATUS right after START");
+      link.request_latency = 0;
+      service_search();
+      expect_interrupt_registers("after a search without hits");
+
+      // The pin follows INTERRUPT_ENABLE bit 3 and the clear of HIT
+      write_checked(INTERRUPT_ENABLE_ADDRESS, 32'h8, "INTERRUPT_ENABLE 0x8 with HIT set");
+      write_checked(INTERRUPT_ENABLE_ADDRESS, 32'h7, "INTERRUPT_ENABLE 0x7 with HIT set");
+      write_checked(INTERRUPT_ENABLE_ADDRESS, 32'hF, "INTERRUPT_ENABLE 0xF with HIT set");
+      write_checked(INTERRUPT_STATUS_ADDRESS, 32'h7, "clear of the other bits with HIT enabled");
+      write_checked(INTERRUPT_STATUS_ADDRESS, 32'h8, "clear of HIT enabled");
+      expect_interrupt_registers("after the clear of HIT");
+
+      // START leaves HIT clear until the first hit is written; the reads
+      // that last show HIT clear and first show it set bound its write
+      write_register(INTERRUPT_ENABLE_ADDRESS, 32'h8);
+      clean_trace(24'd1320, 4);
+      place_pattern(24'd1322, 100, 0);
+      hit_beat = (2 * 256 + 100) / 4 + 1;
+      prepare_search(24'd1320, 4, 32'h0);
+      write_register(START_SEGMENT_ADDRESS, 32'd1320);
+      write_register(SEGMENT_COUNT_ADDRESS, 32'd4);
+      write_register(START_STATE_ADDRESS, 32'h0);
+      link.clear_record();
+      first = interrupt_times.size();
+      write_register(CONTROL_ADDRESS, 32'h1);
+      expect_register(INTERRUPT_STATUS_ADDRESS, 32'h0, "INTERRUPT_STATUS right after START");
+      do begin
+        timed_transfer(0, INTERRUPT_STATUS_ADDRESS, 32'h0, status, request_time, acknowledge_time);
+        beats = link.beats_accepted;
+        if (!status[INTERRUPT_HIT]) begin
+          clear_request_time = request_time;
+        end
+        if (status[INTERRUPT_HIT] && beats <= hit_beat) begin
+          fail($sformatf("INTERRUPT_STATUS %s with %0d beats accepted, before the beat of the only hit",
+                         hex(status), beats));
+        end
+        if (status[INTERRUPT_DONE] && !status[INTERRUPT_HIT]) begin
+          fail($sformatf("INTERRUPT_STATUS %s: DONE without HIT after a search with a hit", hex(status)));
+        end
+      end while (!status[INTERRUPT_HIT]);
+      set_acknowledge_time = acknowledge_time;
+      do begin
+        read_register(STATUS_ADDRESS, status);
+      end while (!status[STATUS_DONE]);
+      host.wait_cycles(4);
+      check_interrupt_pin(first, 0, 1, clear_request_time + 2.0 * clk_period, set_acknowledge_time,
+                          "HIT set by the write of a hit");
+      read_register(HIT_COUNT_ADDRESS, count);
+      if (count != 1) begin
+        fail($sformatf("HIT_COUNT %0d, expected 1", count));
+      end
+      model_interrupt_status = interrupt_status_step(model_interrupt_status, search_interrupt_events(expected), '0);
+      expect_interrupt_registers("after a search with one hit");
+      write_checked(INTERRUPT_STATUS_ADDRESS, 32'hF, "clear of every bit");
+      expect_interrupt_registers("after clearing every bit");
+      interrupt_recording = 0;
+    endtask
+
+    // One search with 512 hits over 24 segments: 511 dense ones in the
+    // first two segments, and the 512th, which fills bank 0, alone in the
+    // last. A fixed host schedule, counted from a START in one phase of
+    // the two clocks, clears HIT between the two groups and then writes
+    // meet_address. Each clk cycle of first beat delay moves the 512th
+    // write one cycle later against that write.
+    static int meet_gap_cycle;
+    static int meet_cycle;
+
+    static task automatic meet_search(input int delay, input int phase, input int shift,
+                                      input interrupt_t enable, input bit [15:0] meet_address,
+                                      input bit [31:0] meet_data, output bit [31:0] status_after,
+                                      output int rise_cycle);
+      bit [31:0] data;
+      int        start_cycle;
+      int        first;
+      realtime   start_time;
+      void'(keep_assignments(0));
+
+      prepare_search(24'd1400, 24, 32'h0);
+      write_register(START_SEGMENT_ADDRESS, 32'd1400);
+      write_register(SEGMENT_COUNT_ADDRESS, 32'd24);
+      write_register(START_STATE_ADDRESS, 32'h0);
+      write_register(INTERRUPT_ENABLE_ADDRESS, {28'd0, enable});
+      write_register(INTERRUPT_STATUS_ADDRESS, 32'hF);
+      link.first_beat_delay = delay;
+      link.clear_record();
+      do begin
+        host.align();
+      end while (host.host_cycles % 3 != phase);
+      start_cycle = int'(host.host_cycles);
+      start_time  = $realtime;
+      first       = interrupt_times.size();
+      write_register(CONTROL_ADDRESS, 32'h1);
+
+      host.wait_cycles(meet_gap_cycle - (int'(host.host_cycles) - start_cycle));
+      expect_register(HIT_COUNT_ADDRESS, 32'd511, "bench: HIT_COUNT before the clear between the hits");
+      write_register(INTERRUPT_STATUS_ADDRESS, 32'h8);
+      expect_register(HIT_COUNT_ADDRESS, 32'd511, "bench: HIT_COUNT after the clear between the hits");
+      expect_register(INTERRUPT_STATUS_ADDRESS, 32'h0, "INTERRUPT_STATUS after the clear between the hits");
+      if (int'(host.host_cycles) - start_cycle >= meet_cycle) begin
+        fail("bench: meet schedule overrun");
+      end
+
+      host.wait_cycles(meet_cycle + shift - (int'(host.host_cycles) - start_cycle));
+      write_raw(meet_address, meet_data);
+      do begin
+        read_register(STATUS_ADDRESS, data);
+      end while (!data[STATUS_DONE]);
+      read_register(INTERRUPT_STATUS_ADDRESS, status_after);
+      link.first_beat_delay = 0;
+
+      // Host cycle of the pin's last rise, counted from START
+      rise_cycle = -1;
+      for (int i = first + 1; i < interrupt_times.size(); i++) begin
+        if (interrupt_values[i] && !interrupt_values[i - 1]) begin
+          rise_cycle = int'((interrupt_times[i] - start_time) / host_period);
+        end
+      end
+    endtask
+
+    // Clear of HIT, and enable write, in the cycle of the hit's write
+    static task automatic test_hit_meets();
+      bit [31:0] status;
+      bit [31:0] data;
+      int        start_cycle;
+      int        count_cycle;
+      int        rise;
+      int        meet;
+      int        changes;
+      bit        clear_before [68];
+      void'(keep_assignments(0));
+      interrupt_recording = 1;
+
+      load_config(hit_config());
+      clean_trace(24'd1400, 24);
+      for (int offset = 0; offset < 256; offset++) begin
+        place_pattern(24'd1400, offset, 0);
+      end
+      for (int offset = 0; offset < 255; offset++) begin
+        place_pattern(24'd1401, offset, 0);
+      end
+      place_pattern(24'd1423, 128, 0);
+      prepare_search(24'd1400, 24, 32'h0);
+      if (expected.hits.size() != 512) begin
+        fail($sformatf("bench: meet trace gives %0d hits, not 512", expected.hits.size()));
+      end
+
+      // Host cycles after START at which HIT_COUNT first reads 511 and 512
+      write_register(START_SEGMENT_ADDRESS, 32'd1400);
+      write_register(SEGMENT_COUNT_ADDRESS, 32'd24);
+      write_register(START_STATE_ADDRESS, 32'h0);
+      write_register(INTERRUPT_ENABLE_ADDRESS, {28'd0, search_interrupt_enable});
+      link.clear_record();
+      do begin
+        host.align();
+      end while (host.host_cycles % 3 != 0);
+      start_cycle = int'(host.host_cycles);
+      write_register(CONTROL_ADDRESS, 32'h1);
+      meet_gap_cycle = 0;
+      do begin
+        read_register(HIT_COUNT_ADDRESS, data);
+        count_cycle = int'(host.host_cycles) - start_cycle;
+        if (data == 511 && meet_gap_cycle == 0) begin
+          meet_gap_cycle = count_cycle;
+        end
+      end while (data != 512);
+      meet_cycle = count_cycle;
+      service_search();
+      $display("meets: HIT_COUNT 511 at host_clk cycle %0d and 512 at %0d after START", meet_gap_cycle, meet_cycle);
+      if (meet_cycle - meet_gap_cycle < 150) begin
+        fail("bench: the 512th hit follows the 511th too closely for the schedule");
+      end
+      meet_gap_cycle = meet_gap_cycle + 40;
+
+      // Clear of HIT and BANK0_FULL in one write. The 512th entry's write
+      // sets both in one cycle, so the two bits must agree after it. The
+      // clear lands after that write at delay 0 and before it at the last
+      // delays. The write does not move by exactly one cycle a step, so the
+      // steps where the outcome changes are only the likely meets.
+      meet    = -1;
+      changes = 0;
+      for (int delay = 0; delay < 64; delay++) begin
+        meet_search(delay, 0, 0, 4'h0, INTERRUPT_STATUS_ADDRESS, 32'h9, status, rise);
+        if (status[INTERRUPT_HIT] != status[INTERRUPT_BANK0_FULL]) begin
+          fail($sformatf("INTERRUPT_STATUS %s after a clear of HIT and BANK0_FULL near the write that sets both (delay %0d)",
+                         hex(status), delay));
+        end
+        clear_before[delay] = status[INTERRUPT_HIT];
+        if (delay > 0 && clear_before[delay] != clear_before[delay - 1]) begin
+          changes++;
+        end
+        if (meet < 0 && clear_before[delay]) begin
+          meet = delay;
+        end
+        if (meet >= 0 && delay >= meet + 3 && clear_before[delay] && clear_before[delay - 1]) begin
+          break;
+        end
+      end
+      if (meet <= 0 || !clear_before[meet + 3]) begin
+        fail($sformatf("bench: the meet sweep did not cross the 512th write (first clear before it at delay %0d)", meet));
+      end
+      $display("meets: clear of HIT first before the 512th write at first beat delay %0d, %0d changes of outcome",
+               meet, changes);
+
+      // The same band from the other two phases of the clocks at START and
+      // with the clear one and two host_clk cycles later
+      for (int phase = 0; phase < 3; phase++) begin
+        for (int shift = 0; shift < 3; shift++) begin
+          for (int delay = meet - 3; delay <= meet + 3 + 2 * shift; delay++) begin
+            if (phase != 0 || shift != 0) begin
+              meet_search(delay, phase, shift, 4'h0, INTERRUPT_STATUS_ADDRESS, 32'h9, status, rise);
+              if (status[INTERRUPT_HIT] != status[INTERRUPT_BANK0_FULL]) begin
+                fail($sformatf("INTERRUPT_STATUS %s after a clear of HIT and BANK0_FULL near the write that sets both (delay %0d, phase %0d, %0d cycles later)",
+                               hex(status), delay, phase, shift));
+              end
+            end
+          end
+        end
+      end
+
+      // Enable write near the same cycle: the status bit is set, and the
+      // pin follows the new enable. The write's cycle varies by a few
+      // cycles from one search to the next, so the rise is not compared
+      // across searches.
+      for (int delay = meet - 2; delay <= meet + 1; delay++) begin
+        meet_search(delay, 0, 0, 4'h0, INTERRUPT_ENABLE_ADDRESS, 32'h8, status, rise);
+        if (status[INTERRUPT_BITS-1:0] != 4'hD) begin
+          fail($sformatf("INTERRUPT_STATUS %s after an enable write near the 512th write (delay %0d)", hex(status), delay));
+        end
+        if (rise < 0 || reg_interrupt !== 1'b1) begin
+          fail($sformatf("reg_interrupt not raised by an enable write near the 512th write (delay %0d)", delay));
+        end
+      end
+      write_register(INTERRUPT_STATUS_ADDRESS, 32'hF);
+      write_register(INTERRUPT_ENABLE_ADDRESS, 32'h0);
+      interrupt_recording = 0;
+    endtask
+
+    // The first access after each reset reads INTERRUPT_STATUS or
+    // INTERRUPT_ENABLE, from HIT set and enabled
+    static task automatic test_hit_resets();
+      bit [15:0]  first_address;
+      bit [15:0]  second_address;
+      bit [31:0]  data;
+      interrupt_t enable;
+      bit         clock_reset;
+      bit         host_reset;
+      int         first;
+      int         edges;
+      realtime    fall_time;
+      realtime    rise_time;
+      void'(keep_assignments(0));
+      interrupt_recording = 1;
+
+      load_config(hit_config());
+      for (int kind = 0; kind < 6; kind++) begin
+        clock_reset    = (kind % 3) != 1;
+        host_reset     = (kind % 3) != 0;
+        first_address  = (kind < 3) ? INTERRUPT_STATUS_ADDRESS : INTERRUPT_ENABLE_ADDRESS;
+        second_address = (kind < 3) ? INTERRUPT_ENABLE_ADDRESS : INTERRUPT_STATUS_ADDRESS;
+
+        // HIT set by a search, the other bits at random
+        if (!model_interrupt_status[INTERRUPT_HIT]) begin
+          load_config(hit_config());
+          clean_trace(24'(1500 + 2 * kind), 1);
+          place_pattern(24'(1500 + 2 * kind), $urandom_range(255), 0);
+          run_search(24'(1500 + 2 * kind), 1, 32'h0);
+        end
+        write_register(INTERRUPT_STATUS_ADDRESS, 32'($urandom_range(7)));
+        enable = 4'h8 | 4'($urandom_range(7));
+        write_register(INTERRUPT_ENABLE_ADDRESS, {28'd0, enable});
+        host.wait_cycles(8);
+        if (reg_interrupt !== 1'b1) begin
+          fail($sformatf("reg_interrupt low with INTERRUPT_STATUS %s and INTERRUPT_ENABLE %s",
+                         hex({28'd0, model_interrupt_status}), hex({28'd0, enable})));
+        end
+
+        // Reset at a random point of a host_clk cycle
+        host.wait_cycles($urandom_range(3));
+        #(real'($urandom_range(0, 1900)) / 100.0);
+        first     = interrupt_times.size();
+        fall_time = $realtime;
+        pulse_resets(clock_reset, host_reset);
+        rise_time = $realtime;
+        read_register(first_address, data);
+        if (first_address == INTERRUPT_STATUS_ADDRESS && data !== {28'd0, model_interrupt_status}
+            || first_address == INTERRUPT_ENABLE_ADDRESS && data !== {28'd0, model_interrupt_enable}) begin
+          fail($sformatf("first read after %s%s%s: 0x%04h gave %s, expected %s", clock_reset ? "rst_n" : "",
+                         (clock_reset && host_reset) ? " and " : "", host_reset ? "host_rst_n" : "",
+                         first_address, hex(data),
+                         hex({28'd0, (first_address == INTERRUPT_STATUS_ADDRESS) ? model_interrupt_status : model_interrupt_enable})));
+        end
+        expect_register(second_address, {28'd0, (second_address == INTERRUPT_STATUS_ADDRESS) ? model_interrupt_status
+                                                                                             : model_interrupt_enable},
+                        "second read after a reset");
+        host.wait_cycles(8);
+
+        // rst_n clears the pin's source, so the pin falls within the
+        // synchronizer's delay. host_rst_n alone holds the pin low until
+        // the host side leaves reset, at the fourth host_clk edge, and the
+        // pin is high from the third edge after that on.
+        edges = 0;
+        for (int i = first; i < interrupt_times.size(); i++) begin
+          if (clock_reset) begin
+            edges += (interrupt_times[i] >= fall_time);
+            if (edges >= 3 && interrupt_values[i]) begin
+              fail($sformatf("reg_interrupt high %0d host_clk edges after rst_n fell", edges));
+            end
+          end else begin
+            edges += (interrupt_times[i] > rise_time);
+            if (interrupt_values[i] ? edges <= 3 : edges >= 7) begin
+              fail($sformatf("reg_interrupt %0d at host_clk edge %0d after host_rst_n rose, with HIT set and enabled",
+                             interrupt_values[i], edges));
+            end
+          end
+        end
+        if (edges < 7) begin
+          fail("bench: too few host_clk edges recorded after the reset");
+        end
+      end
+      interrupt_recording = 0;
+    endtask
+
+    // ----------------------------------------------------------------------
+    // Test: DONE timing
+    // ----------------------------------------------------------------------
+
+    // The register port is asynchronous, so every ratio and phase of the
+    // two clocks is one that it must serve, and the RTL has no delays, so
+    // only the order of the edges matters. With host_clk at the clk period
+    // and a fixed lag, each clk edge is followed by exactly one host_clk
+    // edge before the next. The interrupt synchronizer then adds a fixed
+    // delay, and DONE one cycle late shows as a rise 12 ns late.
+    static task automatic lock_host_clock(input real period);
+      void'(keep_assignments(0));
+      host_period = period;
+      host_relock = 1;
+      do begin
+        host.align();
+      end while (host_relock);
+      host.align();
+    endtask
+
+    // One search with DONE alone enabled, and a hit at its last sample when
+    // last_hit is set. Returns the clk cycles from the handshake of the last
+    // beat to the host_clk edge at which reg_interrupt rises, and the clk
+    // cycle of that rise counted from the release of rst_n.
+    static task automatic timed_search(input bit [23:0] first_segment, input int segments, input int delay,
+                                       input bit last_hit, output int latency, output longint rise_cycle);
+      bit [29:0] beats;
+      bit        seen;
+      realtime   rise_time;
+      real       lag;
+      void'(keep_assignments(0));
+
+      clean_trace(first_segment, segments);
+      if (last_hit) begin
+        place_pattern(first_segment + 24'(segments - 1), 255, 0);
+      end
+      prepare_search(first_segment, segments, 32'h0);
+      if (expected.hits.size() != int'(last_hit) || expected.replays != 0) begin
+        fail("bench: timed search trace gives other hits or replays");
+      end
+      link.first_beat_delay = delay;
+      start_search();
+      if (reg_interrupt !== 1'b0) begin
+        fail("reg_interrupt high after START with DONE cleared and alone enabled");
+      end
+      host.wait_interrupt(20000, seen);
+      rise_time = $realtime - host.output_delay;
+      link.first_beat_delay = 0;
+      if (!seen) begin
+        fail($sformatf("no DONE interrupt for the search of segment %0d", first_segment));
+      end
+
+      beats = (first_segment == 0) ? 30'(64 * segments) : 30'(64 * segments + 1);
+      if (link.beats_accepted != beats || link.stall_cycles != 0) begin
+        fail($sformatf("reg_interrupt rose after %0d of %0d beats, with %0d stall cycles",
+                       link.beats_accepted, beats, link.stall_cycles));
+      end
+      latency    = int'($floor((rise_time - link.last_beat_time) / clk_period));
+      rise_cycle = longint'($floor((rise_time - reset_release_time) / clk_period));
+      lag        = rise_time - link.last_beat_time - real'(latency) * clk_period;
+      if (lag < host_lag - 0.01 || lag > host_lag + 0.01) begin
+        fail($sformatf("bench: host_clk edge %0.3f ns after a clk edge, not %0.3f ns", lag, host_lag));
+      end
+
+      expect_register(INTERRUPT_STATUS_ADDRESS, {28'd0, last_hit, 3'b100}, "INTERRUPT_STATUS after a timed search");
+      write_register(INTERRUPT_STATUS_ADDRESS, 32'hC);
+      consumed = 0;
+      check_search_end();
+    endtask
+
+    // Searches of 1 to 8 segments, so that the last segment falls on each
+    // engine twice, with the last beat in each phase of the engines' read
+    // groups and with and without a hit at the last sample. The last pass
+    // starts on the four-cycle grid of the read groups, so DONE comes 0 to
+    // 3 cycles after a fixed latency from the last beat, always in the same
+    // phase of that grid. A hit at the last sample is committed in the
+    // cycle before the end state, which moves DONE one cycle later.
+    static task automatic test_done_timing();
+      real       saved_period;
+      int        latency;
+      int        shortest;
+      int        longest;
+      longint    rise_cycle;
+      int        phase;
+      int        first_phase;
+      bit        last_hit;
+      bit [23:0] first;
+      bit [3:0]  beat_phases [2];
+      void'(keep_assignments(0));
+
+      saved_period = host_period;
+      lock_host_clock(clk_period);
+      load_config(hit_config());
+      write_register(INTERRUPT_STATUS_ADDRESS, 32'hF);
+      search_interrupt_enable = 4'h4;
+
+      shortest    = 0;
+      longest     = 0;
+      first_phase = -1;
+      beat_phases = '{4'h0, 4'h0};
+      for (int segments = 1; segments <= 8; segments++) begin
+        for (int delay = 0; delay < 4; delay++) begin
+          last_hit = (segments + delay) % 2 == 0;
+          first    = (segments == 3 && delay == 0) ? 24'd0 : 24'(3000 + 16 * segments + 4 * delay);
+          timed_search(first, segments, delay, last_hit, latency, rise_cycle);
+          beat_phases[last_hit][(rise_cycle - longint'(latency)) % 4] = 1;
+          latency -= int'(last_hit);
+          phase    = int'((rise_cycle - longint'(last_hit)) % 4);
+          if (first_phase < 0) begin
+            first_phase = phase;
+            shortest    = latency;
+            longest     = latency;
+          end
+          if (phase != first_phase) begin
+            fail($sformatf("DONE of a search of %0d segments from %0d%s rose %0d cycles after the last beat, %0d clk cycles off the read group phase of the first search",
+                           segments, first, last_hit ? " with a hit at its last sample" : "",
+                           latency + int'(last_hit), (phase - first_phase + 6) % 4 - 2));
+          end
+          shortest = (latency < shortest) ? latency : shortest;
+          longest  = (latency > longest) ? latency : longest;
+        end
+      end
+      if (beat_phases[0] != 4'hF || beat_phases[1] != 4'hF) begin
+        fail("bench: the last beats of the timed searches missed a phase of the read groups");
+      end
+      if (longest - shortest > 3) begin
+        fail($sformatf("DONE from %0d to %0d cycles after the last beat, over more than one read group",
+                       shortest, longest));
+      end
+      $display("done timing: 32 searches, DONE %0d to %0d cycles after the last beat, one more with a hit at the last sample",
+               shortest, longest);
+
+      search_interrupt_enable = 4'h7;
+      lock_host_clock(saved_period);
+    endtask
+
     static task automatic run_test();
       void'(keep_assignments(0));
       case (test_name)
         "workload":      test_workload();
         "replays":       test_replays();
-        "full_banks":    test_full_banks();
-        "start_resume":  test_start_resume();
-        "registers":     test_registers();
+        "full_banks": begin
+          test_full_banks();
+          test_hit_meets();
+        end
+        "start_resume": begin
+          test_start_resume();
+          test_done_timing();
+        end
+        "registers": begin
+          test_registers();
+          test_hit_register();
+        end
         "resets_clk":    test_resets(1, 0);
         "resets_host":   test_resets(0, 1);
-        "resets_both":   test_resets(1, 1);
+        "resets_both": begin
+          test_resets(1, 1);
+          test_hit_resets();
+        end
         "bist":          test_bist();
         "random":        test_random();
         default:         fail({"unknown test ", test_name});
@@ -2357,6 +3034,14 @@
     end
   end
 
+  always @(posedge host_clk) begin
+    if (interrupt_recording) begin
+      #(host.output_delay);
+      interrupt_times.push_back($realtime - host.output_delay);
+      interrupt_values.push_back(reg_interrupt === 1'b1);
+    end
+  end
+
   // First failure seen by a driver ends the run
   always @(posedge clk) begin
     if (link.failure != "") begin
@@ -2395,7 +3080,17 @@
       forever #(clk_period / 2.0) clk = ~clk;
       begin
         #(host_phase);
-        forever #(host_period / 2.0) host_clk = ~host_clk;
+        forever begin
+          #(host_period / 2.0) host_clk = ~host_clk;
+
+          // A relock stretches one low phase, so that the next rising
+          // edge comes host_lag after a clk edge
+          if (!host_clk && host_relock) begin
+            @(posedge clk);
+            #(clk_period + host_lag - host_period / 2.0);
+            host_relock = 0;
+          end
+        end
       end
       begin
         #(watchdog_ns);
