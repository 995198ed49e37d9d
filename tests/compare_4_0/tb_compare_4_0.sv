`timescale 1ns / 1ps

module tb;
  import bioko_pkg::*;

  localparam longint DEFAULT_CYCLES = 300000;
  // 0.833 ns at the 1 ps resolution
  localparam realtime CLK_HIGH = 0.417ns;
  localparam realtime CLK_LOW = 0.416ns;
  localparam realtime REG_CLK_HALF = 2.5ns;
  localparam realtime DRIVE_DELAY = 0.1ns;
  localparam int RESET_CYCLES = 16;
  localparam int REG_RESET_CYCLES = 4;
  localparam int EVENT_GAP_MIN = 1000;
  localparam int EVENT_GAP_MAX = 6000;
  localparam int ACCESS_TIMEOUT = 1000;
  localparam int SLEEP_TIMEOUT = 60000;
  localparam int WAKE_TIMEOUT = 2000;
  localparam int IDLE_TIMEOUT = 60000;
  localparam int MAX_BYTES = 12288;
  localparam int CHUNK_SLOTS = 64;
  localparam int RECORD_QUEUE_LIMIT = 4096;
  localparam int SKETCH_QUEUE_LIMIT = 1024;

  // release index
  localparam int OLD = 0;
  localparam int NEW = 1;

  typedef struct packed {
    logic [127:0] in_tdata;
    logic [15:0]  in_tkeep;
    logic         in_tuser;
    logic         in_tlast;
    logic         in_tvalid;
    logic         rec_tready;
    logic         sk_ready;
  } stream_inputs_t;

  typedef struct packed {
    logic         in_tready;
    logic [127:0] rec_tdata;
    logic [15:0]  rec_tkeep;
    logic         rec_tlast;
    logic         rec_tvalid;
    logic [63:0]  sk_data;
    logic         sk_valid;
    logic         pm_sleep_ack;
    logic         reg_ack;
    logic [31:0]  reg_rdata;
  } outputs_t;

  typedef struct packed {
    logic [127:0] data;
    logic [15:0]  keep;
    logic         last;
  } record_t;

  logic                   clk = 1'b0;
  logic                   reg_clk = 1'b0;
  logic                   rst_n = 1'b0;
  logic                   reg_rst_n = 1'b0;
  logic                   reg_req = 1'b0;
  logic                   reg_wr = 1'b0;
  logic [3:0]             reg_addr = '0;
  logic [31:0]            reg_wdata = '0;
  logic                   pm_sleep_req = 1'b1;
  logic                   scan_mode = 1'b0;
  logic                   scan_en = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  stream_inputs_t         drive [2] = '{default: '0};
  outputs_t               outputs_4_0;
  outputs_t               outputs_2_3;
  logic [SCAN_CHAINS-1:0] scan_out_4_0;
  logic [SCAN_CHAINS-1:0] scan_out_2_3;

  // release 4.0
  bioko_dce u_release_4_0 (
    .clk          (clk),
    .rst_n        (rst_n),
    .in_tdata     (drive[NEW].in_tdata),
    .in_tkeep     (drive[NEW].in_tkeep),
    .in_tuser     (drive[NEW].in_tuser),
    .in_tlast     (drive[NEW].in_tlast),
    .in_tvalid    (drive[NEW].in_tvalid),
    .in_tready    (outputs_4_0.in_tready),
    .rec_tdata    (outputs_4_0.rec_tdata),
    .rec_tkeep    (outputs_4_0.rec_tkeep),
    .rec_tlast    (outputs_4_0.rec_tlast),
    .rec_tvalid   (outputs_4_0.rec_tvalid),
    .rec_tready   (drive[NEW].rec_tready),
    .sk_data      (outputs_4_0.sk_data),
    .sk_valid     (outputs_4_0.sk_valid),
    .sk_ready     (drive[NEW].sk_ready),
    .reg_clk      (reg_clk),
    .reg_rst_n    (reg_rst_n),
    .reg_req      (reg_req),
    .reg_ack      (outputs_4_0.reg_ack),
    .reg_wr       (reg_wr),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_rdata    (outputs_4_0.reg_rdata),
    .pm_sleep_req (pm_sleep_req),
    .pm_sleep_ack (outputs_4_0.pm_sleep_ack),
    .scan_mode    (scan_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out_4_0)
  );

  // release 2.3, renamed when the run is built
  release_2_3_bioko_dce u_release_2_3 (
    .clk          (clk),
    .rst_n        (rst_n),
    .in_tdata     (drive[OLD].in_tdata),
    .in_tkeep     (drive[OLD].in_tkeep),
    .in_tuser     (drive[OLD].in_tuser),
    .in_tlast     (drive[OLD].in_tlast),
    .in_tvalid    (drive[OLD].in_tvalid),
    .in_tready    (outputs_2_3.in_tready),
    .rec_tdata    (outputs_2_3.rec_tdata),
    .rec_tkeep    (outputs_2_3.rec_tkeep),
    .rec_tlast    (outputs_2_3.rec_tlast),
    .rec_tvalid   (outputs_2_3.rec_tvalid),
    .rec_tready   (drive[OLD].rec_tready),
    .sk_data      (outputs_2_3.sk_data),
    .sk_valid     (outputs_2_3.sk_valid),
    .sk_ready     (drive[OLD].sk_ready),
    .reg_clk      (reg_clk),
    .reg_rst_n    (reg_rst_n),
    .reg_req      (reg_req),
    .reg_ack      (outputs_2_3.reg_ack),
    .reg_wr       (reg_wr),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_rdata    (outputs_2_3.reg_rdata),
    .pm_sleep_req (pm_sleep_req),
    .pm_sleep_ack (outputs_2_3.pm_sleep_ack),
    .scan_mode    (scan_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out_2_3)
  );

`ifdef LOCKSTEP_LIST
  // hierarchy listing run: the forces are written from its VCD
  localparam int FORCED_COUNT = 0;
  task automatic partition_power_off();
  endtask
  task automatic partition_power_on();
  endtask
  initial $finish;
`else
  `include "power_forces.svh"
`endif

  function automatic outputs_t seen(input int release_index);
    return (release_index == NEW) ? outputs_4_0 : outputs_2_3;
  endfunction

  function automatic string release_name(input int release_index);
    return (release_index == NEW) ? "release 4.0" : "release 2.3";
  endfunction

  int unsigned seed = 1;
  longint      cycles = DEFAULT_CYCLES;
  longint      cycle = 0;

  // clocks, reg_clk from a phase taken from the seed
  always begin
    #(CLK_LOW) clk = 1'b1;
    #(CLK_HIGH) clk = 1'b0;
  end

  int unsigned phase_seed = 1;

  initial begin
    void'($value$plusargs("seed=%d", phase_seed));
    #(1ps * ((phase_seed * 7919) % 5000));
    forever #(REG_CLK_HALF) reg_clk = !reg_clk;
  end

  task automatic fail(input string text);
    $display("compare_4_0: FAIL %s at cycle %0d, seed %0d", text, cycle, seed);
    $fatal(1, "compare_4_0: %s", text);
  endtask

  // each release has its own generators, seeded alike and stepped by its
  // own beats, so both see the same gaps and stalls at the same beat
  function automatic int unsigned next_random(inout longint unsigned state);
    state ^= state >> 12;
    state ^= state << 25;
    state ^= state >> 27;
    return 32'((state * 64'h2545_F491_4F6C_DD1D) >> 32);
  endfunction

  function automatic int random_range(inout longint unsigned state, input int low, input int high);
    return low + int'(next_random(state) % unsigned'(high - low + 1));
  endfunction

  longint unsigned gap_state [2];
  longint unsigned record_state [2];
  longint unsigned sketch_state [2];
  longint unsigned noise_state [2];

  // stimulus coverage
  longint beats = 0;
  longint last_beats = 0;
  longint flagged_beats = 0;
  longint sleeping_beats = 0;
  longint input_stalls = 0;
  longint pairs_sent = 0;
  longint identical_pairs = 0;
  longint long_chunks = 0;
  longint record_beats = 0;
  longint packets = 0;
  longint copies = 0;
  longint paired_packets = 0;
  longint literal_beats = 0;
  longint record_stalls = 0;
  longint sketch_words = 0;
  longint sketch_stalls = 0;
  longint sleeps = 0;
  longint sleeps_powered_off = 0;
  longint sleeps_powered_on = 0;
  longint wakes = 0;
  longint core_resets = 0;
  longint register_resets = 0;
  longint both_resets = 0;
  longint resets_asleep = 0;
  longint resets_in_access = 0;
  longint reads = 0;
  longint status_reads = 0;
  longint writes = 0;
  longint clears = 0;
  longint threshold_writes = 0;
  longint accesses_after_reset = 0;
  longint off_cycles = 0;
  longint idle_points = 0;
  longint idle_probes = 0;
  longint register_checks = 0;
  longint constant_reads = 0;
  longint store_waits = 0;
  longint record_ahead_cycles = 0;
  longint sketch_ahead_cycles = 0;
  int     record_ahead_most [2] = '{0, 0};
  int     sketch_ahead_most [2] = '{0, 0};
  longint idle_wait_most = 0;

  // a queue holds the beats of the release that is ahead
  record_t     record_queue [2][$];
  logic [63:0] sketch_queue [2][$];
  longint      record_count [2] = '{0, 0};
  longint      sketch_count [2] = '{0, 0};

  function automatic string record_text(input record_t beat);
    return $sformatf("data %h keep %h last %b", beat.data, beat.keep, beat.last);
  endfunction

  task automatic take_record(input int release_index, input outputs_t port);
    record_t beat;
    record_t other;
    int      other_index;
    other_index = 1 - release_index;
    for (int lane = 0; lane < 16; lane++) begin
      beat.data[8 * lane +: 8] = port.rec_tkeep[lane] ? port.rec_tdata[8 * lane +: 8] : 8'h00;
    end
    beat.keep = port.rec_tkeep;
    beat.last = port.rec_tlast;
    if ($isunknown(beat)) begin
      fail($sformatf("unknown bit in record beat %0d of %s: %s", record_count[release_index],
                     release_name(release_index), record_text(beat)));
    end
    if (record_queue[other_index].size() > 0) begin
      other = record_queue[other_index].pop_front();
      if (other !== beat) begin
        $display("compare_4_0: FAIL record beat %0d at cycle %0d: release 4.0 %s, release 2.3 %s, seed %0d",
                 record_count[release_index], cycle, record_text((release_index == NEW) ? beat : other),
                 record_text((release_index == NEW) ? other : beat), seed);
        $fatal(1, "compare_4_0: record beat %0d differs", record_count[release_index]);
      end
    end else begin
      record_queue[release_index].push_back(beat);
      if (record_queue[release_index].size() > RECORD_QUEUE_LIMIT) begin
        fail($sformatf("%s is more than %0d record beats ahead", release_name(release_index), RECORD_QUEUE_LIMIT));
      end
    end
    record_count[release_index]++;
  endtask

  task automatic take_sketch(input int release_index, input logic [63:0] word);
    logic [63:0] other;
    int          other_index;
    other_index = 1 - release_index;
    if ($isunknown(word)) begin
      fail($sformatf("unknown bit in sketch word %0d of %s: %h", sketch_count[release_index],
                     release_name(release_index), word));
    end
    if (sketch_queue[other_index].size() > 0) begin
      other = sketch_queue[other_index].pop_front();
      if (other !== word) begin
        $display("compare_4_0: FAIL sketch word %0d at cycle %0d: release 4.0 %h, release 2.3 %h, seed %0d",
                 sketch_count[release_index], cycle, (release_index == NEW) ? word : other,
                 (release_index == NEW) ? other : word, seed);
        $fatal(1, "compare_4_0: sketch word %0d differs", sketch_count[release_index]);
      end
    end else begin
      sketch_queue[release_index].push_back(word);
      if (sketch_queue[release_index].size() > SKETCH_QUEUE_LIMIT) begin
        fail($sformatf("%s is more than %0d sketch words ahead", release_name(release_index), SKETCH_QUEUE_LIMIT));
      end
    end
    sketch_count[release_index]++;
  endtask

  // chunks, made once and sent to both releases from a store of slots
  byte unsigned reference_bytes [MAX_BYTES];
  byte unsigned target_bytes [MAX_BYTES];
  byte unsigned chunk_store [CHUNK_SLOTS][MAX_BYTES];
  int  chunk_length [CHUNK_SLOTS];
  bit  chunk_reference [CHUNK_SLOTS];
  int  chunk_flag_beat [CHUNK_SLOTS];
  bit  chunk_flag_low [CHUNK_SLOTS];
  int  reference_length = 0;
  int  target_length = 0;
  int  chunks_made = 0;
  bit  target_pending = 1'b0;
  bit  last_made_reference = 1'b0;

  function automatic int pair_length();
    int pick;
    pick = $urandom_range(0, 99);
    if (pick < 40) return 8192;
    if (pick < 65) return $urandom_range(128, 1024);
    if (pick < 90) return $urandom_range(1025, 8191);
    return $urandom_range(8193, 12000);
  endfunction

  function automatic int lone_length();
    int pick;
    pick = $urandom_range(0, 99);
    if (pick < 30) return $urandom_range(1, 16);
    if (pick < 50) return $urandom_range(17, 128);
    if (pick < 75) return $urandom_range(129, 1024);
    if (pick < 92) return $urandom_range(1025, 8192);
    return $urandom_range(8193, 12000);
  endfunction

  function automatic void make_reference(input int length);
    int style;
    style = $urandom_range(0, 9);
    reference_length = length;
    for (int i = 0; i < length; i++) begin
      if (style < 6) reference_bytes[i] = 8'($urandom());
      else if (style < 9) reference_bytes[i] = 8'($urandom_range(0, 3));
      else reference_bytes[i] = 8'(i * 7 + (i >> 9));
    end
  endfunction

  // the target is the reference with runs replaced, inserted and deleted
  function automatic void make_target(input int edits);
    int position;
    int run;
    int kind;
    int length;
    length = reference_length;
    for (int i = 0; i < length; i++) target_bytes[i] = reference_bytes[i];
    for (int e = 0; e < edits && length > 1; e++) begin
      position = $urandom_range(0, length - 1);
      run = $urandom_range(1, 64);
      kind = $urandom_range(0, 2);
      if (kind == 0) begin
        for (int i = position; i < position + run && i < length; i++) target_bytes[i] = 8'($urandom());
      end else if (kind == 1) begin
        if (length + run > 12000) run = 12000 - length;
        for (int i = length + run - 1; i >= position + run; i--) target_bytes[i] = target_bytes[i - run];
        for (int i = position; i < position + run; i++) target_bytes[i] = 8'($urandom());
        length += run;
      end else begin
        if (position + run > length - 1) run = length - 1 - position;
        for (int i = position; i < length - run; i++) target_bytes[i] = target_bytes[i + run];
        length -= run;
      end
    end
    target_length = length;
  endfunction

  function automatic int pair_edits();
    int pick;
    pick = $urandom_range(0, 99);
    if (pick < 15) return 0;
    if (pick < 55) return $urandom_range(1, 4);
    return $urandom_range(5, 30);
  endfunction

  // a pair three times in four, else a chunk of either role alone, or a
  // target alone where the stream stops. the bytes past the end of a last
  // beat are stored too, so that both releases get equal beats
  function automatic void make_chunk(input bit end_with_target);
    int slot;
    int edits;
    int length;
    slot = chunks_made % CHUNK_SLOTS;
    if (target_pending) begin
      for (int i = 0; i < target_length; i++) chunk_store[slot][i] = target_bytes[i];
      length = target_length;
      chunk_reference[slot] = 1'b0;
      target_pending = 1'b0;
    end else if (!end_with_target && $urandom_range(0, 3) != 0) begin
      make_reference(pair_length());
      edits = pair_edits();
      make_target(edits);
      for (int i = 0; i < reference_length; i++) chunk_store[slot][i] = reference_bytes[i];
      length = reference_length;
      chunk_reference[slot] = 1'b1;
      target_pending = 1'b1;
      pairs_sent++;
      if (edits == 0) identical_pairs++;
    end else begin
      make_reference(lone_length());
      for (int i = 0; i < reference_length; i++) chunk_store[slot][i] = reference_bytes[i];
      length = reference_length;
      chunk_reference[slot] = end_with_target ? 1'b0 : 1'($urandom_range(0, 1));
    end
    for (int i = length; i % 16 != 0; i++) chunk_store[slot][i] = 8'($urandom());
    chunk_length[slot] = length;
    if (length > MAX_CHUNK) long_chunks++;
    chunk_flag_beat[slot] = ($urandom_range(0, 29) == 0) ? $urandom_range(0, (length - 1) / 16) : -1;
    chunk_flag_low[slot] = 1'($urandom_range(0, 1));
    last_made_reference = chunk_reference[slot];
    chunks_made++;
  endfunction

  // before an event both sources stop at the same chunk, after a target,
  // so that no reference stays buffered
  bit stopping = 1'b0;
  int stop_index = -1;

  // ingest source of each release
  int  source_chunk [2] = '{0, 0};
  int  source_offset [2] = '{0, 0};
  bit  source_active [2] = '{0, 0};
  bit  source_pending [2] = '{0, 0};
  bit  source_last [2] = '{0, 0};
  int  source_gap [2] = '{0, 0};
  int  source_mode [2] = '{0, 0};
  int  source_mode_left [2] = '{0, 0};
  bit  fired [2] = '{0, 0};

  function automatic bit source_stopped(input int release_index);
    return stop_index >= 0 && source_chunk[release_index] == stop_index && !source_active[release_index];
  endfunction

  function automatic bit claim_chunk(input int release_index);
    int index;
    index = source_chunk[release_index];
    if (stop_index >= 0) return index < stop_index;
    if (index < chunks_made) return 1'b1;
    if (stopping && !last_made_reference) begin
      stop_index = index;
      return 1'b0;
    end
    if (index - source_chunk[1 - release_index] >= CHUNK_SLOTS) begin
      store_waits++;
      return 1'b0;
    end
    make_chunk(stopping);
    return 1'b1;
  endfunction

  // gaps by beat, in modes that change every 100 to 2,000 beats
  function automatic int beat_gap(input int release_index);
    if (source_mode_left[release_index] == 0) begin
      source_mode[release_index] = random_range(gap_state[release_index], 0, 3);
      source_mode_left[release_index] = random_range(gap_state[release_index], 100, 2000);
    end
    source_mode_left[release_index]--;
    case (source_mode[release_index])
      0: return 0;
      1: return random_range(gap_state[release_index], 0, 3);
      2: return (random_range(gap_state[release_index], 0, 9) == 0) ? random_range(gap_state[release_index], 4, 60) : 0;
      default: return random_range(gap_state[release_index], 0, 1);
    endcase
  endfunction

  task automatic drive_noise(input int release_index);
    drive[release_index].in_tvalid = 1'b0;
    drive[release_index].in_tdata = {next_random(noise_state[release_index]), next_random(noise_state[release_index]),
                                     next_random(noise_state[release_index]), next_random(noise_state[release_index])};
    drive[release_index].in_tkeep = 16'(next_random(noise_state[release_index]));
    drive[release_index].in_tlast = 1'(next_random(noise_state[release_index]));
    drive[release_index].in_tuser = 1'(next_random(noise_state[release_index]));
  endtask

  // the source holds a beat until its release takes it. one chunk in thirty
  // has a beat that breaks the in_tkeep rule at byte 0 or byte 15
  task automatic drive_source(input int release_index);
    int slot;
    int offset;
    int count;
    logic [15:0] keep;
    if (fired[release_index]) begin
      source_pending[release_index] = 1'b0;
      source_offset[release_index] += 16;
      if (source_last[release_index]) begin
        source_active[release_index] = 1'b0;
        source_chunk[release_index]++;
      end
      source_gap[release_index] = beat_gap(release_index);
    end
    if (source_pending[release_index]) return;
    if (source_gap[release_index] > 0) begin
      source_gap[release_index]--;
      drive_noise(release_index);
      return;
    end
    if (!source_active[release_index]) begin
      if (!claim_chunk(release_index)) begin
        drive_noise(release_index);
        return;
      end
      source_active[release_index] = 1'b1;
      source_offset[release_index] = 0;
    end
    slot = source_chunk[release_index] % CHUNK_SLOTS;
    offset = source_offset[release_index];
    count = (chunk_length[slot] - offset > 16) ? 16 : chunk_length[slot] - offset;
    source_last[release_index] = offset + 16 >= chunk_length[slot];
    for (int lane = 0; lane < 16; lane++) begin
      drive[release_index].in_tdata[8 * lane +: 8] = chunk_store[slot][offset + lane];
    end
    keep = source_last[release_index] ? 16'((17'd1 << count) - 17'd1) : 16'hffff;
    if (offset / 16 == chunk_flag_beat[slot]) begin
      if (source_last[release_index] || chunk_flag_low[slot]) keep[0] = 1'b0;
      else keep[15] = 1'b0;
    end
    drive[release_index].in_tkeep = keep;
    drive[release_index].in_tlast = source_last[release_index];
    drive[release_index].in_tuser = chunk_reference[slot];
    drive[release_index].in_tvalid = 1'b1;
    source_pending[release_index] = 1'b1;
  endtask

  // ready patterns step only in cycles in which the release offers a beat,
  // and are random in the others
  int  record_mode [2] = '{0, 0};
  int  record_mode_left [2] = '{0, 0};
  int  record_hold [2] = '{0, 0};
  bit  record_level [2] = '{1, 1};
  int  sketch_mode [2] = '{0, 0};
  int  sketch_mode_left [2] = '{0, 0};
  int  sketch_hold [2] = '{0, 0};
  bit  sketch_level [2] = '{1, 1};

  task automatic drive_record_ready(input int release_index);
    if (seen(release_index).rec_tvalid !== 1'b1) begin
      drive[release_index].rec_tready = 1'(next_random(noise_state[release_index]));
      return;
    end
    if (record_mode_left[release_index] == 0) begin
      record_mode[release_index] = random_range(record_state[release_index], 0, 5);
      record_mode_left[release_index] = random_range(record_state[release_index], 200, 3000);
    end
    record_mode_left[release_index]--;
    case (record_mode[release_index])
      0, 1: record_level[release_index] = 1'b1;
      2: record_level[release_index] = random_range(record_state[release_index], 0, 9) < 7;
      3: record_level[release_index] = random_range(record_state[release_index], 0, 3) == 0;
      4: begin
        if (record_hold[release_index] == 0) begin
          record_level[release_index] = !record_level[release_index];
          record_hold[release_index] = record_level[release_index] ? random_range(record_state[release_index], 1, 30)
                                                                   : random_range(record_state[release_index], 1, 40);
        end else record_hold[release_index]--;
      end
      default: begin
        if (record_hold[release_index] == 0) begin
          record_level[release_index] = !record_level[release_index];
          record_hold[release_index] = record_level[release_index] ? random_range(record_state[release_index], 200, 3000)
                                                                   : random_range(record_state[release_index], 100, 2500);
        end else record_hold[release_index]--;
      end
    endcase
    drive[release_index].rec_tready = record_level[release_index];
  endtask

  task automatic drive_sketch_ready(input int release_index);
    if (seen(release_index).sk_valid !== 1'b1) begin
      drive[release_index].sk_ready = 1'(next_random(noise_state[release_index]));
      return;
    end
    if (sketch_mode_left[release_index] == 0) begin
      sketch_mode[release_index] = random_range(sketch_state[release_index], 0, 3);
      sketch_mode_left[release_index] = random_range(sketch_state[release_index], 100, 1500);
    end
    sketch_mode_left[release_index]--;
    case (sketch_mode[release_index])
      0: sketch_level[release_index] = 1'b1;
      1: sketch_level[release_index] = random_range(sketch_state[release_index], 0, 9) != 0;
      2: sketch_level[release_index] = random_range(sketch_state[release_index], 0, 2) == 0;
      default: begin
        if (sketch_hold[release_index] == 0) begin
          sketch_level[release_index] = !sketch_level[release_index];
          sketch_hold[release_index] = sketch_level[release_index] ? random_range(sketch_state[release_index], 1, 60)
                                                                   : random_range(sketch_state[release_index], 1, 30);
        end else sketch_hold[release_index]--;
      end
    endcase
    drive[release_index].sk_ready = sketch_level[release_index];
  endtask

  // one host for both releases, waiting for both acknowledges. between the
  // accesses that the event control asks for, it reads any address and
  // writes only where writes are ignored
  typedef enum int {HOST_IDLE, HOST_REQUEST, HOST_RELEASE} host_t;

  typedef struct {
    bit          write;
    logic [3:0]  address;
    logic [31:0] data;
    bit          check;
  } access_t;

  access_t     host_commands [$];
  longint      commands_asked = 0;
  longint      commands_done = 0;
  logic [31:0] command_rdata [2];
  access_t     host_access;
  bit          host_command = 1'b0;
  host_t       host = HOST_IDLE;
  int          host_gap = 0;
  int          host_waited = 0;
  bit          host_ack = 1'b0;
  bit          host_low = 1'b1;
  logic [31:0] host_rdata [2];
  longint      quiet_epoch = 0;
  bit          quiet = 1'b0;
  longint      access_epoch = 0;
  int          register_reset_request = 0;
  bit          register_reset_in_access = 1'b0;
  int          register_reset_waited = 0;
  int          register_reset_left = 0;
  bit          register_reset_done = 1'b0;
  longint      register_resets_done = 0;

  function automatic void ask(input bit write, input logic [3:0] address, input logic [31:0] data, input bit check);
    access_t command;
    command.write = write;
    command.address = address;
    command.data = data;
    command.check = check;
    host_commands.push_back(command);
    commands_asked++;
  endfunction

  function automatic bit commands_finished();
    return commands_done == commands_asked;
  endfunction

  // reads whose data does not depend on where the traffic stands
  function automatic bit constant_address(input logic [3:0] address);
    return address inside {REG_ID, REG_CUT_MASK, REG_MIN_COPY, REG_CLEAR} || address > REG_CLEAR;
  endfunction

  task automatic start_access();
    int pick;
    if (host_commands.size() > 0) begin
      host_access = host_commands.pop_front();
      host_command = 1'b1;
    end else begin
      host_command = 1'b0;
      host_access.check = 1'b0;
      host_access.data = $urandom();
      pick = $urandom_range(0, 99);
      if (pick < 30) begin
        host_access.write = 1'b0;
        host_access.address = REG_STATUS;
      end else if (pick < 55) begin
        host_access.write = 1'b0;
        host_access.address = 4'($urandom_range(REG_CHUNKS, REG_PAIRS));
      end else if (pick < 75) begin
        host_access.write = 1'b0;
        host_access.address = 4'($urandom());
      end else begin
        host_access.write = 1'b1;
        do host_access.address = 4'($urandom());
        while (host_access.address inside {REG_CUT_MASK, REG_MIN_COPY, REG_CLEAR});
      end
    end
    reg_wr = host_access.write;
    reg_addr = host_access.address;
    reg_wdata = host_access.data;
    if (host_access.write) begin
      writes++;
      if (host_access.address == REG_CLEAR) clears++;
      if (host_access.address inside {REG_CUT_MASK, REG_MIN_COPY}) threshold_writes++;
    end else begin
      reads++;
      if (host_access.address == REG_STATUS) status_reads++;
    end
    access_epoch = quiet ? quiet_epoch : -1;
    reg_req = 1'b1;
    host = HOST_REQUEST;
    host_waited = 0;
  endtask

  // reads compared: constant registers, and any while both stand idle
  task automatic finish_access();
    bit full;
    full = host_access.check || (quiet && access_epoch == quiet_epoch);
    if (!host_access.write && (full || constant_address(host_access.address))) begin
      if (host_rdata[NEW] !== host_rdata[OLD]) begin
        $display("compare_4_0: FAIL register %0d read at cycle %0d: release 4.0 %h, release 2.3 %h, seed %0d",
                 host_access.address, cycle, host_rdata[NEW], host_rdata[OLD], seed);
        $fatal(1, "compare_4_0: register %0d differs", host_access.address);
      end
      if (full) register_checks++;
      else constant_reads++;
    end
    if (host_command) begin
      command_rdata = host_rdata;
      commands_done++;
      host_command = 1'b0;
    end
  endtask

  task automatic drive_host();
    case (host)
      HOST_IDLE: begin
        if (host_gap > 0 && host_commands.size() == 0) begin
          host_gap--;
          reg_wr = 1'($urandom());
          reg_addr = 4'($urandom());
          reg_wdata = $urandom();
        end else begin
          if (register_reset_done) accesses_after_reset++;
          start_access();
        end
      end
      HOST_REQUEST: begin
        if (host_ack) begin
          finish_access();
          reg_req = 1'b0;
          host = HOST_RELEASE;
          host_waited = 0;
        end else if (++host_waited > ACCESS_TIMEOUT) begin
          fail("reg_ack does not rise for a register access in both releases");
        end
      end
      default: begin
        if (host_low) begin
          host = HOST_IDLE;
          host_gap = ($urandom_range(0, 19) == 0) ? $urandom_range(20, 200) : $urandom_range(0, 3);
        end else if (++host_waited > ACCESS_TIMEOUT) begin
          fail("reg_ack does not fall after reg_req falls in both releases");
        end
      end
    endcase
    register_reset_done = 1'b0;
  endtask

  // reg_rst_n: the host drops its access, and half of the time starts the
  // next one in the first cycle after the reset
  task automatic drive_register_reset();
    if (!reg_rst_n) begin
      if (register_reset_left == 0) begin
        reg_rst_n = 1'b1;
        register_reset_done = 1'b1;
        register_resets_done++;
        host = HOST_IDLE;
        host_gap = ($urandom_range(0, 1) == 0) ? 0 : $urandom_range(1, 40);
      end else begin
        register_reset_left--;
      end
    end else if (register_reset_request > 0) begin
      if (!register_reset_in_access || host != HOST_IDLE || ++register_reset_waited > 200) begin
        if (host != HOST_IDLE) resets_in_access++;
        if (host_command) fail("reg_rst_n would drop an access of the event control");
        reg_rst_n = 1'b0;
        register_reset_left = register_reset_request - 1;
        register_reset_request = 0;
        reg_req = 1'b0;
        host = HOST_IDLE;
      end
    end
  endtask

  initial begin : register_side
    wait (cycle > 0);
    register_reset_left = REG_RESET_CYCLES - 1;
    forever begin
      @(negedge reg_clk);
      host_ack = outputs_4_0.reg_ack === 1'b1 && outputs_2_3.reg_ack === 1'b1;
      host_low = outputs_4_0.reg_ack === 1'b0 && outputs_2_3.reg_ack === 1'b0;
      host_rdata[NEW] = outputs_4_0.reg_rdata;
      host_rdata[OLD] = outputs_2_3.reg_rdata;
      @(posedge reg_clk);
      #(DRIVE_DELAY);
      drive_register_reset();
      if (reg_rst_n) drive_host();
    end
  end

  // events, each applied only while both releases stand idle
  typedef enum int {
    EVENT_CORE_RESET,
    EVENT_REGISTER_RESET,
    EVENT_BOTH_RESETS,
    EVENT_SLEEP,
    EVENT_WAKE,
    EVENT_WRITES,
    EVENT_END
  } event_t;

  typedef enum int {PHASE_RUN, PHASE_STOP, PHASE_PROBE, PHASE_DRAIN, PHASE_CHECK, PHASE_ACT, PHASE_SETTLE,
                    PHASE_RECHECK} phase_t;

  phase_t phase = PHASE_ACT;
  event_t current = EVENT_CORE_RESET;
  longint phase_since = 0;
  longint stop_since = 0;
  longint next_event = 0;
  int     wait_left = 0;
  bit     probe_asked = 1'b0;
  longint register_resets_before = 0;
  int     reset_left = 0;
  bit     asleep = 1'b1;
  bit     powered = 1'b1;
  longint wake_at = 0;
  longint settle_since = 0;
  bit     finished = 1'b0;

  task automatic enter(input phase_t next);
    phase = next;
    phase_since = cycle;
  endtask

  function automatic event_t pick_event();
    int pick;
    pick = $urandom_range(0, 99);
    if (pick < 14) return EVENT_CORE_RESET;
    if (pick < 28) return EVENT_REGISTER_RESET;
    if (pick < 42) return EVENT_BOTH_RESETS;
    if (pick < 72 && !asleep) return EVENT_SLEEP;
    return EVENT_WRITES;
  endfunction

  // idle: sources stopped, both sides free in STATUS in both releases, and
  // nothing offered on the records or sketch port after that read
  function automatic bit both_sides_free();
    return command_rdata[NEW][2:1] === 2'b00 && command_rdata[OLD][2:1] === 2'b00;
  endfunction

  function automatic bit ports_quiet();
    return outputs_4_0.rec_tvalid === 1'b0 && outputs_2_3.rec_tvalid === 1'b0 &&
           outputs_4_0.sk_valid === 1'b0 && outputs_2_3.sk_valid === 1'b0;
  endfunction

  function automatic void ask_register_checks();
    ask(1'b0, REG_STATUS, '0, 1'b1);
    ask(1'b0, REG_CHUNKS, '0, 1'b1);
    ask(1'b0, REG_SPLITS, '0, 1'b1);
    ask(1'b0, REG_SUBCHUNKS, '0, 1'b1);
    ask(1'b0, REG_PAIRS, '0, 1'b1);
    ask(1'b0, REG_CUT_MASK, '0, 1'b1);
    ask(1'b0, REG_MIN_COPY, '0, 1'b1);
  endfunction

  function automatic void set_quiet(input bit value);
    quiet = value;
    quiet_epoch++;
  endfunction

  task automatic ask_writes();
    int count;
    logic [31:0] value;
    count = $urandom_range(1, 3);
    for (int i = 0; i < count; i++) begin
      case ($urandom_range(0, 3))
        0: ask(1'b1, REG_CLEAR, $urandom(), 1'b0);
        1: begin
          case ($urandom_range(0, 6))
            0, 1, 2: value = CUT_MASK_RESET;
            3: value = 32'h0;
            4: value = 32'hFFFF_FFFF;
            default: value = $urandom() & $urandom() & $urandom();
          endcase
          ask(1'b1, REG_CUT_MASK, value, 1'b0);
        end
        default: begin
          case ($urandom_range(0, 19))
            0: value = $urandom();
            1, 2: value = $urandom_range(65, 300);
            default: value = $urandom_range(0, 64);
          endcase
          ask(1'b1, REG_MIN_COPY, value, 1'b0);
        end
      endcase
    end
  endtask

  task automatic start_event();
    case (current)
      EVENT_CORE_RESET, EVENT_BOTH_RESETS: begin
        rst_n = 1'b0;
        reset_left = ($urandom_range(0, 1) == 0) ? RESET_CYCLES - 1 : $urandom_range(RESET_CYCLES, 100);
        if (asleep) resets_asleep++;
        if (current == EVENT_CORE_RESET) core_resets++;
        else both_resets++;
      end
      EVENT_SLEEP: begin
        pm_sleep_req = 1'b1;
      end
      EVENT_WAKE: begin
        if (!powered) begin
          partition_power_on();
          powered = 1'b1;
        end
        wait_left = $urandom_range(4, 30);
      end
      EVENT_WRITES: begin
        ask_writes();
      end
      default: ;
    endcase
    if (current inside {EVENT_REGISTER_RESET, EVENT_BOTH_RESETS}) begin
      register_reset_request = ($urandom_range(0, 1) == 0) ? REG_RESET_CYCLES : $urandom_range(REG_RESET_CYCLES, 12);
      register_reset_in_access = current == EVENT_REGISTER_RESET;
      register_reset_waited = 0;
      register_resets_before = register_resets_done;
      if (current == EVENT_REGISTER_RESET) register_resets++;
    end
  endtask

  // one step of the event in progress
  task automatic step_event(output bit done);
    done = 1'b0;
    case (current)
      EVENT_CORE_RESET: begin
        if (reset_left > 0) begin
          reset_left--;
        end else begin
          rst_n = 1'b1;
          done = 1'b1;
        end
      end
      EVENT_REGISTER_RESET: begin
        done = register_reset_request == 0 && register_resets_done > register_resets_before;
      end
      EVENT_BOTH_RESETS: begin
        if (reset_left > 0) reset_left--;
        else rst_n = 1'b1;
        done = rst_n && register_reset_request == 0 && register_resets_done > register_resets_before;
      end
      EVENT_SLEEP: begin
        if (outputs_4_0.pm_sleep_ack === 1'b1 && outputs_2_3.pm_sleep_ack === 1'b1) begin
          sleeps++;
          asleep = 1'b1;
          wake_at = cycle + (($urandom_range(0, 3) == 0) ? $urandom_range(20, 200) : $urandom_range(300, 6000));
          if ($urandom_range(0, 1) == 0) begin
            partition_power_off();
            powered = 1'b0;
            sleeps_powered_off++;
          end else begin
            sleeps_powered_on++;
          end
          done = 1'b1;
        end else if (cycle - phase_since > SLEEP_TIMEOUT) begin
          fail("pm_sleep_ack does not rise in both releases");
        end
      end
      EVENT_WAKE: begin
        if (wait_left > 0) begin
          wait_left--;
        end else begin
          pm_sleep_req = 1'b0;
          asleep = 1'b0;
          wakes++;
          done = 1'b1;
        end
      end
      EVENT_WRITES: done = commands_finished();
      default: done = 1'b1;
    endcase
  endtask

  task automatic begin_stop(input event_t kind);
    current = kind;
    stopping = 1'b1;
    stop_index = -1;
    stop_since = cycle;
    enter(PHASE_STOP);
  endtask

  task automatic control();
    bit done;
    case (phase)
      PHASE_RUN: begin
        if (cycle >= cycles) begin_stop(EVENT_END);
        else if (asleep && cycle >= wake_at) begin_stop(EVENT_WAKE);
        else if (cycle >= next_event) begin_stop(pick_event());
      end
      PHASE_STOP: begin
        if (source_stopped(NEW) && source_stopped(OLD)) begin
          wait_left = 32;
          probe_asked = 1'b0;
          enter(PHASE_PROBE);
        end
      end
      PHASE_PROBE: begin
        if (wait_left > 0) begin
          wait_left--;
        end else if (!probe_asked) begin
          ask(1'b0, REG_STATUS, '0, 1'b0);
          probe_asked = 1'b1;
          idle_probes++;
        end else if (commands_finished()) begin
          if (both_sides_free()) begin
            enter(PHASE_DRAIN);
          end else begin
            wait_left = 64;
            probe_asked = 1'b0;
          end
        end
      end
      PHASE_DRAIN: begin
        if (ports_quiet()) begin
          foreach (record_queue[i]) begin
            if (record_queue[i].size() > 0) begin
              fail($sformatf("%s has %0d record beats that the other lacks, both idle", release_name(i),
                             record_queue[i].size()));
            end
            if (sketch_queue[i].size() > 0) begin
              fail($sformatf("%s has %0d sketch words that the other lacks, both idle", release_name(i),
                             sketch_queue[i].size()));
            end
          end
          idle_points++;
          if (cycle - stop_since > idle_wait_most) idle_wait_most = cycle - stop_since;
          set_quiet(1'b1);
          ask_register_checks();
          enter(PHASE_CHECK);
        end
      end
      PHASE_CHECK: begin
        if (commands_finished()) begin
          set_quiet(1'b0);
          if (current == EVENT_END) begin
            finished = 1'b1;
          end else begin
            start_event();
            enter(PHASE_ACT);
          end
        end
      end
      PHASE_ACT: begin
        step_event(done);
        if (done) begin
          settle_since = cycle;
          enter(PHASE_SETTLE);
        end
      end
      PHASE_SETTLE: begin
        if (rst_n && reg_rst_n && cycle - settle_since >= 4 &&
            outputs_4_0.pm_sleep_ack === asleep && outputs_2_3.pm_sleep_ack === asleep) begin
          set_quiet(1'b1);
          ask_register_checks();
          enter(PHASE_RECHECK);
        end else if (cycle - phase_since > WAKE_TIMEOUT) begin
          fail($sformatf("pm_sleep_ack %b in release 4.0 and %b in release 2.3 after an event, %0d expected",
                         outputs_4_0.pm_sleep_ack, outputs_2_3.pm_sleep_ack, asleep));
        end
      end
      default: begin
        if (commands_finished()) begin
          set_quiet(1'b0);
          stopping = 1'b0;
          stop_index = -1;
          next_event = cycle + $urandom_range(EVENT_GAP_MIN, EVENT_GAP_MAX);
          enter(PHASE_RUN);
        end
      end
    endcase
    if (phase inside {PHASE_STOP, PHASE_PROBE, PHASE_DRAIN} && cycle - stop_since > IDLE_TIMEOUT) begin
      fail($sformatf("the releases are not both idle %0d cycles after the sources stopped", IDLE_TIMEOUT));
    end
    if (phase inside {PHASE_CHECK, PHASE_RECHECK} && cycle - phase_since > IDLE_TIMEOUT) begin
      fail("the register checks do not finish");
    end
  endtask

  // sampled at the falling edge, before the rising edge they describe
  int literal_left = 0;

  task automatic observe();
    outputs_t    port;
    logic [3:0]  kind;
    for (int r = 0; r < 2; r++) begin
      port = seen(r);
      fired[r] = drive[r].in_tvalid === 1'b1 && port.in_tready === 1'b1;
      if (!powered && (port.pm_sleep_ack !== 1'b1 || port.rec_tvalid !== 1'b0)) begin
        fail($sformatf("pm_sleep_ack %b, rec_tvalid %b in %s with VDD_DE off", port.pm_sleep_ack, port.rec_tvalid,
                       release_name(r)));
      end
      if (port.rec_tvalid === 1'b1 && drive[r].rec_tready) take_record(r, port);
      if (port.sk_valid === 1'b1 && drive[r].sk_ready) take_sketch(r, port.sk_data);
    end
    if (record_queue[NEW].size() + record_queue[OLD].size() > 0) record_ahead_cycles++;
    if (sketch_queue[NEW].size() + sketch_queue[OLD].size() > 0) sketch_ahead_cycles++;
    foreach (record_queue[i]) begin
      if (record_queue[i].size() > record_ahead_most[i]) record_ahead_most[i] = record_queue[i].size();
      if (sketch_queue[i].size() > sketch_ahead_most[i]) sketch_ahead_most[i] = sketch_queue[i].size();
    end
    if (!powered) off_cycles++;

    // coverage from release 4.0's side
    port = outputs_4_0;
    if (fired[NEW]) begin
      beats++;
      if (drive[NEW].in_tlast) last_beats++;
      if (!drive[NEW].in_tkeep[0] || (!drive[NEW].in_tlast && !drive[NEW].in_tkeep[15])) flagged_beats++;
      if (asleep) sleeping_beats++;
    end
    if (drive[NEW].in_tvalid && rst_n && port.in_tready === 1'b0) input_stalls++;
    if (port.sk_valid === 1'b1) begin
      if (drive[NEW].sk_ready) sketch_words++;
      else sketch_stalls++;
    end
    if (port.rec_tvalid === 1'b1) begin
      if (!drive[NEW].rec_tready) begin
        record_stalls++;
      end else begin
        record_beats++;
        if (literal_left > 0) begin
          literal_left--;
          literal_beats++;
        end else begin
          kind = port.rec_tdata[127:124];
          if (kind == REC_COPY) copies++;
          if (kind == REC_PAIR && port.rec_tdata[30]) paired_packets++;
          if (kind == REC_INSERT) begin
            literal_left = ((int'(port.rec_tdata[28:16]) + int'(port.rec_tdata[13:0]) - 1) >> 4)
                           - (int'(port.rec_tdata[28:16]) >> 4) + 1;
          end
        end
        if (port.rec_tlast === 1'b1) begin
          packets++;
          literal_left = 0;
        end
      end
    end
  endtask

  task automatic report(input string name, input longint count, inout string missing);
    $display("compare_4_0: %s %0d", name, count);
    if (count == 0) missing = (missing == "") ? name : {missing, ", ", name};
  endtask

  initial begin : clk_side
    string missing;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cycles=%d", cycles));
    process::self().srandom(seed);
    $display("compare_4_0: seed %0d, %0d cycles, %0d partition signals forced while VDD_DE is off", seed, cycles,
             FORCED_COUNT);
    for (int r = 0; r < 2; r++) begin
      gap_state[r] = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) << 8) ^ 64'h1;
      record_state[r] = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) << 8) ^ 64'h2;
      sketch_state[r] = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) << 8) ^ 64'h3;
      noise_state[r] = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) << 8) ^ 64'h4;
    end

    // first reset, not counted; both releases leave it asleep
    reset_left = RESET_CYCLES - 1;
    wake_at = $urandom_range(20, 60);
    phase_since = 0;

    for (cycle = 0; !finished; cycle++) begin
      @(negedge clk);
      observe();
      @(posedge clk);
      #(DRIVE_DELAY);
      control();
      for (int r = 0; r < 2; r++) begin
        drive_record_ready(r);
        drive_sketch_ready(r);
        drive_source(r);
      end
      scan_in = SCAN_CHAINS'({$urandom(), $urandom()});
    end

    missing = "";
    report("accepted beats", beats, missing);
    report("last beats", last_beats, missing);
    report("flagged beats", flagged_beats, missing);
    report("beats while asleep", sleeping_beats, missing);
    report("input stalls", input_stalls, missing);
    report("pairs sent", pairs_sent, missing);
    report("identical pairs sent", identical_pairs, missing);
    report("chunks beyond 8,192 bytes", long_chunks, missing);
    report("record beats", record_beats, missing);
    report("record packets", packets, missing);
    report("copy records", copies, missing);
    report("packets with a reference", paired_packets, missing);
    report("literal beats", literal_beats, missing);
    report("record stalls", record_stalls, missing);
    report("sketch words", sketch_words, missing);
    report("sketch stalls", sketch_stalls, missing);
    report("sleeps", sleeps, missing);
    report("sleeps with VDD_DE off", sleeps_powered_off, missing);
    report("sleeps with VDD_DE on", sleeps_powered_on, missing);
    report("wakes", wakes, missing);
    report("cycles with VDD_DE off", off_cycles, missing);
    report("rst_n alone", core_resets, missing);
    report("reg_rst_n alone", register_resets, missing);
    report("both resets", both_resets, missing);
    report("reg_rst_n during an access", resets_in_access, missing);
    report("register reads", reads, missing);
    report("STATUS reads", status_reads, missing);
    report("register writes", writes, missing);
    report("CLEAR writes", clears, missing);
    report("threshold writes", threshold_writes, missing);
    report("accesses right after reg_rst_n", accesses_after_reset, missing);
    report("idle points", idle_points, missing);
    report("register reads compared at idle points", register_checks, missing);
    report("constant register reads compared", constant_reads, missing);
    report("record beats compared", record_count[NEW], missing);
    report("sketch words compared", sketch_count[NEW], missing);
    $display("compare_4_0: resets while asleep %0d", resets_asleep);
    $display("compare_4_0: STATUS reads for idle %0d", idle_probes);
    $display("compare_4_0: longest wait for idle %0d cycles", idle_wait_most);
    $display("compare_4_0: cycles with a source waiting for a chunk slot %0d", store_waits);
    $display("compare_4_0: cycles with one release ahead on records %0d, release 4.0 at most %0d beats ahead, release 2.3 %0d",
             record_ahead_cycles, record_ahead_most[NEW], record_ahead_most[OLD]);
    $display("compare_4_0: cycles with one release ahead on sketch words %0d, release 4.0 at most %0d words ahead, release 2.3 %0d",
             sketch_ahead_cycles, sketch_ahead_most[NEW], sketch_ahead_most[OLD]);
    if (missing != "") begin
      $display("compare_4_0: FAIL no %s in %0d cycles, seed %0d", missing, cycle, seed);
      $fatal(1, "compare_4_0: stimulus missing");
    end
    $display("compare_4_0: PASS cycles %0d seed %0d, %0d record beats and %0d sketch words equal", cycle, seed,
             record_count[NEW], sketch_count[NEW]);
    $finish;
  end

endmodule
