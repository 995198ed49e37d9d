package bioko_pkg;

  // chunker lanes, the sizing parameter
  localparam int LANES = 8;
  localparam int LANE_COUNT_BITS = $clog2(LANES + 1);

  // scan chains
  localparam int SCAN_TOP = 9;
  localparam int SCAN_DE = 8;
  localparam int SCAN_CHAINS = SCAN_TOP + 1 + SCAN_DE;

  // chunk and sub-chunk sizes in bytes
  localparam int MIN_SUBCHUNK = 128;
  localparam int MAX_SUBCHUNK = 1024;
  localparam int MAX_CHUNK = 8192;

  // register reset values
  localparam logic [31:0] ID_VALUE = 32'hB10C_DCE1;
  localparam logic [31:0] CUT_MASK_RESET = 32'hF0F0_0000;
  localparam logic [13:0] MIN_COPY_RESET = 14'd32;

  // register addresses
  localparam logic [3:0] REG_ID = 4'd0;
  localparam logic [3:0] REG_CUT_MASK = 4'd1;
  localparam logic [3:0] REG_MIN_COPY = 4'd2;
  localparam logic [3:0] REG_STATUS = 4'd3;
  localparam logic [3:0] REG_CHUNKS = 4'd4;
  localparam logic [3:0] REG_SPLITS = 4'd5;
  localparam logic [3:0] REG_SUBCHUNKS = 4'd6;
  localparam logic [3:0] REG_PAIRS = 4'd7;
  localparam logic [3:0] REG_CLEAR = 4'd8;

  // record kinds, rec_tdata[127:124]
  localparam logic [3:0] REC_PAIR = 4'd1;
  localparam logic [3:0] REC_COPY = 4'd2;
  localparam logic [3:0] REC_INSERT = 4'd3;

  // partition clock cycles with its reset held at wake-up
  localparam int WAKE_RESET_CYCLES = 16;

endpackage
