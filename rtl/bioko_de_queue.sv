module bioko_de_queue (
  input  logic         clk,
  // the assertions' disable iff reads the reset; no flop uses it synchronously
  // verilator lint_off SYNCASYNCNET
  input  logic         rst_n,
  // verilator lint_on SYNCASYNCNET

  input  logic         pr_valid,
  input  logic         pr_end,
  input  logic         pr_side,
  input  logic [12:0]  pr_toff,
  input  logic [12:0]  pr_roff,

  input  logic         pair_valid,
  input  logic         pair_side,
  input  logic         pair_ref_present,
  input  logic [13:0]  pair_ref_len,
  input  logic [13:0]  pair_tgt_len,
  input  logic [15:0]  pair_seq,

  output logic         offer_valid,
  output logic         offer_side,
  output logic         offer_ref_present,
  output logic [13:0]  offer_ref_len,
  output logic [13:0]  offer_tgt_len,
  output logic [15:0]  offer_seq,
  input  logic         offer_take,

  output logic [1:0]   head_valid,
  output logic [25:0]  head_toff,
  output logic [25:0]  head_roff,
  output logic [1:0]   half_empty,
  input  logic [1:0]   head_pop
);

  localparam int DEPTH = 64;

  // entry storage, {toff, roff}
  logic [25:0] entries [2][DEPTH];
  logic [6:0]  write_ptr [2];
  logic [6:0]  read_ptr [2];
  logic [1:0]  stored;
  logic [1:0]  push;
  logic [1:0]  load_head;
  logic [25:0] head_entry [2];

  always_comb begin
    for (int side = 0; side < 2; side++) begin
      push[side] = pr_valid && !pr_end && (pr_side == side[0]);
      stored[side] = write_ptr[side] != read_ptr[side];
      load_head[side] = stored[side] && (!head_valid[side] || head_pop[side]);
      half_empty[side] = !head_valid[side] && !stored[side];
    end
  end

  always_ff @(posedge clk) begin
    for (int side = 0; side < 2; side++) begin
      if (push[side]) begin
        entries[side][write_ptr[side][5:0]] <= {pr_toff, pr_roff};
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_ptr[0] <= 7'd0;
      write_ptr[1] <= 7'd0;
      read_ptr[0] <= 7'd0;
      read_ptr[1] <= 7'd0;
      head_valid <= 2'b00;
    end else begin
      for (int side = 0; side < 2; side++) begin
        if (push[side]) begin
          write_ptr[side] <= write_ptr[side] + 7'd1;
        end
        if (load_head[side]) begin
          read_ptr[side] <= read_ptr[side] + 7'd1;
          head_valid[side] <= 1'b1;
        end else if (head_pop[side]) begin
          head_valid[side] <= 1'b0;
        end
      end
    end
  end

  // registered head of each half
  always_ff @(posedge clk) begin
    for (int side = 0; side < 2; side++) begin
      if (load_head[side]) begin
        head_entry[side] <= entries[side][read_ptr[side][5:0]];
      end
    end
  end

  assign head_toff = {head_entry[1][25:13], head_entry[0][25:13]};
  assign head_roff = {head_entry[1][12:0], head_entry[0][12:0]};

  // pair descriptors and end marks
  logic [1:0]  pending;
  logic [1:0]  ended;
  logic [1:0]  desc_ref_present;
  logic [13:0] desc_ref_len [2];
  logic [13:0] desc_tgt_len [2];
  logic [15:0] desc_seq [2];

  always_ff @(posedge clk) begin
    if (pair_valid) begin
      desc_ref_present[pair_side] <= pair_ref_present;
      desc_ref_len[pair_side] <= pair_ref_len;
      desc_tgt_len[pair_side] <= pair_tgt_len;
      desc_seq[pair_side] <= pair_seq;
    end
  end

  // pair event order, at most one pending pair per side
  logic [1:0] order_count;
  logic       order_first;
  logic       order_second;

  assign offer_side = order_first;
  assign offer_valid = (order_count != 2'd0) && pending[order_first] && ended[order_first];
  assign offer_ref_present = desc_ref_present[order_first];
  assign offer_ref_len = desc_ref_len[order_first];
  assign offer_tgt_len = desc_tgt_len[order_first];
  assign offer_seq = desc_seq[order_first];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= 2'b00;
      ended <= 2'b00;
      order_count <= 2'd0;
      order_first <= 1'b0;
      order_second <= 1'b0;
    end else begin
      for (int side = 0; side < 2; side++) begin
        if (pair_valid && (pair_side == side[0])) begin
          pending[side] <= 1'b1;
        end else if (offer_take && (order_first == side[0])) begin
          pending[side] <= 1'b0;
        end
        if (pr_valid && pr_end && (pr_side == side[0])) begin
          ended[side] <= 1'b1;
        end else if (offer_take && (order_first == side[0])) begin
          ended[side] <= 1'b0;
        end
      end

      case ({pair_valid, offer_take})
        2'b10: begin
          order_count <= order_count + 2'd1;
          if (order_count == 2'd0) begin
            order_first <= pair_side;
          end else begin
            order_second <= pair_side;
          end
        end
        2'b01: begin
          order_count <= order_count - 2'd1;
          order_first <= order_second;
        end
        2'b11: begin
          if (order_count == 2'd1) begin
            order_first <= pair_side;
          end else begin
            order_first <= order_second;
            order_second <= pair_side;
          end
        end
        default: begin
        end
      endcase
    end
  end

  // checks of the top's guarantees
  logic [6:0] half_count [2];

  always_comb begin
    for (int side = 0; side < 2; side++) begin
      half_count[side] = (write_ptr[side] - read_ptr[side]) + {6'd0, head_valid[side]};
    end
  end

  a_half0_overflow: assert property (@(posedge clk) disable iff (!rst_n) !(push[0] && (half_count[0] >= 7'(DEPTH))));
  a_half1_overflow: assert property (@(posedge clk) disable iff (!rst_n) !(push[1] && (half_count[1] >= 7'(DEPTH))));
  a_take_offered: assert property (@(posedge clk) disable iff (!rst_n) !(offer_take && !offer_valid));

endmodule
