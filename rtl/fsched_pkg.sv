// Sizes and field widths shared by every unit of the scheduler.
package fsched_pkg;

  // FABRIC
  localparam int NUM_PORTS   = 16;
  localparam int NUM_TILES   = NUM_PORTS / 2;
`ifdef FSCHED_NUM_CLASSES
  localparam int NUM_CLASSES = `FSCHED_NUM_CLASSES;  // the three-class derivative
`else
  localparam int NUM_CLASSES = 2;
`endif
  localparam int NUM_FLOWS   = NUM_PORTS * NUM_CLASSES;

  // FIELDS
  localparam int FLOW_W    = 6;   // flow or queue index
  localparam int COUNT_W   = 4;   // arrival count
  localparam int LEN_W     = 6;   // length in 256-byte units
  localparam int FIX_W     = 7;   // signed correction
  localparam int DEFICIT_W = 12;
  localparam int WEIGHT_W  = 4;
  localparam int MAX_LEN   = 36;
  localparam int CREDITS   = 8;

  // WEIGHT TABLE
  localparam int TABLE_WORDS = 128;
  localparam int INDEX_W     = 7;
  localparam int WORD_W      = 64;
  localparam int USED_WORDS  = 2 * NUM_PORTS * NUM_CLASSES;

  // CREDIT BUS LANE
  localparam int LANE_INPUT_W = 4;
  localparam int LANE_CLASS_W = 2;

  // LINK ERRORS
  localparam int ERR_BACKLOG   = 0;
  localparam int ERR_OCCUPANCY = 1;
  localparam int ERR_CREDIT    = 2;
  localparam int ERR_ANSWER    = 3;
  localparam int ERR_RANGE     = 4;
  localparam int ERR_W         = 5;

  // CORE REQUESTS FROM THE AXI SLAVE
  localparam logic [1:0] OP_READ         = 2'd0;
  localparam logic [1:0] OP_WRITE        = 2'd1;
  localparam logic [1:0] OP_COMMIT       = 2'd2;
  localparam logic [1:0] OP_CLEAR_ERRORS = 2'd3;

  // SCAN
  // A class adds about 2,370 tile flops, six chains of about 395.
  localparam int TILE_CHAINS = 6 * NUM_CLASSES + 1;
  localparam int TOP_CHAINS  = 11;  // the top's own flops, 10 core-domain chains and one AXI chain
  localparam int SCAN_CHAINS = NUM_TILES * TILE_CHAINS + TOP_CHAINS;

endpackage
