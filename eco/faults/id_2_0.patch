deliberate test bug: the ID register reads release 2.0's value, 0x50535502
diff -ru a/rtl/psu_apb.sv b/rtl/psu_apb.sv
--- a/rtl/psu_apb.sv
+++ b/rtl/psu_apb.sv
@@ -36,7 +36,7 @@
   localparam logic [11:0] ADDR_IRQ_ENABLE = 12'h010;
   localparam logic [11:0] ADDR_APB_STATUS = 12'h014;
   localparam logic [11:0] ADDR_CYCLES     = 12'h018;
-  localparam logic [31:0] ID_VALUE        = 32'h5053_5504;   // releases 1.4, 2.1, 3.1 and 4.1
+  localparam logic [31:0] ID_VALUE        = 32'h5053_5502;   // release 1.2
 
   typedef enum logic [1:0] {
     IDLE,
