module bioko_rec_out (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [127:0] de_tdata,
  input  logic [15:0]  de_tkeep,
  input  logic         de_tlast,
  input  logic         de_tvalid,
  output logic         de_tready,
  output logic [127:0] rec_tdata,
  output logic [15:0]  rec_tkeep,
  output logic         rec_tlast,
  output logic         rec_tvalid,
  input  logic         rec_tready,
  output logic         out_idle,
  output logic         ev_pair
);

  localparam int BEAT_BITS = 128 + 16 + 1;

  logic [BEAT_BITS-1:0] in_beat;
  logic [BEAT_BITS-2:0] out_beat;
  logic [BEAT_BITS-1:0] skid_beat;
  logic [BEAT_BITS-1:0] next_beat;
  logic                 skid_valid;
  logic                 out_load;
  logic                 out_take;

  assign in_beat = {de_tlast, de_tkeep, de_tdata};
  assign next_beat = skid_valid ? skid_beat : in_beat;
  assign out_load = !rec_tvalid || rec_tready;
  assign out_take = out_load && (skid_valid || de_tvalid);
  assign de_tready = !skid_valid;

  // a beat that meets a stalled output waits in the skid entry
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rec_tvalid <= 1'b0;
      skid_valid <= 1'b0;
    end else if (out_load) begin
      rec_tvalid <= skid_valid || de_tvalid;
      skid_valid <= 1'b0;
    end else if (de_tvalid && !skid_valid) begin
      skid_valid <= 1'b1;
    end
  end

  // rec_tlast is reset so that no control output is unknown after rst_n
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rec_tlast <= 1'b0;
    end else if (out_take) begin
      rec_tlast <= next_beat[BEAT_BITS-1];
    end
  end

  always_ff @(posedge clk) begin
    if (out_take) begin
      out_beat <= next_beat[BEAT_BITS-2:0];
    end
    if (!out_load && !skid_valid && de_tvalid) begin
      skid_beat <= in_beat;
    end
  end

  assign {rec_tkeep, rec_tdata} = out_beat;
  assign out_idle = !rec_tvalid;

  // packet count event
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ev_pair <= 1'b0;
    end else begin
      ev_pair <= rec_tvalid && rec_tready && rec_tlast;
    end
  end

endmodule
