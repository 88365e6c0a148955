diff --git a/tb/tse_reference_model.sv b/tb/tse_reference_model.sv
--- a/tb/tse_reference_model.sv
+++ b/tb/tse_reference_model.sv
@@ -205,11 +205,12 @@ package tse_reference_model;
   // Interrupt registers
   // ----------------------------------------------------------------------
 
-  localparam int INTERRUPT_BITS       = 4;
+  localparam int INTERRUPT_BITS       = 5;
   localparam int INTERRUPT_BANK0_FULL = 0;
   localparam int INTERRUPT_BANK1_FULL = 1;
   localparam int INTERRUPT_DONE       = 2;
   localparam int INTERRUPT_HIT        = 3;
+  localparam int INTERRUPT_REPLAY     = 4;
 
   typedef bit [INTERRUPT_BITS-1:0] interrupt_t;
 
@@ -284,12 +285,14 @@ package tse_reference_model;
   endfunction
 
   // Events of a whole search. HIT comes with the first hit written to an
-  // index bank, a full flag with the 512th entry of its bank.
+  // index bank, REPLAY with the first replay that REPLAY_COUNT counts, a
+  // full flag with the 512th entry of its bank.
   function automatic interrupt_t search_interrupt_events(input search_result_t result);
     interrupt_t events;
     events                       = '0;
     events[INTERRUPT_DONE]       = 1;
     events[INTERRUPT_HIT]        = result.hits.size() != 0;
+    events[INTERRUPT_REPLAY]     = result.replays != 0;
     events[INTERRUPT_BANK0_FULL] = result.hits.size() >= BANK_ENTRIES;
     events[INTERRUPT_BANK1_FULL] = result.hits.size() >= 2 * BANK_ENTRIES;
     return events;
diff --git a/tb/tse_reset_check_tb.sv b/tb/tse_reset_check_tb.sv
--- a/tb/tse_reset_check_tb.sv
+++ b/tb/tse_reset_check_tb.sv
@@ -149,7 +149,7 @@ module tse_reset_check_tb;
     reg_request = 1;
     reading     = 1;
     repeat (40) @(posedge host_clk);
-    if (reg_acknowledge !== 1'b1 || reg_read_data !== 32'h5453_4501) begin
+    if (reg_acknowledge !== 1'b1 || reg_read_data !== 32'h5453_4502) begin
       faults++;
       $error("read of ID after reset: acknowledge %b data %h", reg_acknowledge, reg_read_data);
     end
diff --git a/tb/tse_top_tb.sv b/tb/tse_top_tb.sv
--- a/tb/tse_top_tb.sv
+++ b/tb/tse_top_tb.sv
@@ -29,7 +29,7 @@ module tse_top_tb;
   localparam bit [15:0] INDEX_BASE               = 16'h1000;
   localparam bit [15:0] TABLE_BASE               = 16'h2000;
 
-  localparam bit [31:0] ID_VALUE                 = 32'h5453_4501;
+  localparam bit [31:0] ID_VALUE                 = 32'h5453_4502;
 
   localparam int        STATUS_RUNNING           = 0;
   localparam int        STATUS_DONE              = 1;
@@ -454,7 +454,7 @@ module tse_top_tb;
       write_register(START_SEGMENT_ADDRESS, {8'd0, search_segment});
       write_register(SEGMENT_COUNT_ADDRESS, search_count);
       write_register(START_STATE_ADDRESS, search_state);
-      write_register(INTERRUPT_ENABLE_ADDRESS, {28'd0, search_interrupt_enable});
+      write_register(INTERRUPT_ENABLE_ADDRESS, 32'(search_interrupt_enable));
       link.clear_record();
       write_register(CONTROL_ADDRESS, 32'h1);
       read_register(STATUS_ADDRESS, status);
@@ -507,18 +507,22 @@ module tse_top_tb;
       consumed += BANK_ENTRIES;
     endtask
 
-    // Serves the interrupts of a running search until it is done. HIT is
-    // cleared whenever it is seen enabled, and its final value is then
-    // known only from the read that shows DONE.
+    // Serves the interrupts of a running search until it is done. HIT and
+    // REPLAY are cleared whenever they are seen enabled, and their final
+    // values are then known only from the read that shows DONE.
     static task automatic service_search(input int unsigned limit = 400000);
       bit [31:0] status;
+      bit [31:0] count;
       bit        seen;
       int        bank;
       bit        hit_cleared;
       bit        hit_expected;
+      bit        replay_cleared;
+      bit        replay_expected;
       void'(keep_assignments(0));
-      consumed    = 0;
-      hit_cleared = 0;
+      consumed       = 0;
+      hit_cleared    = 0;
+      replay_cleared = 0;
       forever begin
         host.wait_interrupt(limit, seen);
         if (!seen) begin
@@ -529,7 +533,7 @@ module tse_top_tb;
           fail($sformatf("reg_interrupt high while INTERRUPT_STATUS is %s", hex(status)));
         end
         if (status[31:INTERRUPT_BITS] != 0) begin
-          fail($sformatf("INTERRUPT_STATUS %s has bits above 3", hex(status)));
+          fail($sformatf("INTERRUPT_STATUS %s has bits above 4", hex(status)));
         end
         if (release_banks) begin
           bank = (consumed / BANK_ENTRIES) % 2;
@@ -551,18 +555,42 @@ module tse_top_tb;
             fail($sformatf("INTERRUPT_STATUS %s at DONE of a search with %0d hits, HIT %0d before it",
                            hex(status), expected.hits.size(), model_interrupt_status[INTERRUPT_HIT]));
           end
-          model_interrupt_status = {status[INTERRUPT_HIT], 3'b100};
-          write_register(INTERRUPT_STATUS_ADDRESS, {28'd0, model_interrupt_enable[INTERRUPT_HIT] & status[INTERRUPT_HIT], 3'b100});
+
+          // Every replay starts before the last segment commits
+          replay_expected = model_interrupt_status[INTERRUPT_REPLAY] || expected.replays != 0;
+          if (!replay_cleared && status[INTERRUPT_REPLAY] != replay_expected) begin
+            fail($sformatf("INTERRUPT_STATUS %s at DONE of a search with %0d replays, REPLAY %0d before it",
+                           hex(status), expected.replays, model_interrupt_status[INTERRUPT_REPLAY]));
+          end
+          model_interrupt_status = {status[INTERRUPT_REPLAY], status[INTERRUPT_HIT], 3'b100};
+          write_register(INTERRUPT_STATUS_ADDRESS,
+                         32'({model_interrupt_enable[INTERRUPT_REPLAY:INTERRUPT_HIT] & status[INTERRUPT_REPLAY:INTERRUPT_HIT], 3'b100}));
           break;
         end
         if (status[INTERRUPT_HIT] && !model_interrupt_status[INTERRUPT_HIT] && expected.hits.size() == 0) begin
           fail($sformatf("INTERRUPT_STATUS %s in a search without hits", hex(status)));
         end
+        if (status[INTERRUPT_REPLAY] && !model_interrupt_status[INTERRUPT_REPLAY] && expected.replays == 0) begin
+          fail($sformatf("INTERRUPT_STATUS %s in a search without replays", hex(status)));
+        end
+
+        // REPLAY and REPLAY_COUNT take a replay at the same edge
+        if (status[INTERRUPT_REPLAY] && !model_interrupt_status[INTERRUPT_REPLAY] && !replay_cleared) begin
+          read_register(REPLAY_COUNT_ADDRESS, count);
+          if (count == 0) begin
+            fail($sformatf("REPLAY_COUNT 0 read after INTERRUPT_STATUS %s", hex(status)));
+          end
+        end
         if (status[INTERRUPT_HIT] && model_interrupt_enable[INTERRUPT_HIT]) begin
           write_register(INTERRUPT_STATUS_ADDRESS, 32'h8);
           hit_cleared = 1;
           host.wait_cycles(4);
         end
+        if (status[INTERRUPT_REPLAY] && model_interrupt_enable[INTERRUPT_REPLAY]) begin
+          write_register(INTERRUPT_STATUS_ADDRESS, 32'h10);
+          replay_cleared = 1;
+          host.wait_cycles(4);
+        end
       end
       check_search_end();
     endtask
@@ -1174,7 +1202,7 @@ module tse_top_tb;
       write_register(START_STATE_ADDRESS, 32'hFFFF_FFFF);
       expect_register(START_STATE_ADDRESS, 32'hFFFF_FFFF, "START_STATE width");
       write_register(INTERRUPT_ENABLE_ADDRESS, 32'hFFFF_FFFF);
-      expect_register(INTERRUPT_ENABLE_ADDRESS, 32'h0000_000F, "INTERRUPT_ENABLE width");
+      expect_register(INTERRUPT_ENABLE_ADDRESS, 32'h0000_001F, "INTERRUPT_ENABLE width");
       write_register(START_SEGMENT_ADDRESS, 32'h5A12_3456);
       write_register(SEGMENT_COUNT_ADDRESS, 32'hA5AB_CDEF);
       write_register(START_STATE_ADDRESS, 32'h89AB_CDEF);
@@ -1341,10 +1369,10 @@ module tse_top_tb;
         fail("reg_interrupt high with INTERRUPT_ENABLE 0");
       end
       model_interrupt_status = interrupt_status_step(model_interrupt_status, search_interrupt_events(expected), '0);
-      expect_register(INTERRUPT_STATUS_ADDRESS, {28'd0, model_interrupt_status}, "INTERRUPT_STATUS after a search");
+      expect_register(INTERRUPT_STATUS_ADDRESS, 32'(model_interrupt_status), "INTERRUPT_STATUS after a search");
       write_register(INTERRUPT_STATUS_ADDRESS, 32'h0);
       write_register(INTERRUPT_STATUS_ADDRESS, 32'h3);
-      expect_register(INTERRUPT_STATUS_ADDRESS, {28'd0, model_interrupt_status}, "INTERRUPT_STATUS after writing 0 to DONE");
+      expect_register(INTERRUPT_STATUS_ADDRESS, 32'(model_interrupt_status), "INTERRUPT_STATUS after writing 0 to DONE");
       write_register(INTERRUPT_ENABLE_ADDRESS, 32'h3);
       host.wait_cycles(10);
       if (reg_interrupt !== 1'b0) begin
@@ -1360,7 +1388,7 @@ module tse_top_tb;
       if (reg_interrupt !== 1'b0) begin
         fail("reg_interrupt high after DONE was cleared");
       end
-      expect_register(INTERRUPT_STATUS_ADDRESS, {28'd0, model_interrupt_status}, "INTERRUPT_STATUS after clearing DONE");
+      expect_register(INTERRUPT_STATUS_ADDRESS, 32'(model_interrupt_status), "INTERRUPT_STATUS after clearing DONE");
 
       // HIT of the earlier searches, set and cleared in the same way
       write_register(INTERRUPT_ENABLE_ADDRESS, 32'h8);
@@ -1373,7 +1401,28 @@ module tse_top_tb;
       if (reg_interrupt !== 1'b0) begin
         fail("reg_interrupt high after HIT was cleared");
       end
-      expect_register(INTERRUPT_STATUS_ADDRESS, 32'h0, "INTERRUPT_STATUS after clearing HIT");
+
+      // REPLAY of the earlier searches, which replayed segments
+      if (!model_interrupt_status[INTERRUPT_REPLAY]) begin
+        fail("bench: the searches with replays left REPLAY clear in the model");
+      end
+      write_register(INTERRUPT_ENABLE_ADDRESS, 32'h10);
+      host.wait_cycles(10);
+      if (reg_interrupt !== 1'b1) begin
+        fail("reg_interrupt low with REPLAY set and enabled");
+      end
+      write_register(INTERRUPT_STATUS_ADDRESS, 32'hFFFF_FFEF);
+      host.wait_cycles(10);
+      if (reg_interrupt !== 1'b1) begin
+        fail("reg_interrupt low after a clear of every bit but REPLAY");
+      end
+      expect_register(INTERRUPT_STATUS_ADDRESS, 32'h10, "INTERRUPT_STATUS after a clear of every bit but REPLAY");
+      write_register(INTERRUPT_STATUS_ADDRESS, 32'h10);
+      host.wait_cycles(10);
+      if (reg_interrupt !== 1'b0) begin
+        fail("reg_interrupt high after REPLAY was cleared");
+      end
+      expect_register(INTERRUPT_STATUS_ADDRESS, 32'h0, "INTERRUPT_STATUS after clearing HIT and REPLAY");
       write_register(INTERRUPT_ENABLE_ADDRESS, 32'h0);
       consumed = 0;
       check_search_end();
@@ -1476,7 +1525,7 @@ module tse_top_tb;
           case (first_address)
             START_SEGMENT_ADDRESS:    write_register(first_address, 32'($urandom_range(1, 24'hFFFFFF)));
             SEGMENT_COUNT_ADDRESS:    write_register(first_address, 32'($urandom_range(1, 24'hFFFFFF)));
-            default:                  write_register(first_address, 32'($urandom_range(1, 15)));
+            default:                  write_register(first_address, 32'($urandom_range(1, 31)));
           endcase
           read_register(first_address, value_before);
           host.wait_cycles($urandom_range(2));
@@ -1635,7 +1684,7 @@ module tse_top_tb;
         expect_register(START_SEGMENT_ADDRESS, {8'd0, model_start_segment}, "START_SEGMENT after host_rst_n");
         expect_register(SEGMENT_COUNT_ADDRESS, {8'd0, model_segment_count}, "SEGMENT_COUNT after host_rst_n");
         expect_register(START_STATE_ADDRESS, model_start_state, "START_STATE after host_rst_n");
-        expect_register(INTERRUPT_ENABLE_ADDRESS, {28'd0, model_interrupt_enable}, "INTERRUPT_ENABLE after host_rst_n");
+        expect_register(INTERRUPT_ENABLE_ADDRESS, 32'(model_interrupt_enable), "INTERRUPT_ENABLE after host_rst_n");
         service_search();
       end
     endtask
@@ -1754,9 +1803,9 @@ module tse_top_tb;
       end
       read_register(INTERRUPT_STATUS_ADDRESS, status);
       model_interrupt_status = interrupt_status_step(model_interrupt_status, search_interrupt_events(expected), '0);
-      if (status !== {28'd0, model_interrupt_status}) begin
+      if (status !== 32'(model_interrupt_status)) begin
         fail($sformatf("INTERRUPT_STATUS %s after a search done during host_rst_n, model %s",
-                       hex(status), hex({28'd0, model_interrupt_status})));
+                       hex(status), hex(32'(model_interrupt_status))));
       end
       write_register(INTERRUPT_STATUS_ADDRESS, 32'h4);
       consumed = 0;
@@ -2357,7 +2406,12 @@ module tse_top_tb;
         link.first_beat_delay = $urandom_range(30);
         host.idle_spread      = $urandom_range(3);
         release_delay         = $urandom_range(300);
-        search_interrupt_enable = (search % 2 == 1) ? 4'hF : 4'h7;
+        case (search % 4)
+          0:       search_interrupt_enable = 5'h07;
+          1:       search_interrupt_enable = 5'h1F;
+          2:       search_interrupt_enable = 5'h17;
+          default: search_interrupt_enable = 5'h0F;
+        endcase
         run_search(first, segments, state);
         hits    += expected.hits.size();
         replays += expected.replays;
@@ -2386,6 +2440,24 @@ module tse_top_tb;
       end
     endfunction
 
+    // One replay and one hit: level 1 armed at the end of the first of two
+    // segments and met twice early in the second
+    static task automatic replay_hit_search(input bit [23:0] first_segment);
+      void'(keep_assignments(0));
+      load_config(replay_config(16'd300));
+      clean_trace(first_segment, 2);
+      place_pattern(first_segment, 250, 0);
+      place_pattern(first_segment + 24'd1, 10, 1);
+      place_pattern(first_segment + 24'd1, 20, 1);
+      prepare_search(first_segment, 2, 32'h0);
+      if (expected.hits.size() != 1 || expected.replays != 1) begin
+        fail($sformatf("bench: replay trace gives %0d hits and %0d replays, not 1 and 1",
+                       expected.hits.size(), expected.replays));
+      end
+      start_search();
+      service_search();
+    endtask
+
     // A transfer with the time at which the request rose and the time at
     // which its acknowledge rose. Writes are mirrored.
     static task automatic timed_transfer(input bit write, input bit [15:0] address, input bit [31:0] data,
@@ -2470,8 +2542,8 @@ module tse_top_tb;
 
     static task automatic expect_interrupt_registers(input string what);
       void'(keep_assignments(0));
-      expect_register(INTERRUPT_STATUS_ADDRESS, {28'd0, model_interrupt_status}, {"INTERRUPT_STATUS ", what});
-      expect_register(INTERRUPT_ENABLE_ADDRESS, {28'd0, model_interrupt_enable}, {"INTERRUPT_ENABLE ", what});
+      expect_register(INTERRUPT_STATUS_ADDRESS, 32'(model_interrupt_status), {"INTERRUPT_STATUS ", what});
+      expect_register(INTERRUPT_ENABLE_ADDRESS, 32'(model_interrupt_enable), {"INTERRUPT_ENABLE ", what});
     endtask
 
     // Register behaviour of HIT, and the pin from its event and the host's
@@ -2492,49 +2564,67 @@ module tse_top_tb;
       // Reset values and widths
       expect_interrupt_registers("after reset");
       write_register(INTERRUPT_ENABLE_ADDRESS, 32'hFFFF_FFFF);
-      expect_register(INTERRUPT_ENABLE_ADDRESS, 32'h0000_000F, "INTERRUPT_ENABLE width");
+      expect_register(INTERRUPT_ENABLE_ADDRESS, 32'h0000_001F, "INTERRUPT_ENABLE width");
       write_register(INTERRUPT_ENABLE_ADDRESS, 32'h0);
       write_register(INTERRUPT_STATUS_ADDRESS, 32'hFFFF_FFFF);
       expect_interrupt_registers("after clearing every bit");
 
-      // Hits with HIT not enabled
+      // Hits with HIT not enabled, then a replay with REPLAY not enabled
       load_config(hit_config());
       clean_trace(24'd1300, 4);
       place_pattern(24'd1301, 17, 0);
       place_pattern(24'd1303, 200, 0);
       run_search(24'd1300, 4, 32'h0);
-      if (!model_interrupt_status[INTERRUPT_HIT]) begin
-        fail("bench: hit search left HIT clear in the model");
+      if (!model_interrupt_status[INTERRUPT_HIT] || model_interrupt_status[INTERRUPT_REPLAY]) begin
+        fail("bench: hit search left HIT clear or REPLAY set in the model");
       end
+      replay_hit_search(24'd1304);
+      load_config(hit_config());
       first = interrupt_times.size();
       host.wait_cycles(6);
-      check_interrupt_pin(first, 0, 0, 0.0, 0.0, "HIT set and not enabled");
+      check_interrupt_pin(first, 0, 0, 0.0, 0.0, "HIT and REPLAY set and not enabled");
 
-      // Write one to clear, and only HIT clears HIT
+      // Write one to clear, and only HIT clears HIT and REPLAY clears REPLAY
       write_register(INTERRUPT_STATUS_ADDRESS, 32'h0);
       expect_interrupt_registers("after writing 0");
       write_register(INTERRUPT_STATUS_ADDRESS, 32'h7);
       expect_interrupt_registers("after clearing the other bits");
+      write_register(INTERRUPT_STATUS_ADDRESS, 32'hFFFF_FFE7);
+      expect_interrupt_registers("after writing 1 to every bit but HIT and REPLAY");
       write_register(INTERRUPT_STATUS_ADDRESS, 32'hFFFF_FFF7);
       expect_interrupt_registers("after writing 1 to every bit but HIT");
+      replay_hit_search(24'd1306);
+      load_config(hit_config());
+      write_register(INTERRUPT_STATUS_ADDRESS, 32'hFFFF_FFEF);
+      expect_interrupt_registers("after writing 1 to every bit but REPLAY");
+      replay_hit_search(24'd1308);
+      load_config(hit_config());
+      if (model_interrupt_status != 5'h18) begin
+        fail("bench: HIT and REPLAY not both set in the model");
+      end
 
-      // START leaves HIT set, in a search without hits
+      // START leaves HIT and REPLAY set, in a search without hits or replays
       clean_trace(24'd1310, 2);
       link.request_latency = 400;
       prepare_search(24'd1310, 2, 32'h0);
       start_search();
-      expect_register(INTERRUPT_STATUS_ADDRESS, {28'd0, model_interrupt_status}, "INTERRUPT_STATUS right after START");
+      expect_register(INTERRUPT_STATUS_ADDRESS, 32'(model_interrupt_status), "INTERRUPT_STATUS right after START");
       link.request_latency = 0;
       service_search();
-      expect_interrupt_registers("after a search without hits");
+      expect_interrupt_registers("after a search without hits or replays");
 
-      // The pin follows INTERRUPT_ENABLE bit 3 and the clear of HIT
+      // The pin follows INTERRUPT_ENABLE bits 3 and 4 and the clears of
+      // HIT and REPLAY
       write_checked(INTERRUPT_ENABLE_ADDRESS, 32'h8, "INTERRUPT_ENABLE 0x8 with HIT set");
       write_checked(INTERRUPT_ENABLE_ADDRESS, 32'h7, "INTERRUPT_ENABLE 0x7 with HIT set");
+      write_checked(INTERRUPT_ENABLE_ADDRESS, 32'h10, "INTERRUPT_ENABLE 0x10 with REPLAY set");
       write_checked(INTERRUPT_ENABLE_ADDRESS, 32'hF, "INTERRUPT_ENABLE 0xF with HIT set");
-      write_checked(INTERRUPT_STATUS_ADDRESS, 32'h7, "clear of the other bits with HIT enabled");
-      write_checked(INTERRUPT_STATUS_ADDRESS, 32'h8, "clear of HIT enabled");
-      expect_interrupt_registers("after the clear of HIT");
+      write_checked(INTERRUPT_ENABLE_ADDRESS, 32'h17, "INTERRUPT_ENABLE 0x17 with REPLAY set");
+      write_checked(INTERRUPT_ENABLE_ADDRESS, 32'h1F, "INTERRUPT_ENABLE 0x1F with HIT and REPLAY set");
+      write_checked(INTERRUPT_STATUS_ADDRESS, 32'h7, "clear of the other bits with HIT and REPLAY enabled");
+      write_checked(INTERRUPT_STATUS_ADDRESS, 32'h8, "clear of HIT with REPLAY set and enabled");
+      write_checked(INTERRUPT_STATUS_ADDRESS, 32'h10, "clear of REPLAY enabled");
+      expect_interrupt_registers("after the clears of HIT and REPLAY");
 
       // START leaves HIT clear until the first hit is written; the reads
       // that last show HIT clear and first show it set bound its write
@@ -2577,7 +2667,7 @@ module tse_top_tb;
       end
       model_interrupt_status = interrupt_status_step(model_interrupt_status, search_interrupt_events(expected), '0);
       expect_interrupt_registers("after a search with one hit");
-      write_checked(INTERRUPT_STATUS_ADDRESS, 32'hF, "clear of every bit");
+      write_checked(INTERRUPT_STATUS_ADDRESS, 32'h1F, "clear of every bit");
       expect_interrupt_registers("after clearing every bit");
       interrupt_recording = 0;
     endtask
@@ -2605,8 +2695,8 @@ module tse_top_tb;
       write_register(START_SEGMENT_ADDRESS, 32'd1400);
       write_register(SEGMENT_COUNT_ADDRESS, 32'd24);
       write_register(START_STATE_ADDRESS, 32'h0);
-      write_register(INTERRUPT_ENABLE_ADDRESS, {28'd0, enable});
-      write_register(INTERRUPT_STATUS_ADDRESS, 32'hF);
+      write_register(INTERRUPT_ENABLE_ADDRESS, 32'(enable));
+      write_register(INTERRUPT_STATUS_ADDRESS, 32'h1F);
       link.first_beat_delay = delay;
       link.clear_record();
       do begin
@@ -2674,7 +2764,7 @@ module tse_top_tb;
       write_register(START_SEGMENT_ADDRESS, 32'd1400);
       write_register(SEGMENT_COUNT_ADDRESS, 32'd24);
       write_register(START_STATE_ADDRESS, 32'h0);
-      write_register(INTERRUPT_ENABLE_ADDRESS, {28'd0, search_interrupt_enable});
+      write_register(INTERRUPT_ENABLE_ADDRESS, 32'(search_interrupt_enable));
       link.clear_record();
       do begin
         host.align();
@@ -2756,13 +2846,13 @@ module tse_top_tb;
           fail($sformatf("reg_interrupt not raised by an enable write near the 512th write (delay %0d)", delay));
         end
       end
-      write_register(INTERRUPT_STATUS_ADDRESS, 32'hF);
+      write_register(INTERRUPT_STATUS_ADDRESS, 32'h1F);
       write_register(INTERRUPT_ENABLE_ADDRESS, 32'h0);
       interrupt_recording = 0;
     endtask
 
     // The first access after each reset reads INTERRUPT_STATUS or
-    // INTERRUPT_ENABLE, from HIT set and enabled
+    // INTERRUPT_ENABLE, from HIT and REPLAY set and one of them enabled
     static task automatic test_hit_resets();
       bit [15:0]  first_address;
       bit [15:0]  second_address;
@@ -2777,27 +2867,23 @@ module tse_top_tb;
       void'(keep_assignments(0));
       interrupt_recording = 1;
 
-      load_config(hit_config());
-      for (int kind = 0; kind < 6; kind++) begin
+      for (int kind = 0; kind < 12; kind++) begin
         clock_reset    = (kind % 3) != 1;
         host_reset     = (kind % 3) != 0;
-        first_address  = (kind < 3) ? INTERRUPT_STATUS_ADDRESS : INTERRUPT_ENABLE_ADDRESS;
-        second_address = (kind < 3) ? INTERRUPT_ENABLE_ADDRESS : INTERRUPT_STATUS_ADDRESS;
+        first_address  = (kind % 6 < 3) ? INTERRUPT_STATUS_ADDRESS : INTERRUPT_ENABLE_ADDRESS;
+        second_address = (kind % 6 < 3) ? INTERRUPT_ENABLE_ADDRESS : INTERRUPT_STATUS_ADDRESS;
 
-        // HIT set by a search, the other bits at random
-        if (!model_interrupt_status[INTERRUPT_HIT]) begin
-          load_config(hit_config());
-          clean_trace(24'(1500 + 2 * kind), 1);
-          place_pattern(24'(1500 + 2 * kind), $urandom_range(255), 0);
-          run_search(24'(1500 + 2 * kind), 1, 32'h0);
+        // HIT and REPLAY set by a search, the other bits at random
+        if (model_interrupt_status[INTERRUPT_REPLAY:INTERRUPT_HIT] != 2'b11) begin
+          replay_hit_search(24'(1500 + 2 * kind));
         end
         write_register(INTERRUPT_STATUS_ADDRESS, 32'($urandom_range(7)));
-        enable = 4'h8 | 4'($urandom_range(7));
-        write_register(INTERRUPT_ENABLE_ADDRESS, {28'd0, enable});
+        enable = ((kind < 6) ? 5'h08 : 5'h10) | 5'($urandom_range(7));
+        write_register(INTERRUPT_ENABLE_ADDRESS, 32'(enable));
         host.wait_cycles(8);
         if (reg_interrupt !== 1'b1) begin
           fail($sformatf("reg_interrupt low with INTERRUPT_STATUS %s and INTERRUPT_ENABLE %s",
-                         hex({28'd0, model_interrupt_status}), hex({28'd0, enable})));
+                         hex(32'(model_interrupt_status)), hex(32'(enable))));
         end
 
         // Reset at a random point of a host_clk cycle
@@ -2808,15 +2894,15 @@ module tse_top_tb;
         pulse_resets(clock_reset, host_reset);
         rise_time = $realtime;
         read_register(first_address, data);
-        if (first_address == INTERRUPT_STATUS_ADDRESS && data !== {28'd0, model_interrupt_status}
-            || first_address == INTERRUPT_ENABLE_ADDRESS && data !== {28'd0, model_interrupt_enable}) begin
+        if (first_address == INTERRUPT_STATUS_ADDRESS && data !== 32'(model_interrupt_status)
+            || first_address == INTERRUPT_ENABLE_ADDRESS && data !== 32'(model_interrupt_enable)) begin
           fail($sformatf("first read after %s%s%s: 0x%04h gave %s, expected %s", clock_reset ? "rst_n" : "",
                          (clock_reset && host_reset) ? " and " : "", host_reset ? "host_rst_n" : "",
                          first_address, hex(data),
-                         hex({28'd0, (first_address == INTERRUPT_STATUS_ADDRESS) ? model_interrupt_status : model_interrupt_enable})));
+                         hex(32'((first_address == INTERRUPT_STATUS_ADDRESS) ? model_interrupt_status : model_interrupt_enable))));
         end
-        expect_register(second_address, {28'd0, (second_address == INTERRUPT_STATUS_ADDRESS) ? model_interrupt_status
-                                                                                             : model_interrupt_enable},
+        expect_register(second_address, 32'((second_address == INTERRUPT_STATUS_ADDRESS) ? model_interrupt_status
+                                                                                         : model_interrupt_enable),
                         "second read after a reset");
         host.wait_cycles(8);
 
@@ -2834,8 +2920,8 @@ module tse_top_tb;
           end else begin
             edges += (interrupt_times[i] > rise_time);
             if (interrupt_values[i] ? edges <= 3 : edges >= 7) begin
-              fail($sformatf("reg_interrupt %0d at host_clk edge %0d after host_rst_n rose, with HIT set and enabled",
-                             interrupt_values[i], edges));
+              fail($sformatf("reg_interrupt %0d at host_clk edge %0d after host_rst_n rose, with INTERRUPT_ENABLE %s",
+                             interrupt_values[i], edges, hex(32'(enable))));
             end
           end
         end
@@ -2939,7 +3025,7 @@ module tse_top_tb;
       saved_period = host_period;
       lock_host_clock(clk_period);
       load_config(hit_config());
-      write_register(INTERRUPT_STATUS_ADDRESS, 32'hF);
+      write_register(INTERRUPT_STATUS_ADDRESS, 32'h1F);
       search_interrupt_enable = 4'h4;
 
       shortest    = 0;
@@ -2982,11 +3068,461 @@ module tse_top_tb;
       lock_host_clock(saved_period);
     endtask
 
+    // ----------------------------------------------------------------------
+    // Tests: REPLAY interrupt
+    // ----------------------------------------------------------------------
+
+    // A lone replay, read alternately through REPLAY_COUNT and
+    // INTERRUPT_STATUS. Both show it from the same read on. The reads that
+    // last show it absent and first show it bound the edge that sets
+    // REPLAY, and with that the rise of the pin.
+    static task automatic replay_lone();
+      bit [31:0] data;
+      bit [15:0] address;
+      bit        replayed;
+      bit        seen;
+      int        first;
+      int        reads;
+      int        reads_after;
+      realtime   request_time;
+      realtime   acknowledge_time;
+      realtime   old_request_time;
+      realtime   new_acknowledge_time;
+      void'(keep_assignments(0));
+      interrupt_recording = 1;
+
+      // A search without replays leaves REPLAY clear
+      write_register(INTERRUPT_STATUS_ADDRESS, 32'h1F);
+      load_config(replay_config(16'd100));
+      clean_trace(24'd1600, 4);
+      search_interrupt_enable = 5'h14;
+      run_search(24'd1600, 4, 32'h0);
+      expect_interrupt_registers("after a search without replays");
+
+      // One replay, of segment 1602
+      clean_trace(24'd1600, 4);
+      place_pattern(24'd1601, 250, 0);
+      prepare_search(24'd1600, 4, 32'h0);
+      if (expected.replays != 1 || expected.hits.size() != 0) begin
+        fail($sformatf("bench: lone replay trace gives %0d replays and %0d hits, not 1 and 0",
+                       expected.replays, expected.hits.size()));
+      end
+      search_interrupt_enable = 5'h10;
+      host.ensure_aligned();
+      first            = interrupt_times.size();
+      old_request_time = $realtime;
+      start_search();
+
+      seen        = 0;
+      reads       = 0;
+      reads_after = 0;
+      address     = REPLAY_COUNT_ADDRESS;
+      do begin
+        timed_transfer(0, address, 32'h0, data, request_time, acknowledge_time);
+        if (address == REPLAY_COUNT_ADDRESS && data > 1) begin
+          fail($sformatf("REPLAY_COUNT %0d in a search with one replay", data));
+        end
+        replayed = (address == REPLAY_COUNT_ADDRESS) ? data != 0 : data[INTERRUPT_REPLAY];
+        if (!replayed && seen) begin
+          fail($sformatf("read 0x%04h gave %s after a read of 0x%04h had shown the replay",
+                         address, hex(data), (address == REPLAY_COUNT_ADDRESS) ? INTERRUPT_STATUS_ADDRESS
+                                                                               : REPLAY_COUNT_ADDRESS));
+        end
+        if (!replayed) begin
+          old_request_time = request_time;
+        end
+        if (replayed && !seen) begin
+          new_acknowledge_time = acknowledge_time;
+        end
+        seen         = seen || replayed;
+        reads_after += seen;
+        reads++;
+        address = (address == REPLAY_COUNT_ADDRESS) ? INTERRUPT_STATUS_ADDRESS : REPLAY_COUNT_ADDRESS;
+      end while (reads_after < 4 && reads < 3000);
+      if (!seen) begin
+        fail("no replay seen in REPLAY_COUNT or INTERRUPT_STATUS");
+      end
+      do begin
+        read_register(STATUS_ADDRESS, data);
+      end while (!data[STATUS_DONE]);
+      host.wait_cycles(4);
+      check_interrupt_pin(first, 0, 1, old_request_time + clk_period, new_acknowledge_time + clk_period,
+                          "REPLAY set by a lone replay");
+      model_interrupt_status = interrupt_status_step(model_interrupt_status, search_interrupt_events(expected), '0);
+      expect_interrupt_registers("after a search with a lone replay");
+      consumed = 0;
+      check_search_end();
+      write_checked(INTERRUPT_STATUS_ADDRESS, 32'h1F, "clear of REPLAY enabled after a lone replay");
+      search_interrupt_enable = 5'h07;
+      interrupt_recording     = 0;
+    endtask
+
+    // Replays of six consecutive segments, each run from the end state of
+    // the one before. REPLAY is cleared whenever it is seen set. Between
+    // two reads of REPLAY_COUNT that agree it must read set exactly when
+    // the count has moved since the clear, so each replay sets it again.
+    static task automatic replay_chain();
+      bit [31:0] status;
+      bit [31:0] count_before;
+      bit [31:0] count_after;
+      bit [31:0] count;
+      bit [31:0] cleared;
+      bit        known;
+      int        races;
+      int        sets;
+      void'(keep_assignments(0));
+
+      load_config(replay_config(16'd0));
+      clean_trace(24'd1700, 8);
+      place_pattern(24'd1701, 250, 0);
+      prepare_search(24'd1700, 8, 32'h0);
+      if (expected.replays != 6) begin
+        fail($sformatf("bench: chained replay trace gives %0d replays, not 6", expected.replays));
+      end
+      write_register(INTERRUPT_STATUS_ADDRESS, 32'h1F);
+      search_interrupt_enable = 5'h10;
+      start_search();
+
+      cleared = 0;
+      known   = 1;
+      races   = 0;
+      sets    = 0;
+      do begin
+        read_register(REPLAY_COUNT_ADDRESS, count_before);
+        read_register(INTERRUPT_STATUS_ADDRESS, status);
+        read_register(REPLAY_COUNT_ADDRESS, count_after);
+        if (count_after < count_before || count_after > expected.replays) begin
+          fail($sformatf("REPLAY_COUNT %0d after %0d, in a search with %0d replays", count_after, count_before, expected.replays));
+        end
+        if (known && count_before == count_after && status[INTERRUPT_REPLAY] != (count_after > cleared)) begin
+          fail($sformatf("INTERRUPT_STATUS %s between two reads of REPLAY_COUNT %0d, with REPLAY cleared at count %0d",
+                         hex(status), count_after, cleared));
+        end
+        if (status[INTERRUPT_REPLAY]) begin
+          sets += (known && count_after == cleared + 1);
+
+          // A replay that meets the clear leaves the count at the clear unknown
+          write_register(INTERRUPT_STATUS_ADDRESS, 32'h10);
+          read_register(REPLAY_COUNT_ADDRESS, count);
+          known   = count == count_after;
+          races  += !known;
+          cleared = count;
+        end
+      end while (!status[INTERRUPT_DONE]);
+      expect_register(REPLAY_COUNT_ADDRESS, expected.replays, "REPLAY_COUNT after the chained replays");
+      if (races > 2 || sets < expected.replays - races) begin
+        fail($sformatf("REPLAY seen set again by %0d of %0d chained replays, %0d of them met a clear",
+                       sets, expected.replays, races));
+      end
+      $display("replay interrupt: REPLAY set again by %0d of %0d chained replays, %0d met a clear",
+               sets, expected.replays, races);
+
+      read_register(INTERRUPT_STATUS_ADDRESS, status);
+      if (status[31:INTERRUPT_REPLAY] > 1 || status[INTERRUPT_HIT:0] != 4'h4) begin
+        fail($sformatf("INTERRUPT_STATUS %s after the chained replays", hex(status)));
+      end
+      model_interrupt_status = status[INTERRUPT_BITS-1:0];
+      write_register(INTERRUPT_STATUS_ADDRESS, 32'h1F);
+      consumed = 0;
+      check_search_end();
+      search_interrupt_enable = 5'h07;
+    endtask
+
+    // The engines read in groups of four clk cycles from the release of
+    // rst_n on, and START does not restart that grid. With host_clk locked
+    // to clk, a START raised in a fixed phase of the grid makes every
+    // search of one trace take the same cycles.
+    static task automatic align_to_read_groups();
+      void'(keep_assignments(0));
+      do begin
+        host.align();
+      end while (longint'($floor(($realtime - reset_release_time) / clk_period)) % 4 != 0);
+    endtask
+
+    // One search of the lone replay trace over segments 1800 and 1801, with
+    // the host clock locked to clk, and one access at host_clk cycle
+    // access_cycle after the cycle of START, or none for a negative cycle.
+    // Returns what a read gave, INTERRUPT_STATUS after DONE and the time
+    // from START to the last rise of reg_interrupt, negative for none.
+    static task automatic replay_meet_search(input int access_cycle, input bit write, input bit [15:0] address,
+                                             input bit [31:0] data, input interrupt_t enable,
+                                             output bit [31:0] read_data, output bit [31:0] status_after,
+                                             output realtime rise);
+      bit [31:0] status;
+      int        start_cycle;
+      int        first;
+      realtime   start_time;
+      void'(keep_assignments(0));
+
+      prepare_search(24'd1800, 2, 32'h0);
+      write_register(START_SEGMENT_ADDRESS, 32'd1800);
+      write_register(SEGMENT_COUNT_ADDRESS, 32'd2);
+      write_register(START_STATE_ADDRESS, 32'h0);
+      write_register(INTERRUPT_STATUS_ADDRESS, 32'h1F);
+      write_register(INTERRUPT_ENABLE_ADDRESS, 32'(enable));
+      link.clear_record();
+      align_to_read_groups();
+      start_cycle = int'(host.host_cycles);
+      start_time  = $realtime;
+      first       = interrupt_times.size();
+      write_register(CONTROL_ADDRESS, 32'h1);
+
+      read_data = 32'h0;
+      if (access_cycle >= 0) begin
+        if (int'(host.host_cycles) - start_cycle > access_cycle) begin
+          fail($sformatf("bench: access at host_clk cycle %0d after START, before the START was acknowledged",
+                         access_cycle));
+        end
+        host.wait_cycles(access_cycle - (int'(host.host_cycles) - start_cycle));
+        if (write) begin
+          write_raw(address, data);
+        end else begin
+          read_register(address, read_data);
+        end
+      end
+      do begin
+        read_register(STATUS_ADDRESS, status);
+      end while (!status[STATUS_DONE]);
+      read_register(INTERRUPT_STATUS_ADDRESS, status_after);
+      host.wait_cycles(4);
+
+      rise = -1.0;
+      for (int i = first + 1; i < interrupt_times.size(); i++) begin
+        if (interrupt_values[i] && !interrupt_values[i - 1]) begin
+          rise = interrupt_times[i] - start_time;
+        end
+      end
+      expect_register(REPLAY_COUNT_ADDRESS, 32'd1, "REPLAY_COUNT after a search of the lone replay trace");
+      model_interrupt_status = status_after[INTERRUPT_BITS-1:0];
+      if (write && address == INTERRUPT_ENABLE_ADDRESS) begin
+        model_interrupt_enable = data[INTERRUPT_BITS-1:0];
+      end
+    endtask
+
+    // Host cycles after START of the last read of INTERRUPT_STATUS that
+    // shows mask clear and of the first that shows it set
+    static task automatic replay_meet_poll(input bit [31:0] mask, output int last_clear, output int first_set);
+      bit [31:0] status;
+      int        start_cycle;
+      int        cycle;
+      void'(keep_assignments(0));
+
+      prepare_search(24'd1800, 2, 32'h0);
+      write_register(START_SEGMENT_ADDRESS, 32'd1800);
+      write_register(SEGMENT_COUNT_ADDRESS, 32'd2);
+      write_register(START_STATE_ADDRESS, 32'h0);
+      write_register(INTERRUPT_STATUS_ADDRESS, 32'h1F);
+      link.clear_record();
+      align_to_read_groups();
+      start_cycle = int'(host.host_cycles);
+      write_register(CONTROL_ADDRESS, 32'h1);
+      last_clear = 0;
+      do begin
+        cycle = int'(host.host_cycles) - start_cycle;
+        read_register(INTERRUPT_STATUS_ADDRESS, status);
+        if ((status & mask) == 0) begin
+          last_clear = cycle;
+        end
+      end while ((status & mask) == 0 && cycle < 5000);
+      if ((status & mask) == 0) begin
+        fail($sformatf("INTERRUPT_STATUS %s: bit %s not set within 5000 host_clk cycles of START", hex(status), hex(mask)));
+      end
+      first_set = cycle;
+      do begin
+        read_register(STATUS_ADDRESS, status);
+      end while (!status[STATUS_DONE]);
+      write_register(INTERRUPT_STATUS_ADDRESS, 32'h1F);
+    endtask
+
+    // Time from the request of an INTERRUPT_ENABLE write of value, with the
+    // pin low before it, to the rise of the pin, negative for none
+    static task automatic replay_enable_delay(input bit [31:0] value, output realtime delay);
+      int        first;
+      bit [31:0] ignored;
+      realtime   request_time;
+      realtime   acknowledge_time;
+      void'(keep_assignments(0));
+      write_register(INTERRUPT_ENABLE_ADDRESS, 32'h0);
+      host.wait_cycles(8);
+      first = interrupt_times.size();
+      timed_transfer(1, INTERRUPT_ENABLE_ADDRESS, value, ignored, request_time, acknowledge_time);
+      host.wait_cycles(8);
+      delay = -1.0;
+      for (int i = first + 1; i < interrupt_times.size(); i++) begin
+        if (interrupt_values[i] && !interrupt_values[i - 1]) begin
+          delay = interrupt_times[i] - request_time;
+        end
+      end
+      write_register(INTERRUPT_ENABLE_ADDRESS, 32'h0);
+    endtask
+
+    // One access swept over host_clk cycles first_cycle to last_cycle
+    // after START, one search each. A read shows mask set, or a clear of
+    // mask leaves it clear after DONE, from one cycle on, which is returned.
+    static task automatic replay_meet_sweep(input int first_cycle, input int last_cycle, input bit write,
+                                            input bit [15:0] address, input bit [31:0] mask, input string what,
+                                            output int switch_cycle);
+      bit [31:0] data;
+      bit [31:0] status;
+      realtime   rise;
+      bit        outcome;
+      bit        previous;
+      void'(keep_assignments(0));
+      switch_cycle = -1;
+      previous     = 0;
+      for (int cycle = first_cycle; cycle <= last_cycle; cycle++) begin
+        replay_meet_search(cycle, write, address, write ? mask : 32'h0, '0, data, status, rise);
+        outcome = write ? (status & mask) == 0 : (data & mask) != 0;
+        if (outcome && !previous) begin
+          if (switch_cycle >= 0) begin
+            fail($sformatf("%s: outcome changed back and forth, again at host_clk cycle %0d", what, cycle));
+          end
+          switch_cycle = cycle;
+        end
+        if (!outcome && previous) begin
+          fail($sformatf("%s: outcome changed back at host_clk cycle %0d after %0d", what, cycle, switch_cycle));
+        end
+        previous = outcome;
+      end
+      if (switch_cycle <= first_cycle) begin
+        fail($sformatf("bench: %s: the sweep over host_clk cycles %0d to %0d did not cross the event",
+                       what, first_cycle, last_cycle));
+      end
+    endtask
+
+    // With host_clk locked to clk every access meets the replay's edge in a
+    // fixed clk cycle, so one access per search, swept a cycle at a time,
+    // finds that edge exactly. REPLAY_COUNT and REPLAY must change for
+    // reads from the same cycle. A clear of REPLAY loses to the replay up
+    // to the cycle of its edge and wins from the next one. DONE, which
+    // follows the same rule, gives the offset between the cycles of a read
+    // and a write.
+    static task automatic replay_meets();
+      real       saved_period;
+      int        last_clear;
+      int        first_set;
+      int        count_cycle;
+      int        replay_cycle;
+      int        clear_cycle;
+      int        done_cycle;
+      int        done_clear_cycle;
+      bit [31:0] data;
+      bit [31:0] status;
+      realtime   rise;
+      realtime   replay_rise;
+      realtime   enable_delay;
+      realtime   done_enable_delay;
+      realtime   done_rise;
+      realtime   expected_rise;
+      void'(keep_assignments(0));
+      interrupt_recording = 1;
+
+      saved_period = host_period;
+      lock_host_clock(clk_period);
+      load_config(replay_config(16'd100));
+      clean_trace(24'd1800, 2);
+      place_pattern(24'd1800, 250, 0);
+      prepare_search(24'd1800, 2, 32'h0);
+      if (expected.replays != 1) begin
+        fail($sformatf("bench: meet trace gives %0d replays, not 1", expected.replays));
+      end
+
+      // Reads and clears of REPLAY and REPLAY_COUNT
+      replay_meet_poll(32'h10, last_clear, first_set);
+      replay_meet_sweep(last_clear - 1, first_set + 1, 0, REPLAY_COUNT_ADDRESS, 32'hFFFF_FFFF, "read of REPLAY_COUNT",
+                        count_cycle);
+      replay_meet_sweep(last_clear - 1, first_set + 1, 0, INTERRUPT_STATUS_ADDRESS, 32'h10,
+                        "read of INTERRUPT_STATUS REPLAY", replay_cycle);
+      if (replay_cycle != count_cycle) begin
+        fail($sformatf("REPLAY read set from host_clk cycle %0d after START, REPLAY_COUNT read 1 from cycle %0d",
+                       replay_cycle, count_cycle));
+      end
+      replay_meet_sweep(last_clear - 3, first_set + 3, 1, INTERRUPT_STATUS_ADDRESS, 32'h10, "clear of REPLAY",
+                        clear_cycle);
+
+      // Reads and clears of DONE
+      replay_meet_poll(32'h4, last_clear, first_set);
+      replay_meet_sweep(last_clear - 1, first_set + 1, 0, INTERRUPT_STATUS_ADDRESS, 32'h4,
+                        "read of INTERRUPT_STATUS DONE", done_cycle);
+      replay_meet_sweep(last_clear - 3, first_set + 3, 1, INTERRUPT_STATUS_ADDRESS, 32'h4, "clear of DONE",
+                        done_clear_cycle);
+      $display("replay interrupt: REPLAY read from host_clk cycle %0d and cleared from %0d, DONE read from %0d and cleared from %0d",
+               replay_cycle, clear_cycle, done_cycle, done_clear_cycle);
+      if (clear_cycle - replay_cycle != done_clear_cycle - done_cycle) begin
+        fail($sformatf("a clear of REPLAY %0d host_clk cycles after the first read that shows it %s, where for DONE a clear %0d cycles after wins",
+                       clear_cycle - replay_cycle, (clear_cycle - replay_cycle < done_clear_cycle - done_cycle) ? "wins" : "loses",
+                       done_clear_cycle - done_cycle));
+      end
+
+      // The pin from an enable write with REPLAY and DONE set, which must
+      // be the same for both bits
+      replay_meet_search(-1, 0, ID_ADDRESS, 32'h0, 5'h00, data, status, rise);
+      replay_enable_delay(32'h10, enable_delay);
+      replay_enable_delay(32'h04, done_enable_delay);
+      write_register(INTERRUPT_STATUS_ADDRESS, 32'h1F);
+      $display("replay interrupt: reg_interrupt %0.1f ns after an enable write of REPLAY, %0.1f ns of DONE",
+               enable_delay, done_enable_delay);
+      if (enable_delay < 0.0 || enable_delay != done_enable_delay) begin
+        fail($sformatf("reg_interrupt rose %0.1f ns after an enable write with REPLAY set, %0.1f ns with DONE set",
+                       enable_delay, done_enable_delay));
+      end
+
+      // The pin from the replay, and from DONE, each enabled before START.
+      // The clear that first wins is performed in the cycle after the edge
+      // that sets the bit, which is the edge before the one that the rise
+      // counts from.
+      replay_meet_search(-1, 0, ID_ADDRESS, 32'h0, 5'h10, data, status, replay_rise);
+      replay_meet_search(-1, 0, ID_ADDRESS, 32'h0, 5'h04, data, status, done_rise);
+      $display("replay interrupt: reg_interrupt %0.1f ns after START for REPLAY, %0.1f ns for DONE",
+               replay_rise, done_rise);
+      expected_rise = real'(done_clear_cycle) * host_period + enable_delay - clk_period;
+      if (done_rise < expected_rise - 0.01 || done_rise > expected_rise + 0.01) begin
+        fail($sformatf("reg_interrupt rose %0.1f ns after START for DONE, whose edge a clear at host_clk cycle %0d first follows, expected %0.1f ns",
+                       done_rise, done_clear_cycle, expected_rise));
+      end
+      expected_rise = real'(clear_cycle) * host_period + enable_delay - clk_period;
+      if (replay_rise < expected_rise - 0.01 || replay_rise > expected_rise + 0.01) begin
+        fail($sformatf("reg_interrupt rose %0.1f ns after START for a replay whose edge a clear at host_clk cycle %0d first follows, expected %0.1f ns",
+                       replay_rise, clear_cycle, expected_rise));
+      end
+
+      // Enable write near the edge: REPLAY is set, and the pin rises with
+      // the later of the replay and the new enable
+      for (int cycle = clear_cycle - 3; cycle <= clear_cycle + 2; cycle++) begin
+        replay_meet_search(cycle, 1, INTERRUPT_ENABLE_ADDRESS, 32'h10, 5'h00, data, status, rise);
+        expected_rise = real'(cycle) * host_period + enable_delay;
+        expected_rise = (expected_rise > replay_rise) ? expected_rise : replay_rise;
+        if (!status[INTERRUPT_REPLAY]) begin
+          fail($sformatf("INTERRUPT_STATUS %s after an enable write at host_clk cycle %0d near the replay",
+                         hex(status), cycle));
+        end
+        if (rise < expected_rise - 0.01 || rise > expected_rise + 0.01) begin
+          fail($sformatf("reg_interrupt rose %0.1f ns after START for an enable write at host_clk cycle %0d near the replay, expected %0.1f ns",
+                         rise, cycle, expected_rise));
+        end
+      end
+
+      write_register(INTERRUPT_STATUS_ADDRESS, 32'h1F);
+      write_register(INTERRUPT_ENABLE_ADDRESS, 32'h0);
+      lock_host_clock(saved_period);
+      interrupt_recording = 0;
+    endtask
+
+    static task automatic test_replay_interrupt();
+      void'(keep_assignments(0));
+      replay_lone();
+      replay_chain();
+      replay_meets();
+    endtask
+
     static task automatic run_test();
       void'(keep_assignments(0));
       case (test_name)
         "workload":      test_workload();
-        "replays":       test_replays();
+        "replays": begin
+          test_replays();
+          test_replay_interrupt();
+        end
         "full_banks": begin
           test_full_banks();
           test_hit_meets();
