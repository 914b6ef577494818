package bde_pkg;

  // engine shape
  localparam int LANES = 8;
  localparam int LANE_BANKS = 4;
  localparam int BANKS = LANES * LANE_BANKS;
  localparam int LANE_CHAINS = 8;
  localparam int TOP_CHAINS = 16;
  localparam int SCAN_CHAINS = LANES * LANE_CHAINS + TOP_CHAINS;

  // bank port
  localparam int WORD_INDEX_BITS = 14;
  localparam int WORD_BITS = 64;
  localparam int WORD_BYTES = 8;
  localparam int BANK_READ_LATENCY = 2;

  // spine
  localparam int TAG_BITS = 5;
  localparam int ROW_BITS = 8;
  localparam int PAIR_BITS = 2 * WORD_BITS;
  localparam int WINDOW_BITS = 2 * LANE_BANKS;

  // transaction table and buffers
  localparam int TABLE_ENTRIES = 32;
  localparam int BUFFER_REGIONS = 7;
  localparam int REGION_ROWS = 36;
  localparam int MAX_LENGTH = 1024;

  // schedule
  localparam int SCHED_STEPS = 2048;
  localparam int STEP_BITS = 11;

  // In the clk_div2 cycle that begins with clk_core cycle c, the slot model
  // drives lane_win_occ with the occupancy of steps s(c) + WINDOW_LEAD and
  // s(c) + WINDOW_LEAD + 1, where s(c) is the schedule step of cycle c at
  // the pins. bde.sv wires it to the lanes with no further stage.
  localparam int WINDOW_LEAD = 20;

  // address spaces, addr[39:38]
  localparam logic [1:0] SPACE_DESIGN = 2'b00;
  localparam logic [1:0] SPACE_SLOT_MODEL = 2'b01;
  localparam logic [1:0] SPACE_STAGING = 2'b10;
  localparam logic [1:0] SPACE_NONE = 2'b11;

  // reply status codes
  localparam logic [7:0] STATUS_OK = 8'd0;
  localparam logic [7:0] STATUS_GENERAL = 8'd1;
  localparam logic [7:0] STATUS_UNSUPPORTED = 8'd2;
  localparam logic [7:0] STATUS_KEY = 8'd3;
  localparam logic [7:0] STATUS_DATA_CRC = 8'd4;
  localparam logic [7:0] STATUS_EARLY_EOP = 8'd5;
  localparam logic [7:0] STATUS_TOO_MUCH = 8'd6;
  localparam logic [7:0] STATUS_VERIFY_OVERRUN = 8'd9;
  localparam logic [7:0] STATUS_NOT_AUTHORISED = 8'd10;

endpackage
