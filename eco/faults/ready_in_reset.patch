deliberate test bug: snd_ready stays high until the core logic takes its reset
--- a/rtl/psu_ingest.sv
+++ b/rtl/psu_ingest.sv
@@ -48,7 +48,7 @@
   end
 
   // The port closes in the first cycle of reset, not one cycle later
-  assign snd_ready = port_open && rst_n;
+  assign snd_ready = port_open;
 
   // --------------------------------------------------------------------------
   // Input register
