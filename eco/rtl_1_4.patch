diff -ruN a/rtl/psu.sv b/rtl/psu.sv
--- a/rtl/psu.sv
+++ b/rtl/psu.sv
@@ -356,6 +356,7 @@
     .mem_wdata          (queue_wdata),
     .mem_rdata          (queue_rdata),
     .batch_active       (batch_active),
+    .banks_done         (banks_done),
     .batch_start        (batch_start),
     .batch_pairs        (batch_pairs),
     .batch_end          (batch_end)
diff -ruN a/rtl/psu_ctrl.sv b/rtl/psu_ctrl.sv
--- a/rtl/psu_ctrl.sv
+++ b/rtl/psu_ctrl.sv
@@ -146,14 +146,15 @@
 
   assign core_done = done;
 
-  // Error status, release 1.2: cleared as done is, but a result with its
-  // error bit in the cycle of a clear leaves it set
+  // Error status: cleared as done is, but a result with its error bit in
+  // the cycle of a clear leaves it set. Done is set a cycle after the last
+  // result's write, so no clear takes effect in the cycle that sets it.
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       error <= 1'b0;
     end else if (result_error) begin
       error <= 1'b1;
-    end else if (batch_start || done_clear) begin
+    end else if ((batch_start || done_clear) && !results_done) begin
       error <= 1'b0;
     end
   end
@@ -296,4 +297,7 @@
   error_kept : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
     result_error && (batch_start || done_clear) |=> error);
 
+  error_with_done : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
+    results_done && error |=> error);
+
 endmodule
diff -ruN a/rtl/psu_ingest.sv b/rtl/psu_ingest.sv
--- a/rtl/psu_ingest.sv
+++ b/rtl/psu_ingest.sv
@@ -30,6 +30,7 @@
 
   logic banks_done_q;
   logic banks_released;
+  logic port_open;
 
   // The engine holds banks_done high from one batch's last bank read until
   // the next batch_go, so a new batch starts with it still high. Only a rise
@@ -38,14 +39,17 @@
     if (!rst_n) begin
       banks_done_q   <= 1'b1;
       banks_released <= 1'b0;
-      snd_ready      <= 1'b0;
+      port_open      <= 1'b0;
     end else begin
       banks_done_q   <= banks_done;
       banks_released <= batch_active && (banks_released || (banks_done && !banks_done_q));
-      snd_ready      <= !batch_active || banks_released || (banks_done && !banks_done_q);
+      port_open      <= !batch_active || banks_released || (banks_done && !banks_done_q);
     end
   end
 
+  // The port closes in the first cycle of reset, not one cycle later
+  assign snd_ready = port_open && rst_n;
+
   // --------------------------------------------------------------------------
   // Input register
   // --------------------------------------------------------------------------
diff -ruN a/rtl/psu_queue.sv b/rtl/psu_queue.sv
--- a/rtl/psu_queue.sv
+++ b/rtl/psu_queue.sv
@@ -38,6 +38,7 @@
   input  logic [31:0] mem_rdata,
 
   input  logic        batch_active,
+  input  logic        banks_done,
   output logic        batch_start,
   output logic [6:0]  batch_pairs,
   output logic        batch_end
@@ -180,14 +181,17 @@
     end
   end
 
-  // Ready for one cycle, then low until the request taken is written
+  // Ready for one cycle, then low until the request taken is written. The
+  // engine can still be writing error words of the last batch after its
+  // last result has been accepted, so the port opens only once the engine
+  // has read the request of every slot, which banks_done marks.
   assign request_waiting = request_held && !request_grant;
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       request_ready <= 1'b0;
     end else begin
-      request_ready <= !request_ready && !request_waiting && !collected_next && !batch_active;
+      request_ready <= !request_ready && !request_waiting && !collected_next && !batch_active && banks_done;
     end
   end
 
@@ -282,6 +286,10 @@
   select_served : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
     !(select_waiting && $past(select_waiting, 1) && $past(select_waiting, 2) && $past(select_waiting, 3)));
 
+  // No request is written while the engine still has queue accesses
+  request_after_engine : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
+    request_grant |-> banks_done && !engine_req);
+
   // Select writes only results of the running batch
   select_in_batch : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
     select_grant |-> results_written < batch_pairs);
