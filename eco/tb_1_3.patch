diff -ruN a/tb/psu_tb.sv b/tb/psu_tb.sv
--- a/tb/psu_tb.sv
+++ b/tb/psu_tb.sv
@@ -232,9 +232,9 @@
 
   localparam string CASE_FILES [4] = '{"counts.hex", "beats.hex", "requests.hex", "results.hex"};
 
-  // The bench runs from the project's root on the derivative's copy. A copy
+  // The bench runs from the project's root on release 1.3's copy. A copy
   // of another release names its own case folder with +case_root.
-  string case_root = "build/r40/tests/cases/";
+  string case_root = "build/r13/tests/cases/";
 
   string       case_name = "";
   int          case_batches;
@@ -2545,6 +2545,36 @@
   endtask
 
   // ==========================================================================
+  // Run: cross loads that meet the engine's writes
+  // ==========================================================================
+
+  // Every batch of the case with res_ready high. The meetings move no port
+  // cycle, so every result is judged with its offer cycle, and a result left
+  // without one fails the run.
+  task automatic run_meetings();
+    int requests = 0;
+
+    power_up();
+    load_case("meetings");
+    res_ready_mode = READY_ALWAYS;
+    offers_checked = 1'b1;
+    apb_write_expect(ADDR_IRQ_ENABLE, 32'd1);
+
+    for (int b = 0; b < case_batches; b++) begin
+      run_batch(b);
+      requests += batch_request_count[b];
+    end
+    if (!case_timed || offers_compared != requests)
+      fail($sformatf("meetings: %0d offer cycles checked for %0d results", offers_compared,
+                     requests));
+
+    pclk_cycles(10);
+    apb_read_expect(ADDR_STATUS, 32'h0000_0001, 32'h0000_0003);
+    apb_write_expect(ADDR_STATUS, 32'h0000_0001);
+    pclk_cycles(10);
+  endtask
+
+  // ==========================================================================
   // Run: resets with the synchronisers bypassed
   // ==========================================================================
 
@@ -2649,7 +2679,7 @@
 
     if (!(test_name inside {"workload", "prune", "random", "corners", "noise", "start", "core_reset",
                             "apb_reset", "min_reset", "crossing", "scan_reset", "many_errors",
-                            "gaps"})) begin
+                            "gaps", "meetings"})) begin
       fail($sformatf("unknown run %s", test_name));
       finish_bench();
     end
@@ -2773,6 +2803,14 @@
       end_run();
     end
   end
+
+  initial begin : meetings_run
+    wait (settings_ready);
+    if (test_name == "meetings") begin
+      run_meetings();
+      end_run();
+    end
+  end
 
   initial begin
     wait (settings_ready);
diff -ruN a/tb/psu_tb_pkg.sv b/tb/psu_tb_pkg.sv
--- a/tb/psu_tb_pkg.sv
+++ b/tb/psu_tb_pkg.sv
@@ -19,7 +19,7 @@
   localparam logic [11:0] ADDR_APB_STATUS = 12'h014;
   localparam logic [11:0] ADDR_CYCLES     = 12'h018;
 
-  localparam logic [31:0] ID_VALUE        = 32'h5053_5502;
+  localparam logic [31:0] ID_VALUE        = 32'h5053_5503;
   localparam logic [31:0] CONFIG_RESET    = 32'h0000_0001;
   localparam logic [31:0] NOISE_RESET     = 32'h0000_0000;
 
