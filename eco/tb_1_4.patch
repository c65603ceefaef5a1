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
@@ -455,6 +455,13 @@
   ready_mode_t   res_ready_mode    = READY_ALWAYS;
   int            res_ready_percent = 50;
 
+  // Streams held back until an event, then presented from the next cycle:
+  // the last result of a batch accepted, or the last queued beat accepted
+  // and req_gap_after_beats cycles more
+  bit            snd_after_batch     = 1'b0;
+  bit            req_after_batch     = 1'b0;
+  int            req_gap_after_beats = -1;
+
   // ==========================================================================
   // Core clock domain: batch tracking
   // ==========================================================================
@@ -481,6 +488,7 @@
   int            start_cycle        = 0;
   int            snd_low_until      = 0;
   int            idle_since         = 0;
+  int            engine_until       = 0;
   bit            active_req_failed  = 1'b0;
   bit            active_snd_failed  = 1'b0;
 
@@ -617,15 +625,18 @@
       fail($sformatf("port open while the core is in reset: snd_ready %b req_ready %b res_valid %b",
                      snd_ready, req_ready, res_valid), "port open in reset");
 
-    // Edges at which the reset acts: the gated outputs close with the logic's
-    // reset, the registered ones take their reset values one edge later, and
-    // both input ports open one edge after the logic leaves reset
-    if (core_low_run == 1 + reset_stages && (req_ready !== 1'b0 || res_valid !== 1'b0))
-      fail($sformatf("req_ready %b res_valid %b after %0d edges that sample rst_n low, expected 0",
-                     req_ready, res_valid, reset_stages), "core reset edge");
-    if (core_low_run == 2 + reset_stages && (snd_ready !== 1'b0 || res_data !== '0))
-      fail($sformatf("snd_ready %b res_data %h after %0d edges that sample rst_n low, expected 0",
-                     snd_ready, res_data, 1 + reset_stages), "core reset edge");
+    // Edges at which the reset acts: every port closes with the logic's
+    // reset, so that the edge at which the logic takes it accepts nothing,
+    // res_data takes its reset value one edge later, and both input ports
+    // open one edge after the logic leaves reset
+    if (core_low_run == 1 + reset_stages
+        && (snd_ready !== 1'b0 || req_ready !== 1'b0 || res_valid !== 1'b0))
+      fail({$sformatf("snd_ready %b req_ready %b res_valid %b", snd_ready, req_ready, res_valid),
+            $sformatf(" after %0d edges that sample rst_n low, expected 0", reset_stages)},
+           "core reset edge");
+    if (core_low_run == 2 + reset_stages && res_data !== '0)
+      fail($sformatf("res_data %h after %0d edges that sample rst_n low, expected 0",
+                     res_data, 1 + reset_stages), "core reset edge");
     if (core_low_run == 0 && core_high_run == 2 + reset_stages && core_last_low >= 1 + reset_stages
         && (snd_ready !== 1'b1 || req_ready !== 1'b1))
       fail($sformatf("snd_ready %b req_ready %b after %0d edges that sample rst_n high, expected 1",
@@ -646,6 +657,10 @@
     track_beat(int'(snd_user), int'(snd_antenna));
     beats_accepted++;
     last_beat_cycle = clk_cycle;
+    if (beat_queue.size() == 0 && req_gap_after_beats >= 0) begin
+      req_start_cycle     = clk_cycle + req_gap_after_beats;
+      req_gap_after_beats = -1;
+    end
   endtask
 
   task automatic monitor_requests();
@@ -728,6 +743,13 @@
     batch_pair_cycles[batches_started % MAX_BATCHES] = 0;
     batches_started++;
 
+    // The request port stays closed until the engine is off, and the engine
+    // walks every error slot at eight cycles each, so after a run of error
+    // slots it can end well after the last result. The bound takes the
+    // latest first block and the last slot's queue write.
+    engine_until = pending_cycle + FIRST_BLOCK_LIMIT + BLOCK_CYCLES * batch_blocks
+                 + ERROR_SLOT_CYCLES * (count - non_error) + ENGINE_TAIL_CYCLES;
+
     // The start has cleared the error bit, and no result is written while
     // the engine is still in the own phase
     batch_start_time  = $realtime;
@@ -760,7 +782,7 @@
       end
 
       default: begin
-        if (core_quiet() && clk_cycle > idle_since + 4) begin
+        if (core_quiet() && clk_cycle > idle_since + 4 && clk_cycle > engine_until) begin
           snd_idle_low_run = snd_ready === 1'b1 ? 0 : snd_idle_low_run + 1;
           req_idle_low_run = req_ready === 1'b1 ? 0 : req_idle_low_run + 1;
           if (snd_idle_low_run == 9)
@@ -821,6 +843,14 @@
       batches_done++;
       batch_state  = BATCH_IDLE;
       idle_since   = clk_cycle;
+      if (snd_after_batch) begin
+        snd_start_cycle = clk_cycle;
+        snd_after_batch = 1'b0;
+      end
+      if (req_after_batch) begin
+        req_start_cycle = clk_cycle;
+        req_after_batch = 1'b0;
+      end
     end
   endtask
 
@@ -878,6 +908,7 @@
       note("core reset ends the batch in flight");
     batch_state  = BATCH_IDLE;
     idle_since   = clk_cycle;
+    engine_until = 0;
     clear_sound_counts();
     noise_before_reset = noise_model;
     noise_model        = NOISE_RESET;
@@ -2643,6 +2674,302 @@
   endtask
 
   // ==========================================================================
+  // Run: sounding and a batch right after a batch of error slots
+  // ==========================================================================
+
+  localparam int TAIL_ERROR_SLOTS = 80;
+  localparam int TAIL_GAP_LAST    = 200;
+  localparam int TAIL_GAP_STEP    = 10;
+
+  // Pairs ((a k + b) mod 16, (c k + d) mod 16) that name no sounded user, so
+  // that every result is the error word of its own request
+  task automatic queue_unsounded_pairs(int pairs, int u_step, int u_base, int v_step, int v_base);
+    request_item_t item;
+    for (int k = 0; k < pairs; k++) begin
+      item.data   = {7'd0, k == pairs - 1, 4'((v_step * k + v_base) % USERS),
+                     4'((u_step * k + u_base) % USERS)};
+      item.result = error_result(item.data, k == pairs - 1);
+      item.gated  = 1'b0;
+      item.index  = -1;
+      request_queue.push_back(item);
+    end
+  endtask
+
+  function automatic string signed_text(int value);
+    return value < 0 ? $sformatf("%0d", value) : $sformatf("+%0d", value);
+  endfunction
+
+  // From power-up: a batch of error slots, then the case's users sounded from the
+  // cycle after the last error result is taken, and its requests `gap`
+  // cycles after the last beat
+  task automatic tail_sounding_point(int gap);
+    int requests;
+    int offers;
+    int beats;
+    int done_target;
+    int done_cycle;
+    int first_beat;
+
+    power_up();
+    apb_read_expect(ADDR_CONFIG, CONFIG_RESET);
+    apb_read_expect(ADDR_NOISE, NOISE_RESET);
+    apb_read_expect(ADDR_STATUS, 32'd0, 32'hffff_0003);
+
+    requests    = requests_accepted;
+    offers      = offers_compared;
+    beats       = beats_accepted;
+    done_target = batches_done + 2;
+    queue_unsounded_pairs(TAIL_ERROR_SLOTS, 1, 0, 7, 3);
+    wait_requests(requests + TAIL_ERROR_SLOTS, 2000, $sformatf("gap %0d error requests", gap));
+
+    req_start_cycle     = 32'h7fff_ffff;
+    snd_start_cycle     = 32'h7fff_ffff;
+    snd_after_batch     = 1'b1;
+    req_gap_after_beats = gap;
+    queue_beats(batch_beat_first[0], batch_beat_count[0]);
+    queue_requests(0, 1'b0);
+
+    wait_done(done_target - 1, 5000, $sformatf("gap %0d error batch", gap));
+    done_cycle = clk_cycle;
+    wait_beats(beats + 1, 100, $sformatf("gap %0d first beat", gap));
+    first_beat = clk_cycle;
+    wait_done(done_target, 10000, $sformatf("gap %0d sounded batch", gap));
+    snd_start_cycle = 0;
+    req_start_cycle = 0;
+
+    if (offers_compared - offers != batch_request_count[0])
+      fail($sformatf("gap %0d: %0d offer cycles checked for %0d results", gap,
+                     offers_compared - offers, batch_request_count[0]));
+    note({$sformatf("gap %0d: beats taken in cycles %0d to %0d after the last error result,", gap,
+                    first_beat - done_cycle, last_beat_cycle - done_cycle),
+          $sformatf(" last request %0d after the last beat at slot step %0d, last result %0d later",
+                    pending_cycle - last_beat_cycle,
+                    ((pending_cycle - slot_origin) % SLOT_STEPS + SLOT_STEPS) % SLOT_STEPS,
+                    batch_total_cycles[(batches_done - 1) % MAX_BATCHES])});
+  endtask
+
+  task automatic run_tail_sounding();
+    int points = 0;
+
+    load_case("tail_sounding");
+    res_ready_mode = READY_ALWAYS;
+    offers_checked = 1'b1;
+    for (int gap = 0; gap <= TAIL_GAP_LAST; gap += TAIL_GAP_STEP) begin
+      tail_sounding_point(gap);
+      points++;
+    end
+    note({$sformatf("tail_sounding: %0d gaps from 0 to %0d cycles,", points, TAIL_GAP_LAST),
+          $sformatf(" %0d results and %0d offer cycles checked", results_accepted, offers_compared)});
+  endtask
+
+  // ==========================================================================
+  // Run: a batch of error slots right after another
+  // ==========================================================================
+
+  task automatic run_tail_batch();
+    int done_cycle;
+    int first_request;
+
+    power_up();
+    res_ready_mode = READY_ALWAYS;
+
+    queue_unsounded_pairs(MAX_PAIRS, 1, 0, 7, 3);
+    wait_requests(MAX_PAIRS, 2000, "first batch requests");
+    req_start_cycle = 32'h7fff_ffff;
+    req_after_batch = 1'b1;
+    queue_unsounded_pairs(MAX_PAIRS, 5, 1, 3, 2);
+
+    wait_done(1, 5000, "first batch");
+    done_cycle = clk_cycle;
+    wait_requests(MAX_PAIRS + 1, 2000, "second batch's first request");
+    first_request = clk_cycle;
+    wait_requests(2 * MAX_PAIRS, 2000, "second batch requests");
+    note($sformatf("second batch: requests taken in cycles %0d to %0d after the first one's last result",
+                   first_request - done_cycle, last_request_cycle - done_cycle));
+    wait_done(2, 5000, "second batch");
+    req_start_cycle = 0;
+
+    if (results_accepted != 2 * MAX_PAIRS)
+      fail($sformatf("tail_batch: %0d results for %0d requests", results_accepted, 2 * MAX_PAIRS));
+    note($sformatf("tail_batch: two batches of %0d error slots, %0d results checked", MAX_PAIRS,
+                   results_accepted));
+  endtask
+
+  // ==========================================================================
+  // Run: clear of done around the write of a batch's only result
+  // ==========================================================================
+
+  localparam int CLEAR_SHIFT_FIRST = -5;
+  localparam int CLEAR_SHIFT_LAST  = 4;
+
+  real   clear_phases [4] = '{0.125, 0.375, 0.625, 0.875};
+  string clear_outcomes [int];
+
+  // User 0 sounded, then one request that names it twice. The case gives
+  // the cycle G in which the error result is written, and the clear of done
+  // is planned for cycle G + 1 + shift, with the toggle flipping at `phase`
+  // of a clk cycle. pclk is stretched once to put the setup phase there.
+  task automatic clear_done_point(int shift, real phase);
+    access_t     clear;
+    logic [31:0] status;
+    realtime     edge_time;
+    int          edge_cycle;
+    realtime     period;
+    int          step;
+    int          written;
+    int          target;
+    realtime     setup_time;
+    realtime     next_rise;
+    int          edges;
+    int          planned;
+    string       where;
+
+    queue_beats(batch_beat_first[0], batch_beat_count[0]);
+    wait_drained(2000, "user 0 sounding");
+    queue_requests(0, 1'b0);
+    wait_requests(requests_accepted + 1, 2000, "clear point request");
+    error_offers.delete();
+
+    step    = ((pending_cycle - slot_origin) % SLOT_STEPS + SLOT_STEPS) % SLOT_STEPS;
+    written = pending_cycle + int'(case_offers[SLOT_STEPS * batch_request_first[0] + step][15:0]) - 3;
+    target  = written + 1 + shift;
+
+    // The toggle flips two pclk edges after the setup phase starts, and the
+    // core acts in the second cycle after the clk edge that first samples it
+    @(posedge clk);
+    edge_time  = $realtime;
+    edge_cycle = clk_cycle;
+    @(posedge clk);
+    period     = $realtime - edge_time;
+    setup_time = edge_time + (target - 3 - edge_cycle + phase) * period - 2.0 * pclk_period;
+
+    @(negedge pclk);
+    #(0.1);
+    next_rise = $realtime - 0.1 + pclk_period / 2.0;
+    edges     = int'($floor((setup_time - next_rise) / pclk_period));
+    if (edges < 2)
+      fail($sformatf("bench: clear for G%s planned %0d pclk edges ahead", signed_text(target - written),
+                     edges));
+    pclk_stretch = setup_time - next_rise - edges * pclk_period;
+
+    clear = make_access(1'b1, ADDR_STATUS, 32'h0000_0001);
+    apb_access(clear, pclk_cycle + edges);
+    planned = edge_cycle + int'($floor((clear.start_time + 2.0 * pclk_period - edge_time) / period)) + 3;
+    where   = $sformatf("clear in G%s at %0.3f", signed_text(target - written), phase);
+    if (planned != target)
+      fail($sformatf("bench: %s: setup at %0.3f ns gives cycle %0d, planned %0d", where,
+                     clear.start_time, planned, target));
+    if (!clear.completed || clear.slverr)
+      fail($sformatf("%s: write completed %b slverr %b", where, clear.completed, clear.slverr));
+
+    wait_done(batches_started, 2000, "clear point batch");
+    if (error_offers.size() != 1 || error_offers[0] - 3 != written)
+      fail($sformatf("bench: %s: error result written in cycle %0d, planned %0d", where,
+                     error_offers.size() > 0 ? error_offers[0] - 3 - pending_cycle : -1,
+                     written - pending_cycle));
+
+    // Done without error would hide the batch's error
+    pclk_cycles(4);
+    apb_read_value(ADDR_STATUS, status);
+    note($sformatf("%s of a cycle: result written %0d cycles after the last request, STATUS %08h", where,
+                   written - pending_cycle, status));
+    if (!(status[2:0] inside {3'b101, 3'b000}) || status[15:3] != '0 || status[31:16] !== sounded_now())
+      fail($sformatf("STATUS %08h after a clear of done in cycle G%s, expected %04h0005 or %04h0000",
+                     status, signed_text(target - written), sounded_now(), sounded_now()));
+    if (!clear_outcomes.exists(target - written))
+      clear_outcomes[target - written] = "";
+    clear_outcomes[target - written] = {clear_outcomes[target - written], $sformatf(" %08h", status)};
+    done_state = status[0] ? DONE_HIGH : DONE_LOW;
+  endtask
+
+  task automatic run_clear_at_done();
+    int points = 0;
+
+    power_up();
+    load_case("clear_at_done");
+    res_ready_mode = READY_ALWAYS;
+    offers_checked = 1'b1;
+    for (int shift = CLEAR_SHIFT_FIRST; shift <= CLEAR_SHIFT_LAST; shift++)
+      foreach (clear_phases[i]) begin
+        clear_done_point(shift, clear_phases[i]);
+        points++;
+      end
+
+    for (int offset = CLEAR_SHIFT_FIRST + 1; offset <= CLEAR_SHIFT_LAST + 1; offset++)
+      if (clear_outcomes.exists(offset))
+        note($sformatf("clear in G%s: STATUS%s", signed_text(offset), clear_outcomes[offset]));
+    note({$sformatf("clear_at_done: %0d clears from G%s to G%s,", points, signed_text(CLEAR_SHIFT_FIRST + 1),
+                    signed_text(CLEAR_SHIFT_LAST + 1)),
+          $sformatf(" %0d results and %0d offer cycles checked", results_accepted, offers_compared)});
+  endtask
+
+  // ==========================================================================
+  // Run: core reset while beats press in
+  // ==========================================================================
+
+  // Each reset falls while one user's rows are offered back to back. The
+  // bench's reset edge checks judge every edge, and each reset prints
+  // snd_ready from the fall of rst_n to the edge that opens the port.
+  localparam int RESET_EDGE_POINTS = 6;
+  localparam int RESET_EDGE_BEATS   [RESET_EDGE_POINTS] = '{1, 2, 17, 40, 60, 30};
+  localparam int RESET_EDGE_LENGTHS [RESET_EDGE_POINTS] = '{4, 5, 4, 8, 4, 12};
+
+  int reset_edges_seen = 0;
+
+  task automatic reset_edge_point(int beats, int length);
+    logic [3:0] user;
+    string      seen;
+    bit         accepting;
+    int         base;
+
+    user = beat_user(case_beats[batch_beat_first[0]]);
+    base = beats_accepted;
+    for (int i = 0; i < batch_beat_count[0]; i++)
+      if (beat_user(case_beats[batch_beat_first[0] + i]) == user)
+        beat_queue.push_back(case_beats[batch_beat_first[0] + i]);
+    wait_beats(base + beats, 2000, "beats before the reset");
+    core_reset_pulse(1, length);
+
+    // The edge before the fall must take a beat
+    accepting = 1'b0;
+    while (rst_n !== 1'b0) begin
+      accepting = snd_valid === 1'b1 && snd_ready === 1'b1;
+      @(negedge clk);
+    end
+    if (!accepting || snd_valid !== 1'b1)
+      fail($sformatf("bench: reset after %0d beats: the port was not taking beats at the fall", beats));
+
+    seen = "";
+    repeat (length + 4) begin
+      seen = {seen, $sformatf(" %b", snd_ready)};
+      @(negedge clk);
+    end
+    reset_edges_seen += length + 4;
+    note($sformatf("reset of %0d edges after %0d beats: snd_ready from the fall%s", length, beats, seen));
+
+    snd_flush = 1'b1;
+    wait_core_running();
+  endtask
+
+  task automatic run_reset_edge();
+    power_up();
+    load_case("short");
+    res_ready_mode = READY_ALWAYS;
+    offers_checked = 1'b1;
+
+    foreach (RESET_EDGE_BEATS[i])
+      reset_edge_point(RESET_EDGE_BEATS[i], RESET_EDGE_LENGTHS[i]);
+
+    // The port takes a whole sounding again, and the batch uses it
+    run_batch(0);
+    pclk_cycles(10);
+    apb_read_expect(ADDR_STATUS, 32'h0000_0001, 32'h0000_0003);
+    note({$sformatf("%s: %0d resets with beats pressing in, snd_ready shown at %0d edges,", test_name,
+                    RESET_EDGE_POINTS, reset_edges_seen),
+          $sformatf(" then a batch of %0d results", batch_request_count[0])});
+  endtask
+
+  // ==========================================================================
   // Main sequence
   // ==========================================================================
 
@@ -2656,7 +2983,7 @@
       clk_period = 1.111;
     core_drive_delay = 0.7 * clk_period;
     apb_drive_delay  = 0.2 * pclk_period;
-    if (test_name == "scan_reset") begin
+    if (test_name inside {"scan_reset", "reset_edge_scan"}) begin
       scan_mode    = 1'b1;
       reset_stages = 0;
     end
@@ -2679,7 +3006,8 @@
 
     if (!(test_name inside {"workload", "prune", "random", "corners", "noise", "start", "core_reset",
                             "apb_reset", "min_reset", "crossing", "scan_reset", "many_errors",
-                            "gaps", "meetings"})) begin
+                            "gaps", "meetings", "tail_sounding", "tail_batch", "clear_at_done",
+                            "reset_edge", "reset_edge_scan"})) begin
       fail($sformatf("unknown run %s", test_name));
       finish_bench();
     end
@@ -2811,6 +3139,39 @@
       end_run();
     end
   end
+
+  initial begin : tail_sounding_run
+    wait (settings_ready);
+    if (test_name == "tail_sounding") begin
+      run_tail_sounding();
+      end_run();
+    end
+  end
+
+  initial begin : tail_batch_run
+    wait (settings_ready);
+    if (test_name == "tail_batch") begin
+      run_tail_batch();
+      end_run();
+    end
+  end
+
+  initial begin : clear_at_done_run
+    wait (settings_ready);
+    if (test_name == "clear_at_done") begin
+      run_clear_at_done();
+      end_run();
+    end
+  end
+
+  // Functional and scan mode share the run, which reads test_name
+  initial begin : reset_edge_run
+    wait (settings_ready);
+    if (test_name inside {"reset_edge", "reset_edge_scan"}) begin
+      run_reset_edge();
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
 
-  localparam logic [31:0] ID_VALUE        = 32'h5053_5503;
+  localparam logic [31:0] ID_VALUE        = 32'h5053_5504;
   localparam logic [31:0] CONFIG_RESET    = 32'h0000_0001;
   localparam logic [31:0] NOISE_RESET     = 32'h0000_0000;
 
@@ -31,6 +31,9 @@
   localparam int ANTENNAS           = 64;
   localparam int MAX_PAIRS          = 120;
   localparam int BLOCK_CYCLES       = 256;
+  localparam int ERROR_SLOT_CYCLES  = 8;
+  localparam int FIRST_BLOCK_LIMIT  = 22;
+  localparam int ENGINE_TAIL_CYCLES = 48;
   localparam int SLOT_STEPS         = 16;
 
   localparam int BATCH_CYCLES_LIMIT = 36000;
