`timescale 1ns/1ps

module bioko_dce_tb;
  import bioko_pkg::*;
  import bioko_gear_pkg::*;

  localparam int BYTE_SPACE = 1 << 21;
  localparam int CHUNK_SPACE = 1 << 12;
  localparam int FILE_SPACE = 1 << 15;
  localparam int LATENCY_BOUND = 10;
  localparam int CORE_RESET_CYCLES = 16;
  localparam real REG_PERIOD_NS = 5.0;
  localparam int REG_RESET_CYCLES = 4;
  localparam int WAKE_TIMEOUT_CYCLES = 200;

  // clocks

  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  real period_ns = 0.943;
  real clk_high_ns;
  longint cycle = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    clk_high_ns = $floor(period_ns * 500.0) / 1000.0;
    #0.5;
    forever begin
      clk = 1'b1;
      #(clk_high_ns);
      clk = 1'b0;
      #(period_ns - clk_high_ns);
    end
  end

  // reg_clk runs at an odd phase to clk, so the two edges rarely meet
  initial begin
    #1.37;
    forever begin
      reg_clk = 1'b1;
      #(REG_PERIOD_NS / 2.0);
      reg_clk = 1'b0;
      #(REG_PERIOD_NS / 2.0);
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // device under test

  logic rst_n = 1'b1;
  logic reg_rst_n = 1'b1;
  logic [127:0] in_tdata = '0;
  logic [15:0] in_tkeep = '0;
  logic in_tuser = 1'b0;
  logic in_tlast = 1'b0;
  logic in_tvalid = 1'b0;
  wire in_tready;
  wire [127:0] rec_tdata;
  wire [15:0] rec_tkeep;
  wire rec_tlast;
  wire rec_tvalid;
  logic rec_tready = 1'b1;
  wire [63:0] sk_data;
  wire sk_valid;
  logic sk_ready = 1'b1;
  logic reg_req = 1'b0;
  logic reg_wr = 1'b0;
  logic [3:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  wire reg_ack;
  wire [31:0] reg_rdata;
  logic pm_sleep_req = 1'b0;
  wire pm_sleep_ack;
  logic scan_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  wire [SCAN_CHAINS-1:0] scan_out;

  bioko_dce dut (
    .clk(clk),
    .rst_n(rst_n),
    .in_tdata(in_tdata),
    .in_tkeep(in_tkeep),
    .in_tuser(in_tuser),
    .in_tlast(in_tlast),
    .in_tvalid(in_tvalid),
    .in_tready(in_tready),
    .rec_tdata(rec_tdata),
    .rec_tkeep(rec_tkeep),
    .rec_tlast(rec_tlast),
    .rec_tvalid(rec_tvalid),
    .rec_tready(rec_tready),
    .sk_data(sk_data),
    .sk_valid(sk_valid),
    .sk_ready(sk_ready),
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .reg_req(reg_req),
    .reg_ack(reg_ack),
    .reg_wr(reg_wr),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_rdata(reg_rdata),
    .pm_sleep_req(pm_sleep_req),
    .pm_sleep_ack(pm_sleep_ack),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // run control and reporting

  string test_name = "workload";
  int unsigned seed = 1;
  int unsigned random_state = 1;
  int error_count = 0;
  int check_count = 0;
  bit run_finished = 1'b0;
  int words_taken = 0;
  int packet_state = 0;
  int packets_done = 0;
  int max_latency = 0;
  int rate_checked = 0;

  function automatic void report_error(input string text);
    error_count++;
    if (error_count <= 25) begin
      $display("ERROR %0.3f ns: %s", $realtime, text);
    end
  endfunction

  function automatic void count_check();
    check_count++;
  endfunction

  // xorshift32, the same sequence in every simulator
  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_below(input int limit);
    int unsigned bound;
    bound = limit;
    return int'(next_random() % bound);
  endfunction

  task automatic finish_run();
    if (run_finished) begin
      return;
    end
    run_finished = 1'b1;
    $display("RESULT test=%s checks=%0d errors=%0d sketch_words=%0d packets=%0d max_latency=%0d rate_checked=%0d",
             test_name, check_count, error_count, words_taken, packets_done, max_latency, rate_checked);
    if (check_count == 0) begin
      $display("ERROR: the run compared nothing");
    end
    if (error_count == 0 && check_count > 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  // ingest driver: one offer a line, as in the case files

  logic [159:0] offers [$];
  logic [159:0] current_offer;
  bit offer_loaded = 1'b0;
  int gap_left = 0;
  bit ingest_hold = 1'b0;
  int offer_gap_limit = 0;

  always @(posedge clk) begin
    if (in_tvalid && in_tready === 1'b1 && rst_n === 1'b1) begin
      offer_loaded = 1'b0;
      in_tvalid <= 1'b0;
    end
    if (!offer_loaded && offers.size() > 0 && !ingest_hold) begin
      current_offer = offers.pop_front();
      offer_loaded = 1'b1;
      gap_left = int'(current_offer[159:152]);
    end
    if (offer_loaded) begin
      if (gap_left > 0) begin
        gap_left--;
        in_tvalid <= 1'b0;
      end else begin
        in_tdata <= current_offer[127:0];
        in_tkeep <= current_offer[143:128];
        in_tlast <= current_offer[144];
        in_tuser <= current_offer[145];
        in_tvalid <= 1'b1;
      end
    end
  end

  // drops the offer being presented and all queued ones; call at a falling clk edge
  task automatic flush_offers();
    offers.delete();
    offer_loaded = 1'b0;
    gap_left = 0;
    in_tvalid = 1'b0;
  endtask

  function automatic bit ingest_empty();
    return offers.size() == 0 && !offer_loaded;
  endfunction

  // ready patterns

  int rec_ready_mode = 0;
  int sk_ready_mode = 0;
  int rec_ready_percent = 50;
  int sk_ready_percent = 50;
  longint last_sk_stall = -100000;

  always @(posedge clk) begin
    case (rec_ready_mode)
      0: rec_tready <= 1'b1;
      1: rec_tready <= random_below(100) < rec_ready_percent;
      default: rec_tready <= 1'b0;
    endcase
    case (sk_ready_mode)
      0: sk_ready <= 1'b1;
      1: sk_ready <= random_below(100) < sk_ready_percent;
      default: sk_ready <= 1'b0;
    endcase
  end

  // chunks as accepted, with the sketch words and packets that they must give

  typedef struct {
    int start;
    int length;
    int beats;
    bit reference;
    bit aligned;
    bit buffered;
    bit uncertain;
    bit ref_uncertain;
    bit ref_present;
    bit complete;
    bit aborted;
    int previous;
    int target_number;
    int min_copy;
    int sleep_epoch;
    int side;
    int claim;
    longint first_cycle;
    longint last_cycle;
  } chunk_t;

  typedef struct {
    logic [63:0] word;
    longint cycle;
    int chunk;
  } sketch_expect_t;

  byte unsigned stream [BYTE_SPACE];
  int stream_count = 0;
  chunk_t chunks [CHUNK_SPACE];
  real chunk_last_time [CHUNK_SPACE];
  real first_copy_time [CHUNK_SPACE];
  int chunk_count = 0;
  int open_chunk = -1;
  int last_chunk = -1;
  bit aligned = 1'b0;
  int target_counter = 0;
  int target_map [int];
  int expected_packets [$];
  sketch_expect_t sketch_queue [$];
  int sleep_epoch = 0;
  int claims = 0;
  longint pm_change_cycle = -100000;
  longint pm_request_change_cycle = -100000;
  logic [31:0] cut_mask_model = CUT_MASK_RESET;
  logic [13:0] min_copy_model = MIN_COPY_RESET;
  bit core_in_reset = 1'b0;
  bit checks_armed = 1'b0;
  int cycles_since_release = 0;
  int core_resets = 0;

  // sub-chunks of every chunk, for the index and compare model
  localparam int SUB_SPACE = 1 << 17;
  logic [15:0] sub_sf0 [SUB_SPACE];
  logic [15:0] sub_sf1 [SUB_SPACE];
  int sub_offset [SUB_SPACE];
  int sub_total = 0;
  int sub_first [CHUNK_SPACE];
  int sub_count [CHUNK_SPACE];

  // buffer sides as seen at the ports: busy from the claim to the last record beat
  bit side_busy [2];
  int side_claim [2];
  longint side_free_cycle [2];
  bit claim_may_wait = 1'b0;

  // ingest rate: beats offered back to back must be taken at the stated rate
  longint last_handshake_cycle = -1;
  int last_handshake_bytes = 0;
  bit last_handshake_closed = 1'b0;
  longint offer_start_cycle = -1;
  bit rate_check = 1'b1;

  // counter models, cleared by rst_n and CLEAR
  int chunks_counted = 0;
  int splits_counted = 0;
  int words_counted = 0;
  int pairs_counted = 0;

  // sketch model of the open chunk
  logic [31:0] model_hash;
  logic [31:0] model_features [8];
  logic [31:0] model_mask;
  int model_start;
  int model_index;

  function automatic logic [31:0] rotate_left(input logic [31:0] value, input int amount);
    if (amount == 0) begin
      return value;
    end
    return (value << amount) | (value >> (32 - amount));
  endfunction

  function automatic logic [15:0] fold(input logic [31:0] value);
    return value[31:16] ^ value[15:0];
  endfunction

  function automatic void sketch_byte(input logic [7:0] value, input bit chunk_last);
    logic [31:0] transformed;
    logic [15:0] sf0;
    logic [15:0] sf1;
    logic [63:0] word;
    int offset;
    int length;
    sketch_expect_t entry;
    model_hash = (model_hash << 1) + gear(value);
    for (int i = 0; i < 8; i++) begin
      transformed = rotate_left(model_hash, 4 * i) ^ feature_key(i);
      if (transformed > model_features[i]) begin
        model_features[i] = transformed;
      end
    end
    offset = chunks[open_chunk].length - 1;
    length = offset - model_start + 1;
    if (chunk_last || length == MAX_SUBCHUNK
        || (length >= MIN_SUBCHUNK && (model_hash & model_mask) == 32'd0)) begin
      sf0 = fold(model_features[0] ^ model_features[1] ^ model_features[2] ^ model_features[3]);
      sf1 = fold(model_features[4] ^ model_features[5] ^ model_features[6] ^ model_features[7]);
      word = '0;
      word[15:0] = sf0;
      word[31:16] = sf1;
      word[44:32] = 13'(model_start);
      word[55:45] = 11'(length);
      word[56] = chunks[open_chunk].reference;
      word[57] = chunk_last;
      word[63:58] = 6'(model_index);
      entry.word = word;
      entry.cycle = cycle;
      entry.chunk = open_chunk;
      sketch_queue.push_back(entry);
      if (sub_total < SUB_SPACE) begin
        sub_sf0[sub_total] = sf0;
        sub_sf1[sub_total] = sf1;
        sub_offset[sub_total] = model_start;
        sub_total++;
        sub_count[open_chunk]++;
      end else begin
        report_error("bench sub-chunk store full");
      end
      model_start = offset + 1;
      model_index++;
      for (int i = 0; i < 8; i++) begin
        model_features[i] = '0;
      end
    end
  endfunction

  function automatic void start_chunk(input bit reference);
    int id;
    int previous;
    bit awake;
    id = chunk_count;
    if (chunk_count < CHUNK_SPACE - 1) begin
      chunk_count++;
    end else begin
      report_error("bench chunk table full");
    end
    previous = last_chunk;
    awake = pm_sleep_ack === 1'b0 && pm_sleep_req === 1'b0;
    chunks[id].start = stream_count;
    chunks[id].length = 0;
    chunks[id].beats = 0;
    chunks[id].reference = reference;
    chunks[id].aligned = aligned;
    chunks[id].buffered = awake && aligned;
    chunks[id].uncertain = aligned && (cycle - pm_request_change_cycle) < 12;
    chunks[id].complete = 1'b0;
    chunks[id].aborted = 1'b0;
    chunks[id].previous = previous;
    chunks[id].target_number = -1;
    chunks[id].sleep_epoch = sleep_epoch;
    chunks[id].first_cycle = cycle;
    chunks[id].ref_present = 1'b0;
    chunks[id].side = -1;
    chunks[id].claim = -1;
    first_copy_time[id] = -1.0;
    sub_first[id] = sub_total;
    sub_count[id] = 0;
    chunks[id].ref_uncertain = previous >= 0 && chunks[previous].uncertain;
    if (chunks[id].buffered) begin
      if (previous >= 0 && chunks[previous].buffered && chunks[previous].reference
          && chunks[previous].sleep_epoch == sleep_epoch) begin
        chunks[id].side = chunks[previous].side;
        chunks[id].claim = chunks[previous].claim;
        chunks[id].ref_present = !reference;
      end else begin
        chunks[id].side = claims % 2;
        chunks[id].claim = claims;
        side_claim[claims % 2] = claims;
        claims++;
        claim_may_wait = side_busy[chunks[id].side] || cycle - side_free_cycle[chunks[id].side] < 8;
        side_busy[chunks[id].side] = 1'b1;
      end
    end
    if (!reference) begin
      chunks[id].target_number = target_counter;
      target_map[target_counter] = id;
      target_counter = (target_counter + 1) % 65536;
      if (chunks[id].buffered || chunks[id].uncertain) begin
        expected_packets.push_back(id);
      end
    end
    chunks_counted++;
    open_chunk = id;
    model_hash = '0;
    model_mask = cut_mask_model;
    model_start = 0;
    model_index = 0;
    for (int i = 0; i < 8; i++) begin
      model_features[i] = '0;
    end
  endfunction

  // expected packets of targets whose buffering is certain, built as the
  // interface describes: filing, lookup, compare and extend, records
  typedef struct {
    logic [144:0] beat;
    int chunk;
  } model_beat_t;

  model_beat_t model_beats [$];
  logic [8:0] table_tag [2][128][3];
  logic [5:0] table_descriptor [2][128][3];
  bit table_valid [2][128][3];
  int pair_target [64];
  int pair_reference [64];
  int copy_target [64];
  int copy_reference [64];
  int copy_length [64];

  function automatic void push_model_beat(input int id, input logic [127:0] data, input logic [15:0] keep,
                                          input logic last);
    model_beat_t entry;
    entry.beat = {last, keep, data};
    entry.chunk = id;
    model_beats.push_back(entry);
  endfunction

  function automatic void push_model_insert(input int id, input int offset, input int length,
                                            input bit last);
    logic [127:0] data;
    logic [15:0] keep;
    int position;
    data = '0;
    data[127:124] = REC_INSERT;
    data[13:0] = 14'(length);
    data[28:16] = 13'(offset);
    push_model_beat(id, data, 16'hffff, 1'b0);
    for (int word = offset >> 4; word <= (offset + length - 1) >> 4; word++) begin
      data = '0;
      keep = '0;
      for (int lane = 0; lane < 16; lane++) begin
        position = word * 16 + lane;
        if (position >= offset && position < offset + length) begin
          keep[lane] = 1'b1;
          data[8 * lane +: 8] = stream[chunks[id].start + position];
        end
      end
      push_model_beat(id, data, keep, last && word == (offset + length - 1) >> 4);
    end
  endfunction

  function automatic int table_lookup(input int which, input logic [15:0] feature);
    for (int way = 0; way < 3; way++) begin
      if (table_valid[which][feature[6:0]][way] && table_tag[which][feature[6:0]][way] == feature[15:7]) begin
        return int'(table_descriptor[which][feature[6:0]][way]);
      end
    end
    return -1;
  endfunction

  function automatic void table_file(input int which, input logic [15:0] feature, input int descriptor);
    for (int way = 0; way < 3; way++) begin
      if (!table_valid[which][feature[6:0]][way]) begin
        table_valid[which][feature[6:0]][way] = 1'b1;
        table_tag[which][feature[6:0]][way] = feature[15:7];
        table_descriptor[which][feature[6:0]][way] = 6'(descriptor);
        return;
      end
    end
  endfunction

  function automatic void model_packet(input int id);
    logic [127:0] data;
    int reference;
    int pairs;
    int copies;
    int descriptor;
    int finish;
    int back;
    int forward;
    int back_limit;
    int forward_limit;
    int threshold;
    int target_base;
    int reference_base;
    int target_length;
    int reference_length;
    int position;
    reference = chunks[id].ref_present ? chunks[id].previous : -1;
    target_length = chunks[id].length;
    reference_length = reference >= 0 ? chunks[reference].length : 0;
    pairs = 0;
    copies = 0;
    if (reference >= 0) begin
      for (int w = 0; w < 2; w++) begin
        for (int row = 0; row < 128; row++) begin
          for (int way = 0; way < 3; way++) begin
            table_valid[w][row][way] = 1'b0;
          end
        end
      end
      for (int k = 0; k < sub_count[reference]; k++) begin
        table_file(0, sub_sf0[sub_first[reference] + k], k);
        table_file(1, sub_sf1[sub_first[reference] + k], k);
      end
      for (int k = 0; k < sub_count[id]; k++) begin
        descriptor = table_lookup(0, sub_sf0[sub_first[id] + k]);
        if (descriptor < 0) begin
          descriptor = table_lookup(1, sub_sf1[sub_first[id] + k]);
        end
        if (descriptor >= 0 && descriptor < sub_count[reference]) begin
          pair_target[pairs] = sub_offset[sub_first[id] + k];
          pair_reference[pairs] = sub_offset[sub_first[reference] + descriptor];
          pairs++;
        end
      end
      threshold = chunks[id].min_copy;
      target_base = chunks[id].start;
      reference_base = chunks[reference].start;
      finish = 0;
      for (int p = 0; p < pairs; p++) begin
        if (pair_target[p] < finish) begin
          continue;
        end
        back_limit = pair_target[p] - finish < pair_reference[p] ? pair_target[p] - finish : pair_reference[p];
        back = 0;
        while (back < back_limit && stream[target_base + pair_target[p] - back - 1]
                                    == stream[reference_base + pair_reference[p] - back - 1]) begin
          back++;
        end
        forward_limit = target_length - pair_target[p] < reference_length - pair_reference[p]
                        ? target_length - pair_target[p] : reference_length - pair_reference[p];
        forward = 0;
        while (forward < forward_limit && stream[target_base + pair_target[p] + forward]
                                          == stream[reference_base + pair_reference[p] + forward]) begin
          forward++;
        end
        if (back + forward >= threshold) begin
          copy_target[copies] = pair_target[p] - back;
          copy_reference[copies] = pair_reference[p] - back;
          copy_length[copies] = back + forward;
          copies++;
          finish = pair_target[p] + forward;
        end
      end
    end
    data = '0;
    data[127:124] = REC_PAIR;
    data[13:0] = 14'(target_length);
    data[29:16] = 14'(reference_length);
    data[30] = reference >= 0;
    data[47:32] = 16'(chunks[id].target_number);
    push_model_beat(id, data, 16'hffff, 1'b0);
    position = 0;
    for (int c = 0; c < copies; c++) begin
      if (copy_target[c] > position) begin
        push_model_insert(id, position, copy_target[c] - position, 1'b0);
      end
      data = '0;
      data[127:124] = REC_COPY;
      data[13:0] = 14'(copy_length[c]);
      data[28:16] = 13'(copy_target[c]);
      data[44:32] = 13'(copy_reference[c]);
      position = copy_target[c] + copy_length[c];
      push_model_beat(id, data, 16'hffff, position == target_length);
    end
    if (position < target_length) begin
      push_model_insert(id, position, target_length - position, 1'b1);
    end
  endfunction

  function automatic void close_chunk(input bit last);
    chunks[open_chunk].complete = 1'b1;
    chunks[open_chunk].min_copy = min_copy_model == 0 ? 1 : int'(min_copy_model);
    chunks[open_chunk].last_cycle = cycle;
    chunk_last_time[open_chunk] = $realtime;
    if (last) begin
      aligned = 1'b1;
    end else begin
      splits_counted++;
    end
    if (!chunks[open_chunk].reference && chunks[open_chunk].buffered && !chunks[open_chunk].uncertain
        && !chunks[open_chunk].ref_uncertain) begin
      model_packet(open_chunk);
    end
    last_chunk = open_chunk;
    open_chunk = -1;
  endfunction

  // One full beat every second cycle; a last beat of at most eight bytes
  // takes one cycle. Only beats offered in the cycle after the previous
  // handshake are held to it, and not while a claim may wait for a side or
  // the sketch queue may be full.
  function automatic void check_rate(input int count);
    int latency;
    int bound;
    if (last_handshake_cycle >= 0 && offer_start_cycle == last_handshake_cycle + 1 && rate_check
        && !claim_may_wait && cycle - last_sk_stall > 64 && cycle - pm_change_cycle > 8
        && cycles_since_release > 8) begin
      latency = int'(cycle - last_handshake_cycle);
      bound = last_handshake_closed && last_handshake_bytes <= LANES ? 1 : 2;
      rate_checked++;
      count_check();
      if (latency > bound) begin
        report_error($sformatf("beat taken %0d cycles after the previous one (%0d bytes%s), expected at most %0d",
                               latency, last_handshake_bytes, last_handshake_closed ? ", chunk end" : "",
                               bound));
      end
    end
    last_handshake_cycle = cycle;
    last_handshake_bytes = count;
    last_handshake_closed = in_tlast || (chunks[open_chunk].length + count == MAX_CHUNK);
  endfunction

  function automatic void ingest_beat();
    int count;
    bit chunk_last;
    count = 0;
    while (count < 16 && in_tkeep[count]) begin
      count++;
    end
    if (count == 0 || (in_tkeep >> count) != 16'd0 || (!in_tlast && count != 16)) begin
      report_error($sformatf("bench offered an illegal in_tkeep %h", in_tkeep));
    end
    claim_may_wait = 1'b0;
    if (open_chunk < 0) begin
      start_chunk(in_tuser);
      if (chunks[open_chunk].uncertain || chunks[open_chunk].ref_uncertain) begin
        claim_may_wait = 1'b1;
      end
    end
    check_rate(count);
    for (int b = 0; b < count; b++) begin
      if (stream_count < BYTE_SPACE) begin
        stream[stream_count] = in_tdata[8 * b +: 8];
        stream_count++;
      end else begin
        report_error("bench byte store full");
      end
      chunks[open_chunk].length++;
      chunk_last = (in_tlast && b == count - 1) || chunks[open_chunk].length == MAX_CHUNK;
      sketch_byte(in_tdata[8 * b +: 8], chunk_last);
    end
    chunks[open_chunk].beats++;
    if (in_tlast || chunks[open_chunk].length == MAX_CHUNK) begin
      close_chunk(in_tlast);
    end
  endfunction

  // a reset of the clk domain ends every chunk, word and packet in flight
  function automatic void core_reset_begin();
    core_in_reset = 1'b1;
    core_resets++;
    if (open_chunk >= 0) begin
      chunks[open_chunk].aborted = 1'b1;
      last_chunk = open_chunk;
      open_chunk = -1;
    end
    last_chunk = -1;
    last_handshake_cycle = -1;
    for (int side = 0; side < 2; side++) begin
      side_busy[side] = 1'b0;
      side_free_cycle[side] = cycle;
    end
    aligned = 1'b0;
    target_counter = 0;
    target_map.delete();
    expected_packets.delete();
    model_beats.delete();
    sketch_queue.delete();
    claims = 0;
    cut_mask_model = CUT_MASK_RESET;
    min_copy_model = MIN_COPY_RESET;
    chunks_counted = 0;
    splits_counted = 0;
    words_counted = 0;
    pairs_counted = 0;
    packet_state = 0;
  endfunction

  always @(posedge clk) begin
    if (rst_n !== 1'b1) begin
      cycles_since_release = 0;
      if (checks_armed && in_tready !== 1'b0) begin
        report_error($sformatf("in_tready is %b while rst_n is asserted", in_tready));
      end
      if (!core_in_reset) begin
        core_reset_begin();
      end
    end else begin
      core_in_reset = 1'b0;
      cycles_since_release++;
      if (checks_armed) begin
        if ($isunknown(in_tready)) begin
          report_error("in_tready is unknown after reset");
        end else if (cycles_since_release <= 2 && in_tready) begin
          report_error($sformatf("in_tready high %0d cycles after rst_n release, inside the reset synchronizer",
                                 cycles_since_release));
        end
      end
      if (in_tvalid === 1'b1 && offer_start_cycle <= last_handshake_cycle) begin
        offer_start_cycle = cycle;
      end
      if (in_tvalid && in_tready === 1'b1) begin
        ingest_beat();
      end
    end
  end

  // sketch port monitor

  logic [63:0] sketch_file [FILE_SPACE];
  int sketch_file_count = 0;
  int sketch_file_index = 0;
  bit file_mode = 1'b0;
  bit latency_check = 1'b1;
  bit sk_offer_open = 1'b0;
  longint sk_offer_cycle = 0;
  bit sk_hold = 1'b0;
  logic [63:0] sk_held;
  bit log_words = 1'b0;
  real word_taken_ns [$];

  function automatic string sketch_fields(input logic [63:0] word);
    return $sformatf("%h (sf0 %h sf1 %h offset %0d length %0d ref %b last %b index %0d)",
                     word, word[15:0], word[31:16], word[44:32], word[55:45], word[56], word[57],
                     word[63:58]);
  endfunction

  function automatic void take_sketch_word(input logic [63:0] word, input longint offered);
    sketch_expect_t entry;
    int latency;
    if (log_words) begin
      word_taken_ns.push_back($realtime);
    end
    words_taken++;
    words_counted++;
    if (file_mode) begin
      if (sketch_file_index >= sketch_file_count) begin
        report_error($sformatf("sk_data word %0d beyond the %0d of the case file: got %s",
                               sketch_file_index, sketch_file_count, sketch_fields(word)));
      end else if (word !== sketch_file[sketch_file_index]) begin
        report_error($sformatf("sk_data word %0d: expected %s, got %s", sketch_file_index,
                               sketch_fields(sketch_file[sketch_file_index]), sketch_fields(word)));
      end
      sketch_file_index++;
      count_check();
    end
    if (sketch_queue.size() == 0) begin
      report_error($sformatf("sk_data word with no sub-chunk outstanding: %s", sketch_fields(word)));
      return;
    end
    entry = sketch_queue.pop_front();
    count_check();
    if (word !== entry.word) begin
      report_error($sformatf("sk_data word %0d: expected %s, got %s", words_taken - 1,
                             sketch_fields(entry.word), sketch_fields(word)));
    end
    latency = int'(offered - entry.cycle);
    if (latency_check && last_sk_stall < entry.cycle) begin
      if (latency > max_latency) begin
        max_latency = latency;
      end
      if (latency > LATENCY_BOUND) begin
        report_error($sformatf("sk_valid %0d cycles after the beat with the sub-chunk's last byte (bound %0d): %s",
                               latency, LATENCY_BOUND, sketch_fields(word)));
      end
    end
  endfunction

  always @(posedge clk) begin
    if (rst_n === 1'b1 && checks_armed) begin
      if (sk_ready !== 1'b1) begin
        last_sk_stall = cycle;
      end
      if ($isunknown(sk_valid)) begin
        report_error("sk_valid is unknown");
      end else begin
        if (sk_hold && (!sk_valid || sk_data !== sk_held)) begin
          report_error($sformatf("sk_data changed while sk_valid high and sk_ready low: held %h, now valid %b data %h",
                                 sk_held, sk_valid, sk_data));
        end
        if (sk_valid) begin
          if ($isunknown(sk_data)) begin
            report_error($sformatf("sk_data is unknown while sk_valid: %h", sk_data));
          end
          if (!sk_offer_open) begin
            sk_offer_open = 1'b1;
            sk_offer_cycle = cycle;
          end
          if (sk_ready) begin
            take_sketch_word(sk_data, sk_offer_cycle);
            sk_offer_open = 1'b0;
          end
        end
        sk_hold = sk_valid && !sk_ready;
        sk_held = sk_data;
      end
    end else begin
      sk_offer_open = 1'b0;
      sk_hold = 1'b0;
      if (checks_armed && rst_n !== 1'b1 && sk_valid !== 1'b0) begin
        report_error($sformatf("sk_valid is %b while rst_n is asserted", sk_valid));
      end
    end
  end

  // records port monitor and round-trip decoder

  logic [159:0] record_file [FILE_SPACE];
  int record_file_count = 0;
  int record_file_index = 0;
  int packet_chunk;
  int packet_reference;
  int packet_cover;
  int packet_target_length;
  int packet_beats;
  bit packet_after_insert;
  int literal_word;
  int literal_last_word;
  int insert_begin;
  int insert_end;
  int packets_with_reference = 0;
  int copies_seen = 0;
  bit rec_offer_open = 1'b0;
  real rec_offer_time = 0.0;
  bit rec_hold = 1'b0;
  logic [144:0] rec_held;

  // identical pair for the busy window
  int busy_chunk = -1;

  function automatic string record_fields(input logic [127:0] data, input logic [15:0] keep,
                                          input logic last);
    return $sformatf("data %h keep %h last %b", data, keep, last);
  endfunction

  function automatic void packet_final(input bit last, input bit final_beat);
    if (last && !final_beat) begin
      report_error($sformatf("rec_tlast before the records cover target number %0d (%0d of %0d bytes)",
                             chunks[packet_chunk].target_number, packet_cover, packet_target_length));
      packet_state = 0;
    end else if (!last && final_beat) begin
      report_error($sformatf("records cover target number %0d but rec_tlast is low",
                             chunks[packet_chunk].target_number));
      packet_state = 3;
    end else if (last) begin
      if (chunks[packet_chunk].side >= 0 && chunks[packet_chunk].claim == side_claim[chunks[packet_chunk].side]) begin
        side_busy[chunks[packet_chunk].side] = 1'b0;
        side_free_cycle[chunks[packet_chunk].side] = cycle;
      end
      packet_state = 0;
      packets_done++;
      pairs_counted++;
      count_check();
    end
  endfunction

  function automatic void header_beat(input logic [127:0] data, input logic [15:0] keep,
                                      input logic last);
    int number;
    int id;
    int head;
    int target_length;
    int reference_length;
    bit present;
    number = int'(data[47:32]);
    target_length = int'(data[13:0]);
    reference_length = int'(data[29:16]);
    present = data[30];
    packet_beats = 0;
    if (data[127:124] !== REC_PAIR) begin
      report_error($sformatf("expected a pair header, got %s", record_fields(data, keep, last)));
      packet_state = last ? 0 : 3;
      return;
    end
    if (data[123:48] !== '0 || data[31] !== 1'b0 || data[15:14] !== 2'b00 || keep !== 16'hffff) begin
      report_error($sformatf("pair header with nonzero reserved bits or partial keep: %s",
                             record_fields(data, keep, last)));
    end
    if (!target_map.exists(number)) begin
      report_error($sformatf("pair header for target number %0d, which was never accepted", number));
      packet_state = last ? 0 : 3;
      return;
    end
    id = target_map[number];
    while (expected_packets.size() > 0 && expected_packets[0] != id) begin
      head = expected_packets.pop_front();
      if (!chunks[head].uncertain) begin
        report_error($sformatf("no packet for buffered target number %0d; the next one is number %0d",
                               chunks[head].target_number, number));
      end
    end
    if (expected_packets.size() == 0) begin
      report_error($sformatf("packet for target number %0d, which must not be buffered (aligned %b, awake at its start %b)",
                             number, chunks[id].aligned, chunks[id].buffered));
    end else begin
      void'(expected_packets.pop_front());
    end
    count_check();
    if (!chunks[id].complete) begin
      report_error($sformatf("packet for target number %0d before its last beat was accepted", number));
    end
    if (target_length != chunks[id].length) begin
      report_error($sformatf("pair header of target number %0d: target length %0d, expected %0d",
                             number, target_length, chunks[id].length));
    end
    if (!chunks[id].uncertain && !chunks[id].ref_uncertain && present != chunks[id].ref_present) begin
      report_error($sformatf("pair header of target number %0d: reference present %b, expected %b",
                             number, present, chunks[id].ref_present));
    end
    packet_reference = -1;
    if (present) begin
      packet_reference = chunks[id].previous;
      if (packet_reference < 0 || !chunks[packet_reference].reference
          || !chunks[packet_reference].complete) begin
        report_error($sformatf("target number %0d has a reference, but the chunk before it was none",
                               number));
        packet_reference = -1;
      end else if (chunks[packet_reference].length != reference_length) begin
        report_error($sformatf("pair header of target number %0d: reference length %0d, expected %0d",
                               number, reference_length, chunks[packet_reference].length));
      end
    end else if (reference_length != 0) begin
      report_error($sformatf("pair header of target number %0d: reference length %0d without a reference",
                             number, reference_length));
    end
    if (present) begin
      packets_with_reference++;
    end
    packet_chunk = id;
    packet_cover = 0;
    packet_target_length = chunks[id].length;
    packet_after_insert = 1'b0;
    packet_state = 1;
    if (last) begin
      report_error($sformatf("pair header of target number %0d carries rec_tlast", number));
      packet_state = 0;
    end
  endfunction

  function automatic void record_beat(input logic [127:0] data, input logic [15:0] keep,
                                      input logic last);
    int length;
    int target_offset;
    int reference_offset;
    int threshold;
    int mismatches;
    int target_base;
    int reference_base;
    length = int'(data[13:0]);
    target_offset = int'(data[28:16]);
    reference_offset = int'(data[44:32]);
    target_base = chunks[packet_chunk].start;
    if (keep !== 16'hffff) begin
      report_error($sformatf("record beat with partial keep: %s", record_fields(data, keep, last)));
    end
    if (target_offset != packet_cover) begin
      report_error($sformatf("target number %0d: record at offset %0d, expected %0d (gap or overlap): %s",
                             chunks[packet_chunk].target_number, target_offset, packet_cover,
                             record_fields(data, keep, last)));
    end
    if (length == 0 || target_offset + length > packet_target_length) begin
      report_error($sformatf("target number %0d: record of %0d bytes at %0d outside the %0d-byte target",
                             chunks[packet_chunk].target_number, length, target_offset,
                             packet_target_length));
      packet_state = last ? 0 : 3;
      return;
    end
    case (data[127:124])
      REC_COPY: begin
        copies_seen++;
        if (data[123:45] !== '0 || data[31:29] !== '0 || data[15:14] !== '0) begin
          report_error($sformatf("copy record with nonzero reserved bits: %s",
                                 record_fields(data, keep, last)));
        end
        threshold = chunks[packet_chunk].min_copy;
        if (length < threshold) begin
          report_error($sformatf("target number %0d: copy of %0d bytes, shorter than MIN_COPY %0d",
                                 chunks[packet_chunk].target_number, length, threshold));
        end
        if (packet_reference < 0) begin
          report_error($sformatf("target number %0d: copy record without a reference",
                                 chunks[packet_chunk].target_number));
        end else if (reference_offset + length > chunks[packet_reference].length) begin
          report_error($sformatf("target number %0d: copy from reference bytes %0d to %0d, outside the %0d-byte reference",
                                 chunks[packet_chunk].target_number, reference_offset,
                                 reference_offset + length - 1, chunks[packet_reference].length));
        end else begin
          reference_base = chunks[packet_reference].start;
          mismatches = 0;
          for (int k = 0; k < length; k++) begin
            if (stream[target_base + target_offset + k] != stream[reference_base + reference_offset + k]) begin
              mismatches++;
            end
          end
          count_check();
          if (mismatches != 0) begin
            report_error($sformatf("target number %0d: copy of %0d bytes at target %0d from reference %0d differs in %0d bytes",
                                   chunks[packet_chunk].target_number, length, target_offset,
                                   reference_offset, mismatches));
          end
        end
        if (first_copy_time[packet_chunk] < 0.0) begin
          first_copy_time[packet_chunk] = rec_offer_time;
        end
        packet_cover += length;
        packet_after_insert = 1'b0;
        packet_final(last, packet_cover == packet_target_length);
      end
      REC_INSERT: begin
        if (data[123:29] !== '0 || data[15:14] !== '0) begin
          report_error($sformatf("insert record with nonzero reserved bits: %s",
                                 record_fields(data, keep, last)));
        end
        if (packet_after_insert) begin
          report_error($sformatf("target number %0d: two inserts in a row at offset %0d",
                                 chunks[packet_chunk].target_number, target_offset));
        end
        packet_after_insert = 1'b1;
        insert_begin = target_offset;
        insert_end = target_offset + length;
        literal_word = target_offset >> 4;
        literal_last_word = (insert_end - 1) >> 4;
        packet_cover += length;
        packet_state = 2;
        if (last) begin
          report_error($sformatf("target number %0d: insert record carries rec_tlast",
                                 chunks[packet_chunk].target_number));
          packet_state = 0;
        end
      end
      default: begin
        report_error($sformatf("unknown record kind %0d: %s", data[127:124],
                               record_fields(data, keep, last)));
        packet_state = last ? 0 : 3;
      end
    endcase
  endfunction

  function automatic void literal_beat(input logic [127:0] data, input logic [15:0] keep,
                                       input logic last);
    int position;
    bit in_insert;
    int faults;
    faults = 0;
    for (int lane = 0; lane < 16; lane++) begin
      position = literal_word * 16 + lane;
      in_insert = position >= insert_begin && position < insert_end;
      if (keep[lane] !== in_insert) begin
        faults++;
      end else if (in_insert && data[8 * lane +: 8] !== stream[chunks[packet_chunk].start + position]) begin
        faults++;
      end else if (!in_insert && data[8 * lane +: 8] !== 8'h00) begin
        faults++;
      end
    end
    count_check();
    if (faults != 0) begin
      report_error($sformatf("target number %0d: literal word %0d of insert %0d..%0d has %0d wrong bytes: %s",
                             chunks[packet_chunk].target_number, literal_word, insert_begin,
                             insert_end - 1, faults, record_fields(data, keep, last)));
    end
    literal_word++;
    if (literal_word > literal_last_word) begin
      packet_state = 1;
      packet_final(last, packet_cover == packet_target_length);
    end else if (last) begin
      report_error($sformatf("target number %0d: rec_tlast inside the literal words of an insert",
                             chunks[packet_chunk].target_number));
      packet_state = 0;
    end
  endfunction

  int model_chunk = -1;
  int model_beat_index = 0;
  bit model_faulted = 1'b0;

  function automatic void model_compare(input logic [127:0] data, input logic [15:0] keep,
                                        input logic last);
    model_beat_t entry;
    int number;
    if (packet_state == 0) begin
      model_chunk = -1;
      model_beat_index = 0;
      model_faulted = 1'b0;
      number = int'(data[47:32]);
      if (data[127:124] != REC_PAIR || !target_map.exists(number)) begin
        return;
      end
      model_chunk = target_map[number];
      // packets of uncertain targets have no model; drop models of targets skipped over
      while (model_beats.size() > 0 && model_beats[0].chunk != model_chunk
             && model_beats[0].chunk < model_chunk) begin
        void'(model_beats.pop_front());
      end
      if (model_beats.size() == 0 || model_beats[0].chunk != model_chunk) begin
        model_chunk = -1;
        return;
      end
    end
    if (model_chunk < 0) begin
      return;
    end
    if (model_beats.size() == 0 || model_beats[0].chunk != model_chunk) begin
      if (!model_faulted) begin
        report_error($sformatf("target number %0d: record beat %0d beyond the model's packet: %s",
                               chunks[model_chunk].target_number, model_beat_index,
                               record_fields(data, keep, last)));
      end
      model_faulted = 1'b1;
    end else begin
      entry = model_beats.pop_front();
      count_check();
      if (entry.beat !== {last, keep, data} && !model_faulted) begin
        report_error($sformatf("target number %0d: record beat %0d differs from the model: expected %s, got %s",
                               chunks[model_chunk].target_number, model_beat_index,
                               record_fields(entry.beat[127:0], entry.beat[143:128], entry.beat[144]),
                               record_fields(data, keep, last)));
        model_faulted = 1'b1;
      end
    end
    model_beat_index++;
    if (last) begin
      if (model_beats.size() > 0 && model_beats[0].chunk == model_chunk && !model_faulted) begin
        report_error($sformatf("target number %0d: packet ended %0d beats before the model's",
                               chunks[model_chunk].target_number, model_beats.size()));
      end
      while (model_beats.size() > 0 && model_beats[0].chunk == model_chunk) begin
        void'(model_beats.pop_front());
      end
      model_chunk = -1;
    end
  endfunction

  function automatic void take_record(input logic [127:0] data, input logic [15:0] keep,
                                      input logic last);
    logic [159:0] expected;
    if (file_mode) begin
      expected = record_file[record_file_index];
      if (record_file_index >= record_file_count) begin
        report_error($sformatf("record beat %0d beyond the %0d of the case file: got %s",
                               record_file_index, record_file_count, record_fields(data, keep, last)));
      end else if (data !== expected[127:0] || keep !== expected[143:128] || last !== expected[144]) begin
        report_error($sformatf("record beat %0d: expected %s, got %s", record_file_index,
                               record_fields(expected[127:0], expected[143:128], expected[144]),
                               record_fields(data, keep, last)));
      end
      record_file_index++;
      count_check();
    end
    model_compare(data, keep, last);
    case (packet_state)
      0: header_beat(data, keep, last);
      1: record_beat(data, keep, last);
      2: literal_beat(data, keep, last);
      default: begin
        if (last) begin
          packet_state = 0;
        end
      end
    endcase
  endfunction

  always @(posedge clk) begin
    if (rst_n === 1'b1 && checks_armed) begin
      if ($isunknown(rec_tvalid)) begin
        report_error("rec_tvalid is unknown");
      end else begin
        if (rec_hold && (!rec_tvalid || {rec_tlast, rec_tkeep, rec_tdata} !== rec_held)) begin
          report_error($sformatf("records changed while rec_tvalid high and rec_tready low: held %h, now valid %b %s",
                                 rec_held, rec_tvalid, record_fields(rec_tdata, rec_tkeep, rec_tlast)));
        end
        if (rec_tvalid) begin
          if ($isunknown({rec_tdata, rec_tkeep, rec_tlast})) begin
            report_error($sformatf("record beat is unknown while rec_tvalid: %s",
                                   record_fields(rec_tdata, rec_tkeep, rec_tlast)));
          end
          if (!rec_offer_open) begin
            rec_offer_open = 1'b1;
            rec_offer_time = $realtime;
          end
          if (rec_tready) begin
            take_record(rec_tdata, rec_tkeep, rec_tlast);
            rec_offer_open = 1'b0;
          end
        end
        rec_hold = rec_tvalid && !rec_tready;
        rec_held = {rec_tlast, rec_tkeep, rec_tdata};
      end
    end else begin
      rec_offer_open = 1'b0;
      rec_hold = 1'b0;
      if (checks_armed && rst_n !== 1'b1 && rec_tvalid !== 1'b0) begin
        report_error($sformatf("rec_tvalid is %b while rst_n is asserted", rec_tvalid));
      end
    end
  end

  // power handshake monitor

  logic pm_previous_ack = 1'b1;
  logic pm_previous_req = 1'b0;
  int pm_reset_cycles = 0;
  int pm_request_cycles = 0;

  always @(posedge clk) begin
    if (pm_sleep_req !== pm_previous_req || pm_sleep_ack !== pm_previous_ack) begin
      pm_change_cycle = cycle;
    end
    if (pm_sleep_req !== pm_previous_req) begin
      pm_request_change_cycle = cycle;
    end
    if (pm_sleep_req === 1'b1 && pm_previous_req !== 1'b1) begin
      sleep_epoch++;
    end
    if (rst_n !== 1'b1) begin
      pm_reset_cycles++;
      if (checks_armed && pm_reset_cycles > 2 && pm_sleep_ack !== 1'b1) begin
        report_error($sformatf("pm_sleep_ack is %b while rst_n is asserted; the engine must reset asleep",
                               pm_sleep_ack));
      end
      pm_previous_ack = 1'b1;
    end else begin
      pm_reset_cycles = 0;
      if (checks_armed) begin
        if ($isunknown(pm_sleep_ack)) begin
          report_error("pm_sleep_ack is unknown");
        end else begin
          if (pm_sleep_ack && !pm_previous_ack && pm_sleep_req !== 1'b1) begin
            report_error("pm_sleep_ack rose without pm_sleep_req");
          end
          if (pm_sleep_ack && !pm_previous_ack) begin
            for (int side = 0; side < 2; side++) begin
              side_busy[side] = 1'b0;
              side_free_cycle[side] = cycle;
            end
          end
          // a request raised within its synchronizer's delay may still meet a falling ack
          if (!pm_sleep_ack && pm_previous_ack && pm_sleep_req !== 1'b0 && pm_request_cycles > 4) begin
            report_error($sformatf("pm_sleep_ack fell while pm_sleep_req has been high for %0d cycles",
                                   pm_request_cycles));
          end
          if (pm_sleep_ack && rec_tvalid !== 1'b0) begin
            report_error("rec_tvalid high while pm_sleep_ack is high (isolation)");
          end
        end
      end
      pm_previous_ack = pm_sleep_ack;
    end
    pm_previous_req = pm_sleep_req;
    pm_request_cycles = pm_sleep_req === 1'b1 ? pm_request_cycles + 1 : 0;
  end

  // register port driver and monitor

  bit reg_abort = 1'b0;
  bit reg_armed = 1'b0;
  logic reg_previous_ack = 1'b0;
  logic reg_previous_wr = 1'b0;
  logic [31:0] reg_previous_rdata;
  real reg_ack_time = 0.0;

  // latest rising edges, for the timing of reg_ack
  real clk_rise_ns = -1.0;
  real reg_clk_rise_ns = -1.0;
  real reg_ack_rise_ns = -1.0;

  always @(posedge clk) begin
    clk_rise_ns = $realtime;
  end

  always @(posedge reg_clk) begin
    reg_clk_rise_ns = $realtime;
  end

  always @(posedge reg_ack) begin
    reg_ack_rise_ns = $realtime;
  end

  task automatic reg_access(input bit write, input logic [3:0] address, input logic [31:0] value,
                            output logic [31:0] result, output bit done);
    int waited;
    done = 1'b0;
    result = 'x;
    @(negedge reg_clk);
    if (reg_abort) begin
      return;
    end
    reg_wr = write;
    reg_addr = address;
    reg_wdata = value;
    reg_req = 1'b1;
    waited = 0;
    forever begin
      @(posedge reg_clk);
      if (reg_abort) begin
        reg_req = 1'b0;
        return;
      end
      if (reg_ack === 1'b1) begin
        break;
      end
      waited++;
      if (waited > 400) begin
        report_error($sformatf("no reg_ack for the %s of address %0d", write ? "write" : "read", address));
        reg_req = 1'b0;
        return;
      end
    end
    reg_ack_time = $realtime;
    result = reg_rdata;
    @(negedge reg_clk);
    if (reg_abort) begin
      return;
    end
    reg_req = 1'b0;
    waited = 0;
    forever begin
      @(posedge reg_clk);
      if (reg_abort) begin
        return;
      end
      if (reg_ack === 1'b0) begin
        break;
      end
      waited++;
      if (waited > 400) begin
        report_error($sformatf("reg_ack stays high after reg_req fell, address %0d", address));
        return;
      end
    end
    done = 1'b1;
    if (write) begin
      register_written(address, value);
    end
  endtask

  function automatic void register_written(input logic [3:0] address, input logic [31:0] value);
    case (address)
      REG_CUT_MASK: cut_mask_model = value;
      REG_MIN_COPY: min_copy_model = value[13:0];
      REG_CLEAR: begin
        chunks_counted = 0;
        splits_counted = 0;
        words_counted = 0;
        pairs_counted = 0;
      end
      default: ;
    endcase
  endfunction

  task automatic reg_write(input logic [3:0] address, input logic [31:0] value);
    logic [31:0] result;
    bit done;
    reg_access(1'b1, address, value, result, done);
    if (!done) begin
      report_error($sformatf("register write to address %0d did not complete", address));
    end
  endtask

  task automatic reg_read(input logic [3:0] address, output logic [31:0] result);
    bit done;
    reg_access(1'b0, address, '0, result, done);
    if (!done) begin
      report_error($sformatf("register read of address %0d did not complete", address));
    end
  endtask

  task automatic reg_expect(input logic [3:0] address, input logic [31:0] expected, input string what);
    logic [31:0] result;
    reg_read(address, result);
    count_check();
    if (result !== expected) begin
      report_error($sformatf("register %0d (%s): read %h, expected %h", address, what, result, expected));
    end
  endtask

  always @(posedge reg_clk) begin
    if (reg_rst_n !== 1'b1) begin
      if (reg_armed && reg_ack !== 1'b0) begin
        report_error($sformatf("reg_ack is %b while reg_rst_n is asserted", reg_ack));
      end
      reg_previous_ack = 1'b0;
    end else if (reg_armed) begin
      if ($isunknown(reg_ack)) begin
        report_error("reg_ack is unknown");
      end else begin
        if (reg_ack && !reg_previous_ack) begin
          if (reg_req !== 1'b1) begin
            report_error("reg_ack rose without reg_req");
          end
          reg_previous_wr = reg_wr;
        end
        if (!reg_ack && reg_previous_ack && reg_req !== 1'b0) begin
          report_error("reg_ack fell while reg_req is still high");
        end
        if (reg_ack && reg_previous_ack && !reg_previous_wr && reg_rdata !== reg_previous_rdata) begin
          report_error($sformatf("reg_rdata changed while reg_ack is high: %h to %h",
                                 reg_previous_rdata, reg_rdata));
        end
        if (reg_ack && !reg_wr && $isunknown(reg_rdata)) begin
          report_error($sformatf("reg_rdata is unknown on a read: %h", reg_rdata));
        end
      end
      reg_previous_ack = reg_ack;
      reg_previous_rdata = reg_rdata;
    end
  end

  // resets and wake-up

  task automatic core_reset(input int length);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (length) @(negedge clk);
    rst_n = 1'b1;
  endtask

  // both resets from the start, each at its minimum length
  task automatic reset_both();
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    reg_abort = 1'b1;
    reg_req = 1'b0;
    fork
      begin
        repeat (CORE_RESET_CYCLES) @(posedge clk);
        @(negedge clk);
        checks_armed = 1'b1;
        rst_n = 1'b1;
      end
      begin
        #(REG_RESET_CYCLES * REG_PERIOD_NS);
        reg_armed = 1'b1;
        reg_rst_n = 1'b1;
      end
    join
    reg_abort = 1'b0;
  endtask

  task automatic wait_awake();
    int waited;
    waited = 0;
    while (pm_sleep_ack !== 1'b0) begin
      @(posedge clk);
      waited++;
      if (waited > WAKE_TIMEOUT_CYCLES) begin
        report_error($sformatf("pm_sleep_ack still %b %0d cycles after the wake request", pm_sleep_ack, waited));
        return;
      end
    end
    count_check();
  endtask

  task automatic wait_asleep(input int limit);
    int waited;
    waited = 0;
    while (pm_sleep_ack !== 1'b1) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        report_error($sformatf("pm_sleep_ack still low %0d cycles after the sleep request", waited));
        return;
      end
    end
    count_check();
  endtask

  // waits until every offer is taken and every word and packet has left
  task automatic wait_quiet(input int limit);
    int waited;
    int outstanding;
    waited = 0;
    forever begin
      outstanding = 0;
      foreach (expected_packets[i]) begin
        if (!chunks[expected_packets[i]].uncertain) begin
          outstanding++;
        end
      end
      if (ingest_empty() && open_chunk < 0 && sketch_queue.size() == 0 && outstanding == 0
          && packet_state == 0) begin
        break;
      end
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        report_error($sformatf("traffic did not drain in %0d cycles: %0d offers, %0d sketch words, %0d packets outstanding, packet state %0d",
                               limit, offers.size() + offer_loaded, sketch_queue.size(), outstanding,
                               packet_state));
        return;
      end
    end
    wait_cycles(64);
    expected_packets.delete();
  endtask

  task automatic check_counters();
    reg_expect(REG_CHUNKS, chunks_counted, "CHUNKS");
    reg_expect(REG_SPLITS, splits_counted, "SPLITS");
    reg_expect(REG_SUBCHUNKS, words_counted, "SUBCHUNKS");
    reg_expect(REG_PAIRS, pairs_counted, "PAIRS");
  endtask

  // case files

  logic [159:0] input_file [FILE_SPACE];
  logic [31:0] config_file [4];

  function automatic bit file_exists(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0) begin
      return 1'b0;
    end
    $fclose(handle);
    return 1'b1;
  endfunction

  task automatic load_case(input string name, output int beats);
    string base;
    base = {"tests/cases/", name};
    beats = 0;
    if (!file_exists({base, ".in.hex"}) || !file_exists({base, ".sk.hex"})
        || !file_exists({base, ".rec.hex"}) || !file_exists({base, ".cfg.hex"})) begin
      report_error($sformatf("case %s is missing a file", base));
      return;
    end
    // all ones marks a line that the file did not fill; no valid line is all ones
    for (int i = 0; i < FILE_SPACE; i++) begin
      input_file[i] = '1;
      sketch_file[i] = '1;
      record_file[i] = '1;
    end
    $readmemh({base, ".in.hex"}, input_file);
    $readmemh({base, ".sk.hex"}, sketch_file);
    $readmemh({base, ".rec.hex"}, record_file);
    $readmemh({base, ".cfg.hex"}, config_file);
    beats = int'(input_file[0][31:0]);
    sketch_file_count = int'(sketch_file[0][31:0]);
    record_file_count = int'(record_file[0][31:0]);
    if (beats < 1 || beats >= FILE_SPACE - 1 || input_file[beats] === '1 || input_file[beats + 1] !== '1
        || sketch_file_count >= FILE_SPACE - 1 || record_file_count >= FILE_SPACE - 1
        || sketch_file[sketch_file_count + 1] !== '1 || record_file[record_file_count + 1] !== '1
        || config_file[0] != 2) begin
      report_error($sformatf("case %s: the input or settings file does not hold its stated count", name));
    end
    // shift the counts off the front
    for (int i = 0; i < beats; i++) begin
      input_file[i] = input_file[i + 1];
    end
    for (int i = 0; i < sketch_file_count; i++) begin
      sketch_file[i] = sketch_file[i + 1];
    end
    for (int i = 0; i < record_file_count; i++) begin
      record_file[i] = record_file[i + 1];
    end
    if ((sketch_file_count > 0 && sketch_file[sketch_file_count - 1] === '1)
        || (record_file_count > 0 && record_file[record_file_count - 1] === '1)) begin
      report_error($sformatf("case %s: an expected file is shorter than its stated count", name));
    end
    sketch_file_index = 0;
    record_file_index = 0;
    $display("case %s: %0d beats, %0d sketch words, %0d record beats, CUT_MASK %h MIN_COPY %0d",
             name, beats, sketch_file_count, record_file_count, config_file[1], config_file[2]);
  endtask

  task automatic start_case(input string name, output int beats);
    load_case(name, beats);
    reg_write(REG_CUT_MASK, config_file[1]);
    reg_write(REG_MIN_COPY, config_file[2]);
    file_mode = 1'b1;
  endtask

  task automatic push_case(input int beats);
    for (int i = 0; i < beats; i++) begin
      offers.push_back(input_file[i]);
    end
  endtask

  task automatic finish_case();
    count_check();
    if (sketch_file_index != sketch_file_count) begin
      report_error($sformatf("%0d sketch words taken, the case expects %0d", sketch_file_index,
                             sketch_file_count));
    end
    if (record_file_index != record_file_count) begin
      report_error($sformatf("%0d record beats taken, the case expects %0d", record_file_index,
                             record_file_count));
    end
    file_mode = 1'b0;
  endtask

  // generated traffic

  byte unsigned build_reference [16384];
  byte unsigned build_target [16384];
  int build_reference_length = 0;
  int build_target_length = 0;

  task automatic push_bytes(input bit from_target, input int length, input bit reference,
                            input int gap_limit);
    logic [159:0] offer;
    int count;
    for (int beat = 0; beat * 16 < length; beat++) begin
      offer = '0;
      count = length - beat * 16 < 16 ? length - beat * 16 : 16;
      for (int lane = 0; lane < 16; lane++) begin
        if (lane < count) begin
          offer[8 * lane +: 8] = from_target ? build_target[beat * 16 + lane] : build_reference[beat * 16 + lane];
          offer[128 + lane] = 1'b1;
        end else begin
          offer[8 * lane +: 8] = 8'(next_random());
        end
      end
      offer[144] = (beat + 1) * 16 >= length;
      offer[145] = reference;
      if (gap_limit > 0 && random_below(8) == 0) begin
        offer[159:152] = 8'(random_below(gap_limit + 1));
      end
      offers.push_back(offer);
    end
  endtask

  task automatic make_reference(input int length, input int style);
    build_reference_length = length;
    for (int i = 0; i < length; i++) begin
      case (style)
        0: build_reference[i] = 8'(next_random());
        1: build_reference[i] = 8'(next_random() % 4);
        default: build_reference[i] = 8'(i * 7 + (i >> 9));
      endcase
    end
  endtask

  // the target is the reference with runs replaced, inserted and deleted
  task automatic make_target(input int edits, input int limit);
    int position;
    int run;
    int kind;
    int length;
    length = build_reference_length;
    for (int i = 0; i < length; i++) begin
      build_target[i] = build_reference[i];
    end
    for (int e = 0; e < edits; e++) begin
      if (length < 2) begin
        break;
      end
      position = random_below(length);
      run = 1 + random_below(64);
      kind = random_below(3);
      if (kind == 0) begin
        for (int i = position; i < position + run && i < length; i++) begin
          build_target[i] = 8'(next_random());
        end
      end else if (kind == 1) begin
        if (length + run > limit) begin
          run = limit - length;
        end
        for (int i = length + run - 1; i >= position + run; i--) begin
          build_target[i] = build_target[i - run];
        end
        for (int i = position; i < position + run; i++) begin
          build_target[i] = 8'(next_random());
        end
        length += run;
      end else begin
        if (position + run > length - 1) begin
          run = length - 1 - position;
        end
        for (int i = position; i < length - run; i++) begin
          build_target[i] = build_target[i + run];
        end
        length -= run;
      end
    end
    if (length < 1) begin
      length = 1;
    end
    build_target_length = length;
  endtask

  task automatic push_pair(input int length, input int edits, input int gap_limit);
    make_reference(length, 0);
    make_target(edits, 8192);
    push_bytes(1'b0, build_reference_length, 1'b1, gap_limit);
    push_bytes(1'b1, build_target_length, 1'b0, gap_limit);
  endtask

  task automatic push_lone(input int length, input bit reference, input int gap_limit);
    make_reference(length, 0);
    push_bytes(1'b0, length, reference, gap_limit);
  endtask

  // waits until the given number of beats of the open chunk have been accepted
  task automatic wait_chunk_beats(input bit reference, input int beats, input int limit);
    int waited;
    waited = 0;
    while (!(open_chunk >= 0 && chunks[open_chunk].reference == reference
             && chunks[open_chunk].beats >= beats)) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        report_error("the expected chunk never reached the reset point");
        return;
      end
    end
  endtask

  // runs

  task automatic run_case(input string name);
    int beats;
    start_case(name, beats);
    push_case(beats);
    wait_quiet(400000);
    finish_case();
    check_counters();
  endtask

  // pair cycles: first beat of one 8 KB reference to the next, after the first pair
  task automatic report_pair_cycles();
    longint total;
    int pairs;
    bit first;
    total = 0;
    pairs = 0;
    first = 1'b1;
    for (int i = 0; i + 2 < chunk_count; i++) begin
      if (chunks[i].reference && chunks[i].length == MAX_CHUNK && !chunks[i + 1].reference
          && chunks[i + 1].length == MAX_CHUNK && chunks[i + 2].reference) begin
        if (first) begin
          first = 1'b0;
        end else begin
          total += chunks[i + 2].first_cycle - chunks[i].first_cycle;
          pairs++;
        end
      end
    end
    count_check();
    if (pairs == 0) begin
      report_error("no steady-state 8 KB pair to measure");
      return;
    end
    $display("FIGURE pair_cycles %0d", (total + pairs - 1) / pairs);
    $display("pair cycles %0.1f over %0d pairs", real'(total) / real'(pairs), pairs);
  endtask

  // An identical 8 KB pair is one copy found by forward extension over the
  // whole chunk, 512 cycles at 16 bytes a cycle. Compare cannot start before
  // the target's last beat, and its last pairing reaches the engine within
  // 10 + 7 cycles of that beat, so it is running 24 cycles after it. Its
  // copy record leaves after the extension ends, so compare is still busy
  // 16 cycles before that record is first offered.
  function automatic void choose_busy_pair();
    bit same;
    int pairs;
    pairs = 0;
    for (int i = 0; i + 1 < chunk_count; i++) begin
      if (chunks[i].reference && chunks[i].length == MAX_CHUNK && !chunks[i + 1].reference
          && chunks[i + 1].length == MAX_CHUNK) begin
        pairs++;
        same = 1'b1;
        for (int k = 0; k < MAX_CHUNK; k++) begin
          if (stream[chunks[i].start + k] != stream[chunks[i + 1].start + k]) begin
            same = 1'b0;
            break;
          end
        end
        if (same && pairs > 1) begin
          busy_chunk = i + 1;
          return;
        end
      end
    end
  endfunction

  task automatic report_busy_window();
    real start_ns;
    real end_ns;
    count_check();
    if (busy_chunk < 0 || first_copy_time[busy_chunk] < 0.0) begin
      report_error("no identical 8 KB pair with a copy record for the busy window");
      return;
    end
    start_ns = chunk_last_time[busy_chunk] + 24.0 * period_ns;
    end_ns = first_copy_time[busy_chunk] - 16.0 * period_ns;
    if (end_ns - start_ns < 256.0 * period_ns) begin
      report_error($sformatf("busy window of target number %0d is only %0.1f cycles long",
                             chunks[busy_chunk].target_number, (end_ns - start_ns) / period_ns));
    end
    $display("FIGURE busy_start_ns %0.3f", start_ns);
    $display("FIGURE busy_end_ns %0.3f", end_ns);
  endtask

  task automatic run_workload();
    int beats;
    start_case("workload", beats);
    push_case(beats);
    wait_quiet(400000);
    finish_case();
    report_pair_cycles();
    choose_busy_pair();
    report_busy_window();
    check_counters();
  endtask

  // With CUT_MASK 0 every 128 bytes are a sub-chunk, and the target changes
  // one byte in every second one, so the pair gives 16 copies.
  task automatic push_copies_pair();
    make_reference(4096, 0);
    for (int i = 0; i < 4096; i++) begin
      build_target[i] = build_reference[i];
    end
    for (int k = 0; k < 16; k++) begin
      build_target[256 * k + 200] = ~build_target[256 * k + 200];
    end
    build_target_length = 4096;
    push_bytes(1'b0, 4096, 1'b1, 0);
    push_bytes(1'b1, 4096, 1'b0, 0);
  endtask

  task automatic run_stalls();
    int beats;
    int copies;
    start_case("workload", beats);
    push_case(beats);
    wait_chunk_beats(1'b1, 100, 100000);
    sk_ready_mode = 2;
    wait_cycles(700);
    sk_ready_mode = 0;
    wait_chunk_beats(1'b0, 200, 100000);
    rec_ready_mode = 2;
    wait_cycles(2500);
    rec_ready_mode = 0;
    wait_chunk_beats(1'b1, 300, 100000);
    sk_ready_mode = 1;
    rec_ready_mode = 1;
    wait_cycles(4000);
    sk_ready_mode = 0;
    wait_cycles(1500);
    rec_ready_mode = 0;
    wait_quiet(400000);
    finish_case();
    check_counters();
    // tiny chunks back to back while both ready inputs toggle at random
    sk_ready_mode = 1;
    rec_ready_mode = 1;
    for (int i = 0; i < 400; i++) begin
      push_lone(1 + random_below(8), random_below(2) == 1, 0);
    end
    wait_quiet(200000);
    sk_ready_mode = 0;
    rec_ready_mode = 0;
    check_counters();
    // the pair of 16 copies while the records are held back, so that the
    // compare engine waits for room behind the emitter
    reg_write(REG_CUT_MASK, 32'h0);
    copies = copies_seen;
    rec_ready_mode = 2;
    push_copies_pair();
    wait_cycles(6000);
    rec_ready_mode = 0;
    wait_quiet(200000);
    reg_write(REG_CUT_MASK, CUT_MASK_RESET);
    count_check();
    if (copies_seen - copies < 16) begin
      report_error($sformatf("the held-back pair gave %0d copies, expected 16", copies_seen - copies));
    end
    check_counters();
  endtask

  // A tiny pair X, then a tiny pair Y on the other side whose target ends
  // after an idle gap swept over the cycles around the take of X by
  // compare, so that one gap puts Y's pair event in the cycle of that take.
  // Each gap runs with X on both sides, so the pair before the coincidence
  // had its sides the other way round.
  task automatic pair_take_sweep();
    int side;
    for (int gap = 0; gap < 40; gap++) begin
      for (int first_side = 0; first_side < 2; first_side++) begin
        wait_quiet(20000);
        side = claims % 2;
        if (side != first_side) begin
          push_lone(16, 1'b0, 0);
          wait_quiet(20000);
        end
        make_reference(20, 0);
        make_target(0, 8192);
        push_bytes(1'b0, build_reference_length, 1'b1, 0);
        push_bytes(1'b1, build_target_length, 1'b0, 0);
        make_reference(8, 0);
        make_target(1, 8);
        push_bytes(1'b0, build_reference_length, 1'b1, 0);
        push_bytes(1'b1, build_target_length, 1'b0, 0);
        offers[offers.size() - 1][159:152] = 8'(gap);
      end
    end
    wait_quiet(20000);
  endtask

  task automatic run_gaps();
    int beats;
    start_case("gaps", beats);
    rec_ready_percent = 30 + random_below(60);
    rec_ready_mode = 1;
    push_case(beats);
    wait_quiet(400000);
    rec_ready_mode = 0;
    finish_case();
    pair_take_sweep();
    // MIN_COPY 0 is taken as 1, so a pairing with one equal byte is a copy
    reg_write(REG_MIN_COPY, 32'd0);
    push_pair(3000, 40, 0);
    push_pair(600, 12, 0);
    wait_quiet(100000);
    check_counters();
  endtask

  task automatic run_reset_core();
    logic [31:0] value;
    reg_write(REG_CUT_MASK, 32'h0f0f_0000);
    reg_write(REG_MIN_COPY, 32'd24);
    push_lone(16, 1'b0, 0);
    push_pair(3000, 4, 0);
    push_pair(2500, 3, 0);
    wait_quiet(100000);
    // mid-reference reset, with a beat and a register read at its end
    push_pair(3000, 4, 0);
    wait_chunk_beats(1'b1, 90, 100000);
    @(negedge clk);
    rst_n = 1'b0;
    flush_offers();
    repeat (CORE_RESET_CYCLES - 1) @(negedge clk);
    push_bytes(1'b0, build_reference_length, 1'b1, 0);
    push_bytes(1'b1, build_target_length, 1'b0, 0);
    push_pair(2000, 3, 0);
    @(negedge clk);
    if (pm_sleep_ack !== 1'b1) begin
      report_error("pm_sleep_ack low at the end of rst_n");
    end
    rst_n = 1'b1;
    reg_expect(REG_CUT_MASK, CUT_MASK_RESET, "CUT_MASK after rst_n");
    reg_expect(REG_MIN_COPY, MIN_COPY_RESET, "MIN_COPY after rst_n");
    wait_awake();
    wait_quiet(100000);
    count_check();
    if (packets_with_reference < 3) begin
      report_error($sformatf("only %0d packets with a reference before the target reset", packets_with_reference));
    end
    // mid-target reset; the resent reference starts after the wake-up and is still not buffered
    push_pair(3000, 4, 0);
    wait_chunk_beats(1'b0, 60, 100000);
    @(negedge clk);
    rst_n = 1'b0;
    flush_offers();
    repeat (CORE_RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    wait_awake();
    wait_cycles(8);
    push_bytes(1'b0, build_reference_length, 1'b1, 0);
    push_bytes(1'b1, build_target_length, 1'b0, 0);
    push_pair(2800, 5, 0);
    push_pair(1200, 2, 0);
    wait_quiet(100000);
    check_counters();
  endtask

  task automatic run_regs();
    logic [31:0] value;
    // asleep, so STATUS keeps its reset value
    pm_sleep_req = 1'b1;
    wait_cycles(40);
    reg_expect(REG_ID, ID_VALUE, "ID");
    reg_expect(REG_CUT_MASK, CUT_MASK_RESET, "CUT_MASK");
    reg_expect(REG_MIN_COPY, 32'(MIN_COPY_RESET), "MIN_COPY");
    reg_expect(REG_STATUS, 32'h1, "STATUS");
    reg_expect(REG_CHUNKS, 0, "CHUNKS");
    reg_expect(REG_SPLITS, 0, "SPLITS");
    reg_expect(REG_SUBCHUNKS, 0, "SUBCHUNKS");
    reg_expect(REG_PAIRS, 0, "PAIRS");
    reg_expect(REG_CLEAR, 0, "CLEAR");
    for (int address = 9; address < 16; address++) begin
      reg_expect(4'(address), 0, "unmapped");
    end
    reg_write(REG_CUT_MASK, 32'hffff_ffff);
    reg_expect(REG_CUT_MASK, 32'hffff_ffff, "CUT_MASK");
    reg_write(REG_CUT_MASK, 32'h0000_0000);
    reg_expect(REG_CUT_MASK, 32'h0000_0000, "CUT_MASK");
    reg_write(REG_CUT_MASK, 32'ha5c3_5a3c);
    reg_expect(REG_CUT_MASK, 32'ha5c3_5a3c, "CUT_MASK");
    reg_write(REG_MIN_COPY, 32'hffff_ffff);
    reg_expect(REG_MIN_COPY, 32'h0000_3fff, "MIN_COPY");
    reg_write(REG_MIN_COPY, 32'h0000_2aaa);
    reg_expect(REG_MIN_COPY, 32'h0000_2aaa, "MIN_COPY");
    reg_write(REG_ID, 32'h1234_5678);
    reg_write(REG_STATUS, 32'hffff_ffff);
    reg_write(REG_CHUNKS, 32'h55);
    reg_write(REG_SPLITS, 32'h55);
    reg_write(REG_SUBCHUNKS, 32'h55);
    reg_write(REG_PAIRS, 32'h55);
    for (int address = 9; address < 16; address++) begin
      reg_write(4'(address), 32'h0bad_0000 | address);
    end
    reg_expect(REG_ID, ID_VALUE, "ID after writes");
    reg_expect(REG_CUT_MASK, 32'ha5c3_5a3c, "CUT_MASK after other writes");
    reg_expect(REG_MIN_COPY, 32'h0000_2aaa, "MIN_COPY after other writes");
    reg_expect(REG_STATUS, 32'h1, "STATUS after writes");
    reg_expect(REG_CHUNKS, 0, "CHUNKS after writes");
    reg_expect(REG_PAIRS, 0, "PAIRS after writes");
    for (int address = 9; address < 16; address++) begin
      reg_expect(4'(address), 0, "unmapped after writes");
    end
    reg_write(REG_CUT_MASK, CUT_MASK_RESET);
    reg_write(REG_MIN_COPY, 32'(MIN_COPY_RESET));
    // awake, then counters against traffic
    @(negedge clk);
    pm_sleep_req = 1'b0;
    wait_awake();
    wait_cycles(20);
    reg_expect(REG_STATUS, 32'h0, "STATUS awake, not aligned");
    push_lone(16, 1'b0, 0);
    make_reference(9000, 0);
    push_bytes(1'b0, 9000, 1'b1, 0);
    make_target(3, 8192);
    push_bytes(1'b1, build_target_length, 1'b0, 0);
    push_pair(3000, 3, 4);
    push_lone(700, 1'b0, 0);
    wait_quiet(100000);
    reg_expect(REG_STATUS, 32'h8, "STATUS aligned and idle");
    check_counters();
    count_check();
    if (splits_counted < 1 || pairs_counted < 3) begin
      report_error($sformatf("the traffic gave %0d splits and %0d packets, too few to test the counters",
                             splits_counted, pairs_counted));
    end
    reg_write(REG_CLEAR, 32'h1);
    reg_expect(REG_CHUNKS, 0, "CHUNKS after CLEAR");
    reg_expect(REG_SPLITS, 0, "SPLITS after CLEAR");
    reg_expect(REG_SUBCHUNKS, 0, "SUBCHUNKS after CLEAR");
    reg_expect(REG_PAIRS, 0, "PAIRS after CLEAR");
    reg_expect(REG_CLEAR, 0, "CLEAR");
    // a side stays busy while its records are held back
    rec_ready_mode = 2;
    push_pair(1500, 2, 0);
    while (!(open_chunk < 0 && ingest_empty())) begin
      @(posedge clk);
    end
    wait_cycles(200);
    reg_read(REG_STATUS, value);
    count_check();
    if (value !== (32'h8 | (32'h2 << chunks[last_chunk].side))) begin
      report_error($sformatf("STATUS %h while side %0d holds a pair, expected %h", value,
                             chunks[last_chunk].side, 32'h8 | (32'h2 << chunks[last_chunk].side)));
    end
    rec_ready_mode = 0;
    wait_quiet(100000);
    reg_expect(REG_STATUS, 32'h8, "STATUS after the pair left");
    check_counters();
    // thresholds written in the middle of a target: CUT_MASK applies from the
    // next chunk, MIN_COPY from this pair, whose compare has not started
    make_reference(6000, 0);
    make_target(6, 8192);
    push_bytes(1'b0, build_reference_length, 1'b1, 0);
    push_bytes(1'b1, build_target_length, 1'b0, 0);
    wait_chunk_beats(1'b0, 60, 100000);
    reg_write(REG_CUT_MASK, 32'h0f0f_0000);
    reg_write(REG_MIN_COPY, 32'd200);
    count_check();
    if (open_chunk < 0 || chunks[open_chunk].reference) begin
      report_error("the threshold writes did not complete within the target");
    end
    push_pair(5000, 5, 0);
    wait_quiet(100000);
    reg_write(REG_CUT_MASK, CUT_MASK_RESET);
    reg_write(REG_MIN_COPY, 32'(MIN_COPY_RESET));
    push_pair(3000, 5, 0);
    wait_quiet(100000);
    check_counters();
    for (int round = 0; round < 3; round++) begin
      clear_under_traffic();
    end
  endtask

  // CLEAR under traffic. The write is performed in a clk cycle between the
  // rise of reg_req and that of reg_ack, and the counters keep only the events
  // after that cycle, so every event after reg_ack rose must be counted.
  task automatic clear_under_traffic();
    real requested;
    real acknowledged;
    int first_chunk;
    int low;
    int high;
    logic [31:0] value;
    logic [31:0] result;
    bit done;
    wait_quiet(100000);
    first_chunk = chunk_count;
    for (int i = 0; i < 300; i++) begin
      push_lone(1 + random_below(8), 1'b1, 0);
    end
    wait_cycles(100 + random_below(40));
    word_taken_ns.delete();
    log_words = 1'b1;
    reg_ack_rise_ns = -1.0;
    requested = $realtime;
    reg_access(1'b1, REG_CLEAR, 32'h1, result, done);
    acknowledged = reg_ack_rise_ns;
    if (!done) begin
      report_error("CLEAR under traffic did not complete");
    end
    wait_quiet(100000);
    log_words = 1'b0;
    count_check();
    if (open_chunk >= 0 || chunk_count - first_chunk < 300
        || chunk_last_time[chunk_count - 1] < acknowledged + 20.0 * period_ns) begin
      report_error("the chunks did not run on past the CLEAR access");
    end
    low = 0;
    high = 0;
    for (int id = first_chunk; id < chunk_count; id++) begin
      if (chunk_last_time[id] > requested) begin
        high++;
      end
      if (chunk_last_time[id] >= acknowledged) begin
        low++;
      end
    end
    reg_read(REG_CHUNKS, value);
    count_check();
    if (value < low || value > high) begin
      report_error($sformatf("CHUNKS %0d after CLEAR under traffic, expected %0d to %0d", value, low, high));
    end
    chunks_counted = int'(value);
    low = 0;
    high = 0;
    foreach (word_taken_ns[i]) begin
      if (word_taken_ns[i] > requested) begin
        high++;
      end
      if (word_taken_ns[i] >= acknowledged) begin
        low++;
      end
    end
    reg_read(REG_SUBCHUNKS, value);
    count_check();
    if (value < low || value > high) begin
      report_error($sformatf("SUBCHUNKS %0d after CLEAR under traffic, expected %0d to %0d", value, low, high));
    end
    words_counted = int'(value);
    check_counters();
  endtask

  // The request comes back at every cycle of the wake sequence. Before
  // pm_sleep_ack falls the engine must stay asleep; after it, a normal
  // request takes it back to sleep. Both must be seen.
  task automatic wake_sweep();
    int stayed;
    int woke;
    bit fell;
    stayed = 0;
    woke = 0;
    for (int delay = 0; delay < 32; delay++) begin
      @(negedge clk);
      pm_sleep_req = 1'b0;
      repeat (delay) @(negedge clk);
      pm_sleep_req = 1'b1;
      fell = pm_sleep_ack !== 1'b1;
      for (int i = 0; i < 40; i++) begin
        @(posedge clk);
        if (pm_sleep_ack !== 1'b1) begin
          fell = 1'b1;
        end
      end
      wait_asleep(2000);
      if (fell) begin
        woke++;
      end else begin
        stayed++;
      end
    end
    $display("wake sweep: %0d requests kept the engine asleep, %0d came after the wake-up", stayed, woke);
    count_check();
    if (stayed == 0 || woke == 0) begin
      report_error("the wake sweep did not cross the fall of pm_sleep_ack");
    end
  endtask

  // With the request low, pm_sleep_ack falls after the request synchronizer
  // (two clk edges), one edge in SLEEP, WAKE_RESET_CYCLES in WAKE and one in
  // RELEASED, counted from the fall of pm_sleep_req at a falling clk edge.
  localparam int WAKE_ACK_CYCLES = 2 + 1 + WAKE_RESET_CYCLES + 1;

  task automatic wake_exact();
    int edges;
    @(negedge clk);
    pm_sleep_req = 1'b0;
    edges = 0;
    while (pm_sleep_ack !== 1'b0 && edges <= WAKE_TIMEOUT_CYCLES) begin
      @(negedge clk);
      edges++;
    end
    count_check();
    if (edges != WAKE_ACK_CYCLES) begin
      report_error($sformatf("pm_sleep_ack fell %0d clk edges after pm_sleep_req, expected %0d",
                             edges, WAKE_ACK_CYCLES));
    end
  endtask

  task automatic run_sleep();
    int packets_before;
    bit fell;
    real ack_time;
    push_lone(16, 1'b0, 0);
    push_pair(2000, 3, 0);
    wait_quiet(100000);
    // a complete reference without its target, then sleep
    push_lone(2000, 1'b1, 0);
    while (!(ingest_empty() && open_chunk < 0)) begin
      @(posedge clk);
    end
    wait_cycles(30);
    @(negedge clk);
    pm_sleep_req = 1'b1;
    wait_asleep(2000);
    reg_expect(REG_STATUS, 32'h9, "STATUS asleep");
    // asleep: sketched, not buffered, no records
    packets_before = packets_done;
    push_lone(2000, 1'b0, 0);
    push_pair(1800, 3, 0);
    wait_quiet(100000);
    count_check();
    if (packets_done != packets_before) begin
      report_error("records sent while asleep");
    end
    // rst_n while asleep keeps the partition isolated
    core_reset(CORE_RESET_CYCLES);
    wait_cycles(100);
    count_check();
    if (pm_sleep_ack !== 1'b1) begin
      report_error("pm_sleep_ack fell after rst_n while pm_sleep_req is high");
    end
    push_lone(16, 1'b0, 0);
    push_pair(1000, 2, 0);
    wait_quiet(100000);
    // a request during the wake-up sends the engine back to sleep
    @(negedge clk);
    pm_sleep_req = 1'b0;
    wait_cycles(6);
    @(negedge clk);
    count_check();
    if (pm_sleep_ack !== 1'b1) begin
      report_error("pm_sleep_ack fell within 6 cycles of the wake request, before the partition reset ran");
    end
    pm_sleep_req = 1'b1;
    fell = 1'b0;
    for (int i = 0; i < 300; i++) begin
      @(posedge clk);
      if (pm_sleep_ack !== 1'b1) begin
        fell = 1'b1;
      end
    end
    if (fell) begin
      report_error("pm_sleep_ack fell although the request came back during the wake-up");
    end
    wake_sweep();
    // wake: a lone target has no reference, then pairing resumes
    wake_exact();
    wait_cycles(16);
    packets_before = packets_with_reference;
    push_lone(900, 1'b0, 0);
    push_pair(2200, 3, 0);
    push_pair(1600, 4, 2);
    wait_quiet(100000);
    count_check();
    if (packets_with_reference != packets_before + 2) begin
      report_error($sformatf("%0d paired packets after the wake-up, expected 2",
                             packets_with_reference - packets_before));
    end
    // request in the middle of a target: it is finished and sent first
    push_pair(3000, 3, 0);
    wait_chunk_beats(1'b0, 50, 100000);
    @(negedge clk);
    pm_sleep_req = 1'b1;
    packets_before = packets_done;
    wait_asleep(20000);
    ack_time = $realtime;
    count_check();
    if (packets_done != packets_before + 1) begin
      report_error("pm_sleep_ack rose before the target in progress was sent");
    end
    push_pair(1000, 2, 0);
    wait_quiet(100000);
    @(negedge clk);
    pm_sleep_req = 1'b0;
    wait_awake();
    wait_cycles(16);
    push_pair(2500, 4, 0);
    wait_quiet(100000);
    check_counters();
  endtask

  // register transfers cut by resets at every clk cycle of a transfer

  logic [31:0] cut_mask_now;
  logic [31:0] min_copy_now;

  function automatic logic [31:0] register_now(input logic [3:0] address);
    return address == REG_CUT_MASK ? cut_mask_now : min_copy_now;
  endfunction

  function automatic logic [31:0] register_reset(input logic [3:0] address);
    return address == REG_CUT_MASK ? CUT_MASK_RESET : 32'(MIN_COPY_RESET);
  endfunction

  function automatic logic [31:0] fresh_value(input logic [3:0] address, input logic [31:0] avoid_a,
                                              input logic [31:0] avoid_b);
    logic [31:0] value;
    do begin
      value = next_random();
      if (address == REG_MIN_COPY) begin
        value = value & 32'h3fff;
      end
    end while (value == avoid_a || value == avoid_b);
    return value;
  endfunction

  task automatic set_register(input logic [3:0] address, input logic [31:0] value);
    reg_write(address, value);
    if (address == REG_CUT_MASK) begin
      cut_mask_now = value;
    end else begin
      min_copy_now = value;
    end
  endtask

  // counts of read-backs that gave the first and the second allowed value
  int outcome_first = 0;
  int outcome_second = 0;

  task automatic check_outcome(input logic [3:0] address, input logic [31:0] allowed_a,
                               input logic [31:0] allowed_b, input string what, input int step);
    logic [31:0] first;
    logic [31:0] again;
    logic [3:0] other;
    reg_read(address, first);
    count_check();
    if (first !== allowed_a && first !== allowed_b) begin
      report_error($sformatf("%s at step %0d: register %0d reads %h, expected %h or %h", what, step,
                             address, first, allowed_a, allowed_b));
    end else if (first === allowed_a) begin
      outcome_first++;
    end else begin
      outcome_second++;
    end
    wait_cycles(40);
    reg_read(address, again);
    if (again !== first) begin
      report_error($sformatf("%s at step %0d: register %0d changed from %h to %h after the read-back",
                             what, step, address, first, again));
    end
    other = address == REG_CUT_MASK ? REG_MIN_COPY : REG_CUT_MASK;
    reg_expect(other, register_now(other), {what, ", other register"});
    if (address == REG_CUT_MASK) begin
      cut_mask_now = first;
    end else begin
      min_copy_now = first;
    end
  endtask

  // the sweep must reach both sides of the point where the write takes effect
  function automatic void sweep_covered(input string what, input string first_name, input string second_name);
    $display("%s: %0d read-backs gave the %s, %0d the %s", what, outcome_first, first_name, outcome_second,
             second_name);
    count_check();
    if (outcome_first == 0 || outcome_second == 0) begin
      report_error($sformatf("%s: the sweep did not cross the point where the write takes effect", what));
    end
    outcome_first = 0;
    outcome_second = 0;
  endfunction

  // reg_ack timing: the request passes the two flops of its clk synchronizer,
  // the access is performed and done raised at the next clk edge, and done
  // passes two reg_clk flops before reg_ack rises at the edge after them.
  // After rst_n the clk side leaves reset at the second edge, through its own
  // two-flop synchronizer, and only then takes in a request held across it.
  localparam int ACK_CLK_EDGES = 3;
  localparam int ACK_RESET_CLK_EDGES = 2 + ACK_CLK_EDGES;
  localparam int ACK_REG_EDGES = 3;

  int ack_timed = 0;

  // waits for the count-th rising edge of clk or reg_clk; an edge within 10 ps
  // of the start has no defined order, so it marks the result as too close
  task automatic rising_edges(input bit register_side, input int count, output real at, inout bit too_close);
    real start;
    start = $realtime;
    if (start - (register_side ? reg_clk_rise_ns : clk_rise_ns) < 0.01) begin
      too_close = 1'b1;
    end
    for (int i = 0; i < count; i++) begin
      if (register_side) begin
        @(posedge reg_clk);
      end else begin
        @(posedge clk);
      end
      if (i == 0 && $realtime - start < 0.01) begin
        too_close = 1'b1;
      end
    end
    at = $realtime;
  endtask

  // a read of ID with reg_ack checked to the edge, either alone or raised
  // while rst_n is held for reset_cycles
  task automatic timed_read(input int reset_cycles, input int step);
    real clk_edge;
    real expected;
    bit too_close;
    int waited;
    longint reset_cycle;
    too_close = 1'b0;
    reg_ack_rise_ns = -1.0;
    reset_cycle = 0;
    if (reset_cycles > 0) begin
      @(negedge clk);
      rst_n = 1'b0;
      reset_cycle = cycle;
    end
    @(negedge reg_clk);
    reg_wr = 1'b0;
    reg_addr = REG_ID;
    reg_req = 1'b1;
    if (reset_cycles > 0) begin
      while (cycle - reset_cycle < reset_cycles) begin
        @(negedge clk);
      end
      rst_n = 1'b1;
      rising_edges(1'b0, ACK_RESET_CLK_EDGES, clk_edge, too_close);
    end else begin
      @(posedge reg_clk);
      rising_edges(1'b0, ACK_CLK_EDGES, clk_edge, too_close);
    end
    rising_edges(1'b1, ACK_REG_EDGES, expected, too_close);
    waited = 0;
    while (reg_ack !== 1'b1 && waited < 40) begin
      @(posedge reg_clk);
      waited++;
    end
    @(negedge reg_clk);
    count_check();
    if (reg_ack !== 1'b1) begin
      report_error($sformatf("no reg_ack for the timed read at step %0d", step));
    end else if (reg_rdata !== ID_VALUE) begin
      report_error($sformatf("timed read at step %0d returned %h", step, reg_rdata));
    end
    if (!too_close) begin
      ack_timed++;
      count_check();
      if (reg_ack_rise_ns < expected - 0.005 || reg_ack_rise_ns > expected + 0.005) begin
        report_error($sformatf("reg_ack rose at %0.3f ns, expected the reg_clk edge at %0.3f ns (%s, step %0d)",
                               reg_ack_rise_ns, expected,
                               reset_cycles > 0 ? "request held across rst_n" : "plain read", step));
      end
    end
    reg_req = 1'b0;
    waited = 0;
    while (reg_ack !== 1'b0 && waited < 40) begin
      @(posedge reg_clk);
      waited++;
    end
    repeat (4) @(posedge reg_clk);
  endtask

  // the rise of rst_n walks over the reg_clk cycle by one clk period a step
  task automatic ack_timing_sweep();
    ack_timed = 0;
    for (int step = 0; step < 24; step++) begin
      timed_read(0, step);
      timed_read(CORE_RESET_CYCLES + step, step);
    end
    $display("reg_ack timing: %0d of 48 reads checked to the edge", ack_timed);
    count_check();
    if (ack_timed < 36) begin
      report_error($sformatf("only %0d reads had reg_clk and clk edges far enough apart to check", ack_timed));
    end
  endtask

  // In scan_mode each reset comes straight from its port, so the register
  // port works behind reg_rst_n alone, with the clk side out of reset. The
  // mode changes while reg_rst_n is asserted and the engine is awake and idle.
  task automatic scan_mode_reset(input logic mode);
    @(negedge reg_clk);
    reg_abort = 1'b1;
    reg_rst_n = 1'b0;
    scan_mode = mode;
    #(REG_RESET_CYCLES * REG_PERIOD_NS);
    reg_rst_n = 1'b1;
    reg_abort = 1'b0;
  endtask

  task automatic scan_mode_access();
    scan_mode_reset(1'b1);
    reg_expect(REG_ID, ID_VALUE, "ID in scan_mode");
    reg_write(REG_MIN_COPY, 32'd77);
    reg_expect(REG_MIN_COPY, 32'd77, "MIN_COPY in scan_mode");
    reg_write(REG_MIN_COPY, 32'(MIN_COPY_RESET));
    scan_mode_reset(1'b0);
    reg_expect(REG_ID, ID_VALUE, "ID after scan_mode");
  endtask

  // resets start from half a reg_clk cycle before the request rises, in steps
  // of half a clk cycle, until after the acknowledge has fallen
  localparam int SWEEP_STEPS = 64;

  task automatic run_reset_reg();
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] result;
    logic [3:0] address;
    bit done;
    real offset;
    real reset_time;
    real release_time;
    cut_mask_now = CUT_MASK_RESET;
    min_copy_now = 32'(MIN_COPY_RESET);
    // reg_rst_n alone during a write
    for (int step = 0; step < SWEEP_STEPS; step++) begin
      address = step % 2 == 0 ? REG_CUT_MASK : REG_MIN_COPY;
      old_value = register_now(address);
      new_value = fresh_value(address, old_value, register_reset(address));
      offset = step * period_ns / 2.0;
      @(posedge reg_clk);
      fork
        reg_access(1'b1, address, new_value, result, done);
        begin
          #(offset + 0.1);
          reg_abort = 1'b1;
          reg_rst_n = 1'b0;
          reg_req = 1'b0;
          #(REG_RESET_CYCLES * REG_PERIOD_NS);
        end
      join
      reg_rst_n = 1'b1;
      reg_abort = 1'b0;
      check_outcome(address, old_value, new_value, "reg_rst_n during a write", step);
    end
    sweep_covered("reg_rst_n during a write", "old value", "new value");
    // reg_rst_n alone during a read
    for (int step = 0; step < SWEEP_STEPS; step++) begin
      address = step % 2 == 0 ? REG_CUT_MASK : REG_MIN_COPY;
      offset = step * period_ns / 2.0;
      @(posedge reg_clk);
      fork
        reg_access(1'b0, address, '0, result, done);
        begin
          #(offset + 0.1);
          reg_abort = 1'b1;
          reg_rst_n = 1'b0;
          reg_req = 1'b0;
          #(REG_RESET_CYCLES * REG_PERIOD_NS);
        end
      join
      reg_rst_n = 1'b1;
      reg_abort = 1'b0;
      if (done && result !== register_now(address)) begin
        report_error($sformatf("read cut by reg_rst_n at step %0d returned %h, expected %h", step, result,
                               register_now(address)));
      end
      check_outcome(address, register_now(address), register_now(address), "reg_rst_n during a read", step);
    end
    outcome_first = 0;
    outcome_second = 0;
    // rst_n alone during a write: the host holds the request, which completes after the reset
    for (int step = 0; step < SWEEP_STEPS; step++) begin
      address = step % 2 == 0 ? REG_CUT_MASK : REG_MIN_COPY;
      if (register_now(address) == register_reset(address)) begin
        set_register(address, fresh_value(address, register_reset(address), register_reset(address)));
      end
      new_value = fresh_value(address, register_now(address), register_reset(address));
      offset = step * period_ns / 2.0;
      reset_time = 0.0;
      @(posedge reg_clk);
      fork
        reg_access(1'b1, address, new_value, result, done);
        begin
          #(offset + 0.1);
          rst_n = 1'b0;
          reset_time = $realtime;
          repeat (CORE_RESET_CYCLES) @(posedge clk);
          @(negedge clk);
          rst_n = 1'b1;
          release_time = $realtime;
        end
      join
      if (!done) begin
        report_error($sformatf("write held across rst_n at step %0d did not complete", step));
      end
      if (address == REG_CUT_MASK) begin
        min_copy_now = 32'(MIN_COPY_RESET);
      end else begin
        cut_mask_now = CUT_MASK_RESET;
      end
      if (done && reg_ack_rise_ns < reset_time) begin
        check_outcome(address, register_reset(address), register_reset(address),
                      "rst_n after an acknowledged write", step);
        outcome_first--;
        outcome_second++;
      end else begin
        if (done && reg_ack_rise_ns < release_time) begin
          report_error($sformatf("rst_n during a write at step %0d: reg_ack rose at %0.3f ns, inside the reset",
                                 step, reg_ack_rise_ns));
        end
        check_outcome(address, new_value, new_value, "rst_n during a write", step);
      end
    end
    sweep_covered("rst_n during a write", "new value", "reset value");
    // both resets together, each at its minimum length
    for (int step = 0; step < SWEEP_STEPS; step++) begin
      address = step % 2 == 0 ? REG_CUT_MASK : REG_MIN_COPY;
      if (register_now(address) == register_reset(address)) begin
        set_register(address, fresh_value(address, register_reset(address), register_reset(address)));
      end
      new_value = fresh_value(address, register_now(address), register_reset(address));
      offset = step * period_ns / 2.0;
      @(posedge reg_clk);
      fork
        reg_access(1'b1, address, new_value, result, done);
        begin
          #(offset + 0.1);
          reg_abort = 1'b1;
          reg_rst_n = 1'b0;
          rst_n = 1'b0;
          reg_req = 1'b0;
          fork
            begin
              repeat (CORE_RESET_CYCLES) @(posedge clk);
              @(negedge clk);
              rst_n = 1'b1;
            end
            begin
              #(REG_RESET_CYCLES * REG_PERIOD_NS);
              reg_rst_n = 1'b1;
            end
          join
        end
      join
      reg_abort = 1'b0;
      if (address == REG_CUT_MASK) begin
        min_copy_now = 32'(MIN_COPY_RESET);
      end else begin
        cut_mask_now = CUT_MASK_RESET;
      end
      check_outcome(address, new_value, register_reset(address), "both resets during a write", step);
    end
    wait_awake();
    cut_mask_model = cut_mask_now;
    min_copy_model = min_copy_now[13:0];
    push_lone(16, 1'b0, 0);
    push_pair(1500, 2, 0);
    wait_quiet(100000);
    ack_timing_sweep();
    wait_awake();
    scan_mode_access();
    push_lone(16, 1'b0, 0);
    push_pair(1500, 2, 0);
    wait_quiet(100000);
  endtask

  // sub-chunks of build_reference, as the engine will cut it
  int plan_count;
  int plan_start [64];
  int plan_length [64];
  logic [15:0] plan_sf0 [64];
  logic [15:0] plan_sf1 [64];

  function automatic void plan_reference(input int length, input logic [31:0] mask);
    logic [31:0] hash;
    logic [31:0] features [8];
    logic [31:0] transformed;
    int start;
    hash = '0;
    start = 0;
    plan_count = 0;
    for (int i = 0; i < 8; i++) begin
      features[i] = '0;
    end
    for (int p = 0; p < length; p++) begin
      hash = (hash << 1) + gear(build_reference[p]);
      for (int i = 0; i < 8; i++) begin
        transformed = rotate_left(hash, 4 * i) ^ feature_key(i);
        if (transformed > features[i]) begin
          features[i] = transformed;
        end
      end
      if (p == length - 1 || p - start + 1 == MAX_SUBCHUNK
          || (p - start + 1 >= MIN_SUBCHUNK && (hash & mask) == 32'd0)) begin
        plan_start[plan_count] = start;
        plan_length[plan_count] = p - start + 1;
        plan_sf0[plan_count] = fold(features[0] ^ features[1] ^ features[2] ^ features[3]);
        plan_sf1[plan_count] = fold(features[4] ^ features[5] ^ features[6] ^ features[7]);
        plan_count++;
        start = p + 1;
        for (int i = 0; i < 8; i++) begin
          features[i] = '0;
        end
      end
    end
  endfunction

  // a four-byte target whose first byte is reference byte first_byte and whose
  // super-feature equals the wanted one, found by search
  function automatic bit find_collision(input logic [7:0] first_byte, input logic [15:0] wanted,
                                        input bit second);
    logic [31:0] hash;
    logic [31:0] features [8];
    logic [31:0] transformed;
    logic [7:0] candidate [4];
    logic [15:0] feature;
    for (int attempt = 0; attempt < 1 << 20; attempt++) begin
      candidate[0] = first_byte;
      candidate[1] = 8'(attempt);
      candidate[2] = 8'(attempt >> 8);
      candidate[3] = 8'(attempt >> 16);
      hash = '0;
      for (int i = 0; i < 8; i++) begin
        features[i] = '0;
      end
      for (int p = 0; p < 4; p++) begin
        hash = (hash << 1) + gear(candidate[p]);
        for (int i = 0; i < 8; i++) begin
          transformed = rotate_left(hash, 4 * i) ^ feature_key(i);
          if (transformed > features[i]) begin
            features[i] = transformed;
          end
        end
      end
      if (second) begin
        feature = fold(features[4] ^ features[5] ^ features[6] ^ features[7]);
      end else begin
        feature = fold(features[0] ^ features[1] ^ features[2] ^ features[3]);
      end
      if (feature == wanted) begin
        for (int p = 0; p < 4; p++) begin
          build_target[p] = candidate[p];
        end
        build_target_length = 4;
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // A one-beat target right after its reference is looked up while the
  // reference's last filings are still pending. Its super-feature equals that
  // of one of those sub-chunks, and its first byte that sub-chunk's first
  // byte, so with MIN_COPY 1 a copy appears only if the lookup sees the filing.
  // With paired, the reference ends a few bytes after a content cut, in the
  // same lane group, so its last two filings are pending together.
  task automatic push_pending_case(input int length, input int back, input bit second, input bit paired);
    int index;
    int cut;
    bit found;
    do begin
      make_reference(length + random_below(200), 0);
      plan_reference(build_reference_length, cut_mask_model);
      found = plan_count >= back + 1;
      if (paired) begin
        found = 1'b0;
        for (int k = 0; k + 1 < plan_count && !found; k++) begin
          cut = plan_start[k] + plan_length[k] - 1;
          if (plan_length[k] < MAX_SUBCHUNK && cut % 8 != 7) begin
            build_reference_length = cut + 2 + random_below(7 - cut % 8);
            plan_reference(build_reference_length, cut_mask_model);
            found = plan_count >= 2;
          end
        end
      end
    end while (!found);
    index = plan_count - 1 - back;
    if (!find_collision(build_reference[plan_start[index]], second ? plan_sf1[index] : plan_sf0[index], second)) begin
      report_error("no colliding target found for the pending-filing case");
      return;
    end
    push_bytes(1'b0, build_reference_length, 1'b1, 0);
    push_bytes(1'b1, build_target_length, 1'b0, 0);
  endtask

  // A reference with a repeated block, and a target of its blocks in another
  // order with one repeated, so lookups reach several ways and descriptors
  // and the same descriptor twice.
  task automatic push_block_pair();
    int block_start [6];
    int block_length [6];
    int length;
    int order;
    length = 0;
    for (int b = 0; b < 5; b++) begin
      block_start[b] = length;
      block_length[b] = 200 + random_below(1000);
      if (b == 3) begin
        for (int i = 0; i < block_length[1]; i++) begin
          build_reference[length + i] = build_reference[block_start[1] + i];
        end
        block_length[b] = block_length[1];
      end else begin
        for (int i = 0; i < block_length[b]; i++) begin
          build_reference[length + i] = 8'(next_random());
        end
      end
      length += block_length[b];
    end
    build_reference_length = length;
    length = 0;
    for (int b = 0; b < 6; b++) begin
      order = (b * 3 + 2) % 5;
      if (b == 5) begin
        order = 2;
      end
      if (length + block_length[order] > MAX_CHUNK) begin
        break;
      end
      for (int i = 0; i < block_length[order]; i++) begin
        build_target[length + i] = build_reference[block_start[order] + i];
      end
      length += block_length[order];
    end
    build_target_length = length;
    push_bytes(1'b0, build_reference_length, 1'b1, 0);
    push_bytes(1'b1, build_target_length, 1'b0, 0);
  endtask

  // The target repeats the first sub-chunk of a large reference, but follows a
  // small reference that starts with the same bytes; entries left from the
  // large reference must not be found.
  task automatic push_stale_case();
    int first_length;
    make_reference(4000 + random_below(3000), 0);
    plan_reference(build_reference_length, cut_mask_model);
    first_length = plan_length[0];
    for (int i = 0; i < first_length; i++) begin
      build_target[i] = build_reference[i];
    end
    push_bytes(1'b0, build_reference_length, 1'b1, 0);
    make_target(3, 8192);
    push_bytes(1'b1, build_target_length, 1'b0, 0);
    for (int i = 0; i < first_length; i++) begin
      build_target[i] = build_reference[i];
    end
    for (int i = 100; i < 300; i++) begin
      build_reference[i] = 8'(next_random());
    end
    push_bytes(1'b0, 300, 1'b1, 0);
    push_bytes(1'b1, first_length, 1'b0, 0);
  endtask

  // A one-beat reference follows a longer one after a swept gap, so that its
  // filing, which clears the tables, meets the writes of the longer one's last
  // filings. Its target repeats it, so the copy needs that filing.
  task automatic clear_write_sweep();
    for (int gap = 0; gap < 12; gap++) begin
      make_reference(200 + random_below(1800), 0);
      push_bytes(1'b0, build_reference_length, 1'b1, 0);
      for (int i = 0; i < 16; i++) begin
        build_target[i] = 8'(next_random());
      end
      push_bytes(1'b1, 16, 1'b1, 0);
      offers[offers.size() - 1][159:152] = 8'(gap);
      push_bytes(1'b1, 16, 1'b0, 0);
    end
  endtask

  // super-features of build_reference bytes start to start + length - 1 in
  // their chunk; the hash keeps only the last 32 bytes, so it starts there
  function automatic void block_features(input int start, input int length, output logic [15:0] sf0,
                                         output logic [15:0] sf1);
    logic [31:0] hash;
    logic [31:0] features [8];
    logic [31:0] transformed;
    hash = '0;
    for (int i = 0; i < 8; i++) begin
      features[i] = '0;
    end
    for (int p = start < 32 ? 0 : start - 32; p < start + length; p++) begin
      hash = (hash << 1) + gear(build_reference[p]);
      if (p >= start) begin
        for (int i = 0; i < 8; i++) begin
          transformed = rotate_left(hash, 4 * i) ^ feature_key(i);
          if (transformed > features[i]) begin
            features[i] = transformed;
          end
        end
      end
    end
    sf0 = fold(features[0] ^ features[1] ^ features[2] ^ features[3]);
    sf1 = fold(features[4] ^ features[5] ^ features[6] ^ features[7]);
  endfunction

  // With CUT_MASK 0 a reference is cut every 128 bytes. Its blocks are drawn
  // until first, middle and last share a row of one table with three tags, so
  // last is filed in way 2, and no other block uses that row. A four-byte
  // target then matches only that way.
  task automatic push_way_case(input int blocks, input int first, input int middle, input int last,
                               input bit second);
    logic [15:0] sf0;
    logic [15:0] sf1;
    logic [15:0] feature [16];
    logic [6:0] row;
    bit wanted;
    row = '0;
    build_reference_length = blocks * 128;
    for (int b = 0; b < blocks; b++) begin
      do begin
        for (int i = 0; i < 128; i++) begin
          build_reference[b * 128 + i] = 8'(next_random());
        end
        block_features(b * 128, 128, sf0, sf1);
        feature[b] = second ? sf1 : sf0;
        wanted = 1'b1;
        if (b == first) begin
          for (int k = 0; k < b; k++) begin
            wanted &= feature[k][6:0] != feature[b][6:0];
          end
        end else if (b == middle || b == last) begin
          wanted = feature[b][6:0] == row && feature[b][15:7] != feature[first][15:7]
                   && (b == middle || feature[b][15:7] != feature[middle][15:7]);
        end else if (b > first) begin
          wanted = feature[b][6:0] != row;
        end
      end while (!wanted);
      if (b == first) begin
        row = feature[b][6:0];
      end
    end
    if (!find_collision(build_reference[last * 128], feature[last], second)) begin
      report_error("no colliding target found for the way case");
      return;
    end
    push_bytes(1'b0, build_reference_length, 1'b1, 0);
    push_bytes(1'b1, build_target_length, 1'b0, 0);
    offers[offers.size() - 1][159:152] = 8'd40;
  endtask

  // Three 128-byte blocks, the second filed in the row of the first with one
  // address bit flipped; a four-byte target that matches only the first
  // block's entry must still find it.
  task automatic push_alias_case(input int address_bit, input bit second);
    logic [15:0] sf0;
    logic [15:0] sf1;
    logic [15:0] feature [3];
    bit wanted;
    build_reference_length = 3 * 128;
    for (int b = 0; b < 3; b++) begin
      do begin
        for (int i = 0; i < 128; i++) begin
          build_reference[b * 128 + i] = 8'(next_random());
        end
        block_features(b * 128, 128, sf0, sf1);
        feature[b] = second ? sf1 : sf0;
        if (b == 1) begin
          wanted = feature[1][6:0] == (feature[0][6:0] ^ (7'd1 << address_bit));
        end else if (b == 2) begin
          wanted = feature[2][6:0] != feature[0][6:0] && feature[2][6:0] != feature[1][6:0];
        end else begin
          wanted = 1'b1;
        end
      end while (!wanted);
    end
    if (!find_collision(build_reference[0], feature[0], second)) begin
      report_error("no colliding target found for the alias case");
      return;
    end
    push_bytes(1'b0, build_reference_length, 1'b1, 0);
    push_bytes(1'b1, build_target_length, 1'b0, 0);
    offers[offers.size() - 1][159:152] = 8'd40;
  endtask

  // Entries of an earlier reference stay in the bucket rows that the next
  // reference does not file into. A target equal to the earlier reference
  // looks up such a row with its blocks 0 and 2, and block 2 must not find its
  // stale entry there; with it, a copy would start at the byte equal in both.
  task automatic push_stale_row_case(input bit second);
    logic [15:0] sf0;
    logic [15:0] sf1;
    logic [15:0] feature [3];
    bit wanted;
    build_reference_length = 3 * 128;
    for (int b = 0; b < 3; b++) begin
      do begin
        for (int i = 0; i < 128; i++) begin
          build_reference[b * 128 + i] = 8'(next_random());
        end
        block_features(b * 128, 128, sf0, sf1);
        feature[b] = second ? sf1 : sf0;
        if (b == 1) begin
          wanted = feature[1][6:0] != feature[0][6:0];
        end else if (b == 2) begin
          wanted = feature[2][6:0] == feature[0][6:0] && feature[2][15:7] != feature[0][15:7];
        end else begin
          wanted = 1'b1;
        end
      end while (!wanted);
    end
    push_bytes(1'b0, build_reference_length, 1'b1, 0);
    for (int i = 0; i < build_reference_length; i++) begin
      build_target[i] = build_reference[i];
    end
    for (int b = 0; b < 3; b++) begin
      do begin
        for (int i = 0; i < 128; i++) begin
          build_reference[b * 128 + i] = 8'(next_random());
        end
        if (b == 2) begin
          build_reference[256] = build_target[256];
        end
        block_features(b * 128, 128, sf0, sf1);
        wanted = (second ? sf1[6:0] : sf0[6:0]) != feature[0][6:0];
      end while (!wanted);
    end
    push_bytes(1'b0, build_reference_length, 1'b1, 0);
    push_bytes(1'b1, build_reference_length, 1'b0, 0);
  endtask

  task automatic run_index_cases();
    int copies_before;
    push_lone(16, 1'b0, 0);
    for (int i = 0; i < 3; i++) begin
      push_block_pair();
    end
    push_stale_case();
    push_stale_case();
    wait_quiet(200000);
    reg_write(REG_MIN_COPY, 32'd1);
    copies_before = copies_seen;
    push_pending_case(300, 0, 1'b0, 1'b0);
    push_pending_case(300, 1, 1'b0, 1'b0);
    push_pending_case(300, 0, 1'b1, 1'b0);
    push_pending_case(600, 1, 1'b1, 1'b0);
    push_pending_case(140, 0, 1'b0, 1'b0);
    push_pending_case(1500, 0, 1'b0, 1'b1);
    push_pending_case(1500, 1, 1'b0, 1'b1);
    push_pending_case(1500, 0, 1'b1, 1'b1);
    push_pending_case(1500, 1, 1'b1, 1'b1);
    wait_quiet(200000);
    // the stimulus itself: each of the nine targets must pair
    count_check();
    if (copies_seen - copies_before < 9) begin
      report_error($sformatf("the pending-filing targets gave %0d copies, expected at least 9",
                             copies_seen - copies_before));
    end
    copies_before = copies_seen;
    clear_write_sweep();
    wait_quiet(200000);
    count_check();
    if (copies_seen - copies_before < 12) begin
      report_error($sformatf("the clear sweep gave %0d copies, expected at least 12",
                             copies_seen - copies_before));
    end
    // ways and rows of both tables
    reg_write(REG_CUT_MASK, 32'h0);
    copies_before = copies_seen;
    for (int second = 0; second < 2; second++) begin
      push_way_case(6, 1, 3, 5, second == 1);
      push_way_case(8, 0, 2, 7, second == 1);
      for (int address_bit = 0; address_bit < 7; address_bit++) begin
        push_alias_case(address_bit, second == 1);
      end
      push_stale_row_case(second == 1);
    end
    wait_quiet(200000);
    count_check();
    if (copies_seen - copies_before < 18) begin
      report_error($sformatf("the way and row cases gave %0d copies, expected at least 18",
                             copies_seen - copies_before));
    end
    reg_write(REG_CUT_MASK, CUT_MASK_RESET);
    reg_write(REG_MIN_COPY, 32'(MIN_COPY_RESET));
    // a reference dropped by a sleep request, so that two pairs in a row use
    // one side, with the records held back while they queue
    for (int round = 0; round < 2; round++) begin
      rec_ready_mode = 2;
      push_pair(1500 + random_below(1000), 3, 0);
      push_lone(600, 1'b1, 0);
      while (!(ingest_empty() && open_chunk < 0)) begin
        @(posedge clk);
      end
      @(negedge clk);
      pm_sleep_req = 1'b1;
      wait_cycles(300);
      rec_ready_mode = 0;
      wait_asleep(20000);
      @(negedge clk);
      pm_sleep_req = 1'b0;
      wait_awake();
      wait_cycles(16);
      rec_ready_mode = 2;
      push_pair(900 + random_below(900), 3, 0);
      push_lone(700, 1'b0, 0);
      push_pair(400 + random_below(900), 3, 0);
      wait_cycles(3000);
      rec_ready_mode = 1;
      wait_quiet(200000);
      rec_ready_mode = 0;
    end
  endtask

  task automatic run_random();
    int rounds;
    int choice;
    bit done;
    logic [31:0] value;
    rounds = 24;
    run_index_cases();
    for (int round = 0; round < rounds; round++) begin
      choice = random_below(6);
      if (ingest_empty() && random_below(3) == 0) begin
        push_lone(1 + random_below(40), random_below(2) == 1, 0);
      end
      for (int p = 0; p < 2 + random_below(3); p++) begin
        push_pair(1 + random_below(random_below(4) == 0 ? 9000 : 3000), random_below(8), random_below(2) * 20);
      end
      rec_ready_mode = random_below(2);
      sk_ready_mode = random_below(4) == 0 ? 1 : 0;
      wait_cycles(200 + random_below(3000));
      case (choice)
        0: begin
          @(negedge clk);
          rst_n = 1'b0;
          flush_offers();
          repeat (CORE_RESET_CYCLES) @(negedge clk);
          rst_n = 1'b1;
        end
        1: begin
          fork
            reg_access(1'b0, REG_CHUNKS, '0, value, done);
            begin
              #(random_below(30) * 1.0 + 0.3);
              reg_abort = 1'b1;
              reg_rst_n = 1'b0;
              reg_req = 1'b0;
              #(REG_RESET_CYCLES * REG_PERIOD_NS);
              reg_rst_n = 1'b1;
            end
          join
          reg_abort = 1'b0;
          reg_expect(REG_ID, ID_VALUE, "ID after reg_rst_n");
        end
        2: begin
          @(negedge clk);
          rst_n = 1'b0;
          reg_rst_n = 1'b0;
          reg_abort = 1'b1;
          reg_req = 1'b0;
          flush_offers();
          fork
            begin
              repeat (CORE_RESET_CYCLES) @(negedge clk);
              rst_n = 1'b1;
            end
            begin
              #(REG_RESET_CYCLES * REG_PERIOD_NS);
              reg_rst_n = 1'b1;
            end
          join
          reg_abort = 1'b0;
          reg_expect(REG_MIN_COPY, 32'(MIN_COPY_RESET), "MIN_COPY after both resets");
        end
        3: begin
          wait_quiet(200000);
          if (random_below(2) == 0) begin
            push_lone(200 + random_below(3000), 1'b1, 0);
            while (!(ingest_empty() && open_chunk < 0)) begin
              @(posedge clk);
            end
            wait_cycles(random_below(40));
          end
          @(negedge clk);
          pm_sleep_req = 1'b1;
          wait_asleep(40000);
          push_pair(1 + random_below(2000), 3, 0);
          wait_quiet(100000);
          @(negedge clk);
          pm_sleep_req = 1'b0;
          wait_awake();
          wait_cycles(4);
        end
        4: begin
          wait_quiet(200000);
          reg_write(REG_MIN_COPY, 1 + random_below(100));
        end
        default: begin
          wait_quiet(200000);
          check_counters();
        end
      endcase
      if (choice <= 2) begin
        wait_awake();
        wait_cycles(16);
        push_lone(1 + random_below(16), 1'b0, 0);
      end
    end
    rec_ready_mode = 0;
    sk_ready_mode = 0;
    wait_quiet(200000);
    check_counters();
  endtask

  // watchdog

  initial begin
    longint limit;
    limit = 2_000_000;
    #1;
    while (cycle < limit) begin
      #1000;
    end
    report_error($sformatf("watchdog: the run did not end within %0d cycles", limit));
    finish_run();
  end

  // main

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    random_state = seed * 32'h9e37_79b9 + 32'h1234_5677;
    if (random_state == 0) begin
      random_state = 1;
    end
    $display("test %s seed %0d clk period %0.3f ns", test_name, seed, period_ns);
    #0.1;
    if (test_name == "regs") begin
      pm_sleep_req = 1'b1;
    end
    reset_both();
    if (test_name != "regs") begin
      wait_awake();
      wait_cycles(16);
    end
    case (test_name)
      "workload": run_workload();
      "extremes": run_case("extremes");
      "tiny": run_case("tiny");
      "shrink": run_case("shrink");
      "mask": run_case("mask");
      "stalls": run_stalls();
      "gaps": run_gaps();
      "reset_core": run_reset_core();
      "reset_reg": run_reset_reg();
      "sleep": run_sleep();
      "regs": run_regs();
      "random": run_random();
      default: report_error($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
