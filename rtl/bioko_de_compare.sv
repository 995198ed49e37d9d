module bioko_de_compare (
  input  logic         clk,
  // the assertions' disable iff reads the reset; no flop uses it synchronously
  // verilator lint_off SYNCASYNCNET
  input  logic         rst_n,
  // verilator lint_on SYNCASYNCNET
  input  logic [13:0]  min_copy,

  input  logic         offer_valid,
  input  logic         offer_side,
  input  logic         offer_ref_present,
  input  logic [13:0]  offer_ref_len,
  input  logic [13:0]  offer_tgt_len,
  input  logic [15:0]  offer_seq,
  output logic         offer_take,

  input  logic [1:0]   head_valid,
  input  logic [25:0]  head_toff,
  input  logic [25:0]  head_roff,
  input  logic [1:0]   half_empty,
  output logic [1:0]   head_pop,

  output logic         read_valid,
  output logic         read_side,
  output logic [8:0]   read_ref_word,
  output logic [8:0]   read_tgt_word,
  input  logic [255:0] ref_window,
  input  logic [255:0] tgt_window,

  output logic         item_valid,
  output logic [1:0]   item_kind,
  output logic [45:0]  item_payload,
  input  logic         item_pop
);

  localparam int ITEM_DEPTH = 4;
  localparam logic [9:0] EFFORT_WINDOWS = 10'd768;
  localparam logic [1:0] ITEM_START = 2'd0;
  localparam logic [1:0] ITEM_COPY = 2'd1;
  localparam logic [1:0] ITEM_END = 2'd2;

  typedef enum logic [2:0] {
    IDLE,
    NEXT,
    BACK,
    FWD,
    SUM
  } state_t;

  state_t state;

  // pair context
  logic        cur_side;
  logic        ref_present;
  logic [13:0] ref_len;
  logic [13:0] tgt_len;
  logic [13:0] min_copy_eff;
  logic [13:0] end_offset;

  // pairing in extension
  logic [12:0] t_q;
  logic [12:0] r_q;
  logic [2:0]  setup;
  logic [13:0] back_room;
  logic [13:0] fwd_room_t;
  logic [13:0] fwd_room_r;
  logic [13:0] fwd_limit;
  logic        fwd_limit_le16;
  logic [13:0] remaining;
  logic        remaining_le16;
  logic [9:0]  windows;
  logic [13:0] back_len;
  logic [13:0] fwd_len;

  // copy decision
  logic        finish_pending;
  logic        keep_q;
  logic [14:0] need;
  logic [13:0] total_q;
  logic [13:0] new_end_q;
  logic [12:0] copy_t;
  logic [12:0] copy_r;

  // early end of a pairing that cannot reach MIN_COPY
  logic        last_run_valid;
  logic [13:0] run_target_step;
  logic [13:0] run_reference_step;
  logic        on_last_run;
  logic        reach_short;
  logic        skip_q;
  logic        short_q;
  logic        abandon;

  // window budget of a target
  logic [9:0]  effort_left;
  logic        effort_last;
  logic        effort_spent;
  logic        window_counted;
  logic        effort_out;

  // read pipeline: issue, macro, window register, count
  logic        issuing;
  logic [12:0] issue_t;
  logic [12:0] issue_r;
  logic        tag_macro;
  logic        tag_window;
  logic        tag_count;
  logic [15:0] equal_q;

  // item queue towards the emitter
  logic [47:0] items [ITEM_DEPTH];
  logic [1:0]  item_write_ptr;
  logic [1:0]  item_read_ptr;
  logic [2:0]  item_stored;
  logic        item_head_valid;
  logic [47:0] item_head;
  logic        item_load;
  logic [2:0]  item_count;
  logic        item_push;
  logic [1:0]  push_kind;
  logic [45:0] push_payload;

  // head of the active half
  logic        head_here;
  logic [12:0] head_t;
  logic [12:0] head_r;

  assign head_here = cur_side ? head_valid[1] : head_valid[0];
  assign head_t = cur_side ? head_toff[25:13] : head_toff[12:0];
  assign head_r = cur_side ? head_roff[25:13] : head_roff[12:0];

  // next pairing: finish the last copy, then drop or accept
  logic        finish_push;
  logic [13:0] end_next;
  logic        drop;
  logic        room_for_copy;
  logic        accept;
  logic        pop_head;
  logic        pair_done;
  logic        pair_start;

  assign finish_push = finish_pending && keep_q;
  assign end_next = finish_push ? new_end_q : end_offset;
  assign drop = !ref_present || ({1'b0, head_t} < end_next) || effort_spent;
  assign room_for_copy = finish_push ? (item_count < 3'(ITEM_DEPTH - 1)) : (item_count < 3'(ITEM_DEPTH));
  assign pop_head = (state == NEXT) && head_here && (drop || room_for_copy);
  assign accept = pop_head && !drop;
  assign pair_done = (state == NEXT) && !finish_push && half_empty[cur_side] && (item_count < 3'(ITEM_DEPTH));
  assign pair_start = (state == IDLE) && offer_valid && (item_count < 3'(ITEM_DEPTH));

  assign head_pop = {pop_head && cur_side, pop_head && !cur_side};
  assign offer_take = pair_start;

  // rotate and compare
  logic [127:0] ref_bytes;
  logic [127:0] tgt_bytes;
  logic [15:0]  equal;
  logic [15:0]  equal_ordered;

  assign ref_bytes = 128'(ref_window >> {r_q[3:0], 3'b000});
  assign tgt_bytes = 128'(tgt_window >> {t_q[3:0], 3'b000});

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      equal[i] = ref_bytes[8 * i +: 8] == tgt_bytes[8 * i +: 8];
    end
  end

  // backward windows count from their top byte
  always_comb begin
    for (int i = 0; i < 16; i++) begin
      equal_ordered[i] = (state == BACK) ? equal[15 - i] : equal[i];
    end
  end

  // decision on the oldest window
  logic        stop;
  logic [15:0] in_limit;
  logic [4:0]  run;
  logic [13:0] dir_len;

  // bytes past the limit can come from words never written, so they end the
  // run before the pick instead of being clipped after it
  always_comb begin
    for (int i = 0; i < 16; i++) begin
      in_limit[i] = !remaining_le16 || (5'(i) < remaining[4:0]);
    end
  end

  always_comb begin
    run = 5'd16;
    for (int i = 15; i >= 0; i--) begin
      if (!(equal_q[i] && in_limit[i])) begin
        run = 5'(i);
      end
    end
  end

  assign stop = tag_count && (!(&equal_q) || remaining_le16);
  assign dir_len = {windows + {9'd0, run[4]}, run[3:0]};

  // back limit min(t - end, r), forward limit min(TL - t, RL - r)
  logic [13:0] back_limit;
  logic [13:0] fwd_limit_next;

  assign back_limit = (back_room < {1'b0, r_q}) ? back_room : {1'b0, r_q};
  assign fwd_limit_next = (fwd_room_t < fwd_room_r) ? fwd_room_t : fwd_room_r;

  // copy_t, copy_r and new_end_q hold the run of the last extension, kept or
  // not. A pairing on its diagonal that starts inside that run, or at its
  // end, can only find the same run again, shortened by any later copy, so
  // it is rejected without its windows, as is a pairing whose limits add up
  // to less than MIN_COPY
  assign run_target_step = {1'b0, t_q} - {1'b0, copy_t};
  assign run_reference_step = {1'b0, r_q} - {1'b0, copy_r};
  assign on_last_run = last_run_valid && !run_target_step[13] && (run_target_step == run_reference_step)
                       && ({1'b0, t_q} <= new_end_q);
  assign reach_short = ({1'b0, remaining} + {1'b0, fwd_limit}) < {1'b0, min_copy_eff};

  // a pairing that still needs a window when the target's budget is spent
  // is rejected there, and the target's later pairings are dropped, so that
  // rejected runs on many diagonals cannot hold the side past the next pair
  assign window_counted = tag_count && !skip_q && !short_q;
  assign effort_out = window_counted && effort_last && !((state == FWD) && stop);
  assign abandon = skip_q || short_q || effort_out;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      issuing <= 1'b0;
      tag_macro <= 1'b0;
      tag_window <= 1'b0;
      tag_count <= 1'b0;
      setup <= 3'b000;
      finish_pending <= 1'b0;
      keep_q <= 1'b0;
      last_run_valid <= 1'b0;
      skip_q <= 1'b0;
      short_q <= 1'b0;
      effort_spent <= 1'b0;
    end else begin
      tag_macro <= issuing && !stop && !abandon;
      tag_window <= tag_macro && !stop && !abandon;
      tag_count <= tag_window && !stop && !abandon;
      setup <= {setup[1:0] & {2{!abandon}}, accept};
      skip_q <= setup[0] && on_last_run;
      short_q <= setup[2] && reach_short;

      if (pair_start) begin
        last_run_valid <= 1'b0;
      end else if (state == SUM) begin
        last_run_valid <= 1'b1;
      end

      if (pair_start) begin
        effort_spent <= 1'b0;
      end else if (window_counted && effort_last) begin
        effort_spent <= 1'b1;
      end

      case (state)
        IDLE: begin
          if (pair_start) begin
            state <= NEXT;
          end
        end
        NEXT: begin
          finish_pending <= 1'b0;
          if (accept) begin
            state <= BACK;
            issuing <= 1'b1;
          end else if (pair_done) begin
            state <= IDLE;
          end
        end
        BACK: begin
          if (abandon) begin
            state <= NEXT;
            issuing <= 1'b0;
          end else if (stop) begin
            state <= FWD;
          end
        end
        FWD: begin
          if (effort_out) begin
            state <= NEXT;
            issuing <= 1'b0;
          end else if (stop) begin
            state <= SUM;
            issuing <= 1'b0;
          end
        end
        SUM: begin
          state <= NEXT;
          finish_pending <= 1'b1;
          keep_q <= $signed({1'b0, fwd_len}) >= $signed(need);
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (pair_start) begin
      cur_side <= offer_side;
      ref_present <= offer_ref_present;
      ref_len <= offer_ref_len;
      tgt_len <= offer_tgt_len;
      min_copy_eff <= (min_copy == 14'd0) ? 14'd1 : min_copy;
      end_offset <= 14'd0;
    end else if (state == NEXT) begin
      end_offset <= end_next;
    end

    if (pair_start) begin
      effort_left <= EFFORT_WINDOWS;
      effort_last <= 1'b0;
    end else if (window_counted) begin
      effort_left <= effort_left - 10'd1;
      effort_last <= effort_left == 10'd2;
    end

    if (accept) begin
      t_q <= head_t;
      r_q <= head_r;
      issue_t <= {head_t[12:4] - 9'd1, head_t[3:0]};
      issue_r <= {head_r[12:4] - 9'd1, head_r[3:0]};
      windows <= 10'd0;
    end else if ((state == BACK) && stop) begin
      issue_t <= t_q;
      issue_r <= r_q;
      windows <= 10'd0;
    end else if (state == BACK) begin
      issue_t <= {issue_t[12:4] - 9'd1, issue_t[3:0]};
      issue_r <= {issue_r[12:4] - 9'd1, issue_r[3:0]};
      if (tag_count) begin
        windows <= windows + 10'd1;
      end
    end else if (state == FWD) begin
      issue_t <= {issue_t[12:4] + 9'd1, issue_t[3:0]};
      issue_r <= {issue_r[12:4] + 9'd1, issue_r[3:0]};
      if (tag_count) begin
        windows <= windows + 10'd1;
      end
    end

    if (setup[0]) begin
      back_room <= {1'b0, t_q} - end_offset;
      fwd_room_t <= tgt_len - {1'b0, t_q};
      fwd_room_r <= ref_len - {1'b0, r_q};
    end

    if (setup[1]) begin
      remaining <= back_limit;
      remaining_le16 <= (back_room <= 14'd16) || (r_q <= 13'd16);
      fwd_limit <= fwd_limit_next;
      fwd_limit_le16 <= (fwd_room_t <= 14'd16) || (fwd_room_r <= 14'd16);
    end else if ((state == BACK) && stop) begin
      remaining <= fwd_limit;
      remaining_le16 <= fwd_limit_le16;
    end else if (tag_count) begin
      remaining <= {remaining[13:4] - 10'd1, remaining[3:0]};
      remaining_le16 <= remaining <= 14'd32;
    end

    if (tag_window) begin
      equal_q <= equal_ordered;
    end

    if ((state == BACK) && stop) begin
      back_len <= dir_len;
    end
    if (state == FWD) begin
      need <= {1'b0, min_copy_eff} - {1'b0, back_len};
    end
    if ((state == FWD) && stop) begin
      fwd_len <= dir_len;
    end

    if (state == SUM) begin
      total_q <= back_len + fwd_len;
      new_end_q <= {1'b0, t_q} + fwd_len;
      copy_t <= t_q - back_len[12:0];
      copy_r <= r_q - back_len[12:0];
    end
  end

  assign read_valid = issuing;
  assign read_side = cur_side;
  assign read_ref_word = issue_r[12:4];
  assign read_tgt_word = issue_t[12:4];

  // item queue
  always_comb begin
    item_push = 1'b0;
    push_kind = ITEM_END;
    push_payload = '0;
    if (pair_start) begin
      item_push = 1'b1;
      push_kind = ITEM_START;
      push_payload = {offer_side, offer_seq, offer_ref_present,
                      offer_ref_present ? offer_ref_len : 14'd0, offer_tgt_len};
    end else if ((state == NEXT) && finish_push) begin
      item_push = 1'b1;
      push_kind = ITEM_COPY;
      push_payload = {6'd0, copy_r, copy_t, total_q};
    end else if (pair_done) begin
      item_push = 1'b1;
      push_kind = ITEM_END;
    end
  end

  always_ff @(posedge clk) begin
    if (item_push) begin
      items[item_write_ptr] <= {push_kind, push_payload};
    end
  end

  // registered head, so the emitter's arithmetic starts from a flop
  assign item_load = (item_stored != 3'd0) && (!item_head_valid || item_pop);
  assign item_count = item_stored + {2'd0, item_head_valid};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      item_write_ptr <= 2'd0;
      item_read_ptr <= 2'd0;
      item_stored <= 3'd0;
      item_head_valid <= 1'b0;
    end else begin
      if (item_push) begin
        item_write_ptr <= item_write_ptr + 2'd1;
      end
      if (item_load) begin
        item_read_ptr <= item_read_ptr + 2'd1;
        item_head_valid <= 1'b1;
      end else if (item_pop) begin
        item_head_valid <= 1'b0;
      end
      item_stored <= item_stored + {2'd0, item_push} - {2'd0, item_load};
    end
  end

  always_ff @(posedge clk) begin
    if (item_load) begin
      item_head <= items[item_read_ptr];
    end
  end

  assign item_valid = item_head_valid;
  assign item_kind = item_head[47:46];
  assign item_payload = item_head[45:0];

  // pairing offsets lie inside their chunks
  a_pairing_in_target: assert property (@(posedge clk) disable iff (!rst_n) !(accept && ({1'b0, head_t} >= tgt_len)));
  a_pairing_in_reference: assert property (@(posedge clk) disable iff (!rst_n) !(accept && ({1'b0, head_r} >= ref_len)));
  a_item_overflow: assert property (@(posedge clk) disable iff (!rst_n) !(item_push && (item_count >= 3'(ITEM_DEPTH))));
  a_item_underflow: assert property (@(posedge clk) disable iff (!rst_n) !(item_pop && !item_head_valid));
  a_abandon_in_back: assert property (@(posedge clk) disable iff (!rst_n) !((skip_q || short_q) && (state != BACK)));
  a_effort_in_extension: assert property (@(posedge clk) disable iff (!rst_n) !(effort_out && (state != BACK) && (state != FWD)));

endmodule
