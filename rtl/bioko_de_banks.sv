module bioko_de_banks (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         wr_valid,
  input  logic         wr_side,
  input  logic         wr_target,
  input  logic [8:0]   wr_addr,
  input  logic [127:0] wr_data,

  input  logic         read_valid,
  input  logic         read_side,
  input  logic [8:0]   read_ref_word,
  input  logic [8:0]   read_tgt_word,
  output logic [255:0] ref_window,
  output logic [255:0] tgt_window,

  input  logic         lit_read,
  input  logic         lit_side,
  input  logic [8:0]   lit_word,
  output logic         lit_grant,
  output logic [127:0] lit_data
);

  logic [1:0]   ref_even_ce;
  logic [1:0]   ref_even_we;
  logic [7:0]   ref_even_addr [2];
  logic [127:0] ref_even_rdata [2];
  logic [1:0]   ref_odd_ce;
  logic [1:0]   ref_odd_we;
  logic [7:0]   ref_odd_addr [2];
  logic [127:0] ref_odd_rdata [2];
  logic [1:0]   tgt_even_ce;
  logic [1:0]   tgt_even_we;
  logic [7:0]   tgt_even_addr [2];
  logic [127:0] tgt_even_rdata [2];
  logic [1:0]   tgt_odd_ce;
  logic [1:0]   tgt_odd_we;
  logic [7:0]   tgt_odd_addr [2];
  logic [127:0] tgt_odd_rdata [2];

  // window rows: the word at the offset and the next one
  logic [7:0] ref_odd_row;
  logic [7:0] ref_even_row;
  logic [7:0] tgt_odd_row;
  logic [7:0] tgt_even_row;

  assign ref_odd_row = read_ref_word[8:1];
  assign ref_even_row = read_ref_word[8:1] + {7'd0, read_ref_word[0]};
  assign tgt_odd_row = read_tgt_word[8:1];
  assign tgt_even_row = read_tgt_word[8:1] + {7'd0, read_tgt_word[0]};

  // compare has priority at the target banks of its side
  assign lit_grant = !(read_valid && (read_side == lit_side));

  logic lit_go;
  assign lit_go = lit_read && lit_grant;

  // bank ports; a write never meets a read of its side
  always_comb begin
    for (int side = 0; side < 2; side++) begin
      logic side_bit;
      logic write_ref_even;
      logic write_ref_odd;
      logic write_tgt_even;
      logic write_tgt_odd;
      logic read_here;
      logic lit_even;
      logic lit_odd;

      side_bit = side[0];
      write_ref_even = wr_valid && (wr_side == side_bit) && !wr_target && !wr_addr[0];
      write_ref_odd = wr_valid && (wr_side == side_bit) && !wr_target && wr_addr[0];
      write_tgt_even = wr_valid && (wr_side == side_bit) && wr_target && !wr_addr[0];
      write_tgt_odd = wr_valid && (wr_side == side_bit) && wr_target && wr_addr[0];
      read_here = read_valid && (read_side == side_bit);
      lit_even = lit_go && (lit_side == side_bit) && !lit_word[0];
      lit_odd = lit_go && (lit_side == side_bit) && lit_word[0];

      ref_even_ce[side] = write_ref_even || read_here;
      ref_even_we[side] = write_ref_even;
      ref_even_addr[side] = write_ref_even ? wr_addr[8:1] : ref_even_row;

      ref_odd_ce[side] = write_ref_odd || read_here;
      ref_odd_we[side] = write_ref_odd;
      ref_odd_addr[side] = write_ref_odd ? wr_addr[8:1] : ref_odd_row;

      tgt_even_ce[side] = write_tgt_even || read_here || lit_even;
      tgt_even_we[side] = write_tgt_even;
      if (write_tgt_even) begin
        tgt_even_addr[side] = wr_addr[8:1];
      end else if (read_here) begin
        tgt_even_addr[side] = tgt_even_row;
      end else begin
        tgt_even_addr[side] = lit_word[8:1];
      end

      tgt_odd_ce[side] = write_tgt_odd || read_here || lit_odd;
      tgt_odd_we[side] = write_tgt_odd;
      if (write_tgt_odd) begin
        tgt_odd_addr[side] = wr_addr[8:1];
      end else if (read_here) begin
        tgt_odd_addr[side] = tgt_odd_row;
      end else begin
        tgt_odd_addr[side] = lit_word[8:1];
      end
    end
  end

  // macros
  bioko_sram_256x128 u_ref_even0 (
    .clk   (clk),
    .ce    (ref_even_ce[0]),
    .we    (ref_even_we[0]),
    .addr  (ref_even_addr[0]),
    .wdata (wr_data),
    .rdata (ref_even_rdata[0])
  );

  bioko_sram_256x128 u_ref_odd0 (
    .clk   (clk),
    .ce    (ref_odd_ce[0]),
    .we    (ref_odd_we[0]),
    .addr  (ref_odd_addr[0]),
    .wdata (wr_data),
    .rdata (ref_odd_rdata[0])
  );

  bioko_sram_256x128 u_ref_even1 (
    .clk   (clk),
    .ce    (ref_even_ce[1]),
    .we    (ref_even_we[1]),
    .addr  (ref_even_addr[1]),
    .wdata (wr_data),
    .rdata (ref_even_rdata[1])
  );

  bioko_sram_256x128 u_ref_odd1 (
    .clk   (clk),
    .ce    (ref_odd_ce[1]),
    .we    (ref_odd_we[1]),
    .addr  (ref_odd_addr[1]),
    .wdata (wr_data),
    .rdata (ref_odd_rdata[1])
  );

  bioko_sram_256x128 u_tgt_even0 (
    .clk   (clk),
    .ce    (tgt_even_ce[0]),
    .we    (tgt_even_we[0]),
    .addr  (tgt_even_addr[0]),
    .wdata (wr_data),
    .rdata (tgt_even_rdata[0])
  );

  bioko_sram_256x128 u_tgt_odd0 (
    .clk   (clk),
    .ce    (tgt_odd_ce[0]),
    .we    (tgt_odd_we[0]),
    .addr  (tgt_odd_addr[0]),
    .wdata (wr_data),
    .rdata (tgt_odd_rdata[0])
  );

  bioko_sram_256x128 u_tgt_even1 (
    .clk   (clk),
    .ce    (tgt_even_ce[1]),
    .we    (tgt_even_we[1]),
    .addr  (tgt_even_addr[1]),
    .wdata (wr_data),
    .rdata (tgt_even_rdata[1])
  );

  bioko_sram_256x128 u_tgt_odd1 (
    .clk   (clk),
    .ce    (tgt_odd_ce[1]),
    .we    (tgt_odd_we[1]),
    .addr  (tgt_odd_addr[1]),
    .wdata (wr_data),
    .rdata (tgt_odd_rdata[1])
  );

  // read selects of the cycle in which the macros drive data
  logic read_done;
  logic lit_done;
  logic read_side_q;
  logic ref_swap_q;
  logic tgt_swap_q;
  logic lit_side_q;
  logic lit_odd_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_done <= 1'b0;
      lit_done <= 1'b0;
    end else begin
      read_done <= read_valid;
      lit_done <= lit_go;
    end
  end

  always_ff @(posedge clk) begin
    read_side_q <= read_side;
    ref_swap_q <= read_ref_word[0];
    tgt_swap_q <= read_tgt_word[0];
    lit_side_q <= lit_side;
    lit_odd_q <= lit_word[0];
  end

  logic [127:0] ref_even_data;
  logic [127:0] ref_odd_data;
  logic [127:0] tgt_even_data;
  logic [127:0] tgt_odd_data;
  logic [127:0] lit_even_data;
  logic [127:0] lit_odd_data;

  assign ref_even_data = read_side_q ? ref_even_rdata[1] : ref_even_rdata[0];
  assign ref_odd_data = read_side_q ? ref_odd_rdata[1] : ref_odd_rdata[0];
  assign tgt_even_data = read_side_q ? tgt_even_rdata[1] : tgt_even_rdata[0];
  assign tgt_odd_data = read_side_q ? tgt_odd_rdata[1] : tgt_odd_rdata[0];
  assign lit_even_data = lit_side_q ? tgt_even_rdata[1] : tgt_even_rdata[0];
  assign lit_odd_data = lit_side_q ? tgt_odd_rdata[1] : tgt_odd_rdata[0];

  // read data registers ahead of the rotators
  always_ff @(posedge clk) begin
    if (read_done) begin
      ref_window <= ref_swap_q ? {ref_even_data, ref_odd_data} : {ref_odd_data, ref_even_data};
      tgt_window <= tgt_swap_q ? {tgt_even_data, tgt_odd_data} : {tgt_odd_data, tgt_even_data};
    end
    if (lit_done) begin
      lit_data <= lit_odd_q ? lit_odd_data : lit_even_data;
    end
  end

endmodule
