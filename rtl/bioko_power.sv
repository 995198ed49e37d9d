module bioko_power
  import bioko_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,
  input  logic pm_sleep_req,
  output logic pm_sleep_ack,
  input  logic ingest_idle,
  input  logic out_idle,
  output logic pwr_awake,
  output logic pwr_drain,
  output logic iso_en,
  output logic de_rst_n,
  output logic de_clk_en
);

  // reset to the requesting value, so the engine leaves reset asleep
  logic request;

  bioko_sync #(
    .RESET_VALUE (1'b1)
  ) u_request_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (pm_sleep_req),
    .data_out (request)
  );

  typedef enum logic [2:0] {
    SLEEP,
    WAKE,
    RELEASED,
    AWAKE,
    DRAIN,
    ISOLATED,
    RESET_ON,
    CLOCK_OFF
  } state_t;

  localparam int COUNT_BITS = $clog2(WAKE_RESET_CYCLES);
  localparam logic [COUNT_BITS-1:0] WAKE_LAST = COUNT_BITS'(WAKE_RESET_CYCLES - 1);

  state_t                state;
  logic [COUNT_BITS-1:0] wake_count;
  logic                  isolate;
  logic                  partition_rst_n;
  logic                  clock_on;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= SLEEP;
      wake_count <= '0;
      isolate <= 1'b1;
      partition_rst_n <= 1'b0;
      clock_on <= 1'b0;
      pm_sleep_ack <= 1'b1;
      pwr_awake <= 1'b0;
      pwr_drain <= 1'b0;
    end else begin
      case (state)
        SLEEP: begin
          if (!request) begin
            clock_on <= 1'b1;
            wake_count <= '0;
            state <= WAKE;
          end
        end

        // partition reset held while its clock runs
        WAKE: begin
          if (request) begin
            clock_on <= 1'b0;
            state <= CLOCK_OFF;
          end else if (wake_count == WAKE_LAST) begin
            partition_rst_n <= 1'b1;
            state <= RELEASED;
          end else begin
            wake_count <= wake_count + 1'b1;
          end
        end

        // isolation and acknowledge drop together, so that a request seen
        // before the acknowledge falls always finds isolation on. Ingest
        // reads pwr_awake unregistered, so a chunk whose first beat is taken
        // at the next edge is already buffered.
        RELEASED: begin
          if (request) begin
            partition_rst_n <= 1'b0;
            state <= RESET_ON;
          end else begin
            isolate <= 1'b0;
            pm_sleep_ack <= 1'b0;
            pwr_awake <= 1'b1;
            state <= AWAKE;
          end
        end

        AWAKE: begin
          if (request) begin
            pwr_awake <= 1'b0;
            pwr_drain <= 1'b1;
            state <= DRAIN;
          end
        end

        // ingest claims no side from the first drain cycle on, so its idle
        // flag holds from that cycle
        DRAIN: begin
          if (ingest_idle && out_idle) begin
            isolate <= 1'b1;
            pwr_drain <= 1'b0;
            state <= ISOLATED;
          end
        end

        // sleep sequence, one step a cycle
        ISOLATED: begin
          partition_rst_n <= 1'b0;
          state <= RESET_ON;
        end

        RESET_ON: begin
          clock_on <= 1'b0;
          state <= CLOCK_OFF;
        end

        CLOCK_OFF: begin
          pm_sleep_ack <= 1'b1;
          state <= SLEEP;
        end

        default: begin
          state <= SLEEP;
        end
      endcase
    end
  end

  // scan_mode overrides, a static select
  assign iso_en = isolate && !scan_mode;

  bioko_reset_bypass u_partition_reset (
    .scan_mode  (scan_mode),
    .port_rst_n (rst_n),
    .sync_rst_n (partition_rst_n),
    .rst_n_out  (de_rst_n)
  );

  assign de_clk_en = clock_on || scan_mode;

endmodule
