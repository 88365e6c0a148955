diff --git a/rtl/top/tse_dispatcher.sv b/rtl/top/tse_dispatcher.sv
--- a/rtl/top/tse_dispatcher.sv
+++ b/rtl/top/tse_dispatcher.sv
@@ -24,6 +24,7 @@ module tse_dispatcher (
   output logic [1:0]       event_bank_full,
   output logic             event_done,
   output logic             event_hit,
+  output logic             event_replay,
   input  logic [1:0]       index_release,
 
   input  logic             memory_read_valid,
@@ -476,6 +477,7 @@ module tse_dispatcher (
   assign hit_count          = hit_count_q;
   assign segment_done_count = segment_done_count_q;
   assign replay_count       = replay_count_q;
+  assign event_replay       = count_replay && !search_start;
   assign event_done         = event_done_q;
   // A hit is written to an index bank in the cycle after its commit
   assign event_hit          = hit_committed_q;
diff --git a/rtl/top/tse_register_block.sv b/rtl/top/tse_register_block.sv
--- a/rtl/top/tse_register_block.sv
+++ b/rtl/top/tse_register_block.sv
@@ -51,6 +51,7 @@ module tse_register_block (
   input  logic [1:0]  event_bank_full,
   input  logic        event_done,
   input  logic        event_hit,
+  input  logic        event_replay,
   input  logic        bist_mode
 );
 
@@ -74,7 +75,7 @@ module tse_register_block (
   localparam logic [15:0] ADDRESS_CONFIG_FIRST     = 16'h0100;
   localparam logic [15:0] ADDRESS_CONFIG_LAST      = 16'h0190;
 
-  localparam logic [31:0] ID_VALUE = 32'h5453_4501;
+  localparam logic [31:0] ID_VALUE = 32'h5453_4502;
 
   localparam logic [1:0] SELECT_INDEX_BANK0 = 2'd0;
   localparam logic [1:0] SELECT_INDEX_BANK1 = 2'd1;
@@ -308,9 +309,9 @@ module tse_register_block (
   logic [23:0] start_segment_q;
   logic [23:0] segment_count_q;
   logic [31:0] start_state_q;
-  logic [3:0]  interrupt_status_q;
-  logic [3:0]  interrupt_enable_q;
-  logic [3:0]  interrupt_clear;
+  logic [4:0]  interrupt_status_q;
+  logic [4:0]  interrupt_enable_q;
+  logic [4:0]  interrupt_clear;
   logic        start_allowed;
 
   always_ff @(posedge clk or negedge clk_rst_n) begin
@@ -318,7 +319,7 @@ module tse_register_block (
       start_segment_q    <= 24'd0;
       segment_count_q    <= 24'd0;
       start_state_q      <= 32'd0;
-      interrupt_enable_q <= 4'd0;
+      interrupt_enable_q <= 5'd0;
     end else if (write_strobe) begin
       if (command_address_q == ADDRESS_START_SEGMENT) begin
         start_segment_q <= command_data_q[23:0];
@@ -330,21 +331,21 @@ module tse_register_block (
         start_state_q <= command_data_q;
       end
       if (command_address_q == ADDRESS_INTERRUPT_ENABLE) begin
-        interrupt_enable_q <= command_data_q[3:0];
+        interrupt_enable_q <= command_data_q[4:0];
       end
     end
   end
 
   // A new event wins over a clear of the same bit
   assign interrupt_clear = write_strobe && command_address_q == ADDRESS_INTERRUPT_STATUS
-                           ? command_data_q[3:0] : 4'd0;
+                           ? command_data_q[4:0] : 5'd0;
 
   always_ff @(posedge clk or negedge clk_rst_n) begin
     if (!clk_rst_n) begin
-      interrupt_status_q <= 4'd0;
+      interrupt_status_q <= 5'd0;
     end else begin
       interrupt_status_q <= (interrupt_status_q & ~interrupt_clear)
-                            | {event_hit, event_done, event_bank_full};
+                            | {event_replay, event_hit, event_done, event_bank_full};
     end
   end
 
@@ -482,8 +483,8 @@ module tse_register_block (
         ADDRESS_SEGMENT_COUNT:    register_value = {8'd0, segment_count_q};
         ADDRESS_START_STATE:      register_value = start_state_q;
         ADDRESS_INDEX_COUNT:      register_value = {6'd0, bank1_count, 6'd0, bank0_count};
-        ADDRESS_INTERRUPT_STATUS: register_value = {28'd0, interrupt_status_q};
-        ADDRESS_INTERRUPT_ENABLE: register_value = {28'd0, interrupt_enable_q};
+        ADDRESS_INTERRUPT_STATUS: register_value = {27'd0, interrupt_status_q};
+        ADDRESS_INTERRUPT_ENABLE: register_value = {27'd0, interrupt_enable_q};
         ADDRESS_HIT_COUNT:        register_value = hit_count;
         ADDRESS_SEGMENT_DONE:     register_value = segment_done_count;
         ADDRESS_REPLAY_COUNT:     register_value = replay_count;
@@ -512,7 +513,7 @@ module tse_register_block (
     if (!clk_rst_n) begin
       interrupt_q <= 1'b0;
     end else begin
-      interrupt_q <= (interrupt_status_q & interrupt_enable_q) != 4'd0;
+      interrupt_q <= (interrupt_status_q & interrupt_enable_q) != 5'd0;
     end
   end
 
diff --git a/rtl/top/tse_top.sv b/rtl/top/tse_top.sv
--- a/rtl/top/tse_top.sv
+++ b/rtl/top/tse_top.sv
@@ -94,6 +94,7 @@ module tse_top (
   logic [1:0]  event_bank_full;
   logic        event_done;
   logic        event_hit;
+  logic        event_replay;
 
   tse_register_block u_register_block (
     .host_clk             (host_clk),
@@ -135,6 +136,7 @@ module tse_top (
     .event_bank_full      (event_bank_full),
     .event_done           (event_done),
     .event_hit            (event_hit),
+    .event_replay         (event_replay),
     .bist_mode            (test_bist_mode)
   );
 
@@ -284,6 +286,7 @@ module tse_top (
     .event_bank_full      (event_bank_full),
     .event_done           (event_done),
     .event_hit            (event_hit),
+    .event_replay         (event_replay),
     .index_release        (index_release),
     .memory_read_valid    (memory_read_valid),
     .memory_read_select   (memory_read_select),
