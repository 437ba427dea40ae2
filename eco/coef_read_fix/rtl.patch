--- a/rtl/carrier_decimator.sv
+++ b/rtl/carrier_decimator.sv
@@ -132,7 +132,11 @@
   logic       access_start;
 
   always_ff @(posedge clk_bb) begin
-    ack_q <= staged_ack;
+    if (coef_rst) begin
+      ack_q <= 1'b0;
+    end else begin
+      ack_q <= staged_ack;
+    end
   end
 
   // a new set waits until the core has adopted the last one
