diff -ruN a/tb/psu_tb.sv b/tb/psu_tb.sv
--- a/tb/psu_tb.sv
+++ b/tb/psu_tb.sv
@@ -232,9 +232,9 @@
 
   localparam string CASE_FILES [4] = '{"counts.hex", "beats.hex", "requests.hex", "results.hex"};
 
-  // The bench runs from the project's root on release 1.3's copy. A copy
+  // The bench runs from the project's root on release 1.4's copy. A copy
   // of another release names its own case folder with +case_root.
-  string case_root = "build/r13/tests/cases/";
+  string case_root = "build/r14/tests/cases/";
 
   string       case_name = "";
   int          case_batches;
diff -ruN a/tb/psu_tb_pkg.sv b/tb/psu_tb_pkg.sv
--- a/tb/psu_tb_pkg.sv
+++ b/tb/psu_tb_pkg.sv
@@ -19,7 +19,7 @@
   localparam logic [11:0] ADDR_APB_STATUS = 12'h014;
   localparam logic [11:0] ADDR_CYCLES     = 12'h018;
 
-  localparam logic [31:0] ID_VALUE        = 32'h5053_5503;
+  localparam logic [31:0] ID_VALUE        = 32'h5053_5504;
   localparam logic [31:0] CONFIG_RESET    = 32'h0000_0001;
   localparam logic [31:0] NOISE_RESET     = 32'h0000_0000;
 
