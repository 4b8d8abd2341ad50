diff -ruN a/rtl/naiad_rx.sv b/rtl/naiad_rx.sv
--- a/rtl/naiad_rx.sv
+++ b/rtl/naiad_rx.sv
@@ -101,6 +101,7 @@
   logic [9:0]  rls_interval_cycles;
   logic        rls_interval_valid;
   logic        event_rls_reinit;
+  logic        event_rls_limited;
 
   // Sample stream from ingress
   logic        sample_stream_valid;
@@ -305,7 +306,8 @@
     .rls_update_cycles   (rls_update_cycles),
     .rls_interval_cycles (rls_interval_cycles),
     .rls_interval_valid  (rls_interval_valid),
-    .event_rls_reinit    (event_rls_reinit)
+    .event_rls_reinit    (event_rls_reinit),
+    .event_rls_limited   (event_rls_limited)
   );
 
   naiad_apb u_apb (
@@ -347,7 +349,8 @@
     .rls_update_cycles    (rls_update_cycles),
     .rls_interval_cycles  (rls_interval_cycles),
     .rls_interval_valid   (rls_interval_valid),
-    .event_rls_reinit     (event_rls_reinit)
+    .event_rls_reinit     (event_rls_reinit),
+    .event_rls_limited    (event_rls_limited)
   );
 
 endmodule
diff -ruN a/rtl/units/naiad_apb.sv b/rtl/units/naiad_apb.sv
--- a/rtl/units/naiad_apb.sv
+++ b/rtl/units/naiad_apb.sv
@@ -46,7 +46,8 @@
   input  logic [9:0]  rls_update_cycles,
   input  logic [9:0]  rls_interval_cycles,
   input  logic        rls_interval_valid,
-  input  logic        event_rls_reinit
+  input  logic        event_rls_reinit,
+  input  logic        event_rls_limited
 );
 
   // Handshake between the domains
@@ -117,7 +118,8 @@
     .rls_update_cycles    (rls_update_cycles),
     .rls_interval_cycles  (rls_interval_cycles),
     .rls_interval_valid   (rls_interval_valid),
-    .event_rls_reinit     (event_rls_reinit)
+    .event_rls_reinit     (event_rls_reinit),
+    .event_rls_limited    (event_rls_limited)
   );
 
 endmodule
diff -ruN a/rtl/units/naiad_apb_registers.sv b/rtl/units/naiad_apb_registers.sv
--- a/rtl/units/naiad_apb_registers.sv
+++ b/rtl/units/naiad_apb_registers.sv
@@ -46,7 +46,8 @@
   input  logic [9:0]  rls_update_cycles,
   input  logic [9:0]  rls_interval_cycles,
   input  logic        rls_interval_valid,
-  input  logic        event_rls_reinit
+  input  logic        event_rls_reinit,
+  input  logic        event_rls_limited
 );
 
   // Register word offsets
@@ -193,12 +194,12 @@
   end
 
   // Sticky status; an event in the clearing cycle keeps its bit
-  logic [3:0] status;
-  logic [3:0] status_clear;
-  logic [3:0] status_event;
+  logic [4:0] status;
+  logic [4:0] status_clear;
+  logic [4:0] status_event;
 
-  assign status_clear = (register_write && (register_index == STATUS)) ? access_data[3:0] : 4'd0;
-  assign status_event = {event_rls_reinit, event_weights_late, event_soft_overflow, event_spacing_error};
+  assign status_clear = (register_write && (register_index == STATUS)) ? access_data[4:0] : 5'd0;
+  assign status_event = {event_rls_limited, event_rls_reinit, event_weights_late, event_soft_overflow, event_spacing_error};
 
   always_ff @(posedge clk) begin
     if (core_reset) begin
@@ -259,7 +260,7 @@
   always_comb begin
     case (register_index)
       CTRL:             read_value = {30'd0, cfg_rls_enable, cfg_enable};
-      STATUS:           read_value = {23'd0, table_commit_pending, 4'd0, status};
+      STATUS:           read_value = {23'd0, table_commit_pending, 3'd0, status};
       FRAME_SYMBOLS:    read_value = {24'd0, cfg_frame_symbols};
       THRESHOLD:        read_value = {24'd0, cfg_threshold};
       RLS_LAMBDA:       read_value = {cfg_lambda_inv, cfg_lambda};
diff -ruN a/rtl/units/naiad_apb_slave.sv b/rtl/units/naiad_apb_slave.sv
--- a/rtl/units/naiad_apb_slave.sv
+++ b/rtl/units/naiad_apb_slave.sv
@@ -26,7 +26,7 @@
   input  logic        response_error
 );
 
-  localparam logic [31:0] IDENTIFIER = 32'h4E52_0100;
+  localparam logic [31:0] IDENTIFIER = 32'h4E52_0101;
   localparam logic [2:0]  LAST_RESET_WAIT = 3'd7;
 
   typedef enum logic [1:0] {
diff -ruN a/rtl/units/naiad_rls.sv b/rtl/units/naiad_rls.sv
--- a/rtl/units/naiad_rls.sv
+++ b/rtl/units/naiad_rls.sv
@@ -37,7 +37,8 @@
   output logic [9:0]  rls_update_cycles,
   output logic [9:0]  rls_interval_cycles,
   output logic        rls_interval_valid,
-  output logic        event_rls_reinit
+  output logic        event_rls_reinit,
+  output logic        event_rls_limited
 );
 
   // Sizes and RAM map: P, then weights, g and k in pairs, then the pending queue
@@ -1003,6 +1004,7 @@
 
   always_ff @(posedge clk) begin
     event_rls_update <= 1'b0;
+    event_rls_limited <= 1'b0;
     rls_interval_valid <= 1'b0;
     update_count <= first_read ? 10'd1 : count_up(update_count);
     interval_count <= first_read ? 10'd1 : count_up(interval_count);
@@ -1012,6 +1014,7 @@
     end else begin
       if (final_write) begin
         event_rls_update <= 1'b1;
+        event_rls_limited <= diagonal_limit;
         rls_update_cycles <= count_up(update_count);
       end
       if (first_read) begin
