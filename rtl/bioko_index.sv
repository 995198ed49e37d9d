// the assertions' disable iff reads the reset; no flop uses it synchronously
// verilator lint_off SYNCASYNCNET
module bioko_index (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        res_valid,
  input  logic [15:0] res_sf0,
  input  logic [15:0] res_sf1,
  input  logic [12:0] res_offset,
  input  logic [10:0] res_length,
  input  logic [5:0]  res_index,
  input  logic        res_last,
  input  logic        res_target,
  input  logic        res_side,
  input  logic        res_buffered,
  input  logic        res_pair_ok,
  output logic        pr_valid,
  output logic        pr_end,
  output logic        pr_side,
  output logic [12:0] pr_toff,
  output logic [12:0] pr_roff
);

  localparam int PENDING = 2;

  // lowest matching way of a row, with the pending filings placed in its free
  // ways in order; a full row drops them
  function automatic logic [6:0] find_match(
    input logic [47:0] row_data,
    input logic        row_valid,
    input logic [8:0]  tag,
    input logic [6:0]  count,
    input logic [1:0]  pending_row,
    input logic [1:0]  pending_hit,
    input logic [5:0]  pending_index0,
    input logic [5:0]  pending_index1
  );
    logic [2:0] occupied;
    logic [2:0] free;
    logic [2:0] first_free;
    logic [2:0] second_free;
    logic [2:0] pending0_at;
    logic [2:0] pending1_at;
    logic [2:0] way_hit;
    logic [5:0] way_index [3];
    for (int way = 0; way < 3; way++) begin
      occupied[way] = row_valid && row_data[16*way + 15];
    end
    free = ~occupied;
    first_free = {free[2] && !free[1] && !free[0], free[1] && !free[0], free[0]};
    second_free = {free[2] && (free[1] ^ free[0]), free[1] && free[0], 1'b0};
    pending0_at = pending_row[0] ? first_free : 3'b000;
    pending1_at = pending_row[1] ? (pending_row[0] ? second_free : first_free) : 3'b000;
    for (int way = 0; way < 3; way++) begin
      if (occupied[way]) begin
        way_index[way] = row_data[16*way +: 6];
        way_hit[way] = (row_data[16*way + 6 +: 9] == tag) && ({1'b0, way_index[way]} < count);
      end else begin
        way_index[way] = pending0_at[way] ? pending_index0 : pending_index1;
        way_hit[way] = (pending0_at[way] && pending_hit[0]) || (pending1_at[way] && pending_hit[1]);
      end
    end
    find_match = {|way_hit, way_hit[0] ? way_index[0] : (way_hit[1] ? way_index[1] : way_index[2])};
  endfunction

  // row after a filing; a row not filed since the last clear counts as empty
  function automatic logic [47:0] insert_way(
    input logic [47:0] row_data,
    input logic        row_valid,
    input logic [8:0]  tag,
    input logic [5:0]  index
  );
    logic [2:0] occupied;
    logic [2:0] first_free;
    for (int way = 0; way < 3; way++) begin
      occupied[way] = row_valid && row_data[16*way + 15];
    end
    first_free = {!occupied[2] && occupied[1] && occupied[0], !occupied[1] && occupied[0], !occupied[0]};
    for (int way = 0; way < 3; way++) begin
      if (first_free[way]) begin
        insert_way[16*way +: 16] = {1'b1, tag, index};
      end else if (occupied[way]) begin
        insert_way[16*way +: 16] = row_data[16*way +: 16];
      end else begin
        insert_way[16*way +: 16] = 16'd0;
      end
    end
  endfunction


  typedef enum logic [1:0] {
    ENGINE_IDLE,
    ENGINE_FETCH,
    ENGINE_WRITE
  } engine_state_t;

  // result kinds
  logic lookup;
  logic filing;
  logic end_mark;
  logic clear;

  assign lookup = res_valid && res_target && res_pair_ok;
  assign filing = res_valid && !res_target && res_pair_ok;
  assign end_mark = res_valid && res_target && res_last && res_buffered;
  assign clear = filing && (res_index == 6'd0);

  // state of the current reference
  logic [127:0] row_valid0;
  logic [127:0] row_valid1;
  logic         clear_q;
  logic         write_q;
  logic [6:0]   count;

  // pending filings, oldest in entry 0
  logic [PENDING-1:0] pending_valid;
  logic [15:0]        pending_sf0 [PENDING];
  logic [15:0]        pending_sf1 [PENDING];
  logic [5:0]         pending_index [PENDING];

  // filing engine
  engine_state_t engine_state;
  logic          engine_read;
  logic          engine_write;
  logic          row_from_engine;
  logic          written;

  // a written filing leaves the list one cycle later, and lookups ignore it in
  // that cycle; this keeps the lookup out of the list's load enables
  assign engine_read = (engine_state == ENGINE_IDLE) && pending_valid[0] && !written && !lookup;
  assign engine_write = (engine_state == ENGINE_WRITE) && row_from_engine && !lookup;

  // bucket ports, lookups first
  logic [6:0]  bucket_addr0;
  logic [6:0]  bucket_addr1;
  logic        bucket_ce;
  logic [63:0] bucket_rdata0;
  logic [63:0] bucket_rdata1;
  logic [47:0] new_row0;
  logic [47:0] new_row1;

  assign bucket_addr0 = lookup ? res_sf0[6:0] : pending_sf0[0][6:0];
  assign bucket_addr1 = lookup ? res_sf1[6:0] : pending_sf1[0][6:0];
  assign bucket_ce = lookup || engine_read || engine_write;

  bioko_sram_128x64 u_bucket0 (
    .clk   (clk),
    .ce    (bucket_ce),
    .we    (engine_write),
    .addr  (bucket_addr0),
    .wdata ({16'd0, new_row0}),
    .rdata (bucket_rdata0)
  );

  bioko_sram_128x64 u_bucket1 (
    .clk   (clk),
    .ce    (bucket_ce),
    .we    (engine_write),
    .addr  (bucket_addr1),
    .wdata ({16'd0, new_row1}),
    .rdata (bucket_rdata1)
  );

  // row read pipeline, shared by lookups and the engine
  logic        read_q;
  logic        read_engine_q;
  logic [6:0]  access_row0;
  logic [6:0]  access_row1;
  logic [47:0] row_data0;
  logic [47:0] row_data1;
  logic        row_row_valid0;
  logic        row_row_valid1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_q <= 1'b0;
      read_engine_q <= 1'b0;
      row_from_engine <= 1'b0;
      written <= 1'b0;
    end else begin
      written <= engine_write && !clear;
      read_q <= lookup || engine_read;
      read_engine_q <= engine_read;
      if (read_q) begin
        row_from_engine <= read_engine_q;
      end
    end
  end

  // the row-valid bit is selected a cycle after the access, from the registered
  // row, which keeps the 128:1 select off the late res_* inputs. The vectors
  // take every change a cycle late as well, so the bit is the one of the access
  // cycle.
  always_ff @(posedge clk) begin
    access_row0 <= bucket_addr0;
    access_row1 <= bucket_addr1;
    if (read_q) begin
      row_data0 <= bucket_rdata0[47:0];
      row_data1 <= bucket_rdata1[47:0];
      row_row_valid0 <= row_valid0[access_row0];
      row_row_valid1 <= row_valid1[access_row1];
    end
  end

  assign new_row0 = insert_way(row_data0, row_row_valid0, pending_sf0[0][15:7], pending_index[0]);
  assign new_row1 = insert_way(row_data1, row_row_valid1, pending_sf1[0][15:7], pending_index[0]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      engine_state <= ENGINE_IDLE;
    end else if (clear) begin
      engine_state <= ENGINE_IDLE;
    end else begin
      case (engine_state)
        ENGINE_IDLE: begin
          if (engine_read) begin
            engine_state <= ENGINE_FETCH;
          end
        end
        ENGINE_FETCH: begin
          engine_state <= ENGINE_WRITE;
        end
        default: begin
          // a lookup read in the meantime took the row register, so fetch again
          if (engine_write || !row_from_engine) begin
            engine_state <= ENGINE_IDLE;
          end
        end
      endcase
    end
  end

  // pending list: a clear discards the filings of the earlier reference
  logic [PENDING-1:0] pending_valid_next;
  logic [15:0]        pending_sf0_next [PENDING];
  logic [15:0]        pending_sf1_next [PENDING];
  logic [5:0]         pending_index_next [PENDING];
  logic               pending_overflow;

  always_comb begin
    pending_valid_next = pending_valid;
    pending_sf0_next = pending_sf0;
    pending_sf1_next = pending_sf1;
    pending_index_next = pending_index;
    pending_overflow = 1'b0;
    if (written) begin
      for (int k = 0; k < PENDING - 1; k++) begin
        pending_valid_next[k] = pending_valid[k+1];
        pending_sf0_next[k] = pending_sf0[k+1];
        pending_sf1_next[k] = pending_sf1[k+1];
        pending_index_next[k] = pending_index[k+1];
      end
      pending_valid_next[PENDING-1] = 1'b0;
    end
    if (clear) begin
      pending_valid_next = PENDING'(1);
      pending_sf0_next[0] = res_sf0;
      pending_sf1_next[0] = res_sf1;
      pending_index_next[0] = res_index;
    end else if (filing) begin
      pending_overflow = 1'b1;
      for (int k = 0; k < PENDING; k++) begin
        if (pending_overflow && !pending_valid_next[k]) begin
          pending_overflow = 1'b0;
          pending_valid_next[k] = 1'b1;
          pending_sf0_next[k] = res_sf0;
          pending_sf1_next[k] = res_sf1;
          pending_index_next[k] = res_index;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_valid <= '0;
      count <= '0;
      clear_q <= 1'b0;
      write_q <= 1'b0;
    end else begin
      pending_valid <= pending_valid_next;
      clear_q <= clear;
      write_q <= engine_write;
      if (clear) begin
        count <= 7'd1;
      end else if (filing) begin
        count <= count + 7'd1;
      end
    end
  end

  // row-valid vectors, a cycle behind the clear and the write
  // they have no reset, since nothing reads them after rst_n before the first
  // clear: filings start at a reference's first sub-chunk, and a lookup needs
  // its reference buffered first (checked by cleared_before_use)
  always_ff @(posedge clk) begin
    if (clear_q) begin
      row_valid0 <= '0;
      row_valid1 <= '0;
    end else if (write_q) begin
      row_valid0[access_row0] <= 1'b1;
      row_valid1[access_row1] <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    pending_sf0 <= pending_sf0_next;
    pending_sf1 <= pending_sf1_next;
    pending_index <= pending_index_next;
  end

  // stage 1: row read, pending filings compared with the lookup
  logic        stage1_lookup;
  logic        stage1_filing;
  logic        stage1_end;
  logic        stage1_side;
  logic [12:0] stage1_offset;
  logic [10:0] stage1_length;
  logic [5:0]  stage1_index;
  logic [8:0]  stage1_tag0;
  logic [8:0]  stage1_tag1;
  logic [6:0]  stage1_count;
  logic [1:0]  stage1_pending_row0;
  logic [1:0]  stage1_pending_row1;
  logic [1:0]  stage1_pending_hit0;
  logic [1:0]  stage1_pending_hit1;
  logic [5:0]  stage1_pending_index0;
  logic [5:0]  stage1_pending_index1;

  logic [1:0] pending_row0;
  logic [1:0] pending_row1;
  logic [1:0] pending_tag0;
  logic [1:0] pending_tag1;

  for (genvar k = 0; k < PENDING; k++) begin : g_pending
    assign pending_row0[k] = pending_valid[k] && !(k == 0 && written) && (pending_sf0[k][6:0] == res_sf0[6:0]);
    assign pending_row1[k] = pending_valid[k] && !(k == 0 && written) && (pending_sf1[k][6:0] == res_sf1[6:0]);
    assign pending_tag0[k] = pending_sf0[k][15:7] == res_sf0[15:7];
    assign pending_tag1[k] = pending_sf1[k][15:7] == res_sf1[15:7];
  end

  // stage 2: tag compare and descriptor read
  logic        stage2_lookup;
  logic        stage2_filing;
  logic        stage2_end;
  logic        stage2_side;
  logic [12:0] stage2_offset;
  logic [10:0] stage2_length;
  logic [5:0]  stage2_index;
  logic [8:0]  stage2_tag0;
  logic [8:0]  stage2_tag1;
  logic [6:0]  stage2_count;
  logic [1:0]  stage2_pending_row0;
  logic [1:0]  stage2_pending_row1;
  logic [1:0]  stage2_pending_hit0;
  logic [1:0]  stage2_pending_hit1;
  logic [5:0]  stage2_pending_index0;
  logic [5:0]  stage2_pending_index1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_lookup <= 1'b0;
      stage1_filing <= 1'b0;
      stage1_end <= 1'b0;
      stage2_lookup <= 1'b0;
      stage2_filing <= 1'b0;
      stage2_end <= 1'b0;
    end else begin
      stage1_lookup <= lookup;
      stage1_filing <= filing;
      stage1_end <= end_mark;
      stage2_lookup <= stage1_lookup;
      stage2_filing <= stage1_filing;
      stage2_end <= stage1_end;
    end
  end

  always_ff @(posedge clk) begin
    stage1_side <= res_side;
    stage1_offset <= res_offset;
    stage1_length <= res_length;
    stage1_index <= res_index;
    stage1_tag0 <= res_sf0[15:7];
    stage1_tag1 <= res_sf1[15:7];
    stage1_count <= count;
    stage1_pending_row0 <= pending_row0;
    stage1_pending_row1 <= pending_row1;
    stage1_pending_hit0 <= pending_row0 & pending_tag0;
    stage1_pending_hit1 <= pending_row1 & pending_tag1;
    stage1_pending_index0 <= pending_index[0];
    stage1_pending_index1 <= pending_index[1];
    stage2_side <= stage1_side;
    stage2_offset <= stage1_offset;
    stage2_length <= stage1_length;
    stage2_index <= stage1_index;
    stage2_tag0 <= stage1_tag0;
    stage2_tag1 <= stage1_tag1;
    stage2_count <= stage1_count;
    stage2_pending_row0 <= stage1_pending_row0;
    stage2_pending_row1 <= stage1_pending_row1;
    stage2_pending_hit0 <= stage1_pending_hit0;
    stage2_pending_hit1 <= stage1_pending_hit1;
    stage2_pending_index0 <= stage1_pending_index0;
    stage2_pending_index1 <= stage1_pending_index1;
  end

  logic       hit0;
  logic       hit1;
  logic [5:0] match_index0;
  logic [5:0] match_index1;
  logic       pairing;
  logic [5:0] pairing_index;

  assign {hit0, match_index0} = find_match(row_data0, row_row_valid0, stage2_tag0, stage2_count, stage2_pending_row0,
                                          stage2_pending_hit0, stage2_pending_index0, stage2_pending_index1);
  assign {hit1, match_index1} = find_match(row_data1, row_row_valid1, stage2_tag1, stage2_count, stage2_pending_row1,
                                          stage2_pending_hit1, stage2_pending_index0, stage2_pending_index1);

  assign pairing = stage2_lookup && (hit0 || hit1);
  assign pairing_index = hit0 ? match_index0 : match_index1;

  // descriptors are written at the stage where lookups read them, so that a
  // later reference never overwrites an entry an earlier lookup still needs
  logic [27:0] descriptor_rdata;

  bioko_sram_64x28 u_descriptor (
    .clk   (clk),
    .ce    (pairing || stage2_filing),
    .we    (stage2_filing),
    .addr  (stage2_filing ? stage2_index : pairing_index),
    .wdata ({4'd0, stage2_length, stage2_offset}),
    .rdata (descriptor_rdata)
  );

  // stage 3: pairing register
  logic        stage3_pairing;
  logic        stage3_end;
  logic        stage3_side;
  logic [12:0] stage3_offset;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage3_pairing <= 1'b0;
      stage3_end <= 1'b0;
    end else begin
      stage3_pairing <= pairing;
      stage3_end <= stage2_end;
    end
  end

  always_ff @(posedge clk) begin
    stage3_side <= stage2_side;
    stage3_offset <= stage2_offset;
  end

  // output, an end mark waits one cycle behind its sub-chunk's pairing
  logic end_waiting;
  logic end_waiting_side;
  logic out_end;
  logic out_pairing;

  assign out_end = end_waiting || (!stage3_pairing && stage3_end);
  assign out_pairing = !end_waiting && stage3_pairing;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pr_valid <= 1'b0;
      end_waiting <= 1'b0;
    end else begin
      pr_valid <= out_end || out_pairing;
      end_waiting <= (end_waiting || stage3_pairing) && stage3_end;
    end
  end

  always_ff @(posedge clk) begin
    pr_end <= out_end;
    pr_side <= end_waiting ? end_waiting_side : stage3_side;
    end_waiting_side <= stage3_side;
    if (out_pairing) begin
      pr_toff <= stage3_offset;
      pr_roff <= descriptor_rdata[12:0];
    end
  end

  // spare columns of the bucket macros and the descriptor's length are never read back
  // verilator lint_off UNUSEDSIGNAL
  logic unused_read;
  // verilator lint_on UNUSEDSIGNAL

  assign unused_read = ^{bucket_rdata0[63:48], bucket_rdata1[63:48], descriptor_rdata[27:13]};

  // checks: every pairing and end mark of a target sub-chunk leaves within
  // 5 cycles of its result, and no filing or entry is lost
  logic [4:0]        end_due;
  logic [2:0]        pairing_due;
  logic signed [3:0] ends_owed;
  logic signed [3:0] pairings_owed;
  logic signed [3:0] ends_owed_next;
  logic signed [3:0] pairings_owed_next;

  assign ends_owed_next = ends_owed + 4'(end_due[4]) - 4'(pr_valid && pr_end);
  assign pairings_owed_next = pairings_owed + 4'(pairing_due[2]) - 4'(pr_valid && !pr_end);

  // first clear since rst_n
  logic cleared;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cleared <= 1'b0;
    end else if (clear) begin
      cleared <= 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      end_due <= '0;
      pairing_due <= '0;
      ends_owed <= '0;
      pairings_owed <= '0;
    end else begin
      end_due <= {end_due[3:0], end_mark};
      pairing_due <= {pairing_due[1:0], pairing};
      ends_owed <= ends_owed_next;
      pairings_owed <= pairings_owed_next;
    end
  end

  end_mark_in_time: assert property (@(posedge clk) disable iff (!rst_n) ends_owed_next <= 0);
  pairing_in_time: assert property (@(posedge clk) disable iff (!rst_n) pairings_owed_next <= 0);
  pairing_behind_end: assert property (@(posedge clk) disable iff (!rst_n) !(end_waiting && stage3_pairing));
  cleared_before_use: assert property (@(posedge clk) disable iff (!rst_n) (lookup || filing) |-> (cleared || clear));
  pending_room: assert property (@(posedge clk) disable iff (!rst_n) !pending_overflow);
  pending_of_reference0: assert property (@(posedge clk) disable iff (!rst_n)
    !pending_valid[0] || ({1'b0, pending_index[0]} < count));
  pending_of_reference1: assert property (@(posedge clk) disable iff (!rst_n)
    !pending_valid[1] || ({1'b0, pending_index[1]} < count));

endmodule
