module bioko_sketch_queue #(
  parameter int DEPTH = 16
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        push_valid,
  input  logic [63:0] push_word,
  output logic [63:0] sk_data,
  output logic        sk_valid,
  input  logic        sk_ready,
  output logic        taken,
  output logic        backlog,
  output logic        backlog_if_ready,
  output logic        backlog_if_stalled
);

  // pointers wrap by overflow, so DEPTH is a power of two
  localparam int POINTER_BITS = $clog2(DEPTH);

  logic [63:0]             entry [DEPTH];
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS:0]   fill;

  logic output_free;
  logic empty;
  logic bypass;
  logic push;
  logic pop;

  assign taken = sk_valid & sk_ready;
  assign output_free = !sk_valid || sk_ready;
  assign empty = (fill == '0);
  assign bypass = push_valid & output_free & empty;
  assign push = push_valid & ~bypass;
  assign pop = output_free & ~empty;

  // the queue state after this cycle for either value of sk_ready, which
  // arrives late and only selects between them
  function automatic logic [POINTER_BITS:0] next_fill(input logic free);
    logic queued;
    logic drawn;
    queued = push_valid & !(free & empty);
    drawn = free & !empty;
    return fill + (POINTER_BITS+1)'(queued) - (POINTER_BITS+1)'(drawn);
  endfunction

  assign backlog = !empty;
  assign backlog_if_ready = next_fill(1'b1) != '0;
  assign backlog_if_stalled = next_fill(!sk_valid) != '0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sk_valid <= 1'b0;
      write_pointer <= '0;
      read_pointer <= '0;
      fill <= '0;
    end else begin
      if (output_free) begin
        sk_valid <= !empty || push_valid;
      end
      if (push) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 1'b1;
      end
      fill <= fill + (POINTER_BITS+1)'(push) - (POINTER_BITS+1)'(pop);
    end
  end

  // the slot at the write pointer is free whenever a word arrives (see the
  // assertion), so it is written without waiting for sk_ready, which arrives late
  always_ff @(posedge clk) begin
    if (push_valid) begin
      entry[write_pointer] <= push_word;
    end
  end

  always_ff @(posedge clk) begin
    if (output_free && (push_valid || !empty)) begin
      sk_data <= empty ? push_word : entry[read_pointer];
    end
  end

  // disable iff is asynchronous, so the warning about a synchronous use of rst_n does not apply
  /* verilator lint_off SYNCASYNCNET */
  assert property (@(posedge clk) disable iff (!rst_n) push_valid |-> fill < (POINTER_BITS+1)'(DEPTH));
  /* verilator lint_on SYNCASYNCNET */

endmodule
