// the assertions' disable iff reads the reset; no flop uses it synchronously
// verilator lint_off SYNCASYNCNET
module bioko_ingest_queue
  import bioko_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       beat_ready,
  input  logic                       beat_accept,
  input  logic [127:0]               beat_data,
  input  logic [15:0]                beat_keep,
  input  logic                       beat_tlast,
  input  logic                       beat_close,
  input  logic                       beat_first,
  input  logic [4:0]                 beat_count,
  input  logic [3:0]                 beat_tags,
  input  logic [31:0]                beat_mask,
  output logic                       room_idle,
  output logic                       room_accept,
  output logic [127:0]               newest_data,
  input  logic                       grp_ready,
  output logic                       grp_valid,
  output logic [8*LANES-1:0]         grp_data,
  output logic [LANE_COUNT_BITS-1:0] grp_count,
  output logic                       grp_first,
  output logic                       grp_last,
  output logic [3:0]                 grp_tags,
  output logic [31:0]                grp_mask
);

  // group offsets within a chunk are multiples of the largest power of two dividing LANES
  localparam int UNIT = LANES & (-LANES);
  localparam int UNIT_SHIFT = $clog2(UNIT);
  localparam int STEPS = 16 / UNIT;
  localparam int OFFSET_BITS = (STEPS > 1) ? $clog2(STEPS) : 1;
  localparam bit SPAN = (16 % LANES) != 0;

  // a third beat stage is only needed where a full-rate group can span two beats
  localparam int STAGES = (LANES > 8) ? 3 : 2;
  localparam int STAGE_BITS = $clog2(STAGES);

  // bytes that may still wait in the queue when a full beat is accepted, so that
  // the beat's first byte enters the lanes in the next cycle and its last one in
  // the cycle after
  localparam int SLACK_RAW = 2 * LANES - 16;
  localparam int SLACK = (SLACK_RAW < 0) ? 0 : ((SLACK_RAW > LANES - 1) ? LANES - 1 : SLACK_RAW);

  logic [127:0]           stage_data [STAGES];
  logic [STAGES-1:0]      stage_valid;
  logic [4:0]             stage_rem [STAGES];
  logic [STAGES-1:0]      stage_last;
  logic [STAGES-1:0]      stage_first;
  logic [3:0]             stage_tags [STAGES];
  logic [OFFSET_BITS-1:0] head_offset;

  // head is the oldest beat, next the one behind it
  logic [STAGE_BITS-1:0] head;
  logic [STAGE_BITS-1:0] next;

  always_comb begin
    head = '0;
    for (int k = 1; k < STAGES; k++) begin
      if (stage_valid[k]) begin
        head = STAGE_BITS'(k);
      end
    end
    next = (head == '0) ? '0 : head - 1'b1;
  end

  logic [4:0] head_rem;
  logic [4:0] next_rem;
  logic       head_last;
  logic       span;
  logic [5:0] window_bytes;

  assign head_rem = stage_rem[head];
  assign next_rem = stage_rem[next];
  assign head_last = stage_last[head];
  assign span = SPAN && (head != '0) && !head_last;
  assign window_bytes = {1'b0, head_rem} + (span ? {1'b0, next_rem} : 6'd0);

  // lane select
  logic [255:0] window;

  assign window = {stage_data[next], stage_data[head]};

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    always_comb begin
      grp_data[8*lane +: 8] = window[8*lane +: 8];
      for (int step = 1; step < STEPS; step++) begin
        if (head_offset == OFFSET_BITS'(step)) begin
          grp_data[8*lane +: 8] = window[8*(step*UNIT + lane) +: 8];
        end
      end
    end
  end

  assign grp_valid = grp_ready && stage_valid[0];
  assign grp_count = (window_bytes >= 6'(LANES)) ? LANE_COUNT_BITS'(LANES) : window_bytes[LANE_COUNT_BITS-1:0];
  assign grp_first = stage_first[head];
  assign grp_last = span ? (stage_last[next] && window_bytes <= 6'(LANES))
                         : (head_last && head_rem <= 5'(LANES));
  assign grp_tags = stage_tags[head];
  assign newest_data = stage_data[0];

  // consumption by the group of this cycle
  logic                   head_done;
  logic                   next_done;
  logic [5:0]             next_taken;
  logic [STAGES-1:0]      valid_left;
  logic [4:0]             rem_left [STAGES];
  logic [STAGES-1:0]      first_left;
  logic [OFFSET_BITS-1:0] offset_left;

  assign head_done = head_rem <= 5'(LANES);
  assign next_done = span && window_bytes <= 6'(LANES);
  assign next_taken = 6'(LANES) - {1'b0, head_rem};

  always_comb begin
    valid_left = stage_valid;
    rem_left = stage_rem;
    first_left = stage_first;
    offset_left = head_offset;
    if (grp_valid) begin
      first_left[head] = 1'b0;
      if (!head_done) begin
        rem_left[head] = head_rem - 5'(LANES);
        offset_left = head_offset + OFFSET_BITS'(LANES / UNIT);
      end else begin
        valid_left[head] = 1'b0;
        offset_left = '0;
        if (next_done) begin
          valid_left[next] = 1'b0;
        end else if (span) begin
          rem_left[next] = next_rem - next_taken[4:0];
          offset_left = OFFSET_BITS'(next_taken >> UNIT_SHIFT);
        end
      end
    end
  end

  // stage registers
  logic shift;

  assign shift = beat_accept && valid_left[0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= '0;
      stage_last <= '0;
      stage_first <= '0;
      head_offset <= '0;
      for (int k = 0; k < STAGES; k++) begin
        stage_rem[k] <= '0;
        stage_tags[k] <= '0;
      end
    end else begin
      stage_valid <= valid_left;
      stage_first <= first_left;
      stage_rem <= rem_left;
      head_offset <= offset_left;
      if (shift) begin
        for (int k = 1; k < STAGES; k++) begin
          stage_valid[k] <= valid_left[k-1];
          stage_rem[k] <= rem_left[k-1];
          stage_last[k] <= stage_last[k-1];
          stage_first[k] <= first_left[k-1];
          stage_tags[k] <= stage_tags[k-1];
        end
      end
      if (beat_accept) begin
        stage_valid[0] <= 1'b1;
        stage_rem[0] <= beat_count;
        stage_last[0] <= beat_close;
        stage_first[0] <= beat_first;
        stage_tags[0] <= beat_tags;
      end
    end
  end

  // the oldest stage is empty whenever a beat may arrive, so its copy is taken
  // without waiting for in_tvalid, which arrives late in the cycle
  logic shift_last;

  assign shift_last = beat_ready && valid_left[STAGES-2];

  always_ff @(posedge clk) begin
    for (int k = 1; k < STAGES - 1; k++) begin
      if (shift) begin
        stage_data[k] <= stage_data[k-1];
      end
    end
    if (shift_last) begin
      stage_data[STAGES-1] <= stage_data[STAGES-2];
    end
    if (beat_accept) begin
      stage_data[0] <= beat_data;
    end
  end

  // cut mask of a chunk start, taken at its first beat. A beat is offered only
  // while grp_ready is high and at most one beat is queued, so a start that
  // waits issues its first group in any cycle in which another may arrive,
  // and one slot holds every waiting start's mask.
  logic [31:0] start_mask;

  always_ff @(posedge clk) begin
    if (beat_ready && beat_first) begin
      start_mask <= beat_mask;
    end
  end

  assign grp_mask = start_mask;

  // room for a beat in the next cycle; where room is possible at all, only the
  // newer stages can hold bytes, so only those are summed
  logic [5:0]  queued_idle;
  logic [5:0]  queued_accept;
  logic [1:0]  stages_left;
  logic        mixed_keep;
  logic        mixed_shift;
  logic        last_fits;
  logic [15:0] keep_low;

  assign keep_low = beat_keep | 16'h0001;

  always_comb begin
    queued_idle = '0;
    queued_accept = '0;
    stages_left = '0;
    for (int k = 0; k < STAGES; k++) begin
      if (valid_left[k]) begin
        stages_left = stages_left + 2'd1;
        if (k < STAGES - 1) begin
          queued_idle = queued_idle + {1'b0, rem_left[k]};
        end
        if (k < STAGES - 2) begin
          queued_accept = queued_accept + {1'b0, rem_left[k]};
        end
      end
    end
  end

  assign mixed_keep = |(valid_left[STAGES-1:1] & stage_last[STAGES-1:1]);
  assign mixed_shift = |(valid_left & stage_last);

  // a last beat fits when its bytes and those ahead of it fill at most one group
  always_comb begin
    last_fits = 1'b0;
    for (int ahead = 0; ahead <= LANES; ahead++) begin
      if (queued_accept == 6'(ahead)) begin
        last_fits = ((LANES - ahead) >= 16) ? 1'b1 : !(|(keep_low >> (LANES - ahead)));
      end
    end
  end

  // room in the next cycle without and with a beat accepted in this one
  always_comb begin
    if (mixed_shift || ({1'b0, stages_left} + 3'd1 > 3'(STAGES - 1))) begin
      room_accept = 1'b0;
    end else if (beat_close) begin
      room_accept = beat_tlast ? last_fits : (queued_accept + 6'd16 <= 6'(LANES));
    end else begin
      room_accept = queued_accept + 6'd16 <= 6'(LANES + SLACK);
    end
    if (mixed_keep || (stages_left > 2'(STAGES - 1))) begin
      room_idle = 1'b0;
    end else if (valid_left[0] && stage_last[0]) begin
      room_idle = queued_idle <= 6'(LANES);
    end else begin
      room_idle = queued_idle <= 6'(LANES + SLACK);
    end
  end

  // checks
  last_stage_free: assert property (@(posedge clk) disable iff (!rst_n) !(beat_ready && stage_valid[STAGES-1]));
  stage_overrun: assert property (@(posedge clk) disable iff (!rst_n) !(shift && valid_left[STAGES-1]));
  empty_group: assert property (@(posedge clk) disable iff (!rst_n) !grp_valid || grp_count != '0);
  mask_slot_free: assert property (@(posedge clk) disable iff (!rst_n)
    !(beat_ready && beat_first && |(stage_valid & first_left)));

endmodule
