// the assertions' disable iff reads the reset; no flop uses it synchronously
// verilator lint_off SYNCASYNCNET
module bioko_ingest
  import bioko_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic [127:0]               in_tdata,
  input  logic [15:0]                in_tkeep,
  input  logic                       in_tuser,
  input  logic                       in_tlast,
  input  logic                       in_tvalid,
  output logic                       in_tready,
  output logic                       grp_valid,
  input  logic                       grp_ready,
  input  logic                       grp_ready_next,
  input  logic [31:0]                cfg_cut_mask,
  output logic [8*LANES-1:0]         grp_data,
  output logic [LANE_COUNT_BITS-1:0] grp_count,
  output logic                       grp_first,
  output logic                       grp_last,
  output logic                       grp_target,
  output logic                       grp_side,
  output logic                       grp_buffered,
  output logic                       grp_pair_ok,
  output logic [31:0]                grp_cut_mask,
  output logic                       wr_valid,
  output logic                       wr_side,
  output logic                       wr_target,
  output logic [8:0]                 wr_addr,
  output logic [127:0]               wr_data,
  output logic                       pair_valid,
  output logic                       pair_side,
  output logic                       pair_ref_present,
  output logic [13:0]                pair_ref_len,
  output logic [13:0]                pair_tgt_len,
  output logic [15:0]                pair_seq,
  input  logic [1:0]                 side_done,
  input  logic                       pwr_awake,
  input  logic                       pwr_drain,
  output logic                       ingest_idle,
  output logic [1:0]                 side_busy,
  output logic                       aligned,
  output logic                       ev_chunk,
  output logic                       ev_split
);

  // control state
  logic        chunk_open;
  logic [8:0]  beat_index;
  logic        writing;
  logic [1:0]  busy;
  logic        next_side;
  logic        ref_held;
  logic        ref_side;
  logic [15:0] target_count;

  // chunk tags, qualified by chunk_open
  logic        chunk_target;
  logic        chunk_side;
  logic        chunk_buffered;
  logic        chunk_pair_ok;
  logic        chunk_ref_present;

  // length of the held reference, qualified by ref_held
  logic [13:0] ref_length;

  // beat decode
  logic        accept;
  logic        first;
  logic        close;
  logic [4:0]  last_bytes;
  logic [4:0]  beat_count;
  logic [13:0] chunk_length;
  logic [9:0]  beat_index_next;

  assign accept = in_tvalid && in_tready;
  assign first = !chunk_open;
  assign close = in_tlast || (&beat_index);

  // bytes of a last beat, from its highest kept byte
  always_comb begin
    last_bytes = 5'd1;
    for (int byte_index = 0; byte_index < 16; byte_index++) begin
      if (in_tkeep[byte_index]) begin
        last_bytes = 5'(byte_index + 1);
      end
    end
  end

  assign beat_count = in_tlast ? last_bytes : 5'd16;
  assign beat_index_next = {1'b0, beat_index} + 10'd1;
  assign chunk_length = beat_count[4] ? {beat_index_next, 4'd0} : {1'b0, beat_index, beat_count[3:0]};

  // side decision at a chunk's first beat
  logic claim_allowed;
  logic follow;
  logic claim;
  logic new_target;
  logic new_buffered;
  logic new_side;
  logic new_pair_ok;
  logic new_ref_present;
  logic drain_drop;

  // pwr_awake rises at the edge at which pm_sleep_ack falls, so it is read
  // here as it comes, without a register of its own
  assign claim_allowed = pwr_awake && aligned;
  assign follow = claim_allowed && ref_held;
  assign claim = claim_allowed && !ref_held && !busy[next_side];
  assign new_target = !in_tuser;
  assign new_buffered = follow || claim;
  assign new_side = ref_held ? ref_side : next_side;
  assign new_pair_ok = new_target ? follow : new_buffered;
  assign new_ref_present = new_target && follow;
  assign drain_drop = pwr_drain && ref_held;

  // tags of the beat
  logic beat_target;
  logic beat_side;
  logic beat_buffered;
  logic beat_pair_ok;
  logic beat_ref_present;
  logic beat_writing;

  assign beat_target = first ? new_target : chunk_target;
  assign beat_side = first ? new_side : chunk_side;
  assign beat_buffered = first ? new_buffered : chunk_buffered;
  assign beat_pair_ok = first ? new_pair_ok : chunk_pair_ok;
  assign beat_ref_present = first ? new_ref_present : chunk_ref_present;
  assign beat_writing = first ? new_buffered : (writing && !drain_drop);

  // next control state, without and with a beat accepted, so that in_tvalid
  // only selects between the two at the end of the cycle
  logic [1:0] chunk_open_next;
  logic [1:0] aligned_next;
  logic [1:0] ref_held_next;
  logic [1:0] busy_next [2];
  logic [1:0] next_side_next;
  logic [1:0] claim_wait_next;
  logic       room_idle;
  logic       room_accept;

  for (genvar take = 0; take < 2; take++) begin : g_next
    logic claim_taken;
    logic drop_taken;

    assign claim_taken = (take == 1) && first && claim;
    assign drop_taken = drain_drop || ((take == 1) && first && ref_held && !claim_allowed);
    assign chunk_open_next[take] = (take == 1) ? !close : chunk_open;
    assign aligned_next[take] = aligned || ((take == 1) && in_tlast);
    assign next_side_next[take] = next_side ^ claim_taken;

    always_comb begin
      ref_held_next[take] = ref_held;
      if ((take == 1) && first) begin
        ref_held_next[take] = new_buffered && !new_target;
      end else if (drain_drop) begin
        ref_held_next[take] = 1'b0;
      end
    end

    for (genvar side = 0; side < 2; side++) begin : g_busy
      assign busy_next[take][side] = (busy[side] && !side_done[side] && !(drop_taken && ref_side == 1'(side)))
                                     || (claim_taken && next_side == 1'(side));
    end

    // hold the first beat of a chunk while the side it must claim is busy
    assign claim_wait_next[take] = !chunk_open_next[take] && pwr_awake && aligned_next[take]
                                   && !ref_held_next[take] && busy_next[take][next_side_next[take]];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_tready <= 1'b0;
      chunk_open <= 1'b0;
      beat_index <= '0;
      writing <= 1'b0;
      busy <= '0;
      next_side <= 1'b0;
      ref_held <= 1'b0;
      target_count <= '0;
      aligned <= 1'b0;
      wr_valid <= 1'b0;
      pair_valid <= 1'b0;
      ev_chunk <= 1'b0;
      ev_split <= 1'b0;
    end else begin
      // in_tready also follows grp_ready, so that no beat is taken while the
      // sketch queue holds words from a stall and a waiting group is always
      // issued in a cycle that can take a beat
      if (accept) begin
        in_tready <= room_accept && !claim_wait_next[1] && grp_ready_next;
        busy <= busy_next[1];
      end else begin
        in_tready <= room_idle && !claim_wait_next[0] && grp_ready_next;
        busy <= busy_next[0];
      end
      chunk_open <= chunk_open_next[accept];
      aligned <= aligned_next[accept];
      ref_held <= ref_held_next[accept];
      next_side <= next_side_next[accept];
      if (accept) begin
        beat_index <= close ? 9'd0 : beat_index_next[8:0];
        writing <= close ? 1'b0 : beat_writing;
        if (close && beat_target) begin
          target_count <= target_count + 16'd1;
        end
      end else if (drain_drop) begin
        writing <= 1'b0;
      end
      wr_valid <= accept && beat_writing;
      pair_valid <= accept && close && beat_writing && beat_target;
      ev_chunk <= accept && close;
      ev_split <= accept && close && !in_tlast;
    end
  end

  always_ff @(posedge clk) begin
    if (accept && first) begin
      chunk_target <= new_target;
      chunk_side <= new_side;
      chunk_buffered <= new_buffered;
      chunk_pair_ok <= new_pair_ok;
      chunk_ref_present <= new_ref_present;
    end
    if (accept && first && new_buffered && !new_target) begin
      ref_side <= new_side;
    end
    if (accept && close && beat_writing && !beat_target) begin
      ref_length <= chunk_length;
    end
    wr_side <= beat_side;
    wr_target <= beat_target;
    wr_addr <= beat_index;
    pair_side <= beat_side;
    pair_ref_present <= beat_ref_present;
    pair_ref_len <= beat_ref_present ? ref_length : 14'd0;
    pair_tgt_len <= chunk_length;
    pair_seq <= target_count;
  end

  bioko_ingest_queue u_queue (
    .clk         (clk),
    .rst_n       (rst_n),
    .beat_ready  (in_tready),
    .beat_accept (accept),
    .beat_data   (in_tdata),
    .beat_keep   (in_tkeep),
    .beat_tlast  (in_tlast),
    .beat_close  (close),
    .beat_first  (first),
    .beat_count  (beat_count),
    .beat_tags   ({beat_target, beat_side, beat_buffered, beat_pair_ok}),
    .beat_mask   (cfg_cut_mask),
    .room_idle   (room_idle),
    .room_accept (room_accept),
    .newest_data (wr_data),
    .grp_ready   (grp_ready),
    .grp_valid   (grp_valid),
    .grp_data    (grp_data),
    .grp_count   (grp_count),
    .grp_first   (grp_first),
    .grp_last    (grp_last),
    .grp_tags    ({grp_target, grp_side, grp_buffered, grp_pair_ok}),
    .grp_mask    (grp_cut_mask)
  );

  assign side_busy = busy;
  assign ingest_idle = !(|busy) && !writing;

  // checks
  claim_free_side: assert property (@(posedge clk) disable iff (!rst_n)
    !(accept && first && claim_allowed && !ref_held && busy[next_side]));

endmodule
