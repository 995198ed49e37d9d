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
  localparam int RESET_GAP_MIN = 5000;
  localparam int RESET_GAP_MAX = 20000;
  localparam int MODE_CYCLES_MIN = 500;
  localparam int MODE_CYCLES_MAX = 6000;
  localparam int ACCESS_TIMEOUT = 1000;
  localparam int SLEEP_TIMEOUT = 60000;
  localparam int WAKE_TIMEOUT = 2000;
  localparam int MAX_BYTES = 12288;

  typedef struct packed {
    logic                   in_tready;
    logic [127:0]           rec_tdata;
    logic [15:0]            rec_tkeep;
    logic                   rec_tlast;
    logic                   rec_tvalid;
    logic [63:0]            sk_data;
    logic                   sk_valid;
    logic                   pm_sleep_ack;
    logic [SCAN_CHAINS-1:0] scan_out;
  } clk_outputs_t;

  typedef struct packed {
    logic        reg_ack;
    logic [31:0] reg_rdata;
  } reg_outputs_t;

  logic                   clk = 1'b0;
  logic                   reg_clk = 1'b0;
  logic                   rst_n = 1'b0;
  logic                   reg_rst_n = 1'b0;
  logic [127:0]           in_tdata = '0;
  logic [15:0]            in_tkeep = '0;
  logic                   in_tuser = 1'b0;
  logic                   in_tlast = 1'b0;
  logic                   in_tvalid = 1'b0;
  logic                   rec_tready = 1'b0;
  logic                   sk_ready = 1'b0;
  logic                   reg_req = 1'b0;
  logic                   reg_wr = 1'b0;
  logic [3:0]             reg_addr = '0;
  logic [31:0]            reg_wdata = '0;
  logic                   pm_sleep_req = 1'b1;
  logic                   scan_mode = 1'b0;
  logic                   scan_en = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  clk_outputs_t           outputs_2_2;
  clk_outputs_t           outputs_2_1;
  reg_outputs_t           register_2_2;
  reg_outputs_t           register_2_1;

  // release 2.2
  bioko_dce u_release_2_2 (
    .clk          (clk),
    .rst_n        (rst_n),
    .in_tdata     (in_tdata),
    .in_tkeep     (in_tkeep),
    .in_tuser     (in_tuser),
    .in_tlast     (in_tlast),
    .in_tvalid    (in_tvalid),
    .in_tready    (outputs_2_2.in_tready),
    .rec_tdata    (outputs_2_2.rec_tdata),
    .rec_tkeep    (outputs_2_2.rec_tkeep),
    .rec_tlast    (outputs_2_2.rec_tlast),
    .rec_tvalid   (outputs_2_2.rec_tvalid),
    .rec_tready   (rec_tready),
    .sk_data      (outputs_2_2.sk_data),
    .sk_valid     (outputs_2_2.sk_valid),
    .sk_ready     (sk_ready),
    .reg_clk      (reg_clk),
    .reg_rst_n    (reg_rst_n),
    .reg_req      (reg_req),
    .reg_ack      (register_2_2.reg_ack),
    .reg_wr       (reg_wr),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_rdata    (register_2_2.reg_rdata),
    .pm_sleep_req (pm_sleep_req),
    .pm_sleep_ack (outputs_2_2.pm_sleep_ack),
    .scan_mode    (scan_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (outputs_2_2.scan_out)
  );

  // release 2.1, renamed when the run is built
  release_2_1_bioko_dce u_release_2_1 (
    .clk          (clk),
    .rst_n        (rst_n),
    .in_tdata     (in_tdata),
    .in_tkeep     (in_tkeep),
    .in_tuser     (in_tuser),
    .in_tlast     (in_tlast),
    .in_tvalid    (in_tvalid),
    .in_tready    (outputs_2_1.in_tready),
    .rec_tdata    (outputs_2_1.rec_tdata),
    .rec_tkeep    (outputs_2_1.rec_tkeep),
    .rec_tlast    (outputs_2_1.rec_tlast),
    .rec_tvalid   (outputs_2_1.rec_tvalid),
    .rec_tready   (rec_tready),
    .sk_data      (outputs_2_1.sk_data),
    .sk_valid     (outputs_2_1.sk_valid),
    .sk_ready     (sk_ready),
    .reg_clk      (reg_clk),
    .reg_rst_n    (reg_rst_n),
    .reg_req      (reg_req),
    .reg_ack      (register_2_1.reg_ack),
    .reg_wr       (reg_wr),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_rdata    (register_2_1.reg_rdata),
    .pm_sleep_req (pm_sleep_req),
    .pm_sleep_ack (outputs_2_1.pm_sleep_ack),
    .scan_mode    (scan_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (outputs_2_1.scan_out)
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

  // first difference
  task automatic mismatch(input string name, input string value_2_2, input string value_2_1);
    $display("keep_error_lockstep: FAIL %s at cycle %0d: release 2.2 %s, release 2.1 %s, seed %0d", name, cycle,
             value_2_2, value_2_1, seed);
    $fatal(1, "keep_error_lockstep: %s differs at cycle %0d", name, cycle);
  endtask

  task automatic stimulus_error(input string text);
    $display("keep_error_lockstep: FAIL %s at cycle %0d, seed %0d", text, cycle, seed);
    $fatal(1, "keep_error_lockstep: %s", text);
  endtask

`define CLK_COMPARE(field) \
    if (outputs_2_2.field !== outputs_2_1.field) \
      mismatch(`"field`", $sformatf("%h", outputs_2_2.field), $sformatf("%h", outputs_2_1.field));

`define REG_COMPARE(field) \
    if (register_2_2.field !== register_2_1.field) \
      mismatch(`"field`", $sformatf("%h", register_2_2.field), $sformatf("%h", register_2_1.field));

  // four-state compare, so an unknown bit on one side only is a difference
  longint both_unknown_cycles = 0;
  longint last_unknown_cycle = -2;
  int     unknown_stretches = 0;

  task automatic compare_clk_outputs();
    `CLK_COMPARE(in_tready)
    `CLK_COMPARE(rec_tvalid)
    `CLK_COMPARE(rec_tlast)
    `CLK_COMPARE(rec_tkeep)
    `CLK_COMPARE(rec_tdata)
    `CLK_COMPARE(sk_valid)
    `CLK_COMPARE(sk_data)
    `CLK_COMPARE(pm_sleep_ack)
    `CLK_COMPARE(scan_out)
    if ($isunknown(outputs_2_1)) begin
      both_unknown_cycles++;
      if (last_unknown_cycle != cycle - 1 && unknown_stretches++ < 8) begin
        $display("keep_error_lockstep: unknown on both sides from cycle %0d: %p", cycle, outputs_2_1);
      end
      last_unknown_cycle = cycle;
    end
  endtask

  // bit 4 of reg_rdata is left out from the start of a STATUS read until a
  // read of another address is acknowledged, because the read data register
  // holds the last read's value in between
  bit status_data = 1'b0;

  task automatic compare_reg_outputs();
    logic [31:0] compared;
    `REG_COMPARE(reg_ack)
    compared = status_data ? 32'hFFFF_FFEF : 32'hFFFF_FFFF;
    if ((register_2_2.reg_rdata & compared) !== (register_2_1.reg_rdata & compared)) begin
      mismatch(status_data ? "reg_rdata (bit 4 masked)" : "reg_rdata", $sformatf("%h", register_2_2.reg_rdata),
               $sformatf("%h", register_2_1.reg_rdata));
    end
  endtask

`undef CLK_COMPARE
`undef REG_COMPARE

  // stimulus coverage
  longint beats = 0;
  longint last_beats = 0;
  longint flagged_first_beats = 0;
  longint flagged_middle_beats = 0;
  longint flagged_last_beats = 0;
  longint flagged_byte_15 = 0;
  longint flagged_asleep = 0;
  longint flagged_powered_off = 0;
  longint flagged_offers_stalled = 0;
  longint unflagged_holes = 0;
  longint status_reads_set = 0;
  longint status_reads_clear = 0;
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
  longint resets_powered_off = 0;
  longint resets_in_access = 0;
  longint reads = 0;
  longint status_reads = 0;
  longint writes = 0;
  longint clears = 0;
  longint threshold_writes = 0;
  longint accesses_after_reset = 0;
  longint off_cycles = 0;

  // stimulus state
  typedef enum int {PM_AWAKE, PM_REQUESTED, PM_ASLEEP, PM_WAKING} power_t;
  typedef enum int {HOST_IDLE, HOST_REQUEST, HOST_RELEASE} host_t;

  bit      fired = 1'b0;
  bit      ack_high = 1'b1;
  bit      just_reset = 1'b0;
  int      reset_left = 0;
  longint  next_reset = 0;
  longint  next_mode = 0;
  int      valid_mode = 0;
  int      record_mode = 0;
  int      sketch_mode = 0;
  int      record_hold = 0;
  int      sketch_hold = 0;
  power_t  power = PM_ASLEEP;
  int      power_left = 0;
  bit      powered = 1'b1;
  bit      power_on_pending = 1'b0;
  longint  power_since = 0;
  int      literal_left = 0;

  // register port state, in the reg_clk process
  host_t   host = HOST_IDLE;
  int      host_gap = 0;
  int      host_waited = 0;
  bit      host_ack = 1'b0;
  int      register_reset_request = 0;
  bit      register_reset_in_access = 1'b0;
  int      register_reset_waited = 0;
  int      register_reset_left = 0;
  bit      register_reset_done = 1'b0;

  // chunk source
  byte unsigned reference_bytes [MAX_BYTES];
  byte unsigned target_bytes [MAX_BYTES];
  byte unsigned chunk_bytes [MAX_BYTES];
  int  reference_length = 0;
  int  target_length = 0;
  int  chunk_length = 0;
  int  chunk_offset = 0;
  int  chunk_fault_rate = 0;
  bit  chunk_reference = 1'b0;
  bit  chunk_active = 1'b0;
  bit  target_pending = 1'b0;
  bit  beat_pending = 1'b0;
  bit  beat_last = 1'b0;
  int  beat_count = 0;
  int  gap_left = 0;

  // traffic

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

  // a pair three times in four, else a chunk of either role alone
  function automatic void next_chunk();
    int edits;
    if (target_pending) begin
      for (int i = 0; i < target_length; i++) chunk_bytes[i] = target_bytes[i];
      chunk_length = target_length;
      chunk_reference = 1'b0;
      target_pending = 1'b0;
    end else if ($urandom_range(0, 3) != 0) begin
      make_reference(pair_length());
      edits = pair_edits();
      make_target(edits);
      for (int i = 0; i < reference_length; i++) chunk_bytes[i] = reference_bytes[i];
      chunk_length = reference_length;
      chunk_reference = 1'b1;
      target_pending = 1'b1;
      pairs_sent++;
      if (edits == 0) identical_pairs++;
    end else begin
      make_reference(lone_length());
      for (int i = 0; i < reference_length; i++) chunk_bytes[i] = reference_bytes[i];
      chunk_length = reference_length;
      chunk_reference = $urandom_range(0, 1);
    end
    if (chunk_length > MAX_CHUNK) long_chunks++;
    chunk_offset = 0;
    chunk_active = 1'b1;
    case ($urandom_range(0, 3))
      0: chunk_fault_rate = 0;
      1: chunk_fault_rate = 2;
      2: chunk_fault_rate = 20;
      default: chunk_fault_rate = 100;
    endcase
  endfunction

  function automatic int beat_gap();
    case (valid_mode)
      0: return 0;
      1: return $urandom_range(0, 3);
      2: return ($urandom_range(0, 9) == 0) ? $urandom_range(4, 60) : 0;
      default: return $urandom_range(0, 1);
    endcase
  endfunction

  task automatic pick_modes();
    valid_mode = $urandom_range(0, 3);
    record_mode = $urandom_range(0, 5);
    sketch_mode = $urandom_range(0, 3);
    next_mode = cycle + $urandom_range(MODE_CYCLES_MIN, MODE_CYCLES_MAX);
  endtask

  // keep faults: byte 0 dropped on any beat, byte 15 dropped on a beat that
  // is not last (flagged), or a hole between them (not flagged)
  function automatic logic [15:0] keep_fault(input logic [15:0] keep, input bit last, input int count);
    int hole;
    case ($urandom_range(0, 4))
      0, 1: keep[0] = 1'b0;
      2: begin
        if (last) keep[0] = 1'b0;
        else keep[15] = 1'b0;
      end
      3: begin
        keep[0] = 1'b0;
        keep[15] = last ? keep[15] : 1'b0;
      end
      default: begin
        if (count > 2) begin
          hole = $urandom_range(1, count - 2);
          keep[hole] = 1'b0;
        end
      end
    endcase
    return keep;
  endfunction

  // the source holds a beat until it is taken and drives random values on
  // the other inputs while in_tvalid is low. a chunk breaks the in_tkeep
  // rule at none, 2%, 20% or all of its beats
  task automatic drive_stream();
    int count;
    logic [15:0] keep;
    if (fired) begin
      beat_pending = 1'b0;
      chunk_offset += 16;
      if (beat_last) chunk_active = 1'b0;
      gap_left = beat_gap();
    end
    if (beat_pending) return;
    if (gap_left > 0) begin
      gap_left--;
      in_tvalid = 1'b0;
      in_tdata = {$urandom(), $urandom(), $urandom(), $urandom()};
      in_tkeep = 16'($urandom());
      in_tlast = 1'($urandom());
      in_tuser = 1'($urandom());
      return;
    end
    if (!chunk_active) next_chunk();
    count = (chunk_length - chunk_offset > 16) ? 16 : chunk_length - chunk_offset;
    beat_last = chunk_offset + 16 >= chunk_length;
    for (int lane = 0; lane < 16; lane++) begin
      in_tdata[8 * lane +: 8] = (lane < count) ? chunk_bytes[chunk_offset + lane] : 8'($urandom());
    end
    keep = beat_last ? 16'((17'd1 << count) - 17'd1) : 16'hffff;
    if ($urandom_range(1, 100) <= chunk_fault_rate) keep = keep_fault(keep, beat_last, count);
    in_tkeep = keep;
    in_tlast = beat_last;
    in_tuser = chunk_reference;
    in_tvalid = 1'b1;
    beat_pending = 1'b1;
  endtask

  // after rst_n the front end either goes on offering the beat it holds or
  // starts a new chunk, and drops a pair's target with its reference
  task automatic restart_stream();
    if ($urandom_range(0, 1) == 0) begin
      chunk_active = 1'b0;
      beat_pending = 1'b0;
      target_pending = 1'b0;
      in_tvalid = 1'b0;
      gap_left = $urandom_range(0, 20);
    end
    literal_left = 0;
  endtask

  task automatic drive_ready();
    case (record_mode)
      0, 1: rec_tready = 1'b1;
      2: rec_tready = $urandom_range(0, 9) < 7;
      3: rec_tready = $urandom_range(0, 3) == 0;
      4: begin
        if (record_hold == 0) begin
          rec_tready = !rec_tready;
          record_hold = rec_tready ? $urandom_range(1, 30) : $urandom_range(1, 40);
        end else record_hold--;
      end
      default: begin
        if (record_hold == 0) begin
          rec_tready = !rec_tready;
          record_hold = rec_tready ? $urandom_range(200, 3000) : $urandom_range(100, 2500);
        end else record_hold--;
      end
    endcase
    case (sketch_mode)
      0: sk_ready = 1'b1;
      1: sk_ready = $urandom_range(0, 9) != 0;
      2: sk_ready = $urandom_range(0, 2) == 0;
      default: begin
        if (sketch_hold == 0) begin
          sk_ready = !sk_ready;
          sketch_hold = sk_ready ? $urandom_range(1, 60) : $urandom_range(1, 30);
        end else sketch_hold--;
      end
    endcase
  endtask

  // resets: rst_n alone, reg_rst_n alone during an access, or both at once,
  // at the minimum length half of the time
  task automatic drive_reset();
    int kind;
    just_reset = 1'b0;
    if (!rst_n) begin
      if (reset_left == 0) rst_n = 1'b1;
      else reset_left--;
    end else if (cycle >= next_reset) begin
      kind = $urandom_range(0, 2);
      if (kind != 1) begin
        rst_n = 1'b0;
        just_reset = 1'b1;
        reset_left = ($urandom_range(0, 1) == 0) ? RESET_CYCLES - 1 : $urandom_range(RESET_CYCLES, 100);
        if (!powered) resets_powered_off++;
        restart_stream();
      end
      if (kind != 0) begin
        register_reset_request = ($urandom_range(0, 1) == 0) ? REG_RESET_CYCLES : $urandom_range(REG_RESET_CYCLES, 12);
        register_reset_in_access = kind == 1;
        register_reset_waited = 0;
      end
      case (kind)
        0: core_resets++;
        1: register_resets++;
        default: both_resets++;
      endcase
      next_reset = cycle + $urandom_range(RESET_GAP_MIN, RESET_GAP_MAX);
    end
  endtask

  // power manager: the four-phase handshake, with VDD_DE switched off in half
  // of the sleeps and switched on again a few cycles before the request falls
  task automatic drive_power();
    case (power)
      PM_AWAKE: begin
        if (power_left > 0) power_left--;
        else if (rst_n && !just_reset && !ack_high) begin
          pm_sleep_req = 1'b1;
          power = PM_REQUESTED;
          power_since = cycle;
        end
      end
      PM_REQUESTED: begin
        if (ack_high) begin
          power = PM_ASLEEP;
          sleeps++;
          power_left = ($urandom_range(0, 3) == 0) ? $urandom_range(20, 200) : $urandom_range(300, 6000);
          if ($urandom_range(0, 1) == 0) begin
            partition_power_off();
            powered = 1'b0;
            sleeps_powered_off++;
          end else begin
            sleeps_powered_on++;
          end
        end else if (cycle - power_since > SLEEP_TIMEOUT) begin
          stimulus_error("pm_sleep_ack does not rise after a sleep request");
        end
      end
      PM_ASLEEP: begin
        if (power_left > 0) begin
          power_left--;
        end else if (!powered) begin
          partition_power_on();
          powered = 1'b1;
          power_left = $urandom_range(4, 30);
        end else begin
          pm_sleep_req = 1'b0;
          power = PM_WAKING;
          power_since = cycle;
        end
      end
      default: begin
        if (!ack_high && rst_n) begin
          power = PM_AWAKE;
          wakes++;
          power_left = $urandom_range(200, 15000);
        end else if (cycle - power_since > WAKE_TIMEOUT) begin
          stimulus_error("pm_sleep_ack does not fall after the request falls");
        end
      end
    endcase
  endtask

  // sampled at the falling edge, before the rising edge they describe
  task automatic observe();
    logic [3:0] kind;
    fired = in_tvalid === 1'b1 && outputs_2_1.in_tready === 1'b1;
    ack_high = outputs_2_1.pm_sleep_ack !== 1'b0;
    if (!powered) begin
      off_cycles++;
      if (outputs_2_1.pm_sleep_ack !== 1'b1 || outputs_2_1.rec_tvalid !== 1'b0) begin
        stimulus_error($sformatf("pm_sleep_ack %b, rec_tvalid %b with VDD_DE off", outputs_2_1.pm_sleep_ack,
                                 outputs_2_1.rec_tvalid));
      end
    end
    if (fired) begin
      beats++;
      if (in_tlast) last_beats++;
      if (ack_high) sleeping_beats++;
      if (!in_tkeep[0] || (!in_tlast && !in_tkeep[15])) begin
        if (chunk_offset == 0) flagged_first_beats++;
        else if (in_tlast) flagged_last_beats++;
        else flagged_middle_beats++;
        if (!in_tlast && !in_tkeep[15]) flagged_byte_15++;
        if (ack_high) flagged_asleep++;
        if (!powered) flagged_powered_off++;
      end else if (in_tlast ? in_tkeep !== 16'((17'd1 << $countones(in_tkeep)) - 17'd1) : in_tkeep !== 16'hffff) begin
        unflagged_holes++;
      end
    end
    if (in_tvalid && rst_n && outputs_2_1.in_tready === 1'b0) begin
      input_stalls++;
      if (!in_tkeep[0] || (!in_tlast && !in_tkeep[15])) flagged_offers_stalled++;
    end
    if (outputs_2_1.sk_valid === 1'b1) begin
      if (sk_ready) sketch_words++;
      else sketch_stalls++;
    end
    if (outputs_2_1.rec_tvalid === 1'b1) begin
      if (!rec_tready) begin
        record_stalls++;
      end else begin
        record_beats++;
        if (literal_left > 0) begin
          literal_left--;
          literal_beats++;
        end else begin
          kind = outputs_2_1.rec_tdata[127:124];
          if (kind == REC_COPY) copies++;
          if (kind == REC_PAIR && outputs_2_1.rec_tdata[30]) paired_packets++;
          if (kind == REC_INSERT) begin
            literal_left = ((int'(outputs_2_1.rec_tdata[28:16]) + int'(outputs_2_1.rec_tdata[13:0]) - 1) >> 4)
                           - (int'(outputs_2_1.rec_tdata[28:16]) >> 4) + 1;
          end
        end
        if (outputs_2_1.rec_tlast === 1'b1) begin
          packets++;
          literal_left = 0;
        end
      end
    end
  endtask

  // register port host

  task automatic start_access();
    int pick;
    pick = $urandom_range(0, 99);
    reg_wdata = $urandom();
    if (pick < 25) begin
      reg_wr = 1'b0;
      reg_addr = REG_STATUS;
    end else if (pick < 45) begin
      reg_wr = 1'b0;
      reg_addr = 4'($urandom_range(REG_CHUNKS, REG_PAIRS));
    end else if (pick < 60) begin
      reg_wr = 1'b0;
      reg_addr = 4'($urandom());
    end else if (pick < 72) begin
      reg_wr = 1'b1;
      reg_addr = REG_CLEAR;
    end else if (pick < 73) begin
      reg_wr = 1'b1;
      reg_addr = REG_CUT_MASK;
      case ($urandom_range(0, 6))
        0, 1, 2: reg_wdata = CUT_MASK_RESET;
        3: reg_wdata = 32'h0;
        4: reg_wdata = 32'hFFFF_FFFF;
        default: reg_wdata = $urandom() & $urandom() & $urandom();
      endcase
    end else if (pick < 77) begin
      reg_wr = 1'b1;
      reg_addr = REG_MIN_COPY;
      case ($urandom_range(0, 19))
        0: reg_wdata = $urandom();
        1, 2: reg_wdata = $urandom_range(65, 300);
        default: reg_wdata = $urandom_range(0, 64);
      endcase
    end else begin
      reg_wr = 1'b1;
      do reg_addr = 4'($urandom()); while (reg_addr inside {REG_CUT_MASK, REG_MIN_COPY, REG_CLEAR});
    end
    if (!reg_wr && reg_addr == REG_STATUS) status_data = 1'b1;
    if (reg_wr) begin
      writes++;
      if (reg_addr == REG_CLEAR) clears++;
      if (reg_addr == REG_CUT_MASK || reg_addr == REG_MIN_COPY) threshold_writes++;
    end else begin
      reads++;
      if (reg_addr == REG_STATUS) status_reads++;
    end
    reg_req = 1'b1;
    host = HOST_REQUEST;
    host_waited = 0;
  endtask

  task automatic drive_host();
    case (host)
      HOST_IDLE: begin
        if (host_gap > 0) begin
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
          reg_req = 1'b0;
          host = HOST_RELEASE;
          host_waited = 0;
        end else if (++host_waited > ACCESS_TIMEOUT) begin
          stimulus_error("reg_ack does not rise for a register access");
        end
      end
      default: begin
        if (!host_ack) begin
          host = HOST_IDLE;
          host_gap = ($urandom_range(0, 19) == 0) ? $urandom_range(20, 200) : $urandom_range(0, 3);
        end else if (++host_waited > ACCESS_TIMEOUT) begin
          stimulus_error("reg_ack does not fall after reg_req falls");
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
        host = HOST_IDLE;
        host_gap = ($urandom_range(0, 1) == 0) ? 0 : $urandom_range(1, 40);
      end else begin
        register_reset_left--;
      end
    end else if (register_reset_request > 0) begin
      if (!register_reset_in_access || host != HOST_IDLE || ++register_reset_waited > 200) begin
        if (host != HOST_IDLE) resets_in_access++;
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
      host_ack = register_2_1.reg_ack === 1'b1;
      if (host_ack && host == HOST_REQUEST && !reg_wr) begin
        if (reg_addr != REG_STATUS) status_data = 1'b0;
        else if (register_2_2.reg_rdata[4] === 1'b1) status_reads_set++;
        else status_reads_clear++;
      end
      compare_reg_outputs();
      @(posedge reg_clk);
      #(DRIVE_DELAY);
      drive_register_reset();
      if (reg_rst_n) drive_host();
    end
  end

  task automatic report(input string name, input longint count, inout string missing);
    $display("keep_error_lockstep: %s %0d", name, count);
    if (count == 0) missing = (missing == "") ? name : {missing, ", ", name};
  endtask

  initial begin : clk_side
    string missing;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cycles=%d", cycles));
    process::self().srandom(seed);
    $display("keep_error_lockstep: seed %0d, %0d cycles, %0d partition signals forced while VDD_DE is off", seed, cycles,
             FORCED_COUNT);

    pick_modes();
    reset_left = RESET_CYCLES - 1;
    next_reset = $urandom_range(RESET_GAP_MIN, RESET_GAP_MAX);
    power = PM_ASLEEP;
    power_left = $urandom_range(20, 60);

    for (cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      compare_clk_outputs();
      observe();
      @(posedge clk);
      #(DRIVE_DELAY);
      if (cycle >= next_mode) pick_modes();
      drive_reset();
      drive_power();
      drive_ready();
      drive_stream();
      scan_in = SCAN_CHAINS'({$urandom(), $urandom()});
    end

    missing = "";
    report("accepted beats", beats, missing);
    report("last beats", last_beats, missing);
    report("flagged first beats", flagged_first_beats, missing);
    report("flagged middle beats", flagged_middle_beats, missing);
    report("flagged last beats", flagged_last_beats, missing);
    report("flagged beats without byte 15", flagged_byte_15, missing);
    report("flagged beats while asleep", flagged_asleep, missing);
    report("flagged beats with VDD_DE off", flagged_powered_off, missing);
    report("flagged beats offered while in_tready is low", flagged_offers_stalled, missing);
    report("beats with a hole that is not flagged", unflagged_holes, missing);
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
    report("STATUS reads with KEEP_ERROR set in release 2.2", status_reads_set, missing);
    report("STATUS reads with KEEP_ERROR clear in release 2.2", status_reads_clear, missing);
    report("register writes", writes, missing);
    report("CLEAR writes", clears, missing);
    report("threshold writes", threshold_writes, missing);
    report("accesses right after reg_rst_n", accesses_after_reset, missing);
    $display("keep_error_lockstep: rst_n with VDD_DE off %0d", resets_powered_off);
    $display("keep_error_lockstep: cycles with an unknown output on both sides %0d", both_unknown_cycles);
    $display("keep_error_lockstep: stretches of such cycles %0d", unknown_stretches);
    if (missing != "") begin
      $display("keep_error_lockstep: FAIL no %s in %0d cycles, seed %0d", missing, cycles, seed);
      $fatal(1, "keep_error_lockstep: stimulus missing");
    end
    $display("keep_error_lockstep: PASS cycles %0d seed %0d", cycles, seed);
    $finish;
  end

endmodule
