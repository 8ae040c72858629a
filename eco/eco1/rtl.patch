--- a/rtl/capture_buffer.sv
+++ b/rtl/capture_buffer.sv
@@ -170,7 +170,7 @@
 
   always_ff @(posedge tag0_clk) begin
     if (rst) begin
-      tag0 <= SETTINGS_RESET;
+      tag0 <= TAG_RESET;
     end else begin
       tag0 <= settings_next;
     end
@@ -178,7 +178,7 @@
 
   always_ff @(posedge tag1_clk) begin
     if (rst) begin
-      tag1 <= SETTINGS_RESET;
+      tag1 <= TAG_RESET;
     end else begin
       tag1 <= settings_next;
     end
--- a/rtl/dpd_pkg.sv
+++ b/rtl/dpd_pkg.sv
@@ -61,6 +61,24 @@
     theta4: 18'h04000,
     adapt: 1'b0,
     band: 1'b0,
+    lambda_n: 4'd8,
+    freeze: 1'b0,
+    loop_delay: 8'd6,
+    first: 8'd3,
+    stride: 8'd50,
+    count: 3'd5
+  };
+
+  // Capture tags keep the reset of release 2.1. A tag is read only once its bank has been captured,
+  // and its reset adapt bit keeps the engine idle until then, so the old values are never seen and
+  // the metal-only change of release 2.2 leaves these registers as they are.
+  localparam settings_t TAG_RESET = '{
+    theta1: 18'h01000,
+    theta2: 18'h02000,
+    theta3: 18'h03000,
+    theta4: 18'h04000,
+    adapt: 1'b0,
+    band: 1'b0,
     lambda_n: 4'd6,
     freeze: 1'b0,
     loop_delay: 8'd4,
