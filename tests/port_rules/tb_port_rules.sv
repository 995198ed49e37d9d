`timescale 1ns / 1ps

module tb;
  import bioko_pkg::*;
  import bioko_gear_pkg::*;

  localparam real REG_PERIOD_NS = 5.0;
  localparam real DRIVE_DELAY_NS = 0.1;
  localparam real EDGE_GUARD_NS = 0.01;
  localparam real TIME_MATCH_NS = 0.005;
  localparam int RESET_CYCLES = 16;
  localparam int REG_RESET_CYCLES = 4;
  localparam int PERFORM_CLK_EDGES = 3;
  localparam int HELD_CLK_EDGES = 5;
  localparam int ACK_REG_EDGES = 3;
  localparam int ACK_LIMIT = 24;
  localparam int LATENCY_BOUND = 10;
  localparam int PAIR_BOUND = 2150;
  localparam int BEAT_WAIT_LIMIT = 40000;
  localparam int DRAIN_LIMIT = 150000;
  localparam real WATCHDOG_NS = 1.0e6;

  typedef logic [7:0] byte_queue_t[$];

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
  logic                   rec_tready = 1'b1;
  logic [63:0]            sk_data;
  logic                   sk_valid;
  logic                   sk_ready = 1'b1;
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

  // clocks

  real period_ns = 0.943;
  string test_name = "";

  initial begin
    real high_ns;
    void'($value$plusargs("period_ns=%f", period_ns));
    #0.3;
    high_ns = $floor(period_ns * 500.0) / 1000.0;
    forever begin
      clk = 1'b1;
      #(high_ns);
      clk = 1'b0;
      #(period_ns - high_ns);
    end
  end

  initial begin
    #1.13;
    forever begin
      reg_clk = 1'b1;
      #(REG_PERIOD_NS / 2.0);
      reg_clk = 1'b0;
      #(REG_PERIOD_NS / 2.0);
    end
  end

  realtime clk_rise_ns = -1.0;
  realtime reg_clk_rise_ns = -1.0;

  always @(posedge reg_clk) reg_clk_rise_ns = $realtime;

  // results

  int errors = 0;
  string first_error = "";

  function automatic void fail(input string text);
    errors++;
    if (errors == 1) first_error = text;
    if (errors <= 30) $display("ERROR %0.3f ns: %s", $realtime, text);
  endfunction

  // the port_rules line is read by make, the BENCH line by the sign-off
  task automatic finish_run();
    if (errors == 0) begin
      $display("port_rules: PASS %s", test_name);
      $display("BENCH PASS");
    end else begin
      $display("port_rules: FAIL %s, %0d errors, first: %s", test_name, errors, first_error);
      $display("BENCH FAIL %s, %0d errors, first: %s", test_name, errors, first_error);
    end
    $finish;
  endtask

  // xorshift32, the same values in every simulator
  int unsigned random_state = 32'h2545_f491;

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_range(input int low, input int high);
    return low + int'(next_random() % (high - low + 1));
  endfunction

  function automatic byte_queue_t random_bytes(input int count);
    byte_queue_t data;
    for (int i = 0; i < count; i++) data.push_back(8'(next_random()));
    return data;
  endfunction

  // sketch model, from the interface's section Chunking and sketch

  typedef struct {
    logic [63:0] word;
    longint edge_number;
  } sketch_expect_t;

  logic [31:0] mask_in_effect = CUT_MASK_RESET;
  logic [31:0] model_mask;
  logic [31:0] model_hash;
  logic [31:0] model_features [8];
  int model_length;
  int model_start;
  int model_index;
  bit model_reference;
  sketch_expect_t sketch_expected [$];

  function automatic logic [31:0] rotate_left(input logic [31:0] value, input int amount);
    return amount == 0 ? value : (value << amount) | (value >> (32 - amount));
  endfunction

  function automatic logic [15:0] fold(input logic [31:0] value);
    return value[31:16] ^ value[15:0];
  endfunction

  function automatic void model_start_chunk(input bit reference);
    model_mask = mask_in_effect;
    model_hash = '0;
    model_length = 0;
    model_start = 0;
    model_index = 0;
    model_reference = reference;
    for (int i = 0; i < 8; i++) model_features[i] = '0;
  endfunction

  function automatic void model_byte(input logic [7:0] value, input bit chunk_last, input longint edge_number);
    logic [31:0] transformed;
    logic [63:0] word;
    int length;
    sketch_expect_t entry;
    model_hash = (model_hash << 1) + gear(value);
    for (int i = 0; i < 8; i++) begin
      transformed = rotate_left(model_hash, 4 * i) ^ feature_key(i);
      if (transformed > model_features[i]) model_features[i] = transformed;
    end
    model_length++;
    length = model_length - model_start;
    if (chunk_last || length == MAX_SUBCHUNK || (length >= MIN_SUBCHUNK && (model_hash & model_mask) == 32'd0)) begin
      word = '0;
      word[15:0] = fold(model_features[0] ^ model_features[1] ^ model_features[2] ^ model_features[3]);
      word[31:16] = fold(model_features[4] ^ model_features[5] ^ model_features[6] ^ model_features[7]);
      word[44:32] = 13'(model_start);
      word[55:45] = 11'(length);
      word[56] = model_reference;
      word[57] = chunk_last;
      word[63:58] = 6'(model_index);
      entry.word = word;
      entry.edge_number = edge_number;
      sketch_expected.push_back(entry);
      model_start = model_length;
      model_index++;
      for (int i = 0; i < 8; i++) model_features[i] = '0;
    end
  endfunction

  function automatic string sketch_fields(input logic [63:0] word);
    return $sformatf("%h (offset %0d length %0d ref %b last %b number %0d)", word, word[44:32], word[55:45],
                     word[56], word[57], word[63:58]);
  endfunction

  // monitors, sampled at the rising edge of clk

  longint edge_count = 0;
  longint last_stall_edge = -1;
  longint stall_edges [3] = '{-1, -1, -1};
  longint ack_fall_edge = -1;
  logic ack_previous = 1'b1;
  longint first_beat_edges [$];
  bit next_is_first = 1'b1;
  bit sk_offer_open = 1'b0;
  longint sk_offer_edge = 0;
  int words_taken = 0;
  int records_taken = 0;
  bit latency_check = 1'b0;
  int latency_checked = 0;
  int latency_after_stall = 0;
  int max_latency = 0;
  bit backlog_check = 1'b0;
  int beats_in_backlog = 0;
  logic [143:0] record_expected [$];
  bit record_last_expected [$];
  longint last_record_edge = 0;

  function automatic void take_word(input logic [63:0] word);
    sketch_expect_t entry;
    int latency;
    words_taken++;
    if (sketch_expected.size() == 0) begin
      fail($sformatf("sketch word %0d with no sub-chunk outstanding: %s", words_taken - 1, sketch_fields(word)));
      return;
    end
    entry = sketch_expected.pop_front();
    if (word !== entry.word) begin
      fail($sformatf("sketch word %0d: expected %s, got %s", words_taken - 1, sketch_fields(entry.word),
                     sketch_fields(word)));
    end
    latency = int'(sk_offer_edge - entry.edge_number);
    if (latency_check && last_stall_edge < entry.edge_number) begin
      latency_checked++;
      if (entry.edge_number - last_stall_edge <= 20) latency_after_stall++;
      if (latency > max_latency) max_latency = latency;
      if (latency > LATENCY_BOUND) begin
        fail($sformatf("sketch word %0d offered at edge %0d, %0d cycles after its beat at edge %0d with sk_ready high from then on (bound %0d): %s",
                       words_taken - 1, sk_offer_edge, latency, entry.edge_number, LATENCY_BOUND,
                       sketch_fields(word)));
      end
    end
  endfunction

  always @(posedge clk) begin
    logic [7:0] value;
    int count;
    int queued;
    edge_count++;
    clk_rise_ns = $realtime;

    // sleep acknowledge
    if (pm_sleep_ack === 1'b0 && ack_previous === 1'b1) ack_fall_edge = edge_count;
    ack_previous = pm_sleep_ack;

    // ingest
    if (in_tvalid === 1'b1 && in_tready === 1'b1) begin
      if (rst_n !== 1'b1) fail("ingest beat taken while rst_n is asserted");
      if (backlog_check && stall_edges[0] == edge_count - 1 && stall_edges[1] == edge_count - 2
          && stall_edges[2] == edge_count - 3) begin
        // a word whose beat is more than 10 edges old and that is not on
        // sk_data waits in the queue, or holds back its group for want of room
        queued = 0;
        foreach (sketch_expected[i]) begin
          if (i > 0 && sketch_expected[i].edge_number <= edge_count - LATENCY_BOUND - 1) queued++;
        end
        if (queued > 0) begin
          beats_in_backlog++;
          fail($sformatf("ingest beat taken at edge %0d while the word on sk_data is stalled and %0d words of beats taken by edge %0d wait behind it",
                         edge_count, queued, edge_count - LATENCY_BOUND - 1));
        end
      end
      if (next_is_first) begin
        first_beat_edges.push_back(edge_count);
        model_start_chunk(in_tuser);
      end
      count = in_tlast ? $countones(in_tkeep) : 16;
      for (int i = 0; i < count; i++) begin
        value = in_tdata[8 * i +: 8];
        model_byte(value, in_tlast && i == count - 1, edge_count);
      end
      next_is_first = in_tlast;
    end

    // sketch port
    if (sk_ready !== 1'b1) last_stall_edge = edge_count;
    if (sk_valid === 1'b1 && sk_ready !== 1'b1) begin
      stall_edges[2] = stall_edges[1];
      stall_edges[1] = stall_edges[0];
      stall_edges[0] = edge_count;
    end
    if (sk_valid === 1'b1) begin
      if (!sk_offer_open) begin
        sk_offer_open = 1'b1;
        sk_offer_edge = edge_count;
      end
      if (sk_ready === 1'b1) begin
        take_word(sk_data);
        sk_offer_open = 1'b0;
      end
    end else if (sk_valid !== 1'b0 && rst_n === 1'b1) begin
      fail($sformatf("sk_valid is %b", sk_valid));
    end

    // records port
    if (rec_tvalid === 1'b1 && rec_tready === 1'b1) begin
      records_taken++;
      last_record_edge = edge_count;
      if (record_expected.size() == 0) begin
        fail($sformatf("record beat %0d not expected: %h keep %h last %b", records_taken - 1, rec_tdata, rec_tkeep,
                       rec_tlast));
      end else begin
        logic [143:0] beat;
        bit last;
        beat = record_expected.pop_front();
        last = record_last_expected.pop_front();
        if (rec_tdata !== beat[127:0] || rec_tkeep !== beat[143:128] || rec_tlast !== last) begin
          fail($sformatf("record beat %0d: expected %h keep %h last %b, got %h keep %h last %b", records_taken - 1,
                         beat[127:0], beat[143:128], last, rec_tdata, rec_tkeep, rec_tlast));
        end
      end
    end
  end

  // a reset of the clk domain ends the chunk and the sketch words in flight
  always @(negedge rst_n) begin
    next_is_first = 1'b1;
    mask_in_effect = CUT_MASK_RESET;
    sketch_expected.delete();
    sk_offer_open = 1'b0;
  end

  // expected records, from the interface's section Records

  function automatic void expect_record(input logic [127:0] data, input logic [15:0] keep, input bit last);
    record_expected.push_back({keep, data});
    record_last_expected.push_back(last);
  endfunction

  function automatic logic [127:0] header(input int number, input int target_length, input int reference_length);
    logic [127:0] beat = '0;
    beat[127:124] = REC_PAIR;
    beat[47:32] = 16'(number);
    beat[30] = reference_length != 0;
    beat[29:16] = 14'(reference_length);
    beat[13:0] = 14'(target_length);
    return beat;
  endfunction

  function automatic void expect_copy_packet(input int number, input int length);
    logic [127:0] beat = '0;
    expect_record(header(number, length, length), '1, 1'b0);
    beat[127:124] = REC_COPY;
    beat[13:0] = 14'(length);
    expect_record(beat, '1, 1'b1);
  endfunction

  // an insert of target bytes offset to offset + length - 1, with its words
  function automatic void expect_insert(input byte_queue_t target, input int offset, input int length, input bit last);
    logic [127:0] beat = '0;
    logic [127:0] word;
    logic [15:0] keep;
    beat[127:124] = REC_INSERT;
    beat[28:16] = 13'(offset);
    beat[13:0] = 14'(length);
    expect_record(beat, '1, 1'b0);
    for (int w = offset / 16; w <= (offset + length - 1) / 16; w++) begin
      word = '0;
      keep = '0;
      for (int i = 0; i < 16; i++) begin
        if (16 * w + i >= offset && 16 * w + i < offset + length) begin
          word[8 * i +: 8] = target[16 * w + i];
          keep[i] = 1'b1;
        end
      end
      expect_record(word, keep, last && w == (offset + length - 1) / 16);
    end
  endfunction

  // one copy with an insert on each side
  function automatic void expect_one_copy_packet(input int number, input byte_queue_t target, input int reference_length,
                                                 input int copy_target, input int copy_reference, input int copy_length);
    logic [127:0] beat = '0;
    expect_record(header(number, target.size(), reference_length), '1, 1'b0);
    expect_insert(target, 0, copy_target, 1'b0);
    beat[127:124] = REC_COPY;
    beat[44:32] = 13'(copy_reference);
    beat[28:16] = 13'(copy_target);
    beat[13:0] = 14'(copy_length);
    expect_record(beat, '1, 1'b0);
    expect_insert(target, copy_target + copy_length, target.size() - copy_target - copy_length, 1'b1);
  endfunction

  function automatic void expect_insert_packet(input int number, input byte_queue_t target, input int reference_length);
    logic [127:0] beat = '0;
    logic [127:0] word;
    logic [15:0] keep;
    int words;
    expect_record(header(number, target.size(), reference_length), '1, 1'b0);
    beat[127:124] = REC_INSERT;
    beat[13:0] = 14'(target.size());
    expect_record(beat, '1, 1'b0);
    words = (target.size() + 15) / 16;
    for (int w = 0; w < words; w++) begin
      word = '0;
      keep = '0;
      for (int i = 0; i < 16 && 16 * w + i < target.size(); i++) begin
        word[8 * i +: 8] = target[16 * w + i];
        keep[i] = 1'b1;
      end
      expect_record(word, keep, w == words - 1);
    end
  endfunction

  // ingest driver: beats back to back, each driven after the rising edge
  // that took the one before

  int targets_since_reset = 0;

  task automatic send_chunk(input byte_queue_t data, input bit reference);
    int beats;
    int waited;
    int count;
    beats = (data.size() + 15) / 16;
    if (!reference) targets_since_reset++;
    // a beat driven between the falling and the rising edge would be taken
    // unseen, so a call from the register port's side waits for clk
    if ($realtime < clk_rise_ns + DRIVE_DELAY_NS - TIME_MATCH_NS || $realtime > clk_rise_ns + DRIVE_DELAY_NS + TIME_MATCH_NS) begin
      @(posedge clk);
      #(DRIVE_DELAY_NS);
    end
    for (int b = 0; b < beats; b++) begin
      count = b == beats - 1 ? data.size() - 16 * b : 16;
      in_tdata = '0;
      for (int i = 0; i < count; i++) in_tdata[8 * i +: 8] = data[16 * b + i];
      in_tkeep = 16'((32'd1 << count) - 1);
      in_tlast = b == beats - 1;
      in_tuser = reference;
      in_tvalid = 1'b1;
      waited = 0;
      @(negedge clk);
      while (in_tready !== 1'b1 && waited < BEAT_WAIT_LIMIT) begin
        @(negedge clk);
        waited++;
      end
      if (in_tready !== 1'b1) begin
        fail($sformatf("ingest beat %0d not taken in %0d cycles", b, BEAT_WAIT_LIMIT));
        finish_run();
      end
      @(posedge clk);
      #(DRIVE_DELAY_NS);
    end
    in_tvalid = 1'b0;
    in_tlast = 1'b0;
  endtask

  task automatic clk_cycles(input int count);
    repeat (count) @(posedge clk);
    #(DRIVE_DELAY_NS);
  endtask

  // sketch words and records all out, within the limit
  task automatic drain(input string what);
    int waited = 0;
    while ((sketch_expected.size() != 0 || record_expected.size() != 0 || edge_count - last_record_edge < 32)
           && waited < DRAIN_LIMIT) begin
      clk_cycles(1);
      waited++;
    end
    if (sketch_expected.size() != 0) begin
      fail($sformatf("%s: %0d sketch words missing, the next %s", what, sketch_expected.size(),
                     sketch_fields(sketch_expected[0].word)));
      sketch_expected.delete();
    end
    if (record_expected.size() != 0) begin
      fail($sformatf("%s: %0d record beats missing, the next %h", what, record_expected.size(),
                     record_expected[0][127:0]));
      record_expected.delete();
      record_last_expected.delete();
    end
  endtask

  // resets and power

  // the power manager may drop pm_sleep_req during the reset, since
  // pm_sleep_ack is high then
  task automatic core_reset(input int cycles, input bit request_low);
    @(posedge clk);
    #(DRIVE_DELAY_NS);
    rst_n = 1'b0;
    if (request_low) begin
      clk_cycles(2);
      pm_sleep_req = 1'b0;
    end
    repeat (cycles) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    targets_since_reset = 0;
    clk_cycles(1);
  endtask

  task automatic power_up();
    fork
      begin
        repeat (REG_RESET_CYCLES) @(posedge reg_clk);
        #(DRIVE_DELAY_NS);
        reg_rst_n = 1'b1;
      end
      begin
        repeat (RESET_CYCLES) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
      end
    join
    clk_cycles(4);
  endtask

  // the edge after which pm_sleep_ack reached the value, read just after it
  task automatic wait_ack(input logic value, input string what, output longint at_edge);
    int waited = 0;
    while (pm_sleep_ack !== value && waited < 20000) begin
      clk_cycles(1);
      waited++;
    end
    if (pm_sleep_ack !== value) begin
      fail($sformatf("%s: pm_sleep_ack not %b after %0d cycles", what, value, waited));
      finish_run();
    end
    at_edge = edge_count;
  endtask

  task automatic sleep();
    longint at_edge;
    pm_sleep_req = 1'b1;
    wait_ack(1'b1, "sleep", at_edge);
    clk_cycles(4);
  endtask

  // register port host

  task automatic reg_access(input bit write, input logic [3:0] address, input logic [31:0] value,
                            output logic [31:0] data);
    int waited;
    @(negedge reg_clk);
    reg_wr = write;
    reg_addr = address;
    reg_wdata = value;
    reg_req = 1'b1;
    waited = 0;
    do begin
      @(negedge reg_clk);
      waited++;
    end while (reg_ack !== 1'b1 && waited <= ACK_LIMIT);
    data = reg_rdata;
    if (reg_ack !== 1'b1) fail($sformatf("no reg_ack in %0d reg_clk cycles, address %0d", ACK_LIMIT, address));
    reg_req = 1'b0;
    waited = 0;
    do begin
      @(negedge reg_clk);
      waited++;
    end while (reg_ack !== 1'b0 && waited <= ACK_LIMIT);
    if (reg_ack !== 1'b0) fail("reg_ack stays high after reg_req fell");
  endtask

  // a write, with the model's mask changed at the edge that performs it
  task automatic write_register(input logic [3:0] address, input logic [31:0] value);
    logic [31:0] data;
    fork
      reg_access(1'b1, address, value, data);
      begin
        @(negedge reg_clk);
        @(posedge reg_clk);
        repeat (PERFORM_CLK_EDGES) @(posedge clk);
        if (address == REG_CUT_MASK) mask_in_effect = value;
      end
    join
  endtask

  task automatic expect_register(input logic [3:0] address, input logic [31:0] value, input string what);
    logic [31:0] data;
    reg_access(1'b0, address, '0, data);
    if (data !== value) fail($sformatf("%s: register %0d reads %h, expected %h", what, address, data, value));
  endtask

  // wake_first_beat

  // the chunk's first beat must be taken at the edge after the one at which
  // pm_sleep_ack fell, where the port shows it low
  task automatic send_at_wake(input byte_queue_t data, input bit reference, input longint fall_edge,
                              input string what);
    int first_count;
    first_count = first_beat_edges.size();
    send_chunk(data, reference);
    if (first_beat_edges.size() != first_count + 1) begin
      fail($sformatf("%s: no first beat seen", what));
    end else if (first_beat_edges[first_count] != fall_edge + 1 || ack_fall_edge != fall_edge + 1) begin
      fail($sformatf("%s: first beat at edge %0d, pm_sleep_ack seen low first at edge %0d, not at edge %0d",
                     what, first_beat_edges[first_count], ack_fall_edge, fall_edge + 1));
    end else begin
      $display("port_rules: %s: pm_sleep_ack fell at edge %0d, first beat taken at edge %0d", what, fall_edge,
               first_beat_edges[first_count]);
    end
  endtask

  task automatic wake_pair(input bit after_reset, input string what);
    byte_queue_t data;
    longint fall_edge;
    int number;
    data = random_bytes(62);
    if (!after_reset) pm_sleep_req = 1'b0;
    wait_ack(1'b0, what, fall_edge);
    number = targets_since_reset;
    expect_copy_packet(number, data.size());
    send_at_wake(data, 1'b1, fall_edge, {what, ", reference"});
    send_chunk(data, 1'b0);
    drain(what);
  endtask

  task automatic wake_lone(input bit after_reset, input string what);
    byte_queue_t data;
    longint fall_edge;
    data = random_bytes(62);
    if (!after_reset) pm_sleep_req = 1'b0;
    wait_ack(1'b0, what, fall_edge);
    expect_insert_packet(targets_since_reset, data, 0);
    send_at_wake(data, 1'b0, fall_edge, {what, ", lone target"});
    drain(what);
  endtask

  // a one-beat reference while asleep aligns the engine and buffers nothing
  task automatic align_asleep(input string what);
    send_chunk(random_bytes(16), 1'b1);
    if (ack_previous !== 1'b1) fail($sformatf("%s: aligning beat taken awake", what));
  endtask

  task automatic test_wake_first_beat();
    power_up();
    align_asleep("aligning chunk");
    drain("aligning chunk");
    wake_pair(1'b0, "wake by the handshake, pair");
    sleep();
    wake_lone(1'b0, "wake by the handshake, lone target");
    sleep();

    // rst_n with pm_sleep_req low: the engine leaves reset asleep and wakes
    core_reset(RESET_CYCLES, 1'b1);
    align_asleep("aligning chunk after rst_n");
    wake_pair(1'b1, "wake after rst_n, pair");
    core_reset(RESET_CYCLES, 1'b1);
    align_asleep("aligning chunk after the second rst_n");
    wake_lone(1'b1, "wake after rst_n, lone target");
  endtask

  // reset_write

  bit reg_ack_armed = 1'b0;
  realtime last_ack_rise_ns = -1.0;

  always @(posedge reg_ack) begin
    last_ack_rise_ns = $realtime;
    if (reg_ack_armed && rst_n !== 1'b1) begin
      fail($sformatf("reg_ack rose at %0.3f ns while rst_n is asserted", $realtime));
    end
  end

  task automatic reset_point(input bit write, input int edges_after_perform);
    logic [31:0] data;
    logic [31:0] old_value;
    logic [31:0] written;
    logic [31:0] expected;
    realtime accept_ns;
    realtime perform_ns;
    realtime release_ns;
    realtime held_perform_ns;
    realtime held_ack_ns;
    realtime ack_ns;
    bit close;
    string what;
    what = $sformatf("rst_n %0d reg_clk edges after the %s is performed", edges_after_perform,
                     write ? "CUT_MASK write" : "CUT_MASK read");
    old_value = 32'h0000_ffff ^ 32'(edges_after_perform);
    written = 32'h1234_5678;
    write_register(REG_CUT_MASK, old_value);
    expect_register(REG_CUT_MASK, old_value, {what, ", before"});
    repeat (2) @(posedge reg_clk);
    close = 1'b0;
    ack_ns = -1.0;
    release_ns = -1.0;
    fork
      reg_access(write, REG_CUT_MASK, written, data);
      begin
        @(negedge reg_clk);
        @(posedge reg_clk);
        accept_ns = $realtime;
        repeat (PERFORM_CLK_EDGES) @(posedge clk);
        perform_ns = $realtime;
        repeat (edges_after_perform) @(posedge reg_clk);
        #(DRIVE_DELAY_NS);
        if (reg_ack !== 1'b0) fail({what, ": reg_ack already high before rst_n"});
        rst_n = 1'b0;
        repeat (40) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
        release_ns = $realtime;
        repeat (HELD_CLK_EDGES) @(posedge clk);
        held_perform_ns = $realtime;
        if (held_perform_ns - reg_clk_rise_ns < EDGE_GUARD_NS) close = 1'b1;
        @(posedge reg_clk);
        if ($realtime - held_perform_ns < EDGE_GUARD_NS) close = 1'b1;
        repeat (ACK_REG_EDGES - 1) @(posedge reg_clk);
        held_ack_ns = $realtime;
      end
    join
    if (last_ack_rise_ns > accept_ns) ack_ns = last_ack_rise_ns;
    $display("port_rules: %s: accepted at %0.3f ns, performed at %0.3f ns, rst_n released at %0.3f ns, reg_ack at %0.3f ns",
             what, accept_ns, perform_ns, release_ns, ack_ns);
    if (ack_ns >= release_ns && !close && (ack_ns < held_ack_ns - TIME_MATCH_NS || ack_ns > held_ack_ns + TIME_MATCH_NS)) begin
      fail($sformatf("%s: reg_ack rose at %0.3f ns, expected the reg_clk edge at %0.3f ns", what, ack_ns, held_ack_ns));
    end
    expected = write ? written : CUT_MASK_RESET;
    if (!write && data !== CUT_MASK_RESET) begin
      fail($sformatf("%s: the read returned %h, expected the value after the reset %h", what, data, CUT_MASK_RESET));
    end
    expect_register(REG_CUT_MASK, expected, {what, ", after"});
  endtask

  task automatic test_reset_write();
    power_up();
    reg_ack_armed = 1'b1;
    for (int edges = 0; edges <= 2; edges++) begin
      reset_point(1'b1, edges);
      reset_point(1'b0, edges);
    end
  endtask

  // sketch_stall

  int stall_rounds = 0;
  int rises_at_beat = 0;

  task automatic small_chunks(input int count);
    repeat (count) send_chunk(random_bytes(random_range(1, 8)), 1'b1);
  endtask

  // sk_ready stays low up to the limit; with at_beat it rises in the cycle
  // of the first beat taken during the stall, so that the beat's word is
  // held to the bound
  task automatic stall_until(input int limit, input bit at_beat);
    for (int i = 0; i < limit; i++) begin
      @(negedge clk);
      if (at_beat && in_tvalid === 1'b1 && in_tready === 1'b1) begin
        rises_at_beat++;
        break;
      end
    end
    sk_ready = 1'b1;
  endtask

  // a stall under the stream, or one that starts as the stream stops, with
  // the last words still in the pipeline, and offers that resume during it
  task automatic stall_rounds_run(input int rounds);
    for (int round = 0; round < rounds; round++) begin
      small_chunks(random_range(20, 100));
      stall_rounds++;
      if (round % 3 == 0) begin
        fork
          small_chunks(random_range(100, 300));
          begin
            clk_cycles(random_range(5, 40));
            sk_ready = 1'b0;
            stall_until(random_range(8, 300), 1'b0);
          end
        join
      end else begin
        sk_ready = 1'b0;
        clk_cycles(random_range(3, 20));
        fork
          small_chunks(random_range(4, 20));
          stall_until(random_range(100, 300), round % 3 == 1);
        join
      end
    end
  endtask

  task automatic test_sketch_stall();
    power_up();
    pm_sleep_req = 1'b0;
    clk_cycles(40);
    latency_check = 1'b1;
    backlog_check = 1'b1;
    stall_rounds_run(45);
    drain("sketch stalls");
    $display("port_rules: %0d stalls, %0d ended at a beat; %0d words checked against the bound (%0d within 20 cycles after a stall), longest %0d cycles; %0d beats taken behind a stalled word",
             stall_rounds, rises_at_beat, latency_checked, latency_after_stall, max_latency, beats_in_backlog);
    if (latency_checked < 500 || latency_after_stall < 20) begin
      fail($sformatf("too few words checked against the bound: %0d, %0d after a stall", latency_checked,
                     latency_after_stall));
    end
  endtask

  // pair_time_min_copy, pair_time_diagonal and pair_time_short_reach

  // the target is a random block repeated to 8 KB, with the last byte of
  // every changed_every bytes XORed with flip (none with 0); the reference is
  // the same block repeated to reference_bytes
  task automatic pair_run(input int min_copy, input int pairs, input int fill_pairs, input int block_bytes,
                          input int reference_bytes, input int changed_every, input logic [7:0] flip,
                          input int bound, input string what);
    byte_queue_t block;
    byte_queue_t reference;
    byte_queue_t target;
    int starts [$];
    int cycles;
    int worst;
    write_register(REG_MIN_COPY, 32'(min_copy));
    for (int p = 0; p < pairs; p++) begin
      block = random_bytes(block_bytes);
      reference = {};
      target = {};
      for (int i = 0; i < MAX_CHUNK; i++) target.push_back(block[i % block_bytes]);
      for (int i = 0; i < reference_bytes; i++) reference.push_back(block[i % block_bytes]);
      if (changed_every > 0) begin
        for (int i = changed_every - 1; i < MAX_CHUNK; i += changed_every) target[i] = target[i] ^ flip;
      end
      expect_insert_packet(targets_since_reset, target, reference_bytes);
      starts.push_back(first_beat_edges.size());
      send_chunk(reference, 1'b1);
      send_chunk(target, 1'b0);
    end
    drain(what);

    // a pair is timed from its reference's first beat to the next one's.
    // The first two fill the two sides. Where compare outlasts ingest, the
    // third is fill too. The second reference waits for no compare, so the
    // gap after it holds the first pair's compare with its latency.
    worst = 0;
    for (int p = fill_pairs; p < pairs; p++) begin
      cycles = int'(first_beat_edges[starts[p]] - first_beat_edges[starts[p - 1]]);
      $display("port_rules: %s, pair %0d: %0d cycles", what, p - 1, cycles);
      if (cycles > worst) worst = cycles;
      if (cycles > bound) fail($sformatf("%s: pair %0d took %0d cycles (bound %0d)", what, p - 1, cycles, bound));
    end
    $display("port_rules: %s: longest steady pair %0d cycles", what, worst);
  endtask

  task automatic pairs_awake();
    power_up();
    write_register(REG_CUT_MASK, 32'd0);
    pm_sleep_req = 1'b0;
    clk_cycles(40);
    send_chunk(random_bytes(16), 1'b0);
    drain("aligning chunk");
  endtask

  task automatic test_pair_time_min_copy();
    pairs_awake();
    pair_run(512, 6, 2, MAX_CHUNK, MAX_CHUNK, 512, 8'hff, PAIR_BOUND, "MIN_COPY 512, a byte changed every 512");
    pair_run(16383, 4, 2, MAX_CHUNK, MAX_CHUNK, 0, 8'hff, PAIR_BOUND, "MIN_COPY 16383, target equal to reference");
  endtask

  // the target's sub-chunks pair on diagonals of their own, and no run
  // reaches MIN_COPY
  task automatic test_pair_time_diagonal();
    pairs_awake();
    pair_run(4096, 7, 2, 128, MAX_CHUNK, 4096, 8'hff, PAIR_BOUND, "MIN_COPY 4096, a 128-byte block repeated, bytes 4095 and 8191 changed");
  endtask

  // every run is one byte short of MIN_COPY and lies on a diagonal of its
  // own, so each target pairing is extended and rejected
  task automatic test_pair_time_near_min_copy();
    int rows [6] = '{4096, 1024, 512, 256, 192, 128};
    pairs_awake();
    foreach (rows[row]) begin
      pair_run(rows[row], 6, 2, 128, MAX_CHUNK, rows[row] - 1, 8'h3c, PAIR_BOUND,
               $sformatf("MIN_COPY %0d, a 128-byte block repeated, a byte changed every %0d", rows[row], rows[row] - 1));
    end
  endtask

  // a target sub-chunk up to offset 7,168 pairs with a reference sub-chunk
  // j, whose limits, 128 j back and 1,024 - 128 j forward, add up to one byte
  // short of MIN_COPY. Such pairings read no window, so compare and emission
  // fit in the pair's ingest, which then sets its time
  task automatic test_pair_time_short_reach();
    pairs_awake();
    pair_run(1025, 5, 2, 128, 1024, 0, 8'hff, (1024 + MAX_CHUNK) / 8, "MIN_COPY 1025, a 128-byte block repeated in a 1 KB reference and an 8 KB target");
  endtask

  // effort_budget

  // written by tests/port_rules/gen_budget.py from the reference model, and
  // checked against it before every run
  localparam int BUDGET_MIN_COPY = 2000;
  localparam int BUDGET_FIRST_CHANGE = 1500;
  localparam int BUDGET_KEPT_CHANGE = 4479;
  localparam int BUDGET_CUT_CHANGE = 4480;
  localparam int BUDGET_COPY_TARGET = 1501;
  localparam int BUDGET_COPY_REFERENCE = 93;
  localparam int BUDGET_COPY_LENGTH = 2978;

  function automatic logic [7:0] budget_byte(input int x);
    logic [31:0] value;
    value = 32'(x) * 32'h9E37_79B1 + 32'h85EB_CA6B;
    value ^= value >> 15;
    value *= 32'h85EB_CA6B;
    value ^= value >> 13;
    return value[7:0];
  endfunction

  // the rejected pairings before the first change and the copy after it read
  // exactly the target's 768 windows, or one more with the second change a
  // byte later; the pairing after the copy, a copy without the budget, is
  // dropped in both
  task automatic test_effort_budget();
    byte_queue_t reference;
    byte_queue_t target;
    pairs_awake();
    write_register(REG_MIN_COPY, 32'(BUDGET_MIN_COPY));
    reference = {};
    for (int i = 0; i < MAX_CHUNK; i++) reference.push_back(budget_byte(i % 128));

    target = reference;
    target[BUDGET_FIRST_CHANGE] = target[BUDGET_FIRST_CHANGE] ^ 8'h3c;
    target[BUDGET_KEPT_CHANGE] = target[BUDGET_KEPT_CHANGE] ^ 8'h3c;
    expect_one_copy_packet(targets_since_reset, target, MAX_CHUNK, BUDGET_COPY_TARGET, BUDGET_COPY_REFERENCE,
                           BUDGET_COPY_LENGTH);
    send_chunk(reference, 1'b1);
    send_chunk(target, 1'b0);

    target = reference;
    target[BUDGET_FIRST_CHANGE] = target[BUDGET_FIRST_CHANGE] ^ 8'h3c;
    target[BUDGET_CUT_CHANGE] = target[BUDGET_CUT_CHANGE] ^ 8'h3c;
    expect_insert_packet(targets_since_reset, target, MAX_CHUNK);
    send_chunk(reference, 1'b1);
    send_chunk(target, 1'b0);
    drain("effort budget");
  endtask

  // cut_mask_sample

  task automatic test_cut_mask_sample();
    int first;
    longint first_edge;
    longint perform_edge;
    longint stall_end;
    byte_queue_t long_chunk;
    power_up();
    write_register(REG_CUT_MASK, 32'd0);
    pm_sleep_req = 1'b0;
    clk_cycles(40);
    send_chunk(random_bytes(16), 1'b1);
    drain("aligning chunk");

    // words of a few small chunks queued behind a stall
    @(posedge clk);
    #(DRIVE_DELAY_NS);
    sk_ready = 1'b0;
    for (int c = 0; c < 4; c++) send_chunk(random_bytes(random_range(1, 8)), 1'b1);
    clk_cycles(20);
    long_chunk = random_bytes(723);
    first = first_beat_edges.size();
    fork
      send_chunk(long_chunk, 1'b1);
      begin
        // a design that holds the beat back until the stall ends gets sk_ready after 300 cycles
        stall_end = edge_count + 300;
        while (first_beat_edges.size() == first && edge_count < stall_end) @(negedge clk);
        if (first_beat_edges.size() == first) begin
          $display("port_rules: first beat not taken during the stall; sk_ready raised at edge %0d", edge_count);
          sk_ready = 1'b1;
          while (first_beat_edges.size() == first) @(negedge clk);
        end
        first_edge = first_beat_edges[first];
        fork
          write_register(REG_CUT_MASK, 32'hffff_ffff);
          begin
            @(negedge reg_clk);
            @(posedge reg_clk);
            repeat (PERFORM_CLK_EDGES) @(posedge clk);
            #(DRIVE_DELAY_NS);
            perform_edge = edge_count;
            clk_cycles(4);
            sk_ready = 1'b1;
          end
        join
      end
    join
    $display("port_rules: first beat of the 723-byte chunk at edge %0d, CUT_MASK write performed at edge %0d",
             first_edge, perform_edge);
    if (perform_edge <= first_edge) fail("the CUT_MASK write was not performed after the chunk's first beat");
    send_chunk(random_bytes(300), 1'b1);
    drain("cut mask");
  endtask

  // sequence

  initial begin : watchdog
    #(WATCHDOG_NS);
    fail("watchdog: the run did not finish");
    finish_run();
  end

  initial begin : sequencer
    if (!$value$plusargs("test=%s", test_name)) begin
      $display("port_rules: FAIL, no +test= given");
      $display("BENCH FAIL no +test= given");
      $finish;
    end
    $display("port_rules: %s, clk period %0.3f ns, reg_clk period %0.3f ns", test_name, period_ns, REG_PERIOD_NS);
    #0.05;
    case (test_name)
      "wake_first_beat": test_wake_first_beat();
      "reset_write": test_reset_write();
      "sketch_stall": test_sketch_stall();
      "pair_time_min_copy": test_pair_time_min_copy();
      "pair_time_diagonal": test_pair_time_diagonal();
      "pair_time_near_min_copy": test_pair_time_near_min_copy();
      "effort_budget": test_effort_budget();
      "pair_time_short_reach": test_pair_time_short_reach();
      "cut_mask_sample": test_cut_mask_sample();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    drain("end of run");
    finish_run();
  end

endmodule
