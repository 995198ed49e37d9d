module bioko_regport_regs
  import bioko_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        request,
  input  logic        request_wr,
  input  logic [3:0]  request_addr,
  input  logic [31:0] request_wdata,
  output logic        done,
  output logic [31:0] done_rdata,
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

  logic request_sync;

  bioko_sync #(
    .RESET_VALUE (1'b0)
  ) u_request_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (request),
    .data_out (request_sync)
  );

  // one access on each rising request
  logic perform;
  logic write;
  logic read;
  logic clear;

  assign perform = request_sync && !done;
  assign write = perform && request_wr;
  assign read = perform && !request_wr;
  assign clear = write && (request_addr == REG_CLEAR);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done <= 1'b0;
    end else begin
      done <= request_sync;
    end
  end

  // thresholds
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_cut_mask <= CUT_MASK_RESET;
      cfg_min_copy <= MIN_COPY_RESET;
    end else begin
      if (write && (request_addr == REG_CUT_MASK)) begin
        cfg_cut_mask <= request_wdata;
      end
      if (write && (request_addr == REG_MIN_COPY)) begin
        cfg_min_copy <= request_wdata[13:0];
      end
    end
  end

  // event counters, clear wins over an event in the same cycle
  logic [3:0]       events;
  logic [3:0][31:0] counters;

  assign events = {ev_pair, ev_subchunk, ev_split, ev_chunk};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      counters <= '0;
    end else begin
      for (int i = 0; i < 4; i++) begin
        if (clear) begin
          counters[i] <= '0;
        end else if (events[i]) begin
          counters[i] <= counters[i] + 32'd1;
        end
      end
    end
  end

  // read data, held until the next read
  logic [31:0] read_value;

  always_comb begin
    case (request_addr)
      REG_ID:        read_value = ID_VALUE;
      REG_CUT_MASK:  read_value = cfg_cut_mask;
      REG_MIN_COPY:  read_value = {18'd0, cfg_min_copy};
      REG_STATUS:    read_value = {28'd0, aligned, side_busy, pm_sleep_ack};
      REG_CHUNKS:    read_value = counters[0];
      REG_SPLITS:    read_value = counters[1];
      REG_SUBCHUNKS: read_value = counters[2];
      REG_PAIRS:     read_value = counters[3];
      default:       read_value = 32'd0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (read) begin
      done_rdata <= read_value;
    end
  end

endmodule
