// asynchronous assert, synchronous release; the port drives the reset
// directly in scan_mode so that shift and capture control every flop
module bioko_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic scan_mode,
  output logic rst_n_out
);

  logic stage1;
  logic stage2;

  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  bioko_reset_bypass u_bypass (
    .scan_mode  (scan_mode),
    .port_rst_n (rst_n_in),
    .sync_rst_n (stage2),
    .rst_n_out  (rst_n_out)
  );

endmodule
