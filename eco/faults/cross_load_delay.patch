deliberate test bug: preparation starts the cross load one cycle after its slot is written and the lanes are idle
diff -ruN a/rtl/psu_prep.sv b/rtl/psu_prep.sv
--- a/rtl/psu_prep.sv	2026-12-24 21:30:19.225764910 +0000
+++ b/rtl/psu_prep.sv	2026-12-24 21:30:19.388142206 +0000
@@ -549,13 +549,14 @@
   logic [1:0]   cross_tag_row;
   logic         cross_held;
   logic         cross_start;
+  logic         cross_ready;
   logic         exponent_pending;
   logic         exponent_tag;
   logic         exponent_loaded;
   logic [4:0]   exponent_c;
   logic         exponent_c_clk;
 
-  assign cross_start   = (cross_state == CROSS_WAIT) && (slots_written > slot) && lanes_idle;
+  assign cross_start   = (cross_state == CROSS_WAIT) && cross_ready;
   // The engine never waits: in a cycle in which it writes the macro of the
   // slot, the load's read waits, and the row count and the row tag follow
   // the reads that were made. The macro's enable, write enable and address
@@ -568,6 +569,10 @@
   assign cross_done    = (cross_state == CROSS_DONE);
 
   always_ff @(posedge clk) begin
+    cross_ready <= (cross_state == CROSS_WAIT) && (slots_written > slot) && lanes_idle;
+  end
+
+  always_ff @(posedge clk) begin
     if (!rst_n || batch_go) begin
       cross_state <= CROSS_IDLE;
     end else begin
