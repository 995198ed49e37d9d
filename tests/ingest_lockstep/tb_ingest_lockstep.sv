`timescale 1ns / 1ps

module tb;
  import bioko_pkg::*;

  localparam real HALF_PERIOD_NS = 0.5;
  localparam real DRIVE_DELAY_NS = 0.1;
  localparam longint DEFAULT_CYCLES = 2000000;
  localparam int FIRST_RESET_CYCLES = 4;
  localparam int RESET_GAP_MIN = 4000;
  localparam int RESET_GAP_MAX = 40000;
  localparam int MODE_CYCLES_MIN = 500;
  localparam int MODE_CYCLES_MAX = 6000;

  typedef struct packed {
    logic                       in_tready;
    logic                       grp_valid;
    logic [8*LANES-1:0]         grp_data;
    logic [LANE_COUNT_BITS-1:0] grp_count;
    logic                       grp_first;
    logic                       grp_last;
    logic                       grp_target;
    logic                       grp_side;
    logic                       grp_buffered;
    logic                       grp_pair_ok;
    logic [31:0]                grp_cut_mask;
    logic                       wr_valid;
    logic                       wr_side;
    logic                       wr_target;
    logic [8:0]                 wr_addr;
    logic [127:0]               wr_data;
    logic                       pair_valid;
    logic                       pair_side;
    logic                       pair_ref_present;
    logic [13:0]                pair_ref_len;
    logic [13:0]                pair_tgt_len;
    logic [15:0]                pair_seq;
    logic                       ingest_idle;
    logic [1:0]                 side_busy;
    logic                       aligned;
    logic                       ev_chunk;
    logic                       ev_split;
  } ingest_outputs_t;

  logic            clk = 1'b0;
  logic            rst_n = 1'b0;
  logic [127:0]    in_tdata = '0;
  logic [15:0]     in_tkeep = '0;
  logic            in_tuser = 1'b0;
  logic            in_tlast = 1'b0;
  logic            in_tvalid = 1'b0;
  logic            grp_ready = 1'b0;
  logic            grp_ready_next = 1'b0;
  logic [31:0]     cut_mask = '0;
  logic [1:0]      side_done = '0;
  logic            pwr_awake = 1'b0;
  logic            pwr_drain = 1'b0;
  ingest_outputs_t grade;
  ingest_outputs_t base;

  always #(HALF_PERIOD_NS) clk = !clk;

  // release 2.0
  bioko_ingest u_grade (
    .clk              (clk),
    .rst_n            (rst_n),
    .in_tdata         (in_tdata),
    .in_tkeep         (in_tkeep),
    .in_tuser         (in_tuser),
    .in_tlast         (in_tlast),
    .in_tvalid        (in_tvalid),
    .in_tready        (grade.in_tready),
    .grp_valid        (grade.grp_valid),
    .grp_ready        (grp_ready),
    .grp_ready_next   (grp_ready_next),
    .cfg_cut_mask     (cut_mask),
    .grp_data         (grade.grp_data),
    .grp_count        (grade.grp_count),
    .grp_first        (grade.grp_first),
    .grp_last         (grade.grp_last),
    .grp_target       (grade.grp_target),
    .grp_side         (grade.grp_side),
    .grp_buffered     (grade.grp_buffered),
    .grp_pair_ok      (grade.grp_pair_ok),
    .grp_cut_mask     (grade.grp_cut_mask),
    .wr_valid         (grade.wr_valid),
    .wr_side          (grade.wr_side),
    .wr_target        (grade.wr_target),
    .wr_addr          (grade.wr_addr),
    .wr_data          (grade.wr_data),
    .pair_valid       (grade.pair_valid),
    .pair_side        (grade.pair_side),
    .pair_ref_present (grade.pair_ref_present),
    .pair_ref_len     (grade.pair_ref_len),
    .pair_tgt_len     (grade.pair_tgt_len),
    .pair_seq         (grade.pair_seq),
    .side_done        (side_done),
    .pwr_awake        (pwr_awake),
    .pwr_drain        (pwr_drain),
    .ingest_idle      (grade.ingest_idle),
    .side_busy        (grade.side_busy),
    .aligned          (grade.aligned),
    .ev_chunk         (grade.ev_chunk),
    .ev_split         (grade.ev_split)
  );

  // release 1.1, renamed when the run is built
  bioko_ingest_1_1 u_base (
    .clk              (clk),
    .rst_n            (rst_n),
    .in_tdata         (in_tdata),
    .in_tkeep         (in_tkeep),
    .in_tuser         (in_tuser),
    .in_tlast         (in_tlast),
    .in_tvalid        (in_tvalid),
    .in_tready        (base.in_tready),
    .grp_valid        (base.grp_valid),
    .grp_ready        (grp_ready),
    .grp_ready_next   (grp_ready_next),
    .cfg_cut_mask     (cut_mask),
    .grp_data         (base.grp_data),
    .grp_count        (base.grp_count),
    .grp_first        (base.grp_first),
    .grp_last         (base.grp_last),
    .grp_target       (base.grp_target),
    .grp_side         (base.grp_side),
    .grp_buffered     (base.grp_buffered),
    .grp_pair_ok      (base.grp_pair_ok),
    .grp_cut_mask     (base.grp_cut_mask),
    .wr_valid         (base.wr_valid),
    .wr_side          (base.wr_side),
    .wr_target        (base.wr_target),
    .wr_addr          (base.wr_addr),
    .wr_data          (base.wr_data),
    .pair_valid       (base.pair_valid),
    .pair_side        (base.pair_side),
    .pair_ref_present (base.pair_ref_present),
    .pair_ref_len     (base.pair_ref_len),
    .pair_tgt_len     (base.pair_tgt_len),
    .pair_seq         (base.pair_seq),
    .side_done        (side_done),
    .pwr_awake        (pwr_awake),
    .pwr_drain        (pwr_drain),
    .ingest_idle      (base.ingest_idle),
    .side_busy        (base.side_busy),
    .aligned          (base.aligned),
    .ev_chunk         (base.ev_chunk),
    .ev_split         (base.ev_split)
  );

  int unsigned seed = 1;
  longint      cycles = DEFAULT_CYCLES;
  longint      cycle = 0;

  // first difference
  task automatic mismatch(input string name, input string grade_value, input string base_value);
    $display("ingest_lockstep: FAIL %s at cycle %0d: grade %s, release 1.1 %s, seed %0d",
             name, cycle, grade_value, base_value, seed);
    $fatal(1, "ingest_lockstep: %s differs at cycle %0d", name, cycle);
  endtask

`define LOCKSTEP_COMPARE(field) \
    if ($isunknown(grade.field) || $isunknown(base.field) || grade.field !== base.field) \
      mismatch(`"field`", $sformatf("%h", grade.field), $sformatf("%h", base.field));

  // Control outputs are compared in every cycle and data outputs only while
  // their valid is high. The grade's stage registers also load beats that are
  // not accepted, so a data output whose valid is low may differ.
  longint unqualified_differences = 0;

  task automatic compare_outputs();
    `LOCKSTEP_COMPARE(in_tready)
    `LOCKSTEP_COMPARE(grp_valid)
    `LOCKSTEP_COMPARE(wr_valid)
    `LOCKSTEP_COMPARE(pair_valid)
    `LOCKSTEP_COMPARE(ingest_idle)
    `LOCKSTEP_COMPARE(side_busy)
    `LOCKSTEP_COMPARE(aligned)
    `LOCKSTEP_COMPARE(ev_chunk)
    `LOCKSTEP_COMPARE(ev_split)
    if (base.grp_valid) begin
      `LOCKSTEP_COMPARE(grp_data)
      `LOCKSTEP_COMPARE(grp_count)
      `LOCKSTEP_COMPARE(grp_first)
      `LOCKSTEP_COMPARE(grp_last)
      `LOCKSTEP_COMPARE(grp_target)
      `LOCKSTEP_COMPARE(grp_side)
      `LOCKSTEP_COMPARE(grp_buffered)
      `LOCKSTEP_COMPARE(grp_pair_ok)
      if (base.grp_first) begin
        `LOCKSTEP_COMPARE(grp_cut_mask)
      end
    end
    if (base.wr_valid) begin
      `LOCKSTEP_COMPARE(wr_side)
      `LOCKSTEP_COMPARE(wr_target)
      `LOCKSTEP_COMPARE(wr_addr)
      `LOCKSTEP_COMPARE(wr_data)
    end
    if (base.pair_valid) begin
      `LOCKSTEP_COMPARE(pair_side)
      `LOCKSTEP_COMPARE(pair_ref_present)
      `LOCKSTEP_COMPARE(pair_ref_len)
      `LOCKSTEP_COMPARE(pair_tgt_len)
      `LOCKSTEP_COMPARE(pair_seq)
    end
    if (grade !== base) unqualified_differences++;
  endtask

`undef LOCKSTEP_COMPARE

  // stimulus coverage
  longint beats = 0;
  longint last_beats = 0;
  longint chunk_ends = 0;
  longint back_to_back = 0;
  longint splits = 0;
  longint writes = 0;
  longint pairs = 0;
  longint pairs_with_reference = 0;
  longint input_stalls = 0;
  longint side_busy_waits = 0;
  longint group_stalls = 0;
  longint sleeping_beats = 0;
  longint drains = 0;
  longint dropped_references = 0;
  longint traffic_resets = 0;

  // stimulus state
  typedef enum int {POWER_SLEEP, POWER_AWAKE, POWER_DRAIN} power_t;

  bit      fired = 1'b0;
  bit      last_fired = 1'b0;
  bit      idle_seen = 1'b0;
  bit      chunk_active = 1'b0;
  bit      chunk_reference = 1'b0;
  bit      beat_pending = 1'b0;
  bit      beat_last = 1'b0;
  int      bytes_left = 0;
  int      gap_left = 0;
  int      reset_left = 0;
  longint  next_reset = 0;
  longint  next_mode = 0;
  int      valid_mode = 0;
  int      ready_mode = 0;
  int      ready_hold = 0;
  int      done_mode = 0;
  power_t  power = POWER_SLEEP;
  int      power_left = 0;
  int      drain_cycles = 0;
  longint  done_due [$];
  bit      done_side [$];
  longint  last_due = 0;

  // chunk lengths: many of one beat, some at the 8,192-byte limit and some
  // beyond it, which are split
  function automatic int chunk_length();
    int pick;
    pick = $urandom_range(0, 99);
    if (pick < 35) return $urandom_range(1, 16);
    if (pick < 55) return $urandom_range(17, 128);
    if (pick < 80) return $urandom_range(129, 1024);
    if (pick < 92) return $urandom_range(1025, 8176);
    if (pick < 96) return $urandom_range(8177, 8192);
    return $urandom_range(8193, 12000);
  endfunction

  function automatic int beat_gap();
    case (valid_mode)
      0: return 0;
      1: return $urandom_range(0, 3);
      2: return ($urandom_range(0, 9) == 0) ? $urandom_range(4, 60) : 0;
      default: return $urandom_range(0, 1);
    endcase
  endfunction

  function automatic int done_delay();
    if (done_mode < 10) return $urandom_range(1, 30);
    if (done_mode < 17) return $urandom_range(1, 400);
    return $urandom_range(300, 2500);
  endfunction

  // mode changes
  task automatic pick_modes();
    valid_mode = $urandom_range(0, 3);
    ready_mode = $urandom_range(0, 3);
    done_mode = $urandom_range(0, 19);
    next_mode = cycle + $urandom_range(MODE_CYCLES_MIN, MODE_CYCLES_MAX);
  endtask

  // reset of every model, as the front end and the power manager see it
  task automatic restart();
    chunk_active = 1'b0;
    beat_pending = 1'b0;
    gap_left = $urandom_range(0, 3);
    power = POWER_SLEEP;
    power_left = $urandom_range(0, 40);
    pwr_awake = 1'b0;
    pwr_drain = 1'b0;
    side_done = '0;
    done_due.delete();
    done_side.delete();
    last_due = 0;
  endtask

  // reset
  task automatic drive_reset();
    if (!rst_n) begin
      if (reset_left == 0) rst_n = 1'b1;
      else reset_left--;
    end else if (cycle >= next_reset) begin
      if (chunk_active || !base.ingest_idle) traffic_resets++;
      rst_n = 1'b0;
      reset_left = $urandom_range(0, 3);
      next_reset = cycle + $urandom_range(RESET_GAP_MIN, RESET_GAP_MAX);
      restart();
    end
  endtask

  // power manager: asleep, awake, then a drain that ends once ingest is idle
  task automatic drive_power();
    case (power)
      POWER_SLEEP: begin
        if (power_left == 0) begin
          power = POWER_AWAKE;
          power_left = $urandom_range(200, 15000);
          pwr_awake = 1'b1;
        end else begin
          power_left--;
        end
      end
      POWER_AWAKE: begin
        if (power_left == 0) begin
          power = POWER_DRAIN;
          drain_cycles = 0;
          pwr_awake = 1'b0;
          pwr_drain = 1'b1;
          drains++;
        end else begin
          power_left--;
        end
      end
      default: begin
        drain_cycles++;
        if (drain_cycles >= 2 && idle_seen && $urandom_range(0, 3) == 0) begin
          power = POWER_SLEEP;
          power_left = $urandom_range(1, 300);
          pwr_drain = 1'b0;
        end
      end
    endcase
  endtask

  // records port: a side is freed some time after its pair was issued
  task automatic drive_side_done();
    side_done = '0;
    if (done_due.size() > 0 && cycle >= done_due[0]) begin
      side_done[done_side[0]] = 1'b1;
      void'(done_due.pop_front());
      void'(done_side.pop_front());
    end
  endtask

  // grp_ready_next is the value that grp_ready takes at the next edge, as
  // the sketch unit gives it
  task automatic drive_group_ready();
    grp_ready = grp_ready_next;
    case (ready_mode)
      0: grp_ready_next = 1'b1;
      1: grp_ready_next = $urandom_range(0, 9) < 7;
      2: grp_ready_next = $urandom_range(0, 3) == 0;
      default: begin
        if (ready_hold == 0) begin
          grp_ready_next = !grp_ready_next;
          ready_hold = grp_ready_next ? $urandom_range(1, 30) : $urandom_range(1, 40);
        end else begin
          ready_hold--;
        end
      end
    endcase
    if ($urandom_range(0, 99) == 0) cut_mask = $urandom;
  endtask

  // AXI4-Stream source: a beat is held until it is taken, and the other
  // inputs carry random values while in_tvalid is low
  task automatic drive_stream();
    int count;
    if (fired) begin
      beat_pending = 1'b0;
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
    if (!chunk_active) begin
      chunk_active = 1'b1;
      chunk_reference = chunk_reference ? ($urandom_range(0, 3) == 0) : ($urandom_range(0, 5) != 0);
      bytes_left = chunk_length();
    end
    count = (bytes_left > 16) ? 16 : bytes_left;
    beat_last = bytes_left <= 16;
    bytes_left -= count;
    beat_pending = 1'b1;
    in_tvalid = 1'b1;
    in_tdata = {$urandom(), $urandom(), $urandom(), $urandom()};
    in_tkeep = beat_last ? 16'((17'd1 << count) - 17'd1) : 16'hffff;
    in_tlast = beat_last;
    in_tuser = chunk_reference;
  endtask

  // sampled before the rising edge
  task automatic observe();
    longint due;
    bit after_last;
    after_last = last_fired;
    fired = in_tvalid && base.in_tready && rst_n;
    last_fired = fired && in_tlast;
    idle_seen = base.ingest_idle;
    if (!rst_n) return;
    if (fired) beats++;
    if (fired && after_last) back_to_back++;
    if (fired && in_tlast) last_beats++;
    if (fired && !pwr_awake) sleeping_beats++;
    if (in_tvalid && !base.in_tready) input_stalls++;
    if (in_tvalid && !base.in_tready && !u_base.chunk_open && pwr_awake && u_base.aligned
        && !u_base.ref_held && u_base.busy[u_base.next_side]) side_busy_waits++;
    if (!grp_ready && (|u_base.u_queue.stage_valid)) group_stalls++;
    if (pwr_drain && u_base.ref_held) dropped_references++;
    if (base.ev_chunk) chunk_ends++;
    if (base.ev_split) splits++;
    if (base.wr_valid) writes++;
    if (base.pair_valid) begin
      pairs++;
      if (base.pair_ref_present) pairs_with_reference++;
      due = cycle + done_delay();
      last_due = (due > last_due) ? due : last_due + 1;
      done_due.push_back(last_due);
      done_side.push_back(base.pair_side);
    end
  endtask

  task automatic report(input string name, input longint count, inout string missing);
    $display("ingest_lockstep: %s %0d", name, count);
    if (count == 0) missing = (missing == "") ? name : {missing, ", ", name};
  endtask

  initial begin
    string missing;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cycles=%d", cycles));
    process::self().srandom(seed);
    $display("ingest_lockstep: seed %0d, %0d cycles", seed, cycles);

    restart();
    pick_modes();
    next_reset = $urandom_range(RESET_GAP_MIN, RESET_GAP_MAX);
    repeat (FIRST_RESET_CYCLES) @(posedge clk);
    #(DRIVE_DELAY_NS);
    rst_n = 1'b1;

    for (cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      compare_outputs();
      observe();
      @(posedge clk);
      #(DRIVE_DELAY_NS);
      if (cycle >= next_mode) pick_modes();
      drive_reset();
      if (rst_n) begin
        drive_power();
        drive_side_done();
      end
      drive_group_ready();
      drive_stream();
    end

    missing = "";
    report("accepted beats", beats, missing);
    report("last beats", last_beats, missing);
    report("chunk ends", chunk_ends, missing);
    report("beats right after a last beat", back_to_back, missing);
    report("splits", splits, missing);
    report("buffer writes", writes, missing);
    report("pairs", pairs, missing);
    report("pairs with reference", pairs_with_reference, missing);
    report("beats while asleep", sleeping_beats, missing);
    report("input stalls", input_stalls, missing);
    report("side-busy waits", side_busy_waits, missing);
    report("group stalls", group_stalls, missing);
    report("drains", drains, missing);
    report("references dropped in a drain", dropped_references, missing);
    report("resets in traffic", traffic_resets, missing);
    $display("ingest_lockstep: cycles with a data output differing under a low valid %0d",
             unqualified_differences);
    if (missing != "") begin
      $display("ingest_lockstep: FAIL no %s in %0d cycles, seed %0d", missing, cycles, seed);
      $fatal(1, "ingest_lockstep: stimulus missing");
    end
    $display("ingest_lockstep: PASS cycles %0d seed %0d", cycles, seed);
    $finish;
  end

endmodule
