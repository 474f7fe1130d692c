// Tinos-RXV sizes, field positions and register map

package rxv_pkg;

  // Sizing
  localparam int WINDOW = 256;
  localparam int SLICES = 4;
  localparam int QUEUE_DEPTH = 64;
  localparam int RECORDS = 4;

  // Scan chains per level, set from the first synthesis so that no chain exceeds 400 flops
  localparam int SLICE_SCAN_CHAINS = 13;
  localparam int HUB_SCAN_CHAINS = 4;
  localparam int OWN_SCAN_CHAINS = 18;
  localparam int TOP_SCAN_CHAINS = OWN_SCAN_CHAINS + HUB_SCAN_CHAINS + SLICES * SLICE_SCAN_CHAINS;

  // Header fields
  localparam int HDR_ADDRESS_LSB = 0;
  localparam int HDR_LENGTH_LSB = 64;
  localparam int HDR_QPN_LSB = 77;
  localparam int HDR_PSN_LSB = 88;
  localparam int HDR_FIRST = 112;
  localparam int HDR_LAST = 113;
  localparam int HDR_ACK_REQ = 114;
  localparam int HDR_COMMAND = 115;
  localparam int HDR_USED_BITS = 115;

  // ACK request fields
  localparam int ACK_QPN_LSB = 0;
  localparam int ACK_CUMULATIVE_LSB = 11;
  localparam int ACK_KIND_LSB = 35;
  localparam int ACK_SYNDROME_LSB = 37;
  localparam int ACK_RANGES_LSB = 39;
  localparam int ACK_SACK_LSB = 42;
  localparam int ACK_HIGHEST_LSB = 106;

  localparam logic [1:0] KIND_ACK = 2'd0;
  localparam logic [1:0] KIND_NAK = 2'd1;
  localparam logic [1:0] KIND_DUPLICATE = 2'd2;

  localparam logic [1:0] SYNDROME_NONE = 2'd0;
  localparam logic [1:0] SYNDROME_SEQUENCE = 2'd1;
  localparam logic [1:0] SYNDROME_RESOURCE = 2'd2;
  localparam logic [1:0] SYNDROME_INVALID_QP = 2'd3;

  // Completion fields
  localparam int CPL_QPN_LSB = 0;
  localparam int CPL_COUNT_LSB = 11;
  localparam int CPL_STATUS_LSB = 14;
  localparam int CPL_LAST_PSN_LSB = 16;

  // Inside the block a placement marks that a completion follows it
  localparam int DMA_COMPLETION_FOLLOWS = 127;

  // Ring frame
  localparam int RING_VALID = 47;
  localparam int RING_RESPONSE = 46;
  localparam int RING_WRITE = 45;
  localparam int RING_HOP_LSB = 42;
  localparam int RING_ADDRESS_LSB = 32;
  localparam int RING_LATENCY = 8;

  // Register map
  localparam logic [31:0] ID_BASE = 32'h5258_5600;
  localparam logic [9:0] REG_ID = 10'h000;
  localparam logic [9:0] REG_SCRATCH = 10'h001;
  localparam logic [9:0] REG_PLL_APPLY = 10'h010;
  localparam logic [9:0] REG_PLL_STATUS = 10'h011;
  localparam logic [9:0] REG_SLEEP_STATUS = 10'h012;
  localparam logic [9:0] REG_SETUP_PSN = 10'h020;
  localparam logic [9:0] REG_SETUP_CMD = 10'h021;
  localparam logic [9:0] REG_SETUP_STATUS = 10'h022;
  localparam logic [9:0] REG_SLICE_STATUS = 10'h030;

  // PLL
  localparam logic [3:0] PLL_DEFAULT_MULT = 4'd7;
  localparam int LOCK_FILTER_CYCLES = 64;

  // Sleep
  localparam int SLEEP_IDLE_CYCLES = 16;

endpackage
