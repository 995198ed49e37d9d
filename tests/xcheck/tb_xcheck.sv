`timescale 1ns / 1ps

module tb;
  import bioko_pkg::*;

  // clk half period, 0.472 ns unless +period_ns gives another clk period
  realtime clk_half = 0.472ns;
  localparam realtime REG_CLK_HALF = 2.5ns;
  localparam realtime DRIVE_DELAY = 0.1ns;
  localparam int RESET_CYCLES = 16;
  localparam int REG_RESET_CYCLES = 4;
  // checks start at this rising edge after the reset's release, in its own clock
  localparam int CHECK_FROM = 1;
  localparam int RUN_CYCLES = 1500;
  localparam int CHUNKS = 24;
  localparam int MAX_BEATS = 4096;
  localparam int SIGNALS = 7;

  logic                   clk = 1'b0;
  logic                   reg_clk = 1'b0;
  logic                   rst_n;
  logic                   reg_rst_n;
  logic [127:0]           in_tdata = '0;
  logic [15:0]            in_tkeep = '0;
  logic                   in_tuser = 1'b0;
  logic                   in_tlast = 1'b0;
  logic                   in_tvalid = 1'b0;
  logic                   in_tready;
  logic [127:0]           rec_tdata;
  logic [15:0]            rec_tkeep;
  logic                   rec_tlast;
  logic                   rec_tvalid;
  logic                   rec_tready = 1'b0;
  logic [63:0]            sk_data;
  logic                   sk_valid;
  logic                   sk_ready = 1'b0;
  logic                   reg_req = 1'b0;
  logic                   reg_ack;
  logic                   reg_wr = 1'b0;
  logic [3:0]             reg_addr = '0;
  logic [31:0]            reg_wdata = '0;
  logic [31:0]            reg_rdata;
  logic                   pm_sleep_req = 1'b1;
  logic                   pm_sleep_ack;
  logic                   scan_mode = 1'b0;
  logic                   scan_en = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  logic [SCAN_CHAINS-1:0] scan_out;

  bioko_dce dut (
    .clk, .rst_n,
    .in_tdata, .in_tkeep, .in_tuser, .in_tlast, .in_tvalid, .in_tready,
    .rec_tdata, .rec_tkeep, .rec_tlast, .rec_tvalid, .rec_tready,
    .sk_data, .sk_valid, .sk_ready,
    .reg_clk, .reg_rst_n, .reg_req, .reg_ack, .reg_wr, .reg_addr, .reg_wdata, .reg_rdata,
    .pm_sleep_req, .pm_sleep_ack,
    .scan_mode, .scan_en, .scan_in, .scan_out
  );

  initial begin
    real period_ns;
    if ($value$plusargs("period_ns=%f", period_ns)) begin
      clk_half = period_ns / 2.0 * 1ns;
    end
    forever #(clk_half) clk = ~clk;
  end

  always #(REG_CLK_HALF) reg_clk = ~reg_clk;

  logic [159:0] stream [MAX_BEATS + 1];
  string names [SIGNALS] = '{"in_tready", "rec_tvalid", "rec_tlast", "sk_valid", "pm_sleep_ack",
                             "scan_out", "reg_ack"};
  longint first_unknown [SIGNALS];
  longint last_unknown [SIGNALS];
  int unknown_cycles [SIGNALS];
  longint known_from [SIGNALS];
  longint cycle = 0;
  longint reg_cycle = 0;
  longint release_cycle = -1;
  longint reg_release_cycle = -1;
  int errors = 0;
  int words_seen = 0;
  int records_seen = 0;
  int packets_seen = 0;
  int beats_taken = 0;
  bit awake = 1'b0;

  task automatic clk_cycles(input int count);
    repeat (count) @(posedge clk);
    #(DRIVE_DELAY);
  endtask

  task automatic reg_read(input logic [3:0] address, output logic [31:0] data);
    int waited;
    @(posedge reg_clk);
    #(DRIVE_DELAY);
    reg_addr = address;
    reg_req = 1'b1;
    waited = 0;
    do begin
      @(negedge reg_clk);
      waited++;
    end while (reg_ack !== 1'b1 && waited < 200);
    data = reg_rdata;
    if (reg_ack !== 1'b1) begin
      errors++;
      $error("register read of %0d not acknowledged", address);
    end
    @(posedge reg_clk);
    #(DRIVE_DELAY);
    reg_req = 1'b0;
    waited = 0;
    do begin
      @(negedge reg_clk);
      waited++;
    end while (reg_ack !== 1'b0 && waited < 200);
  endtask

  // unknown tracking per control output
  function automatic void track(input int index, input logic unknown, input longint at,
                                input longint from);
    if (unknown) begin
      known_from[index] = -1;
      if (from >= 0 && at >= from) begin
        if (unknown_cycles[index] == 0) first_unknown[index] = at - from + CHECK_FROM;
        last_unknown[index] = at - from + CHECK_FROM;
        unknown_cycles[index]++;
      end
    end else if (known_from[index] < 0) begin
      known_from[index] = at;
    end
  endfunction

  always @(negedge clk) begin
    longint from;
    cycle++;
    from = release_cycle < 0 ? -1 : release_cycle + CHECK_FROM;
    track(0, $isunknown(in_tready), cycle, from);
    track(1, $isunknown(rec_tvalid), cycle, from);
    track(2, $isunknown(rec_tlast), cycle, from);
    track(3, $isunknown(sk_valid), cycle, from);
    track(4, $isunknown(pm_sleep_ack), cycle, from);
    track(5, $isunknown(scan_out), cycle, from);
    if (from >= 0 && cycle >= from) begin
      if (sk_valid === 1'b1 && sk_ready === 1'b1) words_seen++;
      if (rec_tvalid === 1'b1 && rec_tready === 1'b1) begin
        records_seen++;
        if (rec_tlast === 1'b1) packets_seen++;
      end
      if (in_tvalid === 1'b1 && in_tready === 1'b1) beats_taken++;
    end
  end

  always @(negedge reg_clk) begin
    longint from;
    reg_cycle++;
    from = reg_release_cycle < 0 ? -1 : reg_release_cycle + CHECK_FROM;
    track(6, $isunknown(reg_ack), reg_cycle, from);
  end

  always @(posedge clk) begin
    #(DRIVE_DELAY);
    sk_ready <= ($urandom_range(0, 9) != 0);
    rec_tready <= ($urandom_range(0, 9) >= 2);
  end

  // traffic: the first chunks of the tiny case
  initial begin : driver
    int index;
    int chunks;
    string folder;
    if (!$value$plusargs("cases=%s", folder)) $fatal(1, "xcheck: +cases missing");
    $readmemh({folder, "/tiny.in.hex"}, stream);
    if (stream[0] == 0 || int'(stream[0]) > MAX_BEATS) $fatal(1, "xcheck: tiny case missing");
    wait (awake);
    index = 0;
    chunks = 0;
    while (chunks < CHUNKS && index < int'(stream[0])) begin
      in_tdata = stream[index + 1][127:0];
      in_tkeep = stream[index + 1][143:128];
      in_tlast = stream[index + 1][144];
      in_tuser = stream[index + 1][145];
      in_tvalid = 1'b1;
      @(negedge clk);
      while (in_tready !== 1'b1) @(negedge clk);
      @(posedge clk);
      #(DRIVE_DELAY);
      in_tvalid = 1'b0;
      if (in_tlast) chunks++;
      index++;
    end
  end

  initial begin : sequencer
    logic [31:0] data;
    int waited;
    for (int i = 0; i < SIGNALS; i++) begin
      unknown_cycles[i] = 0;
      known_from[i] = -1;
    end

    // resets at their minimum lengths, from an unknown start
    #1ps;
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    fork
      begin
        repeat (REG_RESET_CYCLES) @(posedge reg_clk);
        #(DRIVE_DELAY);
        reg_rst_n = 1'b1;
        reg_release_cycle = reg_cycle;
      end
      begin
        clk_cycles(RESET_CYCLES);
        rst_n = 1'b1;
        release_cycle = cycle;
      end
    join
    $display("cycle %0d: rst_n released after %0d cycles, reg_rst_n after %0d reg_clk cycles", cycle,
             RESET_CYCLES, REG_RESET_CYCLES);

    clk_cycles(8);
    reg_read(REG_ID, data);
    if (data !== ID_VALUE) begin
      errors++;
      $error("ID reads %h", data);
    end

    // wake-up handshake
    pm_sleep_req = 1'b0;
    waited = 0;
    while (pm_sleep_ack !== 1'b0 && waited < 200) begin
      clk_cycles(1);
      waited++;
    end
    if (pm_sleep_ack !== 1'b0) begin
      errors++;
      $error("pm_sleep_ack %b %0d cycles after pm_sleep_req fell", pm_sleep_ack, waited);
    end
    $display("cycle %0d: awake after %0d cycles", cycle, waited);
    awake = 1'b1;
    reg_read(REG_STATUS, data);

    while (cycle < release_cycle + RUN_CYCLES) clk_cycles(1);
    report();
    $finish;
  end

  task automatic report();
    for (int i = 0; i < SIGNALS; i++) begin
      if (unknown_cycles[i] != 0) begin
        errors++;
        $error("%s unknown in %0d cycles, first at cycle %0d and last at cycle %0d after release",
               names[i], unknown_cycles[i], first_unknown[i], last_unknown[i]);
      end else begin
        $display("%s: known from cycle %0d after release on, and steadily from cycle %0d", names[i],
                 CHECK_FROM, known_from[i] - (i == 6 ? reg_release_cycle : release_cycle));
      end
    end
    if (packets_seen < 2 || words_seen < 10 || beats_taken < 20) begin
      errors++;
      $error("too little traffic: %0d beats, %0d sketch words, %0d packets", beats_taken,
             words_seen, packets_seen);
    end
    $display("xcheck: %0d cycles after release; %0d beats, %0d sketch words, %0d record beats, %0d packets",
             cycle - release_cycle, beats_taken, words_seen, records_seen, packets_seen);
    if (errors == 0) $display("xcheck: PASS");
    else $display("xcheck: FAIL, %0d errors", errors);
  endtask

endmodule
