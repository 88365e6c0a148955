diff -ru a/rtl/top/tse_dispatcher.sv b/rtl/top/tse_dispatcher.sv
--- a/rtl/top/tse_dispatcher.sv
+++ b/rtl/top/tse_dispatcher.sv
@@ -23,6 +23,7 @@
   output logic [31:0]      replay_count,
   output logic [1:0]       event_bank_full,
   output logic             event_done,
+  output logic             event_hit,
   input  logic [1:0]       index_release,
 
   input  logic             memory_read_valid,
@@ -476,6 +477,8 @@
   assign segment_done_count = segment_done_count_q;
   assign replay_count       = replay_count_q;
   assign event_done         = event_done_q;
+  // A hit is written to an index bank in the cycle after its commit
+  assign event_hit          = hit_committed_q;
 
   // ----------------------------------------------------------------------
   // Host reads
diff -ru a/rtl/top/tse_register_block.sv b/rtl/top/tse_register_block.sv
--- a/rtl/top/tse_register_block.sv
+++ b/rtl/top/tse_register_block.sv
@@ -50,6 +50,7 @@
   input  logic [31:0] replay_count,
   input  logic [1:0]  event_bank_full,
   input  logic        event_done,
+  input  logic        event_hit,
   input  logic        bist_mode
 );
 
@@ -307,9 +308,9 @@
   logic [23:0] start_segment_q;
   logic [23:0] segment_count_q;
   logic [31:0] start_state_q;
-  logic [2:0]  interrupt_status_q;
-  logic [2:0]  interrupt_enable_q;
-  logic [2:0]  interrupt_clear;
+  logic [3:0]  interrupt_status_q;
+  logic [3:0]  interrupt_enable_q;
+  logic [3:0]  interrupt_clear;
   logic        start_allowed;
 
   always_ff @(posedge clk or negedge clk_rst_n) begin
@@ -317,7 +318,7 @@
       start_segment_q    <= 24'd0;
       segment_count_q    <= 24'd0;
       start_state_q      <= 32'd0;
-      interrupt_enable_q <= 3'd0;
+      interrupt_enable_q <= 4'd0;
     end else if (write_strobe) begin
       if (command_address_q == ADDRESS_START_SEGMENT) begin
         start_segment_q <= command_data_q[23:0];
@@ -329,21 +330,21 @@
         start_state_q <= command_data_q;
       end
       if (command_address_q == ADDRESS_INTERRUPT_ENABLE) begin
-        interrupt_enable_q <= command_data_q[2:0];
+        interrupt_enable_q <= command_data_q[3:0];
       end
     end
   end
 
   // A new event wins over a clear of the same bit
   assign interrupt_clear = write_strobe && command_address_q == ADDRESS_INTERRUPT_STATUS
-                           ? command_data_q[2:0] : 3'd0;
+                           ? command_data_q[3:0] : 4'd0;
 
   always_ff @(posedge clk or negedge clk_rst_n) begin
     if (!clk_rst_n) begin
-      interrupt_status_q <= 3'd0;
+      interrupt_status_q <= 4'd0;
     end else begin
       interrupt_status_q <= (interrupt_status_q & ~interrupt_clear)
-                            | {event_done, event_bank_full};
+                            | {event_hit, event_done, event_bank_full};
     end
   end
 
@@ -481,8 +482,8 @@
         ADDRESS_SEGMENT_COUNT:    register_value = {8'd0, segment_count_q};
         ADDRESS_START_STATE:      register_value = start_state_q;
         ADDRESS_INDEX_COUNT:      register_value = {6'd0, bank1_count, 6'd0, bank0_count};
-        ADDRESS_INTERRUPT_STATUS: register_value = {29'd0, interrupt_status_q};
-        ADDRESS_INTERRUPT_ENABLE: register_value = {29'd0, interrupt_enable_q};
+        ADDRESS_INTERRUPT_STATUS: register_value = {28'd0, interrupt_status_q};
+        ADDRESS_INTERRUPT_ENABLE: register_value = {28'd0, interrupt_enable_q};
         ADDRESS_HIT_COUNT:        register_value = hit_count;
         ADDRESS_SEGMENT_DONE:     register_value = segment_done_count;
         ADDRESS_REPLAY_COUNT:     register_value = replay_count;
@@ -511,7 +512,7 @@
     if (!clk_rst_n) begin
       interrupt_q <= 1'b0;
     end else begin
-      interrupt_q <= (interrupt_status_q & interrupt_enable_q) != 3'd0;
+      interrupt_q <= (interrupt_status_q & interrupt_enable_q) != 4'd0;
     end
   end
 
diff -ru a/rtl/top/tse_top.sv b/rtl/top/tse_top.sv
--- a/rtl/top/tse_top.sv
+++ b/rtl/top/tse_top.sv
@@ -93,6 +93,7 @@
   logic [31:0] replay_count;
   logic [1:0]  event_bank_full;
   logic        event_done;
+  logic        event_hit;
 
   tse_register_block u_register_block (
     .host_clk             (host_clk),
@@ -133,6 +134,7 @@
     .replay_count         (replay_count),
     .event_bank_full      (event_bank_full),
     .event_done           (event_done),
+    .event_hit            (event_hit),
     .bist_mode            (test_bist_mode)
   );
 
@@ -281,6 +283,7 @@
     .replay_count         (replay_count),
     .event_bank_full      (event_bank_full),
     .event_done           (event_done),
+    .event_hit            (event_hit),
     .index_release        (index_release),
     .memory_read_valid    (memory_read_valid),
     .memory_read_select   (memory_read_select),
