`timescale 1ns / 1ps

module tb;
  import bioko_pkg::*;

  // 0.833 ns at the 1 ps resolution, rising at 416 ps + k x 833 ps
  localparam realtime CLK_HIGH = 0.417ns;
  localparam realtime CLK_LOW = 0.416ns;
  localparam longint CLK_FIRST_RISE_PS = 416;
  localparam longint CLK_PERIOD_PS = 833;
  localparam realtime REG_CLK_HALF = 2.5ns;
  localparam longint REG_CLK_PERIOD_PS = 5000;
  localparam realtime DRIVE_DELAY = 0.1ns;
  localparam int RESET_CYCLES = 16;
  localparam realtime REG_RESET_MIN = 20ns;
  localparam realtime REG_RESET_LONG = 40ns;
  localparam int ACCESS_TIMEOUT = 400;
  localparam int QUIET_TIMEOUT = 20000;
  localparam longint RUN_TIMEOUT_CYCLES = 2000000;
  // the sweeps of the reset's assertion against the accepting reg_clk edge:
  // the whole transfer, then finer from acceptance to the perform edge
  localparam longint SWEEP_FIRST_PS = -8000;
  localparam longint SWEEP_LAST_PS = 31000;
  localparam longint SWEEP_STEP_PS = 777;
  localparam longint FINE_FIRST_PS = -1000;
  localparam longint FINE_LAST_PS = 4200;
  localparam longint FINE_STEP_PS = 101;
  // edges of the two clocks within 10 ps have no defined order
  localparam longint EDGE_GUARD_PS = 30;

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

  int unsigned seed = 1;
  longint      cycle = 0;
  longint      reg_phase_ps = 0;
  int          errors = 0;

  always begin
    #(CLK_LOW) clk = 1'b1;
    #(CLK_HIGH) clk = 1'b0;
  end

  always @(posedge clk) cycle++;

  // reg_clk rises at its phase + 2.5 ns + k x 5 ns
  initial begin
    void'($value$plusargs("seed=%d", seed));
    reg_phase_ps = (longint'(seed) * 7919) % REG_CLK_PERIOD_PS;
    #(1ps * reg_phase_ps);
    forever #(REG_CLK_HALF) reg_clk = !reg_clk;
  end

  initial begin
    wait (cycle > RUN_TIMEOUT_CYCLES);
    $display("keep_error_clear_reset: FAIL run timeout after %0d cycles", cycle);
    $fatal(1, "keep_error_clear_reset: timeout");
  end

  function automatic longint now_ps();
    return longint'($realtime * 1000.0 + 0.5);
  endfunction

  // distance from a time to the nearest rising edge of either clock
  function automatic longint edge_distance_ps(input longint at);
    longint clk_offset;
    longint reg_offset;
    clk_offset = (at - CLK_FIRST_RISE_PS) % CLK_PERIOD_PS;
    if (clk_offset < 0) clk_offset += CLK_PERIOD_PS;
    if (CLK_PERIOD_PS - clk_offset < clk_offset) clk_offset = CLK_PERIOD_PS - clk_offset;
    reg_offset = (at - reg_phase_ps - REG_CLK_PERIOD_PS / 2) % REG_CLK_PERIOD_PS;
    if (reg_offset < 0) reg_offset += REG_CLK_PERIOD_PS;
    if (REG_CLK_PERIOD_PS - reg_offset < reg_offset) reg_offset = REG_CLK_PERIOD_PS - reg_offset;
    return (clk_offset < reg_offset) ? clk_offset : reg_offset;
  endfunction

  // the n-th rising clk edge after a time
  function automatic longint clk_rise_after(input longint at, input int n);
    longint k;
    k = (at - CLK_FIRST_RISE_PS) / CLK_PERIOD_PS + 1;
    return CLK_FIRST_RISE_PS + (k + n - 1) * CLK_PERIOD_PS;
  endfunction

  task automatic fail(input string text);
    errors++;
    $display("keep_error_clear_reset: FAIL %s at cycle %0d, seed %0d", text, cycle, seed);
    if (errors >= 10) $fatal(1, "keep_error_clear_reset: too many errors");
  endtask

  task automatic clk_cycles(input int count);
    repeat (count) @(posedge clk);
    #(DRIVE_DELAY);
  endtask

  // register port host, four-phase
  task automatic reg_access(input bit write, input logic [3:0] address, input logic [31:0] value,
                            output logic [31:0] data);
    int waited;
    @(posedge reg_clk);
    #(DRIVE_DELAY);
    reg_wr = write;
    reg_addr = address;
    reg_wdata = value;
    reg_req = 1'b1;
    waited = 0;
    do begin
      @(negedge reg_clk);
      waited++;
    end while (reg_ack !== 1'b1 && waited < ACCESS_TIMEOUT);
    if (reg_ack !== 1'b1) fail($sformatf("access to register %0d not acknowledged", address));
    data = reg_rdata;
    @(posedge reg_clk);
    #(DRIVE_DELAY);
    reg_req = 1'b0;
    waited = 0;
    do begin
      @(negedge reg_clk);
      waited++;
    end while (reg_ack !== 1'b0 && waited < ACCESS_TIMEOUT);
    if (reg_ack !== 1'b0) fail("reg_ack stays high after reg_req falls");
  endtask

  task automatic reg_read(input logic [3:0] address, output logic [31:0] data);
    reg_access(1'b0, address, 32'($urandom()), data);
  endtask

  task automatic reg_write(input logic [3:0] address, input logic [31:0] value);
    logic [31:0] unused;
    reg_access(1'b1, address, value, unused);
  endtask

  // STATUS bit 4 and the four counters
  typedef struct {
    logic        keep_error;
    logic [31:0] counters [4];
  } state_t;

  task automatic read_state(output state_t state);
    logic [31:0] status;
    reg_read(REG_STATUS, status);
    state.keep_error = status[4];
    for (int i = 0; i < 4; i++) reg_read(4'(REG_CHUNKS + i), state.counters[i]);
  endtask

  function automatic string state_text(input state_t state);
    return $sformatf("KEEP_ERROR %b, CHUNKS %0d, SPLITS %0d, SUBCHUNKS %0d, PAIRS %0d", state.keep_error,
                     state.counters[0], state.counters[1], state.counters[2], state.counters[3]);
  endfunction

  // ingest: one beat at a time, held until taken
  task automatic send_beat(input logic [15:0] keep, input bit last, input bit reference);
    in_tdata = {$urandom(), $urandom(), $urandom(), $urandom()};
    in_tkeep = keep;
    in_tlast = last;
    in_tuser = reference;
    in_tvalid = 1'b1;
    @(negedge clk);
    while (in_tready !== 1'b1) @(negedge clk);
    @(posedge clk);
    #(DRIVE_DELAY);
    in_tvalid = 1'b0;
  endtask

  // a chunk of the given length; beat flagged_beat (when not -1) is flagged
  task automatic send_chunk(input int length, input bit reference, input int flagged_beat);
    int beats;
    int count;
    logic [15:0] keep;
    beats = (length + 15) / 16;
    for (int beat = 0; beat < beats; beat++) begin
      count = (beat == beats - 1) ? length - 16 * beat : 16;
      keep = 16'((17'd1 << count) - 17'd1);
      if (beat == flagged_beat) begin
        if (beat == beats - 1 || beat == 0) keep[0] = 1'b0;
        else keep[15] = 1'b0;
      end
      send_beat(keep, beat == beats - 1, reference);
    end
  endtask

  // traffic that moves every counter: a reference split at 8,192 bytes, its
  // target with one flagged beat (first, middle or last), then quiet
  task automatic fill(input int point);
    int flagged;
    logic [31:0] status;
    int waited;
    case (point % 3)
      0: flagged = 0;
      1: flagged = 9;
      default: flagged = 18;
    endcase
    send_chunk(8200, 1'b1, -1);
    send_chunk(300, 1'b0, flagged);
    waited = 0;
    do begin
      clk_cycles(200);
      waited += 200;
      reg_read(REG_STATUS, status);
    end while ((status[2:1] != 2'b00 || sk_valid !== 1'b0 || rec_tvalid !== 1'b0) && waited < QUIET_TIMEOUT);
    if (status[2:1] != 2'b00) fail("the buffer sides stay busy after the traffic");
    clk_cycles(100);
  endtask

  // results
  int points = 0;
  int performed = 0;
  int kept = 0;
  int early_points = 0;
  int late_points = 0;
  int open_points = 0;
  longint last_kept_ps = -100000;
  int in_flight_kept_before_edge = 0;
  int in_flight_done_after_edge = 0;
  int in_flight_other = 0;
  longint first_performed_ps = 100000;

  // one CLEAR, with reg_rst_n asserted at offset_ps from the reg_clk edge
  // that accepts it. the host raises the request 0.1 ns after the edge
  // before and drops it with the reset, which resets the host as well
  task automatic cut_clear(input int point, input longint offset_ps, input realtime reset_length);
    longint edge_ps;
    longint accept_ps;
    longint perform_ps;
    longint reset_ps;
    bit reset_applied;
    state_t state_before;
    state_t state_after;
    bit done_fully;
    bit done_not;
    string zone;

    read_state(state_before);
    if (state_before.keep_error !== 1'b1) fail($sformatf("point %0d: KEEP_ERROR not set by the flagged beat", point));
    if (state_before.counters[0] == 0 || state_before.counters[1] == 0 || state_before.counters[2] == 0) begin
      fail($sformatf("point %0d: counters not moved by the traffic: %s", point, state_text(state_before)));
    end

    @(posedge reg_clk);
    edge_ps = now_ps();
    accept_ps = edge_ps + 2 * REG_CLK_PERIOD_PS;
    reset_ps = accept_ps + offset_ps;
    if (edge_distance_ps(reset_ps) < EDGE_GUARD_PS) reset_ps += 2 * EDGE_GUARD_PS;
    // the access is performed at the third clk edge after acceptance, the
    // fourth when the two edges are too close to be ordered
    perform_ps = clk_rise_after(accept_ps, edge_distance_ps(accept_ps) < EDGE_GUARD_PS ? 4 : 3);
    reset_applied = 1'b0;

    fork
      begin : resetter
        #(1ps * (reset_ps - edge_ps));
        reg_rst_n = 1'b0;
        reg_req = 1'b0;
        reset_applied = 1'b1;
      end
      begin : host
        @(posedge reg_clk);
        #(DRIVE_DELAY);
        if (!reset_applied) begin
          reg_wr = 1'b1;
          reg_addr = REG_CLEAR;
          reg_wdata = $urandom();
          reg_req = 1'b1;
          while (!reset_applied && reg_ack !== 1'b1) @(negedge reg_clk);
          if (!reset_applied) begin
            @(posedge reg_clk);
            #(DRIVE_DELAY);
            if (!reset_applied) reg_req = 1'b0;
            while (!reset_applied && reg_ack !== 1'b0) @(negedge reg_clk);
          end
        end
      end
    join

    #(reset_length);
    @(posedge reg_clk);
    #(DRIVE_DELAY);
    reg_rst_n = 1'b1;

    // read back from the first cycle after the reset
    read_state(state_after);
    done_fully = state_after.keep_error === 1'b0 && state_after.counters[0] == 0 && state_after.counters[1] == 0
                 && state_after.counters[2] == 0 && state_after.counters[3] == 0;
    done_not = state_after.keep_error === 1'b1 && state_after.counters == state_before.counters;

    if (reset_ps < accept_ps) begin
      zone = "before acceptance";
      early_points++;
    end else if (reset_ps > perform_ps + EDGE_GUARD_PS) begin
      zone = "after the perform edge";
      late_points++;
    end else begin
      zone = "in flight";
      open_points++;
      if (reset_ps < clk_rise_after(accept_ps, 1) && done_not) in_flight_kept_before_edge++;
      else if (reset_ps > clk_rise_after(accept_ps, 1) && done_fully) in_flight_done_after_edge++;
      else in_flight_other++;
    end
    $display("keep_error_clear_reset: point %0d, reset at %0d ps from acceptance (perform edge %0d ps, %s), %0d ns long: %s",
             point, reset_ps - accept_ps, perform_ps - accept_ps, zone, longint'(reset_length / 1ns),
             done_fully ? "CLEAR done" : (done_not ? "CLEAR not done" : "KEEP_ERROR and counters disagree"));

    if (!done_fully && !done_not) begin
      fail($sformatf("point %0d: KEEP_ERROR and the counters disagree, before the reset %s, after it %s", point,
                     state_text(state_before), state_text(state_after)));
    end else if (reset_ps < accept_ps && !done_not) begin
      fail($sformatf("point %0d: CLEAR done although reg_rst_n came before the accepting edge", point));
    end else if (reset_ps > perform_ps + EDGE_GUARD_PS && !done_fully) begin
      fail($sformatf("point %0d: CLEAR lost although reg_rst_n came after the perform edge", point));
    end
    if (done_fully) begin
      performed++;
      if (reset_ps - accept_ps < first_performed_ps) first_performed_ps = reset_ps - accept_ps;
    end
    if (done_not) begin
      kept++;
      if (reset_ps - accept_ps > last_kept_ps) last_kept_ps = reset_ps - accept_ps;
    end

    // the host starts the access again
    reg_write(REG_CLEAR, 32'($urandom()));
    read_state(state_after);
    if (state_after.keep_error !== 1'b0 || state_after.counters[0] != 0 || state_after.counters[1] != 0 || state_after.counters[2] != 0
        || state_after.counters[3] != 0) begin
      fail($sformatf("point %0d: a CLEAR after the reset leaves %s", point, state_text(state_after)));
    end
    points++;
  endtask

  initial begin : steps
    logic [31:0] status;
    state_t state;
    int point;
    void'($value$plusargs("seed=%d", seed));
    process::self().srandom(seed);
    $display("keep_error_clear_reset: seed %0d, reg_clk phase %0d ps", seed, reg_phase_ps);

    // resets at their minimum lengths, then wake
    fork
      begin
        #(REG_RESET_MIN);
        @(posedge reg_clk);
        #(DRIVE_DELAY);
        reg_rst_n = 1'b1;
      end
      begin
        clk_cycles(RESET_CYCLES);
        rst_n = 1'b1;
      end
    join
    clk_cycles(4);
    pm_sleep_req = 1'b0;
    do clk_cycles(1); while (pm_sleep_ack !== 1'b0 && cycle < 2000);
    if (pm_sleep_ack !== 1'b0) fail("pm_sleep_ack does not fall");

    // aligned after a first last beat
    send_chunk(16, 1'b1, -1);
    clk_cycles(50);

    // the sweeps, at the minimum reset length and at twice it on every third point
    point = 0;
    for (longint offset = SWEEP_FIRST_PS; offset <= SWEEP_LAST_PS; offset += SWEEP_STEP_PS) begin
      fill(point);
      cut_clear(point, offset, (point % 3 == 2) ? REG_RESET_LONG : REG_RESET_MIN);
      point++;
    end
    for (longint offset = FINE_FIRST_PS; offset <= FINE_LAST_PS; offset += FINE_STEP_PS) begin
      fill(point);
      cut_clear(point, offset, (point % 3 == 2) ? REG_RESET_LONG : REG_RESET_MIN);
      point++;
    end

    // reg_rst_n alone keeps the flag and rst_n clears it
    fill(point);
    @(posedge reg_clk);
    #(1.7ns);
    reg_rst_n = 1'b0;
    #(REG_RESET_MIN);
    @(posedge reg_clk);
    #(DRIVE_DELAY);
    reg_rst_n = 1'b1;
    read_state(state);
    if (state.keep_error !== 1'b1) fail($sformatf("reg_rst_n alone cleared KEEP_ERROR: %s", state_text(state)));
    rst_n = 1'b0;
    clk_cycles(RESET_CYCLES);
    rst_n = 1'b1;
    reg_read(REG_STATUS, status);
    if (status[4] !== 1'b0) fail($sformatf("rst_n left KEEP_ERROR set: STATUS %h", status));

    $display("keep_error_clear_reset: %0d points: %0d with reg_rst_n before acceptance, %0d in flight, %0d after the perform edge",
             points, early_points, open_points, late_points);
    $display("keep_error_clear_reset: CLEAR done at %0d points, not done at %0d; latest not done %0d ps, earliest done %0d ps from acceptance",
             performed, kept, last_kept_ps, first_performed_ps);
    $display("keep_error_clear_reset: in flight, not done with reg_rst_n before the first clk edge after acceptance at %0d points, done with it after that edge at %0d, otherwise at %0d",
             in_flight_kept_before_edge, in_flight_done_after_edge, in_flight_other);
    if (early_points == 0 || open_points == 0 || late_points == 0 || performed == 0 || kept == 0) begin
      fail("the sweep missed a zone or an outcome");
    end
    if (errors == 0) $display("keep_error_clear_reset: PASS points %0d cycles %0d seed %0d", points, cycle, seed);
    else $fatal(1, "keep_error_clear_reset: %0d errors", errors);
    $finish;
  end

endmodule
