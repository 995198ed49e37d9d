--- a/tb/bioko_dce_tb.sv
+++ b/tb/bioko_dce_tb.sv
@@ -207,6 +207,32 @@
     end
   end
 
+  // a faulty in_tkeep shown from the falling edge of a cycle in which
+  // in_tready is low is never transferred; the driver puts the offer back at
+  // the next rising edge
+  bit keep_probe = 1'b0;
+  int keep_probes [3] = '{0, 0, 0};
+
+  always @(negedge clk) begin
+    int pattern;
+    if (keep_probe && rst_n === 1'b1 && offer_loaded && gap_left == 0 && in_tvalid === 1'b1
+        && in_tready === 1'b0) begin
+      pattern = (keep_probes[0] + keep_probes[1] + keep_probes[2]) % 3;
+      case (pattern)
+        0: in_tkeep[0] = 1'b0;
+        1: begin
+          in_tkeep[15] = 1'b0;
+          in_tlast = 1'b0;
+        end
+        default: begin
+          in_tkeep = '0;
+          in_tlast = 1'b0;
+        end
+      endcase
+      keep_probes[pattern]++;
+    end
+  end
+
   // drops the offer being presented and all queued ones; call at a falling clk edge
   task automatic flush_offers();
     offers.delete();
@@ -342,6 +368,80 @@
 
   counter_event_t counter_events [$];
 
+  // keep-error model: edges of flagged transfers, CLEARs and core resets
+  localparam int KEEP_SET = 0;
+  localparam int KEEP_CLEAR = 1;
+  localparam int KEEP_RESET = 2;
+
+  typedef struct {
+    longint cycle;
+    int kind;
+    bit decided;
+  } keep_event_t;
+
+  keep_event_t keep_events [$];
+  bit keep_faults = 1'b0;
+  bit keep_lenient = 1'b0;
+  longint core_reset_edge = -1;
+  longint core_release_edge = -1;
+  longint core_ready_edge = -1;
+
+  function automatic bit keep_flagged(input logic [15:0] keep, input logic last);
+    return keep[0] === 1'b0 || (last === 1'b0 && keep[15] === 1'b0);
+  endfunction
+
+  function automatic void log_keep(input int kind, input longint at, input bit decided);
+    keep_event_t entry;
+    entry.cycle = at;
+    entry.kind = kind;
+    entry.decided = decided;
+    keep_events.push_back(entry);
+  endfunction
+
+  // KEEP_ERROR as it stood before clk edge at, with a CLEAR whose edge is in
+  // doubt moved by shift; a CLEAR keeps a flagged transfer at its own edge
+  function automatic bit keep_before(input longint at, input int shift);
+    longint base;
+    longint point;
+    base = -1;
+    foreach (keep_events[i]) begin
+      point = keep_events[i].cycle;
+      if (keep_events[i].kind == KEEP_CLEAR && !keep_events[i].decided) begin
+        point += shift;
+      end
+      if (((keep_events[i].kind == KEEP_RESET && point <= at) || (keep_events[i].kind == KEEP_CLEAR && point < at))
+          && point > base) begin
+        base = point;
+      end
+    end
+    foreach (keep_events[i]) begin
+      if (keep_events[i].kind == KEEP_SET && keep_events[i].cycle >= base && keep_events[i].cycle < at) begin
+        return 1'b1;
+      end
+    end
+    return 1'b0;
+  endfunction
+
+  function automatic longint keep_last(input int kind, input longint at);
+    longint found;
+    found = -1;
+    foreach (keep_events[i]) begin
+      if (keep_events[i].kind == kind && keep_events[i].cycle < at && keep_events[i].cycle > found) begin
+        found = keep_events[i].cycle;
+      end
+    end
+    return found;
+  endfunction
+
+  function automatic bit keep_set_at(input longint at);
+    foreach (keep_events[i]) begin
+      if (keep_events[i].kind == KEEP_SET && keep_events[i].cycle == at) begin
+        return 1'b1;
+      end
+    end
+    return 1'b0;
+  endfunction
+
   function automatic void log_event(input int counter);
     counter_event_t entry;
     entry.cycle = cycle;
@@ -700,14 +800,37 @@
     last_handshake_closed = in_tlast || (chunks[open_chunk].length + count == MAX_CHUNK);
   endfunction
 
+  // after a protocol error the records are unspecified, so the data checks
+  // stop until the next rst_n while the port and register checks go on
+  function automatic void keep_lenient_begin();
+    keep_lenient = 1'b1;
+    if (open_chunk >= 0) begin
+      chunks[open_chunk].aborted = 1'b1;
+      last_chunk = open_chunk;
+      open_chunk = -1;
+    end
+    last_handshake_cycle = -1;
+    expected_packets.delete();
+    model_beats.delete();
+    sketch_queue.delete();
+    packet_state = 0;
+  endfunction
+
   function automatic void ingest_beat();
     int count;
     bit chunk_last;
+    if (keep_lenient) begin
+      return;
+    end
     count = 0;
     while (count < 16 && in_tkeep[count]) begin
       count++;
     end
     if (count == 0 || (in_tkeep >> count) != 16'd0 || (!in_tlast && count != 16)) begin
+      if (keep_faults) begin
+        keep_lenient_begin();
+        return;
+      end
       report_error($sformatf("bench offered an illegal in_tkeep %h", in_tkeep));
     end
     claim_may_wait = 1'b0;
@@ -765,6 +888,9 @@
     pairs_counted = 0;
     counter_events.delete();
     packet_state = 0;
+    log_keep(KEEP_RESET, cycle, 1'b1);
+    core_reset_edge = cycle;
+    keep_lenient = 1'b0;
   endfunction
 
   always @(posedge clk) begin
@@ -779,6 +905,12 @@
     end else begin
       core_in_reset = 1'b0;
       cycles_since_release++;
+      if (cycles_since_release == 1) begin
+        core_release_edge = cycle;
+      end
+      if (in_tready === 1'b1 && core_ready_edge < core_release_edge) begin
+        core_ready_edge = cycle;
+      end
       if (checks_armed) begin
         if ($isunknown(in_tready)) begin
           report_error("in_tready is unknown after reset");
@@ -791,6 +923,9 @@
         offer_start_cycle = cycle;
       end
       if (in_tvalid && in_tready === 1'b1) begin
+        if (keep_flagged(in_tkeep, in_tlast)) begin
+          log_keep(KEEP_SET, cycle, 1'b1);
+        end
         ingest_beat();
       end
     end
@@ -818,6 +953,9 @@
     sketch_expect_t entry;
     int latency;
     words_taken++;
+    if (keep_lenient) begin
+      return;
+    end
     words_counted++;
     log_event(WORD_EVENT);
     if (file_mode) begin
@@ -1220,6 +1358,9 @@
   function automatic void take_record(input logic [127:0] data, input logic [15:0] keep,
                                       input logic last);
     logic [159:0] expected;
+    if (keep_lenient) begin
+      return;
+    end
     if (file_mode) begin
       expected = record_file[record_file_index];
       if (record_file_index >= record_file_count) begin
@@ -1372,6 +1513,8 @@
   real accept_next_ns = -1.0;
   bit accept_close = 1'b0;
   longint accept_next_edge = -1;
+  bit accept_in_reset = 1'b0;
+  int accept_resets = 0;
 
   always @(posedge reg_clk) begin
     if (reg_rst_n !== 1'b1 || reg_req !== 1'b1) begin
@@ -1381,6 +1524,8 @@
       accept_ns = $realtime;
       accept_close = $realtime - accept_clk_ns < 0.01;
       accept_next_edge = -1;
+      accept_in_reset = rst_n !== 1'b1 || core_in_reset;
+      accept_resets = core_resets;
     end
   end
 
@@ -1453,6 +1598,57 @@
     splits_counted = kept[SPLIT_EVENT];
     words_counted = kept[WORD_EVENT];
     pairs_counted = kept[PAIR_EVENT];
+    log_keep(KEEP_CLEAR, clear_edge, clear_decided);
+  endfunction
+
+  // every STATUS read is held to the model at the clk edge where it is
+  // performed: the third after the accepting reg_clk edge, or the fifth after
+  // the release of an rst_n that the request was held across; an edge in
+  // doubt admits the value at the edges beside it
+  int keep_reads = 0;
+  int keep_reads_set = 0;
+  int keep_reads_undecided = 0;
+
+  function automatic void check_keep_read(input logic [31:0] value);
+    longint nominal;
+    longint points [$];
+    bit can_be [2];
+    string expected;
+    nominal = accept_next_edge + 2;
+    points = {};
+    if (!accept_in_reset && core_resets == accept_resets) begin
+      points.push_back(nominal);
+      if (accept_close) begin
+        points.push_back(nominal - 1);
+        points.push_back(nominal + 1);
+      end
+    end else begin
+      points.push_back(core_release_edge + 4);
+      if (core_reset_edge > nominal) begin
+        points.push_back(nominal);
+      end
+    end
+    can_be[0] = 1'b0;
+    can_be[1] = 1'b0;
+    foreach (points[i]) begin
+      for (int shift = -1; shift <= 1; shift++) begin
+        can_be[keep_before(points[i], shift)] = 1'b1;
+      end
+    end
+    keep_reads++;
+    count_check();
+    if (can_be[0] && can_be[1]) begin
+      keep_reads_undecided++;
+    end
+    if (value[4] === 1'b1) begin
+      keep_reads_set++;
+    end
+    if ($isunknown(value[4]) || !can_be[int'(value[4])]) begin
+      expected = can_be[1] ? "1" : "0";
+      report_error($sformatf("STATUS read at clk edge %0d: KEEP_ERROR %b, expected %s (last flagged beat at edge %0d, last CLEAR at %0d, last rst_n at %0d)",
+                             points[0], value[4], expected, keep_last(KEEP_SET, points[0]),
+                             keep_last(KEEP_CLEAR, points[0]), keep_last(KEEP_RESET, points[0] + 1)));
+    end
   endfunction
 
   task automatic reg_access(input bit write, input logic [3:0] address, input logic [31:0] value,
@@ -1487,6 +1683,9 @@
     end
     reg_ack_time = $realtime;
     result = reg_rdata;
+    if (!write && address == REG_STATUS) begin
+      check_keep_read(result);
+    end
     @(negedge reg_clk);
     if (reg_abort) begin
       return;
@@ -1669,10 +1868,14 @@
   endtask
 
   task automatic check_counters();
-    reg_expect(REG_CHUNKS, chunks_counted, "CHUNKS");
-    reg_expect(REG_SPLITS, splits_counted, "SPLITS");
-    reg_expect(REG_SUBCHUNKS, words_counted, "SUBCHUNKS");
-    reg_expect(REG_PAIRS, pairs_counted, "PAIRS");
+    logic [31:0] value;
+    if (!keep_lenient) begin
+      reg_expect(REG_CHUNKS, chunks_counted, "CHUNKS");
+      reg_expect(REG_SPLITS, splits_counted, "SPLITS");
+      reg_expect(REG_SUBCHUNKS, words_counted, "SUBCHUNKS");
+      reg_expect(REG_PAIRS, pairs_counted, "PAIRS");
+    end
+    reg_read(REG_STATUS, value);
   endtask
 
   // case files
@@ -2138,6 +2341,7 @@
     push_pair(1200, 2, 0);
     wait_quiet(100000);
     check_counters();
+    keep_reset_core();
   endtask
 
   task automatic run_regs();
@@ -2252,6 +2456,7 @@
     wait_quiet(100000);
     check_counters();
     clear_sweep();
+    keep_regs();
   endtask
 
   // a counter read once the traffic after a CLEAR has drained; after a CLEAR
@@ -2472,6 +2677,440 @@
     end
   endtask
 
+  // keep-error rounds
+
+  string keep_kind_names [2] = '{"in_tkeep[0] low", "in_tlast and in_tkeep[15] low"};
+  string keep_place_names [3] = '{"first", "middle", "last"};
+  logic [159:0] keep_held [$];
+  int keep_rounds = 0;
+  int keep_rounds_placed = 0;
+  int keep_reads_on_edge = 0;
+  int keep_clears_on_edge = 0;
+  bit keep_round_placed = 1'b0;
+  longint keep_expect_edge = -1;
+
+  function automatic logic [159:0] flag_offer(input logic [159:0] offer, input int kind);
+    if (kind == 0) begin
+      offer[128] = 1'b0;
+    end else begin
+      offer[143] = 1'b0;
+      offer[144] = 1'b0;
+    end
+    return offer;
+  endfunction
+
+  // a reference chunk with one flagged beat, its first, a middle or its last,
+  // where a last beat with in_tlast low is the one that closes a chunk at
+  // 8,192 bytes; the beats from the flagged one on are moved to keep_held
+  task automatic push_flagged(input int kind, input int place);
+    int length;
+    int beats;
+    int index;
+    length = kind == 1 && place == 2 ? MAX_CHUNK + 16 : 40;
+    beats = (length + 15) / 16;
+    index = place == 0 ? 0 : place == 1 ? 1 : kind == 1 ? MAX_CHUNK / 16 - 1 : beats - 1;
+    push_lone(length, 1'b1, 0);
+    offers[offers.size() - beats + index] = flag_offer(offers[offers.size() - beats + index], kind);
+    keep_held.delete();
+    for (int i = index; i < beats; i++) begin
+      keep_held.push_front(offers.pop_back());
+    end
+  endtask
+
+  task automatic push_held();
+    while (keep_held.size() > 0) begin
+      offers.push_back(keep_held.pop_front());
+    end
+  endtask
+
+  task automatic wait_offers_taken();
+    int waited;
+    waited = 0;
+    while (!ingest_empty()) begin
+      @(posedge clk);
+      waited++;
+      if (waited > 20000) begin
+        report_error("KEEP_ERROR: the offers were not taken");
+        return;
+      end
+    end
+  endtask
+
+  task automatic expect_keep(input logic [31:0] value, input bit expected, input string what);
+    count_check();
+    if (value[4] !== expected) begin
+      report_error($sformatf("KEEP_ERROR %s: STATUS %h, expected bit 4 %b", what, value, expected));
+    end
+  endtask
+
+  // the flagged beat is let through offset clk edges after the edge at which
+  // a STATUS read or a CLEAR is performed, and a STATUS read follows; a read
+  // round starts from a clear flag, so at offset 0 its read gives 0
+  task automatic keep_round(input bit clear, input int kind, input int place, input int offset);
+    logic [31:0] result;
+    logic [31:0] after;
+    bit done;
+    bit close;
+    real start;
+    longint handshake;
+    longint performed;
+    string what;
+    string access;
+    access = "STATUS read";
+    wait_quiet(100000);
+    if (clear) begin
+      access = "CLEAR";
+    end else begin
+      reg_write(REG_CLEAR, 32'h1);
+    end
+    push_flagged(kind, place);
+    wait_offers_taken();
+    ingest_release_edge = cycle + 1000000;
+    push_held();
+    wait_cycles(8);
+    @(posedge reg_clk);
+    start = $realtime;
+    fork
+      reg_access(clear, clear ? REG_CLEAR : REG_STATUS, 32'h1, result, done);
+      begin
+        @(posedge clk);
+        handshake = cycle + longint'($floor((start + REG_PERIOD_NS - $realtime) / period_ns)) + 3 + offset;
+        ingest_release_edge = handshake;
+      end
+    join
+    close = accept_close;
+    performed = accept_next_edge + 2;
+    wait_offers_taken();
+    ingest_release_edge = 0;
+    reg_read(REG_STATUS, after);
+    what = $sformatf("%s at clk edge %0d, flagged %s beat (%s) at edge %0d", access, performed,
+                     keep_place_names[place], keep_kind_names[kind], handshake);
+    if (!done) begin
+      report_error({what, ": the access did not complete"});
+    end
+    keep_rounds++;
+    keep_round_placed = !close && performed + offset == handshake && keep_set_at(handshake);
+    if (keep_round_placed) begin
+      keep_rounds_placed++;
+      if (offset == 0) begin
+        if (clear) begin
+          keep_clears_on_edge++;
+        end else begin
+          keep_reads_on_edge++;
+        end
+      end
+      if (!clear) begin
+        expect_keep(result, offset < 0, what);
+      end
+      expect_keep(after, clear ? offset >= 0 : 1'b1, {what, ", the next read"});
+    end
+  endtask
+
+  // a round whose access edge is in doubt, or whose beat was not taken at its
+  // edge, is run again
+  task automatic keep_placed(input bit clear, input int kind, input int place, input int offset);
+    string access;
+    for (int attempt = 0; attempt < 4; attempt++) begin
+      keep_round(clear, kind, place, offset);
+      if (keep_round_placed) begin
+        return;
+      end
+    end
+    access = "STATUS read";
+    if (clear) begin
+      access = "CLEAR";
+    end
+    report_error($sformatf("KEEP_ERROR: no %s round with a flagged %s beat (%s) at offset %0d had its beat on its edge",
+                           access, keep_place_names[place], keep_kind_names[kind], offset));
+  endtask
+
+  function automatic void keep_summary();
+    $display("keep error: %0d rounds, %0d on their edge (%0d reads and %0d CLEARs at the edge of a flagged beat); %0d STATUS reads, %0d gave it set, %0d in doubt; probes %0d %0d %0d",
+             keep_rounds, keep_rounds_placed, keep_reads_on_edge, keep_clears_on_edge, keep_reads, keep_reads_set,
+             keep_reads_undecided, keep_probes[0], keep_probes[1], keep_probes[2]);
+  endfunction
+
+  // beats that must not set the flag, then every kind and place against a
+  // STATUS read and a CLEAR, from two edges before to two edges after
+  task automatic keep_regs();
+    logic [31:0] value;
+    int probes;
+    // legal last beats with in_tkeep[15] low
+    push_lone(1, 1'b0, 0);
+    push_lone(15, 1'b1, 0);
+    push_lone(33, 1'b0, 0);
+    push_pair(999, 3, 0);
+    wait_quiet(100000);
+    reg_expect(REG_STATUS, 32'h8, "STATUS after last beats with in_tkeep[15] low");
+    // faulty in_tkeep while in_tready is low, in full beats and at a claim wait
+    keep_probe = 1'b1;
+    push_pair(3000, 3, 0);
+    wait_quiet(100000);
+    rec_ready_mode = 2;
+    for (int i = 0; i < 3; i++) begin
+      push_pair(1500, 2, 0);
+    end
+    wait_cycles(1500);
+    probes = keep_probes[0] + keep_probes[1] + keep_probes[2];
+    wait_cycles(1500);
+    count_check();
+    if (keep_probes[0] + keep_probes[1] + keep_probes[2] - probes < 1000) begin
+      report_error("KEEP_ERROR: the probe did not meet a claim wait");
+    end
+    rec_ready_mode = 0;
+    wait_quiet(100000);
+    keep_probe = 1'b0;
+    reg_expect(REG_STATUS, 32'h8, "STATUS after faulty in_tkeep offered while in_tready was low");
+    check_counters();
+    count_check();
+    if (keep_probes[0] == 0 || keep_probes[1] == 0 || keep_probes[2] == 0) begin
+      report_error("KEEP_ERROR: some faulty in_tkeep was never offered while in_tready was low");
+    end
+    // protocol errors that are not flagged
+    keep_faults = 1'b1;
+    push_lone(48, 1'b1, 0);
+    offers[offers.size() - 2][143:128] = 16'hff7f;
+    push_lone(40, 1'b0, 0);
+    offers[offers.size() - 1][143:128] = 16'h00f7;
+    push_lone(48, 1'b1, 0);
+    offers[offers.size() - 3][143:128] = 16'h8001;
+    push_lone(20, 1'b0, 0);
+    offers[offers.size() - 1][143:128] = 16'h0009;
+    wait_quiet(100000);
+    count_check();
+    if (!keep_lenient) begin
+      report_error("KEEP_ERROR: the unflagged in_tkeep errors were not taken");
+    end
+    reg_read(REG_STATUS, value);
+    expect_keep(value, 1'b0, "after unflagged in_tkeep errors");
+    for (int clear = 0; clear < 2; clear++) begin
+      for (int kind = 0; kind < 2; kind++) begin
+        for (int place = 0; place < 3; place++) begin
+          for (int offset = -2; offset <= 2; offset++) begin
+            keep_placed(clear == 1, kind, place, offset);
+          end
+        end
+      end
+    end
+    keep_summary();
+    count_check();
+    if (keep_reads_on_edge == 0 || keep_clears_on_edge == 0 || keep_reads_set == 0) begin
+      report_error("KEEP_ERROR: no read or CLEAR met a flagged beat at its edge");
+    end
+    // rst_n brings back the model
+    core_reset(CORE_RESET_CYCLES);
+    keep_faults = 1'b0;
+    wait_awake();
+    wait_cycles(16);
+    reg_expect(REG_STATUS, 32'h0, "STATUS after rst_n");
+    push_lone(16, 1'b0, 0);
+    push_pair(2000, 3, 0);
+    wait_quiet(100000);
+    check_counters();
+    reg_expect(REG_STATUS, 32'h8, "STATUS aligned and idle after the protocol errors");
+  endtask
+
+  // rounds asleep, with VDD_DE off
+  task automatic keep_asleep();
+    keep_faults = 1'b1;
+    for (int kind = 0; kind < 2; kind++) begin
+      keep_placed(1'b0, kind, 1, 0);
+      keep_placed(1'b0, kind, 2, 0);
+      keep_placed(1'b1, kind, 0, 0);
+      keep_placed(1'b1, kind, 2, -1);
+    end
+    keep_summary();
+    count_check();
+    if (pm_sleep_ack !== 1'b1 || keep_reads_on_edge < 2 || keep_clears_on_edge < 2) begin
+      report_error($sformatf("KEEP_ERROR asleep: pm_sleep_ack %b, %0d reads and %0d CLEARs at the edge of a flagged beat",
+                             pm_sleep_ack, keep_reads_on_edge, keep_clears_on_edge));
+    end
+  endtask
+
+  // the flag is set and plain traffic runs into rst_n, which a STATUS read is
+  // held across, so it is performed at the fifth clk edge after the release;
+  // a flagged beat is offered from release edge beat_edge on (none for 0,
+  // from the first cycle for 2)
+  task automatic keep_core_reset(input int beat_edge, input int kind);
+    logic [31:0] result;
+    logic [31:0] after;
+    bit done;
+    longint released;
+    longint taken;
+    real accepted;
+    real release_ns;
+    string what;
+    wait_quiet(100000);
+    push_flagged(kind, 1);
+    push_held();
+    push_pair(3000, 4, 0);
+    wait_cycles(200);
+    count_check();
+    if (ingest_empty()) begin
+      report_error("KEEP_ERROR: the traffic ended before rst_n");
+    end
+    @(negedge clk);
+    rst_n = 1'b0;
+    flush_offers();
+    ingest_release_edge = cycle + 1000000;
+    if (beat_edge > 0) begin
+      push_lone(16, 1'b1, 0);
+      offers[offers.size() - 1] = flag_offer(offers[offers.size() - 1], kind);
+    end
+    fork
+      reg_access(1'b0, REG_STATUS, '0, result, done);
+      begin
+        repeat (CORE_RESET_CYCLES) @(negedge clk);
+        released = cycle;
+        ingest_release_edge = beat_edge > 0 ? released + beat_edge - 1 : cycle + 1000000;
+        release_ns = $realtime;
+        rst_n = 1'b1;
+      end
+    join
+    accepted = accept_ns;
+    wait_cycles(8);
+    ingest_release_edge = 0;
+    reg_read(REG_STATUS, after);
+    what = $sformatf("STATUS read held across rst_n, flagged beat (%s) from release edge %0d", keep_kind_names[kind],
+                     beat_edge);
+    count_check();
+    if (!done || accepted > release_ns) begin
+      report_error({what, ": the read was not accepted during rst_n"});
+    end
+    taken = -1;
+    foreach (keep_events[i]) begin
+      if (keep_events[i].kind == KEEP_SET && keep_events[i].cycle >= released && taken < 0) begin
+        taken = keep_events[i].cycle;
+      end
+    end
+    if (beat_edge == 0) begin
+      expect_keep(result, 1'b0, what);
+      expect_keep(after, 1'b0, {what, ", the next read"});
+    end else begin
+      if (taken < 0 || (beat_edge == 2 && taken != core_ready_edge)) begin
+        report_error($sformatf("%s: the beat was taken at edge %0d, the first with in_tready high was %0d", what, taken,
+                               core_ready_edge));
+      end
+      $display("keep error: rst_n released before edge %0d, flagged beat taken at %0d, read at %0d", released, taken,
+               released + 4);
+      expect_keep(result, taken >= 0 && taken < released + 4, what);
+      expect_keep(after, 1'b1, {what, ", the next read"});
+    end
+  endtask
+
+  task automatic keep_reset_core();
+    keep_faults = 1'b1;
+    keep_core_reset(2, 0);
+    keep_core_reset(2, 1);
+    keep_core_reset(5, 0);
+    keep_core_reset(5, 1);
+    keep_core_reset(4, 1);
+    keep_core_reset(0, 0);
+    keep_faults = 1'b0;
+    wait_awake();
+    wait_cycles(16);
+    push_lone(16, 1'b0, 0);
+    push_pair(2000, 3, 0);
+    wait_quiet(100000);
+    check_counters();
+    keep_summary();
+  endtask
+
+  // reg_rst_n alone at its minimum length, with a flagged beat inside it
+  // (beat 1) or at the first clk edge after its release (beat 2)
+  task automatic keep_reg_reset(input int beat, input int kind);
+    @(negedge reg_clk);
+    reg_abort = 1'b1;
+    reg_rst_n = 1'b0;
+    reg_req = 1'b0;
+    keep_expect_edge = -1;
+    if (beat > 0) begin
+      ingest_release_edge = beat == 1 ? 0 : cycle + 1000000;
+      push_lone(16, 1'b1, 0);
+      offers[offers.size() - 1] = flag_offer(offers[offers.size() - 1], kind);
+    end
+    #(REG_RESET_CYCLES * REG_PERIOD_NS);
+    if (beat == 2) begin
+      @(negedge clk);
+      ingest_release_edge = cycle + 1;
+      @(negedge clk);
+      keep_expect_edge = cycle;
+    end
+    reg_rst_n = 1'b1;
+    reg_abort = 1'b0;
+    wait_offers_taken();
+    ingest_release_edge = 0;
+    count_check();
+    if (beat == 2 && !keep_set_at(keep_expect_edge)) begin
+      report_error($sformatf("KEEP_ERROR: the flagged beat was not taken at clk edge %0d, the first after reg_rst_n",
+                             keep_expect_edge));
+    end
+  endtask
+
+  task automatic keep_reset_reg();
+    logic [31:0] value;
+    logic [31:0] result;
+    bit done;
+    string where;
+    keep_faults = 1'b1;
+    wait_quiet(100000);
+    push_flagged(0, 1);
+    push_held();
+    wait_quiet(100000);
+    reg_read(REG_STATUS, value);
+    expect_keep(value, 1'b1, "after a flagged beat");
+    push_pair(3000, 4, 0);
+    wait_cycles(100);
+    keep_reg_reset(0, 0);
+    reg_read(REG_STATUS, value);
+    expect_keep(value, 1'b1, "at the first read after reg_rst_n alone under traffic");
+    // reg_rst_n cutting STATUS reads
+    for (int step = 0; step < 16; step++) begin
+      @(posedge reg_clk);
+      fork
+        reg_access(1'b0, REG_STATUS, '0, result, done);
+        begin
+          #(step * period_ns + 0.1);
+          reg_abort = 1'b1;
+          reg_rst_n = 1'b0;
+          reg_req = 1'b0;
+          #(REG_RESET_CYCLES * REG_PERIOD_NS);
+        end
+      join
+      reg_rst_n = 1'b1;
+      reg_abort = 1'b0;
+      reg_read(REG_STATUS, value);
+      expect_keep(value, 1'b1, $sformatf("after reg_rst_n cut a STATUS read at step %0d", step));
+    end
+    wait_quiet(100000);
+    for (int beat = 1; beat <= 2; beat++) begin
+      for (int kind = 0; kind < 2; kind++) begin
+        reg_write(REG_CLEAR, 32'h1);
+        reg_read(REG_STATUS, value);
+        expect_keep(value, 1'b0, "after a CLEAR alone");
+        keep_reg_reset(beat, kind);
+        reg_read(REG_STATUS, value);
+        where = "inside reg_rst_n";
+        if (beat == 2) begin
+          where = "at the first clk edge after reg_rst_n";
+        end
+        expect_keep(value, 1'b1, $sformatf("after a flagged beat (%s) %s", keep_kind_names[kind], where));
+      end
+    end
+    wait_quiet(100000);
+    core_reset(CORE_RESET_CYCLES);
+    keep_faults = 1'b0;
+    reg_read(REG_STATUS, value);
+    expect_keep(value, 1'b0, "after rst_n");
+    wait_awake();
+    wait_cycles(16);
+    push_lone(16, 1'b0, 0);
+    push_pair(1500, 2, 0);
+    wait_quiet(100000);
+    check_counters();
+    keep_summary();
+  endtask
+
   // The request comes back at every cycle of the wake sequence. Before
   // pm_sleep_ack falls the engine must stay asleep; after it, a normal
   // request takes it back to sleep. Both must be seen.
@@ -2554,13 +3193,16 @@
     if (packets_done != packets_before) begin
       report_error("records sent while asleep");
     end
+    keep_asleep();
     // rst_n while asleep keeps the partition isolated
     core_reset(CORE_RESET_CYCLES);
+    keep_faults = 1'b0;
     wait_cycles(100);
     count_check();
     if (pm_sleep_ack !== 1'b1) begin
       report_error("pm_sleep_ack fell after rst_n while pm_sleep_req is high");
     end
+    reg_expect(REG_STATUS, 32'h1, "STATUS asleep after rst_n");
     push_lone(16, 1'b0, 0);
     push_pair(1000, 2, 0);
     wait_quiet(100000);
@@ -2981,6 +3623,7 @@
     push_lone(16, 1'b0, 0);
     push_pair(1500, 2, 0);
     wait_quiet(100000);
+    keep_reset_reg();
   endtask
 
   // sub-chunks of build_reference, as the engine will cut it
@@ -3515,6 +4158,7 @@
         wait_cycles(16);
         push_lone(1 + random_below(16), 1'b0, 0);
       end
+      reg_read(REG_STATUS, value);
     end
     rec_ready_mode = 0;
     sk_ready_mode = 0;
