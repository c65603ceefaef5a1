// ============================================================================
// xcheck_tb.sv    Four-state check of the control outputs after reset
// ============================================================================

module xcheck_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import xcheck_level::*;

  localparam real CLK_PERIOD    = 1.111;
  localparam real PCLK_PERIOD   = 5.0;
  localparam int  RESET_CYCLES  = 6;
  localparam int  CORE_CYCLES   = 5000;
  localparam int  ACCESS_LIMIT  = 64;
  localparam int  FAILURE_LIMIT = 20;

  // Two synchroniser stages and the register that takes the reset
  localparam int  RESET_ACTED   = 3;

  // ==========================================================================
  // Random numbers
  // ==========================================================================

  int unsigned random_state;

  function automatic int unsigned random_next();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic bit random_percent(int percent);
    return (random_next() % 100) < percent;
  endfunction

  // ==========================================================================
  // Clocks
  // ==========================================================================

  logic clk  = 1'b0;
  logic pclk = 1'b0;
  real  pclk_phase;
  bit   started = 1'b0;

  initial begin
    wait (started);
    forever #(CLK_PERIOD / 2.0) clk = ~clk;
  end

  initial begin
    wait (started);
    #(pclk_phase);
    forever #(PCLK_PERIOD / 2.0) pclk = ~pclk;
  end

  // ==========================================================================
  // Design under test
  // ==========================================================================

  logic         rst_n;
  logic         presetn;
  logic         snd_valid;
  logic         snd_ready;
  logic [127:0] snd_data;
  logic [3:0]   snd_user;
  logic [5:0]   snd_antenna;
  logic         req_valid;
  logic         req_ready;
  logic [15:0]  req_data;
  logic         res_valid;
  logic         res_ready;
  logic [31:0]  res_data;
  logic [11:0]  apb_addr;
  logic         apb_sel;
  logic         apb_enable;
  logic         apb_write;
  logic [31:0]  apb_wdata;
  logic [31:0]  apb_rdata;
  logic         apb_ready;
  logic         apb_slverr;
  logic         irq;
  logic [SCAN_CHAINS-1:0] scan_in;
  logic [SCAN_CHAINS-1:0] scan_out;

  psu dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .pclk        (pclk),
    .presetn     (presetn),
    .snd_valid   (snd_valid),
    .snd_ready   (snd_ready),
    .snd_data    (snd_data),
    .snd_user    (snd_user),
    .snd_antenna (snd_antenna),
    .req_valid   (req_valid),
    .req_ready   (req_ready),
    .req_data    (req_data),
    .res_valid   (res_valid),
    .res_ready   (res_ready),
    .res_data    (res_data),
    .apb_addr    (apb_addr),
    .apb_sel     (apb_sel),
    .apb_enable  (apb_enable),
    .apb_write   (apb_write),
    .apb_wdata   (apb_wdata),
    .apb_rdata   (apb_rdata),
    .apb_ready   (apb_ready),
    .apb_slverr  (apb_slverr),
    .irq         (irq),
    .scan_en     (1'b0),
    .scan_mode   (1'b0),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // ==========================================================================
  // Unknown outputs
  // ==========================================================================

  int failures      = 0;
  int core_checked  = 0;
  int apb_checked   = 0;
  int results       = 0;
  int accesses      = 0;
  int id_reads      = 0;
  int beats         = 0;
  int requests      = 0;

  function automatic void expect_known(string name, logic [31:0] value, int cycle, string clock);
    if (!$isunknown(value)) begin
      return;
    end
    failures++;
    if (failures <= FAILURE_LIMIT) begin
      $error("XCHECK %s is %0b at %s cycle %0d (%0.3f ns)", name, value, clock, cycle, $realtime);
    end
  endfunction

  // Outputs change only at rising edges, so they are sampled at falling ones
  int clk_edges = 0;

  always @(posedge clk) begin
    clk_edges++;
  end

  always @(negedge clk) begin
    if (started && clk_edges >= RESET_ACTED) begin
      core_checked++;
      expect_known("snd_ready", snd_ready, clk_edges, "clk");
      expect_known("req_ready", req_ready, clk_edges, "clk");
      expect_known("res_valid", res_valid, clk_edges, "clk");
      if (res_valid === 1'b1) begin
        expect_known("res_data", res_data, clk_edges, "clk");
      end
    end
  end

  int pclk_edges = 0;

  always @(posedge pclk) begin
    pclk_edges++;
  end

  always @(negedge pclk) begin
    if (started && pclk_edges >= RESET_ACTED) begin
      apb_checked++;
      expect_known("apb_ready", apb_ready, pclk_edges, "pclk");
      expect_known("apb_slverr", apb_slverr, pclk_edges, "pclk");
      expect_known("irq", irq, pclk_edges, "pclk");
      if (apb_sel && apb_enable && !apb_write && apb_ready === 1'b1) begin
        expect_known("apb_rdata", apb_rdata, pclk_edges, "pclk");
      end
    end
  end

  // ==========================================================================
  // APB accesses
  // ==========================================================================

  // Release 1.1's ID unless +id gives the value of the RTL under test
  logic [31:0] id_value = 32'h5053_5501;

  task automatic apb_idle();
    apb_sel    = 1'b0;
    apb_enable = 1'b0;
    apb_write  = random_percent(50);
    apb_addr   = random_next();
    apb_wdata  = random_next();
  endtask

  task automatic apb_access(input bit write, input logic [11:0] addr, input logic [31:0] wdata);
    int waited = 0;

    apb_sel    = 1'b1;
    apb_enable = 1'b0;
    apb_write  = write;
    apb_addr   = addr;
    apb_wdata  = wdata;
    @(posedge pclk);
    #(0.2 * PCLK_PERIOD);
    apb_enable = 1'b1;
    do begin
      @(negedge pclk);
      waited++;
    end while (apb_ready !== 1'b1 && waited < ACCESS_LIMIT);
    if (apb_ready !== 1'b1) begin
      $error("XCHECK APB access to %h did not end", addr);
      failures++;
    end else if (!write && addr == 12'h000 && apb_rdata === id_value) begin
      id_reads++;
    end
    accesses++;
    @(posedge pclk);
    #(0.2 * PCLK_PERIOD);
    apb_idle();
  endtask

  task automatic apb_traffic();
    apb_access(1'b0, 12'h000, '0);
    apb_access(1'b1, 12'h010, 32'h1);
    apb_access(1'b1, 12'h004, random_next());
    apb_access(1'b1, 12'h008, random_next());
    apb_access(1'b0, 12'h004, '0);
    apb_access(1'b0, 12'h00C, '0);
    apb_access(1'b0, 12'h014, '0);
    apb_access(1'b1, 12'h100, random_next());
    apb_access(1'b0, 12'h100, '0);
    forever begin
      repeat (random_next() % 8) @(posedge pclk);
      #(0.2 * PCLK_PERIOD);
      case (random_next() % 6)
        0: apb_access(1'b0, 12'h000, '0);
        1: apb_access(1'b0, 12'h00C, '0);
        2: apb_access(1'b0, 12'h018, '0);
        3: apb_access(1'b1, 12'h00C, 32'h1);
        4: apb_access(1'b0, 12'h014, '0);
        default: apb_access(1'b1, 12'h008, random_next());
      endcase
    end
  endtask

  // ==========================================================================
  // Sounding, requests and results
  // ==========================================================================

  task automatic core_step();
    @(posedge clk);
    #(0.2 * CLK_PERIOD);
  endtask

  // The beat or request is taken at the rising edge after a falling edge
  // that saw ready high
  task automatic sound(input logic [3:0] user, input logic [5:0] antenna);
    snd_valid   = 1'b1;
    snd_user    = user;
    snd_antenna = antenna;
    snd_data    = {random_next(), random_next(), random_next(), random_next()};
    do @(negedge clk); while (snd_ready !== 1'b1);
    core_step();
    snd_valid = 1'b0;
    beats++;
  endtask

  task automatic request(input logic [3:0] user_u, input logic [3:0] user_v, input bit last);
    req_valid = 1'b1;
    req_data  = {random_next()} & 16'hFE00 | {7'd0, last, user_v, user_u};
    do @(negedge clk); while (req_ready !== 1'b1);
    core_step();
    req_valid = 1'b0;
    requests++;
  endtask

  task automatic core_traffic();
    for (int user = 0; user < 2; user++) begin
      for (int antenna = 0; antenna < 64; antenna++) begin
        sound(user, antenna);
        if (random_percent(20)) core_step();
      end
    end
    request(4'd0, 4'd1, 1'b0);
    request(4'd1, 4'd1, 1'b0);
    request(4'd2, 4'd3, 1'b0);
    request(4'd1, 4'd0, 1'b1);
  endtask

  always @(posedge clk) begin
    if (started && res_valid === 1'b1 && res_ready === 1'b1) begin
      results++;
    end
    #(0.2 * CLK_PERIOD);
    res_ready = random_percent(70);
  end

  // ==========================================================================
  // Sequence
  // ==========================================================================

  int unsigned seed = 1;

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("id=%h", id_value));
    random_state = 32'h9e37_79b9 ^ (seed * 32'h0101_0101);
    void'(random_next());
    // No pclk edge comes within 0.1 ns of the reset release
    pclk_phase = 0.1 + real'(random_next() % 1000) / 1000.0 * (PCLK_PERIOD / 2.0 - 0.2);

    // Known but random inputs at power-up, with both resets low
    rst_n       = 1'b0;
    presetn     = 1'b0;
    snd_valid   = random_percent(50);
    snd_data    = {random_next(), random_next(), random_next(), random_next()};
    snd_user    = random_next();
    snd_antenna = random_next();
    req_valid   = random_percent(50);
    req_data    = random_next();
    res_ready   = random_percent(50);
    apb_sel     = random_percent(50);
    apb_enable  = random_percent(50);
    apb_write   = random_percent(50);
    apb_addr    = random_next();
    apb_wdata   = random_next();
    scan_in     = random_next();
    started     = 1'b1;

    // Both resets together for the power-up minimum
    #(RESET_CYCLES * PCLK_PERIOD);
    rst_n     = 1'b1;
    presetn   = 1'b1;
    snd_valid = 1'b0;
    req_valid = 1'b0;
    apb_idle();

    fork
      apb_traffic();
      core_traffic();
    join_none

    while (clk_edges < CORE_CYCLES && !(results == 4 && accesses > 20)) begin
      @(posedge clk);
    end
    repeat (100) @(posedge clk);

    $write("XCHECK seed %0d: %0d clk and %0d pclk cycles, ", seed, core_checked, apb_checked);
    $display("%0d beats, %0d requests, %0d results, %0d APB accesses, %0d unknown",
             beats, requests, results, accesses, failures);
    if (results != 4 || id_reads == 0) begin
      $error("XCHECK the traffic did not complete: %0d of 4 results, %0d ID reads", results, id_reads);
      failures++;
    end
    if (failures == 0) begin
      $display("XCHECK PASS");
    end else begin
      $display("XCHECK FAIL");
    end
    $finish;
  end

endmodule
