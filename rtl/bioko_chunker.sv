module bioko_chunker
  import bioko_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic [31:0]                cfg_cut_mask,
  input  logic                       grp_valid,
  input  logic [8*LANES-1:0]         grp_data,
  input  logic [LANE_COUNT_BITS-1:0] grp_count,
  input  logic                       grp_first,
  input  logic                       grp_last,
  input  logic                       grp_target,
  input  logic                       grp_side,
  input  logic                       grp_buffered,
  input  logic                       grp_pair_ok,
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
      s1_mask <= cfg_cut_mask;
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
    end
  end

  // stage 3: running hash and the hash after every lane
  // the running hash stays in carry-save form, so its one-cycle loop is a
  // shift and a 4:2 row with no carry propagation

  logic [31:0] hash_sum_q;
  logic [31:0] hash_carry_q;
  logic [31:0] prior_sum;
  logic [31:0] prior_carry;
  logic [31:0] shifted_sum;
  logic [31:0] shifted_carry;
  logic [31:0] next_hash_sum;
  logic [31:0] next_hash_carry;
  lane_words_t lane_hash;

  assign prior_sum = s2_first ? '0 : hash_sum_q;
  assign prior_carry = s2_first ? '0 : hash_carry_q;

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

  logic                       s3_valid;
  lane_words_t                s3_hash;
  logic [LANES-1:0]           s3_count_hot;
  logic [LANES-1:0]           s3_lane_valid;
  logic [LANE_COUNT_BITS-1:0] s3_count;
  logic                       s3_first;
  logic                       s3_last;
  logic [3:0]                 s3_tags;
  logic [31:0]                s3_mask;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s3_valid <= 1'b0;
    end else begin
      s3_valid <= s2_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (s2_valid) begin
      hash_sum_q <= next_hash_sum;
      hash_carry_q <= next_hash_carry;
      s3_hash <= lane_hash;
      s3_count_hot <= s2_count_hot;
      s3_lane_valid <= s2_lane_valid;
      s3_count <= s2_count;
      s3_first <= s2_first;
      s3_last <= s2_last;
      s3_tags <= s2_tags;
      s3_mask <= s2_mask;
    end
  end

  assign chk_issue = s1_valid;
  assign chk_hash_valid = s3_valid;
  assign chk_hash = s3_hash;

  // stage 4: cut test per lane, first cut lane, sub-chunk bookkeeping

  logic [10:0] length_q;
  logic [12:0] group_offset_q;
  logic [12:0] start_offset_q;
  logic [5:0]  index_q;
  logic [31:0] mask_q;

  logic [10:0] length_now;
  logic [12:0] group_offset;
  logic [12:0] start_offset;
  logic [5:0]  index_now;
  logic [31:0] mask_now;

  assign length_now = s3_first ? '0 : length_q;
  assign group_offset = s3_first ? '0 : group_offset_q;
  assign start_offset = s3_first ? '0 : start_offset_q;
  assign index_now = s3_first ? '0 : index_q;
  assign mask_now = s3_first ? s3_mask : mask_q;

  logic [LANES-1:0] candidate;
  logic [LANES-1:0] cut_before;
  logic [LANES-1:0] first_cut;
  logic [LANES-1:0] end_a;
  logic             cut_any;

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      logic masked_zero;
      logic long_enough;
      logic at_limit;
      masked_zero = ~|(s3_hash[i] & mask_now);
      long_enough = (length_now >= 11'(MIN_SUBCHUNK - 1 - i));
      at_limit = (length_now == 11'(MAX_SUBCHUNK - 1 - i));
      candidate[i] = s3_lane_valid[i] & ((long_enough & masked_zero) | at_limit);
    end
  end

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      cut_before[i] = 1'b0;
      for (int j = 0; j < i; j++) begin
        cut_before[i] = cut_before[i] | candidate[j];
      end
    end
  end

  assign first_cut = candidate & ~cut_before;
  assign cut_any = |candidate;
  assign end_a = first_cut | (cut_any ? '0 : s3_count_hot);

  logic close;
  logic second;
  logic [10:0] length_a;
  logic [12:0] offset_b;
  logic [LANE_COUNT_BITS-1:0] length_b;

  assign close = cut_any | s3_last;
  assign second = cut_any & s3_last & ~|(first_cut & s3_count_hot);

  always_comb begin
    length_a = '0;
    offset_b = '0;
    length_b = '0;
    for (int i = 0; i < LANES; i++) begin
      length_a = length_a | (end_a[i] ? length_now + 11'(i + 1) : '0);
      offset_b = offset_b | (end_a[i] ? group_offset + 13'(i + 1) : '0);
      length_b = length_b | (end_a[i] ? s3_count - LANE_COUNT_BITS'(i + 1) : '0);
    end
  end

  always_ff @(posedge clk) begin
    if (s3_valid) begin
      length_q <= close ? 11'(length_b) : length_now + 11'(s3_count);
      group_offset_q <= group_offset + 13'(s3_count);
      start_offset_q <= close ? offset_b : start_offset;
      index_q <= close ? index_now + 6'd1 : index_now;
      mask_q <= mask_now;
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
      chk_a_length <= length_a;
      chk_a_index <= index_now;
      chk_a_last <= s3_last & ~second;
      chk_b_offset <= offset_b;
      chk_b_length <= length_b;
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
    s3_valid |-> 14'(group_offset) + 14'(s3_count) <= 14'(MAX_CHUNK));
  /* verilator lint_on SYNCASYNCNET */

endmodule
