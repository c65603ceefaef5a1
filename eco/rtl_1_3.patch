diff -ruN a/rtl/psu.sv b/rtl/psu.sv
--- a/rtl/psu.sv
+++ b/rtl/psu.sv
@@ -312,6 +312,7 @@
     .cross_rd_sel       (cross_rd_sel),
     .cross_rd_addr      (cross_rd_addr),
     .cross_rdata        (cross_rdata),
+    .cross_we           (cross_we),
     .prep_queue_req     (prep_queue_req),
     .prep_queue_addr    (prep_queue_addr),
     .prep_queue_grant   (prep_queue_grant),
diff -ruN a/rtl/psu_apb.sv b/rtl/psu_apb.sv
--- a/rtl/psu_apb.sv
+++ b/rtl/psu_apb.sv
@@ -36,7 +36,7 @@
   localparam logic [11:0] ADDR_IRQ_ENABLE = 12'h010;
   localparam logic [11:0] ADDR_APB_STATUS = 12'h014;
   localparam logic [11:0] ADDR_CYCLES     = 12'h018;
-  localparam logic [31:0] ID_VALUE        = 32'h5053_5502;   // release 1.2
+  localparam logic [31:0] ID_VALUE        = 32'h5053_5503;   // release 1.3
 
   typedef enum logic [1:0] {
     IDLE,
diff -ruN a/rtl/psu_prep.sv b/rtl/psu_prep.sv
--- a/rtl/psu_prep.sv
+++ b/rtl/psu_prep.sv
@@ -24,6 +24,7 @@
   output logic                        cross_rd_sel,
   output logic [7:0]                  cross_rd_addr,
   input  logic [1:0][127:0]           cross_rdata,
+  input  logic [1:0]                  cross_we,
 
   output logic                        queue_req,
   output logic [7:0]                  queue_addr,
@@ -546,6 +547,7 @@
   logic [2:0]   cross_count;
   logic         cross_tag_valid;
   logic [1:0]   cross_tag_row;
+  logic         cross_held;
   logic         cross_start;
   logic         exponent_pending;
   logic         exponent_tag;
@@ -554,7 +556,13 @@
   logic         exponent_c_clk;
 
   assign cross_start   = (cross_state == CROSS_WAIT) && (slots_written > slot) && lanes_idle;
-  assign cross_rd_en   = (cross_state == CROSS_LOAD) && !cross_count[2];
+  // The engine never waits: in a cycle in which it writes the macro of the
+  // slot, the load's read waits, and the row count and the row tag follow
+  // the reads that were made. The macro's enable, write enable and address
+  // keep the engine first, so the read term that reaches them is unchanged
+  // wherever the engine writes.
+  assign cross_held    = cross_we[slot[0]];
+  assign cross_rd_en   = (cross_state == CROSS_LOAD) && !cross_count[2] && !cross_held;
   assign cross_rd_sel  = slot[0];
   assign cross_rd_addr = {slot[6:1], cross_count[1:0]};
   assign cross_done    = (cross_state == CROSS_DONE);
@@ -800,4 +808,16 @@
     else $error("cross block of slot %0d loaded with only %0d slots written",
                 slot, slots_written);
 
+  // Each row loaded comes from a read of its own word made in a cycle
+  // without an engine write, and the fourth read falls at most two cycles
+  // after the fourth step of the load (cycles L + 5 to L + 7 after the start
+  // in cycle L, Specification section 14.2)
+  a_cross_rows : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
+    cross_tag_valid |-> ($past(cross_rd_en) && !$past(cross_we[slot[0]])
+                         && ($past(cross_rd_addr) == {slot[6:1], cross_tag_row})
+                         && (!cross_count[2] || $past(cross_start, 5) || $past(cross_start, 6)
+                             || $past(cross_start, 7))))
+    else $error("cross row %0d of slot %0d loaded from no read of its own word in the load's window",
+                cross_tag_row, slot);
+
 endmodule
diff -ruN a/rtl/psu_search.sv b/rtl/psu_search.sv
--- a/rtl/psu_search.sv
+++ b/rtl/psu_search.sv
@@ -26,6 +26,7 @@
   output logic                cross_rd_sel,
   output logic [7:0]          cross_rd_addr,
   input  logic [1:0][127:0]   cross_rdata,
+  input  logic [1:0]          cross_we,
 
   output logic                prep_queue_req,
   output logic [7:0]          prep_queue_addr,
@@ -131,6 +132,7 @@
     .cross_rd_sel   (cross_rd_sel),
     .cross_rd_addr  (cross_rd_addr),
     .cross_rdata    (cross_rdata),
+    .cross_we       (cross_we),
     .queue_req      (prep_queue_req),
     .queue_addr     (prep_queue_addr),
     .queue_grant    (prep_queue_grant),
