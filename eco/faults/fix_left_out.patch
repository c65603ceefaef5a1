planted fault: the cross load reads in the cycle of an engine write of its macro, as in release 1.2
--- a/rtl/psu_prep.sv
+++ b/rtl/psu_prep.sv
@@ -562,7 +562,7 @@
   // keep the engine first, so the read term that reaches them is unchanged
   // wherever the engine writes.
   assign cross_held    = cross_we[slot[0]];
-  assign cross_rd_en   = (cross_state == CROSS_LOAD) && !cross_count[2] && !cross_held;
+  assign cross_rd_en   = (cross_state == CROSS_LOAD) && !cross_count[2];
   assign cross_rd_sel  = slot[0];
   assign cross_rd_addr = {slot[6:1], cross_count[1:0]};
   assign cross_done    = (cross_state == CROSS_DONE);
