module bioko_de_emit
  import bioko_pkg::*;
(
  input  logic         clk,
  // the assertions' disable iff reads the reset; no flop uses it synchronously
  // verilator lint_off SYNCASYNCNET
  input  logic         rst_n,
  // verilator lint_on SYNCASYNCNET

  input  logic         item_valid,
  input  logic [1:0]   item_kind,
  input  logic [45:0]  item_payload,
  output logic         item_pop,

  output logic         lit_read,
  output logic         lit_side,
  output logic [8:0]   lit_word,
  input  logic         lit_grant,
  input  logic [127:0] lit_data,

  output logic [127:0] rec_tdata,
  output logic [15:0]  rec_tkeep,
  output logic         rec_tlast,
  output logic         rec_tvalid,
  input  logic         rec_tready,
  output logic [1:0]   side_done
);

  localparam int BEATS = 4;
  localparam logic [1:0] ITEM_START = 2'd0;
  localparam logic [1:0] ITEM_END = 2'd2;

  typedef enum logic [2:0] {
    FETCH,
    HEADER,
    CHECK,
    LITERAL,
    COPY
  } state_t;

  state_t state;

  // packet in progress
  logic        pair_side;
  logic [44:0] header;
  logic [13:0] tgt_len;
  logic [13:0] pos;
  logic        at_end;
  logic [12:0] copy_t;
  logic [12:0] copy_r;
  logic [13:0] copy_len;
  logic [13:0] copy_end;
  logic [13:0] gap_len;
  logic [12:0] gap_last;

  // item fields
  logic        item_is_start;
  logic        item_is_end;
  logic [13:0] gap_end;

  assign item_is_start = item_kind == ITEM_START;
  assign item_is_end = item_kind == ITEM_END;
  assign gap_end = item_is_end ? tgt_len : {1'b0, item_payload[26:14]};

  logic [13:0] tail_len;
  logic [13:0] copy_gap;

  assign tail_len = tgt_len - pos;
  assign copy_gap = {1'b0, item_payload[26:14]} - pos;
  assign item_pop = (state == FETCH) && item_valid;

  // beats issued and not yet in the output register
  logic [2:0] issue_count;
  logic [2:0] in_flight;
  logic       room;

  assign room = in_flight < 3'(BEATS);

  // beat issue
  logic        issue;
  logic        issue_literal;
  logic [3:0]  issue_kind;
  logic [47:0] issue_fields;
  logic [15:0] issue_keep;
  logic        issue_last;
  logic        last_word;
  logic [15:0] low_mask;
  logic [15:0] high_mask;

  assign last_word = lit_word == gap_last[12:4];
  assign low_mask = (lit_word == pos[12:4]) ? (16'hFFFF << pos[3:0]) : 16'hFFFF;
  assign high_mask = last_word ? (16'hFFFF >> (4'd15 - gap_last[3:0])) : 16'hFFFF;

  assign lit_read = (state == LITERAL) && room;
  assign lit_side = pair_side;

  always_comb begin
    issue = 1'b0;
    issue_literal = 1'b0;
    issue_kind = REC_PAIR;
    issue_fields = {header[44:29], 1'b0, header[28], header[27:14], 2'b00, header[13:0]};
    issue_keep = 16'hFFFF;
    issue_last = 1'b0;
    case (state)
      HEADER: begin
        issue = room;
      end
      CHECK: begin
        if (gap_len != 14'd0) begin
          issue = room;
          issue_kind = REC_INSERT;
          issue_fields = {19'd0, pos[12:0], 2'b00, gap_len};
        end else if (!at_end) begin
          issue = room;
          issue_kind = REC_COPY;
          issue_fields = {3'd0, copy_r, 3'd0, copy_t, 2'b00, copy_len};
          issue_last = copy_end == tgt_len;
        end
      end
      LITERAL: begin
        issue = room && lit_grant;
        issue_literal = 1'b1;
        issue_keep = low_mask & high_mask;
        issue_last = at_end && last_word;
      end
      COPY: begin
        issue = room;
        issue_kind = REC_COPY;
        issue_fields = {3'd0, copy_r, 3'd0, copy_t, 2'b00, copy_len};
        issue_last = copy_end == tgt_len;
      end
      default: begin
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= FETCH;
    end else begin
      case (state)
        FETCH: begin
          if (item_valid) begin
            state <= item_is_start ? HEADER : CHECK;
          end
        end
        HEADER: begin
          if (issue) begin
            state <= FETCH;
          end
        end
        CHECK: begin
          if (gap_len != 14'd0) begin
            if (issue) begin
              state <= LITERAL;
            end
          end else if (!at_end) begin
            if (issue) begin
              state <= FETCH;
            end
          end else begin
            state <= FETCH;
          end
        end
        LITERAL: begin
          if (issue && last_word) begin
            state <= at_end ? FETCH : COPY;
          end
        end
        COPY: begin
          if (issue) begin
            state <= FETCH;
          end
        end
        default: begin
          state <= FETCH;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (item_pop) begin
      if (item_is_start) begin
        pair_side <= item_payload[45];
        header <= item_payload[44:0];
        tgt_len <= item_payload[13:0];
        pos <= 14'd0;
      end else begin
        at_end <= item_is_end;
        copy_t <= item_payload[26:14];
        copy_r <= item_payload[39:27];
        copy_len <= item_payload[13:0];
        copy_end <= {1'b0, item_payload[26:14]} + item_payload[13:0];
        gap_len <= item_is_end ? tail_len : copy_gap;
        gap_last <= 13'(gap_end - 14'd1);
      end
    end

    if ((state == CHECK) && issue && (gap_len != 14'd0)) begin
      lit_word <= pos[12:4];
    end else if ((state == LITERAL) && issue) begin
      lit_word <= lit_word + 9'd1;
    end

    if (((state == CHECK) || (state == COPY)) && issue && (issue_kind == REC_COPY)) begin
      pos <= copy_end;
    end
  end

  // align record beats with the literal read latency
  logic        stage1_valid;
  logic        stage2_valid;
  logic        stage1_literal;
  logic        stage2_literal;
  logic [3:0]  stage1_kind;
  logic [3:0]  stage2_kind;
  logic [47:0] stage1_fields;
  logic [47:0] stage2_fields;
  logic [15:0] stage1_keep;
  logic [15:0] stage2_keep;
  logic        stage1_last;
  logic        stage2_last;
  logic        stage1_side;
  logic        stage2_side;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
    end else begin
      stage1_valid <= issue;
      stage2_valid <= stage1_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      stage1_literal <= issue_literal;
      stage1_kind <= issue_kind;
      stage1_fields <= issue_fields;
      stage1_keep <= issue_keep;
      stage1_last <= issue_last;
      stage1_side <= pair_side;
    end
    if (stage1_valid) begin
      stage2_literal <= stage1_literal;
      stage2_kind <= stage1_kind;
      stage2_fields <= stage1_fields;
      stage2_keep <= stage1_keep;
      stage2_last <= stage1_last;
      stage2_side <= stage1_side;
    end
  end

  // bytes outside the insert are sent as zero
  logic [127:0] byte_mask;
  logic [127:0] beat_data;

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      byte_mask[8 * i +: 8] = {8{stage2_keep[i]}};
    end
  end

  assign beat_data = stage2_literal ? (lit_data & byte_mask) : {stage2_kind, 76'd0, stage2_fields};

  // beat queue ahead of the output register
  logic [145:0] beats [BEATS];
  logic [2:0]   beat_write_ptr;
  logic [2:0]   beat_read_ptr;
  logic [2:0]   beat_read_next;
  logic [2:0]   beat_count;
  logic         beat_pop;
  logic [145:0] beat_head;
  logic         out_side;

  assign beat_head = beats[beat_read_ptr[1:0]];

  // rec_tready is used as it arrives, because the handshake needs the ready
  // of the same cycle; it only selects among values prepared from flops
  logic         beat_ready;
  logic         beat_ready_free;

  assign beat_count = beat_write_ptr - beat_read_ptr;
  assign in_flight = issue_count - beat_read_ptr;
  assign beat_read_next = beat_read_ptr + 3'd1;
  assign beat_ready = beat_count != 3'd0;
  assign beat_ready_free = beat_ready && !rec_tvalid;
  assign beat_pop = beat_ready_free || (beat_ready && rec_tready);

  always_ff @(posedge clk) begin
    if (stage2_valid) begin
      beats[beat_write_ptr[1:0]] <= {stage2_side, stage2_last, stage2_keep, beat_data};
    end
  end

  // output flops are reset so that no unknown reaches the clamps after a wake-up
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_side <= 1'b0;
      rec_tlast <= 1'b0;
      rec_tkeep <= 16'd0;
      rec_tdata <= 128'd0;
    end else if (beat_pop) begin
      out_side <= beat_head[145];
      rec_tlast <= beat_head[144];
      rec_tkeep <= beat_head[143:128];
      rec_tdata <= beat_head[127:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_write_ptr <= 3'd0;
      beat_read_ptr <= 3'd0;
      issue_count <= 3'd0;
      rec_tvalid <= 1'b0;
      side_done <= 2'b00;
    end else begin
      if (stage2_valid) begin
        beat_write_ptr <= beat_write_ptr + 3'd1;
      end
      if (issue) begin
        issue_count <= issue_count + 3'd1;
      end
      if (beat_pop) begin
        beat_read_ptr <= beat_read_next;
      end
      rec_tvalid <= beat_ready || (rec_tvalid && !rec_tready);
      side_done[0] <= rec_tvalid && rec_tready && rec_tlast && !out_side;
      side_done[1] <= rec_tvalid && rec_tready && rec_tlast && out_side;
    end
  end

  a_beat_overflow: assert property (@(posedge clk) disable iff (!rst_n) !(stage2_valid && (beat_count >= 3'(BEATS))));

endmodule
