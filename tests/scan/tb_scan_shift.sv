`timescale 1ns / 1ps

module tb;
  import bioko_pkg::*;

  localparam realtime HALF_PERIOD = 5ns;
  localparam int SHIFT_CYCLES = 2048;

`ifdef SCAN_PARTITION
  localparam int CHAINS = SCAN_DE;
`else
  localparam int CHAINS = SCAN_CHAINS;
`endif

  logic               clk = 1'b0;
  logic               reg_clk = 1'b0;
  logic               scan_mode = 1'b1;
  logic               scan_en = 1'b1;
  logic [CHAINS-1:0]  scan_in = '0;
  logic [CHAINS-1:0]  scan_out;

`ifdef SCAN_PARTITION
  // functional inputs are held at 0, as a tester drives them
  bioko_de dut (
    .clk, .rst_n (1'b1), .scan_mode, .scan_en, .scan_in, .scan_out,
    .pair_ref_present (1'b0), .pair_side (1'b0), .pair_valid (1'b0),
    .pr_end (1'b0), .pr_side (1'b0), .pr_valid (1'b0), .rec_tready (1'b0),
    .wr_side (1'b0), .wr_target (1'b0), .wr_valid (1'b0),
    .min_copy ('0), .pair_ref_len ('0), .pair_seq ('0), .pair_tgt_len ('0),
    .pr_roff ('0), .pr_toff ('0), .wr_addr ('0), .wr_data ('0),
    .rec_tlast (), .rec_tvalid (), .rec_tdata (), .rec_tkeep (), .side_done ()
  );
`else
  bioko_dce dut (
    .clk, .rst_n (1'b1),
    .in_tdata ('0), .in_tkeep ('0), .in_tuser (1'b0), .in_tlast (1'b0), .in_tvalid (1'b0), .in_tready (),
    .rec_tdata (), .rec_tkeep (), .rec_tlast (), .rec_tvalid (), .rec_tready (1'b0),
    .sk_data (), .sk_valid (), .sk_ready (1'b0),
    .reg_clk, .reg_rst_n (1'b1), .reg_req (1'b0), .reg_ack (), .reg_wr (1'b0), .reg_addr ('0),
    .reg_wdata ('0), .reg_rdata (),
    .pm_sleep_req (1'b1), .pm_sleep_ack (),
    .scan_mode, .scan_en, .scan_in, .scan_out
  );
`endif

  // both shift clocks at 100 MHz, in phase
  always #(HALF_PERIOD) clk = ~clk;
  always #(HALF_PERIOD) reg_clk = ~reg_clk;

  // one xorshift sequence a chain, so that no two chains carry the same bits
  logic [31:0] state [CHAINS];

  function automatic logic [31:0] next_state(input logic [31:0] value);
    value ^= value << 13;
    value ^= value >> 17;
    value ^= value << 5;
    return value;
  endfunction

  int stream;
  string stream_file;

  // each cycle the outputs are recorded at the falling edge, before the next
  // input bit is driven, so a chain of N flops shows input bit k at record k+N
  initial begin
    if (!$value$plusargs("stream=%s", stream_file)) begin
      $fatal(1, "scan_shift: +stream=FILE is missing");
    end
    stream = $fopen(stream_file, "w");
    if (stream == 0) begin
      $fatal(1, "scan_shift: cannot write %s", stream_file);
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      state[chain] = 32'h9e3779b9 ^ (32'(chain + 1) * 32'h01000193);
    end
    $fwrite(stream, "chains %0d cycles %0d\n", CHAINS, SHIFT_CYCLES);
    for (int cycle = 0; cycle < SHIFT_CYCLES; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        state[chain] = next_state(state[chain]);
        scan_in[chain] = state[chain][0];
      end
      #1ns;
      $fwrite(stream, "%0d %b %b\n", cycle, scan_in, scan_out);
    end
    $fwrite(stream, "end\n");
    $fclose(stream);
    $display("scan_shift: %0d cycles on %0d chains written to %s", SHIFT_CYCLES, CHAINS, stream_file);
    $finish;
  end

endmodule
