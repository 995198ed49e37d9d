module bioko_sketch
  import bioko_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       chk_issue,
  input  logic                       chk_hash_valid,
  input  logic [32*LANES-1:0]        chk_hash,
  input  logic                       chk_cut_valid,
  input  logic [LANES-1:0]           chk_mask_a,
  input  logic [LANES-1:0]           chk_mask_rest,
  input  logic                       chk_fresh,
  input  logic                       chk_close,
  input  logic                       chk_second,
  input  logic [12:0]                chk_a_offset,
  input  logic [10:0]                chk_a_length,
  input  logic [5:0]                 chk_a_index,
  input  logic                       chk_a_last,
  input  logic [12:0]                chk_b_offset,
  input  logic [LANE_COUNT_BITS-1:0] chk_b_length,
  input  logic                       chk_target,
  input  logic                       chk_side,
  input  logic                       chk_buffered,
  input  logic                       chk_pair_ok,
  output logic                       grp_ready,
  output logic                       grp_ready_next,
  output logic                       res_valid,
  output logic [15:0]                res_sf0,
  output logic [15:0]                res_sf1,
  output logic [12:0]                res_offset,
  output logic [10:0]                res_length,
  output logic [5:0]                 res_index,
  output logic                       res_last,
  output logic                       res_target,
  output logic                       res_side,
  output logic                       res_buffered,
  output logic                       res_pair_ok,
  output logic [63:0]                sk_data,
  output logic                       sk_valid,
  input  logic                       sk_ready,
  output logic                       ev_subchunk
);

  localparam int FEATURES = 8;
  localparam int BLOCKS = (LANES + 3) / 4;
  localparam int QUEUE_DEPTH = 16;
  // result slots behind the pipeline: the sk_data register and the queue
  localparam int CAPACITY = QUEUE_DEPTH + 1;

  typedef logic [LANES-1:0][31:0] lane_words_t;

  function automatic logic [31:0] transform(input logic [31:0] hash, input int feature);
    return ((hash << (4 * feature)) | (hash >> (32 - 4 * feature))) ^ bioko_gear_pkg::feature_key(feature);
  endfunction

  function automatic int pair_index(input int first, input int second, input int size);
    return first * size - first * (first + 1) / 2 + second - first - 1;
  endfunction

  function automatic logic [15:0] fold(input logic [31:0] value);
    return value[31:16] ^ value[15:0];
  endfunction

  // stage 4: lane hashes and the order of every lane pair within a block

  lane_words_t s4_hash;

  always_ff @(posedge clk) begin
    if (chk_hash_valid) begin
      s4_hash <= chk_hash;
    end
  end

  // stage 5: segmented maxima of each block, one for the lanes up to the
  // first cut (a) and one for the lanes after it (rest)

  logic [31:0] partial_a_q [FEATURES][BLOCKS];
  logic [31:0] partial_rest_q [FEATURES][BLOCKS];

  for (genvar k = 0; k < FEATURES; k++) begin : g_feature
    for (genvar b = 0; b < BLOCKS; b++) begin : g_block
      localparam int SIZE = LANES / BLOCKS + ((b < LANES % BLOCKS) ? 1 : 0);
      localparam int BASE = b * (LANES / BLOCKS) + ((b < LANES % BLOCKS) ? b : LANES % BLOCKS);
      localparam int PAIRS = SIZE * (SIZE - 1) / 2;

      logic [PAIRS-1:0] order;
      logic [PAIRS-1:0] order_q;

      always_comb begin
        for (int i = 0; i < SIZE; i++) begin
          for (int j = i + 1; j < SIZE; j++) begin
            order[pair_index(i, j, SIZE)] =
              transform(chk_hash[32*(BASE+i) +: 32], k) >= transform(chk_hash[32*(BASE+j) +: 32], k);
          end
        end
      end

      always_ff @(posedge clk) begin
        if (chk_hash_valid) begin
          order_q <= order;
        end
      end

      logic [SIZE-1:0] pick_a;
      logic [SIZE-1:0] pick_rest;
      logic [31:0]     max_a;
      logic [31:0]     max_rest;

      // a lane is picked when it is in the segment and beats every other lane
      // there; ties go to the lower lane
      always_comb begin
        for (int i = 0; i < SIZE; i++) begin
          pick_a[i] = chk_mask_a[BASE+i];
          pick_rest[i] = chk_mask_rest[BASE+i];
          for (int j = 0; j < SIZE; j++) begin
            if (j < i) begin
              pick_a[i] = pick_a[i] & (~chk_mask_a[BASE+j] | ~order_q[pair_index(j, i, SIZE)]);
              pick_rest[i] = pick_rest[i] & (~chk_mask_rest[BASE+j] | ~order_q[pair_index(j, i, SIZE)]);
            end else if (j > i) begin
              pick_a[i] = pick_a[i] & (~chk_mask_a[BASE+j] | order_q[pair_index(i, j, SIZE)]);
              pick_rest[i] = pick_rest[i] & (~chk_mask_rest[BASE+j] | order_q[pair_index(i, j, SIZE)]);
            end
          end
        end
        max_a = '0;
        max_rest = '0;
        for (int i = 0; i < SIZE; i++) begin
          max_a = max_a | (pick_a[i] ? transform(s4_hash[BASE+i], k) : '0);
          max_rest = max_rest | (pick_rest[i] ? transform(s4_hash[BASE+i], k) : '0);
        end
      end

      always_ff @(posedge clk) begin
        if (chk_cut_valid) begin
          partial_a_q[k][b] <= max_a;
          partial_rest_q[k][b] <= max_rest;
        end
      end
    end
  end

  logic                       s5_valid;
  logic                       s5_fresh;
  logic                       s5_close;
  logic                       s5_second;
  logic [12:0]                s5_a_offset;
  logic [10:0]                s5_a_length;
  logic [5:0]                 s5_a_index;
  logic                       s5_a_last;
  logic [12:0]                s5_b_offset;
  logic [LANE_COUNT_BITS-1:0] s5_b_length;
  logic [3:0]                 s5_tags;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s5_valid <= 1'b0;
    end else begin
      s5_valid <= chk_cut_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (chk_cut_valid) begin
      s5_fresh <= chk_fresh;
      s5_close <= chk_close;
      s5_second <= chk_second;
      s5_a_offset <= chk_a_offset;
      s5_a_length <= chk_a_length;
      s5_a_index <= chk_a_index;
      s5_a_last <= chk_a_last;
      s5_b_offset <= chk_b_offset;
      s5_b_length <= chk_b_length;
      s5_tags <= {chk_target, chk_side, chk_buffered, chk_pair_ok};
    end
  end

  // stage 6: running maxima of the open sub-chunk and close
  // a value of zero never wins over a real one, so it stands for an empty segment

  logic [31:0] feature_a_q [FEATURES];
  logic [31:0] feature_b_q [FEATURES];

  for (genvar k = 0; k < FEATURES; k++) begin : g_close
    logic [31:0]               running_q;
    logic [32*(BLOCKS+1)-1:0]  values_a;
    logic [32*BLOCKS-1:0]      values_rest;
    logic [31:0]               total_a;
    logic [31:0]               total_rest;

    always_comb begin
      values_a[31:0] = s5_fresh ? '0 : running_q;
      for (int b = 0; b < BLOCKS; b++) begin
        values_a[32*(b+1) +: 32] = partial_a_q[k][b];
        values_rest[32*b +: 32] = partial_rest_q[k][b];
      end
    end

    bioko_sketch_max #(
      .COUNT(BLOCKS + 1)
    ) u_max_a (
      .values (values_a),
      .maximum(total_a)
    );

    bioko_sketch_max #(
      .COUNT(BLOCKS)
    ) u_max_rest (
      .values (values_rest),
      .maximum(total_rest)
    );

    always_ff @(posedge clk) begin
      if (s5_valid) begin
        running_q <= s5_close ? total_rest : total_a;
        feature_a_q[k] <= total_a;
        feature_b_q[k] <= total_rest;
      end
    end
  end

  logic                       s6_valid;
  logic                       s6_close;
  logic                       s6_second;
  logic [12:0]                s6_a_offset;
  logic [10:0]                s6_a_length;
  logic [5:0]                 s6_a_index;
  logic                       s6_a_last;
  logic [12:0]                s6_b_offset;
  logic [LANE_COUNT_BITS-1:0] s6_b_length;
  logic [3:0]                 s6_tags;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s6_valid <= 1'b0;
    end else begin
      s6_valid <= s5_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (s5_valid) begin
      s6_close <= s5_close;
      s6_second <= s5_second;
      s6_a_offset <= s5_a_offset;
      s6_a_length <= s5_a_length;
      s6_a_index <= s5_a_index;
      s6_a_last <= s5_a_last;
      s6_b_offset <= s5_b_offset;
      s6_b_length <= s5_b_length;
      s6_tags <= s5_tags;
    end
  end

  // stage 7: fold, and one result a cycle to the index unit and the queue
  // a result entry is the sketch word with side, buffered and pair_ok above it

  logic [15:0] sf0_a;
  logic [15:0] sf1_a;
  logic [15:0] sf0_b;
  logic [15:0] sf1_b;
  logic [66:0] entry_a;
  logic [66:0] entry_b;

  assign sf0_a = fold(feature_a_q[0] ^ feature_a_q[1] ^ feature_a_q[2] ^ feature_a_q[3]);
  assign sf1_a = fold(feature_a_q[4] ^ feature_a_q[5] ^ feature_a_q[6] ^ feature_a_q[7]);
  assign sf0_b = fold(feature_b_q[0] ^ feature_b_q[1] ^ feature_b_q[2] ^ feature_b_q[3]);
  assign sf1_b = fold(feature_b_q[4] ^ feature_b_q[5] ^ feature_b_q[6] ^ feature_b_q[7]);

  assign entry_a = {s6_tags[2:0], s6_a_index, s6_a_last, !s6_tags[3], s6_a_length, s6_a_offset,
                    sf1_a, sf0_a};
  assign entry_b = {s6_tags[2:0], s6_a_index + 6'd1, 1'b1, !s6_tags[3], 11'(s6_b_length),
                    s6_b_offset, sf1_b, sf0_b};

  logic        result_a;
  logic        result_b;
  logic        hold_valid;
  logic [66:0] hold_entry;
  logic        emit_valid;
  logic [66:0] emit_entry;

  assign result_a = s6_valid & s6_close;
  assign result_b = s6_valid & s6_second;
  assign emit_valid = hold_valid | result_a;
  assign emit_entry = hold_valid ? hold_entry : entry_a;

  // the held result goes first; a cut of at least 128 bytes lies between two
  // groups with two results, so the hold is free again before it is needed
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_valid <= 1'b0;
    end else begin
      hold_valid <= hold_valid ? result_a : result_a & result_b;
    end
  end

  always_ff @(posedge clk) begin
    if (result_a) begin
      hold_entry <= hold_valid ? entry_a : entry_b;
    end
  end

  logic [66:0] res_entry;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      res_valid <= 1'b0;
    end else begin
      res_valid <= emit_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (emit_valid) begin
      res_entry <= emit_entry;
    end
  end

  assign res_sf0 = res_entry[15:0];
  assign res_sf1 = res_entry[31:16];
  assign res_offset = res_entry[44:32];
  assign res_length = res_entry[55:45];
  assign res_target = !res_entry[56];
  assign res_last = res_entry[57];
  assign res_index = res_entry[63:58];
  assign {res_side, res_buffered, res_pair_ok} = res_entry[66:64];

  // sketch port

  logic taken;
  logic backlog;
  logic backlog_if_ready;
  logic backlog_if_stalled;

  bioko_sketch_queue #(
    .DEPTH(QUEUE_DEPTH)
  ) u_queue (
    .clk               (clk),
    .rst_n             (rst_n),
    .push_valid        (emit_valid),
    .push_word         (emit_entry[63:0]),
    .sk_data           (sk_data),
    .sk_valid          (sk_valid),
    .sk_ready          (sk_ready),
    .taken             (taken),
    .backlog           (backlog),
    .backlog_if_ready  (backlog_if_ready),
    .backlog_if_stalled(backlog_if_stalled)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ev_subchunk <= 1'b0;
    end else begin
      ev_subchunk <= taken;
    end
  end

  // credits: two result slots for every group from its issue until its cut
  // stage, then one for each real result until it leaves the sketch port.
  // grp_ready covers a group that may be offered in this cycle, which is not
  // seen yet, and one in the next. It also stays low while the queue holds a
  // backlog from a stall, so that a group accepted with sk_ready high is never
  // queued behind older words. Ingest holds in_tready to grp_ready_next.

  logic [5:0] reserved_q;
  logic [5:0] reserved_stalled;
  logic [5:0] reserved_ready;
  logic [5:0] released;
  logic [5:0] ahead;
  logic       ready_if_stalled;
  logic       ready_if_ready;

  // sk_ready arrives late, so both outcomes are formed and it selects one
  assign released = chk_cut_valid ? 6'd2 - 6'(chk_close) - 6'(chk_second) : 6'd0;
  assign reserved_stalled = reserved_q + (chk_issue ? 6'd2 : 6'd0) - released;
  assign reserved_ready = reserved_stalled - 6'(sk_valid);
  assign ahead = (grp_ready ? 6'd2 : 6'd0) + 6'd2;
  assign ready_if_stalled = (reserved_stalled + ahead <= 6'(CAPACITY)) && !backlog_if_stalled;
  assign ready_if_ready = (reserved_ready + ahead <= 6'(CAPACITY)) && !backlog_if_ready;
  assign grp_ready_next = sk_ready ? ready_if_ready : ready_if_stalled;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reserved_q <= '0;
      grp_ready <= 1'b0;
    end else begin
      reserved_q <= sk_ready ? reserved_ready : reserved_stalled;
      grp_ready <= grp_ready_next;
    end
  end

  // latency: a result waits at most one cycle in the hold, and with sk_ready
  // high for the last seven cycles (back to its group's issue) it goes straight
  // to the sk_data register, so no word waits in the queue

  logic [2:0] ready_run_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_run_q <= '0;
    end else if (!sk_ready) begin
      ready_run_q <= '0;
    end else if (ready_run_q != 3'd7) begin
      ready_run_q <= ready_run_q + 3'd1;
    end
  end

  // disable iff is asynchronous, so the warning about a synchronous use of rst_n does not apply
  /* verilator lint_off SYNCASYNCNET */
  assert property (@(posedge clk) disable iff (!rst_n) !(hold_valid && result_a && result_b));
  assert property (@(posedge clk) disable iff (!rst_n)
    (emit_valid && sk_ready && ready_run_q == 3'd7) |-> !backlog);
  assert property (@(posedge clk) disable iff (!rst_n) reserved_q <= 6'(CAPACITY));
  /* verilator lint_on SYNCASYNCNET */

endmodule
