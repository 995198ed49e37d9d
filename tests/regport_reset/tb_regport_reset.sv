`timescale 1ns / 1ps

module tb;
  import bioko_pkg::*;

  localparam real REG_PERIOD_NS = 5.0;
  localparam real DRIVE_DELAY_NS = 0.1;
  localparam int RESET_CYCLES = 16;
  localparam int REG_RESET_CYCLES = 4;
  // reset offsets count from the reg_clk edge before the request rises
  localparam real SWEEP_FIRST_NS = 0.1;
  localparam real SWEEP_END_NS = 40.0;
  localparam int STEPS_PER_PERIOD = 8;
  // fixed edges of an access
  localparam int PERFORM_CLK_EDGES = 3;
  localparam int HELD_CLK_EDGES = 5;
  localparam int ACK_REG_EDGES = 3;
  // edges of the two clocks this close have no defined order
  localparam real EDGE_GUARD_NS = 0.01;
  localparam real TIME_MATCH_NS = 0.005;
  localparam int ACK_LIMIT = 24;
  localparam int QUIET_CYCLES = 48;
  localparam int QUIET_LIMIT = 4000;
  localparam real WATCHDOG_NS = 3.0e6;

  typedef enum int {RESET_REG, RESET_CORE, RESET_BOTH} reset_kind_t;
  typedef enum int {OP_WRITE, OP_READ, OP_CLEAR} operation_t;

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
  logic                   pm_sleep_req = 1'b0;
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

  real period_ns = 0.833;

  initial begin
    real high_ns;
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

  always @(posedge clk) clk_rise_ns = $realtime;
  always @(posedge reg_clk) reg_clk_rise_ns = $realtime;

  // results

  int errors = 0;
  int checks = 0;
  string first_error = "";

  function automatic void fail(input string text);
    errors++;
    if (errors == 1) first_error = text;
    if (errors <= 30) $display("ERROR %0.3f ns: %s", $realtime, text);
  endfunction

  function automatic void check(input bit condition, input string text);
    checks++;
    if (!condition) fail(text);
  endfunction

  // xorshift32, the same values in every simulator
  int unsigned random_state = 32'h5eed_1234;

  function automatic logic [31:0] next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  // register model

  logic [31:0] cut_mask_model = CUT_MASK_RESET;
  logic [31:0] min_copy_model = 32'(MIN_COPY_RESET);
  int chunks_seen = 0;
  int words_seen = 0;
  int packets_seen = 0;

  function automatic logic [31:0] reset_value(input logic [3:0] address);
    return address == REG_CUT_MASK ? CUT_MASK_RESET : 32'(MIN_COPY_RESET);
  endfunction

  function automatic logic [31:0] model_value(input logic [3:0] address);
    return address == REG_CUT_MASK ? cut_mask_model : min_copy_model;
  endfunction

  function automatic void set_model(input logic [3:0] address, input logic [31:0] value);
    if (address == REG_CUT_MASK) cut_mask_model = value;
    else min_copy_model = value & 32'h3fff;
  endfunction

  // a new value, unlike the reset, model and avoided values
  function automatic logic [31:0] fresh_value(input logic [3:0] address, input logic [31:0] avoid);
    logic [31:0] value;
    do begin
      value = next_random();
      if (address == REG_MIN_COPY) value &= 32'h3fff;
    end while (value == avoid || value == reset_value(address) || value == model_value(address));
    return value;
  endfunction

  function automatic string register_name(input logic [3:0] address);
    case (address)
      REG_ID: return "ID";
      REG_CUT_MASK: return "CUT_MASK";
      REG_MIN_COPY: return "MIN_COPY";
      REG_CHUNKS: return "CHUNKS";
      REG_SPLITS: return "SPLITS";
      REG_SUBCHUNKS: return "SUBCHUNKS";
      REG_PAIRS: return "PAIRS";
      REG_CLEAR: return "CLEAR";
      default: return $sformatf("register %0d", address);
    endcase
  endfunction

  // traffic counts, each as its counter must read
  always @(negedge clk) begin
    if (rst_n !== 1'b1) begin
      chunks_seen = 0;
      words_seen = 0;
      packets_seen = 0;
    end else begin
      if (in_tvalid === 1'b1 && in_tready === 1'b1 && in_tlast === 1'b1) chunks_seen++;
      if (sk_valid === 1'b1 && sk_ready === 1'b1) words_seen++;
      if (rec_tvalid === 1'b1 && rec_tready === 1'b1 && rec_tlast === 1'b1) packets_seen++;
    end
  end

  // handshake rules of the register port

  bit armed = 1'b0;
  bit request_acked = 1'b0;
  int ack_rises = 0;
  realtime ack_rise_ns = -1.0;
  realtime ack_fall_ns = -1.0;
  realtime reg_reset_ns = -1.0;

  always @(posedge reg_req) request_acked = 1'b0;

  always @(reg_ack) begin
    if (armed) begin
      if ($isunknown(reg_ack)) begin
        fail("reg_ack is unknown");
      end else if (reg_ack) begin
        ack_rises++;
        ack_rise_ns = $realtime;
        check(reg_rst_n === 1'b1, "reg_ack rose while reg_rst_n is asserted");
        check(rst_n === 1'b1, $sformatf("reg_ack rose at %0.3f ns while rst_n is asserted", $realtime));
        check(reg_req === 1'b1, "reg_ack rose without reg_req");
        check(!request_acked, "reg_ack rose twice for one request");
        check($realtime == reg_clk_rise_ns, "reg_ack rose away from a reg_clk edge");
        request_acked = 1'b1;
      end else begin
        ack_fall_ns = $realtime;
        if (reg_rst_n === 1'b1) begin
          check(reg_req === 1'b0, "reg_ack fell while reg_req is high");
          check($realtime == reg_clk_rise_ns, "reg_ack fell away from a reg_clk edge");
        end
      end
    end
  end

  always @(posedge reg_clk) begin
    if (armed && reg_rst_n === 1'b0) begin
      check(reg_ack === 1'b0, $sformatf("reg_ack is %b while reg_rst_n is asserted", reg_ack));
    end
  end

  always @(negedge reg_rst_n) begin
    reg_reset_ns = $realtime;
    #(EDGE_GUARD_NS);
    if (armed) check(reg_ack === 1'b0, $sformatf("reg_ack is %b just after reg_rst_n fell", reg_ack));
  end

  // read data changes only at the edge that acknowledges a read
  always @(reg_rdata) begin
    realtime changed_ns;
    changed_ns = $realtime;
    #(TIME_MATCH_NS);
    if (armed && reg_rst_n === 1'b1) begin
      check(!$isunknown(reg_rdata), "reg_rdata is unknown");
      check(reg_ack === 1'b1 && ack_rise_ns == changed_ns && reg_wr === 1'b0,
            $sformatf("reg_rdata changed to %h at %0.3f ns, not at the acknowledge of a read", reg_rdata,
                      changed_ns));
    end
  end

  // host side of the register port

  bit abort_access = 1'b0;
  int max_ack_cycles = 0;

  // one four-phase access; a reset of the port drops it through abort_access
  task automatic access(input bit write, input logic [3:0] address, input logic [31:0] value,
                        input int hold_cycles, output bit acked, output logic [31:0] data);
    int waited;
    acked = 1'b0;
    data = 'x;
    @(negedge reg_clk);
    if (abort_access) return;
    reg_wr = write;
    reg_addr = address;
    reg_wdata = value;
    reg_req = 1'b1;
    waited = 0;
    do begin
      @(negedge reg_clk);
      if (abort_access) return;
      waited++;
    end while (reg_ack !== 1'b1 && waited <= ACK_LIMIT);
    if (reg_ack !== 1'b1) begin
      fail($sformatf("no reg_ack in %0d reg_clk cycles for the %s of %s", ACK_LIMIT, write ? "write" : "read",
                     register_name(address)));
      reg_req = 1'b0;
      repeat (4) @(negedge reg_clk);
      return;
    end
    if (waited > max_ack_cycles) max_ack_cycles = waited;
    acked = 1'b1;
    data = reg_rdata;
    repeat (hold_cycles) begin
      @(negedge reg_clk);
      if (abort_access) return;
    end
    reg_req = 1'b0;
    waited = 0;
    do begin
      @(negedge reg_clk);
      if (abort_access) return;
      waited++;
    end while (reg_ack !== 1'b0 && waited <= ACK_LIMIT);
    check(reg_ack === 1'b0, $sformatf("reg_ack stays high after reg_req fell, %s", register_name(address)));
  endtask

  task automatic write_register(input logic [3:0] address, input logic [31:0] value);
    bit acked;
    logic [31:0] data;
    access(1'b1, address, value, 0, acked, data);
    check(acked, $sformatf("write of %s not acknowledged", register_name(address)));
    if (acked && (address == REG_CUT_MASK || address == REG_MIN_COPY)) set_model(address, value);
  endtask

  task automatic read_register(input logic [3:0] address, output logic [31:0] data);
    bit acked;
    access(1'b0, address, '0, 0, acked, data);
    check(acked, $sformatf("read of %s not acknowledged", register_name(address)));
  endtask

  task automatic expect_register(input logic [3:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    read_register(address, data);
    check(data === expected, $sformatf("%s: %s reads %h, expected %h", what, register_name(address), data,
                                       expected));
  endtask

  task automatic expect_counters(input string what);
    expect_register(REG_CHUNKS, chunks_seen, what);
    expect_register(REG_SPLITS, 32'd0, what);
    expect_register(REG_SUBCHUNKS, words_seen, what);
    expect_register(REG_PAIRS, packets_seen, what);
  endtask

  // edge timing

  // the time of the count-th rising edge of one clock from now; close marks
  // a start within the guard of that clock's edge, whose order is undefined
  task automatic rising_edges(input bit register_side, input int count, output realtime at, inout bit close);
    realtime start;
    start = $realtime;
    if (start - (register_side ? reg_clk_rise_ns : clk_rise_ns) < EDGE_GUARD_NS) close = 1'b1;
    for (int i = 0; i < count; i++) begin
      if (register_side) @(posedge reg_clk);
      else @(posedge clk);
      if (i == 0 && $realtime - start < EDGE_GUARD_NS) close = 1'b1;
    end
    at = $realtime;
  endtask

  // from a request raised on an idle port: the accepting reg_clk edge, the
  // clk edge that performs the access and the reg_clk edge of reg_ack
  task automatic access_edges(output realtime accept, output realtime perform, output realtime ack,
                              output bit close);
    close = 1'b0;
    rising_edges(1'b1, 1, accept, close);
    rising_edges(1'b0, PERFORM_CLK_EDGES, perform, close);
    rising_edges(1'b1, ACK_REG_EDGES, ack, close);
  endtask

  function automatic bit same_time(input realtime a, input realtime b);
    return a > b - TIME_MATCH_NS && a < b + TIME_MATCH_NS;
  endfunction

  task automatic idle_port();
    repeat (3) @(posedge reg_clk);
  endtask

  // an ID read on an idle port, with reg_ack checked to its edge; it also
  // leaves read data that no threshold or counter can hold
  int timed_reads = 0;

  task automatic timed_id_read(input string what);
    bit acked;
    bit close;
    logic [31:0] data;
    realtime accept;
    realtime perform;
    realtime ack;
    int rises_before;
    idle_port();
    rises_before = ack_rises;
    fork
      access(1'b0, REG_ID, '0, 0, acked, data);
      begin
        @(negedge reg_clk);
        access_edges(accept, perform, ack, close);
      end
    join
    check(acked && data === ID_VALUE, $sformatf("%s: ID reads %h", what, data));
    if (!close && acked) begin
      timed_reads++;
      check(ack_rises == rises_before + 1 && same_time(ack_rise_ns, ack),
            $sformatf("%s: reg_ack rose at %0.3f ns, expected the reg_clk edge at %0.3f ns", what, ack_rise_ns,
                      ack));
    end
  endtask

  // traffic for the counters

  task automatic push_chunk();
    logic [127:0] data;
    for (int i = 0; i < 4; i++) data[32*i +: 32] = next_random();
    @(posedge clk);
    #(DRIVE_DELAY_NS);
    in_tdata = data;
    in_tkeep = '1;
    in_tuser = 1'b0;
    in_tlast = 1'b1;
    in_tvalid = 1'b1;
    @(negedge clk);
    while (in_tready !== 1'b1) @(negedge clk);
    @(posedge clk);
    #(DRIVE_DELAY_NS);
    in_tvalid = 1'b0;
    in_tlast = 1'b0;
  endtask

  task automatic wait_quiet();
    int quiet;
    int waited;
    quiet = 0;
    waited = 0;
    while (quiet < QUIET_CYCLES && waited < QUIET_LIMIT) begin
      @(negedge clk);
      waited++;
      if (sk_valid === 1'b0 && rec_tvalid === 1'b0 && in_tvalid === 1'b0) quiet++;
      else quiet = 0;
    end
    check(quiet >= QUIET_CYCLES, $sformatf("traffic still running after %0d cycles", QUIET_LIMIT));
  endtask

  task automatic wait_awake();
    int waited;
    waited = 0;
    while (pm_sleep_ack !== 1'b0 && waited < 400) begin
      @(posedge clk);
      waited++;
    end
    check(pm_sleep_ack === 1'b0, $sformatf("pm_sleep_ack is %b %0d cycles after reset", pm_sleep_ack, waited));
  endtask

  // one sweep point

  // phases of the transfer at which the reset was asserted
  localparam int PHASES = 5;
  string phase_names [PHASES] = '{"before reg_req rose", "with the request pending", "with reg_ack high",
                                  "after reg_ack fell", "after the acknowledge synchronizer settled"};
  int phase_points [PHASES];
  // outcomes: 0 the access had no effect or was performed before the reset, 1 it took effect after
  int outcome_points [2];
  int timed_points = 0;
  int phase_bins [8];
  // edges of an access held across rst_n, counted from its release
  bit held_done = 1'b0;
  bit held_close = 1'b0;
  realtime held_ack_ns = -1.0;

  task automatic sweep_point(input reset_kind_t kind, input operation_t operation, input int point,
                             input real offset);
    logic [3:0] address;
    logic [3:0] other;
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] data;
    logic [31:0] other_expected;
    logic [31:0] allowed [2];
    bit allow [2];
    bit acked;
    bit close;
    int rises_before;
    int outcome;
    int phase;
    int old_chunks;
    realtime origin;
    realtime accept;
    realtime perform;
    realtime nominal_ack;
    realtime reset_ns;
    realtime release_ns;
    realtime swept_ack;
    realtime swept_fall;
    realtime phase_ns;
    string what;

    what = $sformatf("%s during a %s, offset %0.3f ns",
                     kind == RESET_REG ? "reg_rst_n" : kind == RESET_CORE ? "rst_n" : "both resets",
                     operation == OP_WRITE ? "write" : operation == OP_READ ? "read" : "clear", offset);
    other = point % 2 == 0 ? REG_MIN_COPY : REG_CUT_MASK;
    address = operation == OP_CLEAR ? REG_CLEAR : (point % 2 == 0 ? REG_CUT_MASK : REG_MIN_COPY);

    // start state: thresholds away from their reset values, counters not zero
    if (operation == OP_CLEAR) begin
      push_chunk();
      wait_quiet();
    end else if (model_value(address) == reset_value(address)) begin
      write_register(address, fresh_value(address, reset_value(address)));
    end
    old_value = operation == OP_CLEAR ? 32'd0 : model_value(address);
    new_value = operation == OP_CLEAR ? 32'd1 : fresh_value(address, old_value);
    old_chunks = chunks_seen;
    timed_id_read({what, ", ID before"});

    // the swept access and the reset
    idle_port();
    origin = $realtime;
    phase_ns = origin - clk_rise_ns;
    phase_bins[int'($floor(8.0 * phase_ns / period_ns)) % 8]++;
    rises_before = ack_rises;
    swept_ack = -1.0;
    reset_ns = -1.0;
    release_ns = -1.0;
    fork
      access(operation != OP_READ, address, new_value, (point / 2) % 2, acked, data);
      begin
        @(negedge reg_clk);
        access_edges(accept, perform, nominal_ack, close);
      end
      begin
        #(offset);
        reset_ns = $realtime;
        if (kind != RESET_CORE) begin
          abort_access = 1'b1;
          reg_req = 1'b0;
          reg_rst_n = 1'b0;
        end
        if (kind != RESET_REG) rst_n = 1'b0;
        fork
          if (kind != RESET_CORE) begin
            #(REG_RESET_CYCLES * REG_PERIOD_NS);
            reg_rst_n = 1'b1;
          end
          if (kind != RESET_REG) begin
            repeat (RESET_CYCLES) @(posedge clk);
            @(negedge clk);
            rst_n = 1'b1;
            release_ns = $realtime;
            held_done = 1'b0;
            fork
              begin
                realtime held_perform;
                realtime held_ack;
                bit close_flag;
                close_flag = 1'b0;
                rising_edges(1'b0, HELD_CLK_EDGES, held_perform, close_flag);
                rising_edges(1'b1, ACK_REG_EDGES, held_ack, close_flag);
                held_ack_ns = held_ack;
                held_close = close_flag;
                held_done = 1'b1;
              end
            join_none
          end
        join
      end
    join
    abort_access = 1'b0;
    if (ack_rises > rises_before) swept_ack = ack_rise_ns;
    swept_fall = swept_ack >= 0.0 && ack_fall_ns > swept_ack ? ack_fall_ns : -1.0;
    if (kind != RESET_REG) begin
      cut_mask_model = CUT_MASK_RESET;
      min_copy_model = 32'(MIN_COPY_RESET);
    end

    // phase of the transfer at the reset
    if (reset_ns < origin + REG_PERIOD_NS / 2.0) phase = 0;
    else if (swept_ack < 0.0 || reset_ns < swept_ack) phase = 1;
    else if (swept_fall < 0.0 || swept_fall > reset_ns - TIME_MATCH_NS) phase = 2;
    else if (reset_ns < nominal_ack + 2.0 * REG_PERIOD_NS) phase = 3;
    else phase = 4;
    phase_points[phase]++;

    // allowed outcomes of the swept access
    allow[0] = 1'b1;
    allow[1] = 1'b1;
    if (kind == RESET_REG) begin
      if (reset_ns < accept - EDGE_GUARD_NS) allow[1] = 1'b0;
      if (reset_ns > perform + EDGE_GUARD_NS) allow[0] = 1'b0;
      if (swept_ack >= 0.0) begin
        check(swept_ack < reset_ns, {what, ": reg_ack rose after the reset"});
        check(close || same_time(swept_ack, nominal_ack),
              $sformatf("%s: reg_ack rose at %0.3f ns, expected %0.3f ns", what, swept_ack, nominal_ack));
        if (!close) timed_points++;
      end
      if (operation == OP_READ && acked) begin
        check(data === old_value, $sformatf("%s: read returned %h, expected %h", what, data, old_value));
      end
    end else if (kind == RESET_CORE) begin
      check(swept_ack >= 0.0, {what, ": the access held across rst_n was not acknowledged"});
      if (swept_ack >= 0.0 && swept_ack < reset_ns) begin
        // acknowledged before the reset
        allow[1] = 1'b0;
        check(close || same_time(swept_ack, nominal_ack),
              $sformatf("%s: reg_ack rose at %0.3f ns, expected %0.3f ns", what, swept_ack, nominal_ack));
        if (!close) timed_points++;
      end else if (swept_ack >= 0.0 && swept_ack < release_ns) begin
        // the access must still be performed after the reset
        allow[0] = 1'b0;
      end else if (swept_ack >= 0.0) begin
        // held across the reset and performed after it
        allow[0] = 1'b0;
        wait (held_done);
        check(held_close || same_time(swept_ack, held_ack_ns),
              $sformatf("%s: reg_ack of the held access rose at %0.3f ns, expected %0.3f ns", what, swept_ack,
                        held_ack_ns));
        if (!held_close) timed_points++;
      end
      if (operation == OP_READ && acked) begin
        if (allow[0]) begin
          check(data === old_value, $sformatf("%s: read returned %h, expected %h", what, data, old_value));
        end else begin
          check(data === reset_value(address),
                $sformatf("%s: held read returned %h, expected the reset value %h", what, data,
                          reset_value(address)));
        end
      end
    end else begin
      allow[1] = 1'b0;
      if (swept_ack >= 0.0) begin
        check(swept_ack < reset_ns, {what, ": reg_ack rose after the reset"});
        check(close || same_time(swept_ack, nominal_ack),
              $sformatf("%s: reg_ack rose at %0.3f ns, expected %0.3f ns", what, swept_ack, nominal_ack));
        if (!close) timed_points++;
      end
      if (operation == OP_READ && acked) begin
        check(data === old_value, $sformatf("%s: read returned %h, expected %h", what, data, old_value));
      end
    end
    if (operation == OP_WRITE) begin
      allowed[0] = kind == RESET_REG ? old_value : reset_value(address);
      allowed[1] = new_value;
    end else begin
      allowed[0] = kind == RESET_REG ? old_value : reset_value(address);
      allowed[1] = allowed[0];
    end
    other_expected = model_value(other);

    // first access after the reset: a write and its read-back, or the swept register's read
    outcome = -1;
    if (point % 2 == 0) begin
      new_value = fresh_value(other, other_expected);
      write_register(other, new_value);
      expect_register(other, new_value, {what, ", write after the reset"});
      other_expected = new_value;
    end
    if (operation == OP_CLEAR) begin
      read_register(REG_CHUNKS, data);
      if (data === 32'd0) outcome = 1;
      else if (data === old_chunks) outcome = 0;
      check(outcome >= 0, $sformatf("%s: CHUNKS reads %h, expected %h or 0", what, data, old_chunks));
      if (outcome == 1) begin
        chunks_seen = 0;
        words_seen = 0;
        packets_seen = 0;
      end
      check(outcome < 0 || allow[outcome],
            $sformatf("%s: CLEAR %s, which the reset at %0.3f ns rules out", what,
                      outcome == 1 ? "performed" : "lost", reset_ns - origin));
      expect_counters({what, ", counters all cleared or none"});
    end else begin
      read_register(address, data);
      if (data === allowed[1] && allow[1]) outcome = 1;
      else if (data === allowed[0] && allow[0]) outcome = 0;
      check(outcome >= 0, $sformatf("%s: %s reads %h, expected %s", what, register_name(address), data,
                                    allow[0] && allow[1] && allowed[0] != allowed[1] ?
                                    $sformatf("%h or %h", allowed[0], allowed[1]) :
                                    $sformatf("%h", allow[1] ? allowed[1] : allowed[0])));
      if (outcome >= 0) set_model(address, data);
    end
    if (operation == OP_WRITE || operation == OP_CLEAR) begin
      if (outcome >= 0) outcome_points[outcome]++;
    end else if (kind == RESET_CORE && swept_ack >= 0.0) begin
      outcome_points[swept_ack < reset_ns ? 0 : 1]++;
    end
    if (point % 2 == 1) begin
      expect_register(other, other_expected, {what, ", other register"});
      new_value = fresh_value(other, other_expected);
      write_register(other, new_value);
      expect_register(other, new_value, {what, ", write after the reset"});
    end
  endtask

  // one sweep: the reset's assertion walks from the request's reg_clk edge
  // to past the end of the transfer
  task automatic sweep(input reset_kind_t kind, input operation_t operation);
    real step_ns;
    int points;
    int phase_count;
    string name;
    step_ns = $floor(1000.0 * period_ns / STEPS_PER_PERIOD) / 1000.0;
    points = $rtoi($ceil((SWEEP_END_NS - SWEEP_FIRST_NS) / step_ns)) + 1;
    name = $sformatf("%s during %s", kind == RESET_REG ? "reg_rst_n alone" : kind == RESET_CORE ? "rst_n alone" :
                     "both resets", operation == OP_WRITE ? "writes" : operation == OP_READ ? "reads" : "clears");
    for (int i = 0; i < PHASES; i++) phase_points[i] = 0;
    for (int i = 0; i < 8; i++) phase_bins[i] = 0;
    outcome_points[0] = 0;
    outcome_points[1] = 0;
    timed_points = 0;
    $display("regport_reset: sweep %s: offsets %0.3f to %0.3f ns after the request's reg_clk edge, step %0.3f ns, %0d points",
             name, SWEEP_FIRST_NS, SWEEP_FIRST_NS + (points - 1) * step_ns, step_ns, points);
    check(SWEEP_FIRST_NS + (points - 1) * step_ns >= 36.0, {name, ": the sweep ends before 36 ns"});
    for (int point = 0; point < points; point++) begin
      sweep_point(kind, operation, point, SWEEP_FIRST_NS + point * step_ns);
    end

    // coverage of the transfer and of its outcomes
    for (int i = 0; i < PHASES; i++) begin
      check(phase_points[i] > 0, $sformatf("%s: no reset was asserted %s", name, phase_names[i]));
    end
    $display("regport_reset:   reset asserted %s %0d, %s %0d, %s %0d, %s %0d, %s %0d", phase_names[0],
             phase_points[0], phase_names[1], phase_points[1], phase_names[2], phase_points[2], phase_names[3],
             phase_points[3], phase_names[4], phase_points[4]);
    if (operation != OP_READ || kind == RESET_CORE) begin
      $display("regport_reset:   %0d points without effect or performed before the reset, %0d taking effect after it",
               outcome_points[0], outcome_points[1]);
    end
    if (kind == RESET_REG && operation != OP_READ || kind == RESET_CORE) begin
      check(outcome_points[0] > 0 && outcome_points[1] > 0,
            $sformatf("%s: the sweep did not cross the point where the access takes effect", name));
    end
    phase_count = 0;
    for (int i = 0; i < 8; i++) phase_count += phase_bins[i] > 0;
    $display("regport_reset:   reg_ack checked to its edge at %0d points; clk phase at the request's edge in %0d of 8 eighths of a period",
             timed_points, phase_count);
    check(timed_points > points / 4, $sformatf("%s: too few points had reg_ack checked to its edge", name));

    // state after the sweep
    expect_register(REG_CUT_MASK, cut_mask_model, {name, ", end"});
    expect_register(REG_MIN_COPY, 32'(min_copy_model), {name, ", end"});
    expect_counters({name, ", end"});
  endtask

  // sequence

  initial begin : watchdog
    #(WATCHDOG_NS);
    fail("watchdog: the run did not finish");
    $display("regport_reset: FAIL, %0d errors, first: %s", errors, first_error);
    $finish;
  end

  initial begin : sequencer
    void'($value$plusargs("period_ns=%f", period_ns));
    $display("regport_reset: clk period %0.3f ns, reg_clk period %0.3f ns, %0.3f clk periods to a reg_clk period",
             period_ns, REG_PERIOD_NS, REG_PERIOD_NS / period_ns);

    // both resets at their minimum lengths from an unknown start
    #0.05;
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    fork
      begin
        repeat (RESET_CYCLES) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
      end
      begin
        #(REG_RESET_CYCLES * REG_PERIOD_NS);
        reg_rst_n = 1'b1;
      end
    join
    @(posedge reg_clk);
    armed = 1'b1;
    wait_awake();
    timed_id_read("after power-up");
    expect_register(REG_CUT_MASK, CUT_MASK_RESET, "after power-up");
    expect_register(REG_MIN_COPY, 32'(MIN_COPY_RESET), "after power-up");
    expect_counters("after power-up");

    sweep(RESET_REG, OP_CLEAR);
    sweep(RESET_REG, OP_WRITE);
    sweep(RESET_REG, OP_READ);
    sweep(RESET_CORE, OP_WRITE);
    sweep(RESET_CORE, OP_READ);
    sweep(RESET_BOTH, OP_WRITE);
    sweep(RESET_BOTH, OP_READ);

    $display("regport_reset: %0d checks, %0d timed ID reads, longest wait for reg_ack %0d reg_clk cycles",
             checks, timed_reads, max_ack_cycles);
    if (errors == 0 && checks > 0) $display("regport_reset: PASS");
    else $display("regport_reset: FAIL, %0d errors, first: %s", errors, first_error);
    $finish;
  end

endmodule
