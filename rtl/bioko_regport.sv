module bioko_regport (
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        reg_req,
  input  logic        reg_wr,
  input  logic [3:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_mode,
  output logic [31:0] cfg_cut_mask,
  output logic [13:0] cfg_min_copy,
  input  logic        pm_sleep_ack,
  input  logic [1:0]  side_busy,
  input  logic        aligned,
  input  logic        ev_chunk,
  input  logic        ev_split,
  input  logic        ev_subchunk,
  input  logic        ev_pair
);

  logic        request;
  logic        request_wr;
  logic [3:0]  request_addr;
  logic [31:0] request_wdata;
  logic        done;
  logic [31:0] done_rdata;

  bioko_regport_host u_host (
    .reg_clk       (reg_clk),
    .reg_rst_n     (reg_rst_n),
    .clk_rst_n     (rst_n),
    .scan_mode     (scan_mode),
    .reg_req       (reg_req),
    .reg_wr        (reg_wr),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .request       (request),
    .request_wr    (request_wr),
    .request_addr  (request_addr),
    .request_wdata (request_wdata),
    .done          (done),
    .done_rdata    (done_rdata)
  );

  bioko_regport_regs u_regs (
    .clk           (clk),
    .rst_n         (rst_n),
    .request       (request),
    .request_wr    (request_wr),
    .request_addr  (request_addr),
    .request_wdata (request_wdata),
    .done          (done),
    .done_rdata    (done_rdata),
    .cfg_cut_mask  (cfg_cut_mask),
    .cfg_min_copy  (cfg_min_copy),
    .pm_sleep_ack  (pm_sleep_ack),
    .side_busy     (side_busy),
    .aligned       (aligned),
    .ev_chunk      (ev_chunk),
    .ev_split      (ev_split),
    .ev_subchunk   (ev_subchunk),
    .ev_pair       (ev_pair)
  );

endmodule
