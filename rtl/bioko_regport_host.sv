module bioko_regport_host (
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        clk_rst_n,
  input  logic        scan_mode,
  input  logic        reg_req,
  input  logic        reg_wr,
  input  logic [3:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  output logic        request,
  output logic        request_wr,
  output logic [3:0]  request_addr,
  output logic [31:0] request_wdata,
  input  logic        done,
  input  logic [31:0] done_rdata
);

  // the synchronizer resets to 1 so that no access is taken after a reset
  // until the clk side is seen idle
  logic done_sync;

  bioko_sync #(
    .RESET_VALUE (1'b1)
  ) u_done_sync (
    .clk      (reg_clk),
    .rst_n    (reg_rst_n),
    .data_in  (done),
    .data_out (done_sync)
  );

  // the clk domain's reset on reg_clk. rst_n clears done at once while
  // done_sync still holds the value from before, so no access finishes until
  // this copy is released, and a held request is then performed again.
  logic clk_running;

  bioko_reset_sync u_clk_reset_sync (
    .clk       (reg_clk),
    .rst_n_in  (clk_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (clk_running)
  );

  logic accept;
  logic finish;

  assign accept = reg_req && !request && !reg_ack && !done_sync;
  assign finish = request && done_sync && clk_running;

  // handshake state
  always_ff @(posedge reg_clk or negedge reg_rst_n) begin
    if (!reg_rst_n) begin
      request <= 1'b0;
      reg_ack <= 1'b0;
    end else begin
      if (accept) begin
        request <= 1'b1;
      end else if (finish) begin
        request <= 1'b0;
      end
      if (finish) begin
        reg_ack <= 1'b1;
      end else if (!reg_req) begin
        reg_ack <= 1'b0;
      end
    end
  end

  // captured request
  always_ff @(posedge reg_clk) begin
    if (accept) begin
      request_wr <= reg_wr;
      request_addr <= reg_addr;
      request_wdata <= reg_wdata;
    end
  end

  // read data
  always_ff @(posedge reg_clk) begin
    if (finish && !request_wr) begin
      reg_rdata <= done_rdata;
    end
  end

endmodule
