// Shared widths, codes and credit counts
package rxu_pkg;

  // data path
  localparam int FLIT_W = 256;
  localparam int WORD_ADDR_W = 14;
  localparam int BANK_ADDR_W = 12;
  localparam int LANES = 4;
  localparam int BANKS = 4;

  // header fields
  localparam int TAG_W = 8;
  localparam int SEQ_W = 16;
  localparam int LEN_W = 6;
  localparam int CTX_W = 6;
  localparam int MIN_LEN = 4;
  localparam int MAX_LEN = 32;
  localparam int WINDOW = 64;

  // grant kinds
  localparam logic [1:0] GNT_GRANTED = 2'd0;
  localparam logic [1:0] GNT_WAIT = 2'd1;
  localparam logic [1:0] GNT_DROP = 2'd2;

  // credits across the top
  localparam int ALLOC_REQ_CREDITS = 4;
  localparam int DONE_CREDITS = 4;
  localparam int XBAR_FIFO_DEPTH = 4;
  localparam int CMSG_CREDITS = 4;

  // packet contexts per lane, the sizing parameter (16 to 48); the define serves the context-exhaustion run at 16
`ifdef RXU_IN_FLIGHT
  localparam int LANE_IN_FLIGHT = `RXU_IN_FLIGHT;
`else
  localparam int LANE_IN_FLIGHT = 48;
`endif

  // waiting packets
  localparam int RETRY_INTERVAL = 16;
  localparam int RETRY_LIMIT = 32;

  // main reset sweep of the register files
  localparam int SWEEP_CYCLES = 128;

  // scan chains per level
  localparam int LANE_CHAINS = 16;
  localparam int DESC_CHAINS = 20;
  localparam int TOP_CHAINS = 24;
  localparam int ALL_CHAINS = 4 * LANE_CHAINS + DESC_CHAINS + TOP_CHAINS;

  // ring frame
  localparam int FRAME_W = 96;
  localparam int FRAME_RESPONSE = 95;
  localparam int FRAME_WRITE = 94;
  localparam int FRAME_STATUS_HI = 93;
  localparam int FRAME_STATUS_LO = 92;
  localparam int FRAME_HOPS_HI = 91;
  localparam int FRAME_HOPS_LO = 85;
  localparam int FRAME_ADDR_HI = 79;
  localparam int FRAME_ADDR_LO = 64;

  // access status
  localparam logic [1:0] STATUS_OK = 2'd0;
  localparam logic [1:0] STATUS_RESET = 2'd1;
  localparam logic [1:0] STATUS_REJECT = 2'd2;
  localparam logic [1:0] STATUS_BUSY = 2'd3;

  // register map
  localparam logic [15:0] REG_DESC_LOW = 16'h0000;
  localparam logic [15:0] REG_DESC_HIGH = 16'h0100;
  localparam logic [15:0] REG_DESC_CTRL = 16'h0200;
  localparam logic [15:0] REG_DESC_BITMAP = 16'h0300;
  localparam logic [15:0] REG_ERR_COUNT = 16'h0400;
  localparam logic [15:0] REG_UNIT_STATUS = 16'h0800;
  localparam logic [15:0] REG_LAST_ACCESS = 16'h0801;

  // error counters
  localparam int ERR_BEHIND = 0;
  localparam int ERR_DISABLED = 1;
  localparam int ERR_LENGTH = 2;
  localparam int ERR_RETRY = 3;
  localparam int ERR_STALE = 4;
  localparam int ERR_WINDOW = 5;
  localparam int ERR_DUPLICATE = 6;
  // kinds 0 to 6 share one array of counters; LAPPED, added in release 1.2, has counters of its own
  localparam int ERR_KINDS = 7;
  localparam int ERR_LAPPED = 7;

  // copy of slots_log2 in the high static word, which the completion pipeline reads (bits 51:48)
  localparam int SLOTS_COPY_LSB = 48;

endpackage
