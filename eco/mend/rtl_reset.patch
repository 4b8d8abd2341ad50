diff -ruN a/rtl/lib/reset_sync.sv b/rtl/lib/reset_sync.sv
--- a/rtl/lib/reset_sync.sv
+++ b/rtl/lib/reset_sync.sv
@@ -1,10 +1,13 @@
 // Reset synchronizer
 
-module reset_sync (
+module reset_sync #(
+  parameter bit HOLD = 1'b0
+) (
   input  logic clk,
   input  logic arst_n,
   input  logic test_mode,
-  output logic rst
+  output logic rst,
+  output logic hold
 );
 
   logic meta_n;
@@ -53,4 +56,29 @@
     .Y  (rst)
   );
 
+  // rst reaches the logic only on the third edge after the pin falls. Where an output must show the reset at
+  // once, hold comes from a four-stage chain of its own that the pin sets asynchronously and that releases on
+  // the edge on which rst releases. Only output gating may read hold, never a register's input.
+  if (HOLD) begin : g_hold
+    logic [3:0] hold_stage;
+
+    always_ff @(posedge clk or negedge arst_n) begin
+      if (!arst_n) begin
+        hold_stage <= '1;
+      end else begin
+        hold_stage <= {hold_stage[2:0], 1'b0};
+      end
+    end
+
+    AO22x1_ASAP7_75t_R u_hold_bypass (
+      .A1 (test_mode),
+      .A2 (arst),
+      .B1 (test_mode_n),
+      .B2 (hold_stage[3]),
+      .Y  (hold)
+    );
+  end else begin : g_no_hold
+    assign hold = rst;
+  end
+
 endmodule
diff -ruN a/rtl/naiad_rx.sv b/rtl/naiad_rx.sv
--- a/rtl/naiad_rx.sv
+++ b/rtl/naiad_rx.sv
@@ -44,27 +44,33 @@
   // Resets
   logic core_reset;
   logic apb_reset;
+  logic apb_hold;
   logic core_reset_pclk;
 
   reset_sync u_core_reset_sync (
     .clk       (clk),
     .arst_n    (rst_n),
     .test_mode (test_mode),
-    .rst       (core_reset)
+    .rst       (core_reset),
+    .hold      ()
   );
 
-  reset_sync u_apb_reset_sync (
+  reset_sync #(
+    .HOLD (1'b1)
+  ) u_apb_reset_sync (
     .clk       (pclk),
     .arst_n    (presetn),
     .test_mode (test_mode),
-    .rst       (apb_reset)
+    .rst       (apb_reset),
+    .hold      (apb_hold)
   );
 
   reset_sync u_core_reset_pclk_sync (
     .clk       (pclk),
     .arst_n    (rst_n),
     .test_mode (test_mode),
-    .rst       (core_reset_pclk)
+    .rst       (core_reset_pclk),
+    .hold      ()
   );
 
   // Chains are stitched after placement
@@ -310,6 +316,13 @@
     .event_rls_limited   (event_rls_limited)
   );
 
+  // Hold the handshake outputs low from the moment presetn falls
+  logic slave_pready;
+  logic slave_pslverr;
+
+  assign apb_pready = slave_pready && !apb_hold;
+  assign apb_pslverr = slave_pslverr && !apb_hold;
+
   naiad_apb u_apb (
     .pclk                 (pclk),
     .apb_reset            (apb_reset),
@@ -320,8 +333,8 @@
     .apb_paddr            (apb_paddr),
     .apb_pwdata           (apb_pwdata),
     .apb_prdata           (apb_prdata),
-    .apb_pready           (apb_pready),
-    .apb_pslverr          (apb_pslverr),
+    .apb_pready           (slave_pready),
+    .apb_pslverr          (slave_pslverr),
     .clk                  (clk),
     .core_reset           (core_reset),
     .cfg_enable           (cfg_enable),
