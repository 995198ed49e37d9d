module bioko_chunker
  import bioko_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       grp_valid,
  input  logic [8*LANES-1:0]         grp_data,
  input  logic [LANE_COUNT_BITS-1:0] grp_count,
  input  logic                       grp_first,
  input  logic                       grp_last,
  input  logic                       grp_target,
  input  logic                       grp_side,
  input  logic                       grp_buffered,
  input  logic                       grp_pair_ok,
  input  logic [31:0]                grp_cut_mask,
  output logic                       chk_issue,
  output logic                       chk_hash_valid,
  output logic [32*LANES-1:0]        chk_hash,
  output logic                       chk_cut_valid,
  output logic [LANES-1:0]           chk_mask_a,
  output logic [LANES-1:0]           chk_mask_rest,
  output logic                       chk_fresh,
  output logic                       chk_close,
  output logic                       chk_second,
  output logic [12:0]                chk_a_offset,
  output logic [10:0]                chk_a_length,
  output logic [5:0]                 chk_a_index,
  output logic                       chk_a_last,
  output logic [12:0]                chk_b_offset,
  output logic [LANE_COUNT_BITS-1:0] chk_b_length,
  output logic                       chk_target,
  output logic                       chk_side,
  output logic                       chk_buffered,
  output logic                       chk_pair_ok
);

  // window doublings after the first pairing: 2, 4, 8 .. up to LANES
  localparam int PREFIX_LEVELS = $clog2(LANES) - 1;

  typedef logic [LANES-1:0][31:0] lane_words_t;

  // 4:2 compressor, two full-adder rows, modulo 2^32
  function automatic logic [63:0] compress(input logic [31:0] a, input logic [31:0] b,
                                           input logic [31:0] c, input logic [31:0] d);
    logic [31:0] sum1;
    logic [31:0] carry1;
    logic [31:0] sum2;
    logic [31:0] carry2;
    sum1 = a ^ b ^ c;
    carry1 = ((a & b) | (a & c) | (b & c)) << 1;
    sum2 = sum1 ^ carry1 ^ d;
    carry2 = ((sum1 & carry1) | (sum1 & d) | (carry1 & d)) << 1;
    return {carry2, sum2};
  endfunction

  // stage 1: gear look-up of the offered group

  lane_words_t gear_value;
  logic [LANES-1:0] count_hot;
  logic [LANES-1:0] lane_valid;

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      gear_value[i] = bioko_gear_pkg::gear(grp_data[8*i +: 8]);
      count_hot[i] = (grp_count == LANE_COUNT_BITS'(i + 1));
      lane_valid[i] = (grp_count > LANE_COUNT_BITS'(i));
    end
  end

  logic                       s1_valid;
  lane_words_t                s1_gear;
  logic [LANES-1:0]           s1_count_hot;
  logic [LANES-1:0]           s1_lane_valid;
  logic [LANE_COUNT_BITS-1:0] s1_count;
  logic                       s1_first;
  logic                       s1_last;
  logic [3:0]                 s1_tags;
  logic [31:0]                s1_mask;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= grp_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (grp_valid) begin
      s1_gear <= gear_value;
      s1_count_hot <= count_hot;
      s1_lane_valid <= lane_valid;
      s1_count <= grp_count;
      s1_first <= grp_first;
      s1_last <= grp_last;
      s1_tags <= {grp_target, grp_side, grp_buffered, grp_pair_ok};
      s1_mask <= grp_first ? grp_cut_mask : s1_mask;
    end
  end

  // stage 2: prefix sums of the shifted gear values, carry-save
  // level n leaves in lane i the sum of G[k] << (i - k) over the 4 << n lanes up to i

  lane_words_t pair_sum;
  lane_words_t pair_carry;

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      pair_sum[i] = s1_gear[i];
      pair_carry[i] = (i == 0) ? '0 : s1_gear[(i+LANES-1)%LANES] << 1;
    end
  end

  for (genvar level = 0; level < PREFIX_LEVELS; level++) begin : g_prefix
    localparam int SPAN = 2 << level;
    lane_words_t in_sum;
    lane_words_t in_carry;
    lane_words_t out_sum;
    lane_words_t out_carry;
    if (level == 0) begin : g_from_pairs
      assign in_sum = pair_sum;
      assign in_carry = pair_carry;
    end else begin : g_from_level
      assign in_sum = g_prefix[level-1].out_sum;
      assign in_carry = g_prefix[level-1].out_carry;
    end
    for (genvar i = 0; i < LANES; i++) begin : g_lane
      if (i >= SPAN) begin : g_add
        assign {out_carry[i], out_sum[i]} =
          compress(in_sum[i], in_carry[i], in_sum[i-SPAN] << SPAN, in_carry[i-SPAN] << SPAN);
      end else begin : g_keep
        assign out_sum[i] = in_sum[i];
        assign out_carry[i] = in_carry[i];
      end
    end
  end

  lane_words_t prefix_sum;
  lane_words_t prefix_carry;

  assign prefix_sum = g_prefix[PREFIX_LEVELS-1].out_sum;
  assign prefix_carry = g_prefix[PREFIX_LEVELS-1].out_carry;

  // the group's total, at the last valid lane
  logic [31:0] total_sum;
  logic [31:0] total_carry;

  always_comb begin
    total_sum = '0;
    total_carry = '0;
    for (int i = 0; i < LANES; i++) begin
      total_sum = total_sum | (s1_count_hot[i] ? prefix_sum[i] : '0);
      total_carry = total_carry | (s1_count_hot[i] ? prefix_carry[i] : '0);
    end
  end

  logic                       s2_valid;
  lane_words_t                s2_sum;
  lane_words_t                s2_carry;
  logic [31:0]                s2_total_sum;
  logic [31:0]                s2_total_carry;
  logic [LANES-1:0]           s2_count_hot;
  logic [LANES-1:0]           s2_lane_valid;
  logic [LANE_COUNT_BITS-1:0] s2_count;
  logic                       s2_first;
  logic                       s2_last;
  logic [3:0]                 s2_tags;
  logic [31:0]                s2_mask;
  logic [12:0]                s2_offset;
  logic [12:0]                next_offset_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (s1_valid) begin
      s2_sum <= prefix_sum;
      s2_carry <= prefix_carry;
      s2_total_sum <= total_sum;
      s2_total_carry <= total_carry;
      s2_count_hot <= s1_count_hot;
      s2_lane_valid <= s1_lane_valid;
      s2_count <= s1_count;
      s2_first <= s1_first;
      s2_last <= s1_last;
      s2_tags <= s1_tags;
      s2_mask <= s1_mask;
      s2_offset <= s1_first ? '0 : next_offset_q;
      next_offset_q <= (s1_first ? '0 : next_offset_q) + 13'(s1_count);
    end
  end

  // stage 3: running hash and the hash after every lane
  // the running hash stays in carry-save form, so its one-cycle loop is a
  // shift and a 4:2 row with no carry propagation; it is cleared after a
  // chunk's last group and after reset, so that a first group finds it zero
  // with no select in front of the lane adders

  logic [31:0] hash_sum_q;
  logic [31:0] hash_carry_q;
  logic [31:0] prior_sum;
  logic [31:0] prior_carry;
  logic [31:0] shifted_sum;
  logic [31:0] shifted_carry;
  logic [31:0] next_hash_sum;
  logic [31:0] next_hash_carry;
  lane_words_t lane_hash;

  assign prior_sum = hash_sum_q;
  assign prior_carry = hash_carry_q;

  always_comb begin
    shifted_sum = '0;
    shifted_carry = '0;
    for (int i = 0; i < LANES; i++) begin
      shifted_sum = shifted_sum | (s2_count_hot[i] ? prior_sum << (i + 1) : '0);
      shifted_carry = shifted_carry | (s2_count_hot[i] ? prior_carry << (i + 1) : '0);
    end
  end

  assign {next_hash_carry, next_hash_sum} =
    compress(shifted_sum, shifted_carry, s2_total_sum, s2_total_carry);

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      logic [63:0] lane_pair;
      lane_pair = compress(prior_sum << (i + 1), prior_carry << (i + 1), s2_sum[i], s2_carry[i]);
      lane_hash[i] = lane_pair[63:32] + lane_pair[31:0];
    end
  end

  // the offset after each lane is added here, in low bits with a carry into
  // the upper part, so that the cut loop of stage 4 only selects it
  localparam int OFFSET_SPLIT = LANE_COUNT_BITS;

  typedef logic [OFFSET_SPLIT:0] offset_low_t;

  logic                       s3_valid;
  lane_words_t                s3_hash;
  logic [LANES-1:0]           s3_count_hot;
  logic [LANES-1:0]           s3_lane_valid;
  logic [LANE_COUNT_BITS-1:0] s3_count;
  logic                       s3_first;
  logic                       s3_last;
  logic [3:0]                 s3_tags;
  logic [31:0]                s3_mask;
  logic [12:0]                s3_offset;
  logic [12:OFFSET_SPLIT]     s3_offset_up;
  offset_low_t [LANES-1:0]    s3_end_low;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s3_valid <= 1'b0;
    end else begin
      s3_valid <= s2_valid;
    end
  end

  // no chunk open at the running hash
  logic hash_idle_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hash_idle_q <= 1'b1;
    end else if (s2_valid) begin
      hash_idle_q <= s2_last;
    end
  end

  always_ff @(posedge clk) begin
    if (s2_valid) begin
      hash_sum_q <= s2_last ? '0 : next_hash_sum;
      hash_carry_q <= s2_last ? '0 : next_hash_carry;
    end else if (hash_idle_q) begin
      hash_sum_q <= '0;
      hash_carry_q <= '0;
    end
  end

  always_ff @(posedge clk) begin
    if (s2_valid) begin
      s3_hash <= lane_hash;
      s3_count_hot <= s2_count_hot;
      s3_lane_valid <= s2_lane_valid;
      s3_count <= s2_count;
      s3_first <= s2_first;
      s3_last <= s2_last;
      s3_tags <= s2_tags;
      s3_mask <= s2_mask;
      s3_offset <= s2_offset;
      s3_offset_up <= s2_offset[12:OFFSET_SPLIT] + 1'b1;
      for (int i = 0; i < LANES; i++) begin
        s3_end_low[i] <= {1'b0, s2_offset[OFFSET_SPLIT-1:0]} + (OFFSET_SPLIT+1)'(i + 1);
      end
    end
  end

  assign chk_issue = s1_valid;
  assign chk_hash_valid = s3_valid;
  assign chk_hash = s3_hash;

  // stage 4: cut test per lane, first cut lane, sub-chunk bookkeeping
  // the loop through the previous group's cut is kept to the hash test, a
  // priority pick and a register: the length tests per lane are flags set by
  // the group before, and every result is formed per lane ahead of the pick

  localparam int PICK_LEVELS = $clog2(LANES);
  localparam int PICK_WIDTH = 1 << PICK_LEVELS;

  typedef struct packed {
    offset_low_t                offset_b;
    logic [10:0]                length_a;
    logic [LANE_COUNT_BITS-1:0] length_b;
  } lane_result_t;

  logic [10:0]      length_q;
  logic [LANES-1:0] long_q;
  logic [LANES-1:0] limit_q;
  logic [12:0]      start_offset_q;
  logic [5:0]       index_q;

  logic [10:0] length_now;
  logic [12:0] start_offset;
  logic [5:0]  index_now;

  // a chunk's first group continues no sub-chunk, so it cuts only at its end
  assign length_now = s3_first ? '0 : length_q;
  assign start_offset = s3_first ? '0 : start_offset_q;
  assign index_now = s3_first ? '0 : index_q;

  // candidates as if the sub-chunk continues
  logic [LANES-1:0] candidate;
  lane_result_t [LANES-1:0] lane_result;

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      logic masked_zero;
      masked_zero = ~|(s3_hash[i] & s3_mask);
      candidate[i] = s3_lane_valid[i] & ((long_q[i] & masked_zero) | limit_q[i]);
      lane_result[i].offset_b = s3_end_low[i];
      lane_result[i].length_a = length_q + 11'(i + 1);
      lane_result[i].length_b = s3_count - LANE_COUNT_BITS'(i + 1);
    end
  end

  // priority pick of the first candidate, a tree of two-way selects
  for (genvar level = 0; level <= PICK_LEVELS; level++) begin : g_pick
    localparam int NODES = PICK_WIDTH >> level;
    logic [NODES-1:0] any;
    lane_result_t [NODES-1:0] result;
    if (level == 0) begin : g_leaf
      for (genvar i = 0; i < NODES; i++) begin : g_lane
        if (i < LANES) begin : g_used
          assign any[i] = candidate[i];
          assign result[i] = lane_result[i];
        end else begin : g_pad
          assign any[i] = 1'b0;
          assign result[i] = '0;
        end
      end
    end else begin : g_node
      for (genvar i = 0; i < NODES; i++) begin : g_pair
        assign any[i] = g_pick[level-1].any[2*i] | g_pick[level-1].any[2*i+1];
        assign result[i] = g_pick[level-1].any[2*i] ? g_pick[level-1].result[2*i] : g_pick[level-1].result[2*i+1];
      end
    end
  end

  logic cut_any;
  lane_result_t first_result;
  logic [12:0] offset_b;

  assign cut_any = !s3_first && g_pick[PICK_LEVELS].any[0];
  assign first_result = g_pick[PICK_LEVELS].result[0];
  assign offset_b[12:OFFSET_SPLIT] = first_result.offset_b[OFFSET_SPLIT] ? s3_offset_up : s3_offset[12:OFFSET_SPLIT];
  assign offset_b[OFFSET_SPLIT-1:0] = first_result.offset_b[OFFSET_SPLIT-1:0];

  logic [LANES-1:0] cut_before;

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      cut_before[i] = 1'b0;
      for (int j = 0; j < i; j++) begin
        cut_before[i] = cut_before[i] | candidate[j];
      end
      cut_before[i] = cut_before[i] & !s3_first;
    end
  end

  // the group without a cut
  logic [10:0] length_on;
  logic [12:0] offset_end;

  assign length_on = length_now + 11'(s3_count);
  assign offset_end = s3_offset + 13'(s3_count);

  // length tests of the next group, as tests of length_q a group's count
  // further on, so that no add comes before the compare
  logic [2*LANES-1:0] long_reach;
  logic [2*LANES-1:0] limit_reach;
  logic [LANES-1:0]   long_on;
  logic [LANES-1:0]   limit_on;

  always_comb begin
    for (int m = 0; m < 2 * LANES; m++) begin
      long_reach[m] = (length_q >= 11'(MIN_SUBCHUNK - 1 - m));
      limit_reach[m] = (length_q == 11'(MAX_SUBCHUNK - 1 - m));
    end
    for (int i = 0; i < LANES; i++) begin
      long_on[i] = 1'b0;
      limit_on[i] = 1'b0;
      for (int c = 1; c <= LANES; c++) begin
        long_on[i] = long_on[i] | (s3_count_hot[c-1] & long_reach[i+c]);
        limit_on[i] = limit_on[i] | (s3_count_hot[c-1] & limit_reach[i+c]);
      end
    end
  end

  logic close;
  logic second;
  logic [10:0] length_next;

  assign close = cut_any | s3_last;
  assign second = s3_last & |(s3_lane_valid & cut_before);
  assign length_next = cut_any ? 11'(first_result.length_b) : length_on;

  always_ff @(posedge clk) begin
    if (s3_valid) begin
      length_q <= length_next;
      start_offset_q <= cut_any ? offset_b : start_offset;
      index_q <= close ? index_now + 6'd1 : index_now;
      long_q <= (cut_any || s3_first) ? '0 : long_on;
      limit_q <= (cut_any || s3_first) ? '0 : limit_on;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      chk_cut_valid <= 1'b0;
    end else begin
      chk_cut_valid <= s3_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (s3_valid) begin
      chk_mask_a <= s3_lane_valid & ~cut_before;
      chk_mask_rest <= s3_lane_valid & cut_before;
      chk_fresh <= (length_now == '0);
      chk_close <= close;
      chk_second <= second;
      chk_a_offset <= start_offset;
      chk_a_length <= cut_any ? first_result.length_a : length_on;
      chk_a_index <= index_now;
      chk_a_last <= s3_last & ~second;
      chk_b_offset <= cut_any ? offset_b : offset_end;
      chk_b_length <= cut_any ? first_result.length_b : '0;
      {chk_target, chk_side, chk_buffered, chk_pair_ok} <= s3_tags;
    end
  end

  // input rules from ingest: chunks open with grp_first and stay within 8,192 bytes

  logic chunk_open_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      chunk_open_q <= 1'b0;
    end else if (grp_valid) begin
      chunk_open_q <= !grp_last;
    end
  end

  // disable iff is asynchronous, so the warning about a synchronous use of rst_n does not apply
  /* verilator lint_off SYNCASYNCNET */
  assert property (@(posedge clk) disable iff (!rst_n) grp_valid |-> (grp_first == !chunk_open_q));
  assert property (@(posedge clk) disable iff (!rst_n)
    grp_valid |-> (grp_count != '0) && (grp_count <= LANE_COUNT_BITS'(LANES)));
  assert property (@(posedge clk) disable iff (!rst_n)
    s3_valid |-> 14'(s3_offset) + 14'(s3_count) <= 14'(MAX_CHUNK));
  assert property (@(posedge clk) disable iff (!rst_n)
    s2_valid && s2_first |-> hash_idle_q && (hash_sum_q == '0) && (hash_carry_q == '0));

  // a sub-chunk that starts in a group cannot reach a cut in the next, so the
  // length flags are cleared there
  assert property (@(posedge clk) disable iff (!rst_n)
    s3_valid && (cut_any || s3_first) |-> length_next < 11'(MIN_SUBCHUNK - LANES));
  /* verilator lint_on SYNCASYNCNET */

endmodule
