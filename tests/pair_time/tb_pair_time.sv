`timescale 1ns / 1ps

module tb;
  import bioko_pkg::*;

  // 0.833 ns at the 1 ps resolution
  localparam realtime CLK_HIGH = 0.417ns;
  localparam realtime CLK_LOW = 0.416ns;
  localparam realtime DRIVE_DELAY = 0.1ns;
  localparam int RESET_CYCLES = 8;
  localparam int CHUNK_BYTES = 8192;
  localparam int CHUNK_WORDS = 512;
  localparam int PAIRINGS = 64;
  localparam int PAIR_COUNT = 11;
  localparam int RUN_LIMIT = 40000;

  // super-features at most 10 cycles after a sub-chunk's last byte, its
  // pairing at most 7 after them
  localparam int INDEX_DELAY = 17;

  // the specification's bounds: the compare's own cycles, without the
  // cycles in which it waits for the emitter's item queue (the window budget,
  // 8 cycles for each of 64 pairings, 2 to end a pair, and in release 4.0 two
  // priming cycles a pairing), and the ingest of the next 8 KB pair at eight
  // lanes
  localparam int EFFORT_WINDOWS = 768;
`ifdef WIDE_BANKS
  localparam int COMPARE_BOUND = EFFORT_WINDOWS + 64 * 10 + 2;
`else
  localparam int COMPARE_BOUND = EFFORT_WINDOWS + 64 * 8 + 2;
`endif
  localparam int PAIR_BOUND = 2048;

  localparam int IDENTICAL = 0;
  localparam int DIFFERENT = 1;
  localparam int DENSE = 2;
  localparam int PRIMING = 3;
  localparam int DENSE_PRIMED = 4;
  localparam int NEAR_MIN_COPY = 5;
  localparam int BUDGET_KEPT = 6;
  localparam int BUDGET_CUT = 7;

  localparam int READY_PERCENT = 70;

  // the compare engine's state encoding, in the order of its declaration
  localparam int COMPARE_IDLE = 0;
  localparam int COMPARE_NEXT = 1;

  typedef struct packed {
    logic [127:0] data;
    logic [15:0]  keep;
    logic         last;
  } beat_t;

  typedef struct {
    beat_t beat;
    int    pair;
  } expected_t;

  string pair_names [PAIR_COUNT] = '{"identical", "different", "dense", "dense_stalled", "priming",
                                     "dense_primed", "different_stalled", "priming_stalled", "near_min_copy",
                                     "budget_kept", "budget_cut"};
  int    pair_kinds [PAIR_COUNT] = '{IDENTICAL, DIFFERENT, DENSE, DENSE, PRIMING, DENSE_PRIMED, DIFFERENT, PRIMING,
                                     NEAR_MIN_COPY, BUDGET_KEPT, BUDGET_CUT};
  bit    pair_stalled [PAIR_COUNT] = '{0, 0, 0, 1, 0, 0, 1, 1, 0, 0, 0};
  int    pair_min_copy [PAIR_COUNT] = '{32, 32, 32, 32, 32, 32, 32, 32, 192, 1000, 1000};

  logic                clk = 1'b0;
  logic                rst_n = 1'b0;
  logic                scan_mode = 1'b0;
  logic                scan_en = 1'b0;
  logic [SCAN_DE-1:0]  scan_in = '0;
  logic [SCAN_DE-1:0]  scan_out;
  logic                wr_valid = 1'b0;
  logic                wr_side = 1'b0;
  logic                wr_target = 1'b0;
  logic [8:0]          wr_addr = '0;
  logic [127:0]        wr_data = '0;
  logic                pair_valid = 1'b0;
  logic                pair_side = 1'b0;
  logic                pair_ref_present = 1'b0;
  logic [13:0]         pair_ref_len = '0;
  logic [13:0]         pair_tgt_len = '0;
  logic [15:0]         pair_seq = '0;
  logic                pr_valid = 1'b0;
  logic                pr_end = 1'b0;
  logic                pr_side = 1'b0;
  logic [12:0]         pr_toff = '0;
  logic [12:0]         pr_roff = '0;
  logic [13:0]         min_copy = MIN_COPY_RESET;
  logic [127:0]        rec_tdata;
  logic [15:0]         rec_tkeep;
  logic                rec_tlast;
  logic                rec_tvalid;
  logic                rec_tready = 1'b1;
  logic [1:0]          side_done;

  bioko_de dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_mode        (scan_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in),
    .scan_out         (scan_out),
    .wr_valid         (wr_valid),
    .wr_side          (wr_side),
    .wr_target        (wr_target),
    .wr_addr          (wr_addr),
    .wr_data          (wr_data),
    .pair_valid       (pair_valid),
    .pair_side        (pair_side),
    .pair_ref_present (pair_ref_present),
    .pair_ref_len     (pair_ref_len),
    .pair_tgt_len     (pair_tgt_len),
    .pair_seq         (pair_seq),
    .pr_valid         (pr_valid),
    .pr_end           (pr_end),
    .pr_side          (pr_side),
    .pr_toff          (pr_toff),
    .pr_roff          (pr_roff),
    .min_copy         (min_copy),
    .rec_tdata        (rec_tdata),
    .rec_tkeep        (rec_tkeep),
    .rec_tlast        (rec_tlast),
    .rec_tvalid       (rec_tvalid),
    .rec_tready       (rec_tready),
    .side_done        (side_done)
  );

  always begin
    #(CLK_LOW) clk = 1'b1;
    #(CLK_HIGH) clk = 1'b0;
  end

`ifdef WIDE_BANKS
  string release_name = "4.0";
`else
  string release_name = "2.3";
`endif

  int cycle = 0;
  int failures = 0;

  task automatic fail(input string text);
    $display("pair_time: FAIL %s at cycle %0d, release %s", text, cycle, release_name);
    failures++;
  endtask

  // pair contents
  logic [7:0]  reference [PAIR_COUNT][CHUNK_BYTES];
  logic [7:0]  target [PAIR_COUNT][CHUNK_BYTES];
  int          pairing_count [PAIR_COUNT];
  logic [12:0] pairing_toff [PAIR_COUNT][PAIRINGS];
  logic [12:0] pairing_roff [PAIR_COUNT][PAIRINGS];
  int          accepted [PAIR_COUNT];
  int          copies [PAIR_COUNT];
  int          primed_directions [PAIR_COUNT];
  int          compare_work [PAIR_COUNT];
  int          budget_spent [PAIR_COUNT];
  int          budget_pairing [PAIR_COUNT];

  function automatic logic [7:0] noise(input int pair, input int stream, input int offset);
    logic [31:0] value;
    value = {pair[7:0], stream[3:0], offset[19:0]} * 32'h9E37_79B1;
    value ^= value >> 15;
    value *= 32'h85EB_CA6B;
    value ^= value >> 13;
    return value[7:0];
  endfunction

  task automatic add_pairing(input int pair, input int toff, input int roff);
    pairing_toff[pair][pairing_count[pair]] = 13'(toff);
    pairing_roff[pair][pairing_count[pair]] = 13'(roff);
    pairing_count[pair]++;
  endtask

  // targets are built from their references, and every pairing is placed
  // so that its copy, or its failure, is decided by bytes set here
  task automatic build_pair(input int pair);
    int toff;
    int roff;
    pairing_count[pair] = 0;
    for (int x = 0; x < CHUNK_BYTES; x++) begin
      reference[pair][x] = noise(pair, 0, x);
      target[pair][x] = noise(pair, 1, x);
    end
    case (pair_kinds[pair])
      IDENTICAL: begin
        for (int x = 0; x < CHUNK_BYTES; x++) begin
          target[pair][x] = reference[pair][x];
        end
        add_pairing(pair, 0, 0);
      end
      DIFFERENT: begin
        for (int x = 0; x < CHUNK_BYTES; x++) begin
          target[pair][x] = reference[pair][x] ^ 8'h5A;
        end
        for (int i = 0; i < PAIRINGS; i++) begin
          add_pairing(pair, 128 * i, 128 * i);
        end
      end
      DENSE: begin
        for (int x = 0; x < CHUNK_BYTES; x++) begin
          target[pair][x] = ((x % 128) == 127) ? ~reference[pair][x] : reference[pair][x];
        end
        for (int i = 0; i < PAIRINGS; i++) begin
          add_pairing(pair, 128 * i, 128 * i);
        end
      end
      // target offsets at odd words and reference offsets at even ones, so
      // that the first window of each direction is odd in one stream
      PRIMING: begin
        for (int i = 0; i < PAIRINGS; i++) begin
          toff = 128 * i + 16;
          roff = 128 * i + 32;
          for (int j = -12; j < 24; j++) begin
            target[pair][toff + j] = reference[pair][roff + j];
          end
          target[pair][toff - 13] = ~reference[pair][roff - 13];
          target[pair][toff + 24] = ~reference[pair][roff + 24];
          add_pairing(pair, toff, roff);
        end
      end
      DENSE_PRIMED: begin
        for (int x = 0; x < CHUNK_BYTES - 16; x++) begin
          target[pair][x] = ((x % 128) == 15) ? ~reference[pair][x + 16] : reference[pair][x + 16];
        end
        for (int i = 0; i < PAIRINGS; i++) begin
          add_pairing(pair, 128 * i + 16, 128 * i + 32);
        end
      end
      // a 128-byte block repeated in both chunks, so that a pairing whose
      // offsets agree modulo 128 matches up to the nearest changed target
      // byte. One reference offset for every pairing puts each on a diagonal
      // of its own. Every run is one byte short of MIN_COPY 192
      NEAR_MIN_COPY: begin
        for (int x = 0; x < CHUNK_BYTES; x++) begin
          reference[pair][x] = noise(pair, 0, x % 128);
          target[pair][x] = ((x % 191) == 190) ? ~reference[pair][x] : reference[pair][x];
        end
        for (int i = 0; i < PAIRINGS; i++) begin
          add_pairing(pair, 128 * i + 16, 4096 + 16);
        end
      end
      // eight rejected pairings in bytes 0 to 998 read 505 windows, and a
      // copy from 1,024 reads 263 more up to the change at 5,184, exactly the
      // budget, so it is kept; moved to 5,200 it needs one window past the
      // budget and is rejected. Either way the pairing from 5,248, which
      // matches to the chunk's end, is dropped
      BUDGET_KEPT, BUDGET_CUT: begin
        for (int x = 0; x < CHUNK_BYTES; x++) begin
          reference[pair][x] = noise(pair, 0, x % 128);
          target[pair][x] = reference[pair][x];
        end
        target[pair][999] = ~reference[pair][999];
        toff = (pair_kinds[pair] == BUDGET_KEPT) ? 5184 : 5200;
        target[pair][toff] = ~reference[pair][toff];
        for (int i = 0; i < 8; i++) begin
          add_pairing(pair, 128 * i, 4096);
        end
        add_pairing(pair, 1024, 1024);
        add_pairing(pair, 5248, 5248);
      end
      default: begin
      end
    endcase
  endtask

  // record model after the interface's compare and records rules
  expected_t expected [$];

  task automatic expect_beat(input int pair, input logic [127:0] data, input logic [15:0] keep, input logic last);
    expected_t entry;
    entry.beat.data = data;
    entry.beat.keep = keep;
    entry.beat.last = last;
    entry.pair = pair;
    expected.push_back(entry);
  endtask

  task automatic expect_insert(input int pair, input int offset, input int length, input logic tail);
    logic [127:0] data;
    logic [15:0]  keep;
    int           first;
    int           last;
    expect_beat(pair, {REC_INSERT, 95'd0, 13'(offset), 2'd0, 14'(length)}, 16'hFFFF, 1'b0);
    first = offset / 16;
    last = (offset + length - 1) / 16;
    for (int word = first; word <= last; word++) begin
      for (int lane = 0; lane < 16; lane++) begin
        keep[lane] = ((16 * word + lane) >= offset) && ((16 * word + lane) < (offset + length));
        data[8 * lane +: 8] = keep[lane] ? target[pair][16 * word + lane] : 8'h00;
      end
      expect_beat(pair, data, keep, tail && (word == last));
    end
  endtask

  // release 4.0 primes a direction whose first window starts at an odd word
  // in either stream; backward windows start one word below the offsets
  function automatic logic starts_odd(input int toff, input int roff, input logic backward);
    logic [8:0] target_word;
    logic [8:0] reference_word;
    target_word = 9'(toff / 16) - 9'(backward);
    reference_word = 9'(roff / 16) - 9'(backward);
    return target_word[0] || reference_word[0];
  endfunction

  // windows a direction reads: up to the one with the first unequal byte,
  // or up to the one in which at most 16 bytes of the limit remain
  function automatic int windows_read(input int run, input int limit);
    if (run < limit) begin
      return run / 16 + 1;
    end
    return (limit > 16) ? (limit + 15) / 16 : 1;
  endfunction

  task automatic expect_pair(input int pair);
    int copy_end;
    int position;
    int toff;
    int roff;
    int back;
    int back_limit;
    int forward;
    int forward_limit;
    int threshold;
    int back_windows;
    int forward_windows;
    int left;
    logic last_kept;
    logic spent;
    threshold = (pair_min_copy[pair] == 0) ? 1 : pair_min_copy[pair];
    expect_beat(pair, {REC_PAIR, 76'd0, 16'(pair), 1'b0, 1'b1, 14'(CHUNK_BYTES), 2'd0, 14'(CHUNK_BYTES)},
                16'hFFFF, 1'b0);
    copy_end = 0;
    position = 0;
    accepted[pair] = 0;
    copies[pair] = 0;
    primed_directions[pair] = 0;
    compare_work[pair] = 0;
    budget_spent[pair] = 0;
    budget_pairing[pair] = -1;
    last_kept = 1'b0;
    spent = 1'b0;
    for (int i = 0; i < pairing_count[pair]; i++) begin
      toff = int'(pairing_toff[pair][i]);
      roff = int'(pairing_roff[pair][i]);
      last_kept = 1'b0;
      if ((toff < copy_end) || spent) begin
        compare_work[pair]++;
        continue;
      end
      accepted[pair]++;
      back_limit = (toff - copy_end < roff) ? toff - copy_end : roff;
      back = 0;
      while ((back < back_limit) && (target[pair][toff - 1 - back] == reference[pair][roff - 1 - back])) begin
        back++;
      end
      forward_limit = (CHUNK_BYTES - toff < CHUNK_BYTES - roff) ? CHUNK_BYTES - toff : CHUNK_BYTES - roff;
      forward = 0;
      while ((forward < forward_limit) && (target[pair][toff + forward] == reference[pair][roff + forward])) begin
        forward++;
      end
      back_windows = windows_read(back, back_limit);
      forward_windows = windows_read(forward, forward_limit);

      // a pairing that needs a window past the budget ends at the budget's
      // last window, in either direction, and later pairings are dropped
      if (budget_spent[pair] + back_windows + forward_windows > EFFORT_WINDOWS) begin
        left = EFFORT_WINDOWS - budget_spent[pair];
        if (left <= back_windows) begin
          compare_work[pair] += left + 4;
          primed_directions[pair] += int'(starts_odd(toff, roff, 1'b1));
        end else begin
          compare_work[pair] += left + 7;
          primed_directions[pair] += int'(starts_odd(toff, roff, 1'b1)) + int'(starts_odd(toff, roff, 1'b0));
        end
        budget_spent[pair] = EFFORT_WINDOWS;
        budget_pairing[pair] = i;
        spent = 1'b1;
        continue;
      end
      budget_spent[pair] += back_windows + forward_windows;
      if (budget_spent[pair] == EFFORT_WINDOWS) begin
        budget_pairing[pair] = i;
        spent = 1'b1;
      end
      primed_directions[pair] += int'(starts_odd(toff, roff, 1'b1)) + int'(starts_odd(toff, roff, 1'b0));
      compare_work[pair] += back_windows + forward_windows + 8;
      if (back + forward >= threshold) begin
        last_kept = 1'b1;
        if (toff - back > position) begin
          expect_insert(pair, position, toff - back - position, 1'b0);
        end
        expect_beat(pair, {REC_COPY, 79'd0, 13'(roff - back), 3'd0, 13'(toff - back), 2'd0,
                           14'(back + forward)}, 16'hFFFF, (toff + forward) == CHUNK_BYTES);
        copies[pair]++;
        copy_end = toff + forward;
        position = copy_end;
      end
    end
    if (position < CHUNK_BYTES) begin
      expect_insert(pair, position, CHUNK_BYTES - position, 1'b1);
    end

    // the end of the pair, and the last copy's own cycle when no pairing
    // follows it
    compare_work[pair] += 1 + int'(last_kept);
`ifdef WIDE_BANKS
    compare_work[pair] += primed_directions[pair];
`endif
  endtask

  // stall generator for rec_tready
  longint unsigned ready_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic int unsigned next_random(inout longint unsigned state);
    state ^= state >> 12;
    state ^= state << 25;
    state ^= state >> 27;
    return 32'((state * 64'h2545_F491_4F6C_DD1D) >> 32);
  endfunction

  // side and timing state
  logic [1:0] side_busy = 2'b00;
  int         side_pair [2];
  int         event_cycle [PAIR_COUNT];
  int         done_cycle [PAIR_COUNT];
  int         compare_cycles [PAIR_COUNT];
  int         compare_waits [PAIR_COUNT];
  int         priming_cycles [PAIR_COUNT];
  int         ready_cycles [PAIR_COUNT];
  int         open_cycles [PAIR_COUNT];
  int         pairs_done = 0;
  int         compare_started = 0;
  int         compare_pair = -1;
  int         packet_pair = -1;
  logic       packet_ended = 1'b0;
  int         beats_taken = 0;
  logic       stalled = 1'b0;
  int         stalled_pair = -1;

  // pairing records of the index unit, each due a fixed delay after the
  // target word that holds its sub-chunk's last byte
  typedef struct {
    int          due;
    logic        last;
    logic        side;
    logic [12:0] toff;
    logic [12:0] roff;
  } pairing_t;

  pairing_t pairing_queue [$];

  task automatic write_word(input int pair, input logic side, input logic is_target, input int word,
                            input logic close);
    for (int lane = 0; lane < 16; lane++) begin
      wr_data[8 * lane +: 8] = is_target ? target[pair][16 * word + lane] : reference[pair][16 * word + lane];
    end
    wr_valid = 1'b1;
    wr_side = side;
    wr_target = is_target;
    wr_addr = 9'(word);
    pair_valid = close;
    pair_side = side;
    pair_ref_present = 1'b1;
    pair_ref_len = 14'(CHUNK_BYTES);
    pair_tgt_len = 14'(CHUNK_BYTES);
    pair_seq = 16'(pair);
    @(posedge clk);
    #(DRIVE_DELAY);
    wr_valid = 1'b0;
    pair_valid = 1'b0;
    // the write data counts only with its valid, so it changes in between
    wr_data = {$urandom, $urandom, $urandom, $urandom};
  endtask

  // the first pair is written one word a cycle, later ones one word every
  // other cycle as the ingest does at eight lanes, so that each pair is
  // compared and emitted while the next is written
  task automatic ingest_pair(input int pair);
    logic     side;
    int       spacing;
    int       next_pairing;
    int       sub_chunk_end;
    pairing_t entry;
    side = 1'(pair % 2);
    spacing = (pair == 0) ? 1 : 2;
    while (side_busy[side]) begin
      @(posedge clk);
      #(DRIVE_DELAY);
    end
    for (int word = 0; word < CHUNK_WORDS; word++) begin
      write_word(pair, side, 1'b0, word, 1'b0);
      repeat (spacing - 1) begin
        @(posedge clk);
        #(DRIVE_DELAY);
      end
    end
    // the compare samples MIN_COPY when it takes a pair, and has taken the
    // pair before this one by the time the reference is written
    min_copy = 14'(pair_min_copy[pair]);
    next_pairing = 0;
    for (int word = 0; word < CHUNK_WORDS; word++) begin
      if (word == CHUNK_WORDS - 1) begin
        event_cycle[pair] = cycle;
        side_busy[side] = 1'b1;
        side_pair[side] = pair;
      end
      while (next_pairing < pairing_count[pair]) begin
        sub_chunk_end = (int'(pairing_toff[pair][next_pairing]) + 127) / 16;
        if (sub_chunk_end > word) begin
          break;
        end
        entry.due = cycle + INDEX_DELAY;
        entry.last = 1'b0;
        entry.side = side;
        entry.toff = pairing_toff[pair][next_pairing];
        entry.roff = pairing_roff[pair][next_pairing];
        pairing_queue.push_back(entry);
        next_pairing++;
      end
      write_word(pair, side, 1'b1, word, word == CHUNK_WORDS - 1);
      if (word != CHUNK_WORDS - 1) begin
        repeat (spacing - 1) begin
          @(posedge clk);
          #(DRIVE_DELAY);
        end
      end
    end
    while (next_pairing < pairing_count[pair]) begin
      entry.due = cycle + INDEX_DELAY;
      entry.last = 1'b0;
      entry.side = side;
      entry.toff = pairing_toff[pair][next_pairing];
      entry.roff = pairing_roff[pair][next_pairing];
      pairing_queue.push_back(entry);
      next_pairing++;
    end
    entry.due = cycle + INDEX_DELAY;
    entry.last = 1'b1;
    entry.side = side;
    entry.toff = '0;
    entry.roff = '0;
    pairing_queue.push_back(entry);
  endtask

  // pairing port, one entry a cycle in order
  always @(posedge clk) begin
    #(DRIVE_DELAY);
    pr_valid = 1'b0;
    pr_end = 1'b0;
    if ((pairing_queue.size() > 0) && (pairing_queue[0].due <= cycle)) begin
      pr_valid = 1'b1;
      pr_end = pairing_queue[0].last;
      pr_side = pairing_queue[0].side;
      pr_toff = pairing_queue[0].toff;
      pr_roff = pairing_queue[0].roff;
      void'(pairing_queue.pop_front());
    end
  end

  // records port: ready all the time except while the stalled pair is open
  always @(posedge clk) begin
    #(DRIVE_DELAY);
    rec_tready = stalled ? ((next_random(ready_state) % 100) < READY_PERCENT) : 1'b1;
  end

  function automatic string beat_text(input beat_t beat);
    return $sformatf("data %h keep %h last %b", beat.data, beat.keep, beat.last);
  endfunction

  // observation at the falling edge, where the values of the next rising
  // edge are settled; a cycle is counted from one rising edge to the next
  always @(negedge clk) begin
    expected_t entry;
    beat_t     beat;
    int        pair;
    if (rst_n) begin
      if (pair_valid) begin
        if ((event_cycle[pair_seq] != cycle) || (int'(pair_side) != pair_seq % 2)) begin
          fail($sformatf("pair event of pair %0d out of place", pair_seq));
        end
        if (pair_stalled[pair_seq]) begin
          stalled = 1'b1;
          stalled_pair = int'(pair_seq);
        end
      end

      if (dut.u_compare.offer_take) begin
        compare_pair = compare_started;
        compare_started++;
        if (int'(dut.u_compare.offer_side) != compare_pair % 2) begin
          fail($sformatf("compare took side %0d for pair %0d", dut.u_compare.offer_side, compare_pair));
        end
        if (int'(dut.u_compare.min_copy) != pair_min_copy[compare_pair]) begin
          fail($sformatf("compare took pair %0d with MIN_COPY %0d, not %0d", compare_pair, dut.u_compare.min_copy,
                         pair_min_copy[compare_pair]));
        end
      end
      if ((dut.u_compare.state != COMPARE_IDLE) && (compare_pair >= 0)) begin
        compare_cycles[compare_pair]++;
      end
      if ((dut.u_compare.state == COMPARE_NEXT) && !dut.u_compare.pop_head && !dut.u_compare.pair_done &&
          !(dut.u_compare.finish_push && !dut.u_compare.head_here) && (compare_pair >= 0)) begin
        compare_waits[compare_pair]++;
      end
`ifdef WIDE_BANKS
      if (dut.u_compare.priming && (compare_pair >= 0)) begin
        priming_cycles[compare_pair]++;
      end
`endif

      if (stalled) begin
        open_cycles[stalled_pair]++;
        if (rec_tready) begin
          ready_cycles[stalled_pair]++;
        end
      end

      for (int side = 0; side < 2; side++) begin
        if (side_done[side]) begin
          pair = side_pair[side];
          if (!side_busy[side] || !packet_ended || (packet_pair != pair)) begin
            fail($sformatf("side_done of side %0d without the last beat of its pair", side));
          end else begin
            done_cycle[pair] = cycle;
            side_busy[side] = 1'b0;
            pairs_done++;
            if (pair == stalled_pair) begin
              stalled = 1'b0;
            end
            report_pair(pair);
          end
        end
      end

      if (rec_tvalid && rec_tready) begin
        beat.data = rec_tdata;
        beat.keep = rec_tkeep;
        beat.last = rec_tlast;
        if ($isunknown(beat)) begin
          fail($sformatf("unknown bit in record beat %0d: %s", beats_taken, beat_text(beat)));
          $fatal(1, "pair_time: unknown record bit");
        end
        if (expected.size() == 0) begin
          fail($sformatf("record beat %0d not expected: %s", beats_taken, beat_text(beat)));
          $fatal(1, "pair_time: extra record beat");
        end
        entry = expected.pop_front();
        if (beat !== entry.beat) begin
          fail($sformatf("record beat %0d of pair %s: %s, expected %s", beats_taken, pair_names[entry.pair],
                         beat_text(beat), beat_text(entry.beat)));
          $fatal(1, "pair_time: record stream differs from the model");
        end
        packet_pair = entry.pair;
        packet_ended = beat.last;
        beats_taken++;
      end
    end
  end

  always @(posedge clk) begin
    cycle++;
  end

  task automatic report_pair(input int pair);
    int pair_cycles;
    pair_cycles = done_cycle[pair] - event_cycle[pair];
    $display("pair_time %s release %s pair_cycles %0d compare_cycles %0d", pair_names[pair], release_name,
             pair_cycles, compare_cycles[pair]);
    $display("pair_time %s release %s compare_waits %0d compare_work %0d directions %0d priming_cycles %0d",
             pair_names[pair], release_name, compare_waits[pair], compare_work[pair], 2 * accepted[pair],
             priming_cycles[pair]);
`ifdef WIDE_BANKS
    a_priming: assert (priming_cycles[pair] == primed_directions[pair])
    else fail($sformatf("%s priming_cycles %0d, %0d directions start at an odd word", pair_names[pair],
                        priming_cycles[pair], primed_directions[pair]));
`endif
    if (pair_stalled[pair]) begin
      $display("pair_time %s release %s rec_tready high in %0d of %0d cycles", pair_names[pair], release_name,
               ready_cycles[pair], open_cycles[pair]);
    end
    a_compare_bound: assert (compare_cycles[pair] - compare_waits[pair] <= COMPARE_BOUND)
    else fail($sformatf("%s compare_work %0d over %0d", pair_names[pair], compare_cycles[pair] - compare_waits[pair],
                        COMPARE_BOUND));
    a_compare_work: assert (compare_cycles[pair] - compare_waits[pair] == compare_work[pair])
    else fail($sformatf("%s compare_cycles %0d less %0d waits, %0d by the windows of the model", pair_names[pair],
                        compare_cycles[pair], compare_waits[pair], compare_work[pair]));
    a_pair_bound: assert (pair_cycles <= PAIR_BOUND)
    else fail($sformatf("%s pair_cycles %0d over %0d", pair_names[pair], pair_cycles, PAIR_BOUND));
  endtask

  initial begin
    void'($value$plusargs("release=%s", release_name));
    for (int pair = 0; pair < PAIR_COUNT; pair++) begin
      build_pair(pair);
      expect_pair(pair);
      $display("pair_time %s: %0d pairings, %0d accepted, %0d copies, %0d windows, budget spent at pairing %0d",
               pair_names[pair], pairing_count[pair], accepted[pair], copies[pair], budget_spent[pair],
               budget_pairing[pair]);
      // the budget pairs must meet the budget where their construction says
      if ((pair_kinds[pair] == NEAR_MIN_COPY) && ((budget_pairing[pair] < 0) || (copies[pair] != 0))) begin
        fail($sformatf("%s does not spend the budget without copies", pair_names[pair]));
      end
      if (((pair_kinds[pair] == BUDGET_KEPT) || (pair_kinds[pair] == BUDGET_CUT))
          && ((budget_pairing[pair] != 8) || (copies[pair] != int'(pair_kinds[pair] == BUDGET_KEPT)))) begin
        fail($sformatf("%s spends the budget at pairing %0d with %0d copies", pair_names[pair], budget_pairing[pair],
                       copies[pair]));
      end
    end

    repeat (RESET_CYCLES) @(posedge clk);
    #(DRIVE_DELAY);
    rst_n = 1'b1;
    repeat (4) @(posedge clk);
    #(DRIVE_DELAY);

    for (int pair = 0; pair < PAIR_COUNT; pair++) begin
      ingest_pair(pair);
    end
  end

  // every pair has its own figures, so the run ends once the last side is free
  initial begin
    wait (pairs_done == PAIR_COUNT);
    repeat (8) @(posedge clk);
    if (expected.size() != 0) begin
      fail($sformatf("%0d record beats missing", expected.size()));
    end
    if ((rec_tvalid !== 1'b0) || (side_done !== 2'b00)) begin
      fail("records port not idle after the last pair");
    end
    if (failures != 0) begin
      $display("pair_time: FAIL release %s, %0d checks failed", release_name, failures);
      $fatal(1, "pair_time: %0d checks failed", failures);
    end
    $display("pair_time: PASS release %s, %0d pairs, %0d record beats as the model", release_name, PAIR_COUNT,
             beats_taken);
    $finish;
  end

  initial begin
    wait (cycle == RUN_LIMIT);
    $display("pair_time: FAIL release %s, %0d of %0d pairs done in %0d cycles", release_name, pairs_done, PAIR_COUNT,
             RUN_LIMIT);
    $fatal(1, "pair_time: run limit");
  end

endmodule
