deliberate test bug: the clear of STATUS wins over an error result written in the same cycle
--- a/rtl/psu_ctrl.sv	2026-12-23 22:40:36.202965383 +0000
+++ b/rtl/psu_ctrl.sv	2026-12-23 22:40:36.369742624 +0000
@@ -151,10 +151,10 @@
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       error <= 1'b0;
-    end else if (result_error) begin
-      error <= 1'b1;
     end else if (batch_start || done_clear) begin
       error <= 1'b0;
+    end else if (result_error) begin
+      error <= 1'b1;
     end
   end
 
