module bioko_dce
  import bioko_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic [127:0]           in_tdata,
  input  logic [15:0]            in_tkeep,
  input  logic                   in_tuser,
  input  logic                   in_tlast,
  input  logic                   in_tvalid,
  output logic                   in_tready,

  output logic [127:0]           rec_tdata,
  output logic [15:0]            rec_tkeep,
  output logic                   rec_tlast,
  output logic                   rec_tvalid,
  input  logic                   rec_tready,

  output logic [63:0]            sk_data,
  output logic                   sk_valid,
  input  logic                   sk_ready,

  input  logic                   reg_clk,
  input  logic                   reg_rst_n,
  input  logic                   reg_req,
  output logic                   reg_ack,
  input  logic                   reg_wr,
  input  logic [3:0]             reg_addr,
  input  logic [31:0]            reg_wdata,
  output logic [31:0]            reg_rdata,

  input  logic                   pm_sleep_req,
  output logic                   pm_sleep_ack,

  input  logic                   scan_mode,
  input  logic                   scan_en,
  // the top's own chains are stitched by the layout flow, which connects
  // these inputs; until then they are unread
  // verilator lint_off UNUSEDSIGNAL
  input  logic [SCAN_CHAINS-1:0] scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [SCAN_CHAINS-1:0] scan_out
);

  // resets
  logic core_rst_n;
  logic reg_core_rst_n;

  bioko_reset_sync u_reset_sync (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (core_rst_n)
  );

  bioko_reset_sync u_reg_reset_sync (
    .clk       (reg_clk),
    .rst_n_in  (reg_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (reg_core_rst_n)
  );

  // power controller
  logic ingest_idle;
  logic out_idle;
  logic pwr_awake;
  logic pwr_drain;
  logic iso_en;
  logic de_rst_n;
  logic de_clk_en;
  logic de_clk;
  logic de_pass;

  bioko_power u_power (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_mode    (scan_mode),
    .pm_sleep_req (pm_sleep_req),
    .pm_sleep_ack (pm_sleep_ack),
    .ingest_idle  (ingest_idle),
    .out_idle     (out_idle),
    .pwr_awake    (pwr_awake),
    .pwr_drain    (pwr_drain),
    .iso_en       (iso_en),
    .de_rst_n     (de_rst_n),
    .de_clk_en    (de_clk_en)
  );

  bioko_clock_gate u_de_clock_gate (
    .clk         (clk),
    .enable      (de_clk_en),
    .test_enable (scan_en),
    .gated_clk   (de_clk)
  );

  assign de_pass = !iso_en;

  // register port
  logic [31:0] cfg_cut_mask;
  logic [13:0] cfg_min_copy;
  logic [1:0]  side_busy;
  logic        aligned;
  logic        ev_chunk;
  logic        ev_split;
  logic        ev_subchunk;
  logic        ev_pair;

  bioko_regport u_regport (
    .reg_clk      (reg_clk),
    .reg_rst_n    (reg_core_rst_n),
    .reg_req      (reg_req),
    .reg_wr       (reg_wr),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_ack      (reg_ack),
    .reg_rdata    (reg_rdata),
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_mode    (scan_mode),
    .cfg_cut_mask (cfg_cut_mask),
    .cfg_min_copy (cfg_min_copy),
    .pm_sleep_ack (pm_sleep_ack),
    .side_busy    (side_busy),
    .aligned      (aligned),
    .ev_chunk     (ev_chunk),
    .ev_split     (ev_split),
    .ev_subchunk  (ev_subchunk),
    .ev_pair      (ev_pair)
  );

  // ingest
  logic                       grp_valid;
  logic                       grp_ready;
  logic                       grp_ready_next;
  logic [8*LANES-1:0]         grp_data;
  logic [LANE_COUNT_BITS-1:0] grp_count;
  logic                       grp_first;
  logic                       grp_last;
  logic                       grp_target;
  logic                       grp_side;
  logic                       grp_buffered;
  logic                       grp_pair_ok;
  logic [31:0]                grp_cut_mask;
  logic                       wr_valid;
  logic                       wr_side;
  logic                       wr_target;
  logic [8:0]                 wr_addr;
  logic [127:0]               wr_data;
  logic                       pair_valid;
  logic                       pair_side;
  logic                       pair_ref_present;
  logic [13:0]                pair_ref_len;
  logic [13:0]                pair_tgt_len;
  logic [15:0]                pair_seq;
  logic [1:0]                 side_done;

  bioko_ingest u_ingest (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .in_tdata         (in_tdata),
    .in_tkeep         (in_tkeep),
    .in_tuser         (in_tuser),
    .in_tlast         (in_tlast),
    .in_tvalid        (in_tvalid),
    .in_tready        (in_tready),
    .grp_valid        (grp_valid),
    .grp_ready        (grp_ready),
    .grp_ready_next   (grp_ready_next),
    .cfg_cut_mask     (cfg_cut_mask),
    .grp_data         (grp_data),
    .grp_count        (grp_count),
    .grp_first        (grp_first),
    .grp_last         (grp_last),
    .grp_target       (grp_target),
    .grp_side         (grp_side),
    .grp_buffered     (grp_buffered),
    .grp_pair_ok      (grp_pair_ok),
    .grp_cut_mask     (grp_cut_mask),
    .wr_valid         (wr_valid),
    .wr_side          (wr_side),
    .wr_target        (wr_target),
    .wr_addr          (wr_addr),
    .wr_data          (wr_data),
    .pair_valid       (pair_valid),
    .pair_side        (pair_side),
    .pair_ref_present (pair_ref_present),
    .pair_ref_len     (pair_ref_len),
    .pair_tgt_len     (pair_tgt_len),
    .pair_seq         (pair_seq),
    .side_done        (side_done),
    .pwr_awake        (pwr_awake),
    .pwr_drain        (pwr_drain),
    .ingest_idle      (ingest_idle),
    .side_busy        (side_busy),
    .aligned          (aligned),
    .ev_chunk         (ev_chunk),
    .ev_split         (ev_split)
  );

  // chunker
  logic                       chk_issue;
  logic                       chk_hash_valid;
  logic [32*LANES-1:0]        chk_hash;
  logic                       chk_cut_valid;
  logic [LANES-1:0]           chk_mask_a;
  logic [LANES-1:0]           chk_mask_rest;
  logic                       chk_fresh;
  logic                       chk_close;
  logic                       chk_second;
  logic [12:0]                chk_a_offset;
  logic [10:0]                chk_a_length;
  logic [5:0]                 chk_a_index;
  logic                       chk_a_last;
  logic [12:0]                chk_b_offset;
  logic [LANE_COUNT_BITS-1:0] chk_b_length;
  logic                       chk_target;
  logic                       chk_side;
  logic                       chk_buffered;
  logic                       chk_pair_ok;

  bioko_chunker u_chunker (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .grp_valid      (grp_valid),
    .grp_data       (grp_data),
    .grp_count      (grp_count),
    .grp_first      (grp_first),
    .grp_last       (grp_last),
    .grp_target     (grp_target),
    .grp_side       (grp_side),
    .grp_buffered   (grp_buffered),
    .grp_pair_ok    (grp_pair_ok),
    .grp_cut_mask   (grp_cut_mask),
    .chk_issue      (chk_issue),
    .chk_hash_valid (chk_hash_valid),
    .chk_hash       (chk_hash),
    .chk_cut_valid  (chk_cut_valid),
    .chk_mask_a     (chk_mask_a),
    .chk_mask_rest  (chk_mask_rest),
    .chk_fresh      (chk_fresh),
    .chk_close      (chk_close),
    .chk_second     (chk_second),
    .chk_a_offset   (chk_a_offset),
    .chk_a_length   (chk_a_length),
    .chk_a_index    (chk_a_index),
    .chk_a_last     (chk_a_last),
    .chk_b_offset   (chk_b_offset),
    .chk_b_length   (chk_b_length),
    .chk_target     (chk_target),
    .chk_side       (chk_side),
    .chk_buffered   (chk_buffered),
    .chk_pair_ok    (chk_pair_ok)
  );

  // sketch unit
  logic        res_valid;
  logic [15:0] res_sf0;
  logic [15:0] res_sf1;
  logic [12:0] res_offset;
  logic [10:0] res_length;
  logic [5:0]  res_index;
  logic        res_last;
  logic        res_target;
  logic        res_side;
  logic        res_buffered;
  logic        res_pair_ok;

  bioko_sketch u_sketch (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .chk_issue      (chk_issue),
    .chk_hash_valid (chk_hash_valid),
    .chk_hash       (chk_hash),
    .chk_cut_valid  (chk_cut_valid),
    .chk_mask_a     (chk_mask_a),
    .chk_mask_rest  (chk_mask_rest),
    .chk_fresh      (chk_fresh),
    .chk_close      (chk_close),
    .chk_second     (chk_second),
    .chk_a_offset   (chk_a_offset),
    .chk_a_length   (chk_a_length),
    .chk_a_index    (chk_a_index),
    .chk_a_last     (chk_a_last),
    .chk_b_offset   (chk_b_offset),
    .chk_b_length   (chk_b_length),
    .chk_target     (chk_target),
    .chk_side       (chk_side),
    .chk_buffered   (chk_buffered),
    .chk_pair_ok    (chk_pair_ok),
    .grp_ready      (grp_ready),
    .grp_ready_next (grp_ready_next),
    .res_valid      (res_valid),
    .res_sf0        (res_sf0),
    .res_sf1        (res_sf1),
    .res_offset     (res_offset),
    .res_length     (res_length),
    .res_index      (res_index),
    .res_last       (res_last),
    .res_target     (res_target),
    .res_side       (res_side),
    .res_buffered   (res_buffered),
    .res_pair_ok    (res_pair_ok),
    .sk_data        (sk_data),
    .sk_valid       (sk_valid),
    .sk_ready       (sk_ready),
    .ev_subchunk    (ev_subchunk)
  );

  // index unit
  logic        pr_valid;
  logic        pr_end;
  logic        pr_side;
  logic [12:0] pr_toff;
  logic [12:0] pr_roff;

  bioko_index u_index (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .res_valid    (res_valid),
    .res_sf0      (res_sf0),
    .res_sf1      (res_sf1),
    .res_offset   (res_offset),
    .res_length   (res_length),
    .res_index    (res_index),
    .res_last     (res_last),
    .res_target   (res_target),
    .res_side     (res_side),
    .res_buffered (res_buffered),
    .res_pair_ok  (res_pair_ok),
    .pr_valid     (pr_valid),
    .pr_end       (pr_end),
    .pr_side      (pr_side),
    .pr_toff      (pr_toff),
    .pr_roff      (pr_roff)
  );

  // partition
  logic [SCAN_DE-1:0] de_scan_out;
  logic [127:0]       de_rec_tdata;
  logic [15:0]        de_rec_tkeep;
  logic               de_rec_tlast;
  logic               de_rec_tvalid;
  logic               de_rec_tready;
  logic [1:0]         de_side_done;

  bioko_de u_de (
    .clk              (de_clk),
    .rst_n            (de_rst_n),
    .scan_mode        (scan_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in[SCAN_CHAINS-1:SCAN_TOP+1]),
    .scan_out         (de_scan_out),
    .wr_valid         (wr_valid),
    .wr_side          (wr_side),
    .wr_target        (wr_target),
    .wr_addr          (wr_addr),
    .wr_data          (wr_data),
    .pair_valid       (pair_valid),
    .pair_side        (pair_side),
    .pair_ref_present (pair_ref_present),
    .pair_ref_len     (pair_ref_len),
    .pair_tgt_len     (pair_tgt_len),
    .pair_seq         (pair_seq),
    .pr_valid         (pr_valid),
    .pr_end           (pr_end),
    .pr_side          (pr_side),
    .pr_toff          (pr_toff),
    .pr_roff          (pr_roff),
    .min_copy         (cfg_min_copy),
    .rec_tdata        (de_rec_tdata),
    .rec_tkeep        (de_rec_tkeep),
    .rec_tlast        (de_rec_tlast),
    .rec_tvalid       (de_rec_tvalid),
    .rec_tready       (de_rec_tready),
    .side_done        (de_side_done)
  );

  // isolation clamps
  logic [127:0] clamped_tdata;
  logic [15:0]  clamped_tkeep;
  logic         clamped_tlast;
  logic         clamped_tvalid;

  bioko_clamp_and #(
    .WIDTH (128)
  ) u_clamp_rec_tdata (
    .data_in  (de_rec_tdata),
    .pass     (de_pass),
    .data_out (clamped_tdata)
  );

  bioko_clamp_and #(
    .WIDTH (16)
  ) u_clamp_rec_tkeep (
    .data_in  (de_rec_tkeep),
    .pass     (de_pass),
    .data_out (clamped_tkeep)
  );

  bioko_clamp_and #(
    .WIDTH (1)
  ) u_clamp_rec_tlast (
    .data_in  (de_rec_tlast),
    .pass     (de_pass),
    .data_out (clamped_tlast)
  );

  bioko_clamp_and #(
    .WIDTH (1)
  ) u_clamp_rec_tvalid (
    .data_in  (de_rec_tvalid),
    .pass     (de_pass),
    .data_out (clamped_tvalid)
  );

  bioko_clamp_and #(
    .WIDTH (2)
  ) u_clamp_side_done (
    .data_in  (de_side_done),
    .pass     (de_pass),
    .data_out (side_done)
  );

  bioko_clamp_and #(
    .WIDTH (SCAN_DE)
  ) u_clamp_scan_out (
    .data_in  (de_scan_out),
    .pass     (de_pass),
    .data_out (scan_out[SCAN_CHAINS-1:SCAN_TOP+1])
  );

  // the top's own chains are tied low until they are stitched
  assign scan_out[SCAN_TOP:0] = '0;

  // records output stage
  bioko_rec_out u_rec_out (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .de_tdata   (clamped_tdata),
    .de_tkeep   (clamped_tkeep),
    .de_tlast   (clamped_tlast),
    .de_tvalid  (clamped_tvalid),
    .de_tready  (de_rec_tready),
    .rec_tdata  (rec_tdata),
    .rec_tkeep  (rec_tkeep),
    .rec_tlast  (rec_tlast),
    .rec_tvalid (rec_tvalid),
    .rec_tready (rec_tready),
    .out_idle   (out_idle),
    .ev_pair    (ev_pair)
  );

  // the partition takes no write, pair or pairing while isolated or in reset
  a_write_awake : assert property (@(posedge clk) disable iff (!core_rst_n || scan_mode)
    wr_valid |-> !iso_en && de_rst_n);
  a_pair_awake : assert property (@(posedge clk) disable iff (!core_rst_n || scan_mode)
    pair_valid |-> !iso_en && de_rst_n);
  a_pairing_awake : assert property (@(posedge clk) disable iff (!core_rst_n || scan_mode)
    pr_valid |-> !iso_en && de_rst_n);

endmodule
