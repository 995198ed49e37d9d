module bioko_de
  import bioko_pkg::*;
(
  input  logic                clk,
  // the assertions' disable iff reads the reset; no flop uses it synchronously
  // verilator lint_off SYNCASYNCNET
  input  logic                rst_n,
  // verilator lint_on SYNCASYNCNET

  // chains are stitched by the layout flow, so scan inputs are unread in RTL
  // verilator lint_off UNUSEDSIGNAL
  input  logic                scan_mode,
  input  logic                scan_en,
  input  logic [SCAN_DE-1:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [SCAN_DE-1:0]  scan_out,

  input  logic                wr_valid,
  input  logic                wr_side,
  input  logic                wr_target,
  input  logic [8:0]          wr_addr,
  input  logic [127:0]        wr_data,

  input  logic                pair_valid,
  input  logic                pair_side,
  input  logic                pair_ref_present,
  input  logic [13:0]         pair_ref_len,
  input  logic [13:0]         pair_tgt_len,
  input  logic [15:0]         pair_seq,

  input  logic                pr_valid,
  input  logic                pr_end,
  input  logic                pr_side,
  input  logic [12:0]         pr_toff,
  input  logic [12:0]         pr_roff,

  input  logic [13:0]         min_copy,

  output logic [127:0]        rec_tdata,
  output logic [15:0]         rec_tkeep,
  output logic                rec_tlast,
  output logic                rec_tvalid,
  input  logic                rec_tready,
  output logic [1:0]          side_done
);

  assign scan_out = '0;

  // input registers
  logic         wr_valid_q;
  logic         wr_side_q;
  logic         wr_target_q;
  logic [8:0]   wr_addr_q;
  logic [127:0] wr_data_q;
  logic         pair_valid_q;
  logic         pair_side_q;
  logic         pair_ref_present_q;
  logic [13:0]  pair_ref_len_q;
  logic [13:0]  pair_tgt_len_q;
  logic [15:0]  pair_seq_q;
  logic         pr_valid_q;
  logic         pr_end_q;
  logic         pr_side_q;
  logic [12:0]  pr_toff_q;
  logic [12:0]  pr_roff_q;
  logic [13:0]  min_copy_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_valid_q <= 1'b0;
      pair_valid_q <= 1'b0;
      pr_valid_q <= 1'b0;
    end else begin
      wr_valid_q <= wr_valid;
      pair_valid_q <= pair_valid;
      pr_valid_q <= pr_valid;
    end
  end

  always_ff @(posedge clk) begin
    wr_side_q <= wr_side;
    wr_target_q <= wr_target;
    wr_addr_q <= wr_addr;
    wr_data_q <= wr_data;
    pair_side_q <= pair_side;
    pair_ref_present_q <= pair_ref_present;
    pair_ref_len_q <= pair_ref_len;
    pair_tgt_len_q <= pair_tgt_len;
    pair_seq_q <= pair_seq;
    pr_end_q <= pr_end;
    pr_side_q <= pr_side;
    pr_toff_q <= pr_toff;
    pr_roff_q <= pr_roff;
    min_copy_q <= min_copy;
  end

  // units
  logic         read_valid;
  logic         read_side;
  logic [8:0]   read_ref_word;
  logic [8:0]   read_tgt_word;
  logic [255:0] ref_window;
  logic [255:0] tgt_window;
  logic         lit_read;
  logic         lit_side;
  logic [8:0]   lit_word;
  logic         lit_grant;
  logic [127:0] lit_data;

  bioko_de_banks u_banks (
    .clk             (clk),
    .rst_n           (rst_n),
    .wr_valid        (wr_valid_q),
    .wr_side         (wr_side_q),
    .wr_target       (wr_target_q),
    .wr_addr         (wr_addr_q),
    .wr_data         (wr_data_q),
    .read_valid      (read_valid),
    .read_side       (read_side),
    .read_ref_word (read_ref_word),
    .read_tgt_word (read_tgt_word),
    .ref_window      (ref_window),
    .tgt_window      (tgt_window),
    .lit_read        (lit_read),
    .lit_side        (lit_side),
    .lit_word        (lit_word),
    .lit_grant       (lit_grant),
    .lit_data        (lit_data)
  );

  logic         offer_valid;
  logic         offer_side;
  logic         offer_ref_present;
  logic [13:0]  offer_ref_len;
  logic [13:0]  offer_tgt_len;
  logic [15:0]  offer_seq;
  logic         offer_take;
  logic [1:0]   head_valid;
  logic [25:0]  head_toff;
  logic [25:0]  head_roff;
  logic [1:0]   half_empty;
  logic [1:0]   head_pop;

  bioko_de_queue u_queue (
    .clk               (clk),
    .rst_n             (rst_n),
    .pr_valid          (pr_valid_q),
    .pr_end            (pr_end_q),
    .pr_side           (pr_side_q),
    .pr_toff           (pr_toff_q),
    .pr_roff           (pr_roff_q),
    .pair_valid        (pair_valid_q),
    .pair_side         (pair_side_q),
    .pair_ref_present  (pair_ref_present_q),
    .pair_ref_len      (pair_ref_len_q),
    .pair_tgt_len      (pair_tgt_len_q),
    .pair_seq          (pair_seq_q),
    .offer_valid       (offer_valid),
    .offer_side        (offer_side),
    .offer_ref_present (offer_ref_present),
    .offer_ref_len     (offer_ref_len),
    .offer_tgt_len     (offer_tgt_len),
    .offer_seq         (offer_seq),
    .offer_take        (offer_take),
    .head_valid        (head_valid),
    .head_toff         (head_toff),
    .head_roff         (head_roff),
    .half_empty        (half_empty),
    .head_pop          (head_pop)
  );

  logic         item_valid;
  logic [1:0]   item_kind;
  logic [45:0]  item_payload;
  logic         item_pop;

  bioko_de_compare u_compare (
    .clk               (clk),
    .rst_n             (rst_n),
    .min_copy          (min_copy_q),
    .offer_valid       (offer_valid),
    .offer_side        (offer_side),
    .offer_ref_present (offer_ref_present),
    .offer_ref_len     (offer_ref_len),
    .offer_tgt_len     (offer_tgt_len),
    .offer_seq         (offer_seq),
    .offer_take        (offer_take),
    .head_valid        (head_valid),
    .head_toff         (head_toff),
    .head_roff         (head_roff),
    .half_empty        (half_empty),
    .head_pop          (head_pop),
    .read_valid        (read_valid),
    .read_side         (read_side),
    .read_ref_word   (read_ref_word),
    .read_tgt_word   (read_tgt_word),
    .ref_window        (ref_window),
    .tgt_window        (tgt_window),
    .item_valid        (item_valid),
    .item_kind         (item_kind),
    .item_payload      (item_payload),
    .item_pop          (item_pop)
  );

  bioko_de_emit u_emit (
    .clk          (clk),
    .rst_n        (rst_n),
    .item_valid   (item_valid),
    .item_kind    (item_kind),
    .item_payload (item_payload),
    .item_pop     (item_pop),
    .lit_read     (lit_read),
    .lit_side     (lit_side),
    .lit_word     (lit_word),
    .lit_grant    (lit_grant),
    .lit_data     (lit_data),
    .rec_tdata    (rec_tdata),
    .rec_tkeep    (rec_tkeep),
    .rec_tlast    (rec_tlast),
    .rec_tvalid   (rec_tvalid),
    .rec_tready   (rec_tready),
    .side_done    (side_done)
  );

  // checks of the top's guarantees: a side is busy from its pair event to
  // its last record beat, and its pairings end with the end mark
  logic [1:0] side_busy;
  logic [1:0] side_ended;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      side_busy <= 2'b00;
      side_ended <= 2'b00;
    end else begin
      for (int side = 0; side < 2; side++) begin
        if (pair_valid_q && (pair_side_q == side[0])) begin
          side_busy[side] <= 1'b1;
        end else if (side_done[side]) begin
          side_busy[side] <= 1'b0;
        end
        if (pr_valid_q && pr_end_q && (pr_side_q == side[0])) begin
          side_ended[side] <= 1'b1;
        end else if (side_done[side]) begin
          side_ended[side] <= 1'b0;
        end
      end
    end
  end

  a_write_busy_side: assert property (@(posedge clk) disable iff (!rst_n) !(wr_valid_q && side_busy[wr_side_q]));
  a_pairing_after_end: assert property (@(posedge clk) disable iff (!rst_n) !(pr_valid_q && side_ended[pr_side_q]));
  a_pair_event_pending: assert property (@(posedge clk) disable iff (!rst_n) !(pair_valid_q && side_busy[pair_side_q]));

endmodule
