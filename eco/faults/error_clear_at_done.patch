deliberate test bug: a clear of done in the cycle that sets it also clears the error
--- a/rtl/psu_ctrl.sv
+++ b/rtl/psu_ctrl.sv
@@ -154,7 +154,7 @@
       error <= 1'b0;
     end else if (result_error) begin
       error <= 1'b1;
-    end else if ((batch_start || done_clear) && !results_done) begin
+    end else if (batch_start || done_clear) begin
       error <= 1'b0;
     end
   end
