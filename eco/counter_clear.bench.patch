--- a/tb/bioko_dce_tb.sv
+++ b/tb/bioko_dce_tb.sv
@@ -181,13 +181,14 @@
   int gap_left = 0;
   bit ingest_hold = 1'b0;
   int offer_gap_limit = 0;
+  longint ingest_release_edge = 0;
 
   always @(posedge clk) begin
     if (in_tvalid && in_tready === 1'b1 && rst_n === 1'b1) begin
       offer_loaded = 1'b0;
       in_tvalid <= 1'b0;
     end
-    if (!offer_loaded && offers.size() > 0 && !ingest_hold) begin
+    if (!offer_loaded && offers.size() > 0 && !ingest_hold && cycle + 1 >= ingest_release_edge) begin
       current_offer = offers.pop_front();
       offer_loaded = 1'b1;
       gap_left = int'(current_offer[159:152]);
@@ -225,16 +226,23 @@
   int rec_ready_percent = 50;
   int sk_ready_percent = 50;
   longint last_sk_stall = -100000;
+  longint rec_pulse_edge = -1;
+  longint sk_pulse_edge = -1;
 
+  // mode 3 takes a last record beat or a sketch word only at its pulse edge;
+  // other record beats go one every second edge, so the beat is known ahead
   always @(posedge clk) begin
     case (rec_ready_mode)
       0: rec_tready <= 1'b1;
       1: rec_tready <= random_below(100) < rec_ready_percent;
+      3: rec_tready <= rec_tvalid === 1'b1 && rec_tready !== 1'b1
+                       && (rec_tlast !== 1'b1 || cycle + 1 == rec_pulse_edge);
       default: rec_tready <= 1'b0;
     endcase
     case (sk_ready_mode)
       0: sk_ready <= 1'b1;
       1: sk_ready <= random_below(100) < sk_ready_percent;
+      3: sk_ready <= cycle + 1 == sk_pulse_edge;
       default: sk_ready <= 1'b0;
     endcase
   end
@@ -320,6 +328,30 @@
   int words_counted = 0;
   int pairs_counted = 0;
 
+  // handshake edges of the counted events, kept for the CLEAR model
+  localparam int CHUNK_EVENT = 0;
+  localparam int SPLIT_EVENT = 1;
+  localparam int WORD_EVENT = 2;
+  localparam int PAIR_EVENT = 3;
+  localparam int EVENT_HISTORY = 4096;
+
+  typedef struct {
+    longint cycle;
+    int counter;
+  } counter_event_t;
+
+  counter_event_t counter_events [$];
+
+  function automatic void log_event(input int counter);
+    counter_event_t entry;
+    entry.cycle = cycle;
+    entry.counter = counter;
+    counter_events.push_back(entry);
+    while (counter_events[0].cycle < cycle - EVENT_HISTORY) begin
+      void'(counter_events.pop_front());
+    end
+  endfunction
+
   // sketch model of the open chunk
   logic [31:0] model_hash;
   logic [31:0] model_features [8];
@@ -443,7 +475,6 @@
         expected_packets.push_back(id);
       end
     end
-    chunks_counted++;
     open_chunk = id;
     model_hash = '0;
     model_mask = cut_mask_model;
@@ -628,10 +659,13 @@
     chunks[open_chunk].min_copy = min_copy_model == 0 ? 1 : int'(min_copy_model);
     chunks[open_chunk].last_cycle = cycle;
     chunk_last_time[open_chunk] = $realtime;
+    chunks_counted++;
+    log_event(CHUNK_EVENT);
     if (last) begin
       aligned = 1'b1;
     end else begin
       splits_counted++;
+      log_event(SPLIT_EVENT);
     end
     if (!chunks[open_chunk].reference && chunks[open_chunk].buffered && !chunks[open_chunk].uncertain
         && !chunks[open_chunk].ref_uncertain) begin
@@ -729,6 +763,7 @@
     splits_counted = 0;
     words_counted = 0;
     pairs_counted = 0;
+    counter_events.delete();
     packet_state = 0;
   endfunction
 
@@ -772,8 +807,6 @@
   longint sk_offer_cycle = 0;
   bit sk_hold = 1'b0;
   logic [63:0] sk_held;
-  bit log_words = 1'b0;
-  real word_taken_ns [$];
 
   function automatic string sketch_fields(input logic [63:0] word);
     return $sformatf("%h (sf0 %h sf1 %h offset %0d length %0d ref %b last %b index %0d)",
@@ -784,11 +817,9 @@
   function automatic void take_sketch_word(input logic [63:0] word, input longint offered);
     sketch_expect_t entry;
     int latency;
-    if (log_words) begin
-      word_taken_ns.push_back($realtime);
-    end
     words_taken++;
     words_counted++;
+    log_event(WORD_EVENT);
     if (file_mode) begin
       if (sketch_file_index >= sketch_file_count) begin
         report_error($sformatf("sk_data word %0d beyond the %0d of the case file: got %s",
@@ -905,7 +936,6 @@
       end
       packet_state = 0;
       packets_done++;
-      pairs_counted++;
       count_check();
     end
   endfunction
@@ -1203,6 +1233,10 @@
       record_file_index++;
       count_check();
     end
+    if (last === 1'b1) begin
+      pairs_counted++;
+      log_event(PAIR_EVENT);
+    end
     model_compare(data, keep, last);
     case (packet_state)
       0: header_beat(data, keep, last);
@@ -1329,6 +1363,98 @@
     reg_ack_rise_ns = $realtime;
   end
 
+  // The reg_clk edge that accepts a request, and the first clk edge after
+  // it. A clk edge within 10 ps of the accepting edge may fall on either
+  // side of it, so the access's clk edge is then in doubt by one edge.
+  bit request_accepted = 1'b0;
+  real accept_ns = -1.0;
+  real accept_clk_ns = -1.0;
+  real accept_next_ns = -1.0;
+  bit accept_close = 1'b0;
+  longint accept_next_edge = -1;
+
+  always @(posedge reg_clk) begin
+    if (reg_rst_n !== 1'b1 || reg_req !== 1'b1) begin
+      request_accepted = 1'b0;
+    end else if (!request_accepted && reg_ack === 1'b0) begin
+      request_accepted = 1'b1;
+      accept_ns = $realtime;
+      accept_close = $realtime - accept_clk_ns < 0.01;
+      accept_next_edge = -1;
+    end
+  end
+
+  always @(posedge clk) begin
+    if (accept_ns >= 0.0 && accept_next_edge < 0) begin
+      accept_next_edge = cycle;
+      accept_next_ns = $realtime;
+      if ($realtime - accept_ns < 0.01) begin
+        accept_close = 1'b1;
+      end
+    end
+    accept_clk_ns = $realtime;
+  end
+
+  // A CLEAR performed at clk edge E keeps the events counted at E or later,
+  // that is those whose handshake was at E - 1 or later. E is the third clk
+  // edge after the accepting reg_clk edge. When that edge is in doubt, E may
+  // be one edge earlier or later, and the spread holds what that changes.
+  longint clear_edge = -1;
+  bit clear_decided = 1'b1;
+  int clear_below [4];
+  int clear_above [4];
+  int clear_met [4];
+
+  function automatic int events_kept(input int counter, input longint counted);
+    int count;
+    count = 0;
+    foreach (counter_events[i]) begin
+      if (counter_events[i].counter == counter && counter_events[i].cycle + 1 >= counted) begin
+        count++;
+      end
+    end
+    return count;
+  endfunction
+
+  function automatic void clear_counters();
+    int kept [4];
+    real clear_ns;
+    real ack_ns;
+    real phase;
+    clear_edge = accept_next_edge + 2;
+    clear_decided = !accept_close;
+    if (accept_next_edge < 0 || cycle - clear_edge > EVENT_HISTORY) begin
+      report_error("no clk edge recorded for the CLEAR");
+    end
+    // reg_ack rises at the third reg_clk edge after E
+    clear_ns = accept_next_ns + 2.0 * period_ns;
+    phase = (clear_ns - accept_ns) / REG_PERIOD_NS;
+    ack_ns = accept_ns + ($floor(phase) + 3.0) * REG_PERIOD_NS;
+    phase = (phase - $floor(phase)) * REG_PERIOD_NS;
+    if (clear_decided && phase > 0.01 && phase < REG_PERIOD_NS - 0.01) begin
+      count_check();
+      if (reg_ack_rise_ns < ack_ns - 0.005 || reg_ack_rise_ns > ack_ns + 0.005) begin
+        report_error($sformatf("reg_ack of the CLEAR accepted at %0.3f ns rose at %0.3f ns, expected %0.3f ns",
+                               accept_ns, reg_ack_rise_ns, ack_ns));
+      end
+    end
+    for (int counter = 0; counter < 4; counter++) begin
+      kept[counter] = events_kept(counter, clear_edge);
+      clear_below[counter] = 0;
+      clear_above[counter] = 0;
+      if (!clear_decided) begin
+        clear_below[counter] = events_kept(counter, clear_edge + 1) - kept[counter];
+        clear_above[counter] = events_kept(counter, clear_edge - 1) - kept[counter];
+      end else if (events_kept(counter, clear_edge + 1) != kept[counter]) begin
+        clear_met[counter]++;
+      end
+    end
+    chunks_counted = kept[CHUNK_EVENT];
+    splits_counted = kept[SPLIT_EVENT];
+    words_counted = kept[WORD_EVENT];
+    pairs_counted = kept[PAIR_EVENT];
+  endfunction
+
   task automatic reg_access(input bit write, input logic [3:0] address, input logic [31:0] value,
                             output logic [31:0] result, output bit done);
     int waited;
@@ -1391,12 +1517,7 @@
     case (address)
       REG_CUT_MASK: cut_mask_model = value;
       REG_MIN_COPY: min_copy_model = value[13:0];
-      REG_CLEAR: begin
-        chunks_counted = 0;
-        splits_counted = 0;
-        words_counted = 0;
-        pairs_counted = 0;
-      end
+      REG_CLEAR: clear_counters();
       default: ;
     endcase
   endfunction
@@ -2130,78 +2251,225 @@
     push_pair(3000, 5, 0);
     wait_quiet(100000);
     check_counters();
-    for (int round = 0; round < 3; round++) begin
-      clear_under_traffic();
-    end
+    clear_sweep();
   endtask
 
-  // CLEAR under traffic. The write is performed in a clk cycle between the
-  // rise of reg_req and that of reg_ack, and the counters keep only the events
-  // after that cycle, so every event after reg_ack rose must be counted.
-  task automatic clear_under_traffic();
-    real requested;
+  // a counter read once the traffic after a CLEAR has drained; after a CLEAR
+  // whose edge is in doubt it may take either value
+  task automatic expect_cleared(input logic [3:0] address, input int counter, inout int model,
+                                input string name);
+    logic [31:0] value;
+    reg_read(address, value);
+    count_check();
+    if (clear_decided && int'(value) != model) begin
+      report_error($sformatf("%s %0d after the CLEAR at clk edge %0d, expected %0d", name, value,
+                             clear_edge, model));
+    end else if (int'(value) < model + clear_below[counter] || int'(value) > model + clear_above[counter]) begin
+      report_error($sformatf("%s %0d after the CLEAR at clk edge %0d or one beside it, expected %0d to %0d", name,
+                             value, clear_edge, model + clear_below[counter], model + clear_above[counter]));
+    end
+    model = int'(value);
+  endtask
+
+  task automatic check_cleared_counters();
+    expect_cleared(REG_CHUNKS, CHUNK_EVENT, chunks_counted, "CHUNKS");
+    expect_cleared(REG_SPLITS, SPLIT_EVENT, splits_counted, "SPLITS");
+    expect_cleared(REG_SUBCHUNKS, WORD_EVENT, words_counted, "SUBCHUNKS");
+    expect_cleared(REG_PAIRS, PAIR_EVENT, pairs_counted, "PAIRS");
+  endtask
+
+  // CLEAR under tiny chunks back to back. The CLEAR is accepted 21 reg_clk
+  // edges after the round starts, and the traffic starts step clk cycles
+  // after that start.
+  task automatic clear_under_traffic(input int step);
     real acknowledged;
     int first_chunk;
-    int low;
-    int high;
-    logic [31:0] value;
     logic [31:0] result;
     bit done;
     wait_quiet(100000);
     first_chunk = chunk_count;
-    for (int i = 0; i < 300; i++) begin
-      push_lone(1 + random_below(8), 1'b1, 0);
-    end
-    wait_cycles(100 + random_below(40));
-    word_taken_ns.delete();
-    log_words = 1'b1;
     reg_ack_rise_ns = -1.0;
-    requested = $realtime;
-    reg_access(1'b1, REG_CLEAR, 32'h1, result, done);
+    @(posedge reg_clk);
+    fork
+      begin
+        wait_cycles(step);
+        for (int i = 0; i < 300; i++) begin
+          push_lone(1 + random_below(8), 1'b1, 0);
+        end
+      end
+      begin
+        repeat (20) @(posedge reg_clk);
+        reg_access(1'b1, REG_CLEAR, 32'h1, result, done);
+      end
+    join
     acknowledged = reg_ack_rise_ns;
     if (!done) begin
       report_error("CLEAR under traffic did not complete");
     end
     wait_quiet(100000);
-    log_words = 1'b0;
     count_check();
     if (open_chunk >= 0 || chunk_count - first_chunk < 300
         || chunk_last_time[chunk_count - 1] < acknowledged + 20.0 * period_ns) begin
       report_error("the chunks did not run on past the CLEAR access");
     end
-    low = 0;
-    high = 0;
-    for (int id = first_chunk; id < chunk_count; id++) begin
-      if (chunk_last_time[id] > requested) begin
-        high++;
+    check_cleared_counters();
+  endtask
+
+  // One event of the given counter is held back and let through at the clk
+  // edge offset cycles from E - 1, the first edge whose events the CLEAR at
+  // E keeps. The edges are predicted from the reg_clk edge that raises the
+  // request; the model takes the edges that the monitors log.
+  logic [159:0] placed_offers [$];
+  int placed_rounds = 0;
+  int placed_on_edge = 0;
+
+  task automatic clear_placed(input int counter, input int offset);
+    logic [31:0] result;
+    bit done;
+    bit found;
+    int waited;
+    int held;
+    real start;
+    longint handshake;
+    wait_quiet(100000);
+    held = 0;
+    case (counter)
+      CHUNK_EVENT: begin
+        push_lone(32, 1'b1, 0);
+        held = 1;
+      end
+      SPLIT_EVENT: begin
+        push_lone(MAX_CHUNK + 16, 1'b1, 0);
+        held = 2;
+      end
+      WORD_EVENT: begin
+        sk_pulse_edge = -1;
+        sk_ready_mode = 3;
+        push_lone(8, 1'b1, 0);
+      end
+      default: begin
+        rec_pulse_edge = -1;
+        rec_ready_mode = 3;
+        push_lone(8, 1'b0, 0);
+      end
+    endcase
+    for (int i = 0; i < held; i++) begin
+      placed_offers.push_front(offers.pop_back());
+    end
+    // wait until only the event is left
+    waited = 0;
+    forever begin
+      @(posedge clk);
+      if (held > 0 && ingest_empty()) begin
+        ingest_release_edge = cycle + 1000000;
+        while (placed_offers.size() > 0) begin
+          offers.push_back(placed_offers.pop_front());
+        end
+        break;
       end
-      if (chunk_last_time[id] >= acknowledged) begin
-        low++;
+      if (counter == WORD_EVENT && sk_valid === 1'b1) begin
+        break;
+      end
+      if (counter == PAIR_EVENT && rec_tvalid === 1'b1 && rec_tlast === 1'b1) begin
+        break;
+      end
+      waited++;
+      if (waited > 20000) begin
+        report_error($sformatf("CLEAR with %s: the event never came", round_name(counter, offset)));
+        break;
       end
     end
-    reg_read(REG_CHUNKS, value);
-    count_check();
-    if (value < low || value > high) begin
-      report_error($sformatf("CHUNKS %0d after CLEAR under traffic, expected %0d to %0d", value, low, high));
+    wait_cycles(8);
+    @(posedge reg_clk);
+    start = $realtime;
+    fork
+      reg_access(1'b1, REG_CLEAR, 32'h1, result, done);
+      begin
+        @(posedge clk);
+        handshake = cycle + longint'($floor((start + REG_PERIOD_NS - $realtime) / period_ns)) + 2 + offset;
+        ingest_release_edge = handshake;
+        sk_pulse_edge = handshake;
+        rec_pulse_edge = handshake;
+      end
+    join
+    if (!done) begin
+      report_error("CLEAR with a placed event did not complete");
     end
-    chunks_counted = int'(value);
-    low = 0;
-    high = 0;
-    foreach (word_taken_ns[i]) begin
-      if (word_taken_ns[i] > requested) begin
-        high++;
+    found = 1'b0;
+    foreach (counter_events[i]) begin
+      if (counter_events[i].counter == counter && counter_events[i].cycle == handshake) begin
+        found = 1'b1;
       end
-      if (word_taken_ns[i] >= acknowledged) begin
-        low++;
+    end
+    placed_rounds++;
+    if (found) begin
+      placed_on_edge++;
+    end
+    ingest_release_edge = 0;
+    sk_ready_mode = 0;
+    rec_ready_mode = 0;
+    wait_quiet(100000);
+    check_cleared_counters();
+  endtask
+
+  // a round whose CLEAR was accepted within 10 ps of a clk edge is run again
+  int clear_rounds = 0;
+  int clear_undecided = 0;
+
+  string counter_names [4] = '{"CHUNKS", "SPLITS", "SUBCHUNKS", "PAIRS"};
+
+  function automatic string round_name(input int counter, input int offset);
+    if (counter < 0) begin
+      return $sformatf("free traffic at step %0d", offset);
+    end
+    return $sformatf("a %s handshake %0d cycles from E - 1", counter_names[counter], offset);
+  endfunction
+
+  task automatic clear_round(input int counter, input int offset);
+    for (int attempt = 0; attempt < 4; attempt++) begin
+      if (counter < 0) begin
+        clear_under_traffic(offset);
+      end else begin
+        clear_placed(counter, offset);
       end
+      clear_rounds++;
+      if (clear_decided) begin
+        return;
+      end
+      clear_undecided++;
+      @(posedge reg_clk);
+    end
+    report_error($sformatf("CLEAR with %s: no round had its clk edge decided", round_name(counter, offset)));
+  endtask
+
+  // The CLEAR moves one clk cycle a round against free traffic, then
+  // against one placed event of each counter, from E - 3 to E + 1.
+  task automatic clear_sweep();
+    string missing;
+    for (int counter = 0; counter < 4; counter++) begin
+      clear_met[counter] = 0;
     end
-    reg_read(REG_SUBCHUNKS, value);
+    for (int step = 0; step < 6; step++) begin
+      clear_round(-1, step);
+    end
+    for (int counter = 0; counter < 4; counter++) begin
+      for (int offset = -2; offset <= 2; offset++) begin
+        clear_round(counter, offset);
+      end
+    end
+    $display("clear sweep: CHUNKS %0d SPLITS %0d SUBCHUNKS %0d PAIRS %0d rounds %0d undecided %0d placed %0d of %0d on their edge",
+             clear_met[CHUNK_EVENT], clear_met[SPLIT_EVENT], clear_met[WORD_EVENT], clear_met[PAIR_EVENT],
+             clear_rounds, clear_undecided, placed_on_edge, placed_rounds);
     count_check();
-    if (value < low || value > high) begin
-      report_error($sformatf("SUBCHUNKS %0d after CLEAR under traffic, expected %0d to %0d", value, low, high));
+    missing = "";
+    for (int counter = 0; counter < 4; counter++) begin
+      if (clear_met[counter] == 0) begin
+        missing = {missing, " ", counter_names[counter]};
+      end
+    end
+    if (missing != "") begin
+      report_error({"clear sweep: no event counted at the CLEAR's own edge for", missing});
     end
-    words_counted = int'(value);
-    check_counters();
   endtask
 
   // The request comes back at every cycle of the wake sequence. Before
