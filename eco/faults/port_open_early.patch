deliberate test bug: the request port opens while the engine still writes error words of the last batch
--- a/rtl/psu_queue.sv
+++ b/rtl/psu_queue.sv
@@ -190,7 +190,7 @@
     if (!rst_n) begin
       request_ready <= 1'b0;
     end else begin
-      request_ready <= !request_ready && !request_waiting && !collected_next && !batch_active && banks_done;
+      request_ready <= !request_ready && !request_waiting && !collected_next && !batch_active;
     end
   end
 
