// ============================================================================
// search_tb.sv    Unit testbench of the search group
// ============================================================================

module search_tb;

  parameter  int LANES      = 4;
  localparam int MAX_PAIRS  = 120;
  localparam int TIMEOUT    = 400000;

  // --------------------------------------------------------------------------
  // Clock, reset and settings
  // --------------------------------------------------------------------------

  logic clk = 1'b0;
  logic rst_n;

  always #5 clk = ~clk;

  string vectors;
  int    slot_interval;
  int    own_delay;
  int    seed;

  initial begin
    if (!$value$plusargs("vectors=%s", vectors)) begin
      $fatal(1, "no +vectors=DIR given");
    end
    if (!$value$plusargs("interval=%d", slot_interval)) begin
      slot_interval = 256;
    end
    if (!$value$plusargs("own_delay=%d", own_delay)) begin
      own_delay = 40;
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
  end

  // --------------------------------------------------------------------------
  // Unit under test
  // --------------------------------------------------------------------------

  logic               batch_go;
  logic [6:0]         pair_count;
  logic [15:0]        sounded;
  logic               prune_en;
  logic [15:0]        noise_level;
  logic               own_done;
  logic [6:0]         slots_written;
  logic               results_done;
  logic               own_rd_en;
  logic [5:0]         own_rd_addr;
  logic [255:0]       own_rdata;
  logic               cross_rd_en;
  logic               cross_rd_sel;
  logic [7:0]         cross_rd_addr;
  logic [1:0][127:0]  cross_rdata;
  logic               prep_queue_req;
  logic [7:0]         prep_queue_addr;
  logic               prep_queue_grant;
  logic               select_queue_req;
  logic [7:0]         select_queue_addr;
  logic [31:0]        select_queue_wdata;
  logic               select_queue_grant;
  logic [31:0]        queue_rdata;

  psu_search #(
    .LANES (LANES)
  ) dut (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (1'b0),
    .batch_go           (batch_go),
    .pair_count         (pair_count),
    .sounded            (sounded),
    .prune_en           (prune_en),
    .noise_level        (noise_level),
    .own_done           (own_done),
    .slots_written      (slots_written),
    .results_done       (results_done),
    .own_rd_en          (own_rd_en),
    .own_rd_addr        (own_rd_addr),
    .own_rdata          (own_rdata),
    .cross_rd_en        (cross_rd_en),
    .cross_rd_sel       (cross_rd_sel),
    .cross_rd_addr      (cross_rd_addr),
    .cross_rdata        (cross_rdata),
    .prep_queue_req     (prep_queue_req),
    .prep_queue_addr    (prep_queue_addr),
    .prep_queue_grant   (prep_queue_grant),
    .select_queue_req   (select_queue_req),
    .select_queue_addr  (select_queue_addr),
    .select_queue_wdata (select_queue_wdata),
    .select_queue_grant (select_queue_grant),
    .queue_rdata        (queue_rdata)
  );

  // --------------------------------------------------------------------------
  // Memories
  // --------------------------------------------------------------------------

  // Read data that the unit may not use is filled with noise.
  logic [255:0] own_mem   [64];
  logic [127:0] cross_mem [2][256];
  logic [31:0]  queue_mem [256];

  function automatic logic [127:0] noise128();
    return {$urandom, $urandom, $urandom, $urandom};
  endfunction

  always @(posedge clk) begin
    own_rdata <= own_rd_en ? own_mem[own_rd_addr] : {noise128(), noise128()};
    for (int s = 0; s < 2; s++) begin
      if (cross_rd_en && (cross_rd_sel == 1'(s))) begin
        cross_rdata[s] <= cross_mem[s][cross_rd_addr];
      end else begin
        cross_rdata[s] <= noise128();
      end
    end
  end

  // --------------------------------------------------------------------------
  // Queue with a random grant delay
  // --------------------------------------------------------------------------

  int prep_wait;
  int select_wait;

  always @(posedge clk) begin
    if (!rst_n) begin
      prep_wait   <= -1;
      select_wait <= -1;
    end else begin
      if (prep_queue_grant || !prep_queue_req) begin
        prep_wait <= -1;
      end else if (prep_wait < 0) begin
        prep_wait <= $urandom_range(3, 0);
      end else if (prep_wait > 0) begin
        prep_wait <= prep_wait - 1;
      end
      if (select_queue_grant || !select_queue_req) begin
        select_wait <= -1;
      end else if (select_wait < 0) begin
        select_wait <= $urandom_range(3, 0);
      end else if (select_wait > 0) begin
        select_wait <= select_wait - 1;
      end
    end
  end

  // A grant is given in the cycle that the wait reaches zero; a new request
  // takes its first wait in the cycle it appears.
  logic prep_ready_now;
  logic select_ready_now;

  assign prep_ready_now     = prep_queue_req && (prep_wait == 0);
  assign select_ready_now   = select_queue_req && (select_wait == 0);
  assign prep_queue_grant   = prep_ready_now;
  assign select_queue_grant = select_ready_now && !prep_ready_now;

  always @(posedge clk) begin
    if (prep_queue_grant) begin
      queue_rdata <= queue_mem[prep_queue_addr];
    end else begin
      queue_rdata <= $urandom;
    end
    if (select_queue_grant) begin
      queue_mem[select_queue_addr] <= select_queue_wdata;
    end
  end

  // --------------------------------------------------------------------------
  // Batch sequence
  // --------------------------------------------------------------------------

  logic [31:0]  config_words [4];
  logic [255:0] own_image    [64];
  logic [127:0] cross_image  [4 * MAX_PAIRS];
  logic [31:0]  queue_image  [MAX_PAIRS];
  logic [31:0]  expected     [MAX_PAIRS];
  logic [31:0]  batch_total  [1];

  int errors;
  int results_seen;
  int done_pulses;
  int result_cycle [MAX_PAIRS];
  int cycle;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  task automatic load_batch(input int number);
    string stem;
    stem = $sformatf("%s/batch%0d", vectors, number);
    $readmemh({stem, "_config.hex"}, config_words);
    $readmemh({stem, "_own.hex"}, own_image);
    $readmemh({stem, "_cross.hex"}, cross_image);
    $readmemh({stem, "_queue.hex"}, queue_image);
    $readmemh({stem, "_results.hex"}, expected);
  endtask

  task automatic write_slot(input int k);
    for (int row = 0; row < 4; row++) begin
      if (!queue_image[k][14]) begin
        cross_mem[k % 2][{k[6:1], 2'(row)}] = cross_image[4 * k + row];
      end
    end
    queue_mem[k][14:9] = queue_image[k][14:9];
  endtask

  task automatic run_batch(input int number);
    int pairs;
    int start;
    int limit;

    load_batch(number);
    pairs = int'(config_words[0]);

    // Stale contents from an earlier batch are replaced by noise
    for (int a = 0; a < 64; a++) begin
      own_mem[a] = {noise128(), noise128()};
    end
    for (int s = 0; s < 2; s++) begin
      for (int a = 0; a < 256; a++) begin
        cross_mem[s][a] = noise128();
      end
    end
    for (int k = 0; k < 256; k++) begin
      queue_mem[k] = $urandom;
    end
    for (int k = 0; k < pairs; k++) begin
      queue_mem[k] = {17'd0, 6'b0, queue_image[k][8:0]};
      queue_mem[k][31:15] = $urandom;
    end

    @(posedge clk);
    pair_count   <= 7'(pairs);
    sounded      <= config_words[1][15:0];
    noise_level  <= config_words[2][15:0];
    prune_en     <= config_words[3][0];
    batch_go     <= 1'b1;
    results_seen  = 0;
    done_pulses   = 0;
    start         = cycle;
    @(posedge clk);
    batch_go      <= 1'b0;
    slots_written <= '0;
    own_done      <= 1'b0;

    repeat (own_delay) @(posedge clk);
    for (int a = 0; a < 64; a++) begin
      own_mem[a] = own_image[a];
    end
    own_done <= 1'b1;

    for (int k = 0; k < pairs; k++) begin
      repeat (slot_interval) @(posedge clk);
      write_slot(k);
      slots_written <= 7'(k + 1);
    end

    limit = cycle + 300 * pairs + 2000;
    while ((results_seen < pairs || done_pulses == 0) && cycle < limit) begin
      @(posedge clk);
    end
    repeat (20) @(posedge clk);

    if (results_seen != pairs) begin
      $error("batch %0d: %0d of %0d results", number, results_seen, pairs);
      errors++;
    end
    if (done_pulses != 1) begin
      $error("batch %0d: %0d results_done pulses", number, done_pulses);
      errors++;
    end
    report_cycles(number, pairs, start);
  endtask

  task automatic report_cycles(input int number, input int pairs, input int start);
    int longest;
    int total;
    longest = 0;
    total   = 0;
    for (int k = 1; k < pairs; k++) begin
      if (result_cycle[k] - result_cycle[k - 1] > longest) begin
        longest = result_cycle[k] - result_cycle[k - 1];
      end
    end
    if (pairs > 1) begin
      total = result_cycle[pairs - 1] - result_cycle[0];
      $display("batch %0d: %0d pairs, prune %0d, longest result interval %0d, mean %0d.%02d cycles",
               number, pairs, prune_en, longest, total / (pairs - 1),
               (100 * total / (pairs - 1)) % 100);
    end
  endtask

  // --------------------------------------------------------------------------
  // Result check
  // --------------------------------------------------------------------------

  logic last_write;

  always @(posedge clk) begin
    if (rst_n && select_queue_req && select_queue_grant) begin
      if (select_queue_addr != 8'(128 + results_seen)) begin
        $error("result written to word %0d, expected %0d", select_queue_addr, 128 + results_seen);
        errors++;
      end else if (select_queue_wdata !== expected[results_seen]) begin
        $error("slot %0d: result %08h, model %08h", results_seen, select_queue_wdata,
               expected[results_seen]);
        errors++;
      end
      result_cycle[results_seen] <= cycle;
      results_seen <= results_seen + 1;
    end
    last_write <= rst_n && select_queue_req && select_queue_grant && select_queue_wdata[31];
    if (results_done) begin
      done_pulses <= done_pulses + 1;
      if (!last_write) begin
        $error("results_done not in the cycle after the last result write");
        errors++;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Main sequence
  // --------------------------------------------------------------------------

  initial begin
    int count;

    errors        = 0;
    cycle         = 0;
    rst_n         = 1'b0;
    batch_go      = 1'b0;
    own_done      = 1'b0;
    slots_written = '0;
    pair_count    = '0;
    sounded       = '0;
    prune_en      = 1'b0;
    noise_level   = '0;
    repeat (5) @(posedge clk);
    rst_n <= 1'b1;
    repeat (3) @(posedge clk);

    $readmemh({vectors, "/batches.hex"}, batch_total);
    count = int'(batch_total[0]);
    if (count <= 0) begin
      $fatal(1, "no batches in %s", vectors);
    end
    for (int b = 0; b < count; b++) begin
      run_batch(b);
    end

    if (errors == 0) begin
      $display("PASS search unit: %0d batches", count);
    end else begin
      $display("FAIL search unit: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #(10 * TIMEOUT * 10);
    $fatal(1, "timeout");
  end

endmodule
