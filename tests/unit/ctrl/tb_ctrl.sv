// ============================================================================
// tb_ctrl.sv    Unit bench of control, queue and APB registers
// ============================================================================

module tb_ctrl;

  localparam logic [11:0] ADDR_ID         = 12'h000;
  localparam logic [11:0] ADDR_CONFIG     = 12'h004;
  localparam logic [11:0] ADDR_NOISE      = 12'h008;
  localparam logic [11:0] ADDR_STATUS     = 12'h00C;
  localparam logic [11:0] ADDR_IRQ_ENABLE = 12'h010;
  localparam logic [11:0] ADDR_APB_STATUS = 12'h014;
  localparam logic [11:0] ADDR_CYCLES     = 12'h018;
  localparam logic [31:0] ID_VALUE        = 32'h5053_5501;
  localparam time         DRIVE           = 100ps;

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  logic clk;
  logic pclk;
  logic rst_n;
  logic presetn;
  logic scan_en;
  logic scan_mode;

  initial begin
    clk = 1'b0;
    forever begin
      #556ps clk = 1'b1;
      #555ps clk = 1'b0;
    end
  end

  // The pclk phase drifts against clk, so the crossings see every alignment
  initial begin
    pclk = 1'b0;
    #1703ps;
    forever begin
      #2500ps pclk = 1'b1;
      #2500ps pclk = 1'b0;
    end
  end

  logic core_rst_n;
  logic apb_rst_n;

  psu_reset_sync u_core_reset (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (core_rst_n)
  );

  psu_reset_sync u_apb_reset (
    .clk       (pclk),
    .rst_in_n  (presetn),
    .scan_mode (scan_mode),
    .rst_out_n (apb_rst_n)
  );

  // ==========================================================================
  // Design under test
  // ==========================================================================

  logic [11:0] apb_addr;
  logic        apb_sel;
  logic        apb_enable;
  logic        apb_write;
  logic [31:0] apb_wdata;
  logic [31:0] apb_rdata;
  logic        apb_ready;
  logic        apb_slverr;
  logic        irq;

  logic        cfg_req_toggle;
  logic        cfg_req_valid;
  logic        cfg_req_write;
  logic [11:0] cfg_req_addr;
  logic [31:0] cfg_req_wdata;
  logic        cfg_ack_toggle;
  logic        cfg_ack_dropped;
  logic [31:0] cfg_ack_rdata;
  logic        core_done;
  logic        core_in_reset;

  logic        batch_start;
  logic [6:0]  batch_pairs;
  logic        batch_active;
  logic        batch_end;
  logic        batch_go;
  logic [6:0]  pair_count;
  logic [15:0] sounded_now;
  logic [15:0] sounded;
  logic        ingest_idle;
  logic        sounding_clear;
  logic        banks_done;
  logic        results_done;
  logic        prune_en;
  logic [15:0] noise_level;

  logic        req_valid;
  logic        req_ready;
  logic [15:0] req_data;
  logic        res_valid;
  logic        res_ready;
  logic [31:0] res_data;

  logic        engine_req;
  logic        engine_we;
  logic [7:0]  engine_addr;
  logic [31:0] engine_wdata;
  logic        engine_grant;
  logic        prep_req;
  logic [7:0]  prep_addr;
  logic        prep_grant;
  logic        select_req;
  logic [7:0]  select_addr;
  logic [31:0] select_wdata;
  logic        select_grant;

  logic        queue_ce;
  logic        queue_we;
  logic [7:0]  queue_addr;
  logic [31:0] queue_wdata;
  logic [31:0] queue_rdata;

  psu_apb u_apb (
    .pclk            (pclk),
    .rst_n           (apb_rst_n),
    .scan_en         (scan_en),
    .apb_addr        (apb_addr),
    .apb_sel         (apb_sel),
    .apb_enable      (apb_enable),
    .apb_write       (apb_write),
    .apb_wdata       (apb_wdata),
    .apb_rdata       (apb_rdata),
    .apb_ready       (apb_ready),
    .apb_slverr      (apb_slverr),
    .irq             (irq),
    .cfg_req_toggle  (cfg_req_toggle),
    .cfg_req_valid   (cfg_req_valid),
    .cfg_req_write   (cfg_req_write),
    .cfg_req_addr    (cfg_req_addr),
    .cfg_req_wdata   (cfg_req_wdata),
    .cfg_ack_toggle  (cfg_ack_toggle),
    .cfg_ack_dropped (cfg_ack_dropped),
    .cfg_ack_rdata   (cfg_ack_rdata),
    .core_done       (core_done),
    .core_in_reset   (core_in_reset)
  );

  psu_ctrl u_ctrl (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .cfg_req_toggle  (cfg_req_toggle),
    .cfg_req_valid   (cfg_req_valid),
    .cfg_req_write   (cfg_req_write),
    .cfg_req_addr    (cfg_req_addr),
    .cfg_req_wdata   (cfg_req_wdata),
    .cfg_ack_toggle  (cfg_ack_toggle),
    .cfg_ack_dropped (cfg_ack_dropped),
    .cfg_ack_rdata   (cfg_ack_rdata),
    .core_done       (core_done),
    .core_in_reset   (core_in_reset),
    .batch_start     (batch_start),
    .batch_pairs     (batch_pairs),
    .batch_end       (batch_end),
    .batch_active    (batch_active),
    .ingest_idle     (ingest_idle),
    .sounded_now     (sounded_now),
    .sounding_clear  (sounding_clear),
    .batch_go        (batch_go),
    .pair_count      (pair_count),
    .sounded         (sounded),
    .banks_done      (banks_done),
    .results_done    (results_done),
    .prune_en        (prune_en),
    .noise_level     (noise_level)
  );

  psu_queue u_queue_port (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .req_valid    (req_valid),
    .req_ready    (req_ready),
    .req_data     (req_data),
    .res_valid    (res_valid),
    .res_ready    (res_ready),
    .res_data     (res_data),
    .engine_req   (engine_req),
    .engine_we    (engine_we),
    .engine_addr  (engine_addr),
    .engine_wdata (engine_wdata),
    .engine_grant (engine_grant),
    .prep_req     (prep_req),
    .prep_addr    (prep_addr),
    .prep_grant   (prep_grant),
    .select_req   (select_req),
    .select_addr  (select_addr),
    .select_wdata (select_wdata),
    .select_grant (select_grant),
    .mem_ce       (queue_ce),
    .mem_we       (queue_we),
    .mem_addr     (queue_addr),
    .mem_wdata    (queue_wdata),
    .mem_rdata    (queue_rdata),
    .batch_active (batch_active),
    .batch_start  (batch_start),
    .batch_pairs  (batch_pairs),
    .batch_end    (batch_end)
  );

  psu_sram_256x32 u_queue (
    .clk   (clk),
    .ce    (queue_ce),
    .we    (queue_we),
    .addr  (queue_addr),
    .wdata (queue_wdata),
    .rdata (queue_rdata)
  );

  // ==========================================================================
  // Error count and watchdog
  // ==========================================================================

  int errors;
  int checks;
  bit powered_up;

  // Nothing is checked before the resets have reached the logic
  function automatic void fail(string message);
    if (!powered_up) begin
      return;
    end

    errors++;
    $error("%0t ps: %s", $time, message);
  endfunction

  function automatic void expect_equal(string what, logic [31:0] seen, logic [31:0] wanted);
    checks++;
    if (seen !== wanted) begin
      fail($sformatf("%s: got 0x%08h, expected 0x%08h", what, seen, wanted));
    end
  endfunction

  initial begin
    #50ms;
    $fatal(1, "watchdog: the bench did not finish");
  end

  // ==========================================================================
  // Core cycle count and core-side monitors
  // ==========================================================================

  longint      core_cycle;
  int          core_accesses;
  int          core_seen;
  int          core_seen_in_reset;
  logic        seen_dropped;
  logic [31:0] seen_noise;

  always @(posedge clk) begin
    core_cycle <= core_cycle + 1;

    if (u_ctrl.request_seen) begin
      core_seen++;
      seen_dropped = !core_rst_n || !cfg_req_valid;
      seen_noise   = {16'd0, u_ctrl.config_noise};

      if (!core_rst_n) begin
        core_seen_in_reset++;
      end

      if (u_ctrl.access) begin
        core_accesses++;
      end
    end
  end

  // No control output is unknown once out of reset, in a four-state simulator
  always @(posedge clk) begin
    if (core_rst_n && $isunknown({req_ready, res_valid, res_data, batch_start, batch_pairs, batch_end,
                                  batch_active, batch_go, sounding_clear, pair_count, sounded, prune_en,
                                  noise_level, queue_ce, queue_we, queue_addr, engine_grant, prep_grant,
                                  select_grant, core_done, core_in_reset})) begin
      fail("unknown core-side output");
    end
  end

  always @(posedge pclk) begin
    if (apb_rst_n && $isunknown({apb_ready, apb_slverr, apb_rdata, irq, cfg_req_toggle, cfg_req_valid})) begin
      fail("unknown APB-side output");
    end
  end

  // APB flips with the valid bit set are the only transfers
  int apb_flips;

  always @(posedge pclk) begin
    if (u_apb.flip && apb_rst_n) begin
      apb_flips++;
    end
  end

  // ==========================================================================
  // APB master
  // ==========================================================================

  int apb_accesses;

  // Ready only ends an access phase, so a second pulse is caught here. The
  // master idles as presetn falls, two cycles before the slave sees it.
  logic [2:0] presetn_history;

  always @(posedge pclk) begin
    presetn_history <= {presetn_history[1:0], presetn};

    if (apb_ready && !(apb_sel && apb_enable) && presetn && (presetn_history == 3'b111)) begin
      fail("apb_ready outside an access phase");
    end

    if (!apb_rst_n && apb_ready) begin
      fail("apb_ready while the APB side is in reset");
    end
  end

  task automatic apb_idle();
    apb_sel    = 1'b0;
    apb_enable = 1'b0;
    apb_write  = 1'b0;
    apb_addr   = '0;
    apb_wdata  = '0;
  endtask

  // Called at a pclk edge; the next access may follow at once. Verilator
  // makes delayed assignments in initial blocks immediate, so the bench
  // drives every input a little after the clock edge instead.
  task automatic apb_access(input logic write, input logic [11:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata, output logic slverr);
    int waited;

    #DRIVE;
    apb_sel    = 1'b1;
    apb_enable = 1'b0;
    apb_write  = write;
    apb_addr   = addr;
    apb_wdata  = wdata;
    @(posedge pclk);
    #DRIVE;
    apb_enable = 1'b1;
    waited     = 0;

    do begin
      @(posedge pclk);
      waited++;

      if (waited > 40) begin
        fail($sformatf("APB access to 0x%03h not ended", addr));
        break;
      end
    end while (!apb_ready);

    apb_accesses++;
    rdata  = apb_rdata;
    slverr = apb_slverr;
    #DRIVE;
    apb_idle();
  endtask

  task automatic apb_read_expect(input logic [11:0] addr, input logic [31:0] wanted, input logic wanted_slverr);
    logic [31:0] rdata;
    logic        slverr;

    apb_access(1'b0, addr, '0, rdata, slverr);
    expect_equal($sformatf("read 0x%03h", addr), rdata, wanted);
    expect_equal($sformatf("slverr of read 0x%03h", addr), {31'd0, slverr}, {31'd0, wanted_slverr});
  endtask

  task automatic apb_read_masked(input logic [11:0] addr, input logic [31:0] wanted, input logic [31:0] mask);
    logic [31:0] rdata;

    apb_read(addr, rdata);
    expect_equal($sformatf("read 0x%03h under mask 0x%08h", addr, mask), rdata & mask, wanted & mask);
  endtask

  task automatic apb_write_expect(input logic [11:0] addr, input logic [31:0] wdata, input logic wanted_slverr);
    logic [31:0] rdata;
    logic        slverr;

    apb_access(1'b1, addr, wdata, rdata, slverr);
    expect_equal($sformatf("slverr of write 0x%03h", addr), {31'd0, slverr}, {31'd0, wanted_slverr});
  endtask

  task automatic apb_read(input logic [11:0] addr, output logic [31:0] rdata);
    logic slverr;

    apb_access(1'b0, addr, '0, rdata, slverr);

    if (slverr) begin
      fail($sformatf("unexpected slverr reading 0x%03h", addr));
    end
  endtask

  // ==========================================================================
  // Ingest model
  // ==========================================================================

  int   ingest_busy_cycles;
  int   ingest_wait;
  logic last_ingest_idle;

  initial begin
    ingest_idle = 1'b1;
    sounded_now = 16'hA5C3;
    banks_done  = 1'b0;
  end

  // A few beats still to be written at the batch start
  always @(posedge clk) begin
    if (batch_start) begin
      ingest_wait = ingest_busy_cycles;
    end

    if (ingest_wait > 0) begin
      ingest_idle <= 1'b0;
      ingest_wait--;
    end else begin
      ingest_idle <= 1'b1;
    end

    if (batch_go && !last_ingest_idle) begin
      fail("batch_go while a sounding beat was still to be written");
    end

    last_ingest_idle <= ingest_idle;

    if (batch_go !== sounding_clear) begin
      fail("sounding_clear not with batch_go");
    end
  end

  // ==========================================================================
  // Engine, preparation and select models
  // ==========================================================================

  logic [8:0]  sent_words [120];
  int          sent_count;
  int          engine_written;
  int          prep_done;
  int          select_written;
  logic [15:0] go_sounded;
  logic        go_prune;
  logic [15:0] go_noise;
  int          go_pairs;
  int          arbiter_spread;

  function automatic logic [31:0] result_word(int slot, logic [8:0] request, int pairs, logic [15:0] users);
    logic [3:0] user_u;
    logic [3:0] user_v;
    logic       error;

    user_u = request[3:0];
    user_v = request[7:4];
    error  = (user_u == user_v) || !users[user_u] || !users[user_v];

    if (error) begin
      return {slot == pairs - 1, 1'b1, user_v, user_u, 22'd0};
    end

    return {slot == pairs - 1, 1'b0, user_v, user_u, 12'(slot * 25 + 7), 5'(slot % 28), 5'((slot * 3) % 28)};
  endfunction

  task automatic engine_access(input logic write, input logic [7:0] addr, input logic [31:0] wdata,
                               output logic [31:0] rdata);
    #DRIVE;
    engine_req   = 1'b1;
    engine_we    = write;
    engine_addr  = addr;
    engine_wdata = wdata;

    do begin
      @(posedge clk);
    end while (!engine_grant);

    #DRIVE;
    engine_req = 1'b0;
    @(posedge clk);
    rdata = queue_rdata;
  endtask

  task automatic prep_access(input logic [7:0] addr, output logic [31:0] rdata);
    #DRIVE;
    prep_req  = 1'b1;
    prep_addr = addr;

    do begin
      @(posedge clk);
    end while (!prep_grant);

    #DRIVE;
    prep_req = 1'b0;
    @(posedge clk);
    rdata = queue_rdata;
  endtask

  task automatic select_write(input logic [7:0] addr, input logic [31:0] wdata);
    #DRIVE;
    select_req   = 1'b1;
    select_addr  = addr;
    select_wdata = wdata;

    do begin
      @(posedge clk);
    end while (!select_grant);

    #DRIVE;
    select_req = 1'b0;
  endtask

  task automatic engine_run();
    logic [31:0] word;

    for (int slot = 0; slot < go_pairs; slot++) begin
      repeat ($urandom_range(0, arbiter_spread)) @(posedge clk);
      engine_access(1'b0, 8'(slot), '0, word);
      expect_equal($sformatf("engine read of word %0d", slot), word, {23'd0, sent_words[slot]});
      repeat ($urandom_range(0, arbiter_spread)) @(posedge clk);
      engine_access(1'b1, 8'(slot), {17'd0, 1'b0, 5'(slot % 32), word[8:0]}, word);
      engine_written++;
    end
  endtask

  task automatic prep_run();
    logic [31:0] word;

    for (int slot = 0; slot < go_pairs; slot++) begin
      while (engine_written <= slot) begin
        @(posedge clk);
      end

      repeat ($urandom_range(0, arbiter_spread)) @(posedge clk);
      prep_access(8'(slot), word);
      expect_equal($sformatf("preparation read of word %0d", slot), word,
                   {17'd0, 1'b0, 5'(slot % 32), sent_words[slot]});
      prep_done++;
    end
  endtask

  task automatic select_run();
    for (int slot = 0; slot < go_pairs; slot++) begin
      while (prep_done <= slot) begin
        @(posedge clk);
      end

      repeat ($urandom_range(0, arbiter_spread)) @(posedge clk);
      select_write(8'(128 + slot), result_word(slot, sent_words[slot], go_pairs, go_sounded));
      select_written++;
    end

    #DRIVE;
    results_done = 1'b1;
    @(posedge clk);
    #DRIVE;
    results_done = 1'b0;
  endtask

  initial begin
    engine_req   = 1'b0;
    engine_we    = 1'b0;
    engine_addr  = '0;
    engine_wdata = '0;
    prep_req     = 1'b0;
    prep_addr    = '0;
    select_req   = 1'b0;
    select_addr  = '0;
    select_wdata = '0;
    results_done = 1'b0;
  end

  // The models start at batch_go and stop at a core reset
  initial begin
    forever begin
      @(posedge clk iff (batch_go && core_rst_n));
      go_sounded     = sounded;
      go_prune       = prune_en;
      go_noise       = noise_level;
      go_pairs       = int'(pair_count);
      engine_written = 0;
      prep_done      = 0;
      select_written = 0;

      fork
        begin
          fork
            engine_run();
            prep_run();
            select_run();
          join
        end
        begin
          @(posedge clk iff !core_rst_n);
        end
      join_any
      disable fork;

      #DRIVE;
      engine_req   = 1'b0;
      prep_req     = 1'b0;
      select_req   = 1'b0;
      results_done = 1'b0;
    end
  end

  // ==========================================================================
  // Scheduler model
  // ==========================================================================

  logic [31:0] expected_results [120];
  int          result_count;
  int          result_pairs;
  int          res_ready_percent;
  int          batch_starts;
  int          batch_ends;
  longint      start_cycle;
  longint      last_batch_cycles;

  initial begin
    req_valid         = 1'b0;
    req_data          = '0;
    res_ready         = 1'b0;
    res_ready_percent = 100;
  end

  always @(posedge clk) begin
    res_ready <= ($urandom_range(1, 100) <= res_ready_percent);
  end

  // Port rules
  logic        last_res_valid;
  logic        last_res_ready;
  logic [31:0] last_res_data;

  always @(posedge clk) begin
    last_res_valid <= res_valid;
    last_res_ready <= res_ready;
    last_res_data  <= res_data;

    if (req_ready && (batch_start || batch_active || !core_rst_n)) begin
      fail("req_ready high after the batch's last request or in reset");
    end

    if (res_valid && !core_rst_n) begin
      fail("res_valid high in reset");
    end

    if (core_rst_n && last_res_valid && !last_res_ready && (!res_valid || res_data !== last_res_data)) begin
      fail("result changed before it was accepted");
    end
  end

  // Results in order, and batch_end right after the last acceptance
  logic last_accepted;
  logic after_start;
  int   done_at_start;

  always @(posedge clk) begin
    if (!core_rst_n || !powered_up) begin
      result_count  = 0;
      last_accepted = 1'b0;
      after_start   = 1'b0;
    end else begin
      if (batch_end !== last_accepted) begin
        fail("batch_end not in the cycle after the last result was accepted");
      end

      if (batch_end) begin
        batch_ends++;
        last_batch_cycles = core_cycle - start_cycle;
      end

      if (after_start && core_done) begin
        fail("done not cleared by the batch start");
      end

      after_start = batch_start;

      if (batch_start && core_done) begin
        done_at_start++;
      end

      if (batch_start) begin
        batch_starts++;
        start_cycle  = core_cycle;
        result_pairs = sent_count;
        result_count = 0;
        expect_equal("batch_pairs", {25'd0, batch_pairs}, 32'(sent_count));

        for (int slot = 0; slot < sent_count; slot++) begin
          expected_results[slot] = result_word(slot, sent_words[slot], sent_count, 16'hA5C3);
        end
      end

      last_accepted = 1'b0;

      if (res_valid && res_ready) begin
        if (result_count >= result_pairs) begin
          fail("result beyond the batch");
        end else begin
          expect_equal($sformatf("result %0d", result_count), res_data, expected_results[result_count]);
        end

        result_count++;
        last_accepted = result_count == result_pairs;
      end
    end
  end

  // Sends one batch; the last request carries bit 8 unless the batch is full
  task automatic send_batch(int pairs, logic mark_last);
    logic [15:0] request;
    logic [3:0]  user_u;
    logic [3:0]  user_v;

    sent_count = 0;

    for (int index = 0; index < pairs; index++) begin
      user_u  = 4'($urandom_range(0, 15));
      user_v  = 4'($urandom_range(0, 15));
      request = {7'($urandom()), mark_last && (index == pairs - 1), user_v, user_u};

      repeat ($urandom_range(0, 2)) @(posedge clk);
      #DRIVE;
      req_valid = 1'b1;
      req_data  = request;

      do begin
        @(posedge clk);
      end while (!req_ready);

      sent_words[index] = request[8:0];
      sent_count++;
      #DRIVE;
      req_valid = 1'b0;
      req_data  = 16'($urandom());
    end
  endtask

  task automatic wait_batch_end(int limit);
    int waited;

    waited = 0;

    while (!batch_end && waited < limit) begin
      @(posedge clk);
      waited++;
    end

    if (!batch_end) begin
      fail("batch did not end");
    end

    @(posedge clk);
  endtask

  // ==========================================================================
  // Reset tasks
  // ==========================================================================

  task automatic core_reset_pulse(int cycles);
    @(posedge clk);
    #DRIVE;
    rst_n = 1'b0;
    repeat (cycles) @(posedge clk);
    #DRIVE;
    rst_n = 1'b1;
  endtask

  task automatic apb_reset_pulse(int cycles);
    @(posedge pclk);
    #DRIVE;
    presetn = 1'b0;
    apb_idle();
    repeat (cycles) @(posedge pclk);
    #DRIVE;
    presetn = 1'b1;
  endtask

  task automatic settle();
    repeat (12) @(posedge pclk);
  endtask

  // ==========================================================================
  // Tests
  // ==========================================================================

  task automatic test_registers();
    logic [11:0] unmapped [8];

    unmapped = '{12'h01C, 12'h020, 12'h002, 12'h005, 12'h104, 12'h80C, 12'h40C, 12'hFFC};

    apb_read_expect(ADDR_ID, ID_VALUE, 1'b0);
    apb_read_expect(ADDR_CONFIG, 32'd1, 1'b0);
    apb_read_expect(ADDR_NOISE, 32'd0, 1'b0);
    apb_read_expect(ADDR_STATUS, {16'hA5C3, 16'd0}, 1'b0);
    apb_read_expect(ADDR_IRQ_ENABLE, 32'd0, 1'b0);
    apb_read_expect(ADDR_APB_STATUS, 32'd0, 1'b0);
    apb_read_expect(ADDR_CYCLES, 32'd0, 1'b0);

    // Writes, unused bits ignored
    apb_write_expect(ADDR_CONFIG, 32'hFFFF_FFFE, 1'b0);
    apb_write_expect(ADDR_NOISE, 32'h1234_8765, 1'b0);
    apb_write_expect(ADDR_IRQ_ENABLE, 32'hFFFF_FFFF, 1'b0);
    apb_read_expect(ADDR_CONFIG, 32'd0, 1'b0);
    apb_read_expect(ADDR_NOISE, 32'h0000_8765, 1'b0);
    apb_read_expect(ADDR_IRQ_ENABLE, 32'd1, 1'b0);
    apb_write_expect(ADDR_CONFIG, 32'd1, 1'b0);
    apb_read_expect(ADDR_CONFIG, 32'd1, 1'b0);

    // Read-only registers ignore writes
    apb_write_expect(ADDR_ID, 32'd0, 1'b0);
    apb_write_expect(ADDR_CYCLES, 32'hFFFF_FFFF, 1'b0);
    apb_write_expect(ADDR_APB_STATUS, 32'd1, 1'b0);
    apb_read_expect(ADDR_ID, ID_VALUE, 1'b0);
    apb_read_expect(ADDR_CYCLES, 32'd0, 1'b0);
    apb_read_expect(ADDR_APB_STATUS, 32'd0, 1'b0);

    // Unmapped offsets end locally with slverr and read data zero
    foreach (unmapped[index]) begin
      apb_read_expect(unmapped[index], 32'd0, 1'b1);
      apb_write_expect(unmapped[index], 32'hFFFF_FFFF, 1'b1);
    end

    apb_read_expect(ADDR_CONFIG, 32'd1, 1'b0);

    // Back to back, no idle cycle between accesses
    for (int index = 0; index < 6; index++) begin
      apb_write_expect(ADDR_NOISE, 32'(index * 1111), 1'b0);
      apb_read_expect(ADDR_NOISE, 32'(index * 1111), 1'b0);
      apb_read_expect(ADDR_ID, ID_VALUE, 1'b0);
    end

    apb_write_expect(ADDR_NOISE, 32'd0, 1'b0);
    apb_write_expect(ADDR_IRQ_ENABLE, 32'd0, 1'b0);
  endtask

  task automatic run_batch(int pairs, logic mark_last, int spread, int ready_percent, int ingest_busy);
    arbiter_spread     = spread;
    res_ready_percent  = ready_percent;
    ingest_busy_cycles = ingest_busy;

    send_batch(pairs, mark_last);
    wait_batch_end(200000);
    expect_equal("results accepted", 32'(result_count), 32'(pairs));
    expect_equal("sounded at go", {16'd0, go_sounded}, 32'hA5C3);
  endtask

  task automatic test_batches();
    // Settings are copied at the batch start
    apb_write_expect(ADDR_NOISE, 32'h0000_F00D, 1'b0);
    apb_write_expect(ADDR_CONFIG, 32'd0, 1'b0);
    apb_write_expect(ADDR_IRQ_ENABLE, 32'd1, 1'b0);

    // Results wait at the port while the registers change
    fork
      run_batch(5, 1'b1, 3, 0, 3);
      begin
        @(posedge clk iff batch_go);
        @(posedge pclk);
        apb_write_expect(ADDR_NOISE, 32'h0000_0BAD, 1'b0);
        apb_write_expect(ADDR_CONFIG, 32'd1, 1'b0);
        apb_read_masked(ADDR_STATUS, {16'hA5C3, 16'd2}, 32'hFFFF_FFFE);
        res_ready_percent = 100;
      end
    join

    expect_equal("noise level of the batch", {16'd0, go_noise}, 32'h0000_F00D);
    expect_equal("prune enable of the batch", {31'd0, go_prune}, 32'd0);
    expect_equal("noise level held through the batch", {16'd0, noise_level}, 32'h0000_F00D);

    // Done, interrupt and cycle count
    settle();
    @(posedge pclk);
    apb_read_expect(ADDR_STATUS, {16'hA5C3, 16'd1}, 1'b0);
    expect_equal("irq with done", {31'd0, irq}, 32'd1);
    apb_read_expect(ADDR_CYCLES, 32'(last_batch_cycles), 1'b0);
    apb_write_expect(ADDR_STATUS, 32'd0, 1'b0);
    apb_read_expect(ADDR_STATUS, {16'hA5C3, 16'd1}, 1'b0);
    apb_write_expect(ADDR_STATUS, 32'd1, 1'b0);
    apb_read_expect(ADDR_STATUS, {16'hA5C3, 16'd0}, 1'b0);
    settle();
    expect_equal("irq after clear", {31'd0, irq}, 32'd0);

    // The next batch takes the new settings and its start clears done
    run_batch(1, 1'b1, 0, 100, 0);
    expect_equal("noise level of the next batch", {16'd0, go_noise}, 32'h0000_0BAD);
    expect_equal("prune enable of the next batch", {31'd0, go_prune}, 32'd1);

    fork
      run_batch(17, 1'b1, 2, 0, 7);
      begin
        @(posedge clk iff batch_start);
        @(posedge pclk);
        settle();
        apb_read_masked(ADDR_STATUS, {16'hA5C3, 16'd2}, 32'hFFFF_FFFE);
        res_ready_percent = 30;
      end
    join

    // Full batch without the last bit, all requesters at once, slow scheduler
    run_batch(120, 1'b0, 0, 100, 0);
    run_batch(120, 1'b1, 5, 10, 20);
    settle();
    @(posedge pclk);
    apb_read_expect(ADDR_CYCLES, 32'(last_batch_cycles), 1'b0);

    // Requests during a batch wait for its end
    fork
      run_batch(3, 1'b1, 30, 5, 0);
      begin
        @(posedge clk iff batch_start);
        #DRIVE;
        req_valid = 1'b1;
        req_data  = 16'h0021;

        while (!batch_end) begin
          @(posedge clk);

          if (req_ready) begin
            fail("request taken during a batch");
          end
        end

        #DRIVE;
        req_valid = 1'b0;
      end
    join

    apb_write_expect(ADDR_IRQ_ENABLE, 32'd0, 1'b0);
  endtask

  // A core reset in mid-collection and mid-batch, then short batches
  task automatic test_core_reset_queue();
    fork
      begin
        send_batch(60, 1'b1);
      end
      begin
        repeat (70) @(posedge clk);
        core_reset_pulse(4);
      end
    join_any
    disable fork;

    #DRIVE;
    req_valid = 1'b0;
    repeat (8) @(posedge clk);
    expect_equal("batch state after reset", {31'd0, batch_active}, 32'd0);
    run_batch(3, 1'b1, 1, 100, 0);

    fork
      send_batch(40, 1'b1);
    join
    fork
      begin
        @(posedge clk iff (select_written == 10));
        core_reset_pulse(5);
      end
    join
    repeat (8) @(posedge clk);
    expect_equal("batch ended by reset", {31'd0, batch_active}, 32'd0);
    expect_equal("done cleared by reset", {31'd0, core_done}, 32'd0);
    run_batch(4, 1'b1, 2, 60, 2);
    settle();
    @(posedge pclk);
    apb_read_expect(ADDR_CONFIG, 32'd1, 1'b0);
    apb_read_expect(ADDR_NOISE, 32'd0, 1'b0);
  endtask

  // Core reset alone at every point of a read; the response reflects what the core saw
  task automatic test_core_reset_sweep();
    logic [31:0] rdata;
    logic        slverr;
    int          dropped_count;
    int          normal_count;
    int          seen_before;

    dropped_count = 0;
    normal_count  = 0;

    for (int offset = 0; offset < 60; offset++) begin
      @(posedge pclk);
      apb_write_expect(ADDR_NOISE, 32'h0000_4321, 1'b0);
      seen_before = core_seen;

      fork
        apb_access(1'b0, ADDR_NOISE, '0, rdata, slverr);
        begin
          #(offset * 397ps);
          core_reset_pulse(4 + offset % 3);
        end
      join

      expect_equal("one request seen", 32'(core_seen - seen_before), 32'd1);

      if (seen_dropped) begin
        dropped_count++;
        expect_equal("slverr when seen in reset", {31'd0, slverr}, 32'd1);
        expect_equal("read data when seen in reset", rdata, 32'd0);
      end else begin
        normal_count++;
        expect_equal("slverr when served", {31'd0, slverr}, 32'd0);
        expect_equal("read data when served", rdata, seen_noise);
      end

      while (!core_rst_n) begin
        @(posedge clk);
      end

      settle();
      @(posedge pclk);
    end

    $display("core reset sweep: %0d dropped, %0d served", dropped_count, normal_count);

    if (dropped_count == 0 || normal_count == 0) begin
      fail($sformatf("core reset sweep missed an outcome: %0d dropped, %0d served", dropped_count, normal_count));
    end

    // In reset the core acknowledges with slverr
    @(posedge clk);
    #DRIVE;
    rst_n = 1'b0;
    repeat (6) @(posedge clk);
    @(posedge pclk);
    apb_read_expect(ADDR_NOISE, 32'd0, 1'b1);
    apb_write_expect(ADDR_NOISE, 32'd7, 1'b1);
    apb_read_expect(ADDR_ID, ID_VALUE, 1'b0);
    settle();
    @(posedge pclk);
    apb_read_expect(ADDR_APB_STATUS, 32'd1, 1'b0);
    @(posedge clk);
    #DRIVE;
    rst_n = 1'b1;
    settle();
    @(posedge pclk);
    apb_read_expect(ADDR_APB_STATUS, 32'd0, 1'b0);
    apb_read_expect(ADDR_NOISE, 32'd0, 1'b0);
  endtask

  // APB reset alone at every point of a write; no transfer is created or lost
  task automatic test_apb_reset_sweep();
    logic [31:0] rdata;
    logic        slverr;
    logic [31:0] value;
    int          completed;
    int          not_sent;
    int          flips_before;
    int          accesses_before;
    logic        sent;

    completed = 0;
    not_sent  = 0;

    // Negative offsets start the write whole cycles after presetn falls
    for (int offset = -3; offset < 48; offset++) begin
      @(posedge pclk);
      apb_write_expect(ADDR_NOISE, 32'h0000_1111, 1'b0);
      apb_write_expect(ADDR_IRQ_ENABLE, 32'd1, 1'b0);
      flips_before    = apb_flips;
      accesses_before = core_accesses;

      fork
        begin
          fork
            begin
              repeat ((offset < 0) ? -offset : 0) @(posedge pclk);
              apb_access(1'b1, ADDR_NOISE, 32'(16'h2000 + offset), rdata, slverr);
            end
            begin
              #(((offset > 0) ? offset : 0) * 613ps);
              wait (!apb_rst_n);
            end
          join_any
          disable fork;
        end
        begin
          #(((offset > 0) ? offset : 0) * 613ps);
          apb_reset_pulse(4 + (offset & 1));
        end
      join

      apb_idle();
      settle();
      expect_equal("core accesses equal APB transfers", 32'(core_accesses - accesses_before),
                   32'(apb_flips - flips_before));
      expect_equal("local registers cleared", {31'd0, u_apb.irq_enable}, 32'd0);
      sent = apb_flips != flips_before;
      @(posedge pclk);
      apb_read(ADDR_NOISE, value);

      if (sent) begin
        completed++;
        expect_equal("write flipped before the reset completes", value, 32'(16'h2000 + offset));
      end else begin
        not_sent++;
        expect_equal("write not sent leaves the register", value, 32'h0000_1111);
      end
    end

    $display("APB reset sweep: %0d completed, %0d not sent", completed, not_sent);

    if (completed == 0 || not_sent == 0) begin
      fail($sformatf("APB reset sweep missed an outcome: %0d completed, %0d not sent", completed, not_sent));
    end

    // An access in the first cycle after the reset ends
    @(posedge pclk);
    #DRIVE;
    presetn = 1'b0;
    repeat (4) @(posedge pclk);
    #DRIVE;
    presetn = 1'b1;
    apb_read_expect(ADDR_ID, ID_VALUE, 1'b0);
    @(posedge pclk);
    #DRIVE;
    presetn = 1'b0;
    repeat (4) @(posedge pclk);
    #DRIVE;
    presetn = 1'b1;
    apb_read_expect(ADDR_NOISE, 32'(16'h2000 + 47), 1'b0);
  endtask

  // Odd transfer count, core in reset, rst_n rises as presetn falls
  task automatic test_staggered_resets();
    logic [31:0] value;
    int          accesses_before;
    int          seen_before;
    int          in_reset_before;
    int          seen_in_reset;
    int          seen_after;

    seen_in_reset = 0;
    seen_after    = 0;

    for (int offset = -6; offset <= 30; offset += 2) begin
      @(posedge pclk);

      if (!cfg_req_toggle) begin
        apb_read(ADDR_NOISE, value);
      end

      expect_equal("odd transfer count", {31'd0, cfg_req_toggle}, 32'd1);
      @(posedge clk);
      #DRIVE;
      rst_n = 1'b0;
      repeat (6) @(posedge pclk);
      accesses_before = core_accesses;
      seen_before     = core_seen;
      in_reset_before = core_seen_in_reset;

      fork
        begin
          #(6000ps + offset * 700ps);
          #DRIVE;
          rst_n = 1'b1;
        end
        begin
          #6000ps;
          #DRIVE;
          presetn = 1'b0;
          repeat (4) @(posedge pclk);
          #DRIVE;
          presetn = 1'b1;
        end
      join

      settle();
      expect_equal("no access from the staggered resets", 32'(core_accesses - accesses_before), 32'd0);
      expect_equal("toggle clear seen once", 32'(core_seen - seen_before), 32'd1);

      if (core_seen_in_reset != in_reset_before) begin
        seen_in_reset++;
      end else begin
        seen_after++;
      end

      @(posedge pclk);
      apb_read_expect(ADDR_NOISE, 32'd0, 1'b0);
      apb_read_expect(ADDR_CONFIG, 32'd1, 1'b0);
    end

    $display("staggered resets: toggle clear seen %0d times in reset, %0d times after", seen_in_reset, seen_after);

    if (seen_in_reset == 0 || seen_after == 0) begin
      fail("staggered resets missed an order");
    end
  endtask

  // Both resets together clear everything
  task automatic test_both_resets();
    @(posedge pclk);
    apb_write_expect(ADDR_NOISE, 32'h0000_00AA, 1'b0);
    apb_write_expect(ADDR_IRQ_ENABLE, 32'd1, 1'b0);
    @(posedge pclk);
    #DRIVE;
    rst_n   = 1'b0;
    presetn = 1'b0;
    repeat (6) @(posedge pclk);
    #DRIVE;
    rst_n   = 1'b1;
    presetn = 1'b1;
    apb_read_expect(ADDR_IRQ_ENABLE, 32'd0, 1'b0);
    apb_read_expect(ADDR_NOISE, 32'd0, 1'b0);
    apb_read_expect(ADDR_CONFIG, 32'd1, 1'b0);
    apb_read_expect(ADDR_STATUS, {16'hA5C3, 16'd0}, 1'b0);
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    errors     = 0;
    checks     = 0;
    scan_en    = 1'b0;
    scan_mode  = 1'b0;
    rst_n      = 1'b0;
    presetn    = 1'b0;
    core_cycle = 0;
    apb_idle();

    // Power-up, both resets for six pclk cycles; checks start once the
    // synchronised resets have reached the logic from a random state
    $assertoff;
    repeat (6) @(posedge pclk);
    $asserton;
    powered_up = 1'b1;
    #DRIVE;
    rst_n   = 1'b1;
    presetn = 1'b1;

    $display("%0t ps: test_registers", $time);
    test_registers();
    $display("%0t ps: test_batches", $time);
    test_batches();
    $display("%0t ps: test_core_reset_queue", $time);
    test_core_reset_queue();
    $display("%0t ps: test_core_reset_sweep", $time);
    test_core_reset_sweep();
    $display("%0t ps: test_apb_reset_sweep", $time);
    test_apb_reset_sweep();
    $display("%0t ps: test_staggered_resets", $time);
    test_staggered_resets();
    $display("%0t ps: test_both_resets", $time);
    test_both_resets();

    repeat (4) @(posedge pclk);

    if (done_at_start == 0) begin
      fail("no batch started with done set");
    end

    if (errors == 0) begin
      $display("PASS tb_ctrl: %0d checks, %0d batches started, %0d ended, %0d APB accesses",
               checks, batch_starts, batch_ends, apb_accesses);
    end else begin
      $display("FAIL tb_ctrl: %0d errors in %0d checks", errors, checks);
    end

    $finish;
  end

endmodule
