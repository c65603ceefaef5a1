// ============================================================================
// tb_gram.sv    Unit bench of the sounding ingest and Gram engine
// ============================================================================

`timescale 1ns / 1ps

module tb_gram;

  // --------------------------------------------------------------------------
  // Clock, reset, cycle count
  // --------------------------------------------------------------------------

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  int unsigned cycle = 0;

  always #0.5 clk = !clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // --------------------------------------------------------------------------
  // Units under test and memories
  // --------------------------------------------------------------------------

  logic              snd_valid = 1'b0;
  logic              snd_ready;
  logic [127:0]      snd_data = '0;
  logic [3:0]        snd_user = '0;
  logic [5:0]        snd_antenna = '0;

  logic              batch_active = 1'b0;
  logic              banks_done;
  logic              sounding_clear = 1'b0;
  logic [15:0]       sounded_now;
  logic              ingest_idle;
  logic              batch_go = 1'b0;
  logic [6:0]        pair_count = '0;
  logic [15:0]       sounded = '0;
  logic              own_done;
  logic [6:0]        slots_written;

  logic [3:0]        ingest_wr_en;
  logic [7:0]        ingest_wr_addr;
  logic [127:0]      ingest_wr_data;

  logic [3:0]        bank_ce;
  logic [3:0]        bank_we;
  logic [3:0][7:0]   bank_addr;
  logic [127:0]      bank_wdata;
  logic [3:0][127:0] bank_rdata;

  logic              own_ce;
  logic              own_we;
  logic [5:0]        own_addr;
  logic [255:0]      own_wdata;
  logic [255:0]      own_rdata;
  logic              own_rd_en = 1'b0;
  logic [5:0]        own_rd_addr = '0;

  logic [1:0]        cross_ce;
  logic [1:0]        cross_we;
  logic [1:0][7:0]   cross_addr;
  logic [127:0]      cross_wdata;
  logic [1:0][127:0] cross_rdata;
  logic              cross_rd_en = 1'b0;
  logic              cross_rd_sel = 1'b0;
  logic [7:0]        cross_rd_addr = '0;

  logic              engine_req;
  logic              engine_we;
  logic [7:0]        engine_addr;
  logic [31:0]       engine_wdata;
  logic              engine_grant;
  logic              prep_req = 1'b0;
  logic [7:0]        prep_addr = '0;
  logic              prep_grant;
  logic              port_req = 1'b0;
  logic [7:0]        port_addr = '0;
  logic [31:0]       port_wdata = '0;
  logic              port_grant;
  logic              queue_ce;
  logic              queue_we;
  logic [7:0]        queue_addr;
  logic [31:0]       queue_wdata;
  logic [31:0]       queue_rdata;

  psu_ingest u_ingest (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .snd_valid      (snd_valid),
    .snd_ready      (snd_ready),
    .snd_data       (snd_data),
    .snd_user       (snd_user),
    .snd_antenna    (snd_antenna),
    .batch_active   (batch_active),
    .banks_done     (banks_done),
    .sounding_clear (sounding_clear),
    .sounded_now    (sounded_now),
    .ingest_idle    (ingest_idle),
    .wr_en          (ingest_wr_en),
    .wr_addr        (ingest_wr_addr),
    .wr_data        (ingest_wr_data)
  );

  psu_gram u_gram (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .ingest_wr_en   (ingest_wr_en),
    .ingest_wr_addr (ingest_wr_addr),
    .ingest_wr_data (ingest_wr_data),
    .bank_ce        (bank_ce),
    .bank_we        (bank_we),
    .bank_addr      (bank_addr),
    .bank_wdata     (bank_wdata),
    .bank_rdata     (bank_rdata),
    .own_ce         (own_ce),
    .own_we         (own_we),
    .own_addr       (own_addr),
    .own_wdata      (own_wdata),
    .own_rd_en      (own_rd_en),
    .own_rd_addr    (own_rd_addr),
    .cross_ce       (cross_ce),
    .cross_we       (cross_we),
    .cross_addr     (cross_addr),
    .cross_wdata    (cross_wdata),
    .cross_rd_en    (cross_rd_en),
    .cross_rd_sel   (cross_rd_sel),
    .cross_rd_addr  (cross_rd_addr),
    .queue_req      (engine_req),
    .queue_we       (engine_we),
    .queue_addr     (engine_addr),
    .queue_wdata    (engine_wdata),
    .queue_grant    (engine_grant),
    .queue_rdata    (queue_rdata),
    .batch_go       (batch_go),
    .pair_count     (pair_count),
    .sounded        (sounded),
    .banks_done     (banks_done),
    .own_done       (own_done),
    .slots_written  (slots_written)
  );

  for (genvar b = 0; b < 4; b++) begin : g_bank
    psu_sram_256x128 u_bank (.clk(clk), .ce(bank_ce[b]), .we(bank_we[b]), .addr(bank_addr[b]), .wdata(bank_wdata), .rdata(bank_rdata[b]));
  end

  psu_sram_64x256 u_own (.clk(clk), .ce(own_ce), .we(own_we), .addr(own_addr), .wdata(own_wdata), .rdata(own_rdata));

  psu_sram_256x128 u_cross0 (.clk(clk), .ce(cross_ce[0]), .we(cross_we[0]), .addr(cross_addr[0]), .wdata(cross_wdata), .rdata(cross_rdata[0]));
  psu_sram_256x128 u_cross1 (.clk(clk), .ce(cross_ce[1]), .we(cross_we[1]), .addr(cross_addr[1]), .wdata(cross_wdata), .rdata(cross_rdata[1]));

  psu_sram_256x32 u_queue (.clk(clk), .ce(queue_ce), .we(queue_we), .addr(queue_addr), .wdata(queue_wdata), .rdata(queue_rdata));

  // --------------------------------------------------------------------------
  // Queue arbiter
  // --------------------------------------------------------------------------

  // Phase 0 to the engine, phase 1 to the preparation stand-in, the rest
  // and every unused phase to the request port
  logic [1:0] phase = 2'd0;

  always @(posedge clk) begin
    phase <= phase + 2'd1;
  end

  assign engine_grant = engine_req && (phase == 2'd0);
  assign prep_grant   = prep_req && (phase == 2'd1);
  assign port_grant   = port_req && !engine_grant && !prep_grant;
  assign queue_ce     = engine_grant || prep_grant || port_grant;
  assign queue_we     = engine_grant ? engine_we : port_grant;
  assign queue_addr   = engine_grant ? engine_addr : prep_grant ? prep_addr : port_addr;
  assign queue_wdata  = engine_grant ? engine_wdata : port_wdata;

  // --------------------------------------------------------------------------
  // Log and checks
  // --------------------------------------------------------------------------

  int log_file;
  int stim_file;
  int errors = 0;
  int seed = 1;

  always @(posedge clk) begin
    if (rst_n && snd_valid && snd_ready) begin
      $fdisplay(log_file, "A %0d %0d %0d %032h", cycle, snd_user, snd_antenna, snd_data);
    end
  end

  // A beat taken with batch_go would miss the sounded users of the batch
  always @(posedge clk) begin
    if (rst_n && batch_go && snd_valid && snd_ready) begin
      $error("beat accepted at batch_go");
      errors++;
    end
  end

  // Bank reads are neither writes nor late
  always @(posedge clk) begin
    if (rst_n && (bank_ce != 4'd0) && (bank_we == 4'd0)) begin
      if (banks_done) begin
        $error("bank read after banks_done");
        errors++;
      end
      if (bank_ce != 4'hF) begin
        $error("bank read on some banks only");
        errors++;
      end
    end
  end

  // Group reads start every 16 cycles while blocks run back to back (15
  // where an own block is followed by a cross block)
  int unsigned read_first = 0;
  int unsigned read_last = 0;
  int unsigned read_count = 0;
  int unsigned read_gaps = 0;
  logic        read_now;
  logic        read_prev = 1'b0;

  assign read_now = rst_n && (bank_ce == 4'hF) && (bank_we == 4'd0);

  always @(posedge clk) begin
    read_prev <= read_now;
    if (batch_go) begin
      read_count <= 0;
      read_gaps  <= 0;
    end else if (read_now && !read_prev) begin
      if (read_count == 0) begin
        read_first <= cycle;
      end else if ((cycle - read_last) > 16) begin
        read_gaps <= read_gaps + 1;
      end
      read_last  <= cycle;
      read_count <= read_count + 1;
    end
  end

  // --------------------------------------------------------------------------
  // Sounding source
  // --------------------------------------------------------------------------

  typedef struct packed {
    logic [3:0]   user;
    logic [5:0]   antenna;
    logic [127:0] data;
  } beat_t;

  beat_t beats[$];
  int    valid_percent = 70;
  logic  pause = 1'b0;

  always @(posedge clk) begin
    if (rst_n && snd_valid && snd_ready) begin
      void'(beats.pop_front());
    end
  end

  always @(negedge clk) begin
    if (beats.size() > 0 && !pause && ($urandom_range(99) < valid_percent)) begin
      snd_valid   <= 1'b1;
      snd_user    <= beats[0].user;
      snd_antenna <= beats[0].antenna;
      snd_data    <= beats[0].data;
    end else begin
      snd_valid <= 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Request port stand-in
  // --------------------------------------------------------------------------

  logic [31:0] requests[$];
  int          request_slot = 0;

  always @(posedge clk) begin
    if (port_grant) begin
      port_req <= 1'b0;
      void'(requests.pop_front());
      request_slot <= request_slot + 1;
    end else if (!port_req && requests.size() > 0) begin
      port_req   <= 1'b1;
      port_addr  <= 8'(request_slot);
      port_wdata <= requests[0];
    end
  end

  // --------------------------------------------------------------------------
  // Preparation stand-in
  // --------------------------------------------------------------------------

  // Reads each slot's queue word and cross words soon after it is counted,
  // and the own store at random once the own phase is over
  int       slot_seen = 0;
  int       slot_row = 0;
  logic     cross_pending = 1'b0;
  logic     queue_pending = 1'b0;
  logic     prep_capture = 1'b0;
  int       read_slot = 0;
  int       read_row = 0;
  logic     cross_capture = 1'b0;
  int       capture_slot = 0;
  int       capture_row = 0;
  int       own_reads = 0;

  always @(posedge clk) begin
    prep_capture <= prep_grant;
    cross_rd_en  <= 1'b0;
    own_rd_en    <= 1'b0;
    if (batch_go) begin
      slot_seen     <= 0;
      cross_pending <= 1'b0;
      queue_pending <= 1'b0;
    end else if (batch_active) begin
      if (!cross_pending && !queue_pending && !prep_req && slot_seen < int'(slots_written)) begin
        queue_pending <= 1'b1;
        prep_req      <= 1'b1;
        prep_addr     <= 8'(slot_seen);
      end
      if (prep_grant) begin
        prep_req <= 1'b0;
      end
      if (prep_capture) begin
        $fdisplay(log_file, "Q %0d %08h", slot_seen, queue_rdata);
        queue_pending <= 1'b0;
        cross_pending <= !queue_rdata[14];
        slot_row      <= 0;
        if (queue_rdata[14]) begin
          slot_seen <= slot_seen + 1;
        end
      end
      if (cross_pending) begin
        cross_rd_en   <= 1'b1;
        cross_rd_sel  <= slot_seen[0];
        cross_rd_addr <= {slot_seen[6:1], 2'(slot_row)};
        read_slot     <= slot_seen;
        read_row      <= slot_row;
        slot_row      <= slot_row + 1;
        if (slot_row == 3) begin
          cross_pending <= 1'b0;
          slot_seen     <= slot_seen + 1;
        end
      end else if (own_done && $urandom_range(9) == 0) begin
        own_rd_en   <= 1'b1;
        own_rd_addr <= 6'($urandom_range(63));
        own_reads   <= own_reads + 1;
      end
    end
  end

  // Read data is on the macro output in the cycle after the read
  always @(posedge clk) begin
    cross_capture <= cross_rd_en;
    capture_slot  <= read_slot;
    capture_row   <= read_row;
    if (cross_capture) begin
      $fdisplay(log_file, "X %0d %0d %032h", capture_slot, capture_row, cross_rdata[capture_slot % 2]);
    end
  end

  // --------------------------------------------------------------------------
  // Batch sequence
  // --------------------------------------------------------------------------

  task automatic run_batch(input int pairs, input int start_delay, input int edge_beat);
    int unsigned start_cycle;
    int unsigned go_cycle;
    int unsigned banks_cycle;
    int unsigned limit;

    while (requests.size() > 0 || port_req) begin
      @(posedge clk);
    end
    repeat (start_delay) @(posedge clk);

    // Two idle cycles, then a beat offered at the edge that closes the port
    if (edge_beat != 0) begin
      pause = 1'b1;
      repeat (2) @(posedge clk);
      pause = 1'b0;
    end

    @(negedge clk);
    batch_active = 1'b1;
    start_cycle  = cycle;
    while (!ingest_idle) begin
      @(negedge clk);
    end

    sounded        = sounded_now;
    pair_count     = 7'(pairs);
    batch_go       = 1'b1;
    sounding_clear = 1'b1;
    go_cycle       = cycle;
    $fdisplay(log_file, "G %0d %0d %04h %0d", start_cycle, go_cycle, sounded_now, pairs);
    @(negedge clk);
    batch_go       = 1'b0;
    sounding_clear = 1'b0;

    limit = cycle + 40000;
    banks_cycle = 0;
    while (!(own_done && banks_done && slots_written == 7'(pairs) && slot_seen == pairs && !engine_req)) begin
      if (banks_done && banks_cycle == 0) begin
        banks_cycle = cycle;
      end
      if (cycle > limit) begin
        $error("batch did not finish");
        errors++;
        break;
      end
      @(negedge clk);
    end
    repeat (40) @(negedge clk);

    $fdisplay(log_file, "E %0d %0d %0d %0d %0d", banks_cycle, read_first, read_last, read_count, read_gaps);
    for (int a = 0; a < 64; a++) begin
      $fdisplay(log_file, "O %0d %064h", a, u_own.u_macro.mem[a]);
    end
    for (int s = 0; s < pairs; s++) begin
      for (int r = 0; r < 4; r++) begin
        if (s % 2 == 0) begin
          $fdisplay(log_file, "C %0d %0d %032h", s, r, u_cross0.u_macro.mem[{s[6:1], 2'(r)}]);
        end else begin
          $fdisplay(log_file, "C %0d %0d %032h", s, r, u_cross1.u_macro.mem[{s[6:1], 2'(r)}]);
        end
      end
      $fdisplay(log_file, "W %0d %08h", s, u_queue.u_macro.mem[s]);
    end

    @(negedge clk);
    batch_active = 1'b0;
    request_slot = 0;
  endtask

  // --------------------------------------------------------------------------
  // Command file
  // --------------------------------------------------------------------------

  initial begin
    string       stim_name;
    string       log_name;
    string       command;
    int          user;
    int          antenna;
    logic [127:0] data;
    int          count;
    int          value;

    if (!$value$plusargs("stim=%s", stim_name)) begin
      $fatal(1, "no +stim file");
    end
    if (!$value$plusargs("log=%s", log_name)) begin
      $fatal(1, "no +log file");
    end
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    stim_file = $fopen(stim_name, "r");
    log_file  = $fopen(log_name, "w");
    if (stim_file == 0 || log_file == 0) begin
      $fatal(1, "cannot open the command or log file");
    end

    repeat (6) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;

    while ($fscanf(stim_file, "%s", command) == 1) begin
      case (command)
        "beat": begin
          void'($fscanf(stim_file, "%d %d %h", user, antenna, data));
          beats.push_back('{user: 4'(user), antenna: 6'(antenna), data: data});
        end
        "request": begin
          void'($fscanf(stim_file, "%h", value));
          requests.push_back(32'(value));
        end
        "valid": begin
          void'($fscanf(stim_file, "%d", valid_percent));
        end
        "wait": begin
          void'($fscanf(stim_file, "%d", count));
          repeat (count) @(negedge clk);
        end
        "drain": begin
          while (beats.size() > 0 || snd_valid) begin
            @(negedge clk);
          end
          repeat (4) @(negedge clk);
        end
        "batch": begin
          void'($fscanf(stim_file, "%d %d %d", count, value, user));
          run_batch(count, value, user);
        end
        default: begin
          $fatal(1, "unknown command %s", command);
        end
      endcase
    end

    $fdisplay(log_file, "D %0d %0d", errors, own_reads);
    $fclose(log_file);
    if (errors != 0) begin
      $fatal(1, "%0d errors", errors);
    end
    $finish;
  end

endmodule
