`timescale 1ns / 1ps

module tb;
  import bioko_pkg::*;

  // clk half period, 0.472 ns unless +period_ns gives another clk period
  realtime clk_half = 0.472ns;
  localparam realtime REG_CLK_HALF = 2.5ns;
  localparam realtime DRIVE_DELAY = 0.1ns;
  localparam int RESET_CYCLES = 16;
  localparam int REG_RESET_CYCLES = 4;
  localparam int MAX_BEATS = 16384;
  localparam int MAX_WORDS = 4096;
  localparam int MAX_RECORDS = 16384;
  localparam int MAX_CHUNKS = 64;
  localparam int HANDSHAKE_TIMEOUT = 20000;
  localparam int RUN_TIMEOUT = 50000;
  // a chunk that starts this soon after pm_sleep_req changes is not modelled,
  // since the request passes a synchronizer
  localparam int REQUEST_WINDOW = 12;

  logic                   clk = 1'b0;
  logic                   reg_clk = 1'b0;
  logic                   rst_n = 1'b0;
  logic                   reg_rst_n = 1'b0;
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

`ifdef POWER_CYCLE_LIST
  // hierarchy listing run: the hooks are written from its VCD
  localparam int FORCED_COUNT = 0;
  localparam int CHECKED_COUNT = 0;
  task automatic partition_power_off();
  endtask
  task automatic partition_power_on();
  endtask
  function automatic int always_on_unknown();
    return 0;
  endfunction
`else
  `include "power_hooks.svh"
`endif

  initial begin
    real period_ns;
    if ($value$plusargs("period_ns=%f", period_ns)) begin
      clk_half = period_ns / 2.0 * 1ns;
    end
    forever #(clk_half) clk = ~clk;
  end

  always #(REG_CLK_HALF) reg_clk = ~reg_clk;

  // run data
  logic [159:0] stream [MAX_BEATS + 1];
  logic [63:0]  sketch [MAX_WORDS + 1];
  logic [159:0] records [MAX_RECORDS + 1];
  logic [31:0]  plan [5];
  int beat_count;
  int word_count;
  int record_count;
  int sleep_beat;
  int reset_chunk;
  int wake_beat;
  int chunk_count;
  int packet_start [MAX_CHUNKS][2];
  int packet_length [MAX_CHUNKS][2];

  // state seen by the monitors
  longint cycle = 0;
  bit started = 1'b0;
  bit powered = 1'b1;
  bit isolated_window = 1'b1;
  bit aligned = 1'b0;
  longint request_changed = -1000;
  int errors = 0;
  int words_seen = 0;
  int beats_taken = 0;
  int chunk = -1;
  bit chunk_reference [MAX_CHUNKS];
  bit chunk_buffered [MAX_CHUNKS];
  logic [159:0] expected [$];
  int packets_expected = 0;
  int paired_after_wake = 0;
  int lone_after_wake = 0;
  int records_seen = 0;
  int records_after_wake = 0;
  int unknown_cycles = 0;
  longint off_cycles = 0;
  int beats_sent = 0;
  bit wake_done = 1'b0;
  bit reset_done = 1'b0;
  bit first_beat = 1'b1;
  bit in_reset_first = 1'b1;
  int word_chunk [MAX_WORDS + 1];

  task automatic fail(input string message);
    errors++;
    $error("cycle %0d: %s", cycle, message);
    if (errors > 20) begin
      $display("power_cycle: too many errors, stopping");
      $finish;
    end
  endtask

  task automatic clk_cycles(input int count);
    repeat (count) @(posedge clk);
    #(DRIVE_DELAY);
  endtask

  // register port host
  task automatic reg_read(input logic [3:0] address, output logic [31:0] data);
    int waited;
    @(posedge reg_clk);
    #(DRIVE_DELAY);
    reg_wr = 1'b0;
    reg_addr = address;
    reg_req = 1'b1;
    waited = 0;
    do begin
      @(negedge reg_clk);
      waited++;
    end while (reg_ack !== 1'b1 && waited < 200);
    if (reg_ack !== 1'b1) fail($sformatf("register read of %0d not acknowledged", address));
    data = reg_rdata;
    @(posedge reg_clk);
    #(DRIVE_DELAY);
    reg_req = 1'b0;
    waited = 0;
    do begin
      @(negedge reg_clk);
      waited++;
    end while (reg_ack !== 1'b0 && waited < 200);
    if (reg_ack !== 1'b0) fail("reg_ack stays high after reg_req falls");
  endtask

  task automatic expect_register(input logic [3:0] address, input logic [31:0] mask,
                                 input logic [31:0] value, input string what);
    logic [31:0] data;
    reg_read(address, data);
    if ((data & mask) !== value) begin
      fail($sformatf("%s: register %0d reads %h, expected %h under mask %h", what, address, data,
                     value, mask));
    end
  endtask

  task automatic wait_ack(input logic value, input string what);
    int waited = 0;
    while (pm_sleep_ack !== value && waited < HANDSHAKE_TIMEOUT) begin
      clk_cycles(1);
      waited++;
    end
    if (pm_sleep_ack !== value) begin
      fail($sformatf("%s: pm_sleep_ack not %b after %0d cycles", what, value, waited));
      $finish;
    end
  endtask

  // ready stalls, seeded
  always @(posedge clk) begin
    #(DRIVE_DELAY);
    sk_ready <= ($urandom_range(0, 9) != 0);
    rec_tready <= ($urandom_range(0, 9) >= 2);
  end

  // ingest driver
  // beats are offered back to back; rst_n is pulsed at the plan's chunk boundary
  initial begin : driver
    int chunk_sent;
    wait (started);
    chunk_sent = 0;
    while (beats_sent < beat_count) begin
      if (chunk_sent == reset_chunk && !reset_done) pulse_reset();
      in_tdata = stream[beats_sent + 1][127:0];
      in_tkeep = stream[beats_sent + 1][143:128];
      in_tlast = stream[beats_sent + 1][144];
      in_tuser = stream[beats_sent + 1][145];
      in_tvalid = 1'b1;
      @(negedge clk);
      while (in_tready !== 1'b1) begin
        @(negedge clk);
      end
      @(posedge clk);
      #(DRIVE_DELAY);
      in_tvalid = 1'b0;
      if (in_tlast) chunk_sent++;
      beats_sent++;
    end
  end

  // rst_n while VDD_DE is off, after the sketch port has drained
  task automatic pulse_reset();
    int waited = 0;
    while ((powered || words_seen < expected_words_before()) && waited < HANDSHAKE_TIMEOUT) begin
      clk_cycles(1);
      waited++;
    end
    if (powered) fail("rst_n point reached with VDD_DE still on");
    if (words_seen < expected_words_before()) fail("sketch port did not drain before rst_n");
    $display("cycle %0d: rst_n pulsed for %0d cycles with VDD_DE off", cycle, RESET_CYCLES);
    rst_n = 1'b0;
    aligned = 1'b0;
    clk_cycles(RESET_CYCLES);
    rst_n = 1'b1;
    reset_done = 1'b1;
  endtask

  // sketch words of the chunks before the rst_n point
  function automatic int expected_words_before();
    int words = 0;
    for (int i = 1; i <= word_count; i++) begin
      if (word_chunk[i] < reset_chunk) words++;
    end
    return words;
  endfunction

  // power sequencer
  initial begin : sequencer
    string folder;
    if (!$value$plusargs("power_cycle_dir=%s", folder)) $fatal(1, "power_cycle: +power_cycle_dir missing");
    $readmemh({folder, "/stream.hex"}, stream);
    $readmemh({folder, "/sketch.hex"}, sketch);
    $readmemh({folder, "/records.hex"}, records);
    $readmemh({folder, "/plan.hex"}, plan);
    beat_count = int'(stream[0]);
    word_count = int'(sketch[0]);
    record_count = int'(records[0]);
    sleep_beat = int'(plan[1]);
    reset_chunk = int'(plan[2]);
    wake_beat = int'(plan[3]);
    chunk_count = int'(plan[4]);
    if (beat_count == 0 || word_count == 0 || record_count == 0 || chunk_count == 0
        || beat_count > MAX_BEATS || word_count > MAX_WORDS || record_count > MAX_RECORDS
        || chunk_count > MAX_CHUNKS) begin
      $fatal(1, "power_cycle: run data missing or too large");
    end
    index_records();
    index_words();

`ifdef POWER_CYCLE_LIST
    $finish;
`else
    // resets at their minimum lengths
    fork
      begin
        repeat (REG_RESET_CYCLES) @(posedge reg_clk);
        #(DRIVE_DELAY);
        reg_rst_n = 1'b1;
      end
      begin
        clk_cycles(RESET_CYCLES);
        rst_n = 1'b1;
          end
    join
    clk_cycles(4);
    expect_register(REG_ID, 32'hFFFF_FFFF, ID_VALUE, "ID after reset");
    expect_register(REG_STATUS, 32'h1, 32'h1, "STATUS after reset");

    // wake
    pm_sleep_req = 1'b0;
    request_changed = cycle;
    wait_ack(1'b0, "first wake");
    isolated_window = 1'b0;
    started = 1'b1;

    // sleep mid-target
    wait (beats_sent >= sleep_beat);
    pm_sleep_req = 1'b1;
    request_changed = cycle;
    $display("cycle %0d: pm_sleep_req raised at beat %0d", cycle, sleep_beat);
    wait_ack(1'b1, "sleep");
    isolated_window = 1'b1;
    clk_cycles(1);
    partition_power_off();
    powered = 1'b0;
    $display("cycle %0d: VDD_DE off, %0d partition signals forced unknown", cycle, FORCED_COUNT);
    expect_register(REG_STATUS, 32'h1, 32'h1, "STATUS with VDD_DE off");

    // power up mid-chunk, then wake
    wait (beats_sent >= wake_beat);
    if (!reset_done) fail("wake point reached before the rst_n pulse");
    partition_power_on();
    powered = 1'b1;
    $display("cycle %0d: VDD_DE on after %0d cycles off, partition state left unknown", cycle,
             off_cycles);
    clk_cycles(4);
    pm_sleep_req = 1'b0;
    request_changed = cycle;
    wait_ack(1'b0, "wake after power-up");
    isolated_window = 1'b0;
    wake_done = 1'b1;
    $display("cycle %0d: pm_sleep_ack low, awake again", cycle);
    expect_register(REG_ID, 32'hFFFF_FFFF, ID_VALUE, "ID after wake");
`endif
  end

  task automatic index_records();
    int chunk_index;
    int variant;
    for (int c = 0; c < MAX_CHUNKS; c++) begin
      packet_start[c] = '{0, 0};
      packet_length[c] = '{0, 0};
    end
    for (int i = 1; i <= record_count; i++) begin
      chunk_index = int'(records[i][159:148]);
      variant = int'(records[i][145]);
      if (packet_length[chunk_index][variant] == 0) packet_start[chunk_index][variant] = i;
      packet_length[chunk_index][variant]++;
    end
  endtask

  task automatic index_words();
    int c = 0;
    for (int i = 1; i <= word_count; i++) begin
      word_chunk[i] = c;
      if (sketch[i][57]) c++;
    end
  endtask

  // monitors, sampled at the falling edge where every signal has settled
  always @(negedge clk) begin
    cycle++;
    if (!powered) off_cycles++;
    if (!in_reset_first) begin
      check_ports();
`ifndef POWER_CYCLE_LIST
      if (isolated_window) begin
        if (always_on_unknown() != 0) begin
          fail("unknown reached always-on logic");
          unknown_cycles++;
        end
      end
`endif
    end
    if (!rst_n && in_tready !== 1'b0) fail($sformatf("in_tready %b during rst_n", in_tready));
    if (!powered) begin
      if (pm_sleep_ack !== 1'b1) fail($sformatf("pm_sleep_ack %b with VDD_DE off", pm_sleep_ack));
      if (rec_tvalid !== 1'b0) fail($sformatf("rec_tvalid %b with VDD_DE off", rec_tvalid));
    end
    ingest_monitor();
    sketch_monitor();
    record_monitor();
  end

  always @(posedge rst_n) in_reset_first = 1'b0;

  task automatic check_ports();
    if ($isunknown({in_tready, rec_tdata, rec_tkeep, rec_tlast, rec_tvalid, sk_data, sk_valid,
                    pm_sleep_ack, scan_out})) begin
      fail($sformatf({"unknown at the ports: in_tready %b rec_tvalid %b rec_tlast %b ",
                      "rec_tkeep %h rec_tdata %h sk_valid %b sk_data %h pm_sleep_ack %b scan_out %b"},
                     in_tready, rec_tvalid, rec_tlast, rec_tkeep, rec_tdata, sk_valid, sk_data,
                     pm_sleep_ack, scan_out));
    end
  endtask

  always @(negedge reg_clk) begin
    if (reg_rst_n && !in_reset_first && $isunknown({reg_ack, reg_rdata})) begin
      fail($sformatf("unknown at the register port: reg_ack %b reg_rdata %h", reg_ack, reg_rdata));
    end
  end

  // chunk classification at each first beat
  task automatic ingest_monitor();
    bit buffered;
    bit paired;
    int variant;
    if (!(in_tvalid === 1'b1 && in_tready === 1'b1)) return;
    if (first_beat) begin
      chunk++;
      if (chunk >= chunk_count) begin
        fail("more chunks than the plan holds");
        return;
      end
      if (cycle - request_changed < REQUEST_WINDOW) begin
        fail($sformatf("chunk %0d starts within %0d cycles of a change of pm_sleep_req, where it is not modelled",
                       chunk, REQUEST_WINDOW));
      end
      buffered = pm_sleep_req === 1'b0 && pm_sleep_ack === 1'b0 && aligned;
      chunk_reference[chunk] = in_tuser;
      chunk_buffered[chunk] = buffered;
      if (buffered && !in_tuser) begin
        paired = chunk > 0 && chunk_reference[chunk - 1] && chunk_buffered[chunk - 1];
        variant = int'(paired);
        if (packet_length[chunk][variant] == 0) begin
          fail($sformatf("no expected packet for chunk %0d", chunk));
        end
        for (int i = 0; i < packet_length[chunk][variant]; i++) begin
          expected.push_back(records[packet_start[chunk][variant] + i]);
        end
        packets_expected++;
        if (wake_done) begin
          if (paired) paired_after_wake++;
          else lone_after_wake++;
        end
        $display("cycle %0d: chunk %0d (%s) buffered, %s", cycle, chunk,
                 in_tuser ? "reference" : "target", paired ? "paired" : "lone");
      end
    end
    beats_taken++;
    first_beat = in_tlast;
    if (in_tlast) aligned = 1'b1;
  endtask

  always @(negedge rst_n) first_beat = 1'b1;

  task automatic sketch_monitor();
    if (!(sk_valid === 1'b1 && sk_ready === 1'b1)) return;
    words_seen++;
    if (words_seen > word_count) begin
      fail($sformatf("sketch word %0d beyond the expected %0d: %h", words_seen, word_count, sk_data));
    end else if (sk_data !== sketch[words_seen]) begin
      fail($sformatf("sketch word %0d is %h, expected %h", words_seen, sk_data, sketch[words_seen]));
    end
  endtask

  task automatic record_monitor();
    logic [159:0] beat;
    if (!(rec_tvalid === 1'b1 && rec_tready === 1'b1)) return;
    records_seen++;
    if (wake_done) records_after_wake++;
    if (expected.size() == 0) begin
      fail($sformatf("record beat %0d not expected: %h %h %b", records_seen, rec_tkeep, rec_tdata,
                     rec_tlast));
      return;
    end
    beat = expected.pop_front();
    if (rec_tdata !== beat[127:0] || rec_tkeep !== beat[143:128] || rec_tlast !== beat[144]) begin
      fail($sformatf("record beat %0d (chunk %0d) is %h %h %b, expected %h %h %b", records_seen,
                     int'(beat[159:148]), rec_tkeep, rec_tdata, rec_tlast, beat[143:128],
                     beat[127:0], beat[144]));
    end
  endtask

  // end of run
  initial begin : finish
    longint limit;
    wait (started);
    wait (wake_done);
    limit = cycle + RUN_TIMEOUT;
    while ((beats_taken < beat_count || words_seen < word_count || expected.size() != 0)
           && cycle < limit) begin
      clk_cycles(1);
    end
    clk_cycles(200);
    if (beats_taken != beat_count) fail($sformatf("%0d of %0d beats taken", beats_taken, beat_count));
    if (words_seen != word_count) fail($sformatf("%0d of %0d sketch words", words_seen, word_count));
    if (expected.size() != 0) fail($sformatf("%0d expected record beats missing", expected.size()));
    if (paired_after_wake < 2) fail($sformatf("only %0d paired packets after the wake", paired_after_wake));
    if (off_cycles < 1000) fail($sformatf("VDD_DE off for only %0d cycles", off_cycles));
    $display("power_cycle: %0d cycles, %0d off; %0d sketch words, %0d record beats (%0d after the wake), %0d packets (%0d paired and %0d lone after the wake)",
             cycle, off_cycles, words_seen, records_seen, records_after_wake, packets_expected,
             paired_after_wake, lone_after_wake);
    $display("power_cycle: %0d partition signals forced, %0d always-on signals checked, %0d cycles with an unknown",
             FORCED_COUNT, CHECKED_COUNT, unknown_cycles);
    if (errors == 0) $display("power_cycle: PASS");
    else $display("power_cycle: FAIL, %0d errors", errors);
    $finish;
  end

endmodule
